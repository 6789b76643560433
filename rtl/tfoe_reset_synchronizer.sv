// ----------------------------------------------------------------------------
// tfoe_reset_synchronizer.sv
// Reset synchronizer with asynchronous assertion
// ----------------------------------------------------------------------------
// The synchronized reset passes two plain flip-flops before any synchronous
// or gate use (design review R12). With PORT_STAGE set, a third plain stage
// follows for the logic, and port_reset_out, taken from the second, clears
// the stream ports one cycle ahead of the logic behind them, so that no port
// completes a transfer at an edge at which its unit is in reset (interface
// specification, section 5.2). Without it, port_reset_out is reset_out.

module tfoe_reset_synchronizer #(
    parameter bit PORT_STAGE = 1'b0
) (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_out,
    output logic port_reset_out
);

    localparam int PIPE_STAGES = PORT_STAGE ? 3 : 2;

    logic [1:0]             sync_stage;
    logic [PIPE_STAGES-1:0] pipe_stage;

    // Synchronizer, asserted asynchronously
    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            sync_stage <= 2'b11;
        end else begin
            sync_stage <= {sync_stage[0], 1'b0};
        end
    end

    // Pipeline for distribution
    always_ff @(posedge clk) begin
        pipe_stage <= {pipe_stage[PIPE_STAGES-2:0], sync_stage[1]};
    end

    // Scan test drives the reset straight from its pin, through one kept
    // multiplexer cell
    tfoe_reset_bypass u_bypass (
        .test_mode    (test_mode),
        .reset_n_in   (reset_n_in),
        .sync_reset_n (!pipe_stage[PIPE_STAGES-1]),
        .reset_out    (reset_out)
    );

    if (PORT_STAGE) begin : g_port_stage
        tfoe_reset_bypass u_port_bypass (
            .test_mode    (test_mode),
            .reset_n_in   (reset_n_in),
            .sync_reset_n (!pipe_stage[1]),
            .reset_out    (port_reset_out)
        );
    end else begin : g_no_port_stage
        assign port_reset_out = reset_out;
    end

endmodule
