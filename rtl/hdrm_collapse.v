// Collapse of the blended pyramid: R1, R0, clamp, and the B0 delay line.
module hdrm_collapse #(
    parameter STAGES      = 34,
    parameter PYRAMID_LAG = 36
) (
    input              clk,
    input              run,
    input              reset,
    input              scan_en,
    input      [13*STAGES+12:0] stage_pass,
    input      [8*STAGES+7:0] stage_col,
    input      [2*STAGES+1:0] stage_kind,
    input      [8:0]   width,
    input      [12:0]  last_pass,
    input      [67:0]  b0,
    input      [67:0]  b1,
    input      [63:0]  r2,
    output     [255:0] line_a_in,
    output     [7:0]   line_a_groups,
    input      [255:0] line_a_out,
    output     [143:0] ride_in,
    output     [15:0]  ride_b0_in,
    input      [143:0] ride_tap1,
    input      [143:0] ride_tap2,
    input      [15:0]  ride_b0_out,
    output reg         pix_valid,
    output reg [63:0]  pix_data
);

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
    wire [7:0]  col15;
    wire [7:0]  col19;
    wire [7:0]  col22;
    wire [12:0] pass23;
    wire [12:0] pass24;
    wire [7:0]  col24;
    wire [7:0]  col29;
    wire [7:0]  col30;
    wire [12:0] pass30;
    wire [7:0]  col31;
    wire [7:0]  col33;
    wire [12:0] pass34;
    wire [1:0]  kind34;
    reg  [1:0]  phase;

    assign col15  = stage_col[8*15 +: 8];
    assign col19  = stage_col[8*19 +: 8];
    assign col22  = stage_col[8*22 +: 8];
    assign pass23 = stage_pass[13*23 +: 13];
    assign pass24 = stage_pass[13*24 +: 13];
    assign col24  = stage_col[8*24 +: 8];
    assign col29  = stage_col[8*29 +: 8];
    assign col30  = stage_col[8*30 +: 8];
    assign pass30 = stage_pass[13*30 +: 13];
    assign col31  = stage_col[8*31 +: 8];
    assign col33  = stage_col[8*33 +: 8];
    assign pass34 = stage_pass[13*34 +: 13];
    assign kind34 = stage_kind[2*34 +: 2];

    // The slot phase is formed here from stage 0 as the timebase forms stage
    // 1, so that the controls of u_col start at a register of their own.
    always @(posedge gclk) begin
        if (reset) begin
            phase <= 2'd1;
        end else begin
            phase <= stage_col[1:0] + 2'd1;
        end
    end

    // Flags of a stage are formed one stage earlier and registered. The
    // selects of the R1 and R0 adders have one copy a channel, so that no
    // select net reaches across all four.
    reg       r2_clamp;       // past the last R2 row at stage 24
    reg [3:0] r2_pick_p;      // col30[1]
    reg [3:0] r2_far_p;       // col30 is the last column
    reg [3:0] tap2_pick;      // pass31[0]
    reg [3:0] tap_high;       // col31[1]
    reg [3:0] r1_live;        // pass31[0], and the live R1 row is not past the last
    reg [3:0] r1_pick_p;      // col34[0]
    reg [3:0] r1_far_p;       // col34 is the last column
    reg       output_row;     // stage 35 holds an output row

    always @(posedge gclk) begin
        r2_clamp   <= ({1'b0, pass23} >= {1'b0, last_pass} + 14'd6);
        r2_pick_p  <= {4{col29[1]}};
        r2_far_p   <= {4{({1'b0, col29} == width - 9'd1)}};
        tap2_pick  <= {4{pass30[0]}};
        tap_high   <= {4{col30[1]}};
        r1_live    <= {4{pass30[0] && ({1'b0, pass30} < {1'b0, last_pass} + 14'd8)}};
        r1_pick_p  <= {4{col33[0]}};
        r1_far_p   <= {4{({1'b0, col33} == width - 9'd1)}};
        output_row <= (kind34 != 2'd0) && (pass34 >= 13'd8) && ({1'b0, pass34} <= {1'b0, last_pass} + 14'd8);
    end

    // B0 DELAY
    // B0 waits 6W + 15 cycles. Bits 15:0 go through line A in the row SRAMs
    // and line B here; bit 16 rides three hops of exactly 2W in the row words.
    reg  [67:0]  b0_gather [0:2];
    reg  [271:0] b0_group;
    reg  [15:0]  sign_late [0:2];
    wire [7:0]   groups;
    wire [8:0]   line_total;
    wire [7:0]   line_b_groups;

    assign groups        = {1'b0, width[8:2]};
    assign line_total    = {groups, 1'b0} + {1'b0, groups, 2'b00} + 9'd2;
    assign line_a_groups = (line_total > 9'd257) ? 8'd255 : line_total[7:0] - 8'd3;
    assign line_b_groups = line_total - {1'b0, line_a_groups};

    always @(posedge gclk) begin
        if (col19[1:0] != 2'd3) begin
            b0_gather[col19[1:0]] <= b0;
        end
        if (col19[1:0] == 2'd3) begin
            b0_group <= {b0, b0_gather[2], b0_gather[1], b0_gather[0]};
        end
    end

    genvar p;
    genvar n;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_line_a
            for (n = 0; n < 4; n = n + 1) begin : g_channel
                assign line_a_in[64*p + 16*n +: 16] = b0_group[68*p + 17*n +: 16];
                assign ride_b0_in[4*p + n]          = b0_group[68*p + 17*n + 16];
            end
        end
    endgenerate

    always @(posedge gclk) begin
        if (phase == 2'd3) begin
            sign_late[0] <= ride_b0_out;
            sign_late[1] <= sign_late[0];
            sign_late[2] <= sign_late[1];
        end
    end

    // U_COL
    // psi 0 line B read, psi 1 record read, psi 2 line B write, psi 3 record write.
    reg  [7:0]   line_b_count;
    reg          col_ce;
    reg          col_we;
    reg  [7:0]   col_addr;
    reg  [255:0] col_wdata;
    wire [255:0] col_rdata;
    reg  [7:0]   line_b_back;
    reg  [255:0] line_a_late;
    reg  [255:0] line_b_hold;
    reg  [199:0] record_hold;
    reg  [67:0]  b1_even;
    reg  [135:0] b1_pair [0:2];
    reg  [135:0] b1_exit;
    wire [199:0] record_next;

    // Line B is circular over 192 words. Its read address is formed a group
    // ahead of the read.
    wire [7:0] line_b_next;
    wire [8:0] line_b_wrap;

    assign line_b_next = (line_b_count == 8'd191) ? 8'd0 : line_b_count + 8'd1;
    assign line_b_wrap = {1'b0, line_b_next} + ((line_b_next < line_b_groups) ? 9'd192 : 9'd0) - {1'b0, line_b_groups};

    always @(posedge gclk) begin
        if (reset) begin
            line_b_count <= 8'd0;
        end else if (phase == 2'd3) begin
            line_b_count <= line_b_next;
        end
        if (phase == 2'd3) begin
            line_b_back <= line_b_wrap[7:0];
        end
    end

    assign record_next[63:0]   = (pass24[1:0] == 2'd1) ? r2 : record_hold[63:0];
    assign record_next[199:64] = pass24[0] ? b1_pair[2] : record_hold[199:64];

    always @(*) begin
        col_ce    = 1'b1;
        col_we    = 1'b0;
        col_addr  = 8'd0;
        col_wdata = 256'd0;
        case (phase)
            2'd0: begin
                col_addr = line_b_back;
            end
            2'd1: begin
                col_addr = {2'b11, col22[7:2]};
            end
            2'd2: begin
                col_we    = 1'b1;
                col_addr  = line_b_count;
                col_wdata = line_a_late;
            end
            default: begin
                col_we    = 1'b1;
                col_addr  = {2'b11, col24[7:2]};
                col_wdata = {56'd0, record_next};
            end
        endcase
    end

    hdrm_sram_256x256 u_col (
        .clk         (clk),
        .enable      (run),
        .force_on    (reset),
        .test_enable (scan_en),
        .ce          (col_ce),
        .we          (col_we),
        .addr        (col_addr),
        .wdata       (col_wdata),
        .rdata       (col_rdata)
    );

    // Line A leaves the row buffer at psi 0 and is written at psi 2, so it
    // takes a register on the way across the block.
    always @(posedge gclk) begin
        if (phase == 2'd1) begin
            line_a_late <= line_a_out;
            line_b_hold <= col_rdata;
        end
        if (phase == 2'd2) begin
            record_hold <= col_rdata[199:0];
        end
        if (col30[1:0] == 2'd0) begin
            b1_exit <= record_hold[199:64];
        end
        if (col15[1:0] == 2'd1) begin
            b1_even <= b1;
        end
        if (col15[1:0] == 2'd3) begin
            b1_pair[0] <= {b1, b1_even};
        end
        if (phase == 2'd2) begin
            b1_pair[1] <= b1_pair[0];
            b1_pair[2] <= b1_pair[1];
        end
    end

    // R1
    // R1 = B1 + rnd(expand(R2), 2) is summed as (4 B1 + 2 + near + far) >> 2,
    // which is one carry-save add in place of two carry chains.
    wire signed [17:0] r2_vertical [0:3];
    reg  signed [17:0] r2_expand_q [0:3];
    reg  signed [17:0] r2_expand_p [0:3];
    wire [135:0]       b1_exit_next;
    reg  [67:0]        b1_term;
    wire signed [17:0] r2_near [0:3];
    wire signed [17:0] r2_far [0:3];
    wire signed [20:0] r1_sum [0:3];
    reg  signed [17:0] r1 [0:3];
    reg  signed [17:0] r1_ride [0:3];    // r1 a cycle later, for the row words
    reg  [71:0]        r1_even;
    reg  [71:0]        r1_odd;

    // B1 of the column at stage 30, picked a cycle ahead from what b1_exit holds then.
    assign b1_exit_next = (col30[1:0] == 2'd0) ? record_hold[199:64] : b1_exit;

    always @(posedge gclk) begin
        b1_term <= b1_exit_next[68*col29[1] +: 68];
    end

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_r1
            hdrm_expand #(.WIDTH(17)) u_vertical (
                .near    ({1'b0, record_hold[16*p +: 16]}),
                .far     (r2_clamp ? {1'b0, record_hold[16*p +: 16]} : {1'b0, r2[16*p +: 16]}),
                .between (pass24[1:0] == 2'd1),
                .sum     (r2_vertical[p])
            );
            assign r2_near[p] = r2_pick_p[p] ? r2_expand_p[p] : r2_expand_q[p];
            assign r2_far[p]  = r2_far_p[p] ? r2_expand_p[p] : r2_expand_q[p];
            assign r1_sum[p]  = $signed({b1_term[17*p +: 17], 2'b10}) + r2_near[p] + r2_far[p];
        end
    endgenerate

    always @(posedge gclk) begin
        if (col24[1:0] == 2'd3) begin
            for (c = 0; c < 4; c = c + 1) begin
                r2_expand_q[c] <= r2_vertical[c];
                r2_expand_p[c] <= r2_expand_q[c];
            end
        end
        if (col30[0]) begin
            for (c = 0; c < 4; c = c + 1) begin
                r1[c] <= r1_sum[c][19:2];
            end
        end
    end

    // R1 rides in the row words and returns after W (tap 1) and 2W (tap 2).
    // An R1 pair is taken a cycle after r1 holds it, from r1_ride, so that
    // r1 itself stays beside the R0 adders. The odd pair still lands before
    // the row word is written at psi 0.
    always @(posedge gclk) begin
        for (c = 0; c < 4; c = c + 1) begin
            r1_ride[c] <= r1[c];
        end
        if (col31[1:0] == 2'd2) begin
            r1_even <= {r1_ride[3], r1_ride[2], r1_ride[1], r1_ride[0]};
        end
        if (col31[1:0] == 2'd0) begin
            r1_odd <= {r1_ride[3], r1_ride[2], r1_ride[1], r1_ride[0]};
        end
    end

    assign ride_in = {r1_odd, r1_even};

    // R0
    // As for R1, R0 = (4 B0 + 2 + near + far) >> 2. The B0 sample of the
    // column is picked a cycle ahead from what line_b_hold and sign_late hold
    // at stage 34.
    wire [143:0]       r1_stored [0:3];
    wire signed [17:0] r1_near_row [0:3];
    wire signed [17:0] r1_far_row [0:3];
    wire signed [18:0] r1_vertical [0:3];
    reg  signed [18:0] r1_expand_q [0:3];
    reg  signed [18:0] r1_expand_p [0:3];
    wire [255:0]       line_b_word;
    wire [15:0]        sign_next [1:2];
    reg  [67:0]        b0_term;
    wire signed [18:0] r1_near [0:3];
    wire signed [18:0] r1_far [0:3];
    wire signed [21:0] r0_sum [0:3];
    reg  signed [18:0] r0 [0:3];

    assign line_b_word  = (phase == 2'd1) ? col_rdata : line_b_hold;
    assign sign_next[1] = (phase == 2'd3) ? sign_late[0] : sign_late[1];
    assign sign_next[2] = (phase == 2'd3) ? sign_late[1] : sign_late[2];

    always @(posedge gclk) begin
        for (c = 0; c < 4; c = c + 1) begin
            b0_term[17*c +: 17] <= {sign_next[col33[1] ? 2 : 1][4*col33[1:0] + c], line_b_word[64*col33[1:0] + 16*c +: 16]};
        end
    end

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_r0
            assign r1_stored[p]   = tap2_pick[p] ? ride_tap2 : ride_tap1;
            assign r1_near_row[p] = r1_stored[p][72*tap_high[p] + 18*p +: 18];
            assign r1_far_row[p]  = r1_live[p] ? r1[p] : r1_near_row[p];
            assign r1_vertical[p] = r1_near_row[p] + r1_far_row[p];
            assign r1_near[p]     = r1_pick_p[p] ? r1_expand_p[p] : r1_expand_q[p];
            assign r1_far[p]      = r1_far_p[p] ? r1_expand_p[p] : r1_expand_q[p];
            assign r0_sum[p]      = $signed({b0_term[17*p +: 17], 2'b10}) + r1_near[p] + r1_far[p];
        end
    endgenerate

    always @(posedge gclk) begin
        if (col31[0]) begin
            for (c = 0; c < 4; c = c + 1) begin
                r1_expand_q[c] <= r1_vertical[c];
                r1_expand_p[c] <= r1_expand_q[c];
            end
        end
        for (c = 0; c < 4; c = c + 1) begin
            r0[c] <= r0_sum[c][20:2];
        end
    end

    // OUTPUT
    always @(posedge gclk) begin
        if (reset) begin
            pix_valid <= 1'b0;
        end else begin
            pix_valid <= output_row;
        end
        for (c = 0; c < 4; c = c + 1) begin
            if (r0[c] < 0) begin
                pix_data[16*c +: 16] <= 16'd0;
            end else if (r0[c] > 19'sd65535) begin
                pix_data[16*c +: 16] <= 16'hffff;
            end else begin
                pix_data[16*c +: 16] <= r0[c][15:0];
            end
        end
    end

endmodule
