// Level-2 store and engine: G2 rows, D2 and B2, which is R2, one lane a cycle.
module hdrm_level2 #(
    parameter STAGES = 34
) (
    input              clk,
    input              run,
    input              reset,
    input              scan_en,
    input              lane,
    input      [13*STAGES+12:0] stage_pass,
    input      [8*STAGES+7:0] stage_col,
    input              g1_ce,
    input              g1_we,
    input      [7:0]   g1_addr,
    input      [255:0] g1_wdata,
    output     [255:0] lvl2_rdata,
    output             lvl1_g2_ce,
    output             lvl1_g2_we,
    output     [7:0]   lvl1_g2_addr,
    output     [255:0] lvl1_g2_wdata,
    input      [255:0] lvl1_rdata,
    input      [191:0] g2_word,
    output     [95:0]  g2_early,
    input      [15:0]  d1_live,
    input      [23:0]  d2_sum_in,
    output reg [23:0]  d2_sum_out,
    output reg [31:0]  r2
);

    integer m;
    integer k;
    integer c;

    wire gclk;
    wire quad_clk;
    wire capture_clk;
    wire copy_clk;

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
    wire [12:0] pass2;
    wire [7:0]  col2;
    wire [12:0] pass5;
    wire [7:0]  col5;
    wire [12:0] pass6;
    wire [7:0]  col6;
    wire [12:0] pass18;
    wire [7:0]  col18;
    wire [7:0]  col19;
    wire [12:0] pass19;
    wire [12:0] pass20;
    wire [7:0]  col20;
    wire [7:0]  col21;
    wire [7:0]  col23;
    wire [1:0]  phase;

    assign pass1  = stage_pass[13*1 +: 13];
    assign pass2  = stage_pass[13*2 +: 13];
    assign col2   = stage_col[8*2 +: 8];
    assign pass5  = stage_pass[13*5 +: 13];
    assign col5   = stage_col[8*5 +: 8];
    assign pass6  = stage_pass[13*6 +: 13];
    assign col6   = stage_col[8*6 +: 8];
    assign pass18 = stage_pass[13*18 +: 13];
    assign col18  = stage_col[8*18 +: 8];
    assign col19  = stage_col[8*19 +: 8];
    assign pass19 = stage_pass[13*19 +: 13];
    assign pass20 = stage_pass[13*20 +: 13];
    assign col20  = stage_col[8*20 +: 8];
    assign col21  = stage_col[8*21 +: 8];
    assign col23  = stage_col[8*23 +: 8];
    assign phase  = col1[1:0] + 2'd1;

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
    reg group_zero19;   // level-2 column 0 at stage 19
    reg row_three20;    // pass 3 at stage 20

    always @(posedge quad_clk) begin
        group_zero19 <= (col18[7:2] == 6'd0);
        row_three20  <= (pass19 == 13'd3);
    end

    // G2 STORE
    // G2[k] lives in u_lvl1 for even k and u_lvl2 for odd k. Pass 4k + 4 copies
    // it into the other macro, so pass 4k + 5 can read it early for L1[2k] and
    // late for B2[k] without two reads of one macro in one slot. A G2 word
    // holds both lanes and is reached in the lane-1 cycle only.
    reg  [95:0]  early_capture;
    reg  [95:0]  late_capture;
    reg  [95:0]  early_hold_first;
    reg  [95:0]  early_hold;
    reg  [95:0]  late_hold_first;
    reg  [95:0]  late_hold;
    reg  [191:0] copy_hold;
    reg          claim;
    reg          ce    [0:1];
    reg          we    [0:1];
    reg  [7:0]   addr  [0:1];
    reg  [255:0] wdata [0:1];
    reg          early_macro;
    reg          late_macro;
    reg          copy_macro;
    wire         lvl2_ce;
    wire [191:0] early_word;
    wire [191:0] late_word;

    function [95:0] lane_planes;
        input [191:0] word;
        input         high;
        integer b;
        integer n;
        begin
            for (b = 0; b < 3; b = b + 1) begin
                for (n = 0; n < 2; n = n + 1) begin
                    lane_planes[16*(2*b + n) +: 16] = word[16*(4*b + 2*high + n) +: 16];
                end
            end
        end
    endfunction

    always @(*) begin
        claim = 1'b0;
        for (m = 0; m < 2; m = m + 1) begin
            ce[m]    = 1'b0;
            we[m]    = 1'b0;
            addr[m]  = 8'd0;
            wdata[m] = 256'd0;
            if (lane) begin
                case (phase)
                    2'd0: begin
                        if (pass5[1:0] == 2'd0) begin
                            claim = 1'b1;
                            if (m == pass5[2]) begin
                                ce[m]    = 1'b1;
                                we[m]    = 1'b1;
                                addr[m]  = {2'b10, col5[7:2]};
                                wdata[m] = {64'd0, copy_hold};
                            end
                        end
                    end
                    2'd1: begin
                        claim = 1'b1;
                        if (pass6[1:0] == 2'd3 && m == pass6[2]) begin
                            ce[m]    = 1'b1;
                            we[m]    = 1'b1;
                            addr[m]  = {2'b10, col6[7:2]};
                            wdata[m] = {64'd0, g2_word};
                        end
                        if (pass2[0] && m != pass2[2]) begin
                            ce[m]   = 1'b1;
                            addr[m] = {2'b10, col2[7:2]};
                        end
                        if (pass18[1:0] == 2'd1 && m == pass18[2]) begin
                            ce[m]   = 1'b1;
                            addr[m] = {2'b10, col18[7:2]};
                        end
                    end
                    2'd3: begin
                        if (pass1[1:0] == 2'd0) begin
                            claim = 1'b1;
                            if (m != pass1[2]) begin
                                ce[m]   = 1'b1;
                                addr[m] = {2'b10, col1[7:2]};
                            end
                        end
                    end
                    default: begin
                        claim = 1'b0;
                    end
                endcase
            end
        end
    end

    assign lvl1_g2_ce    = ce[0];
    assign lvl1_g2_we    = we[0];
    assign lvl1_g2_addr  = addr[0];
    assign lvl1_g2_wdata = wdata[0];

    assign lvl2_ce = lane && (claim ? ce[1] : g1_ce);

    hdrm_sram_256x256 u_lvl2 (
        .clk         (clk),
        .enable      (run && lvl2_ce),
        .force_on    (reset),
        .test_enable (scan_en),
        .ce          (lvl2_ce),
        .we          (claim ? we[1] : g1_we),
        .addr        (claim ? addr[1] : g1_addr),
        .wdata       (claim ? wdata[1] : g1_wdata),
        .rdata       (lvl2_rdata)
    );

    assign early_word = early_macro ? lvl2_rdata[191:0] : lvl1_rdata[191:0];
    assign late_word  = late_macro ? lvl2_rdata[191:0] : lvl1_rdata[191:0];

    always @(posedge quad_clk) begin
        if (phase == 2'd1) begin
            early_macro <= ~pass2[2];
            late_macro  <= pass18[2];
        end
        if (phase == 2'd3) begin
            copy_macro <= ~pass1[2];
        end
    end

    // The tap-1 read clocks u_lvl1 at the lane-0 edge of psi 2, so the lane-1
    // halves of the early and late words are captured there. The capture and
    // copy registers load at every edge of their own gates.
    hdrm_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (run && phase == 2'd2 && !lane),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (capture_clk)
    );

    always @(posedge capture_clk) begin
        early_capture <= lane_planes(early_word, 1'b1);
        late_capture  <= lane_planes(late_word, 1'b1);
    end

    always @(posedge gclk) begin
        early_hold_first <= (phase == 2'd2) ? (lane ? early_capture : lane_planes(early_word, 1'b0)) : early_hold;
        late_hold_first  <= (phase == 2'd2) ? (lane ? late_capture : lane_planes(late_word, 1'b0)) : late_hold;
        early_hold       <= early_hold_first;
        late_hold        <= late_hold_first;
    end

    // The copy word is taken at psi 0 after the copy write of that slot has
    // used the old one, in the lane-1 cycle. Where stage 5 is still in an odd
    // pass, a G1 write clocks u_lvl1 in the lane-0 cycle and no copy is
    // written, so the word is taken in the lane-0 cycle instead.
    hdrm_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (run && phase == 2'd0 && lane != pass5[0]),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (copy_clk)
    );

    always @(posedge copy_clk) begin
        copy_hold <= copy_macro ? lvl2_rdata[191:0] : lvl1_rdata[191:0];
    end

    assign g2_early = early_hold;

    // D2
    reg  [7:0]  d1_p1 [0:1];
    reg  [7:0]  d1_p2 [0:1];
    wire [9:0]  d1_sum [0:1];
    reg  [9:0]  d1_row [0:1];
    reg  [11:0] d2_total [0:1];
    reg  [10:0] sum_next [0:1];
    reg  [7:0]  d2_q [0:1];

    always @(posedge quad_clk) begin
        if (col19[0]) begin
            d1_p1[0] <= d1_live[7:0];
            d1_p1[1] <= d1_live[15:8];
            d1_p2[0] <= d1_p1[0];
            d1_p2[1] <= d1_p1[1];
        end
        if (col19[1:0] == 2'd3) begin
            d1_row[0] <= d1_sum[0];
            d1_row[1] <= d1_sum[1];
        end
    end

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_d1_row
            hdrm_reduce #(.WIDTH(8)) u_reduce (
                .outer_a (group_zero19 ? d1_p1[p] : d1_p2[p]),
                .centre  (d1_p1[p]),
                .outer_b (d1_live[8*p +: 8]),
                .sum     (d1_sum[p])
            );
        end
    endgenerate

    always @(*) begin
        for (k = 0; k < 2; k = k + 1) begin
            d2_total[k] = d2_sum_in[12*k +: 12] + {2'b00, d1_row[k]} + 12'd8;
            if (pass20[1:0] == 2'd1) begin
                sum_next[k] = {1'b0, d1_row[k]};
            end else if (row_three20) begin
                sum_next[k] = {1'b0, d1_row[k]} + {d1_row[k], 1'b0};
            end else begin
                sum_next[k] = d2_sum_in[12*k +: 11] + {d1_row[k], 1'b0};
            end
        end
    end

    always @(posedge quad_clk) begin
        if (col20[1:0] == 2'd3) begin
            for (k = 0; k < 2; k = k + 1) begin
                d2_sum_out[12*k +: 12] <= {1'b0, sum_next[k]};
                d2_q[k]                <= d2_total[k][11:4];
            end
        end
    end

    // B2
    // The products take the weight in base-4 digits, with 3 G2 loaded beside
    // G2. The weights are quad registers, one copy a channel of the lane.
    reg  [7:0]  weight_s [0:1];
    reg  [7:0]  weight_l [0:1];
    reg  [8:0]  weight_r [0:1];
    reg  [95:0] g2_q_first;
    reg  [95:0] g2_q;
    reg  [17:0] g2_triple_first [0:5];
    reg  [17:0] g2_triple [0:5];
    reg  [24:0] product_first [0:5];
    reg  [24:0] product [0:5];
    wire [25:0] blend_sum [0:1];
    reg  [31:0] r2_first;

    function [24:0] scale;
        input [8:0]  weight;
        input [15:0] value;
        input [17:0] triple;
        integer digit;
        reg [24:0] multiple;
        begin
            scale = weight[8] ? {1'b0, value, 8'd0} : 25'd0;
            for (digit = 0; digit < 4; digit = digit + 1) begin
                case (weight[2*digit +: 2])
                    2'd0: multiple = 25'd0;
                    2'd1: multiple = value;
                    2'd2: multiple = {value, 1'b0};
                    default: multiple = triple;
                endcase
                scale = scale + (multiple << (2*digit));
            end
        end
    endfunction

    always @(posedge quad_clk) begin
        if (col21[1:0] == 2'd3) begin
            for (k = 0; k < 2; k = k + 1) begin
                weight_s[k] <= d2_q[0];
                weight_l[k] <= d2_q[1];
                weight_r[k] <= 9'd256 - {1'b0, d2_q[0]} - {1'b0, d2_q[1]};
            end
        end
    end

    always @(posedge gclk) begin
        g2_q_first <= (col21[1:0] == 2'd3) ? late_hold : g2_q;
        g2_q       <= g2_q_first;
        for (m = 0; m < 6; m = m + 1) begin
            g2_triple_first[m] <= (col21[1:0] == 2'd3) ? {1'b0, late_hold[16*m +: 16], 1'b0} + {2'b00, late_hold[16*m +: 16]} : g2_triple[m];
            g2_triple[m]       <= g2_triple_first[m];
            product[m]         <= product_first[m];
        end
        for (k = 0; k < 2; k = k + 1) begin
            product_first[k]     <= scale({1'b0, weight_s[k]}, g2_q[16*k +: 16], g2_triple[k]);
            product_first[2 + k] <= scale(weight_r[k], g2_q[16*(2 + k) +: 16], g2_triple[2 + k]);
            product_first[4 + k] <= scale({1'b0, weight_l[k]}, g2_q[16*(4 + k) +: 16], g2_triple[4 + k]);
        end
    end

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_blend
            assign blend_sum[b] = product[b] + product[2 + b] + product[4 + b] + 26'd128;
        end
    endgenerate

    always @(posedge gclk) begin
        for (c = 0; c < 2; c = c + 1) begin
            r2_first[16*c +: 16] <= (col23[1:0] == 2'd3) ? blend_sum[c][23:8] : r2[16*c +: 16];
        end
        r2 <= r2_first;
    end

endmodule
