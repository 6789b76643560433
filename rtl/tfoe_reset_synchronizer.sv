// ----------------------------------------------------------------------------
// tfoe_reset_synchronizer.sv
// Reset synchronizer with asynchronous assertion
// ----------------------------------------------------------------------------

module tfoe_reset_synchronizer (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_out
);

    logic [1:0] sync_stage;
    logic [1:0] pipe_stage;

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
        pipe_stage <= {pipe_stage[0], sync_stage[1]};
    end

    // Scan test drives the reset straight from its pin, through one kept
    // multiplexer cell
    tfoe_reset_bypass u_bypass (
        .test_mode    (test_mode),
        .reset_n_in   (reset_n_in),
        .sync_reset_n (!pipe_stage[1]),
        .reset_out    (reset_out)
    );

endmodule
