// Row SRAMs of the raw brackets with their slot table, taps and delay lines, one lane a cycle.
module hdrm_row_buffer #(
    parameter STAGES = 34
) (
    input          clk,
    input          run,
    input          reset,
    input          scan_en,
    input          lane,
    input  [13*STAGES+12:0] stage_pass,
    input  [8*STAGES+7:0] stage_col,
    input  [2*STAGES+1:0] stage_kind,
    input  [8:0]   width,
    input  [71:0]  raw,
    input  [143:0] cfg_black,
    input  [15:0]  cfg_ratio_s,
    input  [15:0]  cfg_ratio_l,
    input  [11:0]  cfg_clip_r,
    input  [11:0]  cfg_clip_l,
    output [95:0]  tap1_norm,
    output [95:0]  tap2_norm,
    input  [71:0]  ride_in,
    input  [7:0]   ride_b0_in,
    output [71:0]  ride_tap1,
    output [71:0]  ride_tap2,
    output [7:0]   ride_b0_out,
    input  [127:0] line_in,
    input  [7:0]   line_groups,
    output [127:0] line_out,
    input  [127:0] weight_in,
    input  [7:0]   weight_groups,
    output [127:0] weight_out
);

    integer b;
    integer q;
    integer k;

    wire gclk;
    wire quad_clk;
    wire hold1_clk [0:1];
    wire hold2_clk [0:1];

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
    // The slot phase and the fetch group come from stage 1, so no macro input
    // depends on the slot bus of the same cycle. Only the first slot of a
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

    // Lane banks of the two tap holds, loaded at phase 2 and phase 3.
    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_hold_gate
            hdrm_clock_gate u_hold1_gate (
                .clk         (clk),
                .enable      (run && lane == h && phase == 2'd2),
                .force_on    (reset),
                .test_enable (scan_en),
                .gclk        (hold1_clk[h])
            );

            hdrm_clock_gate u_hold2_gate (
                .clk         (clk),
                .enable      (run && lane == h && phase == 2'd3),
                .force_on    (reset),
                .test_enable (scan_en),
                .gclk        (hold2_clk[h])
            );
        end
    endgenerate

    // The stage-1 position is copied here from stage 0 as the timebase forms
    // it, so that the macro controls start at registers of their own.
    always @(posedge quad_clk) begin
        if (reset) begin
            pass1_odd <= 1'b0;
            col1      <= 8'd0;
        end else begin
            pass1_odd <= stage_pass[0];
            col1      <= stage_col[7:0];
        end
    end

    always @(posedge quad_clk) begin
        group_count_less <= width[7:2] - 6'd1;
        if (col1[1:0] == 2'd3) begin
            group1_last <= (col1[7:2] + 6'd1 == group_count_less);
        end
    end

    // LIVE ROW
    // A pad or flush slot takes the tap-1 row, so the copy is written like a
    // live row and later passes see it as one.
    reg  [71:0] raw_d1_first;
    reg  [71:0] raw_d1;
    reg  [71:0] tap1_early_first;
    reg  [71:0] tap1_early;
    reg  [71:0] tap1_raw_first;
    reg  [71:0] tap1_raw;
    reg  [71:0] tap2_raw_first;
    reg  [71:0] tap2_raw;
    reg  [71:0] gather_first [0:2];
    reg  [71:0] gather [0:2];
    wire [71:0] live_raw;

    assign live_raw = (kind1 == 2'd1) ? raw_d1 : tap1_raw;

    always @(posedge gclk) begin
        raw_d1_first <= raw;
        raw_d1       <= raw_d1_first;
        for (q = 0; q < 3; q = q + 1) begin
            gather_first[q] <= (col1[1:0] == q) ? live_raw : gather[q];
            gather[q]       <= gather_first[q];
        end
    end

    // MACROS
    // Macro 2b + h holds bracket b (s, r, l) of lane h. A macro is clocked
    // only in the cycles that its table uses, so a read word stays on rdata
    // until the hold of its lane takes it.
    wire [383:0] hold1_word;
    wire [383:0] hold2_word;
    wire [127:0] hold1 [0:2];
    wire [127:0] hold2 [0:2];
    reg  [23:0]  couple_first;
    reg  [23:0]  couple;
    reg  [7:0]   line_count;
    reg          line_read_odd;
    reg  [127:0] line_hold_first;
    reg  [127:0] line_hold;
    reg  [127:0] weight_capture;
    reg  [127:0] weight_hold;
    wire [5:0]   enable;
    reg          we    [0:2];
    reg  [7:0]   addr  [0:2];
    reg  [127:0] wdata [0:2];
    wire [127:0] rdata [0:5];
    wire [127:0] lane_rdata [0:2];
    wire [127:0] line_word;
    wire [7:0]   line_write_addr;
    wire [7:0]   line_read_addr;
    wire [7:0]   weight_write_addr;
    wire [7:0]   weight_read_addr;
    reg  [7:0]   line_back;
    reg  [6:0]   weight_back;
    reg  [31:0]  field_in [0:2];

    assign line_write_addr   = {1'b1, line_count[7:1]};
    assign line_read_addr    = {1'b1, line_back[7:1]};
    assign weight_write_addr = {1'b1, line_count[6:0]};
    assign weight_read_addr  = {1'b1, weight_back};

    // Riding fields: R1 in the first 72 bits, then the three hops of B0 bit 16.
    always @(*) begin
        field_in[0] = ride_in[31:0];
        field_in[1] = ride_in[63:32];
        field_in[2] = {couple[15:0], ride_b0_in, ride_in[71:64]};
    end

    // SLOT TABLE
    // psi 0 write row, psi 1 tap 1, psi 2 tap 2, psi 3 line A and weight record.
    // Line A of lane h goes into u_row_sh at groups t with t[0] = h and into
    // u_row_rh at the others. The pair of a bracket shares its controls.
    assign enable[0] = run && !lane;
    assign enable[1] = run && lane;
    assign enable[2] = run && !lane;
    assign enable[3] = run && lane;
    assign enable[4] = run && (!lane || phase == 2'd3);
    assign enable[5] = run && lane && phase != 2'd3;

    always @(*) begin
        for (b = 0; b < 3; b = b + 1) begin
            we[b]    = 1'b0;
            addr[b]  = 8'd0;
            wdata[b] = 128'd0;
            case (phase)
                2'd0: begin
                    we[b]   = 1'b1;
                    addr[b] = {1'b0, pass1_odd, col1[7:2]};
                    for (q = 0; q < 4; q = q + 1) begin
                        for (k = 0; k < 2; k = k + 1) begin
                            if (q == 3) begin
                                wdata[b][24*q + 12*k +: 12] = live_raw[12*(2*b + k) +: 12];
                            end else begin
                                wdata[b][24*q + 12*k +: 12] = gather[q][12*(2*b + k) +: 12];
                            end
                        end
                    end
                    wdata[b][127:96] = field_in[b];
                end
                2'd1: begin
                    addr[b] = {1'b0, ~fetch_odd, fetch_group};
                end
                2'd2: begin
                    addr[b] = {1'b0, fetch_odd, fetch_group};
                end
                default: begin
                    if (b < 2) begin
                        if ((line_count[0] ^ lane) == b[0]) begin
                            we[b]    = 1'b1;
                            addr[b]  = line_write_addr;
                            wdata[b] = line_in;
                        end else begin
                            addr[b] = line_read_addr;
                        end
                    end else begin
                        if (lane) begin
                            we[b]    = 1'b1;
                            addr[b]  = weight_write_addr;
                            wdata[b] = weight_in;
                        end else begin
                            addr[b] = weight_read_addr;
                        end
                    end
                end
            endcase
        end
    end

    hdrm_sram_256x128 u_row_s0 (.clk(clk), .enable(enable[0]), .force_on(reset), .test_enable(scan_en), .ce(1'b1), .we(we[0]), .addr(addr[0]), .wdata(wdata[0]), .rdata(rdata[0]));
    hdrm_sram_256x128 u_row_s1 (.clk(clk), .enable(enable[1]), .force_on(reset), .test_enable(scan_en), .ce(1'b1), .we(we[0]), .addr(addr[0]), .wdata(wdata[0]), .rdata(rdata[1]));
    hdrm_sram_256x128 u_row_r0 (.clk(clk), .enable(enable[2]), .force_on(reset), .test_enable(scan_en), .ce(1'b1), .we(we[1]), .addr(addr[1]), .wdata(wdata[1]), .rdata(rdata[2]));
    hdrm_sram_256x128 u_row_r1 (.clk(clk), .enable(enable[3]), .force_on(reset), .test_enable(scan_en), .ce(1'b1), .we(we[1]), .addr(addr[1]), .wdata(wdata[1]), .rdata(rdata[3]));
    hdrm_sram_256x128 u_row_l0 (.clk(clk), .enable(enable[4]), .force_on(reset), .test_enable(scan_en), .ce(1'b1), .we(we[2]), .addr(addr[2]), .wdata(wdata[2]), .rdata(rdata[4]));
    hdrm_sram_256x128 u_row_l1 (.clk(clk), .enable(enable[5]), .force_on(reset), .test_enable(scan_en), .ce(1'b1), .we(we[2]), .addr(addr[2]), .wdata(wdata[2]), .rdata(rdata[5]));

    // READ CAPTURE
    // The read addresses trail the group counter by the line lengths, which
    // hold for a stripe, so they are formed a group ahead.
    always @(posedge quad_clk) begin
        if (reset) begin
            line_count <= 8'd0;
        end else if (phase == 2'd3) begin
            line_count <= line_count + 8'd1;
        end
        if (phase == 2'd3) begin
            line_back     <= line_count + 8'd1 - line_groups;
            weight_back   <= line_count[6:0] + 7'd1 - weight_groups[6:0];
            line_read_odd <= ~line_count[0];
        end
    end

    genvar m;
    generate
        for (m = 0; m < 3; m = m + 1) begin : g_lane_rdata
            assign lane_rdata[m] = lane ? rdata[2*m + 1] : rdata[2*m];
        end
    endgenerate

    assign line_word = (line_read_odd == lane) ? lane_rdata[0] : lane_rdata[1];

    hdrm_lane_bank #(.WIDTH(384), .DEPTH(1)) u_hold1_bank (
        .clk_lane0 (hold1_clk[0]),
        .clk_lane1 (hold1_clk[1]),
        .lane      (lane),
        .d         ({lane_rdata[2], lane_rdata[1], lane_rdata[0]}),
        .current   (hold1_word),
        .other     ()
    );

    hdrm_lane_bank #(.WIDTH(384), .DEPTH(1)) u_hold2_bank (
        .clk_lane0 (hold2_clk[0]),
        .clk_lane1 (hold2_clk[1]),
        .lane      (lane),
        .d         ({lane_rdata[2], lane_rdata[1], lane_rdata[0]}),
        .current   (hold2_word),
        .other     ()
    );

    generate
        for (m = 0; m < 3; m = m + 1) begin : g_hold
            assign hold1[m] = hold1_word[128*m +: 128];
            assign hold2[m] = hold2_word[128*m +: 128];
        end
    endgenerate

    always @(posedge gclk) begin
        couple_first    <= (phase == 2'd3) ? hold2[2][127:104] : couple;
        couple          <= couple_first;
        line_hold_first <= (phase == 2'd0) ? line_word : line_hold;
        line_hold       <= line_hold_first;
    end

    // The record write clocks u_row_l0 at the quad edge of psi 3, so the
    // record read in the lane-0 cycle is captured at that edge.
    always @(posedge quad_clk) begin
        if (phase == 2'd3) begin
            weight_capture <= rdata[4];
        end
        if (phase == 2'd0) begin
            weight_hold <= weight_capture;
        end
    end

    assign line_out    = line_hold;
    assign weight_out  = weight_hold;
    assign ride_tap1   = {hold1[2][103:96], hold1[1][127:96], hold1[0][127:96]};
    assign ride_tap2   = {hold2[2][103:96], hold2[1][127:96], hold2[0][127:96]};
    assign ride_b0_out = couple[23:16];

    // TAPS
    // Tap 1 of a slot is picked one slot ahead, because its hold register is
    // refilled before the last quad of the group.
    always @(posedge gclk) begin
        for (b = 0; b < 3; b = b + 1) begin
            for (k = 0; k < 2; k = k + 1) begin
                tap1_early_first[12*(2*b + k) +: 12] <= hold1[b][24*phase_next + 12*k +: 12];
                tap2_raw_first[12*(2*b + k) +: 12]   <= hold2[b][24*phase + 12*k +: 12];
            end
        end
        tap1_early     <= tap1_early_first;
        tap1_raw_first <= tap1_early;
        tap1_raw       <= tap1_raw_first;
        tap2_raw       <= tap2_raw_first;
    end

    wire [1:0] tap1_clip;
    wire [1:0] tap2_clip;

    hdrm_normalize u_normalize_tap1 (
        .clk     (gclk),
        .lane    (lane),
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
        .lane    (lane),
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
