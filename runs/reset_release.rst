Compute reset: a new fall of rst_n during the release
=====================================================

The reset order of RTL ``4979009`` (``reset_order.rst``) masks the
asynchronous fall of the ``clk`` reset synchronizer only while both order
stages, ``port_stage`` and ``logic_stage``, are high. At the edge at which
they take the release, both sample the synchronizer's output. A new fall of
``rst_n`` that reaches ``logic_stage``'s D through the AO21 before that edge
and ``port_stage``'s D after it leaves ``port_stage`` high and
``logic_stage`` low. The ports then leave the reset for one cycle while the
logic behind them takes it again: ``in_ready`` registers high at the next
edge, and at the edge after that a quad is taken while the input buffer is
being reset. A longer route to ``port_stage``, or its clock arriving earlier
than ``logic_stage``'s, opens that window. The 2 ns bound on ``rst_n`` in the
functional constraints covers the routes to both flops, but no constraint
relates the two routes, or the two clock arrivals, to each other.

No RTL or constraint was changed. The interface (Resets) and the
integration notes (Resets) now require ``rst_n`` to stay high for at least
eight ``clk`` cycles after it rises before it falls again, and give the
count behind the figure. The layouts of ``4979009`` stand (s17a, s17b).

The count
---------

The rise of ``rst_n`` leaves the pin within the 380 ps budget after an edge
E0 and reaches the synchronizer within the 2 ns bound, by E0 + 2380 ps,
which is before E3 at 943 ps (2829 ps) and at 833 ps (2499 ps). The
synchronizer's first flop takes it at E3, or at E4 if it arrives inside
that flop's recovery window. The second flop follows one edge later, and
the order stages one edge after that, by E6. A fall seven cycles after the
rise leaves the pin after E7 and cannot reach either stage before E7,
whatever its route, while both stages are high from E6. The eighth cycle is
margin for what the count leaves out.

The study (run r18a)
--------------------

``make reset-release`` writes a model of ``rtl/hdrm_reset_sync.v``
(``scripts/reset_release_model.py``) in which three nets that the RTL draws
as ideal wires carry delays: ``rst_n`` to the synchronizer (rise and fall
apart), and the synchronizer's output to ``port_stage``'s D and to the
AO21's B input. The bench ``tests/reset_release/reset_release_tb.sv``
models ``in_ready`` as ``hdrm_stall`` makes it, with ``out_ready`` high and
room in the buffer, and holds ``in_valid`` high. It counts a fault edge
where ``in_ready`` is high at an edge at which the logic takes the reset,
the condition of the assertion ``no_quad_at_reset``. Each trial holds
``rst_n`` low for six cycles, raises it 380 ps after an edge, and lowers it
again after a gap. The ``falls`` sweep places the fall at every 2 ps of the
cycle that ends at E3 with an ideal rise; the ``gaps`` sweep runs the gap
from 0.5 ps to nine cycles in 2 ps steps, with the rise delayed by 0 ps,
by 2000 ps (the bound), or by 2900 ps (the bound and one edge more at both
periods), and the fall undelayed. Offsets end in 0.5 ps so that no arrival
meets an edge. Routes are written as to ``port_stage`` / to the AO21.

