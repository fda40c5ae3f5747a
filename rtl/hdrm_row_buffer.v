// Row SRAMs of the raw brackets with their slot table, taps and delay lines.
module hdrm_row_buffer #(
    parameter STAGES = 34
) (
    input          clk,
    input          run,
    input          reset,
    input          scan_en,
    input  [13*STAGES+12:0] stage_pass,
    input  [8*STAGES+7:0] stage_col,
    input  [2*STAGES+1:0] stage_kind,
    input  [8:0]   width,
    input  [143:0] raw,
    input  [143:0] cfg_black,
    input  [15:0]  cfg_ratio_s,
    input  [15:0]  cfg_ratio_l,
    input  [11:0]  cfg_clip_r,
    input  [11:0]  cfg_clip_l,
    output [191:0] tap1_norm,
    output [191:0] tap2_norm,
    input  [143:0] ride_in,
    input  [15:0]  ride_b0_in,
    output [143:0] ride_tap1,
    output [143:0] ride_tap2,
    output [15:0]  ride_b0_out,
    input  [255:0] line_in,
    input  [7:0]   line_groups,
    output [255:0] line_out,
    input  [127:0] weight_in,
    input  [7:0]   weight_groups,
    output [127:0] weight_out
);

    integer n;
    integer q;
    integer k;

    wire gclk;

    hdrm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // TIMEBASE
    // The slot phase and the fetch group come from stage 1, so no macro input
    // depends on the slot bus of the same cycle. Only the first cycle of a
    // stripe sees a wrong phase, and its taps are not used.
    reg         pass1_odd;
    reg  [7:0]  col1;
    wire [1:0]  kind1;
    wire [1:0]  phase;
    wire [1:0]  phase_next;
    reg         group1_last;
    reg  [5:0]  group_count_less;
    wire        fetch_odd;
    wire [5:0]  fetch_group;

    assign kind1       = stage_kind[3:2];
    assign phase       = col1[1:0] + 2'd1;
    assign phase_next  = phase + 2'd1;
    assign fetch_odd   = pass1_odd ^ group1_last;
    assign fetch_group = group1_last ? 6'd0 : col1[7:2] + 6'd1;

    // The stage-1 position is copied here from stage 0 as the timebase forms
    // it, so that the macro controls start at registers of their own.
    always @(posedge gclk) begin
        if (reset) begin
            pass1_odd <= 1'b0;
            col1      <= 8'd0;
        end else begin
            pass1_odd <= stage_pass[0];
            col1      <= stage_col[7:0];
        end
    end

    always @(posedge gclk) begin
        group_count_less <= width[7:2] - 6'd1;
        if (col1[1:0] == 2'd3) begin
            group1_last <= (col1[7:2] + 6'd1 == group_count_less);
        end
    end

    // LIVE ROW
    // A pad or flush slot takes the tap-1 row, so the copy is written like a
    // live row and later passes see it as one.
    reg  [143:0] raw_d1;
    reg  [143:0] tap1_early;
    reg  [143:0] tap1_raw;
    reg  [143:0] tap2_raw;
    reg  [143:0] gather [0:2];
    wire [143:0] live_raw;

    assign live_raw = (kind1 == 2'd1) ? raw_d1 : tap1_raw;

    always @(posedge gclk) begin
        raw_d1 <= raw;
        if (col1[1:0] != 2'd3) begin
            gather[col1[1:0]] <= live_raw;
        end
    end

    // MACROS
    reg  [127:0] hold1 [0:5];
    reg  [127:0] hold2 [0:5];
    reg  [47:0]  couple;
    reg  [7:0]   line_count;
    reg          line_read_odd;
    reg  [127:0] line_hold [0:1];
    reg  [127:0] weight_hold;
    reg          ce    [0:5];
    reg          we    [0:5];
    reg  [7:0]   addr  [0:5];
    reg  [127:0] wdata [0:5];
    wire [127:0] rdata [0:5];
    wire [7:0]   line_write_addr;
    wire [7:0]   line_read_addr;
    wire [7:0]   weight_read_addr;
    reg  [7:0]   line_back;
    reg  [7:0]   weight_back;
    reg  [127:0] field_in [0:5];

    assign line_write_addr  = {1'b1, line_count[7:1]};
    assign line_read_addr   = {1'b1, line_back[7:1]};
    assign weight_read_addr = {1'b1, weight_back[7:1]};

    // Riding fields: R1 in the first 144 bits, then the three hops of B0 bit 16.
    always @(*) begin
        for (n = 0; n < 6; n = n + 1) begin
            field_in[n] = 128'd0;
        end
        field_in[0][127:96] = ride_in[31:0];
        field_in[1][127:96] = ride_in[63:32];
        field_in[2][127:96] = ride_in[95:64];
        field_in[3][127:96] = ride_in[127:96];
        field_in[4][127:96] = {ride_b0_in, ride_in[143:128]};
        field_in[5][127:96] = {couple[31:16], couple[15:0]};
    end

    // SLOT TABLE
    // psi 0 write row, psi 1 tap 1, psi 2 tap 2, psi 3 delay lines and weight record.
    always @(*) begin
        for (n = 0; n < 6; n = n + 1) begin
            ce[n]    = 1'b1;
            we[n]    = 1'b0;
            addr[n]  = 8'd0;
            wdata[n] = 128'd0;
            case (phase)
                2'd0: begin
                    we[n]   = 1'b1;
                    addr[n] = {1'b0, pass1_odd, col1[7:2]};
                    for (q = 0; q < 4; q = q + 1) begin
                        for (k = 0; k < 2; k = k + 1) begin
                            if (q == 3) begin
                                wdata[n][24*q + 12*k +: 12] = live_raw[48*(n/2) + 12*(2*(n%2) + k) +: 12];
                            end else begin
                                wdata[n][24*q + 12*k +: 12] = gather[q][48*(n/2) + 12*(2*(n%2) + k) +: 12];
                            end
                        end
                    end
                    wdata[n][127:96] = field_in[n][127:96];
                end
                2'd1: begin
                    addr[n] = {1'b0, ~fetch_odd, fetch_group};
                end
                2'd2: begin
                    addr[n] = {1'b0, fetch_odd, fetch_group};
                end
                default: begin
                    if (n < 4) begin
                        if ((n % 2) == line_count[0]) begin
                            we[n]    = 1'b1;
                            addr[n]  = line_write_addr;
                            wdata[n] = line_in[128*(n/2) +: 128];
                        end else begin
                            addr[n] = line_read_addr;
                        end
                    end else begin
                        if ((n % 2) == line_count[0]) begin
                            we[n]    = 1'b1;
                            addr[n]  = line_write_addr;
                            wdata[n] = weight_in;
                        end else begin
                            addr[n] = weight_read_addr;
                        end
                    end
                end
            endcase
        end
    end

    hdrm_sram_256x128 u_row_s0 (.clk(clk), .enable(run), .force_on(reset), .test_enable(scan_en), .ce(ce[0]), .we(we[0]), .addr(addr[0]), .wdata(wdata[0]), .rdata(rdata[0]));
    hdrm_sram_256x128 u_row_s1 (.clk(clk), .enable(run), .force_on(reset), .test_enable(scan_en), .ce(ce[1]), .we(we[1]), .addr(addr[1]), .wdata(wdata[1]), .rdata(rdata[1]));
    hdrm_sram_256x128 u_row_r0 (.clk(clk), .enable(run), .force_on(reset), .test_enable(scan_en), .ce(ce[2]), .we(we[2]), .addr(addr[2]), .wdata(wdata[2]), .rdata(rdata[2]));
    hdrm_sram_256x128 u_row_r1 (.clk(clk), .enable(run), .force_on(reset), .test_enable(scan_en), .ce(ce[3]), .we(we[3]), .addr(addr[3]), .wdata(wdata[3]), .rdata(rdata[3]));
    hdrm_sram_256x128 u_row_l0 (.clk(clk), .enable(run), .force_on(reset), .test_enable(scan_en), .ce(ce[4]), .we(we[4]), .addr(addr[4]), .wdata(wdata[4]), .rdata(rdata[4]));
    hdrm_sram_256x128 u_row_l1 (.clk(clk), .enable(run), .force_on(reset), .test_enable(scan_en), .ce(ce[5]), .we(we[5]), .addr(addr[5]), .wdata(wdata[5]), .rdata(rdata[5]));

    // READ CAPTURE
    // The read addresses trail the group counter by the line lengths, which
    // hold for a stripe, so they are formed a group ahead.
    always @(posedge gclk) begin
        if (reset) begin
            line_count <= 8'd0;
        end else if (phase == 2'd3) begin
            line_count <= line_count + 8'd1;
        end
        if (phase == 2'd3) begin
            line_back   <= line_count + 8'd1 - line_groups;
            weight_back <= line_count + 8'd1 - weight_groups;
        end
    end

    always @(posedge gclk) begin
        if (phase == 2'd3) begin
            line_read_odd <= ~line_count[0];
        end
        for (n = 0; n < 6; n = n + 1) begin
            if (phase == 2'd2) begin
                hold1[n] <= rdata[n];
            end
            if (phase == 2'd3) begin
                hold2[n] <= rdata[n];
            end
        end
        if (phase == 2'd3) begin
            couple <= {hold2[5][127:96], hold2[4][127:112]};
        end
        if (phase == 2'd0) begin
            line_hold[0] <= line_read_odd ? rdata[1] : rdata[0];
            line_hold[1] <= line_read_odd ? rdata[3] : rdata[2];
            weight_hold  <= line_read_odd ? rdata[5] : rdata[4];
        end
    end

    assign line_out    = {line_hold[1], line_hold[0]};
    assign weight_out  = weight_hold;
    assign ride_tap1   = {hold1[4][111:96], hold1[3][127:96], hold1[2][127:96], hold1[1][127:96], hold1[0][127:96]};
    assign ride_tap2   = {hold2[4][111:96], hold2[3][127:96], hold2[2][127:96], hold2[1][127:96], hold2[0][127:96]};
    assign ride_b0_out = couple[47:32];

    // TAPS
    // Tap 1 of a slot is picked one cycle ahead, because its hold register is
    // refilled before the last quad of the group.
    always @(posedge gclk) begin
        for (n = 0; n < 6; n = n + 1) begin
            for (k = 0; k < 2; k = k + 1) begin
                tap1_early[48*(n/2) + 12*(2*(n%2) + k) +: 12] <= hold1[n][24*phase_next + 12*k +: 12];
                tap2_raw[48*(n/2) + 12*(2*(n%2) + k) +: 12]   <= hold2[n][24*phase + 12*k +: 12];
            end
        end
        tap1_raw <= tap1_early;
    end

    wire [1:0] tap1_clip;
    wire [1:0] tap2_clip;

    hdrm_normalize u_normalize_tap1 (
        .clk     (gclk),
        .raw     (tap1_raw),
        .black   (cfg_black),
        .ratio_s (cfg_ratio_s),
        .ratio_l (cfg_ratio_l),
        .clip_r  (cfg_clip_r),
        .clip_l  (cfg_clip_l),
        .norm    (tap1_norm),
        .clip    (tap1_clip)
    );

    hdrm_normalize u_normalize_tap2 (
        .clk     (gclk),
        .raw     (tap2_raw),
        .black   (cfg_black),
        .ratio_s (cfg_ratio_s),
        .ratio_l (cfg_ratio_l),
        .clip_r  (cfg_clip_r),
        .clip_l  (cfg_clip_l),
        .norm    (tap2_norm),
        .clip    (tap2_clip)
    );

endmodule
