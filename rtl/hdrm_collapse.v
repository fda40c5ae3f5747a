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
    wire [7:0]  col1;
    wire [7:0]  col15;
    wire [7:0]  col19;
    wire [7:0]  col22;
    wire [12:0] pass23;
    wire [12:0] pass24;
    wire [7:0]  col24;
    wire [7:0]  col29;
    wire [7:0]  col30;
    wire [12:0] pass30;
    wire [12:0] pass31;
    wire [7:0]  col31;
    wire [7:0]  col33;
    wire [7:0]  col34;
    wire [12:0] pass34;
    wire [1:0]  kind34;
    wire [1:0]  phase;

    assign col1   = stage_col[8*1 +: 8];
    assign col15  = stage_col[8*15 +: 8];
    assign col19  = stage_col[8*19 +: 8];
    assign col22  = stage_col[8*22 +: 8];
    assign pass23 = stage_pass[13*23 +: 13];
    assign pass24 = stage_pass[13*24 +: 13];
    assign col24  = stage_col[8*24 +: 8];
    assign col29  = stage_col[8*29 +: 8];
    assign col30  = stage_col[8*30 +: 8];
    assign pass30 = stage_pass[13*30 +: 13];
    assign pass31 = stage_pass[13*31 +: 13];
    assign col31  = stage_col[8*31 +: 8];
    assign col33  = stage_col[8*33 +: 8];
    assign col34  = stage_col[8*34 +: 8];
    assign pass34 = stage_pass[13*34 +: 13];
    assign kind34 = stage_kind[2*34 +: 2];
    assign phase  = col1[1:0] + 2'd1;

    // Flags of a stage are formed one stage earlier and registered.
    reg r2_clamp;       // past the last R2 row at stage 24
    reg col30_last;
    reg r1_clamp;       // past the last R1 row at stage 31
    reg col34_last;
    reg output_row;     // stage 35 holds an output row

    always @(posedge gclk) begin
        r2_clamp   <= ({1'b0, pass23} >= {1'b0, last_pass} + 14'd6);
        col30_last <= ({1'b0, col29} == width - 9'd1);
        r1_clamp   <= ({1'b0, pass30} >= {1'b0, last_pass} + 14'd8);
        col34_last <= ({1'b0, col33} == width - 9'd1);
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
                col_wdata = line_a_out;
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

    always @(posedge gclk) begin
        if (phase == 2'd1) begin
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
    wire signed [17:0] r2_vertical [0:3];
    reg  signed [17:0] r2_expand_q [0:3];
    reg  signed [17:0] r2_expand_p [0:3];
    wire signed [18:0] r2_horizontal [0:3];
    wire signed [18:0] r2_round [0:3];
    reg  signed [17:0] r1 [0:3];
    reg  [71:0]        r1_even;
    reg  [71:0]        r1_odd;


    generate
        for (p = 0; p < 4; p = p + 1) begin : g_r1
            hdrm_expand #(.WIDTH(17)) u_vertical (
                .near    ({1'b0, record_hold[16*p +: 16]}),
                .far     (r2_clamp ? {1'b0, record_hold[16*p +: 16]} : {1'b0, r2[16*p +: 16]}),
                .between (pass24[1:0] == 2'd1),
                .sum     (r2_vertical[p])
            );
            hdrm_expand #(.WIDTH(18)) u_horizontal (
                .near    (col30[1] ? r2_expand_p[p] : r2_expand_q[p]),
                .far     (col30_last ? r2_expand_p[p] : r2_expand_q[p]),
                .between (col30[1]),
                .sum     (r2_horizontal[p])
            );
            assign r2_round[p] = r2_horizontal[p] + 19'sd2;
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
                r1[c] <= $signed(b1_exit[68*col30[1] + 17*c +: 17]) + (r2_round[c] >>> 2);
            end
        end
    end

    // R1 rides in the row words and returns after W (tap 1) and 2W (tap 2).
    always @(posedge gclk) begin
        if (col31[1:0] == 2'd1) begin
            r1_even <= {r1[3], r1[2], r1[1], r1[0]};
        end
        if (col31[1:0] == 2'd3) begin
            r1_odd <= {r1[3], r1[2], r1[1], r1[0]};
        end
    end

    assign ride_in = {r1_odd, r1_even};

    // R0
    wire [143:0]       r1_stored_pair;
    wire signed [18:0] r1_vertical [0:3];
    reg  signed [18:0] r1_expand_q [0:3];
    reg  signed [18:0] r1_expand_p [0:3];
    wire signed [19:0] r1_horizontal [0:3];
    wire signed [19:0] r1_round [0:3];
    reg  [15:0]        b0_low;
    reg  signed [18:0] r0 [0:3];

    assign r1_stored_pair = pass31[0] ? ride_tap2 : ride_tap1;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_r0
            hdrm_expand #(.WIDTH(18)) u_vertical (
                .near    ($signed(r1_stored_pair[72*col31[1] + 18*p +: 18])),
                .far     (r1_clamp ? $signed(r1_stored_pair[72*col31[1] + 18*p +: 18]) : r1[p]),
                .between (pass31[0]),
                .sum     (r1_vertical[p])
            );
            hdrm_expand #(.WIDTH(19)) u_horizontal (
                .near    (col34[0] ? r1_expand_p[p] : r1_expand_q[p]),
                .far     (col34_last ? r1_expand_p[p] : r1_expand_q[p]),
                .between (col34[0]),
                .sum     (r1_horizontal[p])
            );
            assign r1_round[p] = r1_horizontal[p] + 20'sd2;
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
            r0[c] <= $signed({sign_late[col34[1] ? 2 : 1][4*col34[1:0] + c], line_b_hold[64*col34[1:0] + 16*c +: 16]}) + (r1_round[c] >>> 2);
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
