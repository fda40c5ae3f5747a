// Reset synchronizer with asynchronous assertion and release after two flops.
module hdrm_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output reset
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Scan takes the reset straight from the pin so that it stays controllable.
    assign reset = test_mode ? !rst_n : !second_stage;

endmodule
