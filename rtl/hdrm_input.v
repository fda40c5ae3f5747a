// Input buffer, stripe shaping and slot bus of the front end.
module hdrm_input (
    input              clk,
    input              run,
    input              reset,
    input              scan_en,
    output reg         lane,
    input              in_valid,
    input              in_ready,
    input      [143:0] in_data,
    input              in_sof,
    input              in_eol,
    input              in_eos,
    input      [143:0] cfg_black,
    input      [15:0]  cfg_ratio_s,
    input      [15:0]  cfg_ratio_l,
    input      [11:0]  cfg_clip_r,
    input      [11:0]  cfg_clip_l,
    output             input_ok,
    output             input_room,
    output reg [1:0]   slot_kind,
    output reg [12:0]  slot_pass,
    output reg [7:0]   slot_col,
    output reg [8:0]   slot_width,
    output reg         slot_last_row,
    output reg [71:0]  slot_raw,
    output     [95:0]  slot_norm,
    output     [1:0]   slot_clip,
    output reg         slot_sof,
    output     [7:0]   stripe_last_col,
    output     [12:0]  stripe_last_pass,
    output             stripe_sof,
    output             copy_request,
    output             width_error,
    output             length_error,
    output             height_error
);

    localparam KIND_IDLE  = 2'd0;
    localparam KIND_LIVE  = 2'd1;
    localparam KIND_PAD   = 2'd2;
    localparam KIND_FLUSH = 2'd3;

    localparam SOF = 144;
    localparam EOL = 145;
    localparam EOS = 146;

    wire gclk;
    wire gclk_quad;

    hdrm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (run),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    hdrm_clock_gate u_clock_gate_quad (
        .clk         (clk),
        .enable      (run && lane),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk_quad)
    );

    // LANE
    always @(posedge gclk) begin
        if (reset) begin
            lane <= 1'b0;
        end else begin
            lane <= !lane;
        end
    end

    // INPUT BUFFER
    // Eight entries written straight from the pins, then the head register that
    // feeds normalization. The head keeps the last quad of a row for padding.
    // The room check ignores the quad that leaves at the same edge, which keeps
    // the cursor logic off the in_ready path. In the first row of a stripe the
    // buffer also gives the width five quads before the cursor needs it.
    localparam DEPTH = 8;

    wire         accept;
    wire [146:0] in_quad;
    wire [147*DEPTH-1:0] buffer;
    reg  [2:0]   write_index;
    reg  [2:0]   read_index;
    reg  [3:0]   buffer_count;
    wire [146:0] buffer_out;
    wire         buffer_any;
    wire         buffer_out_end;

    assign accept         = in_valid && in_ready;
    assign in_quad        = {in_eos, in_eol, in_sof, in_data};
    assign buffer_any     = buffer_count != 4'd0;
    assign buffer_out     = buffer[147*read_index +: 147];
    assign buffer_out_end = buffer_out[EOL] || buffer_out[EOS];

    // RESET ORDER
    // No quad is taken at an edge at which this unit takes the compute reset:
    // in_ready takes that reset one edge earlier (hdrm_reset_sync, PORT
    // ORDER). The assertion acts in simulation only.
    always @(posedge clk) begin
        no_quad_at_reset: assert (!(reset === 1'b1 && accept === 1'b1));
    end

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire         gclk_entry;
            reg  [146:0] entry_quad;

            hdrm_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (accept && write_index == entry),
                .force_on    (reset),
                .test_enable (scan_en),
                .gclk        (gclk_entry)
            );

            always @(posedge gclk_entry) begin
                entry_quad <= in_quad;
            end

            assign buffer[147*entry +: 147] = entry_quad;
        end
    endgenerate

    reg  [146:0] head_quad;
    reg          head_fresh;   // the head holds a quad that no slot has taken
    wire         load_head;
    wire         gclk_head;

    hdrm_clock_gate u_clock_gate_head (
        .clk         (clk),
        .enable      (load_head),
        .force_on    (reset),
        .test_enable (scan_en),
        .gclk        (gclk_head)
    );

    always @(posedge gclk_head) begin
        head_quad <= buffer_out;
    end

    // CURSOR
    // The cursor is the slot that the next quad edge puts on the slot bus. A stripe
    // is waiting for its first quad while the cursor stands at live slot (0, 0).
    // The columns left in the row are counted down rather than compared, so that
    // the run path stays short.
    reg [1:0]  cursor_kind;
    reg [12:0] cursor_pass;
    reg [7:0]  cursor_col;
    reg        cursor_pad;           // padding copy of the last quad of a short row
    reg        cursor_row_eos;       // the short row carried in_eos
    reg [7:0]  cursor_last_col;      // W' - 1, or 255 until the first row ends
    reg [7:0]  cursor_remaining;     // columns left in the row after this one
    reg        cursor_at_last;
    reg        cursor_before_last;
    reg        cursor_width_legal;   // a first row ending here has a legal width
    reg        cursor_first_row;
    reg        cursor_cap;           // pass 4091, the last row a stripe can have
    reg        cursor_wait;          // the stripe has not started
    reg [12:0] cursor_last_pass;     // H' - 1, all ones until the stripe end is known
    reg        cursor_sof;
    reg [2:0]  cursor_flush;         // flush passes done
    reg        tail_done;            // the tail of a truncated row has been dropped
    reg        tail_eos;

    wire cursor_fresh;
    wire head_end;
    wire quad_eos;

    assign cursor_fresh       = cursor_kind == KIND_LIVE && !cursor_pad;
    assign head_end           = head_quad[EOL] || head_quad[EOS];
    assign quad_eos           = head_quad[EOS] || tail_eos;

    // FIRST ROW WIDTH
    // Counted as the quads arrive, by the shaping rules of the cursor below, so
    // that the slot bus carries W' from five slots before the end of the first
    // row. The row buffers take it one slot before they decide, at four slots
    // before the end, whether their fetch wraps.
    reg  [8:0] early_count;
    reg        early_known;
    reg  [8:0] early_width;
    reg        early_first_row;
    reg        early_new_stripe;
    reg [11:0] early_rows;
    reg        early_closed;       // the quad that ends the stripe has arrived
    wire [8:0] arrival_count;
    wire       arrival_end;
    wire [7:0] arrival_last_col;
    wire       arrival_stripe_end;

    assign arrival_count      = early_new_stripe ? 9'd1 : early_count + 9'd1;
    assign arrival_end        = in_eol || in_eos;
    assign arrival_last_col   = arrival_count[7:0] - 8'd1 < 8'd15 ? 8'd15 : ((arrival_count[7:0] - 8'd1) | 8'd3);
    assign arrival_stripe_end = in_eos || (arrival_end && early_rows == 12'd4091);

    always @(posedge clk) begin
        if (reset) begin
            early_count      <= 9'd0;
            early_known      <= 1'b0;
            early_width      <= 9'd256;
            early_first_row  <= 1'b1;
            early_new_stripe <= 1'b1;
            early_rows       <= 12'd0;
            early_closed     <= 1'b0;
        end else if (accept) begin
            if (early_new_stripe || (early_first_row && !early_known)) begin
                early_count <= arrival_count;
                if (arrival_end || arrival_count == 9'd256) begin
                    early_known <= 1'b1;
                    early_width <= {1'b0, arrival_last_col} + 9'd1;
                end else if (early_new_stripe) begin
                    early_known <= 1'b0;
                    early_width <= 9'd256;
                end
            end
            if (early_new_stripe) begin
                early_first_row <= !arrival_end;
                early_rows      <= arrival_end ? 12'd1 : 12'd0;
            end else if (arrival_end) begin
                early_first_row <= 1'b0;
                early_rows      <= early_rows + 12'd1;
            end
            early_new_stripe <= arrival_stripe_end;
            early_closed     <= arrival_stripe_end;
        end else if (cursor_kind == KIND_IDLE && cursor_col == 8'd63) begin
            early_closed <= 1'b0;
        end
    end

    // ROW AND STRIPE LENGTHS
    // A padded length ends at the next multiple of 4 (at least 16), so its last
    // index is the current index with the two low bits set.
    wire [7:0]  row_count;
    wire        width_legal;
    wire [7:0]  width_last_col;
    wire        rows_legal;
    wire [12:0] rows_last_pass;

    assign row_count      = cursor_col + 8'd1;
    assign width_legal    = cursor_width_legal;
    assign width_last_col = cursor_col < 8'd15 ? 8'd15 : (cursor_col | 8'd3);
    assign rows_legal     = cursor_pass >= 13'd15 && cursor_pass[1:0] == 2'd3;
    assign rows_last_pass = cursor_pass < 13'd15 ? 13'd15 : (cursor_pass | 13'd3);

    // CURSOR STEP
    reg        row_done;
    reg        row_eos_now;
    reg        stripe_end;
    reg [1:0]  next_kind;
    reg [12:0] next_pass;
    reg [7:0]  next_col;
    reg        next_pad;
    reg        next_row_eos;
    reg [7:0]  next_last_col;
    reg [7:0]  next_remaining;
    reg        next_first_row;
    reg        next_wait;
    reg [12:0] next_last_pass;
    reg        next_sof;
    reg [2:0]  next_flush;
    reg [8:0]  emit_width;
    reg        emit_last_row;
    reg        emit_sof;
    reg        found_width_error;
    reg        found_length_error;
    reg        found_height_error;

    always @(*) begin
        row_done           = 1'b0;
        row_eos_now        = cursor_fresh ? quad_eos : cursor_row_eos;
        stripe_end         = row_eos_now || cursor_cap;
        next_kind          = cursor_kind;
        next_pass          = cursor_pass;
        next_col           = cursor_col + 8'd1;
        next_pad           = cursor_pad;
        next_row_eos       = cursor_row_eos;
        next_last_col      = cursor_last_col;
        next_remaining     = cursor_remaining - 8'd1;
        next_first_row     = cursor_first_row;
        next_wait          = 1'b0;
        next_last_pass     = cursor_last_pass;
        next_sof           = cursor_sof;
        next_flush         = cursor_flush;
        emit_width         = (cursor_first_row && early_known) ? early_width : {1'b0, cursor_last_col} + 9'd1;
        emit_last_row      = 1'b0;
        emit_sof           = cursor_sof;
        found_width_error  = 1'b0;
        found_length_error = 1'b0;
        found_height_error = 1'b0;

        case (cursor_kind)
            KIND_LIVE: begin
                emit_last_row = cursor_cap || (row_eos_now && rows_legal);

                // stripe start
                if (cursor_wait) begin
                    next_sof = head_quad[SOF];
                    emit_sof = head_quad[SOF];
                end

                // row end seen on a fresh quad
                if (cursor_fresh && (head_end || cursor_at_last)) begin
                    next_row_eos = quad_eos;
                    next_pad     = 1'b1;
                    if (cursor_first_row) begin
                        next_last_col     = width_last_col;
                        next_remaining    = width_last_col - row_count;
                        emit_width        = {1'b0, width_last_col} + 9'd1;
                        row_done          = width_legal;
                        found_width_error = !width_legal || !head_end;
                    end else begin
                        row_done           = cursor_at_last;
                        found_length_error = head_end != cursor_at_last;
                    end
                end

                if (cursor_pad && cursor_at_last) begin
                    row_done = 1'b1;
                end

                if (row_done) begin
                    next_col       = 8'd0;
                    next_remaining = next_last_col;
                    next_first_row = 1'b0;
                    next_pass      = cursor_pass + 13'd1;
                    next_pad       = 1'b0;
                    next_row_eos   = 1'b0;
                    if (stripe_end) begin
                        next_last_pass     = rows_last_pass;
                        next_kind          = rows_legal ? KIND_FLUSH : KIND_PAD;
                        next_flush         = 3'd0;
                        found_height_error = !rows_legal || !row_eos_now;
                    end
                end
            end

            KIND_PAD: begin
                emit_last_row = cursor_pass == cursor_last_pass;
                if (cursor_at_last) begin
                    next_col       = 8'd0;
                    next_remaining = cursor_last_col;
                    next_pass      = cursor_pass + 13'd1;
                    if (emit_last_row) begin
                        next_kind  = KIND_FLUSH;
                        next_flush = 3'd0;
                    end
                end
            end

            KIND_FLUSH: begin
                if (cursor_at_last) begin
                    next_col       = 8'd0;
                    next_remaining = cursor_last_col;
                    next_pass      = cursor_pass + 13'd1;
                    next_flush     = cursor_flush + 3'd1;
                    if (cursor_flush == 3'd7) begin
                        next_kind = KIND_IDLE;
                    end
                end
            end

            default: begin
                next_remaining = 8'd255;
                if (cursor_col == 8'd63) begin
                    next_kind      = KIND_LIVE;
                    next_pass      = 13'd0;
                    next_col       = 8'd0;
                    next_last_col  = 8'd255;
                    next_wait      = 1'b1;
                    next_first_row = 1'b1;
                    next_last_pass = 13'h1fff;
                end
            end
        endcase
    end

    wire next_fresh;

    assign next_fresh = next_kind == KIND_LIVE && !next_pad;

    always @(posedge gclk_quad) begin
        if (reset) begin
            cursor_kind        <= KIND_LIVE;
            cursor_pass        <= 13'd0;
            cursor_col         <= 8'd0;
            cursor_pad         <= 1'b0;
            cursor_row_eos     <= 1'b0;
            cursor_last_col    <= 8'd255;
            cursor_remaining   <= 8'd255;
            cursor_at_last     <= 1'b0;
            cursor_before_last <= 1'b0;
            cursor_width_legal <= 1'b0;
            cursor_first_row   <= 1'b1;
            cursor_cap         <= 1'b0;
            cursor_wait        <= 1'b1;
            cursor_last_pass   <= 13'h1fff;
            cursor_sof         <= 1'b0;
        end else begin
            cursor_kind        <= next_kind;
            cursor_pass        <= next_pass;
            cursor_col         <= next_col;
            cursor_pad         <= next_pad;
            cursor_row_eos     <= next_row_eos;
            cursor_last_col    <= next_last_col;
            cursor_remaining   <= next_remaining;
            cursor_at_last     <= next_remaining == 8'd0;
            cursor_before_last <= next_remaining == 8'd1;
            cursor_width_legal <= next_col >= 8'd15 && next_col[1:0] == 2'd3;
            cursor_first_row   <= next_first_row;
            cursor_cap         <= next_pass == 13'd4091;
            cursor_wait        <= next_wait;
            cursor_last_pass   <= next_last_pass;
            cursor_sof         <= next_sof;
        end
        cursor_flush <= next_flush;
    end

    // SLOT REGISTER
    always @(posedge gclk_quad) begin
        if (reset) begin
            slot_kind     <= KIND_IDLE;
            slot_pass     <= 13'd0;
            slot_col      <= 8'd0;
            slot_width    <= 9'd256;
            slot_last_row <= 1'b0;
            slot_sof      <= 1'b0;
        end else begin
            slot_kind     <= cursor_kind;
            slot_pass     <= cursor_pass;
            slot_col      <= cursor_col;
            slot_width    <= emit_width;
            slot_last_row <= emit_last_row;
            slot_sof      <= emit_sof;
        end
    end

    // RAW SAMPLES
    // The head quad goes out one lane a cycle, channels 0 and 1 first.
    wire [71:0] head_lane;
    reg  [71:0] raw_first;

    genvar bracket;
    generate
        for (bracket = 0; bracket < 3; bracket = bracket + 1) begin : g_bracket
            assign head_lane[24*bracket +: 24] = lane ? head_quad[48*bracket + 24 +: 24] : head_quad[48*bracket +: 24];
        end
    endgenerate

    always @(posedge gclk) begin
        raw_first <= head_lane;
        slot_raw  <= raw_first;
    end

    hdrm_normalize u_normalize (
        .clk     (gclk),
        .lane    (lane),
        .raw     (head_lane),
        .black   (cfg_black),
        .ratio_s (cfg_ratio_s),
        .ratio_l (cfg_ratio_l),
        .clip_r  (cfg_clip_r),
        .clip_l  (cfg_clip_l),
        .norm    (slot_norm),
        .clip    (slot_clip)
    );

    // CURSOR AFTER THIS EDGE
    // A live cursor that moves on within its row keeps its width, so the next
    // slot is the last of the row exactly when one column is left now.
    wire slot_end;
    wire consume;
    wire after_lane;
    wire after_fresh;
    wire after_wait;
    wire after_at_last;

    assign slot_end      = run && lane;
    assign consume       = slot_end && cursor_fresh;
    assign after_lane    = run ? !lane : lane;
    assign after_fresh   = slot_end ? next_fresh : cursor_fresh;
    assign after_wait    = slot_end ? next_wait : cursor_wait;
    assign after_at_last = slot_end ? cursor_before_last : cursor_at_last;

    // HEAD AND TAIL DROP
    // A row that reaches its width without in_eol holds its last slot until the
    // rest of the row has been dropped, so that a dropped in_eos still ends the
    // stripe on this row.
    wire blocked;
    wire drop;
    wire pop;

    assign blocked   = cursor_fresh && cursor_at_last && head_fresh && !head_end && !tail_done;
    assign drop      = blocked && buffer_any;
    assign load_head = buffer_any && after_fresh && (!head_fresh || consume) && !reset;
    assign pop       = load_head || drop;

    always @(posedge clk) begin
        if (reset) begin
            buffer_count <= 4'd0;
            write_index  <= 3'd0;
            read_index   <= 3'd0;
            head_fresh   <= 1'b0;
            tail_done    <= 1'b0;
            tail_eos     <= 1'b0;
        end else begin
            buffer_count <= buffer_count + {3'd0, accept} - {3'd0, pop};
            if (accept) begin
                write_index <= write_index + 3'd1;
            end
            if (pop) begin
                read_index <= read_index + 3'd1;
            end
            head_fresh <= load_head || (head_fresh && !consume);
            if (consume) begin
                tail_done <= 1'b0;
                tail_eos  <= 1'b0;
            end else if (drop && buffer_out_end) begin
                tail_done <= 1'b1;
                tail_eos  <= buffer_out[EOS];
            end
        end
    end

    // INPUT OPEN
    // Input closes at the edge that takes the quad that ends the stripe, so
    // that no quad of the next stripe enters while the first-row count still
    // belongs to this one. It opens again in the last drain slot, so that the
    // first quad is at the head when the stripe starts.
    wire input_open;
    wire stripe_open;
    wire closing;

    assign stripe_open = !(head_fresh && head_quad[EOS]) && !tail_eos && !(cursor_pad && cursor_row_eos);
    assign closing     = accept && arrival_stripe_end;
    assign input_open  = (cursor_kind == KIND_LIVE && stripe_open) || (cursor_kind == KIND_IDLE && cursor_col == 8'd63);

    // STALL INPUTS
    wire       after_head_fresh;
    wire       after_head_end;
    wire       after_tail_done;
    wire       after_blocked;

    assign after_head_fresh = load_head || (head_fresh && !consume);
    assign after_head_end   = load_head ? buffer_out_end : head_end;
    assign after_tail_done  = !consume && (tail_done || (drop && buffer_out_end));
    assign after_blocked    = after_at_last && !after_head_end && !after_tail_done;

    // A fresh slot of the first row waits until five more quads or the width
    // are in, counted without this edge's arrival and with its departure.
    wire first_row_hold;

    assign first_row_hold = cursor_first_row && !early_known && buffer_count < 4'd6;

    // A slot that has begun its lane-0 cycle always completes, so the quad
    // is checked only where a slot starts.
    assign input_ok   = after_lane || !after_fresh || (after_head_fresh && !after_blocked && !first_row_hold);
    assign input_room = buffer_count + {3'd0, accept} <= 4'd6 && input_open && !early_closed && !closing;

    // STRIPE SHAPE AND STATUS
    assign stripe_last_col  = cursor_last_col;
    assign stripe_last_pass = cursor_last_pass;
    assign stripe_sof       = cursor_sof;
    assign copy_request     = load_head && after_wait && buffer_out[SOF];
    assign width_error      = slot_end && found_width_error;
    assign length_error     = slot_end && found_length_error;
    assign height_error     = slot_end && found_height_error;

endmodule
