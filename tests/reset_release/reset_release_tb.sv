`timescale 1ps/100fs
// Release study of the clk reset synchronizer (runs/reset_release.rst).
//
// Each unit holds the routed model of hdrm_reset_sync (PORT_ORDER = 1),
// written by scripts/reset_release_model.py, and a port register modelled as
// in_ready is in hdrm_stall with out_ready high and room in the buffer: it
// takes port_reset and is high otherwise. in_valid is held high, so a
// transfer completes at every edge at which in_ready is high. An edge at
// which that happens while the synchronizer's reset output is high takes a
// quad into logic that is being reset: the unit counts it as a fault edge.
//
// A trial holds rst_n low for six cycles, raises it 380 ps after a rising
// edge E0 (the pin's budget) and lowers it again after a gap, then runs ten
// cycles more. Two sweeps run at 943 ps and at 833 ps:
//
// - falls: rst_n rises with ideal routes, and falls at every 2 ps of the
//   cycle that ends at E3, the edge at which both stages take the release
//   (offsets 0.5, 2.5, ... ps before E3, so that no arrival meets an edge);
// - gaps: the rise reaches the synchronizer after RISE_ROUTE, the fall
//   at once, and the gap from rise to fall runs from 0.5 ps to nine cycles
//   in steps of 2 ps.
//
// The run fails if a gaps unit has a fault edge at a gap of +limit_cycles
// (default 8) cycles or more, or if no unit with the longer route to
// port_stage has any fault edge in the falls sweep, which would mean the
// count itself does not work.
module reset_release_unit #(
    parameter string NAME = "",
    parameter bit GAPS = 0,
    parameter real RISE_ROUTE = 0.0,
    parameter real PORT_ROUTE = 0.0,
    parameter real LOGIC_ROUTE = 0.0
) (
    output bit done,
    output int fault_trials,
    output int fault_edges,
    output real longest_gap_cycles
);
    localparam real PIN_BUDGET = 380.0;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic reset;
    logic port_reset;
    logic in_ready = 1'b0;
    int   edges_in_trial;

    hdrm_reset_sync_routed #(
        .PORT_ORDER  (1),
        .RISE_ROUTE  (RISE_ROUTE),
        .FALL_ROUTE  (0.0),
        .PORT_ROUTE  (PORT_ROUTE),
        .LOGIC_ROUTE (LOGIC_ROUTE)
    ) u_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .reset      (reset),
        .port_reset (port_reset)
    );

    always @(posedge clk) begin
        if (reset === 1'b1 && in_ready === 1'b1) begin
            edges_in_trial = edges_in_trial + 1;
        end
        in_ready <= (port_reset === 1'b0);
    end

    // One trial: returns the number of fault edges.
    task automatic trial(input real period, input real gap, output int faults);
        rst_n = 1'b0;
        repeat (6) begin
            #(period / 2.0) clk = 1'b1;
            #(period / 2.0) clk = 1'b0;
        end
        edges_in_trial = 0;
        fork
            begin
                #(period / 2.0) clk = 1'b1;  // E0
                repeat (16) begin
                    #(period / 2.0) clk = 1'b0;
                    #(period / 2.0) clk = 1'b1;
                end
                #(period / 2.0) clk = 1'b0;
            end
            begin
                #(period / 2.0 + PIN_BUDGET) rst_n = 1'b1;
                #(gap) rst_n = 1'b0;
            end
        join
        faults = edges_in_trial;
    endtask

    initial begin
        real periods[2];
        int  faults;
        int  steps;
        real gap;
        periods[0] = 943.0;
        periods[1] = 833.0;
        fault_trials = 0;
        fault_edges = 0;
        longest_gap_cycles = -1.0;
        foreach (periods[p]) begin
            int  trials_here;
            int  faults_here;
            real first_offset;
            real last_offset;
            trials_here = 0;
            faults_here = 0;
            first_offset = -1.0;
            last_offset = -1.0;
            steps = GAPS ? int'($floor(9.0 * periods[p] / 2.0)) : int'($floor(periods[p] / 2.0));
            for (int k = 0; k < steps; k++) begin
                real offset;
                offset = 2.0 * k + 0.5;
                // falls: the fall comes offset ps before E3
                gap = GAPS ? offset : 3.0 * periods[p] - PIN_BUDGET - offset;
                trial(periods[p], gap, faults);
                if (faults > 0) begin
                    trials_here = trials_here + 1;
                    faults_here = faults_here + faults;
                    if (first_offset < 0.0) first_offset = offset;
                    last_offset = offset;
                    if (GAPS && offset / periods[p] > longest_gap_cycles) begin
                        longest_gap_cycles = offset / periods[p];
                    end
                end
            end
            fault_trials = fault_trials + trials_here;
            fault_edges = fault_edges + faults_here;
            if (trials_here == 0) begin
                $display("%s, %0.0f ps: %0d trials, no fault edge", NAME, periods[p], steps);
            end else if (GAPS) begin
                $display("%s, %0.0f ps: %0d trials, %0d with fault edges (%0d edges), gaps %0.1f to %0.1f ps (%0.2f to %0.2f cycles)",
                         NAME, periods[p], steps, trials_here, faults_here, first_offset, last_offset,
                         first_offset / periods[p], last_offset / periods[p]);
            end else begin
                $display("%s, %0.0f ps: %0d trials, %0d with fault edges (%0d edges), falls %0.1f to %0.1f ps before E3",
                         NAME, periods[p], steps, trials_here, faults_here, first_offset, last_offset);
            end
        end
        done = 1'b1;
    end
endmodule

module reset_release_tb;
    localparam int UNITS = 9;
    bit  done [UNITS];
    int  fault_trials [UNITS];
    int  fault_edges [UNITS];
    real longest [UNITS];
    int  limit_cycles;

    // falls: the routes of the synchronizer's output to the two stages
    reset_release_unit #(.NAME("falls, routes 0 / 0 ps"), .PORT_ROUTE(0.0), .LOGIC_ROUTE(0.0))
        u0 (done[0], fault_trials[0], fault_edges[0], longest[0]);
    reset_release_unit #(.NAME("falls, routes 10 / 40 ps"), .PORT_ROUTE(10.0), .LOGIC_ROUTE(40.0))
        u1 (done[1], fault_trials[1], fault_edges[1], longest[1]);
    reset_release_unit #(.NAME("falls, routes 25 / 10 ps"), .PORT_ROUTE(25.0), .LOGIC_ROUTE(10.0))
        u2 (done[2], fault_trials[2], fault_edges[2], longest[2]);
    reset_release_unit #(.NAME("falls, routes 40 / 10 ps"), .PORT_ROUTE(40.0), .LOGIC_ROUTE(10.0))
        u3 (done[3], fault_trials[3], fault_edges[3], longest[3]);
    // gaps: the rise's route to the synchronizer, then the stage routes
    reset_release_unit #(.NAME("gaps, rise 0 ps, routes 40 / 10 ps"), .GAPS(1), .RISE_ROUTE(0.0),
                         .PORT_ROUTE(40.0), .LOGIC_ROUTE(10.0))
        u4 (done[4], fault_trials[4], fault_edges[4], longest[4]);
    reset_release_unit #(.NAME("gaps, rise 2000 ps, routes 40 / 10 ps"), .GAPS(1), .RISE_ROUTE(2000.0),
                         .PORT_ROUTE(40.0), .LOGIC_ROUTE(10.0))
        u5 (done[5], fault_trials[5], fault_edges[5], longest[5]);
    reset_release_unit #(.NAME("gaps, rise 2900 ps, routes 40 / 10 ps"), .GAPS(1), .RISE_ROUTE(2900.0),
                         .PORT_ROUTE(40.0), .LOGIC_ROUTE(10.0))
        u6 (done[6], fault_trials[6], fault_edges[6], longest[6]);
    reset_release_unit #(.NAME("gaps, rise 2900 ps, routes 300 / 0 ps"), .GAPS(1), .RISE_ROUTE(2900.0),
                         .PORT_ROUTE(300.0), .LOGIC_ROUTE(0.0))
        u7 (done[7], fault_trials[7], fault_edges[7], longest[7]);
    reset_release_unit #(.NAME("gaps, rise 2900 ps, routes 10 / 40 ps"), .GAPS(1), .RISE_ROUTE(2900.0),
                         .PORT_ROUTE(10.0), .LOGIC_ROUTE(40.0))
        u8 (done[8], fault_trials[8], fault_edges[8], longest[8]);

    initial begin
        int failed;
        real longest_all;
        failed = 0;
        longest_all = -1.0;
        if (!$value$plusargs("limit_cycles=%d", limit_cycles)) limit_cycles = 8;
        $display("routes: the synchronizer's output to port_stage / to the AO21 in front of logic_stage");
        for (int u = 0; u < UNITS; u++) wait (done[u] == 1'b1);
        for (int u = 4; u < UNITS; u++) begin
            if (longest[u] > longest_all) longest_all = longest[u];
        end
        if (fault_trials[2] == 0 || fault_trials[3] == 0) begin
            $display("FAIL reset release: no fault edge with the longer route to port_stage, so the count does not work");
            failed = 1;
        end
        if (longest_all >= limit_cycles) begin
            $display("FAIL reset release: a fault edge at a gap of %0.2f cycles, at or above the limit of %0d cycles",
                     longest_all, limit_cycles);
            failed = 1;
        end
        if (!failed) begin
            if (longest_all < 0.0) begin
                $display("PASS reset release: no fault edge at any gap; limit %0d cycles", limit_cycles);
            end else begin
                $display("PASS reset release: the longest gap with a fault edge is %0.2f cycles, under the limit of %0d cycles",
                         longest_all, limit_cycles);
            end
        end
        $finish;
    end
endmodule
