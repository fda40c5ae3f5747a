// Reset synchronizer with asynchronous assertion and release after two flops.
// With PORT_ORDER set, two more flops order the reset between the port
// handshake registers and the logic behind them.
module hdrm_reset_sync #(
    parameter PORT_ORDER = 0
) (
    input  clk,
    input  rst_n,
    input  test_mode,
    output reset,        // the logic behind the ports
    output port_reset    // the port handshake registers
);

    reg  first_stage;
    reg  second_stage;
    wire functional;
    wire reset_n;
    wire port_reset_n;
    wire logic_run;
    wire port_run;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // PORT ORDER
    // port_stage samples the synchronizer and resets the port registers from
    // the next edge. logic_stage follows it one edge later when the reset
    // asserts, and at the same edge when it is released, because the release
    // of second_stage comes from a clock edge. While both stages are high the
    // AND term holds logic_stage's input high, so the asynchronous fall of
    // second_stage reaches the logic only through port_stage, one edge after
    // the port registers. Both stages are clocked, so the order does not
    // depend on the reset tree's delay. The input is a kit AO21 cell, so that
    // synthesis keeps the term that masks the fall.
    generate
        if (PORT_ORDER != 0) begin : g_order
            reg  port_stage;
            reg  logic_stage;
            wire logic_next;

            AO21x1_ASAP7_75t_R u_logic_next (
                .A1 (port_stage),
                .A2 (logic_stage),
                .B  (second_stage),
                .Y  (logic_next)
            );

            always @(posedge clk) begin
                port_stage  <= second_stage;
                logic_stage <= logic_next;
            end

            assign port_run  = port_stage;
            assign logic_run = logic_stage;
        end else begin : g_direct
            assign port_run  = second_stage;
            assign logic_run = second_stage;
        end
    endgenerate

    // TEST BYPASS
    // Scan takes the reset straight from the pin so that it stays controllable.
    // The select is a kit AND-OR cell rather than inferred logic, because
    // synthesis otherwise adds a consensus term that joins the raw pin to the
    // output even while test_mode is held low.
    assign functional = !test_mode;

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (logic_run),
        .A2 (functional),
        .B1 (rst_n),
        .B2 (test_mode),
        .Y  (reset_n)
    );

    generate
        if (PORT_ORDER != 0) begin : g_port_bypass
            AO22x1_ASAP7_75t_R u_port_bypass (
                .A1 (port_run),
                .A2 (functional),
                .B1 (rst_n),
                .B2 (test_mode),
                .Y  (port_reset_n)
            );
        end else begin : g_port_same
            assign port_reset_n = reset_n;
        end
    endgenerate

    assign reset      = !reset_n;
    assign port_reset = !port_reset_n;

endmodule
