// Reef-HDRM exposure-fusion merger, top level.
module reef_hdrm #(
    parameter LANES = 2
) (
    input          clk,
    input          rst_n,
    input          ring_clk,
    input          ring_rst_n,
    input          in_valid,
    output         in_ready,
    input  [143:0] in_data,
    input          in_sof,
    input          in_eol,
    input          in_eos,
    output         out_valid,
    input          out_ready,
    output [63:0]  out_data,
    output         out_sof,
    output         out_eol,
    output         out_eos,
    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data,
    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // LANES
    // The slot tables assume two lane cycles a slot, so any other lane count
    // stops elaboration on a module that does not exist.
    generate
        if (LANES != 2) begin : g_lanes
            hdrm_only_two_lanes_supported u_lanes ();
        end
    endgenerate

    // RESETS
    // The compute reset reaches in_ready and out_valid (port_reset) one edge
    // before the logic behind them (reset), and leaves both at the same edge.
    wire reset;
    wire port_reset;
    wire ring_reset;

    hdrm_reset_sync #(
        .PORT_ORDER (1)
    ) u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .reset      (reset),
        .port_reset (port_reset)
    );

    hdrm_reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .reset      (ring_reset),
        .port_reset ()
    );

    // SETTINGS
    wire [314:0] ring_settings;
    wire         commit_request;
    wire         commit_ack;
    wire [2:0]   stripe_errors;
    wire         copy_request;
    wire         width_error;
    wire         length_error;
    wire         height_error;
    wire [143:0] cfg_black;
    wire [15:0]  cfg_ratio_s;
    wire [15:0]  cfg_ratio_l;
    wire [11:0]  cfg_clip_r;
    wire [11:0]  cfg_clip_l;
    wire [15:0]  cfg_offset_s;
    wire [15:0]  cfg_offset_l;
    wire [15:0]  cfg_slope_s;
    wire [15:0]  cfg_slope_l;
    wire [3:0]   cfg_fall_s;
    wire [3:0]   cfg_fall_l;
    wire [15:0]  cfg_ramp_lo_s;
    wire [3:0]   cfg_ramp_sh_s;
    wire [15:0]  cfg_ramp_hi_l;
    wire [3:0]   cfg_ramp_sh_l;
    wire [2:0]   cfg_filter_k;

    hdrm_ring_node u_ring_node (
        .clk            (ring_clk),
        .reset          (ring_reset),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_settings  (ring_settings),
        .commit_request (commit_request),
        .commit_ack     (commit_ack),
        .stripe_errors  (stripe_errors)
    );

    hdrm_shadow u_shadow (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .commit_request (commit_request),
        .ring_settings  (ring_settings),
        .copy_request   (copy_request),
        .width_error    (width_error),
        .length_error   (length_error),
        .height_error   (height_error),
        .commit_ack     (commit_ack),
        .stripe_errors  (stripe_errors),
        .cfg_black      (cfg_black),
        .cfg_ratio_s    (cfg_ratio_s),
        .cfg_ratio_l    (cfg_ratio_l),
        .cfg_clip_r     (cfg_clip_r),
        .cfg_clip_l     (cfg_clip_l),
        .cfg_offset_s   (cfg_offset_s),
        .cfg_offset_l   (cfg_offset_l),
        .cfg_slope_s    (cfg_slope_s),
        .cfg_slope_l    (cfg_slope_l),
        .cfg_fall_s     (cfg_fall_s),
        .cfg_fall_l     (cfg_fall_l),
        .cfg_ramp_lo_s  (cfg_ramp_lo_s),
        .cfg_ramp_sh_s  (cfg_ramp_sh_s),
        .cfg_ramp_hi_l  (cfg_ramp_hi_l),
        .cfg_ramp_sh_l  (cfg_ramp_sh_l),
        .cfg_filter_k   (cfg_filter_k)
    );

    // STALL
    wire run;
    wire input_ok;
    wire input_room;

    hdrm_stall u_stall (
        .clk        (clk),
        .reset      (reset),
        .port_reset (port_reset),
        .out_ready  (out_ready),
        .input_ok   (input_ok),
        .input_room (input_room),
        .run        (run),
        .in_ready   (in_ready)
    );

    // FRONT END
    wire         lane;
    wire [1:0]   slot_kind;
    wire [12:0]  slot_pass;
    wire [7:0]   slot_col;
    wire [8:0]   slot_width;
    wire         slot_last_row;
    wire [71:0]  slot_raw;
    wire [95:0]  slot_norm;
    wire [1:0]   slot_clip;
    wire         slot_sof;
    wire [7:0]   stripe_last_col;
    wire [12:0]  stripe_last_pass;
    wire         stripe_sof;

    hdrm_input u_input (
        .clk           (clk),
        .run           (run),
        .reset         (reset),
        .scan_en       (scan_en),
        .lane          (lane),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .in_sof        (in_sof),
        .in_eol        (in_eol),
        .in_eos        (in_eos),
        .cfg_black     (cfg_black),
        .cfg_ratio_s   (cfg_ratio_s),
        .cfg_ratio_l   (cfg_ratio_l),
        .cfg_clip_r    (cfg_clip_r),
        .cfg_clip_l    (cfg_clip_l),
        .input_ok      (input_ok),
        .input_room    (input_room),
        .slot_kind     (slot_kind),
        .slot_pass     (slot_pass),
        .slot_col      (slot_col),
        .slot_width    (slot_width),
        .slot_last_row (slot_last_row),
        .slot_raw      (slot_raw),
        .slot_norm     (slot_norm),
        .slot_clip     (slot_clip),
        .slot_sof      (slot_sof),
        .stripe_last_col  (stripe_last_col),
        .stripe_last_pass (stripe_last_pass),
        .stripe_sof    (stripe_sof),
        .copy_request  (copy_request),
        .width_error   (width_error),
        .length_error  (length_error),
        .height_error  (height_error)
    );

    // ENGINES
    wire [7:0]  d_s;
    wire [7:0]  d_l;
    wire        pix_valid;
    wire [31:0] pix_data;

    hdrm_weights u_weights (
        .clk           (clk),
        .run           (run),
        .reset         (reset),
        .scan_en       (scan_en),
        .lane          (lane),
        .slot_kind     (slot_kind),
        .slot_pass     (slot_pass),
        .slot_col      (slot_col),
        .slot_width    (slot_width),
        .slot_last_row (slot_last_row),
        .slot_norm     (slot_norm),
        .slot_clip     (slot_clip),
        .cfg_offset_s  (cfg_offset_s),
        .cfg_offset_l  (cfg_offset_l),
        .cfg_slope_s   (cfg_slope_s),
        .cfg_slope_l   (cfg_slope_l),
        .cfg_fall_s    (cfg_fall_s),
        .cfg_fall_l    (cfg_fall_l),
        .cfg_ramp_lo_s (cfg_ramp_lo_s),
        .cfg_ramp_sh_s (cfg_ramp_sh_s),
        .cfg_ramp_hi_l (cfg_ramp_hi_l),
        .cfg_ramp_sh_l (cfg_ramp_sh_l),
        .cfg_filter_k  (cfg_filter_k),
        .d_s           (d_s),
        .d_l           (d_l)
    );

    hdrm_pyramid u_pyramid (
        .clk           (clk),
        .run           (run),
        .reset         (reset),
        .scan_en       (scan_en),
        .lane          (lane),
        .slot_kind     (slot_kind),
        .slot_pass     (slot_pass),
        .slot_col      (slot_col),
        .slot_width    (slot_width),
        .slot_last_row (slot_last_row),
        .slot_raw      (slot_raw),
        .slot_norm     (slot_norm),
        .slot_clip     (slot_clip),
        .cfg_black     (cfg_black),
        .cfg_ratio_s   (cfg_ratio_s),
        .cfg_ratio_l   (cfg_ratio_l),
        .cfg_clip_r    (cfg_clip_r),
        .cfg_clip_l    (cfg_clip_l),
        .d_s           (d_s),
        .d_l           (d_l),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data)
    );

    // OUTPUT
    hdrm_output u_output (
        .clk          (clk),
        .run          (run),
        .reset        (reset),
        .port_reset   (port_reset),
        .scan_en      (scan_en),
        .lane         (lane),
        .pix_valid    (pix_valid),
        .pix_data     (pix_data),
        .stripe_last_col  (stripe_last_col),
        .stripe_last_pass (stripe_last_pass),
        .stripe_sof   (stripe_sof),
        .out_ready    (out_ready),
        .out_valid    (out_valid),
        .out_data     (out_data),
        .out_sof      (out_sof),
        .out_eol      (out_eol),
        .out_eos      (out_eos)
    );

    // Driven once the scan chains are stitched.
    assign scan_out = 8'd0;

endmodule
