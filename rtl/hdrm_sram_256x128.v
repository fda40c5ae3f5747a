// Wrapper of the 256-word by 128-bit single-port SRAM macro with its own clock gate.
module hdrm_sram_256x128 (
    input          clk,
    input          enable,
    input          force_on,
    input          test_enable,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [127:0] wdata,
    output [127:0] rdata
);

    // The macro clock gets a net of its own, so that the clock tree can hang
    // it ahead of the interface flops to cover the macro's hold.
    wire macro_clk;

    hdrm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .force_on    (force_on),
        .test_enable (test_enable),
        .gclk        (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
