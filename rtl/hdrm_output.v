// Output register, output skid buffer and stream markers of the merged bus.
module hdrm_output (
    input             clk,
    input             run,
    input             reset,
    input             scan_en,
    input             lane,
    input             pix_valid,
    input      [31:0] pix_data,
    input      [7:0]  stripe_last_col,
    input      [12:0] stripe_last_pass,
    input             stripe_sof,
    input             out_ready,
    output reg        out_valid,
    output     [63:0] out_data,
    output            out_sof,
    output            out_eol,
    output            out_eos
);

    wire deliver;

    assign deliver = run && lane && pix_valid;

    // LANE JOIN
    // Channels 0 and 1 wait here for the lane-1 cycle, which delivers the quad.
    reg  [31:0] lane0_data;
    wire        gclk_join;

    hdrm_clock_gate u_clock_gate_join (
        .clk         (clk),
        .enable      (run && !lane && pix_valid),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk_join)
    );

    always @(posedge gclk_join) begin
        lane0_data <= pix_data;
    end

    // POSITION IN THE STRIPE
    reg  [7:0]  column;
    reg  [11:0] row;
    wire        mark_sof;
    wire        mark_eol;
    wire        mark_eos;
    wire        gclk_position;

    assign mark_sof = stripe_sof && column == 8'd0 && row == 12'd0;
    assign mark_eol = column == stripe_last_col;
    assign mark_eos = mark_eol && {1'b0, row} == stripe_last_pass;

    hdrm_clock_gate u_clock_gate_position (
        .clk         (clk),
        .enable      (deliver),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk_position)
    );

    always @(posedge gclk_position) begin
        if (reset || mark_eos) begin
            column <= 8'd0;
            row    <= 12'd0;
        end else if (mark_eol) begin
            column <= 8'd0;
            row    <= row + 12'd1;
        end else begin
            column <= column + 8'd1;
        end
    end

    // OUTPUT REGISTER AND SKID ENTRY
    // The skid entry takes every delivered quad. It counts as full only when the
    // output register could not take that quad, which happens at most once per
    // fall of out_ready because run follows out_ready one cycle later.
    wire [66:0] pix_quad;
    reg  [66:0] skid_quad;
    reg         skid_valid;
    reg  [66:0] out_quad;
    wire        out_free;
    wire        load_out;
    wire        gclk_skid;
    wire        gclk_out;

    assign pix_quad = {mark_eos, mark_eol, mark_sof, pix_data, lane0_data};
    assign out_free = !out_valid || out_ready;
    assign load_out = out_free && (skid_valid || deliver);

    hdrm_clock_gate u_clock_gate_skid (
        .clk         (clk),
        .enable      (deliver),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk_skid)
    );

    hdrm_clock_gate u_clock_gate_out (
        .clk         (clk),
        .enable      (load_out),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk_out)
    );

    always @(posedge gclk_skid) begin
        skid_quad <= pix_quad;
    end

    always @(posedge gclk_out) begin
        if (reset) begin
            out_quad[66:64] <= 3'd0;
        end else if (skid_valid) begin
            out_quad[66:64] <= skid_quad[66:64];
        end else begin
            out_quad[66:64] <= pix_quad[66:64];
        end
        if (skid_valid) begin
            out_quad[63:0] <= skid_quad[63:0];
        end else begin
            out_quad[63:0] <= pix_quad[63:0];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            out_valid  <= !out_free || skid_valid || deliver;
            skid_valid <= (skid_valid && !out_free) || (deliver && !(out_free && !skid_valid));
        end
    end

    assign out_data = out_quad[63:0];
    assign out_sof  = out_quad[64];
    assign out_eol  = out_quad[65];
    assign out_eos  = out_quad[66];

endmodule
