// Black level, exposure ratio and reference repair for one quad of three brackets.
module hdrm_normalize (
    input              clk,
    input      [143:0] raw,
    input      [143:0] black,
    input      [15:0]  ratio_s,
    input      [15:0]  ratio_l,
    input      [11:0]  clip_r,
    input      [11:0]  clip_l,
    output reg [191:0] norm,
    output reg [1:0]   clip
);

    integer c;

    reg [11:0] level    [0:11];   // black-subtracted samples
    reg [28:0] product  [0:3];
    reg [15:0] scaled_s [0:3];
    reg [15:0] scaled_l [0:3];
    reg [3:0]  clipped_r;
    reg [3:0]  clipped_l;
    reg [191:0] norm_next;

    always @(*) begin
        for (c = 0; c < 12; c = c + 1) begin
            if (raw[12*c +: 12] > black[12*c +: 12]) begin
                level[c] = raw[12*c +: 12] - black[12*c +: 12];
            end else begin
                level[c] = 12'd0;
            end
        end

        // SHORT
        // A product stays below 2^28 (4095 * 65535 + 2048), so the clamp at
        // 65535 can never act and is left out of the carry path.
        for (c = 0; c < 4; c = c + 1) begin
            product[c]  = level[c] * ratio_s + 29'd2048;
            scaled_s[c] = product[c][27:12];
        end

        // LONG
        for (c = 0; c < 4; c = c + 1) begin
            product[c]  = level[8 + c] * ratio_l + 29'd2048;
            scaled_l[c] = product[c][27:12];
        end

        // REFERENCE REPAIR
        for (c = 0; c < 4; c = c + 1) begin
            clipped_r[c] = raw[12*(4 + c) +: 12] >= clip_r;
            clipped_l[c] = raw[12*(8 + c) +: 12] >= clip_l;
        end

        for (c = 0; c < 4; c = c + 1) begin
            norm_next[16*c +: 16] = scaled_s[c];
            if (clipped_r[c]) begin
                norm_next[16*(4 + c) +: 16] = scaled_s[c];
            end else begin
                norm_next[16*(4 + c) +: 16] = {4'd0, level[4 + c]};
            end
            norm_next[16*(8 + c) +: 16] = scaled_l[c];
        end
    end

    always @(posedge clk) begin
        norm <= norm_next;
        clip <= {|clipped_l, |clipped_r};
    end

endmodule
