// ----------------------------------------------------------------------------
// tfoe_lane_sum.sv
// Two-stage sum of one complex term per lane
// ----------------------------------------------------------------------------

module tfoe_lane_sum #(
    parameter int NUM_LANES = 4,
    parameter int WIDTH     = 25
) (
    input  logic                                  clk,
    input  logic                                  reset,

    input  logic                                  valid_in,
    input  logic [NUM_LANES-1:0][WIDTH-1:0]       term_i,
    input  logic [NUM_LANES-1:0][WIDTH-1:0]       term_q,

    output logic                                  valid_out,
    output logic signed [WIDTH+1:0]               sum_i,
    output logic signed [WIDTH+1:0]               sum_q
);

    localparam int PAIRS = NUM_LANES / 2;

    // ------------------------------------------------------------------------
    // Pair sums
    // ------------------------------------------------------------------------

    logic                    pair_valid;
    logic signed [WIDTH:0]   pair_i [PAIRS];
    logic signed [WIDTH:0]   pair_q [PAIRS];

    always_ff @(posedge clk) begin
        if (reset) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= valid_in;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_in) begin
            for (int p = 0; p < PAIRS; p++) begin
                pair_i[p] <= (WIDTH + 1)'(signed'(term_i[2 * p])) + (WIDTH + 1)'(signed'(term_i[2 * p + 1]));
                pair_q[p] <= (WIDTH + 1)'(signed'(term_q[2 * p])) + (WIDTH + 1)'(signed'(term_q[2 * p + 1]));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Total
    // ------------------------------------------------------------------------

    logic signed [WIDTH+1:0] total_i;
    logic signed [WIDTH+1:0] total_q;

    always_comb begin
        total_i = '0;
        total_q = '0;
        for (int p = 0; p < PAIRS; p++) begin
            total_i = total_i + (WIDTH + 2)'(pair_i[p]);
            total_q = total_q + (WIDTH + 2)'(pair_q[p]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_out <= 1'b0;
        end else begin
            valid_out <= pair_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pair_valid) begin
            sum_i <= total_i;
            sum_q <= total_q;
        end
    end

endmodule
