// Run and input ready registers at the out_ready pin.
module hdrm_stall (
    input      clk,
    input      reset,
    input      out_ready,
    input      input_ok,     // the next cycle ends a slot, or starts one that has its quad or needs none
    input      input_room,   // the input buffer can take a quad at the next edge
    output reg run,
    output reg in_ready
);

    // in_ready also samples out_ready here, so that input stops at the first edge
    // that sees out_ready low, whatever the input buffer holds.
    always @(posedge clk) begin
        if (reset) begin
            run      <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            run      <= out_ready && input_ok;
            in_ready <= out_ready && input_room;
        end
    end

endmodule
