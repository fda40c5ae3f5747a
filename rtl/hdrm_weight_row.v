// Recursive row filter that turns the short and long scores into weights.
module hdrm_weight_row (
    input            clk,
    input            run,
    input            reset,
    input            scan_en,
    input            lane,
    input      [2:0] cfg_filter_k,
    input            score_row_start,
    input      [7:0] score_s,
    input      [7:0] score_l,
    output reg [7:0] w_s,
    output reg [7:0] w_l
);

    wire gclk;

    hdrm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run && lane),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // FILTER STATE
    // The state holds k fraction bits. rnd(a, k) is (a >> k) plus bit k - 1 of a
    // (nothing when k = 0), so the loop is one shift and one three-input add.
    reg  [14:0] state_s;
    reg  [14:0] state_l;
    wire [15:0] state_s_ext;
    wire [15:0] state_l_ext;
    wire [14:0] scaled_s;
    wire [14:0] scaled_l;
    wire        half_s;
    wire        half_l;
    wire [14:0] next_s;
    wire [14:0] next_l;
    wire [14:0] start_s;
    wire [14:0] start_l;
    wire [15:0] bias_s;
    wire [15:0] bias_l;
    wire [15:0] excess_s;
    wire [15:0] excess_l;
    wire        capped_s;
    wire        capped_l;

    assign state_s_ext = {state_s, 1'b0};
    assign state_l_ext = {state_l, 1'b0};
    assign scaled_s    = state_s >> cfg_filter_k;
    assign scaled_l    = state_l >> cfg_filter_k;
    assign half_s      = state_s_ext[{1'b0, cfg_filter_k}];
    assign half_l      = state_l_ext[{1'b0, cfg_filter_k}];

    // a + s - rnd(a, k), with the subtraction as ~rnd + 1 folded into the carry
    assign next_s  = state_s + {7'd0, score_s} + ~scaled_s + {14'd0, ~half_s};
    assign next_l  = state_l + {7'd0, score_l} + ~scaled_l + {14'd0, ~half_l};
    assign start_s = {7'd0, score_s} << cfg_filter_k;
    assign start_l = {7'd0, score_l} << cfg_filter_k;

    // CAP AT THE SCORE
    // The state never exceeds s << k. The sign of a - rnd(a, k) + s - (s << k)
    // comes from its own adder beside the one above, so the cap adds only
    // the final mux to the loop.
    assign bias_s   = {8'd0, score_s} - {1'b0, start_s};
    assign bias_l   = {8'd0, score_l} - {1'b0, start_l};
    assign excess_s = {1'b0, state_s} + {1'b1, ~scaled_s} + {15'd0, ~half_s} + bias_s;
    assign excess_l = {1'b0, state_l} + {1'b1, ~scaled_l} + {15'd0, ~half_l} + bias_l;
    assign capped_s = ~excess_s[15];
    assign capped_l = ~excess_l[15];

    always @(posedge gclk) begin
        state_s <= (score_row_start | capped_s) ? start_s : next_s;
        state_l <= (score_row_start | capped_l) ? start_l : next_l;
    end

    // WEIGHT
    always @(posedge gclk) begin
        w_s <= scaled_s[7:0] + {7'd0, half_s};
        w_l <= scaled_l[7:0] + {7'd0, half_l};
    end

endmodule
