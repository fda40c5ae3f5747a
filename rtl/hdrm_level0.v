// Level-0 reduce to G1, Laplacian L0 and blend to B0, one lane a cycle.
module hdrm_level0 #(
    parameter STAGES = 34
) (
    input              clk,
    input              run,
    input              reset,
    input              scan_en,
    input              lane,
    input      [13*STAGES+12:0] stage_pass,
    input      [8*STAGES+7:0] stage_col,
    input      [2*STAGES+1:0] stage_kind,
    input      [8:0]   width,
    input      [12:0]  last_pass,
    input      [95:0]  norm,
    input      [95:0]  tap1_norm,
    input      [95:0]  tap2_norm,
    input      [95:0]  g1_stored,
    input      [7:0]   d_s,
    input      [7:0]   d_l,
    output reg [95:0]  g1_live,
    output reg [33:0]  b0
);

    integer n;
    integer k;
    integer s;

    wire gclk;
    wire quad_clk;
    wire lane0_clk;

    hdrm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    hdrm_clock_gate u_quad_gate (
        .clk         (clk),
        .enable      (run && lane),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (quad_clk)
    );

    // The lane banks of lane 1 share the quad gate.
    hdrm_clock_gate u_lane0_gate (
        .clk         (clk),
        .enable      (run && !lane),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (lane0_clk)
    );

    // TIMEBASE
    // Flags of a stage are formed one stage earlier and registered.
    wire [12:0] pass1;
    wire [1:0]  kind2;
    wire [7:0]  col2;
    wire [7:0]  col3;
    wire [12:0] pass3;
    wire [12:0] pass4;
    wire [7:0]  col4;
    wire [7:0]  col6;
    reg         row_one2;       // pass 1 at stage 2
    reg         col_one3;       // column 1 at stage 3
    reg         g1_clamp;       // past the last G1 row at stage 4
    reg  [5:0]  pick_p7;        // col7[0], one copy a plane
    reg  [5:0]  far_p7;         // col7 is the last column

    assign pass1 = stage_pass[13*1 +: 13];
    assign kind2 = stage_kind[2*2 +: 2];
    assign col2  = stage_col[8*2 +: 8];
    assign col3  = stage_col[8*3 +: 8];
    assign pass3 = stage_pass[13*3 +: 13];
    assign pass4 = stage_pass[13*4 +: 13];
    assign col4  = stage_col[8*4 +: 8];
    assign col6  = stage_col[8*6 +: 8];

    always @(posedge quad_clk) begin
        row_one2  <= (pass1 == 13'd1);
        col_one3  <= (col2 == 8'd1);
        g1_clamp  <= ({1'b0, pass3} >= {1'b0, last_pass} + 14'd2);
        pick_p7   <= {6{col6[0]}};
        far_p7    <= {6{({1'b0, col6} == width - 9'd1)}};
    end

    // ROWS
    // Tap 2 stands for row -1 in pass 1, so it takes tap 1 (row 0) there.
    wire [191:0] norm_delay;
    wire [95:0]  norm_d2;
    wire [95:0]  live;
    wire [95:0]  upper;

    hdrm_lane_bank #(.WIDTH(96), .DEPTH(2)) u_norm_bank (
        .clk_lane0 (lane0_clk),
        .clk_lane1 (quad_clk),
        .lane      (lane),
        .d         (norm),
        .current   (norm_delay),
        .other     ()
    );

    assign norm_d2 = norm_delay[96 +: 96];
    assign live  = (kind2 == 2'd1) ? norm_d2 : tap1_norm;
    assign upper = row_one2 ? tap1_norm : tap2_norm;

    // VERTICAL REDUCE
    wire [17:0] vertical [0:5];
    reg  [17:0] vertical_q_first [0:5];
    reg  [17:0] vertical_q [0:5];
    reg  [17:0] vertical_p1_first [0:5];
    reg  [17:0] vertical_p1 [0:5];
    reg  [17:0] vertical_p2_first [0:5];
    reg  [17:0] vertical_p2 [0:5];

    genvar p;
    generate
        for (p = 0; p < 6; p = p + 1) begin : g_vertical
            hdrm_reduce #(.WIDTH(16)) u_reduce (
                .outer_a (upper[16*p +: 16]),
                .centre  (tap1_norm[16*p +: 16]),
                .outer_b (live[16*p +: 16]),
                .sum     (vertical[p])
            );
        end
    endgenerate

    always @(posedge gclk) begin
        for (n = 0; n < 6; n = n + 1) begin
            vertical_q_first[n]  <= vertical[n];
            vertical_p1_first[n] <= vertical_q[n];
            vertical_p2_first[n] <= vertical_p1[n];
            vertical_q[n]        <= vertical_q_first[n];
            vertical_p1[n]       <= vertical_p1_first[n];
            vertical_p2[n]       <= vertical_p2_first[n];
        end
    end

    // HORIZONTAL REDUCE
    // G1 column j is formed when column 2j + 1 reaches stage 3.
    wire [19:0] horizontal [0:5];
    wire [19:0] horizontal_round [0:5];
    reg  [95:0] g1_live_first;

    generate
        for (p = 0; p < 6; p = p + 1) begin : g_horizontal
            hdrm_reduce #(.WIDTH(18)) u_reduce (
                .outer_a (col_one3 ? vertical_p1[p] : vertical_p2[p]),
                .centre  (vertical_p1[p]),
                .outer_b (vertical_q[p]),
                .sum     (horizontal[p])
            );
            assign horizontal_round[p] = horizontal[p] + 20'd8;
        end
    endgenerate

    always @(posedge gclk) begin
        for (n = 0; n < 6; n = n + 1) begin
            g1_live_first[16*n +: 16] <= col3[0] ? horizontal_round[n][19:4] : g1_live[16*n +: 16];
        end
        g1_live <= g1_live_first;
    end

    // VERTICAL EXPAND
    // Past the last G1 row the stored row stands in for the live one.
    wire signed [17:0] vertical_expand [0:5];
    reg  signed [17:0] expand_q_first [0:5];
    reg  signed [17:0] expand_q [0:5];
    reg  signed [17:0] expand_p_first [0:5];
    reg  signed [17:0] expand_p [0:5];

    generate
        for (p = 0; p < 6; p = p + 1) begin : g_vertical_expand
            hdrm_expand #(.WIDTH(17)) u_expand (
                .near    ({1'b0, g1_stored[16*p +: 16]}),
                .far     (g1_clamp ? {1'b0, g1_stored[16*p +: 16]} : {1'b0, g1_live[16*p +: 16]}),
                .between (pass4[0]),
                .sum     (vertical_expand[p])
            );
        end
    endgenerate

    always @(posedge gclk) begin
        for (n = 0; n < 6; n = n + 1) begin
            expand_q_first[n] <= col4[0] ? vertical_expand[n] : expand_q[n];
            expand_p_first[n] <= col4[0] ? expand_q[n] : expand_p[n];
            expand_q[n]       <= expand_q_first[n];
            expand_p[n]       <= expand_p_first[n];
        end
    end

    // HORIZONTAL EXPAND AND L0
    // L0 = G0 - rnd(near + far, 2) is formed as (4 G0 + 1 - near - far) >> 2,
    // which rounds the same way and needs one carry chain.
    wire signed [17:0] expand_near [0:5];
    wire signed [17:0] expand_far [0:5];
    wire signed [19:0] l0_sum [0:5];
    wire [479:0]       g0_delay;
    wire [95:0]        g0_far;
    wire [101:0]       l0_next;
    wire [917:0]       l0_delay;
    wire signed [16:0] l0_sixteen [0:5];
    reg  signed [16:0] l0_last_first [0:5];
    reg  signed [16:0] l0_last [0:5];

    generate
        for (p = 0; p < 6; p = p + 1) begin : g_horizontal_expand
            assign expand_near[p] = pick_p7[p] ? expand_p[p] : expand_q[p];
            assign expand_far[p]  = far_p7[p] ? expand_p[p] : expand_q[p];
            assign l0_sum[p]      = $signed({2'b00, g0_far[16*p +: 16], 2'b01}) - expand_near[p] - expand_far[p];
            assign l0_next[17*p +: 17] = l0_sum[p][18:2];
            assign l0_sixteen[p]  = l0_delay[102*8 + 17*p +: 17];
        end
    endgenerate

    // G0 stages 3 to 7 and L0 stages 8 to 16 are delay lines; stage 17 of L0
    // stays a lane register, so the blend multipliers read a register.
    hdrm_lane_bank #(.WIDTH(96), .DEPTH(5)) u_g0_bank (
        .clk_lane0 (lane0_clk),
        .clk_lane1 (quad_clk),
        .lane      (lane),
        .d         (tap2_norm),
        .current   (g0_delay),
        .other     ()
    );

    assign g0_far = g0_delay[96*4 +: 96];

    hdrm_lane_bank #(.WIDTH(102), .DEPTH(9)) u_l0_bank (
        .clk_lane0 (lane0_clk),
        .clk_lane1 (quad_clk),
        .lane      (lane),
        .d         (l0_next),
        .current   (l0_delay),
        .other     ()
    );

    always @(posedge gclk) begin
        for (n = 0; n < 6; n = n + 1) begin
            l0_last_first[n] <= l0_sixteen[n];
            l0_last[n]       <= l0_last_first[n];
        end
    end

    // BLEND
    // d arrives 16 slots after its slot, so L0 waits nine stages for it.
    // Each channel of a lane has its own copy of the weights, which keeps the
    // fan-out of a weight bit to one multiplier. The products take the weight
    // in base-4 digits, with 3 L0 formed a stage ahead beside L0 itself.
    reg         [7:0]  weight_s [0:1];
    reg         [7:0]  weight_l [0:1];
    reg         [8:0]  weight_r [0:1];
    reg  signed [18:0] l0_triple_first [0:5];
    reg  signed [18:0] l0_triple [0:5];
    reg  signed [25:0] product_first [0:5];
    reg  signed [25:0] product [0:5];
    reg         [33:0] b0_first;
    wire signed [27:0] blend_sum [0:1];

    function signed [25:0] scale;
        input        [8:0]  weight;
        input signed [16:0] value;
        input signed [18:0] triple;
        integer digit;
        reg signed [25:0] multiple;
        begin
            scale = weight[8] ? $signed({value, 8'd0}) : 26'sd0;
            for (digit = 0; digit < 4; digit = digit + 1) begin
                case (weight[2*digit +: 2])
                    2'd0: multiple = 26'sd0;
                    2'd1: multiple = value;
                    2'd2: multiple = $signed({value, 1'b0});
                    default: multiple = triple;
                endcase
                scale = scale + (multiple <<< (2*digit));
            end
        end
    endfunction

    always @(posedge quad_clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            weight_s[k] <= d_s;
            weight_l[k] <= d_l;
            weight_r[k] <= 9'd256 - {1'b0, d_s} - {1'b0, d_l};
        end
    end

    always @(posedge gclk) begin
        for (n = 0; n < 6; n = n + 1) begin
            l0_triple_first[n] <= $signed({l0_sixteen[n], 1'b0}) + l0_sixteen[n];
            l0_triple[n]       <= l0_triple_first[n];
        end
        for (k = 0; k < 2; k = k + 1) begin
            product_first[k]     <= scale({1'b0, weight_s[k]}, l0_last[k], l0_triple[k]);
            product_first[2 + k] <= scale(weight_r[k], l0_last[2 + k], l0_triple[2 + k]);
            product_first[4 + k] <= scale({1'b0, weight_l[k]}, l0_last[4 + k], l0_triple[4 + k]);
        end
        for (n = 0; n < 6; n = n + 1) begin
            product[n] <= product_first[n];
        end
    end

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_blend
            assign blend_sum[b] = product[b] + product[2 + b] + product[4 + b] + 28'sd128;
        end
    endgenerate

    always @(posedge gclk) begin
        for (k = 0; k < 2; k = k + 1) begin
            b0_first[17*k +: 17] <= blend_sum[k][24:8];
        end
        b0 <= b0_first;
    end

endmodule
