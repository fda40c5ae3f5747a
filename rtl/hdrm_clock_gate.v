// Clock gate around the kit's integrated clock-gating cell.
module hdrm_clock_gate (
    input  clk,
    input  enable,
    input  force_on,     // synchronized reset, so a reset reaches every gated flop
    input  test_enable,  // scan_en
    output gclk
);

    wire gate_enable;

    assign gate_enable = enable | force_on;

    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