Run r18a (``make reset-release`` at commit ``1a5fc40``) took under a
second::

    falls, routes 0 / 0 ps, 943 ps: 471 trials, no fault edge
    falls, routes 10 / 40 ps, 943 ps: 471 trials, no fault edge
    falls, routes 25 / 10 ps, 943 ps: 471 trials, 8 with fault edges (8 edges), falls 10.5 to 24.5 ps before E3
    falls, routes 40 / 10 ps, 943 ps: 471 trials, 15 with fault edges (15 edges), falls 10.5 to 38.5 ps before E3
    falls, routes 0 / 0 ps, 833 ps: 416 trials, no fault edge
    falls, routes 10 / 40 ps, 833 ps: 416 trials, no fault edge
    falls, routes 25 / 10 ps, 833 ps: 416 trials, 8 with fault edges (8 edges), falls 10.5 to 24.5 ps before E3
    falls, routes 40 / 10 ps, 833 ps: 416 trials, 15 with fault edges (15 edges), falls 10.5 to 38.5 ps before E3
    gaps, rise 0 ps, routes 40 / 10 ps, 943 ps: 4243 trials, 15 with fault edges (15 edges), gaps 2410.5 to 2438.5 ps (2.56 to 2.59 cycles)
    gaps, rise 2000 ps, routes 40 / 10 ps, 943 ps: 4243 trials, 15 with fault edges (15 edges), gaps 4296.5 to 4324.5 ps (4.56 to 4.59 cycles)
    gaps, rise 2900 ps, routes 40 / 10 ps, 943 ps: 4243 trials, 15 with fault edges (15 edges), gaps 5238.5 to 5266.5 ps (5.56 to 5.58 cycles)
    gaps, rise 2900 ps, routes 300 / 0 ps, 943 ps: 4243 trials, 150 with fault edges (150 edges), gaps 4978.5 to 5276.5 ps (5.28 to 5.60 cycles)
    gaps, rise 2900 ps, routes 10 / 40 ps, 943 ps: 4243 trials, no fault edge
    gaps, rise 0 ps, routes 40 / 10 ps, 833 ps: 3748 trials, 15 with fault edges (15 edges), gaps 2080.5 to 2108.5 ps (2.50 to 2.53 cycles)
    gaps, rise 2000 ps, routes 40 / 10 ps, 833 ps: 3748 trials, 15 with fault edges (15 edges), gaps 3746.5 to 3774.5 ps (4.50 to 4.53 cycles)
    gaps, rise 2900 ps, routes 40 / 10 ps, 833 ps: 3748 trials, 15 with fault edges (15 edges), gaps 4578.5 to 4606.5 ps (5.50 to 5.53 cycles)
    gaps, rise 2900 ps, routes 300 / 0 ps, 833 ps: 3748 trials, 150 with fault edges (150 edges), gaps 4318.5 to 4616.5 ps (5.18 to 5.54 cycles)
    gaps, rise 2900 ps, routes 10 / 40 ps, 833 ps: 3748 trials, no fault edge
    PASS reset release: the longest gap with a fault edge is 5.60 cycles, under the limit of 8 cycles

What the figures say:

- With equal routes, or with the longer route to the AO21, no fall makes a
  fault edge: the ports take the fall first, as the order wants.
- With the longer route to ``port_stage``, a fall that reaches the AO21
  before E3 and ``port_stage`` after it makes one fault edge. The window is
  the difference of the routes (15 ps and 30 ps, 8 and 15 offsets), at
  either period.
- The window sits just before the edge at which the stages take the
  release, so it moves out with the rise's route: 2.5 cycles after the rise
  with ideal routes, 4.5 with the 2 ns bound, 5.5 with one edge more. The
  longest gap with a fault edge, 5.60 cycles at 943 ps with 300 ps of skew,
  is under the seven cycles of the count above.

The study fails on a gap with a fault edge at ``RESET_RELEASE_LIMIT``
cycles or more, and also if neither sweep with the longer route to
``port_stage`` finds a fault edge, so that a count that no longer sees the
case cannot pass. It was seen to fail at a limit of five cycles, which the
model breaks (``make reset-release RESET_RELEASE_LIMIT=5``, exit 2)::

    FAIL reset release: a fault edge at a gap of 5.60 cycles, at or above the limit of 5 cycles

``make ci`` runs it in its flow part.

What the study leaves out
-------------------------

- Clock skew between the two stage flops is modelled as route skew, which
  has the same effect on which edge samples the fall.
- Metastability of the synchronizer's first flop is modelled only as the
  extra edge (the 2900 ps rise); the flops have no setup, hold or recovery
  window in the model.
- It models ``in_ready`` alone. ``out_valid`` takes the same ``port_reset``
  and the same case applies to it.
- The study runs on the RTL model, not on the layouts: it does not measure
  the two routes in either layout, which stay unrelated by any constraint.
