// Runs a reef_hdrm netlist from unknown state through both resets and watches its control outputs.
`timescale 1ns/1ps

module reset_xprop_tb;

    localparam real CLK_NS = 0.943;
    localparam real RING_NS = 10.0;
    localparam int RESET_RING_CYCLES = 4;    // both resets low this long, about 42 clk cycles
    localparam int CLK_SYNC_EDGES = 4;       // the compute reset ends on the fourth edge after release
    localparam int RING_SYNC_EDGES = 3;      // the ring reset on the third
    localparam int CHECK_RING_CYCLES = 64;
    localparam int REPORTED = 8;

    // CLOCKS AND RESETS

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    always #(CLK_NS / 2) clk = ~clk;
    always #(RING_NS / 2) ring_clk = ~ring_clk;

    // DUT

    wire        in_ready;
    wire        out_valid;
    wire [63:0] out_data;
    wire        out_sof;
    wire        out_eol;
    wire        out_eos;
    wire        ring_out_valid;
    wire  [7:0] ring_out_data;
    wire  [7:0] scan_out;

    reef_hdrm dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (1'b0),
        .in_ready       (in_ready),
        .in_data        (144'd0),
        .in_sof         (1'b0),
        .in_eol         (1'b0),
        .in_eos         (1'b0),
        .out_valid      (out_valid),
        .out_ready      (1'b1),
        .out_data       (out_data),
        .out_sof        (out_sof),
        .out_eol        (out_eol),
        .out_eos        (out_eos),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // CHECKS

    bit clk_checking = 0;
    bit ring_checking = 0;
    int clk_checks = 0;
    int ring_checks = 0;
    int unknowns = 0;
    int unknown_by_output [string];

    task automatic check_bit(string name, logic value);
        if ($isunknown(value)) begin
            if (unknowns < REPORTED)
                $display("%s is %b at %0.3f ns", name, value, $realtime);
            unknowns++;
            unknown_by_output[name]++;
        end
    endtask

    function automatic string unknown_names();
        string names = "";
        foreach (unknown_by_output[name])
            names = {names, names == "" ? "" : " ", name};
        return names;
    endfunction

    // Outputs are sampled at the falling edge, half a cycle after they change.
    always @(negedge clk) begin
        if (clk_checking) begin
            check_bit("in_ready", in_ready);
            check_bit("out_valid", out_valid);
            check_bit("out_sof", out_sof);
            check_bit("out_eol", out_eol);
            check_bit("out_eos", out_eos);
            for (int chain = 0; chain < 8; chain++)
                check_bit($sformatf("scan_out[%0d]", chain), scan_out[chain]);
            clk_checks++;
        end
    end

    always @(negedge ring_clk) begin
        if (ring_checking) begin
            check_bit("ring_out_valid", ring_out_valid);
            ring_checks++;
        end
    end

    // RESET SEQUENCE

    initial begin
        repeat (RESET_RING_CYCLES) @(negedge ring_clk);
        fork
            begin
                @(negedge clk);
                rst_n = 1'b1;
                repeat (CLK_SYNC_EDGES) @(posedge clk);
                clk_checking = 1;
            end
            begin
                ring_rst_n = 1'b1;
                repeat (RING_SYNC_EDGES) @(posedge ring_clk);
                ring_checking = 1;
            end
        join
        repeat (CHECK_RING_CYCLES) @(posedge ring_clk);
        @(posedge clk);

        if (unknowns == 0) begin
            $display("PASS reset xprop: 14 control outputs known after reset, %0d clk and %0d ring_clk cycles",
                     clk_checks, ring_checks);
            $finish;
        end
        $display("FAIL reset xprop: %0d unknown samples after reset in %0d clk and %0d ring_clk cycles, on %s",
                 unknowns, clk_checks, ring_checks, unknown_names());
        $fatal(1);
    end

    initial begin
        #(RING_NS * (RESET_RING_CYCLES + CHECK_RING_CYCLES + 20));
        $display("FAIL reset xprop: no result in time");
        $fatal(1);
    end

endmodule
