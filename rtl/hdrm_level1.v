// Level-1 store and engine: G1 rows, G2 reduce, D1, L1 and B1, one lane a cycle.
module hdrm_level1 #(
    parameter STAGES = 34
) (
    input              clk,
    input              run,
    input              reset,
    input              scan_en,
    input              lane,
    input      [13*STAGES+12:0] stage_pass,
    input      [8*STAGES+7:0] stage_col,
    input      [8:0]   width,
    input      [12:0]  last_pass,
    input      [95:0]  g1_live,
    output     [95:0]  g1_stored,
    input      [7:0]   d_s,
    input      [7:0]   d_l,
    output reg         g1_ce,
    output reg         g1_we,
    output reg [7:0]   g1_addr,
    output reg [255:0] g1_wdata,
    input      [255:0] lvl2_rdata,
    input              g2_ce,
    input              g2_we,
    input      [7:0]   g2_addr,
    input      [255:0] g2_wdata,
    output     [255:0] lvl1_rdata,
    output reg [191:0] g2_word,
    input      [95:0]  g2_early,
    output reg [15:0]  d1_live,
    output     [23:0]  d2_sum_in,
    input      [23:0]  d2_sum_out,
    output     [127:0] weight_in,
    output     [7:0]   weight_groups,
    input      [127:0] weight_out,
    output reg [33:0]  b1
);

    integer n;
    integer b;
    integer k;

    wire gclk;
    wire quad_clk;
    wire column_clk [0:1];

    hdrm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    hdrm_clock_gate u_quad_gate (
        .clk         (clk),
        .enable      (run && lane),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (quad_clk)
    );

    // TIMEBASE
    wire [12:0] pass1;
    reg  [7:0]  col1;
    wire [12:0] pass3;
    wire [7:0]  col4;
    wire [12:0] pass5;
    wire [7:0]  col5;
    wire [12:0] pass6;
    wire [7:0]  col6;
    wire [7:0]  col10;
    wire [7:0]  col11;
    wire [7:0]  col16;
    wire [7:0]  col17;
    wire [12:0] pass17;
    wire [12:0] pass18;
    wire [7:0]  col18;
    wire [7:0]  col20;
    wire [12:0] pass24;
    wire [1:0]  phase;

    assign pass1  = stage_pass[13*1 +: 13];
    assign pass3  = stage_pass[13*3 +: 13];
    assign col4   = stage_col[8*4 +: 8];
    assign pass5  = stage_pass[13*5 +: 13];
    assign col5   = stage_col[8*5 +: 8];
    assign pass6  = stage_pass[13*6 +: 13];
    assign col6   = stage_col[8*6 +: 8];
    assign col10  = stage_col[8*10 +: 8];
    assign col11  = stage_col[8*11 +: 8];
    assign col16  = stage_col[8*16 +: 8];
    assign col17  = stage_col[8*17 +: 8];
    assign pass17 = stage_pass[13*17 +: 13];
    assign pass18 = stage_pass[13*18 +: 13];
    assign col18  = stage_col[8*18 +: 8];
    assign col20  = stage_col[8*20 +: 8];
    assign pass24 = stage_pass[13*24 +: 13];
    assign phase  = col1[1:0] + 2'd1;

    // Lane banks that move once a level-1 column, at col4[0].
    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_column_gate
            hdrm_clock_gate u_column_gate (
                .clk         (clk),
                .enable      (run && lane == h && col4[0]),
                .force_on    (reset),
                .test_enable (scan_en),
                .gclk        (column_clk[h])
            );
        end
    endgenerate

    // The stage-1 column is copied here from stage 0 as the timebase forms
    // it, so that the macro controls start at registers of their own.
    always @(posedge quad_clk) begin
        if (reset) begin
            col1 <= 8'd0;
        end else begin
            col1 <= stage_col[7:0];
        end
    end

    // Flags of a stage are formed one stage earlier and registered.
    reg row_three4;     // pass 3 at stage 4
    reg group_zero5;    // level-2 column 0 at stage 5
    reg g2_clamp;       // past the last G2 row at stage 6
    reg [5:0] pick_p11;         // col11[1], one copy a plane
    reg [5:0] far_p11;          // col11 is the last column
    reg [1:0] weight_high12;    // col12[1], one copy a channel
    reg col_one17;
    reg row_two18;

    always @(posedge quad_clk) begin
        row_three4  <= (pass3 == 13'd3);
        group_zero5 <= (col4[7:2] == 6'd0);
        g2_clamp    <= ({1'b0, pass5} >= {1'b0, last_pass} + 14'd4);
        pick_p11    <= {6{col10[1]}};
        far_p11     <= {6{({1'b0, col10} == width - 9'd1)}};
        weight_high12 <= {2{col11[1]}};
        col_one17   <= (col16 == 8'd1);
        row_two18   <= (pass17 == 13'd2);
    end

    // G1 STORE
    // u_lvl1 keeps channels 0 and 1 of two G1 columns a word and is accessed
    // in the lane-0 cycle, u_lvl2 channels 2 and 3 in the lane-1 cycle, both
    // on the same slot table. G2 uses u_lvl1 in lane-1 cycles only, and
    // claims u_lvl2 at slot 1 and, in passes 4k + 4, at slots 0 and 3.
    reg  [95:0]  g1_gather_first;
    reg  [95:0]  g1_gather;
    reg  [191:0] tap1_hold_first;
    reg  [191:0] tap1_hold;
    reg  [191:0] tap2_hold_first;
    reg  [191:0] tap2_hold;
    wire [191:0] lane_rdata;
    reg          lvl1_ce;
    reg          lvl1_we;
    reg  [7:0]   lvl1_addr;
    reg  [255:0] lvl1_wdata;

    always @(posedge gclk) begin
        g1_gather_first <= (col4[1:0] == 2'd1) ? g1_live : g1_gather;
        g1_gather       <= g1_gather_first;
    end

    always @(*) begin
        g1_ce    = 1'b0;
        g1_we    = 1'b0;
        g1_addr  = 8'd0;
        g1_wdata = 256'd0;
        for (b = 0; b < 3; b = b + 1) begin
            for (k = 0; k < 2; k = k + 1) begin
                g1_wdata[32*b + 16*k +: 16]      = g1_gather[16*(2*b + k) +: 16];
                g1_wdata[96 + 32*b + 16*k +: 16] = g1_live[16*(2*b + k) +: 16];
            end
        end
        case (phase)
            2'd0: begin
                g1_ce   = pass5[0];
                g1_we   = 1'b1;
                g1_addr = {1'b0, pass5[1], col5[7:2]};
            end
            2'd2: begin
                g1_ce   = 1'b1;
                g1_addr = {1'b0, ~pass1[1], col1[7:2]};
            end
            2'd3: begin
                g1_ce   = pass1[0];
                g1_addr = {1'b0, pass1[1], col1[7:2]};
            end
            default: begin
                g1_ce = 1'b0;
            end
        endcase
    end

    always @(*) begin
        if (lane) begin
            lvl1_ce    = g2_ce;
            lvl1_we    = g2_we;
            lvl1_addr  = g2_addr;
            lvl1_wdata = g2_wdata;
        end else begin
            lvl1_ce    = g1_ce;
            lvl1_we    = g1_we;
            lvl1_addr  = g1_addr;
            lvl1_wdata = g1_wdata;
        end
    end

    hdrm_sram_256x256 u_lvl1 (
        .clk         (clk),
        .enable      (run && lvl1_ce),
        .force_on    (reset),
        .test_enable (scan_en),
        .ce          (lvl1_ce),
        .we          (lvl1_we),
        .addr        (lvl1_addr),
        .wdata       (lvl1_wdata),
        .rdata       (lvl1_rdata)
    );

    assign lane_rdata = lane ? lvl2_rdata[191:0] : lvl1_rdata[191:0];

    always @(posedge gclk) begin
        tap1_hold_first <= (phase == 2'd3) ? lane_rdata : tap1_hold;
        tap2_hold_first <= (phase == 2'd0) ? lane_rdata : tap2_hold;
        tap1_hold       <= tap1_hold_first;
        tap2_hold       <= tap2_hold_first;
    end

    // STORED COLUMNS
    // Both holds cover the two stage-4 slots of their group's G1 columns.
    reg  [95:0] tap1_column;
    reg  [95:0] tap2_column;

    always @(*) begin
        for (b = 0; b < 3; b = b + 1) begin
            for (k = 0; k < 2; k = k + 1) begin
                tap1_column[16*(2*b + k) +: 16] = tap1_hold[96*col4[1] + 32*b + 16*k +: 16];
                tap2_column[16*(2*b + k) +: 16] = tap2_hold[96*col4[1] + 32*b + 16*k +: 16];
            end
        end
    end

    assign g1_stored = tap1_column;

    // G2 REDUCE
    // Tap 2 stands for G1 row -1 in pass 3, so it takes tap 1 there.
    wire [95:0]  upper;
    wire [17:0]  vertical [0:5];
    wire [107:0] vertical_next;
    wire [323:0] vertical_delay;
    wire [17:0]  vertical_q        [0:5];
    wire [17:0]  vertical_p1       [0:5];
    wire [17:0]  vertical_p2       [0:5];
    wire [19:0]  horizontal [0:5];
    wire [19:0]  horizontal_round [0:5];
    reg  [95:0]  g2_live_first;
    reg  [95:0]  g2_live;

    assign upper = row_three4 ? tap1_column : tap2_column;

    genvar p;
    generate
        for (p = 0; p < 6; p = p + 1) begin : g_reduce
            hdrm_reduce #(.WIDTH(16)) u_vertical (
                .outer_a (upper[16*p +: 16]),
                .centre  (tap1_column[16*p +: 16]),
                .outer_b (g1_live[16*p +: 16]),
                .sum     (vertical[p])
            );
            hdrm_reduce #(.WIDTH(18)) u_horizontal (
                .outer_a (group_zero5 ? vertical_p1[p] : vertical_p2[p]),
                .centre  (vertical_p1[p]),
                .outer_b (vertical_q[p]),
                .sum     (horizontal[p])
            );
            assign horizontal_round[p] = horizontal[p] + 20'd8;
            assign vertical_next[18*p +: 18] = vertical[p];
            assign vertical_q[p]  = vertical_delay[18*p +: 18];
            assign vertical_p1[p] = vertical_delay[108 + 18*p +: 18];
            assign vertical_p2[p] = vertical_delay[216 + 18*p +: 18];
        end
    endgenerate

    hdrm_lane_bank #(.WIDTH(108), .DEPTH(3)) u_vertical_bank (
        .clk_lane0 (column_clk[0]),
        .clk_lane1 (column_clk[1]),
        .lane      (lane),
        .d         (vertical_next),
        .current   (vertical_delay),
        .other     ()
    );

    always @(posedge gclk) begin
        for (n = 0; n < 6; n = n + 1) begin
            g2_live_first[16*n +: 16] <= (col5[1:0] == 2'd3) ? horizontal_round[n][19:4] : g2_live[16*n +: 16];
        end
        g2_live <= g2_live_first;
    end

    // G2 is written in the lane-1 cycle of psi 1 with both lanes. g2_live
    // loads only at psi 0, so its first register still holds lane 0 then and
    // serves as the hold of the lane-0 half.
    always @(*) begin
        for (b = 0; b < 3; b = b + 1) begin
            for (k = 0; k < 2; k = k + 1) begin
                g2_word[16*(4*b + k) +: 16]     = g2_live_first[16*(2*b + k) +: 16];
                g2_word[16*(4*b + 2 + k) +: 16] = g2_live[16*(2*b + k) +: 16];
            end
        end
    end

    // L1
    // Tap 2 waits seven slots for the G2 column to its right, in a shift
    // register that moves once a level-1 column. As for L0, L1 is formed as
    // (4 G1 + 1 - near - far) >> 2.
    wire [383:0]       tap2_delay;
    wire [95:0]        tap2_far;
    wire signed [17:0] vertical_expand [0:5];
    reg  signed [17:0] expand_q_first [0:5];
    reg  signed [17:0] expand_q [0:5];
    reg  signed [17:0] expand_p_first [0:5];
    reg  signed [17:0] expand_p [0:5];
    wire signed [17:0] expand_near [0:5];
    wire signed [17:0] expand_far [0:5];
    wire signed [19:0] l1_sum [0:5];
    reg  signed [16:0] l1_first [0:5];
    reg  signed [16:0] l1 [0:5];

    hdrm_lane_bank #(.WIDTH(96), .DEPTH(4)) u_tap2_bank (
        .clk_lane0 (column_clk[0]),
        .clk_lane1 (column_clk[1]),
        .lane      (lane),
        .d         (tap2_column),
        .current   (tap2_delay),
        .other     ()
    );

    assign tap2_far = tap2_delay[96*3 +: 96];

    generate
        for (p = 0; p < 6; p = p + 1) begin : g_expand
            hdrm_expand #(.WIDTH(17)) u_vertical (
                .near    ({1'b0, g2_early[16*p +: 16]}),
                .far     (g2_clamp ? {1'b0, g2_early[16*p +: 16]} : {1'b0, g2_live[16*p +: 16]}),
                .between (pass6[1]),
                .sum     (vertical_expand[p])
            );
            assign expand_near[p] = pick_p11[p] ? expand_p[p] : expand_q[p];
            assign expand_far[p]  = far_p11[p] ? expand_p[p] : expand_q[p];
            assign l1_sum[p]      = $signed({2'b00, tap2_far[16*p +: 16], 2'b01}) - expand_near[p] - expand_far[p];
        end
    endgenerate

    always @(posedge gclk) begin
        for (n = 0; n < 6; n = n + 1) begin
            expand_q_first[n] <= (col6[1:0] == 2'd3) ? vertical_expand[n] : expand_q[n];
            expand_p_first[n] <= (col6[1:0] == 2'd3) ? expand_q[n] : expand_p[n];
            l1_first[n]       <= col11[0] ? l1_sum[n][18:2] : l1[n];
            expand_q[n]       <= expand_q_first[n];
            expand_p[n]       <= expand_p_first[n];
            l1[n]             <= l1_first[n];
        end
    end

    // WEIGHT ROWS
    reg  [7:0]  weight_q  [0:1];
    reg  [7:0]  weight_p1 [0:1];
    reg  [7:0]  weight_p2 [0:1];
    wire [9:0]  weight_sum [0:1];
    reg  [9:0]  weight_row [0:1];

    always @(posedge quad_clk) begin
        weight_q[0]  <= d_s;
        weight_q[1]  <= d_l;
        weight_p1[0] <= weight_q[0];
        weight_p1[1] <= weight_q[1];
        weight_p2[0] <= weight_p1[0];
        weight_p2[1] <= weight_p1[1];
        if (col17[0]) begin
            weight_row[0] <= weight_sum[0];
            weight_row[1] <= weight_sum[1];
        end
    end

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_weight_row
            hdrm_reduce #(.WIDTH(8)) u_reduce (
                .outer_a (col_one17 ? weight_p1[p] : weight_p2[p]),
                .centre  (weight_p1[p]),
                .outer_b (weight_q[p]),
                .sum     (weight_sum[p])
            );
        end
    endgenerate

    // WEIGHT RECORD
    // The record runs through the row SRAMs as a delay line of W - 8 slots
    // from one assembly to the next. Bits 43:0 hold the column sums of a group,
    // 75:44 its D1 and 99:76 the D2 sums of the group before it. D1 and the D2
    // sums are written again W slots later in even passes, so they reach the
    // next odd pass.
    reg  [127:0] record_q;
    reg  [127:0] record_q2;
    reg  [10:0]  column_sum [0:1];
    reg  [10:0]  column_sum_q [0:1];
    reg  [10:0]  column_sum_even [0:1];
    reg  [11:0]  d1_total [0:1];
    reg  [7:0]   d1_q [0:1];
    reg  [7:0]   d1_even [0:1];
    reg  [10:0]  sum_old [0:1];
    reg  [127:0] record_next;
    reg  [127:0] record_late;
    wire         width_odd_groups;
    wire [12:0]  pass20;

    assign pass20           = stage_pass[13*20 +: 13];
    assign width_odd_groups = width[2];
    assign weight_groups    = width_odd_groups ? {1'b0, width[8:2]} - 8'd4 : {1'b0, width[8:2]} - 8'd3;

    always @(posedge quad_clk) begin
        if (phase == 2'd0) begin
            record_q  <= weight_out;
            record_q2 <= record_q;
        end
    end

    // D1 of column j is rnd(rows 2i-1 and 2i from the record plus row 2i+1, 4).
    always @(*) begin
        for (k = 0; k < 2; k = k + 1) begin
            sum_old[k]  = col18[1] ? record_q2[11*(2 + k) +: 11] : record_q[11*k +: 11];
            d1_total[k] = {1'b0, sum_old[k]} + {2'b00, weight_row[k]} + 12'd8;
            if (pass18[0]) begin
                column_sum[k] = {1'b0, weight_row[k]};
            end else if (row_two18) begin
                column_sum[k] = {1'b0, weight_row[k]} + {weight_row[k], 1'b0};
            end else begin
                column_sum[k] = sum_old[k] + {weight_row[k], 1'b0};
            end
        end
    end

    always @(posedge quad_clk) begin
        if (col18[0]) begin
            for (k = 0; k < 2; k = k + 1) begin
                column_sum_q[k] <= column_sum[k];
                d1_q[k]         <= d1_total[k][11:4];
            end
        end
        if (col20[1:0] == 2'd1) begin
            for (k = 0; k < 2; k = k + 1) begin
                column_sum_even[k] <= column_sum_q[k];
                d1_even[k]         <= d1_q[k];
            end
        end
    end

    always @(*) begin
        d1_live = {d1_q[1], d1_q[0]};
    end

    assign d2_sum_in = record_q[99:76];

    always @(*) begin
        record_next        = 128'd0;
        record_next[43:0]  = {column_sum_q[1], column_sum_q[0], column_sum_even[1], column_sum_even[0]};
        record_next[75:44] = pass20[0] ? {d1_q[1], d1_q[0], d1_even[1], d1_even[0]} : record_q2[75:44];
        record_next[99:76] = pass24[0] ? d2_sum_out : record_q2[99:76];
    end

    always @(posedge quad_clk) begin
        if (phase == 2'd3) begin
            record_late <= record_next;
        end
    end

    assign weight_in = width_odd_groups ? record_late : record_next;

    // B1
    // The products take the weight in base-4 digits, with 3 L1 registered
    // beside L1. The weights are quad registers, one copy a channel of the lane.
    reg         [7:0]  weight1_s [0:1];
    reg         [7:0]  weight1_l [0:1];
    reg         [8:0]  weight1_r [0:1];
    reg  signed [16:0] l1_q_first [0:5];
    reg  signed [16:0] l1_q [0:5];
    reg  signed [18:0] l1_triple_first [0:5];
    reg  signed [18:0] l1_triple [0:5];
    reg  signed [25:0] product_first [0:5];
    reg  signed [25:0] product [0:5];
    wire signed [27:0] blend_sum [0:1];
    reg         [33:0] b1_first;

    function signed [25:0] scale;
        input        [8:0]  weight;
        input signed [16:0] value;
        input signed [18:0] triple;
        integer digit;
        reg signed [25:0] multiple;
        begin
            scale = weight[8] ? $signed({value, 8'd0}) : 26'sd0;
            for (digit = 0; digit < 4; digit = digit + 1) begin
                case (weight[2*digit +: 2])
                    2'd0: multiple = 26'sd0;
                    2'd1: multiple = value;
                    2'd2: multiple = $signed({value, 1'b0});
                    default: multiple = triple;
                endcase
                scale = scale + (multiple <<< (2*digit));
            end
        end
    endfunction

    always @(posedge quad_clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            weight1_s[k] <= weight_out[44 + 16*weight_high12[k] +: 8];
            weight1_l[k] <= weight_out[52 + 16*weight_high12[k] +: 8];
            weight1_r[k] <= 9'd256 - {1'b0, weight_out[44 + 16*weight_high12[k] +: 8]} - {1'b0, weight_out[52 + 16*weight_high12[k] +: 8]};
        end
    end

    always @(posedge gclk) begin
        for (n = 0; n < 6; n = n + 1) begin
            l1_q_first[n]      <= l1[n];
            l1_triple_first[n] <= $signed({l1[n], 1'b0}) + l1[n];
            l1_q[n]            <= l1_q_first[n];
            l1_triple[n]       <= l1_triple_first[n];
            product[n]         <= product_first[n];
        end
        for (k = 0; k < 2; k = k + 1) begin
            product_first[k]     <= scale({1'b0, weight1_s[k]}, l1_q[k], l1_triple[k]);
            product_first[2 + k] <= scale(weight1_r[k], l1_q[2 + k], l1_triple[2 + k]);
            product_first[4 + k] <= scale({1'b0, weight1_l[k]}, l1_q[4 + k], l1_triple[4 + k]);
        end
    end

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_blend
            assign blend_sum[g] = product[g] + product[2 + g] + product[4 + g] + 28'sd128;
        end
    endgenerate

    always @(posedge gclk) begin
        for (k = 0; k < 2; k = k + 1) begin
            b1_first[17*k +: 17] <= blend_sum[k][24:8];
        end
        b1 <= b1_first;
    end

endmodule
