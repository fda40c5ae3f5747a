// Self-checking top-level testbench of reef_hdrm against the C model's vectors.
`timescale 1ns/1ps

module reef_hdrm_tb;

    // SIZES AND GOALS

    localparam int MAX_IN = 65536;
    localparam int MAX_OUT = 65536;
    localparam int MAX_REGS = 64;
    localparam int MAX_STRIPES = 64;
    localparam int MAX_WIDTH = 256;
    localparam int IDLE_LIMIT = 4000;        // clk cycles without any transfer
    localparam int CYCLE_LIMIT = 400000;
    localparam int STALL_BOUND = 3;
    localparam real THROUGHPUT_GOAL = 0.47;
    localparam int LONGEST_BURST = 40;       // longest planned out_ready low burst
    localparam int RING_SEARCH_LIMIT = 16;   // ring_clk cycles to find a settled edge in a lane
    localparam real RING_PERIOD_NS = 10.0;
    localparam logic [3:0] NODE_ID = 4'hA;

    localparam int READY_HIGH = 0;
    localparam int READY_LOW = 1;
    localparam int READY_TOGGLE = 2;
    localparam int READY_BURSTS = 3;
    localparam int READY_LIGHT = 4;

    localparam int VALID_HIGH = 0;
    localparam int VALID_GAPS = 1;
    localparam int VALID_THIRD = 2;          // in_valid high in every third cycle only

    localparam logic [7:0] ADDR_STATUS = 8'h20;
    localparam logic [7:0] ADDR_ID = 8'h21;

    // CLOCKS AND RESETS

    real period_ns;
    real clk_high_ns;
    real clk_low_ns;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    realtime ring_stretch_ns = 0.0;          // added once to the next low phase of ring_clk
    int ring_rises = 0;

    always @(posedge ring_clk) begin
        ring_rises <= ring_rises + 1;
    end

    // DUT PORTS

    logic         in_valid = 1'b0;
    wire          in_ready;
    logic [143:0] in_data = '0;
    logic         in_sof = 1'b0;
    logic         in_eol = 1'b0;
    logic         in_eos = 1'b0;
    wire          out_valid;
    logic         out_ready = 1'b0;
    wire  [63:0]  out_data;
    wire          out_sof;
    wire          out_eol;
    wire          out_eos;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_in_data = 8'h00;
    wire          ring_out_valid;
    wire  [7:0]   ring_out_data;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = 8'h00;
    wire  [7:0]   scan_out;

    reef_hdrm dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_data        (in_data),
        .in_sof         (in_sof),
        .in_eol         (in_eol),
        .in_eos         (in_eos),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .out_sof        (out_sof),
        .out_eol        (out_eol),
        .out_eos        (out_eos),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // RESULTS

    string test_name = "";
    int    fail_count = 0;
    int    seed = 1;

    bit finished = 1'b0;

    // Ends the run. $finish takes effect at the end of the time step, so the
    // caller is parked here to keep it from printing past the verdict.
    task automatic finish_run();
        if (finished) begin
            forever @(negedge clk);
        end
        finished = 1'b1;
        if (fail_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", fail_count, test_name);
        end
        $finish;
        forever @(negedge clk);
    endtask

    task automatic fail(input string message);
        if (finished) begin
            return;
        end
        fail_count = fail_count + 1;
        if (fail_count <= 20) begin
            $display("BENCH FAIL: %s (%0t ps)", message, $time);
        end
        if (fail_count >= 100) begin
            finish_run();
        end
    endtask

    task automatic fatal(input string message);
        fail(message);
        finish_run();
    endtask

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] x;
        x = state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    // CASE VECTORS

    logic [147:0] in_mem [MAX_IN];           // {unused, eos, eol, sof, data}
    logic [67:0]  out_mem [MAX_OUT];         // {unused, eos, eol, sof, data}
    logic [23:0]  regs_a [MAX_REGS];         // {address, value}
    logic [23:0]  regs_b [MAX_REGS];
    logic [31:0]  len_mem [4];

    string case_root = "tests/cases";
    string case_name = "";
    int in_len = 0;
    int out_len = 0;
    int regs_a_len = 0;
    int regs_b_len = 0;
    int in_stripes = 0;
    int out_stripes = 0;
    int in_first [MAX_STRIPES];
    int in_last [MAX_STRIPES];
    int out_first [MAX_STRIPES];
    int out_last [MAX_STRIPES];
    int stripe_width [MAX_STRIPES];          // first row length as sent
    bit sof_forced = 1'b0;

    task automatic load_case(input string name);
        string dir;
        int row;
        dir = {case_root, "/", name};
        case_name = name;
        for (int i = 0; i < 4; i++) begin
            len_mem[i] = '0;
        end
        $readmemh({dir, "/len.hex"}, len_mem);
        in_len = int'(len_mem[0]);
        out_len = int'(len_mem[1]);
        regs_a_len = int'(len_mem[2]);
        regs_b_len = int'(len_mem[3]);
        if (in_len <= 0 || in_len > MAX_IN || out_len <= 0 || out_len > MAX_OUT) begin
            fatal($sformatf("case %s: bad or missing len.hex (in %0d, out %0d)", name, in_len, out_len));
        end
        if (regs_a_len <= 0 || regs_a_len > MAX_REGS || regs_b_len < 0 || regs_b_len > MAX_REGS) begin
            fatal($sformatf("case %s: bad register counts %0d, %0d", name, regs_a_len, regs_b_len));
        end
        // bit 147 and bit 67 are never set by a file, so a short file leaves them set
        for (int i = 0; i < in_len; i++) begin
            in_mem[i][147] = 1'b1;
        end
        for (int i = 0; i < out_len; i++) begin
            out_mem[i][67] = 1'b1;
        end
        $readmemh({dir, "/in.hex"}, in_mem, 0, in_len - 1);
        $readmemh({dir, "/out.hex"}, out_mem, 0, out_len - 1);
        if (in_mem[in_len - 1][147] !== 1'b0 || out_mem[out_len - 1][67] !== 1'b0) begin
            fatal($sformatf("case %s: in.hex or out.hex shorter than len.hex says", name));
        end
        $readmemh({dir, "/regs.hex"}, regs_a, 0, regs_a_len - 1);
        if (regs_b_len > 0) begin
            $readmemh({dir, "/regs_b.hex"}, regs_b, 0, regs_b_len - 1);
        end

        // The copy of a commit needs a stripe that starts with in_sof, so the
        // first quad always carries it, and the first output quad then carries out_sof.
        sof_forced = 1'b0;
        if (!in_mem[0][144]) begin
            in_mem[0][144] = 1'b1;
            out_mem[0][64] = 1'b1;
            sof_forced = 1'b1;
        end

        // stripe bounds
        in_stripes = 0;
        row = 0;
        in_first[0] = 0;
        stripe_width[0] = 0;
        for (int i = 0; i < in_len; i++) begin
            if (row == 0 && stripe_width[in_stripes] == 0 && (in_mem[i][145] || in_mem[i][146])) begin
                stripe_width[in_stripes] = i - in_first[in_stripes] + 1;
            end
            if (in_mem[i][145]) begin
                row = row + 1;
            end
            if (in_mem[i][146] || i == in_len - 1) begin
                if (in_stripes >= MAX_STRIPES - 1) begin
                    fatal($sformatf("case %s: too many stripes", name));
                end
                in_last[in_stripes] = i;
                in_stripes = in_stripes + 1;
                in_first[in_stripes] = i + 1;
                stripe_width[in_stripes] = 0;
                row = 0;
            end
        end
        out_stripes = 0;
        out_first[0] = 0;
        for (int i = 0; i < out_len; i++) begin
            if (out_mem[i][66] || i == out_len - 1) begin
                out_last[out_stripes] = i;
                out_stripes = out_stripes + 1;
                out_first[out_stripes] = i + 1;
            end
        end
        if (in_stripes != out_stripes) begin
            fatal($sformatf("case %s: %0d input stripes but %0d output stripes", name, in_stripes, out_stripes));
        end
        $display("case %s: %0d input quads, %0d output quads, %0d stripes, width %0d", name, in_len, out_len,
                 in_stripes, stripe_width[0]);
        if (sof_forced) begin
            $display("case %s: in_sof added on the first quad", name);
        end
    endtask

    // TALL STRIPE
    // A stripe of tall_rows rows can go ahead of the loaded case, too long for
    // a case file. Its rows repeat the first 16 rows of the case, its last row
    // has tall_last quads and it carries no in_eos. Only the markers of
    // its output are compared, because the C model has no vectors for it.
    int tall_rows = 0;
    int tall_last = 0;
    int tall_in = 0;                         // input quads ahead of the case
    int tall_out = 0;                        // output quads ahead of the case

    task automatic set_tall(input int rows, input int last);
        tall_rows = rows;
        tall_last = last;
        tall_in = rows > 0 ? (rows - 1) * stripe_width[0] + last : 0;
        tall_out = rows * stripe_width[0];
    endtask

    function automatic logic [146:0] source_quad(input int index);
        int width;
        int row;
        int column;
        int length;
        if (index >= tall_in) begin
            return in_mem[index - tall_in][146:0];
        end
        width = stripe_width[0];
        row = index / width;
        if (row > tall_rows - 1) begin
            row = tall_rows - 1;
        end
        column = index - row * width;
        length = row == tall_rows - 1 ? tall_last : width;
        if (column > width - 1) begin
            return {1'b0, column == length - 1, 1'b0, in_mem[(row % 16) * width + width - 1][143:0]};
        end
        return {1'b0, column == length - 1, index == 0, in_mem[(row % 16) * width + column][143:0]};
    endfunction

    function automatic logic [66:0] expected_quad(input int index);
        int width;
        if (index >= tall_out) begin
            return out_mem[index - tall_out][66:0];
        end
        width = stripe_width[0];
        return {index == tall_out - 1, index % width == width - 1, index == 0, 64'h0};
    endfunction

    // CYCLE COUNT AND RESET WINDOWS

    int  cycle = 0;
    bit  clk_checks_on = 1'b0;               // after the power-on reset has acted
    bit  rst_low_seen = 1'b0;
    int  rst_low_edges = 0;                  // edges with rst_n low so far, counted up to 2
    int  rst_after = 0;
    bit  compute_in_reset = 1'b1;            // from the third edge with rst_n low to the fourth edge after it rises

    int  reset_in_offers = 0;                // edges in a compute reset with in_valid high
    int  reset_out_offers = 0;               // and with out_ready high
    realtime clk_fall_at = 0.0;

    always @(negedge clk) begin
        clk_fall_at = $realtime;
    end

    // The port handshake registers take the compute reset one edge before the
    // logic behind them, so in_ready and out_valid can still be high at the
    // first two edges with rst_n low and must be low from the third.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (clk_checks_on && rst_low_seen) begin
            reset_in_offers <= reset_in_offers + int'(in_valid);
            reset_out_offers <= reset_out_offers + int'(out_ready);
        end
        if (!rst_n) begin
            if (rst_low_edges >= 2 && clk_checks_on) begin
                if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
                    fail($sformatf("in_ready %b or out_valid %b not low during compute reset", in_ready, out_valid));
                end
            end
            rst_low_seen <= 1'b1;
            rst_after <= 0;
            if (rst_low_edges < 2) begin
                rst_low_edges <= rst_low_edges + 1;
            end
            if (rst_low_edges >= 1) begin
                compute_in_reset <= 1'b1;
            end
        end else begin
            rst_low_edges <= 0;
            if (rst_low_seen) begin
                if (clk_checks_on) begin
                    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
                        fail($sformatf("in_ready %b or out_valid %b not low %0d edges after rst_n rose", in_ready,
                                       out_valid, rst_after + 1));
                    end
                end
                rst_after <= rst_after + 1;
                if (rst_after == 3) begin
                    rst_low_seen <= 1'b0;
                    compute_in_reset <= 1'b0;
                    clk_checks_on <= 1'b1;
                end
            end
        end
        if (clk_checks_on && rst_n && !rst_low_seen) begin
            if ($isunknown(in_ready) || $isunknown(out_valid)) begin
                fail("in_ready or out_valid unknown");
            end else if (out_valid && $isunknown({out_eos, out_eol, out_sof, out_data})) begin
                fail("out_data or markers unknown while out_valid");
            end
        end
        if (cycle > CYCLE_LIMIT) begin
            fatal("watchdog: cycle limit reached");
        end
    end

    // A restart that a test asks for while rst_n is low waits for the third
    // edge with rst_n low. Quads that cross the ports at the two edges before
    // it belong to the stream that was running and are counted and checked there.
    function automatic bit restart_held();
        return rst_n === 1'b0 && rst_low_edges < 2;
    endfunction

    // SOURCE

    int src_epoch = 0;                       // main flow: bump to restart at src_first
    int src_first = 0;
    int src_limit = 0;                       // quads from src_limit on are held back
    int valid_mode = VALID_HIGH;
    int src_seen_epoch = 0;
    int src_idx = 0;
    int in_count = 0;
    int src_col = 0;                         // quads taken in the current row
    int take_cycle = 0;                      // cycle of the last input transfer
    int take_gap = 0;                        // cycles between the last two input transfers
    int valid_phase = 0;                     // cycles since the source was restarted
    int src_stripe = 0;
    int first_in_cycle [MAX_STRIPES];
    logic [31:0] src_rng = 32'h1234_5678;

    always @(posedge clk) begin
        int next_idx;
        int phase;
        logic [31:0] rng;
        next_idx = src_idx;
        rng = xorshift(src_rng);
        phase = valid_phase + 1;
        if (in_valid && in_ready === 1'b1) begin
            if (src_idx - tall_in == in_first[src_stripe]) begin
                first_in_cycle[src_stripe] <= cycle;
            end
            if (in_eol || in_eos) begin
                src_col <= 0;
            end else begin
                src_col <= src_col + 1;
            end
            if (in_eos && src_stripe < MAX_STRIPES - 1) begin
                src_stripe <= src_stripe + 1;
            end
            in_count <= in_count + 1;
            take_gap <= cycle - take_cycle;
            take_cycle <= cycle;
            next_idx = src_idx + 1;
        end
        if (src_epoch != src_seen_epoch && !restart_held()) begin
            src_seen_epoch <= src_epoch;
            phase = 0;
            next_idx = src_first;
            src_col <= 0;
            src_stripe <= 0;
            for (int s = 0; s < in_stripes; s++) begin
                if (in_first[s] <= src_first) begin
                    src_stripe <= s;
                end
            end
        end
        src_idx <= next_idx;
        src_rng <= rng;
        valid_phase <= phase;
        if (next_idx < src_limit && (valid_mode == VALID_HIGH || valid_mode == VALID_GAPS && rng[3:0] > 4'd3
                                     || valid_mode == VALID_THIRD && phase % 3 == 0)) begin
            in_valid <= 1'b1;
            {in_eos, in_eol, in_sof, in_data} <= source_quad(next_idx);
        end else begin
            // the interface lets the source drive anything while in_valid is low
            in_valid <= 1'b0;
            in_data <= {rng, ~rng, rng, ~rng, rng[15:0]};
            {in_eos, in_eol, in_sof} <= rng[30:28];
        end
    end

    // LANE CYCLES

    // The lane register cannot be seen at the ports, so the bench infers the
    // lane of every cycle. out_valid rises only after an edge that delivered a
    // quad into an empty output register, and only the edge that ends a lane-1
    // cycle delivers, so the cycle after that edge is in lane 0. From there the
    // lane flips at every edge that follows an edge with out_ready high (the run
    // register), as long as the front end has its quad. A slot without its quad
    // would throw the count off, so each fall and rise of out_ready waits for the
    // next rise of out_valid to confirm the count and is dropped otherwise.
    // The high and low runs of out_ready have random lengths, so falls and
    // rises land in both lane cycles.
    localparam int MAX_PENDING = 4096;

    bit lane_known = 1'b0;
    bit lane_now = 1'b0;                     // lane of the cycle after the last edge
    int lane_age = 0;                        // edges since the last rise of out_valid
    bit ready_last = 1'b0;
    bit valid_last = 1'b0;
    int column_last = 0;
    bit fall_hit [2][MAX_WIDTH];             // by lane and input column
    bit rise_hit [2][MAX_WIDTH];
    int fall_count [2];
    int rise_count [2];
    int lane_confirmed = 0;
    int lane_dropped = 0;
    int anchors_agreed = 0;
    int anchors_contradicted = 0;
    int pending_count = 0;
    bit pending_rise [MAX_PENDING];
    bit pending_lane [MAX_PENDING];
    int pending_column [MAX_PENDING];

    task automatic clear_lane_hits();
        for (int i = 0; i < MAX_WIDTH; i++) begin
            fall_hit[0][i] = 1'b0;
            fall_hit[1][i] = 1'b0;
            rise_hit[0][i] = 1'b0;
            rise_hit[1][i] = 1'b0;
        end
        fall_count[0] = 0;
        fall_count[1] = 0;
        rise_count[0] = 0;
        rise_count[1] = 0;
    endtask

    function automatic bit lanes_hit(input int column);
        return fall_hit[0][column] && fall_hit[1][column] && rise_hit[0][column] && rise_hit[1][column];
    endfunction

    // The bins are written with nonblocking assignments because the sink reads
    // them at the same edge.
    always @(posedge clk) begin
        bit lane;
        bit known;
        int count;
        int falls [2];
        int rises [2];
        count = pending_count;
        falls = '{0, 0};
        rises = '{0, 0};
        if (!rst_n || compute_in_reset || !clk_checks_on) begin
            known = 1'b0;
            lane = 1'b0;
            lane_dropped <= lane_dropped + count;
            count = 0;
        end else begin
            known = lane_known;
            lane = lane_now;
            if (!valid_last && out_valid === 1'b1) begin
                if (known) begin
                    anchors_agreed <= anchors_agreed + int'(lane == 1'b0);
                    anchors_contradicted <= anchors_contradicted + int'(lane == 1'b1);
                end
                if (known && lane == 1'b0) begin
                    for (int i = 0; i < count; i++) begin
                        if (pending_rise[i]) begin
                            rise_hit[pending_lane[i]][pending_column[i]] <= 1'b1;
                            rises[pending_lane[i]] = rises[pending_lane[i]] + 1;
                        end else begin
                            fall_hit[pending_lane[i]][pending_column[i]] <= 1'b1;
                            falls[pending_lane[i]] = falls[pending_lane[i]] + 1;
                        end
                    end
                    fall_count[0] <= fall_count[0] + falls[0];
                    fall_count[1] <= fall_count[1] + falls[1];
                    rise_count[0] <= rise_count[0] + rises[0];
                    rise_count[1] <= rise_count[1] + rises[1];
                    lane_confirmed <= lane_confirmed + count;
                end else begin
                    lane_dropped <= lane_dropped + count;
                end
                count = 0;
                known = 1'b1;
                lane = 1'b0;
                lane_age <= 0;
            end else begin
                lane_age <= lane_age + 1;
            end
            lane = lane ^ ready_last;

            // a fall holds the lane of the cycle after it, and a rise resumes in it
            if (known && ready_last != out_ready && count < MAX_PENDING) begin
                pending_rise[count] = out_ready;
                pending_lane[count] = lane;
                pending_column[count] = column_last % MAX_WIDTH;
                count = count + 1;
            end
        end
        lane_known <= known;
        lane_now <= lane;
        pending_count <= count;
        ready_last <= out_ready;
        valid_last <= out_valid === 1'b1;
        column_last <= src_col;
    end

    // SINK

    int ready_mode = READY_HIGH;
    int sink_epoch = 0;                      // main flow: bump to restart at sink_first
    int sink_first = 0;
    int sink_end = 0;
    bit probe_mode = 1'b0;                   // count mismatches instead of failing
    int sink_seen_epoch = 0;
    int sink_idx = 0;
    int out_count = 0;
    int probe_misses = 0;
    int data_misses = 0;
    int misses_shown = 8;                    // +show_misses=N
    int out_row = 0;                         // position of the expected quad in its stripe
    int out_column = 0;
    int misses_reported = 0;
    int sink_stripe = 0;
    int first_out_cycle [MAX_STRIPES];
    int last_out_cycle [MAX_STRIPES];
    logic [31:0] sink_rng = 32'h8765_4321;
    int burst_state = 0;
    int burst_count = 0;
    int seek_count = 0;
    int ready_wait = 0;
    bit phase_hit [MAX_WIDTH];
    bit seek_late [MAX_WIDTH];
    int input_gap = 0;                       // edges since the last input transfer
    int phase_width = 16;
    bit hold_seen = 1'b0;
    logic [66:0] hold_word = '0;
    int ready_drop_after = -1;               // out_ready low for one cycle after this input quad

    function automatic int burst_length(input logic [31:0] r);
        case (r[2:0])
            3'd0: return 1;
            3'd1: return 2;
            3'd2: return 3;
            3'd3: return 4;
            3'd4: return 6;
            3'd5: return 11;
            3'd6: return 23;
            default: return LONGEST_BURST;
        endcase
    endfunction

    always @(posedge clk) begin
        int next_idx;
        bit next_ready;
        int column;
        int index;
        logic [31:0] rng;
        logic [66:0] got;
        logic [66:0] expected;
        logic [66:0] compared;
        next_idx = sink_idx;
        rng = xorshift(sink_rng);
        input_gap = in_valid && in_ready === 1'b1 ? 0 : input_gap + 1;

        // scoreboard
        if (out_valid === 1'b1 && out_ready && !compute_in_reset) begin
            got = {out_eos, out_eol, out_sof, out_data};
            if (sink_idx >= sink_end) begin
                fail($sformatf("case %s: output quad %h after the last expected one", case_name, got));
            end else begin
                index = sink_idx - tall_out;
                expected = expected_quad(sink_idx);
                compared = index < 0 ? {3'b111, 64'h0} : '1;
                if ((got & compared) !== (expected & compared)) begin
                    if (probe_mode) begin
                        probe_misses <= probe_misses + 1;
                    end else begin
                        if (data_misses < misses_shown) begin
                            $display("BENCH FAIL: case %s: output quad %0d (stripe %0d, row %0d, column %0d) is %h, expected %h",
                                     case_name, sink_idx, sink_stripe, out_row, out_column, got, expected);
                        end
                        data_misses <= data_misses + 1;
                    end
                end
                if (index == out_first[sink_stripe]) begin
                    first_out_cycle[sink_stripe] <= cycle;
                end
                if (expected[65]) begin
                    out_row <= out_row + 1;
                    out_column <= 0;
                end else begin
                    out_column <= out_column + 1;
                end
                if (expected[66]) begin
                    out_row <= 0;
                end
                if (index == out_last[sink_stripe]) begin
                    last_out_cycle[sink_stripe] <= cycle;
                    if (sink_stripe < MAX_STRIPES - 1) begin
                        sink_stripe <= sink_stripe + 1;
                    end
                end
            end
            out_count <= out_count + 1;
            next_idx = sink_idx + 1;
        end

        // out_valid and the quad stay put until taken
        if (hold_seen && !compute_in_reset && rst_n) begin
            if (out_valid !== 1'b1 || {out_eos, out_eol, out_sof, out_data} !== hold_word) begin
                fail("out_valid or out_data changed before the transfer");
            end
        end
        hold_seen <= out_valid === 1'b1 && !out_ready && !compute_in_reset && rst_n;
        hold_word <= {out_eos, out_eol, out_sof, out_data};

        if (sink_epoch != sink_seen_epoch && !restart_held()) begin
            sink_seen_epoch <= sink_epoch;
            next_idx = sink_first;
            probe_misses <= 0;
            sink_stripe <= 0;
            out_row <= 0;
            out_column <= 0;
            for (int s = 0; s < out_stripes; s++) begin
                if (out_first[s] <= sink_first) begin
                    sink_stripe <= s;
                end
            end
        end
        sink_idx <= next_idx;

        // out_ready follows its own pattern and never looks at out_valid
        case (ready_mode)
            READY_LOW: begin
                next_ready = 1'b0;
            end
            READY_TOGGLE: begin
                next_ready = !out_ready;
            end
            READY_LIGHT: begin
                next_ready = rng[4:0] != 5'd0;
            end
            READY_BURSTS: begin
                next_ready = 1'b1;
                if (burst_state == 2) begin
                    if (burst_count <= 1) begin
                        burst_state <= 0;
                        burst_count <= 1 + int'(rng[6:4]);
                    end else begin
                        next_ready = 1'b0;
                        burst_count <= burst_count - 1;
                    end
                end else if (burst_state == 0) begin
                    if (burst_count <= 1) begin
                        burst_state <= 1;
                        seek_count <= 0;
                    end else begin
                        burst_count <= burst_count - 1;
                    end
                end else begin
                    // Start the next stall at a row phase that lacks a stall or a
                    // lane, else at random. Input transfers come once a slot, so
                    // alternating the edge after the last one moves the fall from
                    // one lane cycle to the other.
                    seek_count <= seek_count + 1;
                    column = src_col % MAX_WIDTH;
                    if (!phase_hit[column] || !lanes_hit(column) && input_gap == int'(seek_late[column])
                        || seek_count > 2 * phase_width || rng[9:7] == 3'd0) begin
                        next_ready = 1'b0;
                        phase_hit[column] <= 1'b1;
                        seek_late[column] <= !seek_late[column];
                        burst_state <= 2;
                        burst_count <= burst_length(rng);
                    end
                end
            end
            default: begin
                next_ready = 1'b1;
            end
        endcase
        if (in_valid && in_ready === 1'b1 && src_idx == ready_drop_after) begin
            next_ready = 1'b0;
        end
        out_ready <= next_ready;
        sink_rng <= rng;

        // A sink that waits for out_valid before raising out_ready deadlocks the
        // block, because the first output row needs eight input rows.
        if (!out_valid && !out_ready && ready_mode != READY_LOW) begin
            ready_wait <= ready_wait + 1;
        end else begin
            ready_wait <= 0;
        end
        sink_never_waits: assert (ready_wait <= LONGEST_BURST + 1)
            else $error("sink held out_ready low waiting for out_valid");
    end

    // STALL BOUND

    bit ready_seen_high = 1'b0;
    bit stall_open = 1'b0;
    int stall_edges = 0;
    int stall_max = -1;
    int stall_samples = 0;

    always @(posedge clk) begin
        if (!clk_checks_on || compute_in_reset || !rst_n) begin
            stall_open <= 1'b0;
            ready_seen_high <= 1'b0;
        end else if (out_ready) begin
            stall_open <= 1'b0;
            ready_seen_high <= 1'b1;
        end else if (ready_seen_high || stall_open) begin
            // Edge 0 is the first one that sees out_ready low. Edges 0 to 2 may
            // still take a quad, and in_ready must be low by edge 3.
            int edges;
            edges = ready_seen_high ? 0 : stall_edges;
            ready_seen_high <= 1'b0;
            if (in_ready !== 1'b1) begin
                stall_open <= 1'b0;
                stall_samples <= stall_samples + 1;
                if (edges > stall_max) begin
                    stall_max <= edges;
                end
            end else if (edges >= STALL_BOUND) begin
                stall_open <= 1'b0;
                stall_samples <= stall_samples + 1;
                stall_max <= edges + 1;
                fail($sformatf("in_ready still high %0d edges after out_ready was seen low", edges + 1));
            end else begin
                stall_open <= 1'b1;
                stall_edges <= edges + 1;
            end
        end
    end

    // STRIPE ORDER
    // The first quad of a stripe may only be taken after the flush and drain of
    // the stripe before, so no input transfer may come between the quad that
    // ends a stripe and that stripe's out_eos quad. The check runs where
    // order_checks is set.
    bit order_checks = 1'b0;
    bit stripe_closed = 1'b0;
    int closed_by = 0;                       // source index of the quad that ended the stripe

    always @(posedge clk) begin
        bit closed;
        closed = stripe_closed;
        if (!rst_n || compute_in_reset) begin
            closed = 1'b0;
        end else begin
            if (in_valid && in_ready === 1'b1 && order_checks && closed) begin
                fail($sformatf("case %s: input quad %0d taken before the out_eos quad of the stripe that quad %0d ended",
                               case_name, src_idx, closed_by));
            end
            if (out_valid === 1'b1 && out_ready && out_eos) begin
                closed = 1'b0;
            end
            if (in_valid && in_ready === 1'b1 && (in_eos || tall_in > 0 && src_idx == tall_in - 1)) begin
                closed = 1'b1;
                closed_by <= src_idx;
            end
        end
        stripe_closed <= closed;
    end

    // WATCHDOG

    int activity = 0;
    int last_activity = 0;
    int quiet_cycles = 0;
    int ring_sent = 0;

    always @(posedge clk) begin
        activity <= in_count + out_count + ring_sent;
        if (activity != last_activity) begin
            last_activity <= activity;
            quiet_cycles <= 0;
        end else begin
            quiet_cycles <= quiet_cycles + 1;
            if (quiet_cycles > IDLE_LIMIT) begin
                fatal($sformatf("watchdog: no transfer for %0d cycles (case %s, %0d of %0d quads in, %0d of %0d out)",
                                IDLE_LIMIT, case_name, src_idx, src_limit, sink_idx, sink_end));
            end
        end
    end

    // RING MONITOR

    bit ring_checks_on = 1'b0;
    int ring_rst_edges = 0;
    bit ring_armed = 1'b0;
    int ring_pos = 0;
    logic [7:0] ring_header = 8'h00;
    bit ring_exp_valid = 1'b0;
    logic [7:0] ring_exp_data = 8'h00;
    bit ring_exp_read = 1'b0;                // bytes 2 and 3 of a read addressed to this node
    int fwd_count = 0;
    int fwd_pos = 0;
    int fwd_len = 0;
    logic [7:0] fwd_bytes [8];
    logic [7:0] fwd_last [8];

    always @(posedge ring_clk) begin
        bit in_reset;

        // The node is in reset from the first edge with ring_rst_n low to the
        // second edge after it rises, and acts normally from the third.
        if (!ring_rst_n) begin
            in_reset = 1'b1;
            ring_rst_edges <= 0;
        end else if (ring_rst_edges < 2) begin
            in_reset = 1'b1;
            ring_rst_edges <= ring_rst_edges + 1;
            if (ring_rst_edges == 1) begin
                ring_checks_on <= 1'b1;
            end
        end else begin
            in_reset = 1'b0;
        end

        // forwarding
        if (ring_checks_on) begin
            if (ring_out_valid !== ring_exp_valid) begin
                fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, ring_exp_valid));
            end else if (ring_exp_valid && !ring_exp_read && ring_out_data !== ring_exp_data) begin
                fail($sformatf("ring byte forwarded as %h, expected %h", ring_out_data, ring_exp_data));
            end else if (ring_exp_valid && $isunknown(ring_out_data)) begin
                fail("ring_out_data unknown");
            end
        end
        if (ring_out_valid === 1'b1) begin
            if (fwd_pos < 8) begin
                fwd_bytes[fwd_pos] = ring_out_data;
            end
            fwd_pos <= fwd_pos + 1;
        end else if (fwd_pos > 0) begin
            fwd_last <= fwd_bytes;
            fwd_len <= fwd_pos;
            fwd_pos <= 0;
            fwd_count <= fwd_count + 1;
        end

        // expectation for the next edge
        if (in_reset) begin
            ring_armed <= 1'b0;
            ring_pos <= 0;
            ring_exp_valid <= 1'b0;
        end else if (!ring_armed) begin
            // after a reset the node waits for one idle cycle, so a cut packet is dropped
            ring_exp_valid <= 1'b0;
            ring_pos <= 0;
            if (!ring_in_valid) begin
                ring_armed <= 1'b1;
            end
        end else if (ring_in_valid) begin
            ring_exp_valid <= 1'b1;
            ring_exp_data <= ring_in_data;
            if (ring_pos == 0) begin
                ring_header <= ring_in_data;
            end
            ring_exp_read <= (ring_pos == 2 || ring_pos == 3) && ring_header == {NODE_ID, 4'b0001};
            ring_pos <= ring_pos + 1;
        end else begin
            ring_exp_valid <= 1'b0;
            ring_exp_read <= 1'b0;
            ring_pos <= 0;
        end
    end

    // RING DRIVER

    logic [7:0] ring_bytes [16];
    logic       ring_resets [16];
    logic [15:0] ring_model [256];           // expected ring-side set
    bit model_pending = 1'b0;

    function automatic logic [15:0] reg_mask(input logic [7:0] address);
        if (address <= 8'h0B) begin
            return 16'h0FFF;
        end
        case (address)
            8'h10, 8'h11, 8'h14, 8'h15, 8'h16, 8'h17, 8'h1A, 8'h1C: return 16'hFFFF;
            8'h12, 8'h13: return 16'h0FFF;
            8'h18, 8'h19, 8'h1B, 8'h1D: return 16'h000F;
            8'h1E: return 16'h0007;
            default: return 16'h0000;
        endcase
    endfunction

    // Ring inputs change at the falling edge of ring_clk, half a cycle from the
    // edge that samples them.
    task automatic ring_packet(input int count);
        for (int i = 0; i < count; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = ring_bytes[i];
            ring_sent = ring_sent + 1;
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
    endtask

    // Drives ring_steps (bit 8 marks an idle step) and ring_resets, one step an edge.
    logic [8:0] ring_steps [16];
    task automatic ring_sequence(input int count);
        for (int i = 0; i < count; i++) begin
            @(negedge ring_clk);
            ring_in_valid = !ring_steps[i][8];
            ring_in_data = ring_steps[i][7:0];
            ring_rst_n = ring_resets[i];
            ring_sent = ring_sent + 1;
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
        ring_bytes[0] = {NODE_ID, 4'b0000};
        ring_bytes[1] = address;
        ring_bytes[2] = value[7:0];
        ring_bytes[3] = value[15:8];
        ring_packet(4);
        if (!model_pending && reg_mask(address) != 16'h0000) begin
            ring_model[address] = value & reg_mask(address);
        end
    endtask

    task automatic ring_commit();
        ring_bytes[0] = {NODE_ID, 4'b0010};
        ring_bytes[1] = 8'h5A;
        ring_bytes[2] = 8'hC3;
        ring_bytes[3] = 8'h3C;
        ring_packet(4);
        model_pending = 1'b1;
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
        int forwarded;
        int waited;
        // let the previous packet leave the node first, so the count below is this read's
        @(negedge ring_clk);
        while (fwd_pos != 0 || ring_out_valid) begin
            @(negedge ring_clk);
        end
        forwarded = fwd_count;
        ring_bytes[0] = {NODE_ID, 4'b0001};
        ring_bytes[1] = address;
        ring_bytes[2] = 8'h00;
        ring_bytes[3] = 8'h00;
        ring_packet(4);
        waited = 0;
        while (fwd_count == forwarded && waited < 4) begin
            @(negedge ring_clk);
            waited = waited + 1;
        end
        if (fwd_count == forwarded || fwd_len != 4 || fwd_last[0] != {NODE_ID, 4'b0001} || fwd_last[1] != address) begin
            fail($sformatf("read of register %h was not forwarded as four bytes", address));
            value = 16'hxxxx;
        end else begin
            value = {fwd_last[3], fwd_last[2]};
        end
    endtask

    task automatic check_reg(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask,
                             input string what);
        logic [15:0] value;
        ring_read(address, value);
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected,
                           mask));
        end
    endtask

    task automatic check_model(input logic [7:0] address, input string what);
        check_reg(address, ring_model[address], 16'hFFFF, what);
    endtask

    task automatic program_set(input bit second);
        int count;
        logic [23:0] entry;
        count = second ? regs_b_len : regs_a_len;
        for (int i = 0; i < count; i++) begin
            entry = second ? regs_b[i] : regs_a[i];
            ring_write(entry[23:16], entry[15:0]);
        end
    endtask

    // Writes only the registers whose model value differs from the chosen set.
    task automatic program_changes(input bit second);
        int count;
        logic [23:0] entry;
        count = second ? regs_b_len : regs_a_len;
        for (int i = 0; i < count; i++) begin
            entry = second ? regs_b[i] : regs_a[i];
            if (ring_model[entry[23:16]] !== (entry[15:0] & reg_mask(entry[23:16]))) begin
                ring_write(entry[23:16], entry[15:0]);
            end
        end
    endtask

    task automatic wait_commit_done(input string what);
        logic [15:0] value;
        int tries;
        tries = 0;
        value = 16'h0001;
        while (value[0] === 1'b1 && tries < 40) begin
            ring_read(ADDR_STATUS, value);
            tries = tries + 1;
        end
        if (value[0] !== 1'b0) begin
            fail($sformatf("%s: commit_pending still set after %0d status reads", what, tries));
        end
        model_pending = 1'b0;
    endtask

    task automatic commit_and_check(input string what);
        ring_commit();
        check_reg(ADDR_STATUS, 16'h0001, 16'h0001, {what, ": commit_pending after commit"});
    endtask

    // PIXEL FLOW CONTROL

    task automatic tick(input int count = 1);
        repeat (count) @(negedge clk);
    endtask

    task automatic start_stream(input int in_from, input int in_to, input int out_from, input int out_to);
        src_first = in_from;
        src_limit = in_to;
        src_epoch = src_epoch + 1;
        sink_first = out_from;
        sink_end = out_to;
        sink_epoch = sink_epoch + 1;
        tick(2);
    endtask

    task automatic stop_source();
        src_first = 0;
        src_limit = 0;
        src_epoch = src_epoch + 1;
    endtask

    task automatic wait_outputs(input int target);
        while (sink_idx < target) begin
            tick();
        end
    endtask

    task automatic wait_inputs(input int target);
        while (src_idx < target) begin
            tick();
        end
    endtask

    task automatic finish_stream(input string what);
        wait_outputs(sink_end);
        tick(8);
        if (data_misses > misses_reported) begin
            fail($sformatf("%s: %0d of %0d output quads differ from out.hex", what, data_misses - misses_reported,
                           sink_end - sink_first));
            misses_reported = data_misses;
        end
        if (src_idx != src_limit) begin
            fail($sformatf("%s: %0d input quads taken, %0d sent", what, src_idx - src_first, src_limit - src_first));
        end
        if (sink_idx != sink_end) begin
            fail($sformatf("%s: %0d output quads, %0d expected", what, sink_idx - sink_first, sink_end - sink_first));
        end
    endtask

    // Well-formed case from its own settings, with the status checked afterwards.
    task automatic run_case(input string name, input int ready, input int valid);
        load_case(name);
        if (model_pending) begin
            wait_commit_done({name, ": earlier commit"});
        end
        program_set(1'b0);
        commit_and_check(name);
        ready_mode = ready;
        valid_mode = valid;
        start_stream(0, in_len, 0, out_len);
        finish_stream(name);
        wait_commit_done(name);
        check_reg(ADDR_STATUS, 16'h0000, 16'h0077, {name, ": status after the case"});
    endtask

    task automatic compute_reset(input int low_cycles);
        tick();
        rst_n = 1'b0;
        tick(low_cycles);
        rst_n = 1'b1;
    endtask

    // Waits for the falling edge of clk in a cycle of the given lane.
    task automatic wait_lane(input bit lane);
        int waited;
        waited = 0;
        tick();
        while (!lane_known || lane_now != lane) begin
            tick();
            waited = waited + 1;
            if (waited > IDLE_LIMIT) begin
                fatal($sformatf("no clk cycle of lane %0d found", lane));
            end
        end
    endtask

    // The low half of a clk cycle, clear of both edges, where the lane of the cycle is settled.
    function automatic bit clk_settled();
        return clk === 1'b0 && $realtime > clk_fall_at + 0.05 && $realtime < clk_fall_at + clk_low_ns - 0.05;
    endfunction

    // Stretch of one ring_clk low phase that moves the next falling edge on by a
    // quarter of a clk cycle against the two-cycle lane pattern. Above a period
    // of 400 ps the settled low half of a cycle is wider than that step, so no
    // lane is jumped over.
    function automatic real ring_stretch();
        real period;
        real window;
        real drift;
        real stretch;
        period = clk_high_ns + clk_low_ns;
        window = 2.0 * period;
        drift = RING_PERIOD_NS;
        while (drift >= window) begin
            drift = drift - window;
        end
        stretch = period / 4.0 - drift;
        if (stretch < 0.0) begin
            stretch = stretch + window;
        end
        return real'(int'(stretch * 1000.0)) / 1000.0;
    endfunction

    function automatic real stripe_rate(input int stripe);
        int span;
        span = last_out_cycle[stripe] - first_out_cycle[stripe] + 1;
        return real'(out_last[stripe] - out_first[stripe] + 1) / real'(span);
    endfunction

    function automatic real whole_stripe_rate(input int stripe);
        int span;
        span = last_out_cycle[stripe] - first_in_cycle[stripe] + 1;
        return real'(out_last[stripe] - out_first[stripe] + 1) / real'(span);
    endfunction

    // Prints the lowest figures over the stripes, named throughput and
    // stripe_throughput with the suffix.
    task automatic check_throughput(input string label, input string suffix, input bit whole_figure);
        real rate;
        real whole;
        for (int s = 0; s < out_stripes; s++) begin
            rate = stripe_rate(s);
            whole = whole_stripe_rate(s);
            $display("%s stripe %0d: throughput %0.4f, whole stripe %0.4f", label, s, rate, whole);
            if (rate < THROUGHPUT_GOAL) begin
                fail($sformatf("%s stripe %0d: throughput %0.4f below %0.2f", label, s, rate, THROUGHPUT_GOAL));
            end
        end
        rate = stripe_rate(0);
        whole = whole_stripe_rate(0);
        for (int s = 1; s < out_stripes; s++) begin
            if (stripe_rate(s) < rate) begin
                rate = stripe_rate(s);
            end
            if (whole_stripe_rate(s) < whole) begin
                whole = whole_stripe_rate(s);
            end
        end
        $display("FIGURE throughput%s %0.4f", suffix, rate);
        if (whole_figure) begin
            $display("FIGURE stripe_throughput%s %0.4f", suffix, whole);
        end
    endtask

    task automatic report_stalls();
        if (stall_samples == 0) begin
            fail("no stall reached in_ready low, so the stall bound was not measured");
        end else begin
            $display("stall bound measured on %0d stalls", stall_samples);
            $display("FIGURE stall_cycles %0d", stall_max);
        end
    endtask

    task automatic report_lanes(input string what);
        $display("%s: out_ready fell %0d times in lane 0 and %0d in lane 1, rose %0d and %0d times", what,
                 fall_count[0], fall_count[1], rise_count[0], rise_count[1]);
        for (int lane = 0; lane < 2; lane++) begin
            if (fall_count[lane] == 0) begin
                fail($sformatf("%s: out_ready never fell in a lane-%0d cycle", what, lane));
            end
            if (rise_count[lane] == 0) begin
                fail($sformatf("%s: out_ready never rose in a lane-%0d cycle", what, lane));
            end
        end
    endtask

    task automatic report_lane_counts();
        $display("lane count confirmed at %0d rises of out_valid and contradicted at %0d", anchors_agreed,
                 anchors_contradicted);
        $display("lanes of %0d falls and rises confirmed, %0d dropped", lane_confirmed, lane_dropped);
    endtask

    task automatic check_lane_phases(input string what);
        int missing;
        int first;
        for (int lane = 0; lane < 2; lane++) begin
            for (int rise = 0; rise < 2; rise++) begin
                missing = 0;
                first = -1;
                for (int i = 0; i < phase_width; i++) begin
                    if (!(rise != 0 ? rise_hit[lane][i] : fall_hit[lane][i])) begin
                        missing = missing + 1;
                        if (first < 0) begin
                            first = i;
                        end
                    end
                end
                if (missing > 0) begin
                    fail($sformatf("%s: out_ready never %s in a lane-%0d cycle at %0d row phases (first %0d)", what,
                                   rise != 0 ? "rose" : "fell", lane, missing, first));
                end
            end
        end
    endtask

    // MALFORMED STRIPES

    // Error bits {height, length, width} that shaping at the input must record for one stripe.
    function automatic logic [2:0] shaping_errors(input int first, input int last);
        logic [2:0] errors;
        int width;
        int rows;
        int row_length;
        int limit;
        bit dropping;
        bit row_end;
        errors = 3'b000;
        width = 0;
        rows = 0;
        row_length = 0;
        dropping = 1'b0;
        for (int i = first; i <= last; i++) begin
            if (dropping) begin
                if (in_mem[i][145] || in_mem[i][146]) begin
                    dropping = 1'b0;
                end
            end else begin
                row_length = row_length + 1;
                limit = rows == 0 ? MAX_WIDTH : width;
                row_end = in_mem[i][145] || in_mem[i][146];
                if (!row_end && row_length == limit) begin
                    // the row ends here and the quads up to its in_eol are dropped
                    errors[rows == 0 ? 0 : 1] = 1'b1;
                    dropping = 1'b1;
                    row_end = 1'b1;
                end
                if (row_end || i == last) begin
                    if (rows == 0) begin
                        width = row_length;
                        if (width < 16 || width % 4 != 0) begin
                            errors[0] = 1'b1;
                            width = width < 16 ? 16 : (width + 3) / 4 * 4;
                        end
                    end else if (row_length < width) begin
                        errors[1] = 1'b1;
                    end
                    rows = rows + 1;
                    row_length = 0;
                end
            end
        end
        if (rows < 16 || rows % 4 != 0) begin
            errors[2] = 1'b1;
        end
        return errors;
    endfunction

    // SCENARIOS

    task automatic test_workload();
        run_case("natural_w256", READY_HIGH, VALID_HIGH);
        check_throughput("workload", "", 1'b1);
        run_case("tall_w256", READY_HIGH, VALID_HIGH);
        check_throughput("tall", "_tall", 1'b1);
    endtask

    task automatic test_sustained(input string name, input string label);
        run_case(name, READY_HIGH, VALID_HIGH);
        check_throughput(label, {"_", label}, 1'b0);
    endtask

    // Only stalls after the first output of a run can be placed in a lane, so a
    // case runs again until every row phase has seen out_ready fall and rise
    // in both lane cycles.
    localparam int BURST_ROUNDS = 8;

    task automatic test_stall_bursts();
        string names [3];
        int rounds;
        bit complete;
        names[0] = "w20";
        names[1] = "w64";
        names[2] = "natural_w256";
        for (int c = 0; c < 3; c++) begin
            for (int i = 0; i < MAX_WIDTH; i++) begin
                phase_hit[i] = 1'b0;
            end
            clear_lane_hits();
            load_case(names[c]);
            phase_width = stripe_width[0];
            rounds = 0;
            complete = 1'b0;
            while (!complete && rounds < BURST_ROUNDS) begin
                burst_state = 0;
                burst_count = 2;
                run_case(names[c], READY_BURSTS, c == 1 ? VALID_GAPS : VALID_HIGH);
                rounds = rounds + 1;
                complete = 1'b1;
                for (int i = 0; i < phase_width; i++) begin
                    if (!phase_hit[i] || !lanes_hit(i)) begin
                        complete = 1'b0;
                    end
                end
            end
            for (int i = 0; i < phase_width; i++) begin
                if (!phase_hit[i]) begin
                    fail($sformatf("case %s: no stall started at row phase %0d", names[c], i));
                end
            end
            report_lanes($sformatf("case %s, runs %0d", names[c], rounds));
            check_lane_phases($sformatf("case %s", names[c]));
        end
        report_stalls();
        report_lane_counts();
    endtask

    // One-cycle drops rarely last until in_ready falls, so this run checks the
    // bound but leaves the stall_cycles figure to stall_bursts.
    task automatic test_stall_toggle();
        clear_lane_hits();
        run_case("w64", READY_TOGGLE, VALID_HIGH);
        $display("stall bound checked on %0d stalls, largest count %0d", stall_samples, stall_max);
        report_lanes("stall_toggle");
        report_lane_counts();
    endtask

    // The in_eol quad of the first row is held back for a number of cycles,
    // by the source or by out_ready low, and the stripe must still match. The
    // row buffers need the first-row width some slots before the row ends, and
    // a gap of five cycles or more before the in_eol quad is where it can come
    // too late, so the source's pause is checked to have made that gap.
    localparam int FIRST_ROW_GAP = 5;

    task automatic first_row_pause(input int pause, input bit by_sink, input int valid);
        string what;
        string holder;
        holder = by_sink ? "sink" : "source";
        what = $sformatf("first row with the in_eol quad held back %0d cycles by the %s", pause, holder);
        ready_mode = READY_HIGH;
        valid_mode = valid;
        if (by_sink) begin
            start_stream(0, in_len, 0, out_len);
            wait_inputs(stripe_width[0] - 2);
            ready_mode = READY_LOW;
            tick(pause);
            ready_mode = READY_HIGH;
        end else begin
            start_stream(0, stripe_width[0] - 1, 0, out_len);
            wait_inputs(stripe_width[0] - 1);
            tick(pause - 1);
            src_limit = in_len;
            wait_inputs(stripe_width[0]);
            $display("%s: taken %0d cycles after the quad before it", what, take_gap);
            if (take_gap < FIRST_ROW_GAP) begin
                fail($sformatf("%s: taken only %0d cycles after the quad before it", what, take_gap));
            end
        end
        finish_stream(what);
    endtask

    task automatic test_small();
        run_case("w20", READY_HIGH, VALID_GAPS);
        run_case("w16", READY_LIGHT, VALID_HIGH);
        first_row_pause(8, 1'b0, VALID_HIGH);
        first_row_pause(5, 1'b1, VALID_THIRD);
    endtask

    task automatic test_frames();
        logic [15:0] value;
        int hold_at;
        load_case("frames");
        if (in_stripes < 2 || regs_b_len == 0) begin
            fatal("case frames needs two stripes and a second register set");
        end

        // identity, unused addresses, read-only
        check_reg(ADDR_ID, 16'h4844, 16'hFFFF, "id");
        ring_write(ADDR_ID, 16'h1234);
        check_reg(ADDR_ID, 16'h4844, 16'hFFFF, "id after a write");
        check_reg(8'h0C, 16'h0000, 16'hFFFF, "unused address");
        check_reg(8'h1F, 16'h0000, 16'hFFFF, "unused address");
        check_reg(8'h22, 16'h0000, 16'hFFFF, "unused address");
        ring_write(8'h0F, 16'hBEEF);
        check_reg(8'h0F, 16'h0000, 16'hFFFF, "unused address after a write");

        // every register, with the unused high bits set on the ring
        for (int i = 0; i < regs_a_len; i++) begin
            ring_write(regs_a[i][23:16], regs_a[i][15:0] | ~reg_mask(regs_a[i][23:16]));
        end
        for (int i = 0; i < regs_a_len; i++) begin
            check_model(regs_a[i][23:16], "first set");
        end
        check_reg(ADDR_STATUS, 16'h0000, 16'h0077, "status after the first set");

        // traffic for other nodes
        ring_bytes[0] = 8'h51;
        ring_bytes[1] = 8'h00;
        ring_bytes[2] = 8'h34;
        ring_bytes[3] = 8'h12;
        ring_packet(4);
        ring_bytes[0] = 8'h50;
        ring_bytes[1] = regs_a[0][23:16];
        ring_bytes[2] = ~regs_a[0][7:0];
        ring_bytes[3] = ~regs_a[0][15:8];
        ring_packet(4);
        check_model(regs_a[0][23:16], "after a write to another node");
        check_reg(ADDR_STATUS, 16'h0000, 16'h0077, "status after traffic for other nodes");

        // malformed packets are forwarded as they are and flag packet_error
        ring_bytes[0] = {NODE_ID, 4'b0000};
        ring_bytes[1] = regs_a[0][23:16];
        ring_bytes[2] = ~regs_a[0][7:0];
        ring_packet(3);
        check_model(regs_a[0][23:16], "after a three-byte write");
        check_reg(ADDR_STATUS, 16'h0004, 16'h0077, "packet_error after a three-byte write");
        ring_write(ADDR_STATUS, 16'h0000);
        check_reg(ADDR_STATUS, 16'h0004, 16'h0077, "packet_error after a status write of zeros");
        ring_write(ADDR_STATUS, 16'h0004);
        check_reg(ADDR_STATUS, 16'h0000, 16'h0077, "packet_error cleared");
        ring_bytes[0] = {NODE_ID, 4'b0100};
        ring_bytes[1] = regs_a[0][23:16];
        ring_bytes[2] = ~regs_a[0][7:0];
        ring_bytes[3] = ~regs_a[0][15:8];
        ring_packet(4);
        check_model(regs_a[0][23:16], "after a write with header bit 2 set");
        check_reg(ADDR_STATUS, 16'h0004, 16'h0077, "packet_error after header bit 2");
        ring_write(ADDR_STATUS, 16'h0004);
        ring_bytes[0] = {NODE_ID, 4'b0011};
        ring_bytes[1] = 8'h00;
        ring_bytes[2] = 8'h00;
        ring_bytes[3] = 8'h00;
        ring_packet(4);
        check_reg(ADDR_STATUS, 16'h0004, 16'h0077, "packet_error after operation 3");
        ring_write(ADDR_STATUS, 16'h0004);
        ring_bytes[0] = {NODE_ID, 4'b0001};
        ring_bytes[1] = ADDR_ID;
        ring_packet(2);
        check_reg(ADDR_STATUS, 16'h0004, 16'h0077, "packet_error after a two-byte read");
        ring_write(ADDR_STATUS, 16'h0004);
        // a five-byte write carries the value already held, so whether it lands does not matter
        ring_bytes[0] = {NODE_ID, 4'b0000};
        ring_bytes[1] = regs_a[1][23:16];
        ring_bytes[2] = ring_model[regs_a[1][23:16]][7:0];
        ring_bytes[3] = ring_model[regs_a[1][23:16]][15:8];
        ring_bytes[4] = 8'hE7;
        ring_packet(5);
        check_reg(ADDR_STATUS, 16'h0004, 16'h0077, "packet_error after a five-byte write");
        ring_write(ADDR_STATUS, 16'h0004);
        // Bytes 8 to 11 of a twelve-byte packet form a write. A byte count
        // that wraps instead of holding would take them for a packet of four.
        ring_bytes[0] = {NODE_ID, 4'b0000};
        ring_bytes[1] = regs_a[1][23:16];
        ring_bytes[2] = ring_model[regs_a[1][23:16]][7:0];
        ring_bytes[3] = ring_model[regs_a[1][23:16]][15:8];
        for (int i = 4; i < 8; i++) begin
            ring_bytes[i] = 8'h00;
        end
        ring_bytes[8] = {NODE_ID, 4'b0000};
        ring_bytes[9] = regs_a[0][23:16];
        ring_bytes[10] = ~regs_a[0][7:0];
        ring_bytes[11] = ~regs_a[0][15:8];
        ring_packet(12);
        check_model(regs_a[0][23:16], "after a twelve-byte packet");
        check_reg(ADDR_STATUS, 16'h0004, 16'h0077, "packet_error after a twelve-byte packet");
        ring_write(ADDR_STATUS, 16'h0004);
        check_reg(ADDR_STATUS, 16'h0000, 16'h0077, "status clear before the commit");

        // commit, refused write, ignored second commit, status clear while pending
        commit_and_check("first commit");
        ring_write(regs_a[0][23:16], ~regs_a[0][15:0]);
        check_model(regs_a[0][23:16], "write while a commit is pending");
        check_reg(ADDR_STATUS, 16'h0003, 16'h0077, "write_refused while pending");
        ring_commit();
        check_reg(ADDR_STATUS, 16'h0003, 16'h0077, "second commit while pending");
        ring_write(ADDR_STATUS, 16'h0002);
        check_reg(ADDR_STATUS, 16'h0001, 16'h0077, "write_refused cleared while pending");

        // stripe 1 up to its last row, then the second set and its commit
        hold_at = in_last[0] - stripe_width[0] + 1;
        ready_mode = READY_HIGH;
        valid_mode = VALID_HIGH;
        start_stream(0, hold_at, 0, out_len);
        wait_commit_done("first commit at stripe 1");
        for (int i = 0; i < regs_b_len; i++) begin
            ring_write(regs_b[i][23:16], regs_b[i][15:0]);
        end
        for (int i = 0; i < regs_b_len; i++) begin
            check_model(regs_b[i][23:16], "second set");
        end
        commit_and_check("second commit");
        if (src_idx != hold_at) begin
            fail($sformatf("stripe 1 took %0d quads while held at %0d", src_idx, hold_at));
        end

        // stripe 1 ends with the first set, stripe 2 runs with the second
        src_limit = in_len;
        finish_stream("frames");
        wait_commit_done("second commit at stripe 2");
        check_reg(ADDR_STATUS, 16'h0000, 16'h0077, "status after frames");
    endtask

    // A compute reset alone, starting in a cycle of the given lane, inside a
    // ring write that runs across its end. The reset lasts longer than a
    // ring_clk cycle, so that a ring edge falls in it. Quad 0 of the next
    // stripe is offered throughout, and out_ready is high before the reset ends.
    task automatic compute_reset_in_lane(input bit lane, input bit stalled);
        logic [7:0] target;
        logic [15:0] old_value;
        int in_offers;
        int out_offers;
        int reset_cycles;
        int rises_before;
        string what;
        what = $sformatf("compute reset in a lane-%0d cycle", lane);
        reset_cycles = 12;
        while (real'(reset_cycles) * period_ns <= RING_PERIOD_NS) begin
            reset_cycles = reset_cycles + 1;
        end
        if (stalled) begin
            what = {what, " with out_ready low"};
        end
        target = regs_a[0][23:16];
        old_value = ring_model[target];
        ready_mode = READY_HIGH;
        valid_mode = VALID_HIGH;
        start_stream(0, in_len, 0, out_len);
        wait_outputs(2 * stripe_width[0]);
        fork
            ring_write(target, ~old_value & reg_mask(target));
            begin
                while (!ring_in_valid) begin
                    tick();
                end
                wait_lane(lane);

                // a fall of out_ready seen two edges on holds the lane of this cycle
                if (stalled) begin
                    ready_mode = READY_LOW;
                    tick(3);
                end
                $display("%s: lane %0d, out_valid rose %0d edges before, out_ready %b", what, lane_now, lane_age,
                         out_ready);
                if (lane_now != lane) begin
                    fail($sformatf("%s: the cycle is in lane %0d", what, lane_now));
                end
                in_offers = reset_in_offers;
                out_offers = reset_out_offers;
                rises_before = ring_rises;
                rst_n = 1'b0;
                src_first = 0;
                src_limit = in_len;
                src_epoch = src_epoch + 1;
                sink_first = 0;
                sink_epoch = sink_epoch + 1;
                tick(reset_cycles - 1);
                ready_mode = READY_HIGH;
                tick();
                if (ring_rises == rises_before) begin
                    fail($sformatf("%s: no rising edge of ring_clk in the %0d cycles of the reset", what,
                                   reset_cycles));
                end
                rst_n = 1'b1;
                tick(4);
                if (reset_in_offers == in_offers || reset_out_offers == out_offers) begin
                    fail($sformatf("%s: in_valid or out_ready never high during the reset", what));
                end
            end
        join
        finish_stream($sformatf("stripe after a %s", what));
        check_model(target, {"ring write across a ", what});
        ring_write(target, old_value);
    endtask

    // RESET SWEEP
    // Compute resets with the pin falling at 10, 50 and 90 percent of a cycle,
    // after a growing number of input quads of a w16 stripe. The first trials
    // come while a commit is pending and the in_sof quad is offered, and a few
    // with out_ready held low. Each one restarts the stripe from quad 0.
    localparam int SWEEP_TRIALS = 48;
    localparam int SWEEP_COMMITS = 3;        // first trials, with a commit pending
    localparam int SWEEP_EARLY = 12;         // trials in the first half of the stripe
    localparam int SWEEP_LOW_CYCLES = 3;

    bit sweep_on = 1'b0;
    int sweep_trial = 0;
    bit sweep_in_hit [2];                    // by edge with rst_n low, first or second
    bit sweep_out_hit [2];
    int sweep_in_trials = 0;
    int sweep_out_trials = 0;
    int sweep_in_second = 0;
    int sweep_out_second = 0;

    always @(posedge clk) begin
        bit taken_in;
        bit taken_out;
        taken_in = in_valid && in_ready === 1'b1;
        taken_out = out_valid === 1'b1 && out_ready;
        if (sweep_on && rst_n === 1'b0) begin
            if (rst_low_edges < 2) begin
                if (taken_in) begin
                    sweep_in_hit[rst_low_edges] <= 1'b1;
                end
                if (taken_out) begin
                    sweep_out_hit[rst_low_edges] <= 1'b1;
                end
            end else if (taken_in || taken_out) begin
                fail($sformatf("reset sweep trial %0d: %s transfer after the second edge with rst_n low", sweep_trial,
                               taken_in ? "input" : "output"));
            end
        end
    end

    // The first output of a w16 stripe comes after about eleven of its sixteen
    // rows, so the later trials start at five eighths of the stripe.
    function automatic int sweep_quads(input int trial);
        int late;
        late = in_len * 5 / 8;
        if (trial < SWEEP_COMMITS) begin
            return 0;
        end
        if (trial < SWEEP_EARLY) begin
            return (trial - SWEEP_COMMITS + 1) * in_len / 2 / (SWEEP_EARLY - SWEEP_COMMITS + 1);
        end
        return late + (trial - SWEEP_EARLY) * (in_len - 4 - late) / (SWEEP_TRIALS - SWEEP_EARLY);
    endfunction

    task automatic reset_sweep_trial(input int quads, input int skew, input real fraction, input bit stalled,
                                     input bit commit);
        string what;
        int waited;
        what = $sformatf("reset sweep trial %0d", sweep_trial);
        if (commit) begin
            src_limit = 0;
            commit_and_check(what);
            src_limit = in_len;
        end
        // every other pair of trials waits one more cycle, so the pin falls in both cycles of a slot
        wait_inputs(quads);
        tick(skew);
        if (stalled) begin
            ready_mode = READY_LOW;
        end

        // with no quads asked for, the pin falls while in_ready is high and the in_sof quad offered
        waited = 0;
        @(posedge clk);
        #(fraction * period_ns);
        while (quads == 0 && !(in_ready === 1'b1 && in_valid && src_idx == 0)) begin
            if (src_idx != 0) begin
                fatal($sformatf("%s: the in_sof quad was taken before the reset", what));
            end
            if (waited > IDLE_LIMIT) begin
                fatal($sformatf("%s: in_ready never rose with the in_sof quad offered", what));
            end
            waited = waited + 1;
            @(posedge clk);
            #(fraction * period_ns);
        end
        $display("%s: pin fell %0.0f%% into a cycle after %0d quads in and %0d out, out_ready %b", what,
                 fraction * 100.0, src_idx, sink_idx, out_ready);

        rst_n = 1'b0;
        src_first = 0;
        src_limit = in_len;
        src_epoch = src_epoch + 1;
        sink_first = 0;
        sink_epoch = sink_epoch + 1;
        #(SWEEP_LOW_CYCLES * period_ns);
        ready_mode = READY_HIGH;
        rst_n = 1'b1;

        sweep_in_trials = sweep_in_trials + int'(sweep_in_hit[0] || sweep_in_hit[1]);
        sweep_out_trials = sweep_out_trials + int'(sweep_out_hit[0] || sweep_out_hit[1]);
        sweep_in_second = sweep_in_second + int'(sweep_in_hit[1]);
        sweep_out_second = sweep_out_second + int'(sweep_out_hit[1]);
        sweep_in_hit = '{1'b0, 1'b0};
        sweep_out_hit = '{1'b0, 1'b0};
        sweep_trial = sweep_trial + 1;
    endtask

    // A sweep without an input or an output transfer at the first two edges
    // with rst_n low has not tried the reset order, and fails.
    task automatic test_reset_sweep();
        real fractions [3];
        fractions = '{0.1, 0.5, 0.9};
        sweep_in_hit = '{1'b0, 1'b0};
        sweep_out_hit = '{1'b0, 1'b0};
        ready_mode = READY_HIGH;
        valid_mode = VALID_HIGH;
        start_stream(0, 0, 0, out_len);
        sweep_on = 1'b1;
        for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
            reset_sweep_trial(sweep_quads(trial), trial / 3 % 2, fractions[trial % 3],
                              trial >= SWEEP_EARLY && trial % 7 == 6, trial < SWEEP_COMMITS);
        end
        sweep_on = 1'b0;
        finish_stream("stripe after the reset sweep");
        wait_commit_done("reset sweep");
        $display("reset sweep: %0d resets, input transfer at the first two edges with rst_n low in %0d (%0d at the second), output transfer in %0d (%0d at the second)",
                 SWEEP_TRIALS, sweep_in_trials, sweep_in_second, sweep_out_trials, sweep_out_second);
        if (sweep_in_trials == 0) begin
            fail("reset sweep: no input transfer at the first two edges with rst_n low");
        end
        if (sweep_out_trials == 0) begin
            fail("reset sweep: no output transfer at the first two edges with rst_n low");
        end
    endtask

    task automatic test_reset_compute();
        load_case("w16");
        program_set(1'b0);
        commit_and_check("reset_compute");

        // a pending commit survives a compute reset
        compute_reset(4);
        tick(4);
        check_reg(ADDR_STATUS, 16'h0001, 16'h0077, "commit_pending after a compute reset");

        // reset in mid-stripe, next stripe offered in the first cycle after the reset ends
        ready_mode = READY_HIGH;
        valid_mode = VALID_HIGH;
        start_stream(0, in_len, 0, out_len);
        wait_inputs(in_len / 2 + 5);
        tick();
        rst_n = 1'b0;
        stop_source();
        sink_first = 0;
        sink_epoch = sink_epoch + 1;
        tick(5);
        rst_n = 1'b1;
        tick(3);
        src_first = 0;
        src_limit = in_len;
        src_epoch = src_epoch + 1;
        finish_stream("stripe after a reset in mid-stripe");
        wait_commit_done("reset_compute");

        // reset during the flush with out_ready held low, quad 0 offered throughout
        start_stream(0, in_len, 0, out_len);
        wait_inputs(in_len);
        wait_outputs(out_len - 3 * stripe_width[0] - 5);
        ready_mode = READY_LOW;
        tick(6);
        rst_n = 1'b0;
        src_first = 0;
        src_limit = in_len;
        src_epoch = src_epoch + 1;
        sink_first = 0;
        sink_epoch = sink_epoch + 1;
        tick(4);
        rst_n = 1'b1;
        tick(4);
        ready_mode = READY_HIGH;
        finish_stream("stripe after a reset with out_ready low");

        // reset while stalled in mid-row, again with out_ready low
        start_stream(0, in_len, 0, out_len);
        wait_inputs(5 * stripe_width[0] + 3);
        ready_mode = READY_LOW;
        tick(2);
        rst_n = 1'b0;
        stop_source();
        sink_first = 0;
        sink_epoch = sink_epoch + 1;
        tick(3);
        rst_n = 1'b1;
        tick(3);
        src_first = 0;
        src_limit = in_len;
        src_epoch = src_epoch + 1;
        tick();
        ready_mode = READY_HIGH;
        finish_stream("stripe after a reset while stalled");

        // a reset in each cycle of a slot, with out_ready high and held low
        compute_reset_in_lane(1'b0, 1'b0);
        compute_reset_in_lane(1'b1, 1'b0);
        compute_reset_in_lane(1'b0, 1'b1);
        compute_reset_in_lane(1'b1, 1'b1);

        test_reset_sweep();
        check_reg(ADDR_STATUS, 16'h0000, 16'h0077, "status after compute resets");
    endtask

    // One trial of a commit withdrawn by a ring reset while in_sof crosses. The
    // shadow set must then be the new set or the old one, never a mix.
    bit shadow_second = 1'b0;                // the set that the shadow holds
    bit sof_watch = 1'b0;
    int sof_edge = 0;                        // clk edge that first samples in_sof of a race

    always @(posedge clk) begin
        if (sof_watch && in_valid && in_sof) begin
            sof_edge = cycle;
            sof_watch = 1'b0;
        end
    end

    task automatic commit_race(input int reset_delay, input int sof_delay);
        bit new_second;
        int new_stripe;
        int old_stripe;
        int new_misses;
        int old_misses;
        int reset_cycle;
        new_second = !shadow_second;
        new_stripe = new_second ? 1 : 0;
        old_stripe = new_second ? 0 : 1;
        tick(80);
        program_changes(new_second);
        ring_commit();
        ring_write(regs_a[0][23:16], ~ring_model[regs_a[0][23:16]]);
        probe_mode = 1'b1;
        fork
            begin
                tick(sof_delay);
                sof_watch = 1'b1;
                start_stream(in_first[new_stripe], in_last[new_stripe] + 1, out_first[new_stripe],
                             out_last[new_stripe] + 1);
            end
            begin
                repeat (reset_delay) @(posedge ring_clk);
                @(negedge ring_clk);
                reset_cycle = cycle;
                ring_rst_n = 1'b0;
                repeat (2) @(negedge ring_clk);
                ring_rst_n = 1'b1;
                repeat (4) @(posedge ring_clk);
            end
        join
        $display("commit race (ring reset after %0d ring edges, in_sof after %0d cycles): ring_rst_n fell after clk edge %0d, in_sof first sampled at edge %0d",
                 reset_delay, sof_delay, reset_cycle, sof_edge);
        model_pending = 1'b0;
        check_reg(ADDR_STATUS, 16'h0000, 16'h0077, "status after a commit withdrawn by a ring reset");
        finish_stream("commit race stripe");
        new_misses = probe_misses;
        if (new_misses == 0) begin
            $display("commit race (ring reset after %0d ring edges, in_sof after %0d cycles): new set in force",
                     reset_delay, sof_delay);
            shadow_second = new_second;
        end else begin
            start_stream(in_first[old_stripe], in_last[old_stripe] + 1, out_first[old_stripe],
                         out_last[old_stripe] + 1);
            finish_stream("old set after a withdrawn commit");
            old_misses = probe_misses;
            if (old_misses == 0) begin
                $display("commit race (ring reset after %0d ring edges, in_sof after %0d cycles): old set in force",
                         reset_delay, sof_delay);
            end else begin
                fail($sformatf("commit race (ring reset after %0d, in_sof after %0d): neither set matches, %0d quads differ under the new set and %0d under the old",
                               reset_delay, sof_delay, new_misses, old_misses));
                if (new_misses < old_misses) begin
                    shadow_second = new_second;
                end
            end
        end
        probe_mode = 1'b0;
    endtask

    // With test_mode high the pin drives the node's reset directly. The node
    // must drop a packet cut by the reset and clear the pending commit and the
    // status bits, as in functional mode. test_mode changes only while both
    // synchronizers are out of reset, where both paths give the same reset.
    task automatic ring_reset_test_mode();
        logic [7:0] target;
        logic [15:0] value;
        target = regs_a[0][23:16];
        value = ~ring_model[target] & reg_mask(target);
        ring_bytes[0] = {NODE_ID, 4'b0011};
        ring_packet(1);
        commit_and_check("commit before a ring reset in test mode");
        ring_write(target, value);
        check_reg(ADDR_STATUS, 16'h0007, 16'h0077, "status before a ring reset in test mode");

        @(negedge ring_clk);
        test_mode = 1'b1;
        ring_steps[0] = {1'b0, NODE_ID, 4'b0000};
        ring_steps[1] = {1'b0, target};
        ring_steps[2] = {1'b0, value[7:0]};
        ring_steps[3] = {1'b0, value[15:8]};
        ring_steps[4] = 9'h0C3;
        ring_steps[5] = 9'h05A;
        ring_steps[6] = 9'h0A5;
        for (int i = 7; i < 12; i++) begin
            ring_steps[i] = 9'h100;
        end
        for (int i = 0; i < 12; i++) begin
            ring_resets[i] = !(i >= 2 && i <= 4);
        end
        ring_sequence(12);
        test_mode = 1'b0;
        model_pending = 1'b0;
        check_model(target, "register after a write cut by a ring reset in test mode");
        check_reg(ADDR_STATUS, 16'h0000, 16'h0077, "status after a ring reset in test mode");
    endtask

    // A ring reset alone while a stripe runs, its pin falling in a clk cycle of
    // the given lane. A whole write sent during the reset must be neither
    // decoded nor forwarded, a write in the first cycle after the reset ends
    // must land, and quads keep moving across the reset.
    task automatic ring_reset_in_lane(input bit lane, input bit stalled, input int stripe);
        logic [7:0] target;
        logic [7:0] other;
        logic [15:0] old_value;
        logic [15:0] value;
        int in_before;
        int out_before;
        int cycle_before;
        int span;
        int searched;
        int needed;
        string what;
        what = $sformatf("ring reset in a lane-%0d cycle", lane);
        if (stalled) begin
            what = {what, " with out_ready low"};
        end
        target = regs_a[0][23:16];
        other = regs_a[1][23:16];
        old_value = ring_model[target];
        value = ~old_value & reg_mask(target);
        ready_mode = READY_HIGH;
        valid_mode = VALID_HIGH;
        start_stream(in_first[stripe], in_last[stripe] + 1, out_first[stripe], out_last[stripe] + 1);
        wait_outputs(out_first[stripe] + 2 * stripe_width[stripe]);

        // The pin falls at a falling edge of ring_clk. At a period near a whole
        // fraction of ring_clk's, the edges keep their place against the lanes
        // for hundreds of ring cycles, so each edge that misses stretches one
        // low phase of ring_clk to move the next edge on.
        if (stalled) begin
            wait_lane(lane);
            ready_mode = READY_LOW;
            tick(3);
        end
        searched = 0;
        @(negedge ring_clk);
        while (!((stalled || (lane_known && lane_now == lane)) && clk_settled())) begin
            if (searched == RING_SEARCH_LIMIT) begin
                fatal($sformatf("%s: no falling edge of ring_clk in a settled lane-%0d cycle in %0d ring cycles",
                                what, lane, searched));
            end
            ring_stretch_ns = ring_stretch();
            searched = searched + 1;
            @(negedge ring_clk);
        end
        $display("%s: lane %0d, out_valid rose %0d edges before, out_ready %b, %0d ring cycles stretched", what,
                 lane_now, lane_age, out_ready, searched);
        if (lane_now != lane) begin
            fail($sformatf("%s: the cycle is in lane %0d", what, lane_now));
        end
        needed = int'(6.0 * RING_PERIOD_NS / period_ns / 4.0) + 2;
        if (src_limit - src_idx < needed || sink_end - sink_idx < needed) begin
            fail($sformatf("%s: %0d quads in and %0d out are left in the stripe, %0d needed while the pin is low",
                           what, src_limit - src_idx, sink_end - sink_idx, needed));
        end
        in_before = in_count;
        out_before = out_count;
        cycle_before = cycle;
        ring_rst_n = 1'b0;
        ring_in_valid = 1'b0;

        // low for seven edges, a whole write to another register on four of them,
        // then a write whose first byte comes at the fourth edge after the rise
        ring_steps[0] = 9'h100;
        ring_steps[1] = {1'b0, NODE_ID, 4'b0000};
        ring_steps[2] = {1'b0, other};
        ring_steps[3] = {1'b0, ~ring_model[other][7:0]};
        ring_steps[4] = {1'b0, ~ring_model[other][15:8]};
        for (int i = 5; i <= 8; i++) begin
            ring_steps[i] = 9'h100;
        end
        ring_steps[9] = {1'b0, NODE_ID, 4'b0000};
        ring_steps[10] = {1'b0, target};
        ring_steps[11] = {1'b0, value[7:0]};
        ring_steps[12] = {1'b0, value[15:8]};
        ring_steps[13] = 9'h100;
        for (int i = 0; i < 14; i++) begin
            ring_resets[i] = i >= 6;
        end
        fork
            ring_sequence(14);
            // at least half of one quad a slot each way while the pin is low
            begin
                repeat (6) @(negedge ring_clk);
                span = cycle - cycle_before;
                if (!stalled && (4 * (in_count - in_before) < span || 4 * (out_count - out_before) < span)) begin
                    fail($sformatf("%s: %0d quads in and %0d out in %0d cycles of the reset", what,
                                   in_count - in_before, out_count - out_before, span));
                end
                repeat (2) @(negedge ring_clk);
                ready_mode = READY_HIGH;
            end
        join
        ring_model[target] = value;
        check_model(other, {"register after a whole write during a ", what});
        check_model(target, {"write in the first cycle after a ", what});
        check_reg(ADDR_STATUS, 16'h0000, 16'h0077, {"status after a ", what});
        finish_stream($sformatf("stripe across a %s", what));
        ring_write(target, old_value);
    endtask

    task automatic test_reset_ring();
        logic [7:0] target;
        logic [15:0] old_value;
        logic [15:0] new_value;
        int hold_at;
        load_case("frames");
        if (in_stripes < 2 || regs_b_len == 0) begin
            fatal("case frames needs two stripes and a second register set");
        end
        program_set(1'b0);
        commit_and_check("reset_ring");
        hold_at = in_last[0] - stripe_width[0] + 1;
        ready_mode = READY_HIGH;
        valid_mode = VALID_HIGH;
        start_stream(0, hold_at, 0, out_last[0] + 1);
        wait_commit_done("reset_ring first commit");

        // a register that the second set changes
        target = regs_a[0][23:16];
        for (int i = regs_b_len - 1; i >= 0; i--) begin
            if (ring_model[regs_b[i][23:16]] !== (regs_b[i][15:0] & reg_mask(regs_b[i][23:16]))) begin
                target = regs_b[i][23:16];
                new_value = regs_b[i][15:0] & reg_mask(target);
            end
        end
        old_value = ring_model[target];
        if (old_value === new_value) begin
            new_value = ~old_value & reg_mask(target);
        end

        // packet_error set before the reset, to see the reset clear it
        ring_bytes[0] = {NODE_ID, 4'b0011};
        ring_packet(1);
        check_reg(ADDR_STATUS, 16'h0004, 16'h0077, "packet_error before the ring reset");

        // a write cut by a ring reset while stripe 1 finishes: its tail forms a
        // whole write packet, which must be neither decoded nor forwarded
        src_limit = in_last[0] + 1;
        ring_steps[0] = {1'b0, NODE_ID, 4'b0000};
        ring_steps[1] = {1'b0, target};
        ring_steps[2] = {1'b0, new_value[7:0]};
        ring_steps[3] = {1'b0, new_value[15:8]};
        ring_steps[4] = 9'h0FF;
        ring_steps[5] = 9'h0EE;
        ring_steps[6] = 9'h0DD;
        ring_steps[7] = {1'b0, NODE_ID, 4'b0000};
        ring_steps[8] = {1'b0, target};
        ring_steps[9] = {1'b0, new_value[7:0]};
        ring_steps[10] = {1'b0, new_value[15:8]};
        ring_steps[11] = 9'h100;
        ring_steps[12] = 9'h100;
        for (int i = 0; i < 13; i++) begin
            ring_resets[i] = !(i >= 2 && i <= 4);
        end
        ring_sequence(13);
        check_reg(target, old_value, 16'hFFFF, "register after a write cut by a ring reset");
        check_reg(ADDR_STATUS, 16'h0000, 16'h0077, "status after a ring reset");
        check_reg(ADDR_ID, 16'h4844, 16'hFFFF, "id after a ring reset");

        // a write in the first cycle after the reset ends
        ring_steps[0] = 9'h100;
        for (int i = 1; i <= 5; i++) begin
            ring_steps[i] = 9'h100;
        end
        ring_steps[6] = {1'b0, NODE_ID, 4'b0000};
        ring_steps[7] = {1'b0, target};
        ring_steps[8] = {1'b0, new_value[7:0]};
        ring_steps[9] = {1'b0, new_value[15:8]};
        ring_steps[10] = 9'h100;
        for (int i = 0; i < 11; i++) begin
            ring_resets[i] = !(i >= 1 && i <= 2);
        end
        ring_sequence(11);
        ring_model[target] = new_value;
        check_model(target, "write in the first cycle after a ring reset");
        finish_stream("stripe 1 across ring resets");
        ring_write(target, old_value);

        // commits withdrawn while in_sof crosses, then a clean commit
        commit_race(2, 2);
        commit_race(0, 6);
        commit_race(1, 0);
        commit_race(0, 60);
        ring_reset_test_mode();
        tick(80);
        program_changes(!shadow_second);
        commit_and_check("commit after the races");
        start_stream(in_first[shadow_second ? 0 : 1], in_last[shadow_second ? 0 : 1] + 1,
                     out_first[shadow_second ? 0 : 1], out_last[shadow_second ? 0 : 1] + 1);
        finish_stream("stripe after the races");
        wait_commit_done("commit after the races");

        // the shadow now holds the set of that stripe
        ring_reset_in_lane(1'b0, 1'b0, shadow_second ? 0 : 1);
        ring_reset_in_lane(1'b1, 1'b0, shadow_second ? 0 : 1);
        ring_reset_in_lane(1'b0, 1'b1, shadow_second ? 0 : 1);
        ring_reset_in_lane(1'b1, 1'b1, shadow_second ? 0 : 1);
        check_reg(ADDR_STATUS, 16'h0000, 16'h0077, "status at the end");
    endtask


    // Every stripe gets its own commit and in_sof, so each shadow copy clears the
    // error bits and status then shows that stripe's bits alone.
    task automatic test_malformed();
        logic [2:0] errors [MAX_STRIPES];
        bit cleared_checked;
        load_case("malformed");
        for (int s = 0; s < in_stripes; s++) begin
            errors[s] = shaping_errors(in_first[s], in_last[s]);
            $display("malformed stripe %0d: quads %0d to %0d, error bits %b (height, length, width)", s, in_first[s],
                     in_last[s], errors[s]);
        end
        program_set(1'b0);
        ready_mode = READY_LIGHT;
        valid_mode = VALID_HIGH;
        cleared_checked = 1'b0;
        for (int s = 0; s < in_stripes; s++) begin
            if (!in_mem[in_first[s]][144]) begin
                in_mem[in_first[s]][144] = 1'b1;
                out_mem[out_first[s]][64] = 1'b1;
            end
            commit_and_check("malformed");
            start_stream(in_first[s], in_last[s] + 1, out_first[s], out_last[s] + 1);
            finish_stream($sformatf("malformed stripe %0d", s));
            wait_commit_done("malformed");
            tick(20);
            check_reg(ADDR_STATUS, {9'b0, errors[s], 4'b0000}, 16'h0077,
                      $sformatf("status error bits after malformed stripe %0d", s));
            if (errors[s] != 3'b000 && !cleared_checked) begin
                ring_write(ADDR_STATUS, 16'h0076);
                check_reg(ADDR_STATUS, {9'b0, errors[s], 4'b0000}, 16'h0077,
                          "error bits after a status write of ones");
                cleared_checked = 1'b1;
            end
        end
    endtask

    // Stripes that end within their first row, each with the quads of the
    // next stripe offered right behind its last quad. No shadow copy clears the
    // error bits between stripes, so status must show those of all eight.
    task automatic test_short_stripes();
        logic [2:0] errors;
        load_case("short_stripes");
        if (in_stripes != 8 || in_first[4] != in_last[4]) begin
            fatal("case short_stripes needs eight stripes, the fifth of one quad");
        end
        errors = 3'b000;
        for (int s = 0; s < in_stripes; s++) begin
            errors = errors | shaping_errors(in_first[s], in_last[s]);
        end
        program_changes(1'b0);
        commit_and_check("short_stripes");
        ready_mode = READY_HIGH;
        valid_mode = VALID_HIGH;
        order_checks = 1'b1;
        ready_drop_after = in_last[4];

        // in_valid low for two cycles before the last quad of stripe 2
        start_stream(0, in_last[2], 0, out_len);
        wait_inputs(in_last[2]);
        tick();
        src_limit = in_len;

        // out_ready low for one cycle right after the lone quad of stripe 4
        wait_inputs(in_last[4] + 1);

        // stripes 5 to 7 with in_valid in every third cycle and out_ready bursts
        valid_mode = VALID_THIRD;
        ready_mode = READY_BURSTS;
        finish_stream("short stripes back to back");
        order_checks = 1'b0;
        ready_drop_after = -1;

        wait_commit_done("short_stripes");
        tick(20);
        check_reg(ADDR_STATUS, {9'b0, errors, 4'b0000}, 16'h0077, "status error bits after the short stripes");
    endtask

    // A stripe that reaches 4092 rows while quads of its last row are dropped,
    // with the stripe of w16 right behind it. Its output is checked by count
    // and markers only.
    localparam int TALL_ROWS = 4092;
    localparam int TALL_LAST = 23;

    task automatic test_tall_drop();
        load_case("w16");
        program_changes(1'b0);
        commit_and_check("tall stripe");
        set_tall(TALL_ROWS, TALL_LAST);
        ready_mode = READY_HIGH;
        valid_mode = VALID_HIGH;
        order_checks = 1'b1;
        start_stream(0, tall_in + in_len, 0, tall_out + out_len);
        finish_stream($sformatf("stripe of %0d rows, the last of %0d quads, then w16", TALL_ROWS, TALL_LAST));
        order_checks = 1'b0;
        set_tall(0, 0);

        // length and height errors
        wait_commit_done("tall stripe");
        tick(20);
        check_reg(ADDR_STATUS, 16'h0060, 16'h0077, "status error bits after the tall stripe");
    endtask

    // MAIN

    initial begin
        period_ns = 0.943;
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("show_misses=%d", misses_shown));
        src_rng = 32'h1234_5678 ^ seed;
        sink_rng = 32'h8765_4321 ^ (seed * 7);
        clk_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
        clk_low_ns = period_ns - clk_high_ns;
        for (int i = 0; i < 256; i++) begin
            ring_model[i] = 16'h0000;
        end
        ring_model[ADDR_ID] = 16'h4844;
        for (int i = 0; i < MAX_WIDTH; i++) begin
            phase_hit[i] = 1'b0;
        end
        $display("test %s, clk period %0.3f ns, ring_clk period %0.1f ns, seed %0d", test_name, period_ns,
                 RING_PERIOD_NS, seed);

        fork
            forever begin
                #(clk_low_ns) clk = 1'b1;
                #(clk_high_ns) clk = 1'b0;
            end
            // The stretch is read half a cycle after the falling edge where it
            // was asked for, so the request never races the generator.
            begin
                #8.3 ring_clk = 1'b1;
                forever begin
                    #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
                    #(RING_PERIOD_NS / 2.0);
                    if (ring_stretch_ns > 0.0) begin
                        #(ring_stretch_ns);
                        ring_stretch_ns = 0.0;
                    end
                    ring_clk = 1'b1;
                end
            end
        join_none

        // power-on reset of both domains
        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #40;
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        tick(4);

        case (test_name)
            "workload": test_workload();
            "sustained_w16": test_sustained("w16", "w16");
            "sustained_w64": test_sustained("w64", "w64");
            "small": test_small();
            "stall_bursts": test_stall_bursts();
            "stall_toggle": test_stall_toggle();
            "frames": test_frames();
            "reset_compute": test_reset_compute();
            "reset_ring": test_reset_ring();
            "malformed": begin
                test_malformed();
                test_short_stripes();
                test_tall_drop();
            end
            "ramps_clip": run_case("ramps_clip", READY_LIGHT, VALID_GAPS);
            "ghosts_noise": begin
                run_case("ghosts", READY_HIGH, VALID_HIGH);
                run_case("noise", READY_LIGHT, VALID_HIGH);
            end
            default: fatal($sformatf("unknown test '%s'", test_name));
        endcase
        tick(4);
        $display("test %s done at cycle %0d", test_name, cycle);
        finish_run();
    end

endmodule
