// Ghost scores of the short and long brackets against the reference, one quad a slot.
module hdrm_ghost (
    input              clk,
    input              run,
    input              reset,
    input              scan_en,
    input              lane,
    input              slot_row_start,   // column 0 of a pass
    input      [95:0]  slot_norm,
    input      [1:0]   slot_clip,
    input      [15:0]  cfg_offset_s,
    input      [15:0]  cfg_offset_l,
    input      [15:0]  cfg_slope_s,
    input      [15:0]  cfg_slope_l,
    input      [3:0]   cfg_fall_s,
    input      [3:0]   cfg_fall_l,
    input      [15:0]  cfg_ramp_lo_s,
    input      [3:0]   cfg_ramp_sh_s,
    input      [15:0]  cfg_ramp_hi_l,
    input      [3:0]   cfg_ramp_sh_l,
    output reg [7:0]   score_s,
    output reg [7:0]   score_l,
    output reg         score_row_start
);

    wire gclk;

    hdrm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run && lane),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // ROW START TAG
    reg [5:0] start_line;

    always @(posedge gclk) begin
        start_line      <= {start_line[4:0], slot_row_start};
        score_row_start <= start_line[5];
    end

    // STAGE 1 QUAD LUMA
    // Lane 0 leaves its channel sums and clip bits in a register of its own,
    // and the lumas are formed in the lane-1 cycle.
    wire [16:0] pair_sum_s;
    wire [16:0] pair_sum_r;
    wire [16:0] pair_sum_l;
    wire        gclk_lane0;

    assign pair_sum_s = {1'b0, slot_norm[15:0]} + {1'b0, slot_norm[31:16]};
    assign pair_sum_r = {1'b0, slot_norm[47:32]} + {1'b0, slot_norm[63:48]};
    assign pair_sum_l = {1'b0, slot_norm[79:64]} + {1'b0, slot_norm[95:80]};

    hdrm_clock_gate u_clock_gate_lane0 (
        .clk         (clk),
        .enable      (run && !lane),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk_lane0)
    );

    reg [16:0] lane0_sum_s;
    reg [16:0] lane0_sum_r;
    reg [16:0] lane0_sum_l;
    reg [1:0]  lane0_clip;

    always @(posedge gclk_lane0) begin
        lane0_sum_s <= pair_sum_s;
        lane0_sum_r <= pair_sum_r;
        lane0_sum_l <= pair_sum_l;
        lane0_clip  <= slot_clip;
    end

    wire [17:0] luma_sum_s;
    wire [17:0] luma_sum_r;
    wire [17:0] luma_sum_l;

    assign luma_sum_s = {1'b0, lane0_sum_s} + {1'b0, pair_sum_s} + 18'd2;
    assign luma_sum_r = {1'b0, lane0_sum_r} + {1'b0, pair_sum_r} + 18'd2;
    assign luma_sum_l = {1'b0, lane0_sum_l} + {1'b0, pair_sum_l} + 18'd2;

    reg [15:0] luma_s;
    reg [15:0] luma_r;
    reg [15:0] luma_l;
    reg [15:0] luma_slope_s;   // copies of luma_r for the slope products
    reg [15:0] luma_slope_l;
    reg [1:0]  clip_p1;

    always @(posedge gclk) begin
        luma_s       <= luma_sum_s[17:2];
        luma_r       <= luma_sum_r[17:2];
        luma_l       <= luma_sum_l[17:2];
        luma_slope_s <= luma_sum_r[17:2];
        luma_slope_l <= luma_sum_r[17:2];
        clip_p1      <= lane0_clip | slot_clip;
    end

    // STAGE 2 SLOPE PRODUCTS, DEVIATIONS, RAMP BASES
    // The 16x16 slope product is split on the luma byte, because a whole 16x16
    // multiply does not fit one stage. Stage 3 adds the halves.
    wire [16:0] short_minus_ref;
    wire [16:0] ref_minus_short;
    wire [16:0] long_minus_ref;
    wire [16:0] ref_minus_long;
    wire [16:0] rise_s;
    wire [16:0] fall_l;

    assign short_minus_ref = {1'b0, luma_s} - {1'b0, luma_r};
    assign ref_minus_short = {1'b0, luma_r} - {1'b0, luma_s};
    assign long_minus_ref  = {1'b0, luma_l} - {1'b0, luma_r};
    assign ref_minus_long  = {1'b0, luma_r} - {1'b0, luma_l};
    assign rise_s          = {1'b0, luma_r} - {1'b0, cfg_ramp_lo_s};
    assign fall_l          = {1'b0, cfg_ramp_hi_l} - {1'b0, luma_r};

    reg [23:0] product_low_s;
    reg [23:0] product_high_s;
    reg [23:0] product_low_l;
    reg [23:0] product_high_l;
    reg [15:0] deviation_s_p2;
    reg [15:0] deviation_l_p2;
    reg [15:0] ramp_base_s;
    reg [15:0] ramp_base_l;
    reg [1:0]  clip_p2;

    always @(posedge gclk) begin
        product_low_s  <= cfg_slope_s * luma_slope_s[7:0];
        product_high_s <= cfg_slope_s * luma_slope_s[15:8];
        product_low_l  <= cfg_slope_l * luma_slope_l[7:0];
        product_high_l <= cfg_slope_l * luma_slope_l[15:8];
        deviation_s_p2 <= short_minus_ref[16] ? ref_minus_short[15:0] : short_minus_ref[15:0];
        deviation_l_p2 <= long_minus_ref[16] ? ref_minus_long[15:0] : long_minus_ref[15:0];
        ramp_base_s    <= rise_s[16] ? 16'd0 : rise_s[15:0];
        ramp_base_l    <= fall_l[16] ? 16'd0 : fall_l[15:0];
        clip_p2        <= clip_p1;
    end

    // STAGE 3 SLOPE TERMS AND RAMPS
    wire [31:0] slope_sum_s;
    wire [31:0] slope_sum_l;
    wire [15:0] ramp_shifted_s;
    wire [15:0] ramp_shifted_l;

    assign slope_sum_s    = {product_high_s, 8'd0} + {8'd0, product_low_s} + 32'd2048;
    assign slope_sum_l    = {product_high_l, 8'd0} + {8'd0, product_low_l} + 32'd2048;
    assign ramp_shifted_s = ramp_base_s >> cfg_ramp_sh_s;
    assign ramp_shifted_l = ramp_base_l >> cfg_ramp_sh_l;

    reg [19:0] slope_term_s;
    reg [19:0] slope_term_l;
    reg [15:0] deviation_s_p3;
    reg [15:0] deviation_l_p3;
    reg [7:0]  ramp_s_p3;
    reg [7:0]  ramp_l_p3;
    reg [1:0]  clip_p3;

    always @(posedge gclk) begin
        slope_term_s   <= slope_sum_s[31:12];
        slope_term_l   <= slope_sum_l[31:12];
        deviation_s_p3 <= deviation_s_p2;
        deviation_l_p3 <= deviation_l_p2;
        ramp_s_p3      <= (|ramp_shifted_s[15:7]) ? 8'd128 : {1'b0, ramp_shifted_s[6:0]};
        ramp_l_p3      <= (|ramp_shifted_l[15:7]) ? 8'd128 : {1'b0, ramp_shifted_l[6:0]};
        clip_p3        <= clip_p2;
    end

    // STAGE 4 EXCESS OVER THRESHOLD
    reg [21:0] excess_s;
    reg [21:0] excess_l;
    reg [7:0]  ramp_s_p4;
    reg [7:0]  ramp_l_p4;
    reg [1:0]  clip_p4;

    always @(posedge gclk) begin
        excess_s  <= {6'd0, deviation_s_p3} - {6'd0, cfg_offset_s} - {2'd0, slope_term_s};
        excess_l  <= {6'd0, deviation_l_p3} - {6'd0, cfg_offset_l} - {2'd0, slope_term_l};
        ramp_s_p4 <= ramp_s_p3;
        ramp_l_p4 <= ramp_l_p3;
        clip_p4   <= clip_p3;
    end

    // STAGE 5 FALL-OFF
    // A positive excess is at most 65535, so its low 16 bits carry it whole.
    wire [15:0] drop_shifted_s;
    wire [15:0] drop_shifted_l;

    assign drop_shifted_s = excess_s[15:0] >> cfg_fall_s;
    assign drop_shifted_l = excess_l[15:0] >> cfg_fall_l;

    reg       positive_s;
    reg       positive_l;
    reg [7:0] drop_s;
    reg [7:0] drop_l;
    reg [7:0] ramp_s_p5;
    reg [7:0] ramp_l_p5;
    reg [1:0] clip_p5;

    always @(posedge gclk) begin
        positive_s <= !excess_s[21] && (|excess_s[20:0]);
        positive_l <= !excess_l[21] && (|excess_l[20:0]);
        drop_s     <= (|drop_shifted_s[15:7]) ? 8'd128 : {1'b0, drop_shifted_s[6:0]};
        drop_l     <= (|drop_shifted_l[15:7]) ? 8'd128 : {1'b0, drop_shifted_l[6:0]};
        ramp_s_p5  <= ramp_s_p4;
        ramp_l_p5  <= ramp_l_p4;
        clip_p5    <= clip_p4;
    end

    // STAGE 6 CONSISTENCY
    reg [7:0] consistency_s;
    reg [7:0] consistency_l;
    reg [7:0] ramp_s_p6;
    reg [7:0] ramp_l_p6;
    reg [1:0] clip_p6;

    always @(posedge gclk) begin
        consistency_s <= positive_s ? 8'd128 - drop_s : 8'd128;
        consistency_l <= positive_l ? 8'd128 - drop_l : 8'd128;
        ramp_s_p6     <= ramp_s_p5;
        ramp_l_p6     <= ramp_l_p5;
        clip_p6       <= clip_p5;
    end

    // STAGE 7 CLIP RULES
    wire [7:0] limited_s;
    wire [7:0] limited_l;

    assign limited_s = (ramp_s_p6 < consistency_s) ? ramp_s_p6 : consistency_s;
    assign limited_l = (ramp_l_p6 < consistency_l) ? ramp_l_p6 : consistency_l;

    always @(posedge gclk) begin
        score_s <= clip_p6[0] ? ramp_s_p6 : limited_s;
        score_l <= clip_p6[1] ? 8'd0 : limited_l;
    end

endmodule
