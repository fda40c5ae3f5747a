// Black level, exposure ratio and reference repair for the two channels of a lane in all three brackets.
module hdrm_normalize (
    input              clk,
    input              lane,
    input      [71:0]  raw,
    input      [143:0] black,
    input      [15:0]  ratio_s,
    input      [15:0]  ratio_l,
    input      [11:0]  clip_r,
    input      [11:0]  clip_l,
    output reg [95:0]  norm,
    output reg [1:0]   clip
);

    integer b;
    integer k;

    // LANE REGISTER
    // The black level is picked by lane and subtracted in front of the first
    // register, and the scaling follows behind it, so that the lane select
    // and the multipliers never share one cycle. The logic behind the first
    // register needs no lane, because the ratios and clip levels are the same
    // for every channel of a bracket.
    reg [11:0] lane_black [0:5];   // black levels of the lane's channels
    reg [71:0] level_next;         // black-subtracted samples
    reg [3:0]  clipped_next;       // reference clipped by channel, then long
    reg [71:0] level;
    reg [3:0]  clipped;

    always @(*) begin
        for (b = 0; b < 3; b = b + 1) begin
            for (k = 0; k < 2; k = k + 1) begin
                if (lane) begin
                    lane_black[2*b + k] = black[12*(4*b + 2 + k) +: 12];
                end else begin
                    lane_black[2*b + k] = black[12*(4*b + k) +: 12];
                end
                if (raw[12*(2*b + k) +: 12] > lane_black[2*b + k]) begin
                    level_next[12*(2*b + k) +: 12] = raw[12*(2*b + k) +: 12] - lane_black[2*b + k];
                end else begin
                    level_next[12*(2*b + k) +: 12] = 12'd0;
                end
            end
        end
        for (k = 0; k < 2; k = k + 1) begin
            clipped_next[k]     = raw[12*(2 + k) +: 12] >= clip_r;
            clipped_next[2 + k] = raw[12*(4 + k) +: 12] >= clip_l;
        end
    end

    always @(posedge clk) begin
        level   <= level_next;
        clipped <= clipped_next;
    end

    // SCALING AND REPAIR
    reg [28:0] product  [0:1];
    reg [15:0] scaled_s [0:1];
    reg [15:0] scaled_l [0:1];
    reg [95:0] norm_next;

    always @(*) begin
        // A product stays below 2^28 (4095 * 65535 + 2048), so the clamp at
        // 65535 can never act and is left out of the carry path.
        for (k = 0; k < 2; k = k + 1) begin
            product[k]  = level[12*k +: 12] * ratio_s + 29'd2048;
            scaled_s[k] = product[k][27:12];
        end
        for (k = 0; k < 2; k = k + 1) begin
            product[k]  = level[12*(4 + k) +: 12] * ratio_l + 29'd2048;
            scaled_l[k] = product[k][27:12];
        end

        for (k = 0; k < 2; k = k + 1) begin
            norm_next[16*k +: 16] = scaled_s[k];
            if (clipped[k]) begin
                norm_next[16*(2 + k) +: 16] = scaled_s[k];
            end else begin
                norm_next[16*(2 + k) +: 16] = {4'd0, level[12*(2 + k) +: 12]};
            end
            norm_next[16*(4 + k) +: 16] = scaled_l[k];
        end
    end

    always @(posedge clk) begin
        norm <= norm_next;
        clip <= {|clipped[3:2], |clipped[1:0]};
    end

endmodule
