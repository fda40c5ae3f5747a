// Sum of three adjacent samples under the [1 2 1] kernel.
module hdrm_reduce #(
    parameter WIDTH = 16
) (
    input  [WIDTH-1:0] outer_a,
    input  [WIDTH-1:0] centre,
    input  [WIDTH-1:0] outer_b,
    output [WIDTH+1:0] sum
);

    assign sum = {2'b00, outer_a} + {1'b0, centre, 1'b0} + {2'b00, outer_b};

endmodule
