// Three-by-three minimum and box mean of the weight rows, with their row store.
module hdrm_weight_area (
    input             clk,
    input             run,
    input             reset,
    input             scan_en,
    input             lane,
    input      [1:0]  slot_kind,
    input      [12:0] slot_pass,
    input      [7:0]  slot_col,
    input      [8:0]  slot_width,
    input             slot_last_row,
    input      [7:0]  w_s,            // row filter output, nine stages behind the slot
    input      [7:0]  w_l,
    output reg [7:0]  d_s,
    output reg [7:0]  d_l
);

    wire gclk;

    hdrm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run && lane),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    function [7:0] min3;
        input [7:0] a;
        input [7:0] b;
        input [7:0] c;
        reg a_le_b;
        reg a_le_c;
        reg b_le_c;
        begin
            a_le_b = a <= b;
            a_le_c = a <= c;
            b_le_c = b <= c;
            if (a_le_b && a_le_c) begin
                min3 = a;
            end else if (b_le_c) begin
                min3 = b;
            end else begin
                min3 = c;
            end
        end
    endfunction

    // SLOT TAGS
    // Each tag line is a shift register, with the tag of stage n at bit n - 1.
    reg [12:0] bottom_pass;
    reg [103:0] col_line;
    reg [12:0] active_line;
    reg [8:0]  live_line;
    reg [8:0]  pass_one_line;
    reg [11:0] pass_two_line;
    reg [11:0] bottom_line;
    reg [13:0] first_line;
    reg [13:0] last_line;

    wire       slot_bottom;
    wire [8:0] last_col;

    assign slot_bottom = (slot_kind == 2'd3) && (slot_pass == bottom_pass);
    assign last_col    = slot_width - 9'd1;

    always @(posedge gclk) begin
        if (slot_last_row) begin
            bottom_pass <= slot_pass + 13'd2;
        end
    end

    always @(posedge gclk) begin
        if (reset) begin
            active_line <= 13'd0;
        end else begin
            active_line <= {active_line[11:0], slot_kind != 2'd0};
        end
    end

    always @(posedge gclk) begin
        col_line      <= {col_line[95:0], slot_col};
        live_line     <= {live_line[7:0], slot_kind == 2'd1};
        pass_one_line <= {pass_one_line[7:0], slot_pass == 13'd1};
        pass_two_line <= {pass_two_line[10:0], slot_pass == 13'd2};
        bottom_line   <= {bottom_line[10:0], slot_bottom};
        first_line    <= {first_line[12:0], slot_col == 8'd0};
        last_line     <= {last_line[12:0], {1'b0, slot_col} == last_col};
    end

    wire [7:0] col_p6;
    wire [7:0] col_p8;
    wire [7:0] col_p9;
    wire [7:0] col_p13;

    assign col_p6  = col_line[47:40];
    assign col_p8  = col_line[63:56];
    assign col_p9  = col_line[71:64];
    assign col_p13 = col_line[103:96];

    // ROW STORE SLOTS
    // Even columns at stage 6 read the word of their pair, odd ones write the pair
    // that left stage 13, so reads and writes alternate at every width.
    reg         mem_ce;
    reg         mem_we;
    reg  [6:0]  mem_addr;
    reg  [63:0] record_p13;
    reg  [63:0] record_p14;
    wire [127:0] mem_rdata;

    always @(posedge gclk) begin
        if (reset) begin
            mem_ce <= 1'b0;
        end else begin
            mem_ce <= col_p6[0] ? active_line[12] : active_line[5];
        end
    end

    always @(posedge gclk) begin
        mem_we   <= col_p6[0];
        mem_addr <= col_p6[0] ? col_p13[7:1] : col_p6[7:1];
    end

    hdrm_sram_256x128 u_wgt (
        .clk         (clk),
        .enable      (run && lane),
        .force_on    (reset),
        .test_enable (scan_en),
        .ce          (mem_ce),
        .we          (mem_we),
        .addr        ({1'b0, mem_addr}),
        .wdata       ({record_p13, record_p14}),
        .rdata       (mem_rdata)
    );

    reg [127:0] read_word;

    always @(posedge gclk) begin
        if (!col_p8[0]) begin
            read_word <= mem_rdata;
        end
    end

    // STAGE 10 VERTICAL MINIMUM
    // A pad or flush row repeats row p - 1, and pass 1 takes row 0 for row -1.
    wire [63:0] tap;
    wire [15:0] tap_w1;
    wire [15:0] tap_w2;
    wire [15:0] current;

    assign tap     = col_p9[0] ? read_word[127:64] : read_word[63:0];
    assign tap_w1  = tap[15:0];
    assign tap_w2  = pass_one_line[8] ? tap[15:0] : tap[31:16];
    assign current = live_line[8] ? {w_l, w_s} : tap_w1;

    reg [15:0] vmin_p10;
    reg [15:0] vmin_p11;
    reg [15:0] vmin_p12;
    reg [15:0] w_p10;
    reg [15:0] w_p11;
    reg [15:0] w_p12;
    reg [47:0] tap_p10;
    reg [47:0] tap_p11;
    reg [47:0] tap_p12;

    always @(posedge gclk) begin
        vmin_p10 <= {min3(current[15:8], tap_w1[15:8], tap_w2[15:8]), min3(current[7:0], tap_w1[7:0], tap_w2[7:0])};
        w_p10    <= current;
        tap_p10  <= {tap[63:32], tap_w1};
        vmin_p11 <= vmin_p10;
        w_p11    <= w_p10;
        tap_p11  <= tap_p10;
        vmin_p12 <= vmin_p11;
        w_p12    <= w_p11;
        tap_p12  <= tap_p11;
    end

    // STAGE 12 HORIZONTAL MINIMUM
    wire [15:0] vmin_left;
    wire [15:0] vmin_right;

    assign vmin_left  = first_line[10] ? vmin_p11 : vmin_p12;
    assign vmin_right = last_line[10] ? vmin_p11 : vmin_p10;

    reg [15:0] m_p12;

    always @(posedge gclk) begin
        m_p12 <= {min3(vmin_left[15:8], vmin_p11[15:8], vmin_right[15:8]), min3(vmin_left[7:0], vmin_p11[7:0], vmin_right[7:0])};
    end

    // STAGE 13 VERTICAL SUM
    // Pass 2 takes m row 0 for row -1, and pass H' + 1 takes row H' - 1 for row H'.
    wire [15:0] tap_m2;
    wire [15:0] m_above;
    wire [15:0] m_below;

    assign tap_m2  = tap_p12[31:16];
    assign m_above = pass_two_line[11] ? tap_m2 : tap_p12[47:32];
    assign m_below = bottom_line[11] ? tap_m2 : m_p12;

    reg [9:0] vsum_s_p13;
    reg [9:0] vsum_l_p13;
    reg [9:0] vsum_s_p14;
    reg [9:0] vsum_l_p14;
    reg [9:0] vsum_s_p15;
    reg [9:0] vsum_l_p15;

    always @(posedge gclk) begin
        vsum_s_p13 <= {2'd0, m_above[7:0]} + {2'd0, tap_m2[7:0]} + {2'd0, m_below[7:0]};
        vsum_l_p13 <= {2'd0, m_above[15:8]} + {2'd0, tap_m2[15:8]} + {2'd0, m_below[15:8]};
        record_p13 <= {tap_m2, m_p12, tap_p12[15:0], w_p12};
        vsum_s_p14 <= vsum_s_p13;
        vsum_l_p14 <= vsum_l_p13;
        record_p14 <= record_p13;
        vsum_s_p15 <= vsum_s_p14;
        vsum_l_p15 <= vsum_l_p14;
    end

    // STAGE 15 HORIZONTAL SUM
    wire [9:0] left_s;
    wire [9:0] left_l;
    wire [9:0] right_s;
    wire [9:0] right_l;

    assign left_s  = first_line[13] ? vsum_s_p14 : vsum_s_p15;
    assign left_l  = first_line[13] ? vsum_l_p14 : vsum_l_p15;
    assign right_s = last_line[13] ? vsum_s_p14 : vsum_s_p13;
    assign right_l = last_line[13] ? vsum_l_p14 : vsum_l_p13;

    reg [10:0] box_s;
    reg [10:0] box_l;

    always @(posedge gclk) begin
        box_s <= left_s + vsum_s_p14 + right_s + 11'd4;
        box_l <= left_l + vsum_l_p14 + right_l + 11'd4;
    end

    // STAGE 16 DIVIDE BY NINE
    // (box * 911) >> 13 equals box / 9 for every box from 4 to 1156.
    wire [20:0] scaled_s;
    wire [20:0] scaled_l;

    assign scaled_s = box_s * 21'd911;
    assign scaled_l = box_l * 21'd911;

    always @(posedge gclk) begin
        d_s <= scaled_s[20:13];
        d_l <= scaled_l[20:13];
    end

endmodule
