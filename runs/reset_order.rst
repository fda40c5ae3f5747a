Compute reset order: both grades laid out again
===============================================

The compute reset reached ``in_ready`` and the input buffer behind it at the
same edge. ``in_ready`` is a register, so at that edge it still showed the
value of the edge before, the source completed a transfer, and the buffer
took the quad while it was being reset. In the layout the reset net was
bounded at 2 ns but not clocked, so nothing ordered its arrival at the two
registers either. The same held for ``out_valid`` and the output register.

Cause and fix
-------------

Commit ``4979009`` adds two clocked flops behind the ``clk`` reset
synchronizer (``hdrm_reset_sync`` with ``PORT_ORDER``):

- ``port_stage`` samples the synchronizer and resets ``in_ready`` and
  ``out_valid`` from the next edge
- ``logic_stage`` resets every other register one edge later and is released
  at the same edge as ``port_stage``, through a kit AO21 that masks the
  asynchronous fall while both stages are high
- the test bypass follows both stages, so shift mode is unchanged

The ``rst_n`` bound of the constraints now ends at those two flops, and the
reset ends one edge later (first transfer at the fifth edge after ``rst_n``
rises, against the fourth). Synthesis gave 74,504 cells at 943 ps against
74,589 on the RTL of ``7d2d56b``.

Test
----

``hdrm_input`` carries the assertion ``no_quad_at_reset``, and the bench of
``941072b`` sweeps 48 compute resets in the ``reset_compute`` run
(``doc/verification.rst``, Reset entry). On the RTL before the fix, with the
assertion added, the assertion fired 26 times in that run. On the new RTL
all twelve runs pass at 943 and 833 ps. Sign-off plants the fault
``ready_reset_with_logic``, and it was caught by ``reset_compute`` in s17a:

::

    BENCH FAIL: in_ready 1 or out_valid 0 not low during compute reset (1566000 ps)
    [7097000] %Error: hdrm_input.v:105: Assertion failed in reef_hdrm_tb.dut.u_input.no_quad_at_reset: 'assert' failed.

Layout and sign-off
-------------------

Both grades were built from ``4979009`` at eight threads (run t17a), about
five minutes each to the final views, with no change to the flow. The flow's
routed ECO ended at +25.4 ps setup and +14.5 ps hold (1.06 GHz) and +24.9 ps
and +14.4 ps (1.2 GHz). The sign-off slack check then gave (p17a):

.. list-table::
   :header-rows: 1

   * - grade
     - setup at SS
     - hold at FF
   * - 1.06 GHz, release 1.6 (s16a)
     - +32.9 ps
     - +14.4 ps func, removal +11.8 ps in shift mode
   * - 1.06 GHz, s17a
     - +33.8 ps
     - +14.1 ps func and shift, removal +17.9 ps in shift mode
   * - 1.2 GHz, release 1.6 (s16b)
     - +28.1 ps
     - +13.8 ps
   * - 1.2 GHz, s17b
     - +22.2 ps
     - +14.2 ps func and shift, removal +11.7 ps in shift mode

s17a, the whole sign-off of the 1.06 GHz layout with ``--record``::

    SIGNOFF PASS reef_hdrm-layout: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan shift: 8 chains, 22190 flops, longest 3117, 4802 bits out and every flop in place
    PASS reset xprop: 14 control outputs known after reset, 701 clk and 64 ring_clk cycles
    PASS clock report: smallest SRAM offset 57.0 ps at FF (limit 40 ps), clk skew 119.8 ps (registers alone 26.7 ps), ring_clk skew 5.2 ps (registers alone 5.2 ps)
    check_floorplan: 800 spare cells in 50 groups (700 logic, 100 tie), 0.98% of 81438 placed cells, all FIXED in the final DEF
    PASS slvt share: SLVT 0.0% (limit 35%), RVT 82.1%, LVT 17.9% of 83478 cells
    PASS hold buffers: 56 on scan links after, against 5416 before (at most 2708, 50%)

Power on the workload was 94.47 mW, the static drop 1.46%, coverage 100% of
lines and branches, and mutants 30 of 30 and 17 of 20. All 50 spare groups
were placed in this layout, where release 1.6 dropped two.

s17b, the whole sign-off of the 1.2 GHz layout with ``--record``::

    SIGNOFF PASS reef_hdrm_fast-layout: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan shift: 8 chains, 22190 flops, longest 3117, 4802 bits out and every flop in place
    PASS reset xprop: 14 control outputs known after reset, 701 clk and 64 ring_clk cycles
    PASS clock report: smallest SRAM offset 53.2 ps at FF (limit 40 ps), clk skew 160.3 ps (registers alone 34.4 ps), ring_clk skew 7.4 ps (registers alone 7.4 ps)
    check_floorplan: 800 spare cells in 50 groups (700 logic, 100 tie), 0.99% of 80611 placed cells, all FIXED in the final DEF
    PASS slvt share: SLVT 0.0% (limit 35%), RVT 76.7%, LVT 23.3% of 86575 cells
    PASS hold buffers: 47 on scan links after, against 5416 before (at most 2708, 50%)

Power on the workload was 108.53 mW against 106.73 mW in s16b (limit
112 mW), with 86,575 cells against 83,242, the static drop 1.27%, and
coverage and mutants as at 1.06 GHz. ``make drop-in`` passed on the two
LEFs and failed, as it must, on the copy with a moved pin.

Not run
-------

No release run (``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone) was made of this RTL, so neither layout has been seen to rebuild
byte for byte from a clean clone, and release 1.6 (``e556fe7``) stays the
last release. The ring reset has no handshake register, so the order was
not applied to ``ring_clk``.
