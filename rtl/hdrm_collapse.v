// Collapse of the blended pyramid: R1, R0, clamp, and the B0 delay line.
module hdrm_collapse #(
    parameter STAGES      = 34,
    parameter PYRAMID_LAG = 36
) (
    input              clk,
    input              run,
    input              reset,
    input              scan_en,
    input              lane,
    input      [13*STAGES+12:0] stage_pass,
    input      [8*STAGES+7:0] stage_col,
    input      [2*STAGES+1:0] stage_kind,
    input      [8:0]   width,
    input      [12:0]  last_pass,
    input      [33:0]  b0,
    input      [33:0]  b1,
    input      [31:0]  r2,
    output     [127:0] line_a_in,
    output     [7:0]   line_a_groups,
    input      [127:0] line_a_out,
    output     [71:0]  ride_in,
    output     [7:0]   ride_b0_in,
    input      [71:0]  ride_tap1,
    input      [71:0]  ride_tap2,
    input      [7:0]   ride_b0_out,
    output reg         pix_valid,
    output reg [31:0]  pix_data
);

    integer c;

    wire gclk;
    wire quad_clk;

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
    always @(posedge quad_clk) begin
        if (reset) begin
            phase <= 2'd1;
        end else begin
            phase <= stage_col[1:0] + 2'd1;
        end
    end

    // Flags of a stage are formed one stage earlier and registered. The
    // selects of the R1 and R0 adders have one copy a channel, so that no
    // select net reaches across both.
    reg       r2_clamp;       // past the last R2 row at stage 24
    reg [1:0] r2_pick_p;      // col30[1]
    reg [1:0] r2_far_p;       // col30 is the last column
    reg [1:0] tap2_pick;      // pass31[0]
    reg [1:0] tap_high;       // col31[1]
    reg [1:0] r1_live;        // pass31[0], and the live R1 row is not past the last
    reg [1:0] r1_pick_p;      // col34[0]
    reg [1:0] r1_far_p;       // col34 is the last column
    reg       output_row;     // stage 35 holds an output row

    always @(posedge quad_clk) begin
        r2_clamp   <= ({1'b0, pass23} >= {1'b0, last_pass} + 14'd6);
        r2_pick_p  <= {2{col29[1]}};
        r2_far_p   <= {2{({1'b0, col29} == width - 9'd1)}};
        tap2_pick  <= {2{pass30[0]}};
        tap_high   <= {2{col30[1]}};
        r1_live    <= {2{pass30[0] && ({1'b0, pass30} < {1'b0, last_pass} + 14'd8)}};
        r1_pick_p  <= {2{col33[0]}};
        r1_far_p   <= {2{({1'b0, col33} == width - 9'd1)}};
        output_row <= (kind34 != 2'd0) && (pass34 >= 13'd8) && ({1'b0, pass34} <= {1'b0, last_pass} + 14'd8);
    end

    // B0 DELAY
    // B0 waits 6W + 15 slots. Bits 15:0 go through line A in the row SRAMs
    // and line B here; bit 16 rides three hops of exactly 2W in the row words.
    reg  [33:0]  b0_gather_first [0:2];
    reg  [33:0]  b0_gather [0:2];
    reg  [135:0] b0_group_first;
    reg  [135:0] b0_group;
    reg  [7:0]   sign_late_first [0:2];
    reg  [7:0]   sign_late [0:2];
    wire [7:0]   groups;
    wire [8:0]   line_total;
    wire [7:0]   line_b_groups;

    assign groups        = {1'b0, width[8:2]};
    assign line_total    = {groups, 1'b0} + {1'b0, groups, 2'b00} + 9'd2;
    assign line_a_groups = (line_total > 9'd257) ? 8'd255 : line_total[7:0] - 8'd3;
    assign line_b_groups = line_total - {1'b0, line_a_groups};

    always @(posedge gclk) begin
        for (c = 0; c < 3; c = c + 1) begin
            b0_gather_first[c] <= (col19[1:0] == c[1:0]) ? b0 : b0_gather[c];
            b0_gather[c]       <= b0_gather_first[c];
        end
        b0_group_first <= (col19[1:0] == 2'd3) ? {b0, b0_gather[2], b0_gather[1], b0_gather[0]} : b0_group;
        b0_group       <= b0_group_first;
    end

    genvar p;
    genvar n;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_line_a
            for (n = 0; n < 2; n = n + 1) begin : g_channel
                assign line_a_in[32*p + 16*n +: 16] = b0_group[34*p + 17*n +: 16];
                assign ride_b0_in[2*p + n]          = b0_group[34*p + 17*n + 16];
            end
        end
    endgenerate

    always @(posedge gclk) begin
        sign_late_first[0] <= (phase == 2'd3) ? ride_b0_out : sign_late[0];
        sign_late_first[1] <= (phase == 2'd3) ? sign_late[0] : sign_late[1];
        sign_late_first[2] <= (phase == 2'd3) ? sign_late[1] : sign_late[2];
        for (c = 0; c < 3; c = c + 1) begin
            sign_late[c] <= sign_late_first[c];
        end
    end

    // U_COL
    // psi 0 line B read, psi 1 record read, psi 2 line B write, psi 3 record
    // write, each in the lane-1 cycle of its slot. A read word stays on
    // rd_out for both lane cycles of the next slot.
    reg  [7:0]   line_b_count;
    reg          col_ce;
    reg          col_we;
    reg  [7:0]   col_addr;
    reg  [255:0] col_wdata;
    wire [255:0] col_rdata;
    wire [127:0] line_b_read;
    wire [99:0]  record_read;
    reg  [7:0]   line_b_back;
    reg  [127:0] write_low;      // lane-0 half of the write word
    reg  [127:0] line_a_late_first;
    reg  [127:0] line_a_late;
    reg  [127:0] line_b_hold_first;
    reg  [127:0] line_b_hold;
    reg  [99:0]  record_hold_first;
    reg  [99:0]  record_hold;
    reg  [33:0]  b1_even_first;
    reg  [33:0]  b1_even;
    reg  [67:0]  b1_pair_first [0:2];
    reg  [67:0]  b1_pair [0:2];
    reg  [67:0]  b1_exit_first;
    reg  [67:0]  b1_exit;
    wire [99:0]  record_next;

    assign line_b_read = lane ? col_rdata[255:128] : col_rdata[127:0];
    assign record_read = lane ? col_rdata[199:100] : col_rdata[99:0];

    // Line B is circular over 192 words. Its read address is formed a group
    // ahead of the read.
    wire [7:0] line_b_next;
    wire [8:0] line_b_wrap;

    assign line_b_next = (line_b_count == 8'd191) ? 8'd0 : line_b_count + 8'd1;
    assign line_b_wrap = {1'b0, line_b_next} + ((line_b_next < line_b_groups) ? 9'd192 : 9'd0) - {1'b0, line_b_groups};

    always @(posedge quad_clk) begin
        if (reset) begin
            line_b_count <= 8'd0;
        end else if (phase == 2'd3) begin
            line_b_count <= line_b_next;
        end
        if (phase == 2'd3) begin
            line_b_back <= line_b_wrap[7:0];
        end
    end

    assign record_next[31:0]  = (pass24[1:0] == 2'd1) ? r2 : record_hold[31:0];
    assign record_next[99:32] = pass24[0] ? b1_pair[2] : record_hold[99:32];

    // The lane-0 half of a write is kept from the lane-0 cycle. It is taken at
    // every run edge and used only in the lane-1 cycle that follows.
    always @(posedge gclk) begin
        write_low <= (phase == 2'd2) ? line_a_late : {28'd0, record_next};
    end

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
                col_wdata = {line_a_late, write_low};
            end
            default: begin
                col_we    = 1'b1;
                col_addr  = {2'b11, col24[7:2]};
                col_wdata = {56'd0, record_next, write_low[99:0]};
            end
        endcase
    end

    hdrm_sram_256x256 u_col (
        .clk         (clk),
        .enable      (run && lane),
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
        line_a_late_first <= (phase == 2'd1) ? line_a_out : line_a_late;
        line_b_hold_first <= (phase == 2'd1) ? line_b_read : line_b_hold;
        record_hold_first <= (phase == 2'd2) ? record_read : record_hold;
        b1_even_first     <= (col15[1:0] == 2'd1) ? b1 : b1_even;
        b1_pair_first[0]  <= (col15[1:0] == 2'd3) ? {b1, b1_even} : b1_pair[0];
        b1_pair_first[1]  <= (phase == 2'd2) ? b1_pair[0] : b1_pair[1];
        b1_pair_first[2]  <= (phase == 2'd2) ? b1_pair[1] : b1_pair[2];
        line_a_late       <= line_a_late_first;
        line_b_hold       <= line_b_hold_first;
        record_hold       <= record_hold_first;
        b1_even           <= b1_even_first;
        for (c = 0; c < 3; c = c + 1) begin
            b1_pair[c] <= b1_pair_first[c];
        end
    end

    // R1
    // R1 = B1 + rnd(expand(R2), 2) is summed as (4 B1 + 2 + near + far) >> 2,
    // which is one carry-save add in place of two carry chains.
    wire signed [17:0] r2_vertical [0:1];
    reg  signed [17:0] r2_expand_q_first [0:1];
    reg  signed [17:0] r2_expand_q [0:1];
    reg  signed [17:0] r2_expand_p_first [0:1];
    reg  signed [17:0] r2_expand_p [0:1];
    wire [67:0]        b1_exit_next;
    reg  [33:0]        b1_term_first;
    reg  [33:0]        b1_term;
    wire signed [17:0] r2_near [0:1];
    wire signed [17:0] r2_far [0:1];
    wire signed [20:0] r1_sum [0:1];
    reg  signed [17:0] r1_first [0:1];
    reg  signed [17:0] r1 [0:1];
    reg  signed [17:0] r1_ride_first [0:1];
    reg  signed [17:0] r1_ride [0:1];    // r1 a slot later, for the row words
    reg  [35:0]        r1_even_first;
    reg  [35:0]        r1_even;
    reg  [35:0]        r1_odd_first;
    reg  [35:0]        r1_odd;

    // B1 of the column at stage 30, picked a slot ahead from what b1_exit
    // holds then.
    assign b1_exit_next = (col30[1:0] == 2'd0) ? record_hold[99:32] : b1_exit;

    always @(posedge gclk) begin
        b1_exit_first <= b1_exit_next;
        b1_exit       <= b1_exit_first;
        b1_term_first <= b1_exit_next[34*col29[1] +: 34];
        b1_term       <= b1_term_first;
    end

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_r1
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
        for (c = 0; c < 2; c = c + 1) begin
            r2_expand_q_first[c] <= (col24[1:0] == 2'd3) ? r2_vertical[c] : r2_expand_q[c];
            r2_expand_p_first[c] <= (col24[1:0] == 2'd3) ? r2_expand_q[c] : r2_expand_p[c];
            r1_first[c]          <= col30[0] ? r1_sum[c][19:2] : r1[c];
            r2_expand_q[c]       <= r2_expand_q_first[c];
            r2_expand_p[c]       <= r2_expand_p_first[c];
            r1[c]                <= r1_first[c];
        end
    end

    // R1 rides in the row words and returns after W (tap 1) and 2W (tap 2).
    // An R1 pair is taken a slot after r1 holds it, from r1_ride, so that
    // r1 itself stays beside the R0 adders. The odd pair still lands before
    // the row word is written at psi 0.
    always @(posedge gclk) begin
        for (c = 0; c < 2; c = c + 1) begin
            r1_ride_first[c] <= r1[c];
            r1_ride[c]       <= r1_ride_first[c];
        end
        r1_even_first <= (col31[1:0] == 2'd2) ? {r1_ride[1], r1_ride[0]} : r1_even;
        r1_odd_first  <= (col31[1:0] == 2'd0) ? {r1_ride[1], r1_ride[0]} : r1_odd;
        r1_even       <= r1_even_first;
        r1_odd        <= r1_odd_first;
    end

    assign ride_in = {r1_odd, r1_even};

    // R0
    // As for R1, R0 = (4 B0 + 2 + near + far) >> 2. The B0 sample of the
    // column is picked a slot ahead from what line_b_hold and sign_late hold
    // at stage 34.
    wire [71:0]        r1_stored [0:1];
    wire signed [17:0] r1_near_row [0:1];
    wire signed [17:0] r1_far_row [0:1];
    wire signed [18:0] r1_vertical [0:1];
    reg  signed [18:0] r1_expand_q_first [0:1];
    reg  signed [18:0] r1_expand_q [0:1];
    reg  signed [18:0] r1_expand_p_first [0:1];
    reg  signed [18:0] r1_expand_p [0:1];
    wire [127:0]       line_b_word;
    wire [7:0]         sign_next [1:2];
    reg  [33:0]        b0_term_first;
    reg  [33:0]        b0_term;
    wire signed [18:0] r1_near [0:1];
    wire signed [18:0] r1_far [0:1];
    wire signed [21:0] r0_sum [0:1];
    reg  signed [18:0] r0_first [0:1];
    reg  signed [18:0] r0 [0:1];

    assign line_b_word  = (phase == 2'd1) ? line_b_read : line_b_hold;
    assign sign_next[1] = (phase == 2'd3) ? sign_late[0] : sign_late[1];
    assign sign_next[2] = (phase == 2'd3) ? sign_late[1] : sign_late[2];

    always @(posedge gclk) begin
        for (c = 0; c < 2; c = c + 1) begin
            b0_term_first[17*c +: 17] <= {sign_next[col33[1] ? 2 : 1][2*col33[1:0] + c], line_b_word[32*col33[1:0] + 16*c +: 16]};
        end
        b0_term <= b0_term_first;
    end

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_r0
            assign r1_stored[p]   = tap2_pick[p] ? ride_tap2 : ride_tap1;
            assign r1_near_row[p] = r1_stored[p][36*tap_high[p] + 18*p +: 18];
            assign r1_far_row[p]  = r1_live[p] ? r1[p] : r1_near_row[p];
            assign r1_vertical[p] = r1_near_row[p] + r1_far_row[p];
            assign r1_near[p]     = r1_pick_p[p] ? r1_expand_p[p] : r1_expand_q[p];
            assign r1_far[p]      = r1_far_p[p] ? r1_expand_p[p] : r1_expand_q[p];
            assign r0_sum[p]      = $signed({b0_term[17*p +: 17], 2'b10}) + r1_near[p] + r1_far[p];
        end
    endgenerate

    always @(posedge gclk) begin
        for (c = 0; c < 2; c = c + 1) begin
            r1_expand_q_first[c] <= col31[0] ? r1_vertical[c] : r1_expand_q[c];
            r1_expand_p_first[c] <= col31[0] ? r1_expand_q[c] : r1_expand_p[c];
            r0_first[c]          <= r0_sum[c][20:2];
            r1_expand_q[c]       <= r1_expand_q_first[c];
            r1_expand_p[c]       <= r1_expand_p_first[c];
            r0[c]                <= r0_first[c];
        end
    end

    // OUTPUT
    reg [31:0] pix_data_first;

    always @(posedge quad_clk) begin
        if (reset) begin
            pix_valid <= 1'b0;
        end else begin
            pix_valid <= output_row;
        end
    end

    always @(posedge gclk) begin
        for (c = 0; c < 2; c = c + 1) begin
            if (r0[c] < 0) begin
                pix_data_first[16*c +: 16] <= 16'd0;
            end else if (r0[c] > 19'sd65535) begin
                pix_data_first[16*c +: 16] <= 16'hffff;
            end else begin
                pix_data_first[16*c +: 16] <= r0[c][15:0];
            end
        end
        pix_data <= pix_data_first;
    end

endmodule
