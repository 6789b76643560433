// ----------------------------------------------------------------------------
// tfoe_synchronizer.sv
// Single-bit flip-flop synchronizer
// ----------------------------------------------------------------------------

module tfoe_synchronizer #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic reset,
    input  logic data_in,
    output logic data_out
);

    logic [STAGES-1:0] stage;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage <= '0;
        end else begin
            stage <= {stage[STAGES-2:0], data_in};
        end
    end

    assign data_out = stage[STAGES-1];

endmodule
