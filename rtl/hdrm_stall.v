// Run and input ready registers at the out_ready pin.
module hdrm_stall (
    input      clk,
    input      reset,        // the compute reset of the logic behind the ports
    input      port_reset,   // the same, one edge earlier
    input      out_ready,
    input      input_ok,     // the next cycle ends a slot, or starts one that has its quad or needs none
    input      input_room,   // the input buffer can take a quad at the next edge
    output reg run,
    output reg in_ready
);

    // in_ready also samples out_ready here, so that input stops at the first edge
    // that sees out_ready low, whatever the input buffer holds.
    // in_ready takes the reset one edge before the input buffer behind it, so
    // that no quad is taken at an edge at which the buffer is reset.
    always @(posedge clk) begin
        if (reset) begin
            run <= 1'b0;
        end else begin
            run <= out_ready && input_ok;
        end
    end

    always @(posedge clk) begin
        if (port_reset) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= out_ready && input_room;
        end
    end

endmodule
