// Three-level Laplacian pyramid blend and collapse of the normalized brackets.
module hdrm_pyramid (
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
    input  [71:0]  slot_raw,
    input  [95:0]  slot_norm,
    input  [1:0]   slot_clip,
    input  [143:0] cfg_black,
    input  [15:0]  cfg_ratio_s,
    input  [15:0]  cfg_ratio_l,
    input  [11:0]  cfg_clip_r,
    input  [11:0]  cfg_clip_l,
    input  [7:0]   d_s,
    input  [7:0]   d_l,
    output         pix_valid,
    output [31:0]  pix_data
);

    localparam PYRAMID_LAG = 36;
    localparam STAGES      = 34;

    // Stages whose position the engines read; the others keep only their
    // start and kind bits.
    localparam [STAGES:0] STAGE_USED = 35'b110_1110_0001_1111_1111_1000_1100_0111_1110;

    // The stripe shape and the timebase move once a slot, at the lane-1 edge.
    wire quad_clk;

    hdrm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run && lane),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (quad_clk)
    );

    // STRIPE SHAPE
    reg  [8:0]  width;
    reg  [12:0] last_pass;      // H' - 1, all ones until the last row is seen
    wire        stripe_start;

    assign stripe_start = (slot_kind != 2'd0) && (slot_pass == 13'd0) && (slot_col == 8'd0);

    always @(posedge quad_clk) begin
        if (slot_kind != 2'd0) begin
            width <= slot_width;
        end
    end

    always @(posedge quad_clk) begin
        if (reset || stripe_start) begin
            last_pass <= 13'h1fff;
        end else if (slot_kind != 2'd0 && slot_last_row) begin
            last_pass <= slot_pass;
        end
    end

    // STAGE TIMEBASE
    // Every stage keeps its own pass and column counter, so the slot table of a
    // macro keeps its phase through the drain, where the slot bus carries no
    // position. Stage 0 is the slot bus itself.
    reg  [12:0] stage_pass_r [1:STAGES];
    reg  [7:0]  stage_col_r  [1:STAGES];
    reg  [1:0]  stage_kind_r [1:STAGES];
    reg         stage_start_r[1:STAGES];
    wire [12:0] pass_zero;
    wire [7:0]  col_zero;
    wire        col_one_last;

    assign col_one_last = ({1'b0, stage_col_r[1]} == width - 9'd1);
    assign col_zero     = (slot_kind != 2'd0) ? slot_col : (col_one_last ? 8'd0 : stage_col_r[1] + 8'd1);
    assign pass_zero    = (slot_kind != 2'd0) ? slot_pass : (col_one_last ? stage_pass_r[1] + 13'd1 : stage_pass_r[1]);

    always @(posedge quad_clk) begin
        if (reset) begin
            stage_pass_r[1]  <= 13'd0;
            stage_col_r[1]   <= 8'd0;
            stage_kind_r[1]  <= 2'd0;
            stage_start_r[1] <= 1'b0;
        end else begin
            stage_pass_r[1]  <= pass_zero;
            stage_col_r[1]   <= col_zero;
            stage_kind_r[1]  <= slot_kind;
            stage_start_r[1] <= stripe_start;
        end
    end

    genvar s;
    generate
        for (s = 2; s <= STAGES; s = s + 1) begin : g_stage
            always @(posedge quad_clk) begin
                if (reset) begin
                    stage_kind_r[s]  <= 2'd0;
                    stage_start_r[s] <= 1'b0;
                end else begin
                    stage_kind_r[s]  <= stage_kind_r[s - 1];
                    stage_start_r[s] <= stage_start_r[s - 1];
                end
            end

            if (STAGE_USED[s]) begin : g_position
                wire col_last;

                assign col_last = ({1'b0, stage_col_r[s]} == width - 9'd1);

                always @(posedge quad_clk) begin
                    if (reset) begin
                        stage_pass_r[s] <= 13'd0;
                        stage_col_r[s]  <= 8'd0;
                    end else if (stage_start_r[s - 1]) begin
                        stage_pass_r[s] <= 13'd0;
                        stage_col_r[s]  <= 8'd0;
                    end else if (col_last) begin
                        stage_pass_r[s] <= stage_pass_r[s] + 13'd1;
                        stage_col_r[s]  <= 8'd0;
                    end else begin
                        stage_col_r[s]  <= stage_col_r[s] + 8'd1;
                    end
                end
            end
        end
    endgenerate

    wire [13*(STAGES+1)-1:0] stage_pass;
    wire [8*(STAGES+1)-1:0]  stage_col;
    wire [2*(STAGES+1)-1:0]  stage_kind;

    assign stage_pass[12:0] = pass_zero;
    assign stage_col[7:0]   = col_zero;
    assign stage_kind[1:0]  = slot_kind;

    generate
        for (s = 1; s <= STAGES; s = s + 1) begin : g_stage_bus
            assign stage_pass[13*s +: 13] = STAGE_USED[s] ? stage_pass_r[s] : 13'd0;
            assign stage_col[8*s +: 8]    = STAGE_USED[s] ? stage_col_r[s] : 8'd0;
            assign stage_kind[2*s +: 2]   = stage_kind_r[s];
        end
    endgenerate

    // DATAPATH
    wire [95:0]  tap1_norm;
    wire [95:0]  tap2_norm;
    wire [95:0]  g1_live;
    wire [95:0]  g1_stored;
    wire [33:0]  b0;
    wire [33:0]  b1;
    wire [31:0]  r2;
    wire [127:0] line_a_in;
    wire [127:0] line_a_out;
    wire [7:0]   line_a_groups;
    wire [71:0]  ride_in;
    wire [7:0]   ride_b0_in;
    wire [71:0]  ride_tap1;
    wire [71:0]  ride_tap2;
    wire [7:0]   ride_b0_out;
    wire [127:0] weight_in;
    wire [127:0] weight_out;
    wire [7:0]   weight_groups;

    hdrm_row_buffer #(
        .STAGES (STAGES)
    ) u_row_buffer (
        .clk           (clk),
        .run           (run),
        .reset         (reset),
        .scan_en       (scan_en),
        .lane          (lane),
        .stage_pass    (stage_pass),
        .stage_col     (stage_col),
        .stage_kind    (stage_kind),
        .width         (width),
        .raw           (slot_raw),
        .cfg_black     (cfg_black),
        .cfg_ratio_s   (cfg_ratio_s),
        .cfg_ratio_l   (cfg_ratio_l),
        .cfg_clip_r    (cfg_clip_r),
        .cfg_clip_l    (cfg_clip_l),
        .tap1_norm     (tap1_norm),
        .tap2_norm     (tap2_norm),
        .ride_in       (ride_in),
        .ride_b0_in    (ride_b0_in),
        .ride_tap1     (ride_tap1),
        .ride_tap2     (ride_tap2),
        .ride_b0_out   (ride_b0_out),
        .line_in       (line_a_in),
        .line_groups   (line_a_groups),
        .line_out      (line_a_out),
        .weight_in     (weight_in),
        .weight_groups (weight_groups),
        .weight_out    (weight_out)
    );

    hdrm_level0 #(
        .STAGES (STAGES)
    ) u_level0 (
        .clk        (clk),
        .run        (run),
        .reset      (reset),
        .scan_en    (scan_en),
        .lane       (lane),
        .stage_pass (stage_pass),
        .stage_col  (stage_col),
        .stage_kind (stage_kind),
        .width      (width),
        .last_pass  (last_pass),
        .norm       (slot_norm),
        .tap1_norm  (tap1_norm),
        .tap2_norm  (tap2_norm),
        .g1_stored  (g1_stored),
        .d_s        (d_s),
        .d_l        (d_l),
        .g1_live    (g1_live),
        .b0         (b0)
    );

    wire         g1_ce;
    wire         g1_we;
    wire [7:0]   g1_addr;
    wire [255:0] g1_wdata;
    wire [255:0] lvl2_rdata;
    wire         lvl1_g2_ce;
    wire         lvl1_g2_we;
    wire [7:0]   lvl1_g2_addr;
    wire [255:0] lvl1_g2_wdata;
    wire [255:0] lvl1_rdata;
    wire [191:0] g2_word;
    wire [95:0]  g2_early;
    wire [15:0]  d1_live;
    wire [23:0]  d2_sum_in;
    wire [23:0]  d2_sum_out;

    hdrm_level1 #(
        .STAGES (STAGES)
    ) u_level1 (
        .clk           (clk),
        .run           (run),
        .reset         (reset),
        .scan_en       (scan_en),
        .lane          (lane),
        .stage_pass    (stage_pass),
        .stage_col     (stage_col),
        .width         (width),
        .last_pass     (last_pass),
        .g1_live       (g1_live),
        .g1_stored     (g1_stored),
        .d_s           (d_s),
        .d_l           (d_l),
        .g1_ce         (g1_ce),
        .g1_we         (g1_we),
        .g1_addr       (g1_addr),
        .g1_wdata      (g1_wdata),
        .lvl2_rdata    (lvl2_rdata),
        .g2_ce         (lvl1_g2_ce),
        .g2_we         (lvl1_g2_we),
        .g2_addr       (lvl1_g2_addr),
        .g2_wdata      (lvl1_g2_wdata),
        .lvl1_rdata    (lvl1_rdata),
        .g2_word       (g2_word),
        .g2_early      (g2_early),
        .d1_live       (d1_live),
        .d2_sum_in     (d2_sum_in),
        .d2_sum_out    (d2_sum_out),
        .weight_in     (weight_in),
        .weight_groups (weight_groups),
        .weight_out    (weight_out),
        .b1            (b1)
    );

    hdrm_level2 #(
        .STAGES (STAGES)
    ) u_level2 (
        .clk          (clk),
        .run          (run),
        .reset        (reset),
        .scan_en      (scan_en),
        .lane         (lane),
        .stage_pass   (stage_pass),
        .stage_col    (stage_col),
        .g1_ce        (g1_ce),
        .g1_we        (g1_we),
        .g1_addr      (g1_addr),
        .g1_wdata     (g1_wdata),
        .lvl2_rdata   (lvl2_rdata),
        .lvl1_g2_ce   (lvl1_g2_ce),
        .lvl1_g2_we   (lvl1_g2_we),
        .lvl1_g2_addr (lvl1_g2_addr),
        .lvl1_g2_wdata(lvl1_g2_wdata),
        .lvl1_rdata   (lvl1_rdata),
        .g2_word      (g2_word),
        .g2_early     (g2_early),
        .d1_live      (d1_live),
        .d2_sum_in    (d2_sum_in),
        .d2_sum_out   (d2_sum_out),
        .r2           (r2)
    );

    hdrm_collapse #(
        .STAGES      (STAGES),
        .PYRAMID_LAG (PYRAMID_LAG)
    ) u_collapse (
        .clk           (clk),
        .run           (run),
        .reset         (reset),
        .scan_en       (scan_en),
        .lane          (lane),
        .stage_pass    (stage_pass),
        .stage_col     (stage_col),
        .stage_kind    (stage_kind),
        .width         (width),
        .last_pass     (last_pass),
        .b0            (b0),
        .b1            (b1),
        .r2            (r2),
        .line_a_in     (line_a_in),
        .line_a_groups (line_a_groups),
        .line_a_out    (line_a_out),
        .ride_in       (ride_in),
        .ride_b0_in    (ride_b0_in),
        .ride_tap1     (ride_tap1),
        .ride_tap2     (ride_tap2),
        .ride_b0_out   (ride_b0_out),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data)
    );

endmodule
