.. Written by scripts/flop_table.py table; not edited.

Release 1.2
~~~~~~~~~~~

22197 flops under 66 clock gates and the two clock ports, on 159347 cycles of ``clk`` and 15026 of ``ring_clk`` with both resets released. The flops draw 26.45 mW and the clock buffers under them 8.21 mW. Shares are of the cycles of the gate's clock port; *two cycles apart* counts the cycles in which Q differs from its value two cycles before, that is from the same lane's value.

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
   * - ``u_pyramid.u_collapse.u_clock_gate``
     - 2828
     - 97.8%
     - 35.0%
     - 34.6%
     - 12.8%
     - 5.29
     - 103, 1.42
   * - ``u_pyramid.u_level1.u_clock_gate``
     - 2588
     - 97.8%
     - 30.3%
     - 29.8%
     - 10.3%
     - 4.64
     - 75, 1.24
   * - ``u_pyramid.u_level0.u_clock_gate``
     - 2072
     - 97.8%
     - 29.6%
     - 29.0%
     - 23.0%
     - 3.70
     - 50, 1.11
   * - ``u_pyramid.u_row_buffer.u_clock_gate``
     - 1652
     - 97.8%
     - 34.6%
     - 34.1%
     - 16.5%
     - 3.19
     - 82, 0.97
   * - ``u_pyramid.u_level2.u_clock_gate``
     - 1144
     - 97.8%
     - 35.4%
     - 34.7%
     - 4.3%
     - 2.19
     - 31, 0.60
   * - ``u_pyramid.u_level0.u_quad_gate``
     - 1655
     - 48.9%
     - 29.8%
     - 14.5%
     - 28.9%
     - 1.48
     - 53, 0.41
   * - ``u_pyramid.u_level0.u_lane0_gate``
     - 1590
     - 48.9%
     - 29.5%
     - 14.3%
     - 28.7%
     - 1.41
     - 65, 0.41
   * - ``u_input.u_clock_gate``
     - 319
     - 97.8%
     - 31.8%
     - 31.4%
     - 20.6%
     - 0.61
     - 14, 0.17
   * - ``u_weights.u_area.u_clock_gate``
     - 815
     - 48.9%
     - 10.1%
     - 4.9%
     - 9.7%
     - 0.56
     - 19, 0.19
   * - ``u_pyramid.u_level1.u_quad_gate``
     - 527
     - 48.9%
     - 6.7%
     - 3.3%
     - 6.6%
     - 0.36
     - 42, 0.19
   * - ``u_weights.u_ghost.u_clock_gate``
     - 473
     - 48.9%
     - 12.3%
     - 5.9%
     - 11.9%
     - 0.36
     - 15, 0.11
   * - ``u_pyramid.u_clock_gate``
     - 425
     - 48.9%
     - 10.7%
     - 5.3%
     - 10.6%
     - 0.32
     - 13, 0.11
   * - ``u_pyramid.u_level1.g_column_gate[0].u_column_gate``
     - 708
     - 24.5%
     - 23.7%
     - 5.6%
     - 11.3%
     - 0.31
     - 28, 0.10
   * - ``u_pyramid.u_level1.g_column_gate[1].u_column_gate``
     - 708
     - 24.5%
     - 23.9%
     - 5.7%
     - 11.3%
     - 0.31
     - 22, 0.09
   * - ``u_pyramid.u_row_buffer.u_quad_gate``
     - 239
     - 48.9%
     - 7.9%
     - 2.6%
     - 5.2%
     - 0.16
     - 16, 0.08
   * - ``u_pyramid.u_row_buffer.g_hold_gate[1].u_hold2_gate``
     - 384
     - 12.2%
     - 39.1%
     - 3.6%
     - 7.2%
     - 0.16
     - 14, 0.03
   * - ``u_pyramid.u_row_buffer.g_hold_gate[0].u_hold2_gate``
     - 384
     - 12.2%
     - 39.8%
     - 3.6%
     - 7.2%
     - 0.16
     - 14, 0.03
   * - ``u_pyramid.u_row_buffer.g_hold_gate[1].u_hold1_gate``
     - 360
     - 12.2%
     - 38.6%
     - 3.5%
     - 7.0%
     - 0.15
     - 16, 0.03
   * - ``u_pyramid.u_row_buffer.g_hold_gate[0].u_hold1_gate``
     - 360
     - 12.2%
     - 38.3%
     - 3.4%
     - 6.9%
     - 0.15
     - 20, 0.03
   * - ``u_input.u_clock_gate_head``
     - 147
     - 46.3%
     - 24.5%
     - 11.3%
     - 22.6%
     - 0.14
     - 13, 0.06
   * - ``u_pyramid.u_level2.u_quad_gate``
     - 155
     - 48.9%
     - 5.6%
     - 2.7%
     - 5.5%
     - 0.10
     - 11, 0.06
   * - ``clk`` (ungated)
     - 58
     - 100.0%
     - 6.0%
     - 6.0%
     - 5.6%
     - 0.08
     - 90, 0.56
   * - ``u_input.u_clock_gate_quad``
     - 97
     - 48.9%
     - 7.0%
     - 3.3%
     - 6.5%
     - 0.07
     - 4, 0.03
   * - ``u_output.u_clock_gate_out``
     - 67
     - 46.3%
     - 19.6%
     - 11.0%
     - 22.0%
     - 0.06
     - 8, 0.02

