// Register ring node with the ring-side settings, status and commit request.
module hdrm_ring_node (
    input              clk,
    input              reset,
    input              scan_en,
    input              ring_in_valid,
    input      [7:0]   ring_in_data,
    output reg         ring_out_valid,
    output reg [7:0]   ring_out_data,
    output     [314:0] ring_settings,
    output reg         commit_request,
    input              commit_ack,      // compute domain
    input      [2:0]   stripe_errors    // compute domain
);

    localparam NODE_ID   = 4'hA;
    localparam OP_WRITE  = 2'd0;
    localparam OP_READ   = 2'd1;
    localparam OP_COMMIT = 2'd2;
    localparam STATUS    = 8'h20;
    localparam ID        = 8'h21;
    localparam ID_VALUE  = 16'h4844;

    // Fields at addresses 0x10 to 0x1E, last first: width and place in the settings.
    localparam [74:0]  FIELD_WIDTHS  = {5'd3, 5'd4, 5'd16, 5'd4, 5'd16, 5'd4, 5'd4, 5'd16,
                                        5'd16, 5'd16, 5'd16, 5'd12, 5'd12, 5'd16, 5'd16};
    localparam [134:0] FIELD_OFFSETS = {9'd312, 9'd308, 9'd292, 9'd288, 9'd272, 9'd268, 9'd264, 9'd248,
                                        9'd232, 9'd216, 9'd200, 9'd188, 9'd176, 9'd160, 9'd144};

    // SYNCHRONIZERS
    wire       ack;
    wire [2:0] errors;

    hdrm_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (clk),
        .d   (commit_ack),
        .q   (ack)
    );

    hdrm_sync #(
        .WIDTH (3)
    ) u_error_sync (
        .clk (clk),
        .d   (stripe_errors),
        .q   (errors)
    );

    // PACKET CAPTURE
    // After a reset the line stays shut until an idle cycle, so that a packet cut
    // by the reset is neither decoded nor forwarded.
    reg        line_open;
    reg [2:0]  byte_count;   // bytes of the packet so far, held at 5
    reg [7:0]  header;
    reg [7:0]  address;
    reg [7:0]  data_low;
    reg [7:0]  data_high;
    reg [7:0]  read_high;
    reg [15:0] read_value;
    wire       take;

    assign take = line_open && ring_in_valid;

    always @(posedge clk) begin
        if (reset) begin
            line_open  <= 1'b0;
            byte_count <= 3'd0;
        end else begin
            if (!ring_in_valid) begin
                line_open <= 1'b1;
            end
            if (!take) begin
                byte_count <= 3'd0;
            end else if (byte_count != 3'd5) begin
                byte_count <= byte_count + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (take && byte_count == 3'd0) begin
            header <= ring_in_data;
        end
        if (take && byte_count == 3'd1) begin
            address <= ring_in_data;
        end
        if (take && byte_count == 3'd2) begin
            data_low  <= ring_in_data;
            read_high <= read_value[15:8];
        end
        if (take && byte_count == 3'd3) begin
            data_high <= ring_in_data;
        end
    end

    // DECODE
    wire        for_node;
    wire        header_good;
    wire        packet_end;
    wire        well_formed;
    wire        read_insert;
    wire        write_now;
    wire        commit_now;
    wire        error_now;
    wire        status_write;
    wire        commit_pending;
    wire        refused;
    wire        setting_write;
    wire [15:0] write_word;

    assign for_node       = header[7:4] == NODE_ID;
    assign header_good    = header[3:2] == 2'b00 && header[1:0] != 2'd3;
    assign packet_end     = line_open && !ring_in_valid && byte_count != 3'd0;
    assign well_formed    = header_good && byte_count == 3'd4;
    assign read_insert    = take && for_node && header_good && header[1:0] == OP_READ && (byte_count == 3'd2 || byte_count == 3'd3);
    assign write_now      = packet_end && for_node && well_formed && header[1:0] == OP_WRITE;
    assign commit_now     = packet_end && for_node && well_formed && header[1:0] == OP_COMMIT;
    assign error_now      = packet_end && for_node && !well_formed;
    assign status_write   = write_now && address == STATUS;
    assign commit_pending = commit_request || ack;
    assign refused        = write_now && address != STATUS && commit_pending;
    assign setting_write  = write_now && address != STATUS && !commit_pending;
    assign write_word     = {data_high, data_low};

    // FORWARDING
    always @(posedge clk) begin
        if (reset) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= take;
        end
        if (read_insert) begin
            ring_out_data <= byte_count == 3'd2 ? read_value[7:0] : read_high;
        end else begin
            ring_out_data <= ring_in_data;
        end
    end

    // COMMIT REQUEST AND STATUS
    // The request stays up until the acknowledge arrives, and a new one waits
    // until the acknowledge has fallen, so commit_pending covers both halves.
    reg write_refused;
    reg packet_error;

    always @(posedge clk) begin
        if (reset) begin
            commit_request <= 1'b0;
            write_refused  <= 1'b0;
            packet_error   <= 1'b0;
        end else begin
            if (commit_request && ack) begin
                commit_request <= 1'b0;
            end else if (commit_now && !commit_pending) begin
                commit_request <= 1'b1;
            end
            write_refused <= (write_refused && !(status_write && data_low[1])) || refused;
            packet_error  <= (packet_error && !(status_write && data_low[2])) || error_now;
        end
    end

    // SETTINGS
    wire [511:0] register_values;   // 32 addresses of 16 bits
    genvar i;

    generate
        for (i = 0; i < 12; i = i + 1) begin : black
            wire        gclk_field;
            wire [15:0] extended;
            reg  [11:0] value;

            hdrm_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (setting_write && address == i),
                .force_on    (1'b0),
                .test_enable (scan_en),
                .gclk        (gclk_field)
            );

            always @(posedge gclk_field) begin
                value <= write_word[11:0];
            end

            assign extended                    = {4'd0, value};
            assign ring_settings[12*i +: 12]   = value;
            assign register_values[16*i +: 16] = extended;
        end

        for (i = 0; i < 15; i = i + 1) begin : field
            localparam WIDTH  = FIELD_WIDTHS[5*i +: 5];
            localparam OFFSET = FIELD_OFFSETS[9*i +: 9];

            wire             gclk_field;
            wire [15:0]      extended;
            reg  [WIDTH-1:0] value;

            hdrm_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (setting_write && address == 16 + i),
                .force_on    (1'b0),
                .test_enable (scan_en),
                .gclk        (gclk_field)
            );

            always @(posedge gclk_field) begin
                value <= write_word[WIDTH-1:0];
            end

            if (WIDTH < 16) begin : narrow
                assign extended = {{(16 - WIDTH){1'b0}}, value};
            end else begin : full
                assign extended = value;
            end

            assign ring_settings[OFFSET +: WIDTH]   = value;
            assign register_values[16*(16+i) +: 16] = extended;
        end
    endgenerate

    assign register_values[16*12 +: 64] = 64'd0;
    assign register_values[16*31 +: 16] = 16'd0;

    // READ DATA
    always @(*) begin
        if (address[7:5] == 3'd0) begin
            read_value = register_values[16*address[4:0] +: 16];
        end else if (address == STATUS) begin
            read_value = {9'd0, errors, 1'b0, packet_error, write_refused, commit_pending};
        end else if (address == ID) begin
            read_value = ID_VALUE;
        end else begin
            read_value = 16'd0;
        end
    end

endmodule
