// Shadow settings, commit acknowledge and stripe error bits of the compute domain.
module hdrm_shadow (
    input              clk,
    input              reset,
    input              scan_en,
    input              commit_request,   // ring domain, level
    input      [314:0] ring_settings,    // ring domain, static while the request is up
    input              copy_request,
    input              width_error,
    input              length_error,
    input              height_error,
    output reg         commit_ack,
    output reg [2:0]   stripe_errors,
    output     [143:0] cfg_black,
    output     [15:0]  cfg_ratio_s,
    output     [15:0]  cfg_ratio_l,
    output     [11:0]  cfg_clip_r,
    output     [11:0]  cfg_clip_l,
    output     [15:0]  cfg_offset_s,
    output     [15:0]  cfg_offset_l,
    output     [15:0]  cfg_slope_s,
    output     [15:0]  cfg_slope_l,
    output     [3:0]   cfg_fall_s,
    output     [3:0]   cfg_fall_l,
    output     [15:0]  cfg_ramp_lo_s,
    output     [3:0]   cfg_ramp_sh_s,
    output     [15:0]  cfg_ramp_hi_l,
    output     [3:0]   cfg_ramp_sh_l,
    output     [2:0]   cfg_filter_k
);

    // REQUEST SYNCHRONIZER
    wire request;

    hdrm_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (clk),
        .d   (commit_request),
        .q   (request)
    );

    // SHADOW COPY
    // The shadow set keeps its value through a compute reset, so its gate is
    // not forced on by the reset.
    wire        copy;
    wire        gclk_shadow;
    reg [314:0] shadow;

    assign copy = copy_request && request && !commit_ack && !reset;

    hdrm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (copy),
        .force_on    (1'b0),
        .test_enable (scan_en),
        .gclk        (gclk_shadow)
    );

    always @(posedge gclk_shadow) begin
        shadow <= ring_settings;
    end

    // ACKNOWLEDGE AND STRIPE ERRORS
    always @(posedge clk) begin
        if (reset) begin
            commit_ack    <= 1'b0;
            stripe_errors <= 3'd0;
        end else begin
            if (copy) begin
                commit_ack <= 1'b1;
            end else if (!request) begin
                commit_ack <= 1'b0;
            end
            stripe_errors <= (copy ? 3'd0 : stripe_errors) | {height_error, length_error, width_error};
        end
    end

    assign cfg_black     = shadow[143:0];
    assign cfg_ratio_s   = shadow[159:144];
    assign cfg_ratio_l   = shadow[175:160];
    assign cfg_clip_r    = shadow[187:176];
    assign cfg_clip_l    = shadow[199:188];
    assign cfg_offset_s  = shadow[215:200];
    assign cfg_offset_l  = shadow[231:216];
    assign cfg_slope_s   = shadow[247:232];
    assign cfg_slope_l   = shadow[263:248];
    assign cfg_fall_s    = shadow[267:264];
    assign cfg_fall_l    = shadow[271:268];
    assign cfg_ramp_lo_s = shadow[287:272];
    assign cfg_ramp_sh_s = shadow[291:288];
    assign cfg_ramp_hi_l = shadow[307:292];
    assign cfg_ramp_sh_l = shadow[311:308];
    assign cfg_filter_k  = shadow[314:312];

endmodule
