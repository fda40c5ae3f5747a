// Level-2 store and engine: G2 rows, D2 and B2, which is R2.
module hdrm_level2 #(
    parameter STAGES = 34
) (
    input              clk,
    input              run,
    input              reset,
    input              scan_en,
    input      [13*STAGES+12:0] stage_pass,
    input      [8*STAGES+7:0] stage_col,
    input              lvl2_ce,
    input              lvl2_we,
    input      [7:0]   lvl2_addr,
    input      [255:0] lvl2_wdata,
    output     [255:0] lvl2_rdata,
    output             lvl1_g2_claim,
    output             lvl1_g2_ce,
    output             lvl1_g2_we,
    output     [7:0]   lvl1_g2_addr,
    output     [255:0] lvl1_g2_wdata,
    input      [255:0] lvl1_rdata,
    input      [191:0] g2_live,
    output     [191:0] g2_early,
    input      [15:0]  d1_live,
    input      [23:0]  d2_sum_in,
    output reg [23:0]  d2_sum_out,
    output reg [63:0]  r2
);

    integer m;
    integer k;
    integer c;

    wire gclk;

    hdrm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk)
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
    always @(posedge gclk) begin
        if (reset) begin
            col1 <= 8'd0;
        end else begin
            col1 <= stage_col[7:0];
        end
    end

    // Flags of a stage are formed one stage earlier and registered.
    reg group_zero19;   // level-2 column 0 at stage 19
    reg row_three20;    // pass 3 at stage 20

    always @(posedge gclk) begin
        group_zero19 <= (col18[7:2] == 6'd0);
        row_three20  <= (pass19 == 13'd3);
    end

    // G2 STORE
    // G2[k] lives in u_lvl1 for even k and u_lvl2 for odd k. Pass 4k + 4 copies
    // it into the other macro, so pass 4k + 5 can read it early for L1[2k] and
    // late for B2[k] without two reads of one macro in one slot.
    reg  [191:0] early_hold;
    reg  [191:0] late_hold;
    reg  [191:0] copy_hold;
    reg          claim [0:1];
    reg          ce    [0:1];
    reg          we    [0:1];
    reg  [7:0]   addr  [0:1];
    reg  [255:0] wdata [0:1];
    reg          early_macro;
    reg          late_macro;
    reg          copy_macro;

    always @(*) begin
        for (m = 0; m < 2; m = m + 1) begin
            claim[m] = 1'b0;
            ce[m]    = 1'b0;
            we[m]    = 1'b0;
            addr[m]  = 8'd0;
            wdata[m] = 256'd0;
            case (phase)
                2'd0: begin
                    if (pass5[1:0] == 2'd0) begin
                        claim[m] = 1'b1;
                        if (m == pass5[2]) begin
                            ce[m]    = 1'b1;
                            we[m]    = 1'b1;
                            addr[m]  = {2'b10, col5[7:2]};
                            wdata[m] = {64'd0, copy_hold};
                        end
                    end
                end
                2'd1: begin
                    claim[m] = 1'b1;
                    if (pass6[1:0] == 2'd3 && m == pass6[2]) begin
                        ce[m]    = 1'b1;
                        we[m]    = 1'b1;
                        addr[m]  = {2'b10, col6[7:2]};
                        wdata[m] = {64'd0, g2_live};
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
                        claim[m] = 1'b1;
                        if (m != pass1[2]) begin
                            ce[m]   = 1'b1;
                            addr[m] = {2'b10, col1[7:2]};
                        end
                    end
                end
                default: begin
                    claim[m] = 1'b0;
                end
            endcase
        end
    end

    assign lvl1_g2_claim = claim[0];
    assign lvl1_g2_ce    = ce[0];
    assign lvl1_g2_we    = we[0];
    assign lvl1_g2_addr  = addr[0];
    assign lvl1_g2_wdata = wdata[0];

    hdrm_sram_256x256 u_lvl2 (
        .clk         (clk),
        .enable      (run),
        .force_on    (reset),
        .test_enable (scan_en),
        .ce          (claim[1] ? ce[1] : lvl2_ce),
        .we          (claim[1] ? we[1] : lvl2_we),
        .addr        (claim[1] ? addr[1] : lvl2_addr),
        .wdata       (claim[1] ? wdata[1] : lvl2_wdata),
        .rdata       (lvl2_rdata)
    );

    always @(posedge gclk) begin
        if (phase == 2'd1) begin
            early_macro <= ~pass2[2];
            late_macro  <= pass18[2];
        end
        if (phase == 2'd3) begin
            copy_macro <= ~pass1[2];
        end
        if (phase == 2'd2) begin
            early_hold <= early_macro ? lvl2_rdata[191:0] : lvl1_rdata[191:0];
            late_hold  <= late_macro ? lvl2_rdata[191:0] : lvl1_rdata[191:0];
        end
        if (phase == 2'd0) begin
            copy_hold <= copy_macro ? lvl2_rdata[191:0] : lvl1_rdata[191:0];
        end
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

    always @(posedge gclk) begin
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

    always @(posedge gclk) begin
        if (col20[1:0] == 2'd3) begin
            for (k = 0; k < 2; k = k + 1) begin
                d2_sum_out[12*k +: 12] <= {1'b0, sum_next[k]};
                d2_q[k]                <= d2_total[k][11:4];
            end
        end
    end

    // B2
    // The products take the weight in base-4 digits, with 3 G2 loaded beside G2.
    reg  [7:0]   weight_s [0:3];
    reg  [7:0]   weight_l [0:3];
    reg  [8:0]   weight_r [0:3];
    reg  [191:0] g2_q;
    reg  [17:0]  g2_triple [0:11];
    reg  [24:0]  product [0:11];
    wire [25:0]  blend_sum [0:3];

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

    always @(posedge gclk) begin
        if (col21[1:0] == 2'd3) begin
            for (c = 0; c < 4; c = c + 1) begin
                weight_s[c] <= d2_q[0];
                weight_l[c] <= d2_q[1];
                weight_r[c] <= 9'd256 - {1'b0, d2_q[0]} - {1'b0, d2_q[1]};
            end
            g2_q <= late_hold;
            for (m = 0; m < 12; m = m + 1) begin
                g2_triple[m] <= {1'b0, late_hold[16*m +: 16], 1'b0} + {2'b00, late_hold[16*m +: 16]};
            end
        end
        for (c = 0; c < 4; c = c + 1) begin
            product[c]     <= scale({1'b0, weight_s[c]}, g2_q[16*c +: 16], g2_triple[c]);
            product[4 + c] <= scale(weight_r[c], g2_q[16*(4 + c) +: 16], g2_triple[4 + c]);
            product[8 + c] <= scale({1'b0, weight_l[c]}, g2_q[16*(8 + c) +: 16], g2_triple[8 + c]);
        end
    end

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_blend
            assign blend_sum[b] = product[b] + product[4 + b] + product[8 + b] + 26'd128;
        end
    endgenerate

    always @(posedge gclk) begin
        if (col23[1:0] == 2'd3) begin
            for (c = 0; c < 4; c = c + 1) begin
                r2[16*c +: 16] <= blend_sum[c][23:8];
            end
        end
    end

endmodule
