// ----------------------------------------------------------------------------
// tfoe_complex_multiplier.sv
// Pipelined complex multiplier with optional conjugate
// ----------------------------------------------------------------------------

module tfoe_complex_multiplier #(
    parameter int A_WIDTH   = 12,
    parameter int B_WIDTH   = 12,
    parameter int TAG_WIDTH = 1,
    parameter bit SPLIT     = 1'b0
) (
    input  logic                             clk,
    input  logic                             reset,

    input  logic                             valid_in,
    input  logic [TAG_WIDTH-1:0]             tag_in,
    input  logic                             conjugate,
    input  logic signed [A_WIDTH-1:0]        a_i,
    input  logic signed [A_WIDTH-1:0]        a_q,
    input  logic signed [B_WIDTH-1:0]        b_i,
    input  logic signed [B_WIDTH-1:0]        b_q,

    output logic                             valid_out,
    output logic [TAG_WIDTH-1:0]             tag_out,
    output logic signed [A_WIDTH+B_WIDTH:0]  p_i,
    output logic signed [A_WIDTH+B_WIDTH:0]  p_q
);

    localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
    localparam int LOW_WIDTH     = B_WIDTH / 2;
    localparam int HIGH_WIDTH    = B_WIDTH - LOW_WIDTH;

    // ------------------------------------------------------------------------
    // Real products
    // ------------------------------------------------------------------------

    logic                            real_valid;
    logic [TAG_WIDTH-1:0]            real_tag;
    logic                            real_conjugate;
    logic signed [PRODUCT_WIDTH-1:0] product_ii;
    logic signed [PRODUCT_WIDTH-1:0] product_qq;
    logic signed [PRODUCT_WIDTH-1:0] product_iq;
    logic signed [PRODUCT_WIDTH-1:0] product_qi;

    if (SPLIT) begin : g_split
        // Each product is taken in two halves of b, the low half unsigned,
        // and the halves are added in the next stage.
        logic                                  half_valid;
        logic [TAG_WIDTH-1:0]                  half_tag;
        logic                                  half_conjugate;
        logic signed [A_WIDTH+HIGH_WIDTH-1:0]  high_ii;
        logic signed [A_WIDTH+HIGH_WIDTH-1:0]  high_qq;
        logic signed [A_WIDTH+HIGH_WIDTH-1:0]  high_iq;
        logic signed [A_WIDTH+HIGH_WIDTH-1:0]  high_qi;
        logic signed [A_WIDTH+LOW_WIDTH:0]     low_ii;
        logic signed [A_WIDTH+LOW_WIDTH:0]     low_qq;
        logic signed [A_WIDTH+LOW_WIDTH:0]     low_iq;
        logic signed [A_WIDTH+LOW_WIDTH:0]     low_qi;
        logic signed [HIGH_WIDTH-1:0]          b_i_high;
        logic signed [HIGH_WIDTH-1:0]          b_q_high;
        logic signed [LOW_WIDTH:0]             b_i_low;
        logic signed [LOW_WIDTH:0]             b_q_low;

        assign b_i_high = b_i[B_WIDTH-1:LOW_WIDTH];
        assign b_q_high = b_q[B_WIDTH-1:LOW_WIDTH];
        assign b_i_low  = {1'b0, b_i[LOW_WIDTH-1:0]};
        assign b_q_low  = {1'b0, b_q[LOW_WIDTH-1:0]};

        always_ff @(posedge clk) begin
            if (reset) begin
                half_valid <= 1'b0;
            end else begin
                half_valid <= valid_in;
            end
        end

        always_ff @(posedge clk) begin
            if (valid_in) begin
                half_tag       <= tag_in;
                half_conjugate <= conjugate;
                high_ii        <= a_i * b_i_high;
                high_qq        <= a_q * b_q_high;
                high_iq        <= a_i * b_q_high;
                high_qi        <= a_q * b_i_high;
                low_ii         <= a_i * b_i_low;
                low_qq         <= a_q * b_q_low;
                low_iq         <= a_i * b_q_low;
                low_qi         <= a_q * b_i_low;
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                real_valid <= 1'b0;
            end else begin
                real_valid <= half_valid;
            end
        end

        always_ff @(posedge clk) begin
            if (half_valid) begin
                real_tag       <= half_tag;
                real_conjugate <= half_conjugate;
                product_ii     <= (PRODUCT_WIDTH'(high_ii) <<< LOW_WIDTH) + PRODUCT_WIDTH'(low_ii);
                product_qq     <= (PRODUCT_WIDTH'(high_qq) <<< LOW_WIDTH) + PRODUCT_WIDTH'(low_qq);
                product_iq     <= (PRODUCT_WIDTH'(high_iq) <<< LOW_WIDTH) + PRODUCT_WIDTH'(low_iq);
                product_qi     <= (PRODUCT_WIDTH'(high_qi) <<< LOW_WIDTH) + PRODUCT_WIDTH'(low_qi);
            end
        end
    end else begin : g_single
        always_ff @(posedge clk) begin
            if (reset) begin
                real_valid <= 1'b0;
            end else begin
                real_valid <= valid_in;
            end
        end

        always_ff @(posedge clk) begin
            if (valid_in) begin
                real_tag       <= tag_in;
                real_conjugate <= conjugate;
                product_ii     <= a_i * b_i;
                product_qq     <= a_q * b_q;
                product_iq     <= a_i * b_q;
                product_qi     <= a_q * b_i;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Complex sum
    // ------------------------------------------------------------------------

    logic signed [PRODUCT_WIDTH:0] wide_ii;
    logic signed [PRODUCT_WIDTH:0] wide_qq;
    logic signed [PRODUCT_WIDTH:0] wide_iq;
    logic signed [PRODUCT_WIDTH:0] wide_qi;

    assign wide_ii = (PRODUCT_WIDTH + 1)'(product_ii);
    assign wide_qq = (PRODUCT_WIDTH + 1)'(product_qq);
    assign wide_iq = (PRODUCT_WIDTH + 1)'(product_iq);
    assign wide_qi = (PRODUCT_WIDTH + 1)'(product_qi);

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_out <= 1'b0;
        end else begin
            valid_out <= real_valid;
        end
    end

    // a * conj(b) is (ii + qq, qi - iq), and a * b is (ii - qq, iq + qi)
    always_ff @(posedge clk) begin
        if (real_valid) begin
            tag_out <= real_tag;
            if (real_conjugate) begin
                p_i <= wide_ii + wide_qq;
                p_q <= wide_qi - wide_iq;
            end else begin
                p_i <= wide_ii - wide_qq;
                p_q <= wide_iq + wide_qi;
            end
        end
    end

endmodule
