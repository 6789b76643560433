// ----------------------------------------------------------------------------
// tfoe_complex_multiplier.sv
// Pipelined complex multiplier with optional conjugate
// ----------------------------------------------------------------------------

module tfoe_complex_multiplier #(
    parameter int A_WIDTH   = 12,
    parameter int B_WIDTH   = 12,
    parameter int TAG_WIDTH = 1,
    parameter int PIECES    = 1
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
    localparam int PIECE_WIDTH   = B_WIDTH / PIECES;
    localparam int TOP_OFFSET    = PIECE_WIDTH * (PIECES - 1);
    localparam int TOP_WIDTH     = B_WIDTH - TOP_OFFSET;
    localparam int PART_WIDTH    = A_WIDTH + (PIECE_WIDTH + 1 > TOP_WIDTH ? PIECE_WIDTH + 1 : TOP_WIDTH);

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

    if (PIECES > 1) begin : g_pieces
        // Each product is taken in pieces of b, the lower ones unsigned, and
        // the pieces are added in the next stage.
        logic                            piece_valid;
        logic [TAG_WIDTH-1:0]            piece_tag;
        logic                            piece_conjugate;
        logic signed [PART_WIDTH-1:0]    part_ii [PIECES];
        logic signed [PART_WIDTH-1:0]    part_qq [PIECES];
        logic signed [PART_WIDTH-1:0]    part_iq [PIECES];
        logic signed [PART_WIDTH-1:0]    part_qi [PIECES];
        logic signed [PRODUCT_WIDTH-1:0] sum_ii  [PIECES];
        logic signed [PRODUCT_WIDTH-1:0] sum_qq  [PIECES];
        logic signed [PRODUCT_WIDTH-1:0] sum_iq  [PIECES];
        logic signed [PRODUCT_WIDTH-1:0] sum_qi  [PIECES];

        always_ff @(posedge clk) begin
            if (reset) begin
                piece_valid <= 1'b0;
            end else begin
                piece_valid <= valid_in;
            end
        end

        always_ff @(posedge clk) begin
            if (valid_in) begin
                piece_tag       <= tag_in;
                piece_conjugate <= conjugate;
            end
        end

        for (genvar p = 0; p < PIECES; p++) begin : g_piece
            localparam int OFFSET = PIECE_WIDTH * p;

            if (p == PIECES - 1) begin : g_top
                logic signed [TOP_WIDTH-1:0] top_i;
                logic signed [TOP_WIDTH-1:0] top_q;

                assign top_i = b_i[B_WIDTH-1:OFFSET];
                assign top_q = b_q[B_WIDTH-1:OFFSET];

                always_ff @(posedge clk) begin
                    if (valid_in) begin
                        part_ii[p] <= PART_WIDTH'(a_i * top_i);
                        part_qq[p] <= PART_WIDTH'(a_q * top_q);
                        part_iq[p] <= PART_WIDTH'(a_i * top_q);
                        part_qi[p] <= PART_WIDTH'(a_q * top_i);
                    end
                end
            end else begin : g_lower
                logic signed [PIECE_WIDTH:0] low_i;
                logic signed [PIECE_WIDTH:0] low_q;

                assign low_i = {1'b0, b_i[OFFSET +: PIECE_WIDTH]};
                assign low_q = {1'b0, b_q[OFFSET +: PIECE_WIDTH]};

                always_ff @(posedge clk) begin
                    if (valid_in) begin
                        part_ii[p] <= PART_WIDTH'(a_i * low_i);
                        part_qq[p] <= PART_WIDTH'(a_q * low_q);
                        part_iq[p] <= PART_WIDTH'(a_i * low_q);
                        part_qi[p] <= PART_WIDTH'(a_q * low_i);
                    end
                end
            end

            if (p == 0) begin : g_first
                assign sum_ii[p] = PRODUCT_WIDTH'(part_ii[p]);
                assign sum_qq[p] = PRODUCT_WIDTH'(part_qq[p]);
                assign sum_iq[p] = PRODUCT_WIDTH'(part_iq[p]);
                assign sum_qi[p] = PRODUCT_WIDTH'(part_qi[p]);
            end else begin : g_next
                assign sum_ii[p] = sum_ii[p - 1] + (PRODUCT_WIDTH'(part_ii[p]) <<< OFFSET);
                assign sum_qq[p] = sum_qq[p - 1] + (PRODUCT_WIDTH'(part_qq[p]) <<< OFFSET);
                assign sum_iq[p] = sum_iq[p - 1] + (PRODUCT_WIDTH'(part_iq[p]) <<< OFFSET);
                assign sum_qi[p] = sum_qi[p - 1] + (PRODUCT_WIDTH'(part_qi[p]) <<< OFFSET);
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                real_valid <= 1'b0;
            end else begin
                real_valid <= piece_valid;
            end
        end

        always_ff @(posedge clk) begin
            if (piece_valid) begin
                real_tag       <= piece_tag;
                real_conjugate <= piece_conjugate;
                product_ii     <= sum_ii[PIECES - 1];
                product_qq     <= sum_qq[PIECES - 1];
                product_iq     <= sum_iq[PIECES - 1];
                product_qi     <= sum_qi[PIECES - 1];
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
