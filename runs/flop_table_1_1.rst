.. Written by scripts/flop_table.py table; not edited.

Release 1.1
~~~~~~~~~~~

22197 flops under 57 clock gates and the two clock ports, on 159347 cycles of ``clk`` and 15026 of ``ring_clk`` with both resets released. The flops draw 33.46 mW and the clock buffers under them 9.73 mW. Shares are of the cycles of the gate's clock port; *two cycles apart* counts the cycles in which Q differs from its value two cycles before, that is from the same lane's value.

.. list-table::
   :header-rows: 1

   * - gate
     - flops
     - open
     - D differs from Q
     - Q changes
     - Q changes, two cycles apart
     - flops (mW)
     - clock buffers (mW)
   * - ``u_pyramid.u_level0.u_clock_gate``
     - 5252
     - 97.8%
     - 30.5%
     - 30.0%
     - 26.6%
     - 9.36
     - 145, 2.51
   * - ``u_pyramid.u_level1.u_clock_gate``
     - 4004
     - 97.8%
     - 29.6%
     - 29.1%
     - 10.6%
     - 7.10
     - 94, 1.82
   * - ``u_pyramid.u_row_buffer.u_clock_gate``
     - 3140
     - 97.8%
     - 34.1%
     - 33.6%
     - 12.0%
     - 5.84
     - 79, 1.50
   * - ``u_pyramid.u_collapse.u_clock_gate``
     - 2828
     - 97.8%
     - 35.0%
     - 34.6%
     - 12.8%
     - 5.25
     - 98, 1.38
   * - ``u_pyramid.u_level2.u_clock_gate``
     - 1528
     - 97.8%
     - 27.1%
     - 26.6%
     - 4.5%
     - 2.66
     - 65, 0.79
   * - ``u_input.u_clock_gate``
     - 319
     - 97.8%
     - 31.8%
     - 31.4%
     - 20.6%
     - 0.61
     - 9, 0.18
   * - ``u_weights.u_area.u_clock_gate``
     - 815
     - 48.9%
     - 10.1%
     - 4.9%
     - 9.7%
     - 0.57
     - 20, 0.19
   * - ``u_pyramid.u_level1.u_quad_gate``
     - 527
     - 48.9%
     - 6.7%
     - 3.3%
     - 6.6%
     - 0.36
     - 27, 0.17
   * - ``u_weights.u_ghost.u_clock_gate``
     - 473
     - 48.9%
     - 12.3%
     - 5.9%
     - 11.9%
     - 0.36
     - 13, 0.11
   * - ``u_pyramid.u_clock_gate``
     - 425
     - 48.9%
     - 10.7%
     - 5.3%
     - 10.6%
     - 0.31
     - 28, 0.15
   * - ``u_pyramid.u_row_buffer.u_quad_gate``
     - 239
     - 48.9%
     - 7.9%
     - 2.6%
     - 5.2%
     - 0.16
     - 14, 0.08
   * - ``u_input.u_clock_gate_head``
     - 147
     - 46.3%
     - 24.5%
     - 11.3%
     - 22.6%
     - 0.12
     - 16, 0.06
   * - ``u_pyramid.u_level2.u_quad_gate``
     - 155
     - 48.9%
     - 5.6%
     - 2.7%
     - 5.5%
     - 0.11
     - 13, 0.06
   * - ``clk`` (ungated)
     - 58
     - 100.0%
     - 6.0%
     - 6.0%
     - 5.6%
     - 0.09
     - 89, 0.49
   * - ``u_input.u_clock_gate_quad``
     - 97
     - 48.9%
     - 7.0%
     - 3.3%
     - 6.5%
     - 0.07
     - 5, 0.02
   * - ``u_pyramid.u_level0.u_quad_gate``
     - 65
     - 48.9%
     - 18.4%
     - 8.9%
     - 17.8%
     - 0.07
     - 5, 0.04
   * - ``u_output.u_clock_gate_out``
     - 67
     - 46.3%
     - 19.6%
     - 11.0%
     - 22.0%
     - 0.06
     - 16, 0.03

42 gates with under 0.05 mW of flops each are left out of the table: 2058 flops, 0.38 mW, clock buffers 0.15 mW.

Flops by how often their value changes against how often their gate opens:

.. list-table::
   :header-rows: 1

   * - class
     - flops
     - mW
   * - changes in half the open cycles or more
     - 2365
     - 3.98
   * - changes in a tenth to half
     - 14091
     - 24.12
   * - changes in under a tenth
     - 4737
     - 4.49
   * - never changes
     - 1004
     - 0.87