44 gates with under 0.05 mW of flops each are left out of the table: 2442 flops, 0.47 mW, clock buffers 0.17 mW.

Flops by how often their value changes against how often their gate opens:

.. list-table::
   :header-rows: 1

   * - class
     - flops
     - mW
   * - changes in half the open cycles or more
     - 2434
     - 3.32
   * - changes in a tenth to half
     - 13838
     - 18.87
   * - changes in under a tenth
     - 4851
     - 3.58
   * - never changes
     - 1074
     - 0.69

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
   * - ``u_pyramid.u_level0.u_l0_bank.bank1``
     - ``u_level0.u_quad_gate``
     - 918
     - 48.9%
     - 38.8%
     - 19.1%
     - 38.2%
     - 0.886
   * - ``u_pyramid.u_level0.u_l0_bank.bank0``
     - ``u_level0.u_lane0_gate``
     - 918
     - 48.9%
     - 37.6%
     - 18.6%
     - 37.1%
     - 0.879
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
     - 0.394
   * - ``u_pyramid.u_row_buffer.gather_first``
     - ``u_row_buffer.u_clock_gate``
     - 216
     - 97.8%
     - 34.6%
     - 34.1%
     - 7.1%
     - 0.390
   * - ``u_pyramid.u_level0.u_g0_bank.bank1``
     - ``u_level0.u_quad_gate``
     - 480
     - 48.9%
     - 18.5%
     - 8.8%
     - 17.6%
     - 0.377
   * - ``u_pyramid.u_level0.u_g0_bank.bank0``
     - ``u_level0.u_lane0_gate``
     - 480
     - 48.9%
     - 18.3%
     - 8.7%
     - 17.4%
     - 0.377
   * - ``u_pyramid.u_collapse.b1_pair_first``
     - ``u_collapse.u_clock_gate``
     - 204
     - 97.8%
     - 37.6%
     - 37.0%
     - 9.7%
     - 0.370
   * - ``u_pyramid.u_level1.tap1_hold_first``
     - ``u_level1.u_clock_gate``
     - 192
     - 97.8%
     - 27.1%
     - 26.7%
     - 5.6%
     - 0.323
   * - ``u_pyramid.u_level1.tap2_hold_first``
     - ``u_level1.u_clock_gate``
     - 192
     - 97.8%
     - 27.3%
     - 27.0%
     - 5.6%
     - 0.322
   * - ``u_pyramid.u_level1.tap2_hold``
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
   * - ``u_pyramid.u_collapse.b0_group``
     - ``u_collapse.u_clock_gate``
     - 136
     - 97.8%
     - 40.6%
     - 40.1%
     - 11.8%
     - 0.288
   * - ``u_pyramid.u_collapse.line_a_late``
     - ``u_collapse.u_clock_gate``
     - 128
     - 97.8%
     - 40.6%
     - 39.9%
     - 11.7%
     - 0.280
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
   * - ``u_pyramid.u_row_buffer.line_hold``
     - ``u_row_buffer.u_clock_gate``
     - 128
     - 97.8%
     - 40.6%
     - 39.9%
     - 11.7%
     - 0.261
   * - ``u_pyramid.u_level0.product_first``
     - ``u_level0.u_clock_gate``
     - 150
     - 97.8%
     - 31.0%
     - 30.2%
     - 33.1%
     - 0.260
   * - ``u_pyramid.u_collapse.b0_group_first``
     - ``u_collapse.u_clock_gate``
     - 136
     - 97.8%
     - 40.6%
     - 40.1%
     - 11.8%
     - 0.257
   * - ``u_pyramid.u_level1.product_first``
     - ``u_level1.u_clock_gate``
     - 150
     - 97.8%
     - 28.9%
     - 28.2%
     - 19.0%
     - 0.255
   * - ``u_pyramid.u_level2.product``
     - ``u_level2.u_clock_gate``
     - 144
     - 97.8%
     - 28.9%
     - 28.1%
     - 5.5%
     - 0.252
   * - ``u_pyramid.u_row_buffer.line_hold_first``
     - ``u_row_buffer.u_clock_gate``
     - 128
     - 97.8%
     - 40.6%
     - 39.9%
     - 11.7%
     - 0.247
   * - ``u_pyramid.u_collapse.line_a_late_first``
     - ``u_collapse.u_clock_gate``
     - 128
     - 97.8%
     - 40.6%
     - 39.9%
     - 11.7%
     - 0.243
   * - ``u_pyramid.u_level2.product_first``
     - ``u_level2.u_clock_gate``
     - 144
     - 97.8%
     - 28.9%
     - 28.1%
     - 5.5%
     - 0.243
   * - ``u_pyramid.u_level1.l1_triple``
     - ``u_level1.u_clock_gate``
     - 114
     - 97.8%
     - 37.3%
     - 36.7%
     - 16.9%
     - 0.240
   * - ``u_pyramid.u_collapse.line_b_hold``
     - ``u_collapse.u_clock_gate``
     - 128
     - 97.8%
     - 40.1%
     - 39.6%
     - 11.6%
     - 0.240
   * - ``u_pyramid.u_collapse.line_b_hold_first``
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
     - 36.7%
     - 36.1%
     - 16.5%
     - 0.238
   * - ``u_pyramid.u_level2.g2_triple``
     - ``u_level2.u_clock_gate``
     - 108
     - 97.8%
     - 41.0%
     - 40.3%
     - 3.1%
     - 0.236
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
     - 0.222
   * - ``u_pyramid.u_level0.l0_triple``
     - ``u_level0.u_clock_gate``
     - 114
     - 97.8%
     - 36.4%
     - 35.7%
     - 37.8%
     - 0.221
   * - ``u_pyramid.u_level1.l1``
     - ``u_level1.u_clock_gate``
     - 102
     - 97.8%
     - 37.0%
     - 36.1%
     - 16.5%
     - 0.214
   * - ``u_pyramid.u_level1.l1_triple_first``
     - ``u_level1.u_clock_gate``
     - 114
     - 97.8%
     - 37.4%
     - 36.7%
     - 16.9%
     - 0.208
   * - ``u_pyramid.u_level0.l0_last``
     - ``u_level0.u_clock_gate``
     - 102
     - 97.8%
     - 35.9%
     - 35.3%
     - 37.6%
     - 0.207
   * - ``u_pyramid.u_level0.l0_triple_first``
     - ``u_level0.u_clock_gate``
     - 114
     - 97.8%
     - 36.5%
     - 35.7%
     - 37.8%
     - 0.206
   * - ``u_pyramid.u_level2.late_hold``
     - ``u_level2.u_clock_gate``
     - 96
     - 97.8%
     - 40.1%
     - 39.5%
     - 3.0%
     - 0.205
   * - ``u_pyramid.u_level2.g2_triple_first``
     - ``u_level2.u_clock_gate``
     - 108
     - 97.8%
     - 41.0%
     - 40.3%
     - 3.1%
     - 0.201
   * - ``u_pyramid.u_level0.vertical_q``
     - ``u_level0.u_clock_gate``
     - 108
     - 97.8%
     - 26.4%
     - 26.1%
     - 19.0%
     - 0.201
   * - ``u_pyramid.u_row_buffer.u_normalize_tap1.norm``
     - ``u_row_buffer.u_clock_gate``
     - 96
     - 97.8%
     - 24.7%
     - 24.4%
     - 17.5%
     - 0.200
