// Lane register held as one bank a lane, each bank clocked only at its own lane's load edges.
module hdrm_lane_bank #(
    parameter WIDTH = 1,
    parameter DEPTH = 1
) (
    input                    clk_lane0,   // load edges of lane 0
    input                    clk_lane1,   // load edges of lane 1
    input                    lane,
    input  [WIDTH-1:0]       d,
    output [WIDTH*DEPTH-1:0] current,     // each stage as the lane register's second register
    output [WIDTH*DEPTH-1:0] other        // each stage as its first register
);

    integer s;

    reg [WIDTH-1:0] bank0 [0:DEPTH-1];
    reg [WIDTH-1:0] bank1 [0:DEPTH-1];

    always @(posedge clk_lane0) begin
        bank0[0] <= d;
        for (s = 1; s < DEPTH; s = s + 1) begin
            bank0[s] <= bank0[s - 1];
        end
    end

    always @(posedge clk_lane1) begin
        bank1[0] <= d;
        for (s = 1; s < DEPTH; s = s + 1) begin
            bank1[s] <= bank1[s - 1];
        end
    end

    genvar stage;
    generate
        for (stage = 0; stage < DEPTH; stage = stage + 1) begin : g_stage
            assign current[WIDTH*stage +: WIDTH] = lane ? bank1[stage] : bank0[stage];
            assign other[WIDTH*stage +: WIDTH]   = lane ? bank0[stage] : bank1[stage];
        end
    endgenerate

endmodule
