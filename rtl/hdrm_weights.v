// Weight engine: ghost scores, row filter and area filters from the slot bus to d_s and d_l.
module hdrm_weights (
    input          clk,
    input          run,
    input          reset,
    input          scan_en,
    input          lane,
    input  [1:0]   slot_kind,
    input  [12:0]  slot_pass,
    input  [7:0]   slot_col,
    input  [8:0]   slot_width,
    input          slot_last_row,
    input  [95:0]  slot_norm,
    input  [1:0]   slot_clip,
    input  [15:0]  cfg_offset_s,
    input  [15:0]  cfg_offset_l,
    input  [15:0]  cfg_slope_s,
    input  [15:0]  cfg_slope_l,
    input  [3:0]   cfg_fall_s,
    input  [3:0]   cfg_fall_l,
    input  [15:0]  cfg_ramp_lo_s,
    input  [3:0]   cfg_ramp_sh_s,
    input  [15:0]  cfg_ramp_hi_l,
    input  [3:0]   cfg_ramp_sh_l,
    input  [2:0]   cfg_filter_k,
    output [7:0]   d_s,
    output [7:0]   d_l
);

    wire       slot_row_start;
    wire [7:0] score_s;
    wire [7:0] score_l;
    wire       score_row_start;
    wire [7:0] w_s;
    wire [7:0] w_l;

    assign slot_row_start = slot_col == 8'd0;

    hdrm_ghost u_ghost (
        .clk             (clk),
        .run             (run),
        .reset           (reset),
        .scan_en         (scan_en),
        .lane            (lane),
        .slot_row_start  (slot_row_start),
        .slot_norm       (slot_norm),
        .slot_clip       (slot_clip),
        .cfg_offset_s    (cfg_offset_s),
        .cfg_offset_l    (cfg_offset_l),
        .cfg_slope_s     (cfg_slope_s),
        .cfg_slope_l     (cfg_slope_l),
        .cfg_fall_s      (cfg_fall_s),
        .cfg_fall_l      (cfg_fall_l),
        .cfg_ramp_lo_s   (cfg_ramp_lo_s),
        .cfg_ramp_sh_s   (cfg_ramp_sh_s),
        .cfg_ramp_hi_l   (cfg_ramp_hi_l),
        .cfg_ramp_sh_l   (cfg_ramp_sh_l),
        .score_s         (score_s),
        .score_l         (score_l),
        .score_row_start (score_row_start)
    );

    hdrm_weight_row u_row (
        .clk             (clk),
        .run             (run),
        .reset           (reset),
        .scan_en         (scan_en),
        .lane            (lane),
        .cfg_filter_k    (cfg_filter_k),
        .score_row_start (score_row_start),
        .score_s         (score_s),
        .score_l         (score_l),
        .w_s             (w_s),
        .w_l             (w_l)
    );

    hdrm_weight_area u_area (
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
        .w_s           (w_s),
        .w_l           (w_l),
        .d_s           (d_s),
        .d_l           (d_l)
    );

endmodule
