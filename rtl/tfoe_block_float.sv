// ----------------------------------------------------------------------------
// tfoe_block_float.sv
// Correlation to block-floating slot converter
// ----------------------------------------------------------------------------

module tfoe_block_float (
    input  logic               clk,
    input  logic               reset,

    input  logic               valid_in,
    input  logic signed [35:0] value_i,
    input  logic signed [35:0] value_q,

    output logic               valid_out,
    output logic [31:0]        slot
);

    // ------------------------------------------------------------------------
    // Exponent
    // ------------------------------------------------------------------------

    // e is the least value for which both parts, shifted, fit 12 bits: the
    // highest bit that differs from the sign, less 10.
    logic [35:0] magnitude;
    logic [4:0]  exponent_next;

    assign magnitude = (value_i ^ {36{value_i[35]}}) | (value_q ^ {36{value_q[35]}});

    always_comb begin
        exponent_next = 5'd0;
        for (int bit_index = 11; bit_index <= 34; bit_index++) begin
            if (magnitude[bit_index]) begin
                exponent_next = 5'(bit_index - 10);
            end
        end
    end

    logic               exponent_valid;
    logic [4:0]         exponent;
    logic signed [35:0] held_i;
    logic signed [35:0] held_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            exponent_valid <= 1'b0;
        end else begin
            exponent_valid <= valid_in;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_in) begin
            exponent <= exponent_next;
            held_i   <= value_i;
            held_q   <= value_q;
        end
    end

    // ------------------------------------------------------------------------
    // Mantissa
    // ------------------------------------------------------------------------

    // rnd(v, e) is ((2 v >>> e) + 1) >>> 1, which also holds for e = 0, and
    // 2 v >>> e fits 13 bits.
    function automatic logic [11:0] mantissa(input logic signed [35:0] value, input logic [4:0] shift);
        logic signed [36:0] doubled;
        logic signed [12:0] scaled;
        logic signed [13:0] rounded;
        doubled = {value, 1'b0};
        scaled  = 13'(doubled >>> shift);
        rounded = (14'(scaled) + 14'sd1) >>> 1;
        if (rounded > 14'sd2047) begin
            return 12'h7FF;
        end
        return rounded[11:0];
    endfunction

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_out <= 1'b0;
        end else begin
            valid_out <= exponent_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (exponent_valid) begin
            slot <= {3'b000, exponent, mantissa(held_q, exponent), mantissa(held_i, exponent)};
        end
    end

endmodule