The 40 registers that draw most:

.. list-table::
   :header-rows: 1

   * - register
     - gate
     - flops
     - open
     - D differs from Q
     - Q changes
     - two cycles apart
     - mW
   * - ``u_pyramid.u_level0.l0``
     - ``u_level0.u_clock_gate``
     - 1020
     - 97.8%
     - 35.8%
     - 35.3%
     - 37.6%
     - 1.915
   * - ``u_pyramid.u_level0.l0_first``
     - ``u_level0.u_clock_gate``
     - 1020
     - 97.8%
     - 35.9%
     - 35.3%
     - 37.6%
     - 1.846
   * - ``u_pyramid.u_level0.g0_delay``
     - ``u_level0.u_clock_gate``
     - 480
     - 97.8%
     - 24.7%
     - 24.4%
     - 17.5%
     - 0.809
   * - ``u_pyramid.u_level0.g0_delay_first``
     - ``u_level0.u_clock_gate``
     - 480
     - 97.8%
     - 24.7%
     - 24.4%
     - 17.5%
     - 0.800
   * - ``u_pyramid.u_row_buffer.hold2``
     - ``u_row_buffer.u_clock_gate``
     - 384
     - 97.8%
     - 33.5%
     - 33.1%
     - 7.2%
     - 0.688
   * - ``u_pyramid.u_row_buffer.hold2_first``
     - ``u_row_buffer.u_clock_gate``
     - 384
     - 97.8%
     - 33.6%
     - 33.1%
     - 7.2%
     - 0.682
   * - ``u_pyramid.u_level1.tap2_delay``
     - ``u_level1.u_clock_gate``
     - 384
     - 97.8%
     - 27.3%
     - 27.0%
     - 10.9%
     - 0.676
   * - ``u_pyramid.u_row_buffer.hold1``
     - ``u_row_buffer.u_clock_gate``
     - 360
     - 97.8%
     - 33.6%
     - 33.1%
     - 6.9%
     - 0.645
   * - ``u_pyramid.u_level1.tap2_delay_first``
     - ``u_level1.u_clock_gate``
     - 384
     - 97.8%
     - 27.3%
     - 27.0%
     - 10.9%
     - 0.643
   * - ``u_pyramid.u_row_buffer.hold1_first``
     - ``u_row_buffer.u_clock_gate``
     - 360
     - 97.8%
     - 33.6%
     - 33.1%
     - 6.9%
     - 0.639
   * - ``u_pyramid.u_collapse.b1_pair``
     - ``u_collapse.u_clock_gate``
     - 204
     - 97.8%
     - 37.6%
     - 37.0%
     - 9.7%
     - 0.396
   * - ``u_pyramid.u_row_buffer.gather``
     - ``u_row_buffer.u_clock_gate``
     - 216
     - 97.8%
     - 34.5%
     - 34.1%
     - 7.1%
     - 0.390
   * - ``u_pyramid.u_row_buffer.gather_first``
     - ``u_row_buffer.u_clock_gate``
     - 216
     - 97.8%
     - 34.6%
     - 34.1%
     - 7.1%
     - 0.389
   * - ``u_pyramid.u_collapse.b1_pair_first``
     - ``u_collapse.u_clock_gate``
     - 204
     - 97.8%
     - 37.6%
     - 37.0%
     - 9.7%
     - 0.370
   * - ``u_pyramid.u_level1.tap2_hold``
     - ``u_level1.u_clock_gate``
     - 192
     - 97.8%
     - 27.3%
     - 27.0%
     - 5.6%
     - 0.324
   * - ``u_pyramid.u_level1.tap2_hold_first``
     - ``u_level1.u_clock_gate``
     - 192
     - 97.8%
     - 27.3%
     - 27.0%
     - 5.6%
     - 0.322
   * - ``u_pyramid.u_level1.tap1_hold``
     - ``u_level1.u_clock_gate``
     - 192
     - 97.8%
     - 27.1%
     - 26.7%
     - 5.6%
     - 0.321
   * - ``u_pyramid.u_level1.tap1_hold_first``
     - ``u_level1.u_clock_gate``
     - 192
     - 97.8%
     - 27.1%
     - 26.7%
     - 5.6%
     - 0.321
   * - ``u_pyramid.u_collapse.b0_group``
     - ``u_collapse.u_clock_gate``
     - 136
     - 97.8%
     - 40.6%
     - 40.1%
     - 11.8%
     - 0.295
   * - ``u_pyramid.u_level0.product``
     - ``u_level0.u_clock_gate``
     - 150
     - 97.8%
     - 31.1%
     - 30.2%
     - 33.1%
     - 0.272
   * - ``u_pyramid.u_level1.product``
     - ``u_level1.u_clock_gate``
     - 150
     - 97.8%
     - 28.8%
     - 28.2%
     - 19.0%
     - 0.266
   * - ``u_pyramid.u_level0.product_first``
     - ``u_level0.u_clock_gate``
     - 150
     - 97.8%
     - 31.0%
     - 30.2%
     - 33.1%
     - 0.262
   * - ``u_pyramid.u_collapse.line_a_late``
     - ``u_collapse.u_clock_gate``
     - 128
     - 97.8%
     - 40.6%
     - 39.9%
     - 11.7%
     - 0.261
   * - ``u_pyramid.u_row_buffer.line_hold``
     - ``u_row_buffer.u_clock_gate``
     - 128
     - 97.8%
     - 40.6%
     - 39.9%
     - 11.7%
     - 0.261
   * - ``u_pyramid.u_level1.product_first``
     - ``u_level1.u_clock_gate``
     - 150
     - 97.8%
     - 28.9%
     - 28.2%
     - 19.0%
     - 0.256
   * - ``u_pyramid.u_collapse.b0_group_first``
     - ``u_collapse.u_clock_gate``
     - 136
     - 97.8%
     - 40.6%
     - 40.1%
     - 11.8%
     - 0.256
   * - ``u_pyramid.u_level2.product``
     - ``u_level2.u_clock_gate``
     - 144
     - 97.8%
     - 28.9%
     - 28.1%
     - 5.5%
     - 0.253
   * - ``u_pyramid.u_level2.product_first``
     - ``u_level2.u_clock_gate``
     - 144
     - 97.8%
     - 28.9%
     - 28.1%
     - 5.5%
     - 0.243
   * - ``u_pyramid.u_collapse.line_a_late_first``
     - ``u_collapse.u_clock_gate``
     - 128
     - 97.8%
     - 40.6%
     - 39.9%
     - 11.7%
     - 0.242
   * - ``u_pyramid.u_row_buffer.line_hold_first``
     - ``u_row_buffer.u_clock_gate``
     - 128
     - 97.8%
     - 40.6%
     - 39.9%
     - 11.7%
     - 0.240
   * - ``u_pyramid.u_level2.copy_hold``
     - ``u_level2.u_clock_gate``
     - 192
     - 97.8%
     - 2.8%
     - 2.8%
     - 5.6%
     - 0.239
   * - ``u_pyramid.u_collapse.line_b_hold``
     - ``u_collapse.u_clock_gate``
     - 128
     - 97.8%
     - 40.1%
     - 39.6%
     - 11.6%
     - 0.239
   * - ``u_pyramid.u_level1.l1_q``
     - ``u_level1.u_clock_gate``
     - 102
     - 97.8%
     - 36.8%
     - 36.1%
     - 16.5%
     - 0.239
   * - ``u_pyramid.u_collapse.line_b_hold_first``
     - ``u_collapse.u_clock_gate``
     - 128
     - 97.8%
     - 40.1%
     - 39.6%
     - 11.6%
     - 0.239
   * - ``u_pyramid.u_level1.l1_triple``
     - ``u_level1.u_clock_gate``
     - 114
     - 97.8%
     - 37.3%
     - 36.7%
     - 16.9%
     - 0.239
   * - ``u_pyramid.u_level0.l0_triple``
     - ``u_level0.u_clock_gate``
     - 114
     - 97.8%
     - 36.4%
     - 35.7%
     - 37.8%
     - 0.238
   * - ``u_pyramid.u_level2.g2_triple``
     - ``u_level2.u_clock_gate``
     - 108
     - 97.8%
     - 41.0%
     - 40.3%
     - 3.1%
     - 0.234
   * - ``u_pyramid.u_collapse.write_low``
     - ``u_collapse.u_clock_gate``
     - 128
     - 97.8%
     - 30.2%
     - 29.7%
     - 23.9%
     - 0.228
   * - ``u_pyramid.u_level2.g2_q``
     - ``u_level2.u_clock_gate``
     - 96
     - 97.8%
     - 40.1%
     - 39.5%
     - 3.0%
     - 0.221
   * - ``u_pyramid.u_level1.l1_triple_first``
     - ``u_level1.u_clock_gate``
     - 114
     - 97.8%
     - 37.4%
     - 36.7%
     - 16.9%
     - 0.208
