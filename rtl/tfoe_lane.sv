// ----------------------------------------------------------------------------
// tfoe_lane.sv
// Antenna lane datapath and shared multipliers
// ----------------------------------------------------------------------------

module tfoe_lane #(
    parameter int NUM_LANES  = 4,
    parameter int LANE_INDEX = 0
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // snapshot words, with the phasor of the word
    input  logic         word_valid,
    input  logic [255:0] word_data,
    input  logic         word_symbol,
    input  logic         word_group,
    input  logic         word_tone_lag,
    input  logic         word_subband_first,
    input  logic         word_subband_last,
    input  logic         word_output,
    input  logic [16:0]  phasor_cos,
    input  logic [16:0]  phasor_sin,
    input  logic [1:0]   lag,

    // corrected samples
    output logic         sample_valid,
    output logic [31:0]  sample_data,

    // sub-band correlations
    output logic         flush_valid,
    output logic [35:0]  flush_tone_i,
    output logic [35:0]  flush_tone_q,
    output logic [35:0]  flush_symbol_i,
    output logic [35:0]  flush_symbol_q,

    // combiner slots
    input  logic         comb_valid,
    input  logic         comb_start,
    input  logic         comb_first,
    input  logic         comb_last,
    input  logic         comb_slot,
    input  logic         comb_last_sweep,
    input  logic [127:0] comb_tone_word,
    input  logic [127:0] comb_symbol_word,
    input  logic [23:0]  comb_sigma,
    input  logic [4:0]   tone_exponent,
    input  logic [4:0]   symbol_exponent,

    // combiner terms
    output logic         z_valid,
    output logic [24:0]  z_i,
    output logic [24:0]  z_q,
    output logic         weight_valid,
    output logic [11:0]  weight_i,
    output logic [11:0]  weight_q,
    output logic [11:0]  symbol_value_i,
    output logic [11:0]  symbol_value_q,
    output logic         product_valid,
    output logic         product_external,
    output logic [33:0]  product_i,
    output logic [33:0]  product_q,

    // product for the combiner
    input  logic         external_valid,
    input  logic [15:0]  external_x_i,
    input  logic [15:0]  external_x_q,
    input  logic [16:0]  external_p_i,
    input  logic [16:0]  external_p_q
);

    localparam int GROUPS           = 4 / NUM_LANES;
    localparam int DELAY_DEPTH      = 64 * GROUPS;
    localparam int DELAY_BITS       = $clog2(DELAY_DEPTH);
    localparam int KEPT_DEPTH       = 32 * GROUPS;
    localparam int KEPT_BITS        = $clog2(KEPT_DEPTH);
    localparam int Z_COUNT          = 16 * GROUPS;
    localparam int DEROTATION_HOLD  = 12;
    localparam int CORRELATION_HOLD = 16 * GROUPS + 24;

    typedef struct packed {
        logic       product;
        logic       external;
        logic       symbol;
        logic       group;
        logic       tone_lag;
        logic       subband_first;
        logic       subband_last;
        logic       output_enable;
        logic [2:0] antenna;
    } sample_tag_t;

    typedef struct packed {
        logic       combine;
        logic       group;
        logic       start;
        logic       flush;
        logic       last_sweep;
        logic [4:0] shift;
    } term_tag_t;

    function automatic logic [11:0] saturate12(input logic signed [39:0] value);
        if (value > 40'sd2047) begin
            return 12'h7FF;
        end
        if (value < -40'sd2048) begin
            return 12'h800;
        end
        return value[11:0];
    endfunction

    // rnd(v, 16) then sat12, taken as ((v >>> 15) + 1) >>> 1
    function automatic logic [11:0] round16(input logic signed [35:0] value);
        logic signed [21:0] upper;
        upper = 22'(value >>> 15) + 22'sd1;
        return saturate12(40'(upper >>> 1));
    endfunction

    // (m << 12) >>> d of a stored mantissa
    function automatic logic signed [23:0] scale_mantissa(
        input logic signed [11:0] mantissa,
        input logic [4:0]         shift
    );
        logic signed [23:0] wide;
        wide = {mantissa, 12'b0};
        return wide >>> shift;
    endfunction

    // ------------------------------------------------------------------------
    // Group clock gates
    // ------------------------------------------------------------------------

    logic [3:0] derotation_hold;
    logic       derotation_start;
    logic       derotation_enable;
    logic       derotation_clk;
    logic [6:0] correlation_hold;
    logic       correlation_start;
    logic       correlation_enable;
    logic       correlation_clk;
    logic       sample_active;
    logic       product_active;
    logic       y_valid;
    logic       z_active;

    // Each group gate stays open for a fixed time after the last request, so
    // that the pipeline behind it drains.
    assign derotation_start  = word_valid || sample_active || product_active || external_valid;
    assign correlation_start = y_valid || comb_valid || z_active;

    always_ff @(posedge clk) begin
        if (reset || derotation_start) begin
            derotation_hold <= 4'(DEROTATION_HOLD);
        end else if (derotation_hold != 4'd0) begin
            derotation_hold <= derotation_hold - 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || correlation_start) begin
            correlation_hold <= 7'(CORRELATION_HOLD);
        end else if (correlation_hold != 7'd0) begin
            correlation_hold <= correlation_hold - 7'd1;
        end
    end

    assign derotation_enable  = reset || derotation_start || derotation_hold != 4'd0;
    assign correlation_enable = reset || correlation_start || correlation_hold != 7'd0;

    tfoe_clock_gate u_derotation_gate (
        .clk         (clk),
        .enable      (derotation_enable),
        .test_enable (scan_en),
        .gated_clk   (derotation_clk)
    );

    tfoe_clock_gate u_correlation_gate (
        .clk         (clk),
        .enable      (correlation_enable),
        .test_enable (scan_en),
        .gated_clk   (correlation_clk)
    );

    // ------------------------------------------------------------------------
    // Sample select
    // ------------------------------------------------------------------------

    // The snapshot buffer, the phase generator and the sequencer hold the
    // word, its phasor and its control until the next word, so the eight
    // samples are taken straight from the inputs.
    logic [2:0] sample_count;
    logic [2:0] sample_index;

    assign sample_index = word_valid ? 3'd0 : sample_count;

    always_ff @(posedge derotation_clk) begin
        if (reset) begin
            sample_active <= 1'b0;
            sample_count  <= 3'd0;
        end else if (word_valid) begin
            sample_active <= 1'b1;
            sample_count  <= 3'd1;
        end else if (sample_active) begin
            sample_count <= sample_count + 3'd1;
            if (sample_count == 3'd7) begin
                sample_active <= 1'b0;
            end
        end
    end

    // Products for the combiner share the multiplier with the samples
    logic [11:0] hold_tone_i [GROUPS];
    logic [11:0] hold_tone_q [GROUPS];
    logic [11:0] z_weight_i  [GROUPS];
    logic [11:0] z_weight_q  [GROUPS];
    logic        product_slot;
    logic        product_index;

    assign product_index = GROUPS > 1 ? product_slot : 1'b0;

    logic              x_load;
    logic signed [15:0] x_next_i;
    logic signed [15:0] x_next_q;
    logic signed [16:0] p_next_i;
    logic signed [16:0] p_next_q;
    sample_tag_t       x_next_tag;

    always_comb begin
        x_load     = word_valid || sample_active || product_active || external_valid;
        x_next_tag.product       = 1'b0;
        x_next_tag.external      = 1'b0;
        x_next_tag.symbol        = word_symbol;
        x_next_tag.group         = word_group;
        x_next_tag.tone_lag      = word_tone_lag;
        x_next_tag.subband_first = word_subband_first;
        x_next_tag.subband_last  = word_subband_last;
        x_next_tag.output_enable = word_output;
        x_next_tag.antenna       = sample_index;
        x_next_i   = word_data[32 * sample_index +: 16];
        x_next_q   = word_data[32 * sample_index + 16 +: 16];
        p_next_i   = phasor_cos;
        p_next_q   = phasor_sin;
        if (product_active) begin
            x_next_tag.product  = 1'b1;
            x_next_tag.external = 1'b0;
            x_next_i = 16'(signed'(hold_tone_i[product_index]));
            x_next_q = 16'(signed'(hold_tone_q[product_index]));
            p_next_i = 17'(signed'(z_weight_i[product_index]));
            p_next_q = 17'(signed'(z_weight_q[product_index]));
        end else if (external_valid) begin
            x_next_tag.product  = 1'b1;
            x_next_tag.external = 1'b1;
            x_next_i = external_x_i;
            x_next_q = external_x_q;
            p_next_i = external_p_i;
            p_next_q = external_p_q;
        end
    end

    logic               x_valid;
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;
    logic signed [16:0] x_cos;
    logic signed [16:0] x_sin;
    sample_tag_t        x_tag;

    always_ff @(posedge derotation_clk) begin
        if (reset) begin
            x_valid <= 1'b0;
        end else begin
            x_valid <= x_load;
        end
    end

    always_ff @(posedge derotation_clk) begin
        if (x_load) begin
            x_i   <= x_next_i;
            x_q   <= x_next_q;
            x_cos <= p_next_i;
            x_sin <= p_next_q;
            x_tag <= x_next_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Derotation
    // ------------------------------------------------------------------------

    logic               derotated_valid;
    sample_tag_t        derotated_tag;
    logic signed [33:0] derotated_i;
    logic signed [33:0] derotated_q;

    tfoe_complex_multiplier #(
        .A_WIDTH   (16),
        .B_WIDTH   (17),
        .TAG_WIDTH ($bits(sample_tag_t)),
        .PIECES    (3)
    ) u_derotation_multiplier (
        .clk       (derotation_clk),
        .reset     (reset),
        .valid_in  (x_valid),
        .tag_in    (x_tag),
        .conjugate (1'b1),
        .a_i       (x_i),
        .a_q       (x_q),
        .b_i       (x_cos),
        .b_q       (x_sin),
        .valid_out (derotated_valid),
        .tag_out   (derotated_tag),
        .p_i       (derotated_i),
        .p_q       (derotated_q)
    );

    // rnd(v, 19) then sat12, taken as ((v >>> 18) + 1) >>> 1
    logic signed [16:0] rounded_i;
    logic signed [16:0] rounded_q;

    assign rounded_i = 17'(derotated_i >>> 18) + 17'sd1;
    assign rounded_q = 17'(derotated_q >>> 18) + 17'sd1;

    sample_tag_t        y_tag;
    logic signed [11:0] y_i;
    logic signed [11:0] y_q;
    logic               sample_y_valid;

    always_ff @(posedge derotation_clk) begin
        if (reset) begin
            sample_y_valid <= 1'b0;
            product_valid  <= 1'b0;
        end else begin
            sample_y_valid <= derotated_valid && !derotated_tag.product;
            product_valid  <= derotated_valid && derotated_tag.product;
        end
    end

    always_ff @(posedge derotation_clk) begin
        if (derotated_valid && !derotated_tag.product) begin
            y_tag <= derotated_tag;
            y_i   <= saturate12(40'(rounded_i >>> 1));
            y_q   <= saturate12(40'(rounded_q >>> 1));
        end
    end

    always_ff @(posedge derotation_clk) begin
        if (derotated_valid && derotated_tag.product) begin
            product_external <= derotated_tag.external;
            product_i        <= derotated_i;
            product_q        <= derotated_q;
        end
    end

    assign y_valid = sample_y_valid;

    // ------------------------------------------------------------------------
    // Combiner slot
    // ------------------------------------------------------------------------

    logic [31:0]        tone_slot;
    logic [31:0]        symbol_slot;
    logic signed [11:0] slot_tone_i;
    logic signed [11:0] slot_tone_q;
    logic [4:0]         slot_tone_shift;
    logic signed [11:0] slot_symbol_i;
    logic signed [11:0] slot_symbol_q;
    logic [4:0]         slot_symbol_shift;

    if (GROUPS > 1) begin : g_two_slots
        assign tone_slot   = comb_slot ? comb_tone_word[32 * (LANE_INDEX + NUM_LANES) +: 32]
                                       : comb_tone_word[32 * LANE_INDEX +: 32];
        assign symbol_slot = comb_slot ? comb_symbol_word[32 * (LANE_INDEX + NUM_LANES) +: 32]
                                       : comb_symbol_word[32 * LANE_INDEX +: 32];
    end else begin : g_one_slot
        assign tone_slot   = comb_tone_word[32 * LANE_INDEX +: 32];
        assign symbol_slot = comb_symbol_word[32 * LANE_INDEX +: 32];
    end

    assign slot_tone_i       = tone_slot[11:0];
    assign slot_tone_q       = tone_slot[23:12];
    assign slot_tone_shift   = tone_exponent - tone_slot[28:24];
    assign slot_symbol_i     = symbol_slot[11:0];
    assign slot_symbol_q     = symbol_slot[23:12];
    assign slot_symbol_shift = symbol_exponent - symbol_slot[28:24];

    // ------------------------------------------------------------------------
    // Tone-lag delay line
    // ------------------------------------------------------------------------

    // In the sweeps the delay line keeps the tone-lag mantissas of a quad,
    // with their shifts beside them, until the Z terms of the quad are formed.
    logic [23:0]           delay_line [DELAY_DEPTH];
    logic [4:0]            kept_shift [KEPT_DEPTH];
    logic [DELAY_BITS-1:0] write_pointer;
    logic [DELAY_BITS-1:0] z_pointer;
    logic [DELAY_BITS-1:0] lag_distance;
    logic [DELAY_BITS-1:0] read_pointer;
    logic [23:0]           delayed_sample;
    logic [4:0]            delayed_shift;
    logic                  delay_write;
    logic [23:0]           delay_write_data;

    always_comb begin
        case (lag)
            2'd0:    lag_distance = DELAY_BITS'(16 * GROUPS);
            2'd1:    lag_distance = DELAY_BITS'(32 * GROUPS);
            default: lag_distance = DELAY_BITS'(64 * GROUPS);
        endcase
    end

    assign read_pointer     = z_active ? z_pointer : write_pointer - lag_distance;
    assign delayed_sample   = delay_line[read_pointer];
    assign delayed_shift    = kept_shift[z_pointer[KEPT_BITS-1:0]];
    assign delay_write      = y_valid || comb_valid;
    assign delay_write_data = comb_valid ? {slot_tone_q, slot_tone_i} : {y_q, y_i};

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            write_pointer <= '0;
        end else if (delay_write) begin
            write_pointer <= write_pointer + 1'b1;
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (delay_write) begin
            delay_line[write_pointer] <= delay_write_data;
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (comb_valid) begin
            kept_shift[write_pointer[KEPT_BITS-1:0]] <= slot_tone_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Symbol-lag delay and corrected sample
    // ------------------------------------------------------------------------

    logic [23:0]        symbol_delay [8];
    logic signed [11:0] first_i;
    logic signed [11:0] first_q;
    logic signed [12:0] sum_i;
    logic signed [12:0] sum_q;

    assign first_i = symbol_delay[y_tag.antenna][11:0];
    assign first_q = symbol_delay[y_tag.antenna][23:12];
    assign sum_i   = 13'(first_i) + 13'(y_i);
    assign sum_q   = 13'(first_q) + 13'(y_q);

    always_ff @(posedge correlation_clk) begin
        if (y_valid && !y_tag.symbol) begin
            symbol_delay[y_tag.antenna] <= {y_q, y_i};
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= y_valid && y_tag.symbol && y_tag.output_enable;
        end
    end

    // r = 8 (y0 + y1) is exact in 16 bits
    always_ff @(posedge correlation_clk) begin
        if (y_valid && y_tag.symbol && y_tag.output_enable) begin
            sample_data <= {sum_q, 3'b000, sum_i, 3'b000};
        end
    end

    // ------------------------------------------------------------------------
    // Z phase control
    // ------------------------------------------------------------------------

    logic       z_start;
    logic       z_last_sweep;
    logic [5:0] z_count;
    logic       z_slot;
    logic       z_index;

    assign z_slot  = GROUPS > 1 ? z_count[0] : 1'b0;
    assign z_index = GROUPS > 1 ? z_slot : 1'b0;

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            z_active <= 1'b0;
            z_count  <= 6'd0;
        end else if (z_start) begin
            z_active <= 1'b1;
            z_count  <= 6'd0;
        end else if (z_active) begin
            z_count <= z_count + 6'd1;
            if (z_count == 6'(Z_COUNT - 1)) begin
                z_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            z_pointer <= '0;
        end else if (comb_start) begin
            z_pointer <= write_pointer;
        end else if (z_active) begin
            z_pointer <= z_pointer + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Tone-lag multiplier
    // ------------------------------------------------------------------------

    logic               tone_load;
    logic               tone_operand_valid;
    logic               tone_conjugate;
    logic signed [11:0] tone_a_i;
    logic signed [11:0] tone_a_q;
    logic signed [11:0] tone_b_i;
    logic signed [11:0] tone_b_q;
    term_tag_t          tone_operand_tag;

    assign tone_load = y_valid || comb_valid;

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            tone_operand_valid <= 1'b0;
        end else begin
            tone_operand_valid <= tone_load;
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (comb_valid) begin
            tone_conjugate              <= 1'b0;
            tone_a_i                    <= slot_tone_i;
            tone_a_q                    <= slot_tone_q;
            tone_b_i                    <= comb_sigma[11:0];
            tone_b_q                    <= comb_sigma[23:12];
            tone_operand_tag.combine    <= 1'b1;
            tone_operand_tag.group      <= comb_slot;
            tone_operand_tag.start      <= comb_first;
            tone_operand_tag.flush      <= comb_last;
            tone_operand_tag.last_sweep <= comb_last_sweep;
            tone_operand_tag.shift      <= slot_tone_shift;
        end else if (y_valid) begin
            tone_conjugate              <= 1'b1;
            tone_a_i                    <= y_i;
            tone_a_q                    <= y_q;
            tone_b_i                    <= y_tag.tone_lag ? delayed_sample[11:0] : 12'd0;
            tone_b_q                    <= y_tag.tone_lag ? delayed_sample[23:12] : 12'd0;
            tone_operand_tag.combine    <= 1'b0;
            tone_operand_tag.group      <= y_tag.group;
            tone_operand_tag.start      <= y_tag.subband_first && !y_tag.symbol;
            tone_operand_tag.flush      <= y_tag.subband_last && y_tag.symbol;
            tone_operand_tag.last_sweep <= 1'b0;
            tone_operand_tag.shift      <= 5'd0;
        end
    end

    logic               tone_product_valid;
    term_tag_t          tone_product_tag;
    logic signed [24:0] tone_product_i;
    logic signed [24:0] tone_product_q;

    tfoe_complex_multiplier #(
        .A_WIDTH   (12),
        .B_WIDTH   (12),
        .TAG_WIDTH ($bits(term_tag_t)),
        .PIECES    (2)
    ) u_tone_multiplier (
        .clk       (correlation_clk),
        .reset     (reset),
        .valid_in  (tone_operand_valid),
        .tag_in    (tone_operand_tag),
        .conjugate (tone_conjugate),
        .a_i       (tone_a_i),
        .a_q       (tone_a_q),
        .b_i       (tone_b_i),
        .b_q       (tone_b_q),
        .valid_out (tone_product_valid),
        .tag_out   (tone_product_tag),
        .p_i       (tone_product_i),
        .p_q       (tone_product_q)
    );

    logic               tone_term_valid;
    term_tag_t          tone_term_tag;
    logic signed [24:0] tone_term_i;
    logic signed [24:0] tone_term_q;

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            tone_term_valid <= 1'b0;
        end else begin
            tone_term_valid <= tone_product_valid;
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (tone_product_valid) begin
            tone_term_tag <= tone_product_tag;
            tone_term_i   <= tone_product_i >>> tone_product_tag.shift;
            tone_term_q   <= tone_product_q >>> tone_product_tag.shift;
        end
    end

    // ------------------------------------------------------------------------
    // Symbol-lag multiplier
    // ------------------------------------------------------------------------

    logic               symbol_load;
    logic               symbol_operand_valid;
    logic signed [11:0] symbol_a_i;
    logic signed [11:0] symbol_a_q;
    logic signed [11:0] symbol_b_i;
    logic signed [11:0] symbol_b_q;
    term_tag_t          symbol_operand_tag;

    assign symbol_load = (y_valid && y_tag.symbol) || z_active;

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            symbol_operand_valid <= 1'b0;
        end else begin
            symbol_operand_valid <= symbol_load;
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (z_active) begin
            symbol_a_i                    <= z_weight_i[z_index];
            symbol_a_q                    <= z_weight_q[z_index];
            symbol_b_i                    <= delayed_sample[11:0];
            symbol_b_q                    <= delayed_sample[23:12];
            symbol_operand_tag.combine    <= 1'b1;
            symbol_operand_tag.group      <= z_slot;
            symbol_operand_tag.start      <= 1'b0;
            symbol_operand_tag.flush      <= 1'b0;
            symbol_operand_tag.last_sweep <= 1'b0;
            symbol_operand_tag.shift      <= delayed_shift;
        end else if (y_valid && y_tag.symbol) begin
            symbol_a_i                    <= y_i;
            symbol_a_q                    <= y_q;
            symbol_b_i                    <= first_i;
            symbol_b_q                    <= first_q;
            symbol_operand_tag.combine    <= 1'b0;
            symbol_operand_tag.group      <= y_tag.group;
            symbol_operand_tag.start      <= y_tag.subband_first;
            symbol_operand_tag.flush      <= y_tag.subband_last;
            symbol_operand_tag.last_sweep <= 1'b0;
            symbol_operand_tag.shift      <= 5'd0;
        end
    end

    logic               symbol_product_valid;
    term_tag_t          symbol_product_tag;
    logic signed [24:0] symbol_product_i;
    logic signed [24:0] symbol_product_q;

    tfoe_complex_multiplier #(
        .A_WIDTH   (12),
        .B_WIDTH   (12),
        .TAG_WIDTH ($bits(term_tag_t)),
        .PIECES    (2)
    ) u_symbol_multiplier (
        .clk       (correlation_clk),
        .reset     (reset),
        .valid_in  (symbol_operand_valid),
        .tag_in    (symbol_operand_tag),
        .conjugate (1'b1),
        .a_i       (symbol_a_i),
        .a_q       (symbol_a_q),
        .b_i       (symbol_b_i),
        .b_q       (symbol_b_q),
        .valid_out (symbol_product_valid),
        .tag_out   (symbol_product_tag),
        .p_i       (symbol_product_i),
        .p_q       (symbol_product_q)
    );

    logic               symbol_term_valid;
    term_tag_t          symbol_term_tag;
    logic signed [24:0] symbol_term_i;
    logic signed [24:0] symbol_term_q;

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            symbol_term_valid <= 1'b0;
        end else begin
            symbol_term_valid <= symbol_product_valid;
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (symbol_product_valid) begin
            symbol_term_tag <= symbol_product_tag;
            symbol_term_i   <= symbol_product_i >>> symbol_product_tag.shift;
            symbol_term_q   <= symbol_product_q >>> symbol_product_tag.shift;
        end
    end

    // ------------------------------------------------------------------------
    // Rotating accumulators
    // ------------------------------------------------------------------------

    logic signed [35:0] tone_head_i   [GROUPS];
    logic signed [35:0] tone_head_q   [GROUPS];
    logic signed [35:0] tone_sum_i    [GROUPS];
    logic signed [35:0] tone_sum_q    [GROUPS];
    logic signed [35:0] symbol_sum_i  [GROUPS];
    logic signed [35:0] symbol_sum_q  [GROUPS];
    logic               tone_index;
    logic               symbol_index;

    assign tone_index   = GROUPS > 1 ? tone_term_tag.group : 1'b0;
    assign symbol_index = GROUPS > 1 ? symbol_term_tag.group : 1'b0;

    for (genvar g = 0; g < GROUPS; g++) begin : g_ring
        logic signed [35:0] tone_ring_i   [8];
        logic signed [35:0] tone_ring_q   [8];
        logic signed [35:0] symbol_ring_i [8];
        logic signed [35:0] symbol_ring_q [8];
        logic               tone_selected;
        logic               symbol_selected;

        assign tone_selected   = tone_term_valid && tone_index == 1'(g);
        assign symbol_selected = symbol_term_valid && !symbol_term_tag.combine && symbol_index == 1'(g);

        assign tone_head_i[g]  = tone_ring_i[7];
        assign tone_head_q[g]  = tone_ring_q[7];
        assign tone_sum_i[g]   = (tone_term_tag.start ? 36'sd0 : tone_ring_i[7]) + 36'(tone_term_i);
        assign tone_sum_q[g]   = (tone_term_tag.start ? 36'sd0 : tone_ring_q[7]) + 36'(tone_term_q);
        assign symbol_sum_i[g] = (symbol_term_tag.start ? 36'sd0 : symbol_ring_i[7]) + 36'(symbol_term_i);
        assign symbol_sum_q[g] = (symbol_term_tag.start ? 36'sd0 : symbol_ring_q[7]) + 36'(symbol_term_q);

        // In the sweeps the head entry accumulates Y in place
        always_ff @(posedge correlation_clk) begin
            if (tone_selected && tone_term_tag.combine) begin
                tone_ring_i[7] <= tone_sum_i[g];
                tone_ring_q[7] <= tone_sum_q[g];
            end else if (tone_selected) begin
                tone_ring_i[0] <= tone_sum_i[g];
                tone_ring_q[0] <= tone_sum_q[g];
                for (int e = 1; e < 8; e++) begin
                    tone_ring_i[e] <= tone_ring_i[e - 1];
                    tone_ring_q[e] <= tone_ring_q[e - 1];
                end
            end
        end

        always_ff @(posedge correlation_clk) begin
            if (symbol_selected) begin
                symbol_ring_i[0] <= symbol_sum_i[g];
                symbol_ring_q[0] <= symbol_sum_q[g];
                for (int e = 1; e < 8; e++) begin
                    symbol_ring_i[e] <= symbol_ring_i[e - 1];
                    symbol_ring_q[e] <= symbol_ring_q[e - 1];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sub-band flush
    // ------------------------------------------------------------------------

    logic flush_next;

    assign flush_next = tone_term_valid && !tone_term_tag.combine && tone_term_tag.flush;

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            flush_valid <= 1'b0;
        end else begin
            flush_valid <= flush_next;
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (flush_next) begin
            flush_tone_i   <= tone_sum_i[tone_index];
            flush_tone_q   <= tone_sum_q[tone_index];
            flush_symbol_i <= symbol_sum_i[symbol_index];
            flush_symbol_q <= symbol_sum_q[symbol_index];
        end
    end

    // ------------------------------------------------------------------------
    // Z terms
    // ------------------------------------------------------------------------

    logic z_next;

    assign z_next = symbol_term_valid && symbol_term_tag.combine;

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            z_valid <= 1'b0;
        end else begin
            z_valid <= z_next;
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (z_next) begin
            z_i <= symbol_term_i;
            z_q <= symbol_term_q;
        end
    end

    // ------------------------------------------------------------------------
    // Antenna weights
    // ------------------------------------------------------------------------

    logic        y_done;
    logic        y_done_group;
    logic        y_done_last_sweep;
    logic        y_done_index;
    logic [11:0] weight_next_i [GROUPS];
    logic [11:0] weight_next_q [GROUPS];

    assign y_done_index = GROUPS > 1 ? y_done_group : 1'b0;

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            y_done <= 1'b0;
        end else begin
            y_done <= tone_term_valid && tone_term_tag.combine && tone_term_tag.flush;
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (tone_term_valid && tone_term_tag.combine && tone_term_tag.flush) begin
            y_done_group      <= tone_term_tag.group;
            y_done_last_sweep <= tone_term_tag.last_sweep;
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (y_done) begin
            weight_next_i[y_done_index] <= round16(tone_head_i[y_done_index]);
            weight_next_q[y_done_index] <= round16(tone_head_q[y_done_index]);
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            z_start <= 1'b0;
        end else begin
            z_start <= y_done && y_done_index == 1'(GROUPS - 1);
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (y_done && y_done_index == 1'(GROUPS - 1)) begin
            z_last_sweep <= y_done_last_sweep;
        end
    end

    // ------------------------------------------------------------------------
    // Antenna sums of the stored correlations
    // ------------------------------------------------------------------------

    logic               sum_operand_valid;
    logic               sum_operand_group;
    logic               sum_operand_first;
    logic               sum_operand_last;
    logic signed [11:0] sum_tone_i;
    logic signed [11:0] sum_tone_q;
    logic [4:0]         sum_tone_shift;
    logic signed [11:0] sum_symbol_i;
    logic signed [11:0] sum_symbol_q;
    logic [4:0]         sum_symbol_shift;

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            sum_operand_valid <= 1'b0;
        end else begin
            sum_operand_valid <= comb_valid && comb_last_sweep;
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (comb_valid && comb_last_sweep) begin
            sum_operand_group <= comb_slot;
            sum_operand_first <= comb_first;
            sum_operand_last  <= comb_last;
            sum_tone_i        <= slot_tone_i;
            sum_tone_q        <= slot_tone_q;
            sum_tone_shift    <= slot_tone_shift;
            sum_symbol_i      <= slot_symbol_i;
            sum_symbol_q      <= slot_symbol_q;
            sum_symbol_shift  <= slot_symbol_shift;
        end
    end

    logic               sum_term_valid;
    logic               sum_term_group;
    logic               sum_term_first;
    logic               sum_term_last;
    logic signed [23:0] tone_scaled_i;
    logic signed [23:0] tone_scaled_q;
    logic signed [23:0] symbol_scaled_i;
    logic signed [23:0] symbol_scaled_q;

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            sum_term_valid <= 1'b0;
        end else begin
            sum_term_valid <= sum_operand_valid;
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (sum_operand_valid) begin
            sum_term_group  <= sum_operand_group;
            sum_term_first  <= sum_operand_first;
            sum_term_last   <= sum_operand_last;
            tone_scaled_i   <= scale_mantissa(sum_tone_i, sum_tone_shift);
            tone_scaled_q   <= scale_mantissa(sum_tone_q, sum_tone_shift);
            symbol_scaled_i <= scale_mantissa(sum_symbol_i, sum_symbol_shift);
            symbol_scaled_q <= scale_mantissa(sum_symbol_q, sum_symbol_shift);
        end
    end

    logic signed [27:0] tone_total_i   [GROUPS];
    logic signed [27:0] tone_total_q   [GROUPS];
    logic signed [27:0] symbol_total_i [GROUPS];
    logic signed [27:0] symbol_total_q [GROUPS];
    logic               sum_index;
    logic               total_done;
    logic               total_group;
    logic               total_index;

    assign sum_index = GROUPS > 1 ? sum_term_group : 1'b0;

    always_ff @(posedge correlation_clk) begin
        if (sum_term_valid && sum_term_first) begin
            tone_total_i[sum_index]   <= 28'(tone_scaled_i);
            tone_total_q[sum_index]   <= 28'(tone_scaled_q);
            symbol_total_i[sum_index] <= 28'(symbol_scaled_i);
            symbol_total_q[sum_index] <= 28'(symbol_scaled_q);
        end else if (sum_term_valid) begin
            tone_total_i[sum_index]   <= tone_total_i[sum_index] + 28'(tone_scaled_i);
            tone_total_q[sum_index]   <= tone_total_q[sum_index] + 28'(tone_scaled_q);
            symbol_total_i[sum_index] <= symbol_total_i[sum_index] + 28'(symbol_scaled_i);
            symbol_total_q[sum_index] <= symbol_total_q[sum_index] + 28'(symbol_scaled_q);
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            total_done <= 1'b0;
        end else begin
            total_done <= sum_term_valid && sum_term_last;
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (sum_term_valid && sum_term_last) begin
            total_group <= sum_index;
        end
    end

    logic [11:0] tone_value_i        [GROUPS];
    logic [11:0] tone_value_q        [GROUPS];
    logic [11:0] symbol_value_next_i [GROUPS];
    logic [11:0] symbol_value_next_q [GROUPS];

    assign total_index = GROUPS > 1 ? total_group : 1'b0;

    always_ff @(posedge correlation_clk) begin
        if (total_done) begin
            tone_value_i[total_index]        <= round16(36'(tone_total_i[total_index]));
            tone_value_q[total_index]        <= round16(36'(tone_total_q[total_index]));
            symbol_value_next_i[total_index] <= round16(36'(symbol_total_i[total_index]));
            symbol_value_next_q[total_index] <= round16(36'(symbol_total_q[total_index]));
        end
    end

    // ------------------------------------------------------------------------
    // Quad results
    // ------------------------------------------------------------------------

    logic [11:0] hold_symbol_i [GROUPS];
    logic [11:0] hold_symbol_q [GROUPS];

    always_ff @(posedge correlation_clk) begin
        if (z_start) begin
            for (int g = 0; g < GROUPS; g++) begin
                z_weight_i[g]    <= weight_next_i[g];
                z_weight_q[g]    <= weight_next_q[g];
                hold_tone_i[g]   <= tone_value_i[g];
                hold_tone_q[g]   <= tone_value_q[g];
                hold_symbol_i[g] <= symbol_value_next_i[g];
                hold_symbol_q[g] <= symbol_value_next_q[g];
            end
        end
    end

    // The last sweep sends w and u of each slot, and forms conj(w) t
    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            product_active <= 1'b0;
            product_slot   <= 1'b0;
        end else if (z_start) begin
            product_active <= z_last_sweep;
            product_slot   <= 1'b0;
        end else if (product_active) begin
            product_slot <= !product_slot;
            if (product_index == 1'(GROUPS - 1)) begin
                product_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (reset) begin
            weight_valid <= 1'b0;
        end else begin
            weight_valid <= product_active;
        end
    end

    always_ff @(posedge correlation_clk) begin
        if (product_active) begin
            weight_i       <= z_weight_i[product_index];
            weight_q       <= z_weight_q[product_index];
            symbol_value_i <= hold_symbol_i[product_index];
            symbol_value_q <= hold_symbol_q[product_index];
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Correlation gate open only on a request and its hold
    a_correlation_gate_opens: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        correlation_enable && !$past(correlation_enable) |-> correlation_start);

    a_correlation_hold_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        correlation_hold <= 7'(CORRELATION_HOLD));

endmodule
