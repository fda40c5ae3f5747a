// Shifts a pattern through every scan chain of a stitched reef_hdrm netlist.
`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam real PERIOD_NS = 10.0;
    localparam int TAIL = 256;               // pattern bits seen at scan_out past the longest chain
    localparam int CYCLES = LONGEST + TAIL;
    localparam int REPORTED = 8;

    // CLOCKS

    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    always #(PERIOD_NS / 2) clk = ~clk;
    always #(PERIOD_NS / 2) ring_clk = ~ring_clk;

    // DUT

    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;
    wire        in_ready;
    wire        out_valid;
    wire [63:0] out_data;
    wire        out_sof;
    wire        out_eol;
    wire        out_eos;
    wire        ring_out_valid;
    wire  [7:0] ring_out_data;

    reef_hdrm dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .in_valid       (1'b0),
        .in_ready       (in_ready),
        .in_data        (144'd0),
        .in_sof         (1'b0),
        .in_eol         (1'b0),
        .in_eos         (1'b0),
        .out_valid      (out_valid),
        .out_ready      (1'b0),
        .out_data       (out_data),
        .out_sof        (out_sof),
        .out_eol        (out_eol),
        .out_eos        (out_eos),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // PATTERN

    // Each chain gets its own sequence, so that bits that leave by the wrong
    // scan_out do not match.
    bit pattern [CHAINS][CYCLES];
    int out_errors = 0;
    int flop_errors = 0;
    longint out_bits = 0;

    task automatic make_pattern();
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [31:0] state = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                pattern[chain][cycle] = state[0];
            end
        end
    endtask

    // CHECKS

    function automatic void check_flop(int chain, int position, bit inverted, logic value);
        logic expected = pattern[chain][CYCLES - position] ^ inverted;
        if (value !== expected) begin
            if (flop_errors < REPORTED)
                $display("chain %0d position %0d holds %b, expected %b", chain, position, value, expected);
            flop_errors++;
        end
    endfunction

    task automatic check_outputs(int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int first = cycle + 1 - LENGTH[chain];
            logic expected;
            if (first < 0)
                continue;
            expected = pattern[chain][first] ^ INVERTED[chain];
            out_bits++;
            if (scan_out[chain] !== expected) begin
                if (out_errors < REPORTED)
                    $display("scan_out[%0d] after shift %0d is %b, expected %b (bit %0d of scan_in[%0d])",
                             chain, cycle + 1, scan_out[chain], expected, first, chain);
                out_errors++;
            end
        end
    endtask

    // SHIFT

    initial begin
        make_pattern();
        for (int chain = 0; chain < CHAINS; chain++)
            scan_in[chain] = pattern[chain][0];
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(posedge clk);
            #(PERIOD_NS / 4);
            check_outputs(cycle);
            if (cycle + 1 < CYCLES)
                for (int chain = 0; chain < CHAINS; chain++)
                    scan_in[chain] = pattern[chain][cycle + 1];
        end
        check_flops();

        if (out_errors == 0 && flop_errors == 0) begin
            $display("PASS scan shift: %0d chains, %0d flops, longest %0d, %0d bits out and every flop in place",
                     CHAINS, FLOPS, LONGEST, out_bits);
            $finish;
        end
        $display("FAIL scan shift: %0d of %0d bits wrong at scan_out, %0d of %0d flops out of place",
                 out_errors, out_bits, flop_errors, FLOPS);
        $fatal(1);
    end

    initial begin
        #(PERIOD_NS * (CYCLES + 100));
        $display("FAIL scan shift: no result after %0d cycles", CYCLES + 100);
        $fatal(1);
    end

endmodule
