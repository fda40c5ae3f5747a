// One direction of the bilinear expand: twice the near sample, or near plus far.
module hdrm_expand #(
    parameter WIDTH = 17
) (
    input  signed [WIDTH-1:0] near,
    input  signed [WIDTH-1:0] far,
    input                     between,
    output signed [WIDTH:0]   sum
);

    wire signed [WIDTH:0] near_wide;
    wire signed [WIDTH:0] far_wide;

    assign near_wide = near;
    assign far_wide  = far;
    assign sum       = between ? near_wide + far_wide : near_wide + near_wide;

endmodule
