// Reset synchronizer with asynchronous assertion and release after two flops.
module hdrm_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output reset
);

    reg  first_stage;
    reg  second_stage;
    wire functional;
    wire reset_n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // TEST BYPASS
    // Scan takes the reset straight from the pin so that it stays controllable.
    // The select is a kit AND-OR cell rather than inferred logic, because
    // synthesis otherwise adds a consensus term that joins the raw pin to the
    // output even while test_mode is held low.
    assign functional = !test_mode;

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (second_stage),
        .A2 (functional),
        .B1 (rst_n),
        .B2 (test_mode),
        .Y  (reset_n)
    );

    assign reset = !reset_n;

endmodule
