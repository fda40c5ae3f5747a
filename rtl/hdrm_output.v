// Output register, lane join and stream markers of the merged bus.
module hdrm_output (
    input             clk,
    input             run,
    input             reset,       // the compute reset of the logic behind the port
    input             port_reset,  // the same, one edge earlier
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

    // OUTPUT REGISTER
    // A quad is delivered at most every other cycle, and run follows
    // out_ready one cycle later, so the register has always been taken or is
    // not yet full when the next quad arrives, and no skid entry is needed.
    wire [66:0] pix_quad;
    reg  [66:0] out_quad;
    wire        gclk_out;

    assign pix_quad = {mark_eos, mark_eol, mark_sof, pix_data, lane0_data};

    hdrm_clock_gate u_clock_gate_out (
        .clk         (clk),
        .enable      (deliver),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk_out)
    );

    always @(posedge gclk_out) begin
        if (reset) begin
            out_quad[66:64] <= 3'd0;
        end else begin
            out_quad[66:64] <= pix_quad[66:64];
        end
        out_quad[63:0] <= pix_quad[63:0];
    end

    // out_valid takes the reset one edge before the output register.
    always @(posedge clk) begin
        if (port_reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= (out_valid && !out_ready) || deliver;
        end
    end

    assign out_data = out_quad[63:0];
    assign out_sof  = out_quad[64];
    assign out_eol  = out_quad[65];
    assign out_eos  = out_quad[66];

endmodule
