// ----------------------------------------------------------------------------
// tfoe_combiner.sv
// Power-iteration sweeps and antenna combination
// ----------------------------------------------------------------------------

module tfoe_combiner #(
    parameter int NUM_LANES = 4
) (
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       scan_en,

    input  logic                       start,
    input  logic                       first_pass,
    input  logic [3:0]                 sweeps,
    output logic                       done,

    // correlation store
    output logic                       read_valid,
    output logic                       read_symbol,
    output logic [7:0]                 read_address,

    // slots to the lanes, with the store words
    output logic                       comb_valid,
    output logic                       comb_start,
    output logic                       comb_first,
    output logic                       comb_last,
    output logic                       comb_slot,
    output logic                       comb_last_sweep,
    output logic [23:0]                comb_sigma,

    // terms from the lanes, in lock step
    input  logic                       z_valid,
    input  logic [NUM_LANES-1:0][24:0] z_i,
    input  logic [NUM_LANES-1:0][24:0] z_q,
    input  logic                       weight_valid,
    input  logic [NUM_LANES-1:0][11:0] weight_i,
    input  logic [NUM_LANES-1:0][11:0] weight_q,
    input  logic [NUM_LANES-1:0][11:0] symbol_value_i,
    input  logic [NUM_LANES-1:0][11:0] symbol_value_q,
    input  logic                       product_valid,
    input  logic                       product_external,
    input  logic [NUM_LANES-1:0][33:0] product_i,
    input  logic [NUM_LANES-1:0][33:0] product_q,

    // n16(Ct) conj(conj(n16(W))) on the lanes' derotation multipliers
    output logic                       external_valid,
    output logic [15:0]                external_x_i,
    output logic [15:0]                external_x_q,
    output logic [16:0]                external_p_i,
    output logic [16:0]                external_p_q,

    // Gt, then Gs
    output logic                       angle_valid,
    output logic                       angle_symbol,
    output logic [33:0]                angle_i,
    output logic [33:0]                angle_q
);

    localparam int GROUPS      = 4 / NUM_LANES;
    localparam int SLOTS       = 256 * GROUPS;
    localparam int QUAD_SLOTS  = 16 * GROUPS;
    localparam int HOLD        = 4;

    typedef enum logic [3:0] {
        IDLE,
        READ,
        WAIT_Z,
        MASK,
        EXPONENT,
        REFILL,
        FINAL,
        SCALE,
        EXTERNAL,
        RESULT,
        SYMBOL
    } state_t;

    state_t state;

    // rnd(v, f) then sat12, taken as ((2 v >>> f) + 1) >>> 1
    function automatic logic [11:0] round_sigma(input logic signed [31:0] value, input logic [4:0] shift);
        logic signed [32:0] doubled;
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

    // least e for which both parts, shifted, fit 16 bits
    function automatic logic [4:0] n16_shift(input logic signed [31:0] value_i, input logic signed [31:0] value_q);
        logic [31:0] magnitude;
        logic [4:0]  shift;
        magnitude = (value_i ^ {32{value_i[31]}}) | (value_q ^ {32{value_q[31]}});
        shift = 5'd0;
        for (int bit_index = 15; bit_index <= 30; bit_index++) begin
            if (magnitude[bit_index]) begin
                shift = 5'(bit_index - 14);
            end
        end
        return shift;
    endfunction

    // ------------------------------------------------------------------------
    // Root clock gate
    // ------------------------------------------------------------------------

    logic       activity;
    logic [2:0] hold_count;
    logic       unit_enable;
    logic       unit_clk;

    assign activity = start || state != IDLE;

    always_ff @(posedge clk) begin
        if (reset || activity) begin
            hold_count <= 3'(HOLD);
        end else if (hold_count != 3'd0) begin
            hold_count <= hold_count - 3'd1;
        end
    end

    assign unit_enable = reset || activity || hold_count != 3'd0;

    tfoe_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Sweep control
    // ------------------------------------------------------------------------

    logic [8:0] slot_count;
    logic [3:0] sweeps_left;
    logic       last_sweep;
    logic [3:0] refill_count;
    logic       all_zero;
    logic       z_complete;
    logic       finals_complete;
    logic       external_seen;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            state        <= IDLE;
            slot_count   <= 9'd0;
            sweeps_left  <= 4'd0;
            last_sweep   <= 1'b0;
            refill_count <= 4'd0;
            done         <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state       <= READ;
                        slot_count  <= 9'd0;
                        sweeps_left <= sweeps;
                        last_sweep  <= sweeps == 4'd1;
                    end
                end
                READ: begin
                    slot_count <= slot_count + 9'd1;
                    if (slot_count == 9'(SLOTS - 1)) begin
                        state <= WAIT_Z;
                    end
                end
                WAIT_Z: begin
                    if (z_complete) begin
                        state <= MASK;
                    end
                end
                MASK: begin
                    state <= EXPONENT;
                end
                EXPONENT: begin
                    refill_count <= 4'd0;
                    state        <= all_zero ? FINAL : REFILL;
                end
                REFILL: begin
                    refill_count <= refill_count + 4'd1;
                    if (refill_count == 4'd15) begin
                        state <= FINAL;
                    end
                end
                FINAL: begin
                    if (!last_sweep) begin
                        state       <= READ;
                        slot_count  <= 9'd0;
                        sweeps_left <= sweeps_left - 4'd1;
                        last_sweep  <= sweeps_left == 4'd2;
                    end else if (finals_complete) begin
                        state <= SCALE;
                    end
                end
                SCALE: begin
                    state <= EXTERNAL;
                end
                EXTERNAL: begin
                    state <= RESULT;
                end
                RESULT: begin
                    if (external_seen) begin
                        state <= SYMBOL;
                    end
                end
                default: begin
                    state <= IDLE;
                    done  <= 1'b1;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Store reads and lane slots
    // ------------------------------------------------------------------------

    // Quad q outside, sub-band b inside; with two lanes each word gives two
    // slots to each lane in consecutive cycles.
    logic [3:0] read_quad;
    logic [3:0] read_subband;
    logic       read_slot;

    if (GROUPS > 1) begin : g_two_slots
        assign read_quad    = slot_count[8:5];
        assign read_subband = slot_count[4:1];
        assign read_slot    = slot_count[0];
    end else begin : g_one_slot
        assign read_quad    = slot_count[7:4];
        assign read_subband = slot_count[3:0];
        assign read_slot    = 1'b0;
    end

    assign read_valid   = state == READ && !read_slot;
    assign read_symbol  = last_sweep;
    assign read_address = {read_subband, read_quad};

    // The store word arrives two cycles after its read
    logic slot_valid;
    logic slot_start;
    logic slot_first;
    logic slot_last;
    logic slot_second;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            slot_valid <= 1'b0;
            comb_valid <= 1'b0;
        end else begin
            slot_valid <= state == READ;
            comb_valid <= slot_valid;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (state == READ) begin
            slot_start  <= slot_count == 9'd0;
            slot_first  <= read_subband == 4'd0;
            slot_last   <= read_subband == 4'd15;
            slot_second <= read_slot;
        end
        if (slot_valid) begin
            comb_start      <= slot_start;
            comb_first      <= slot_first;
            comb_last       <= slot_last;
            comb_slot       <= slot_second;
            comb_last_sweep <= last_sweep;
        end
    end

    // ------------------------------------------------------------------------
    // Sub-band vector
    // ------------------------------------------------------------------------

    logic [23:0] sigma_ring [16];
    logic signed [31:0] z_ring_i [16];
    logic signed [31:0] z_ring_q [16];
    logic [4:0]  z_shift;
    logic        sigma_rotate;

    assign sigma_rotate = comb_valid && (GROUPS == 1 || comb_slot);
    assign comb_sigma   = sigma_ring[15];

    always_ff @(posedge unit_clk) begin
        if (state == IDLE && start && first_pass) begin
            for (int b = 0; b < 16; b++) begin
                sigma_ring[b] <= {12'd0, 12'd1024};
            end
        end else if (state == REFILL) begin
            sigma_ring[0] <= {round_sigma(z_ring_q[15], z_shift), round_sigma(z_ring_i[15], z_shift)};
            for (int b = 1; b < 16; b++) begin
                sigma_ring[b] <= sigma_ring[b - 1];
            end
        end else if (sigma_rotate) begin
            sigma_ring[0] <= sigma_ring[15];
            for (int b = 1; b < 16; b++) begin
                sigma_ring[b] <= sigma_ring[b - 1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sub-band sums Z
    // ------------------------------------------------------------------------

    logic               z_sum_valid;
    logic signed [26:0] z_sum_i;
    logic signed [26:0] z_sum_q;

    tfoe_lane_sum #(
        .NUM_LANES (NUM_LANES),
        .WIDTH     (25)
    ) u_z_sum (
        .clk       (unit_clk),
        .reset     (reset),
        .valid_in  (z_valid),
        .term_i    (z_i),
        .term_q    (z_q),
        .valid_out (z_sum_valid),
        .sum_i     (z_sum_i),
        .sum_q     (z_sum_q)
    );

    logic [8:0]         z_count;
    logic               z_initial;
    logic               z_rotate;
    logic signed [31:0] z_next_i;
    logic signed [31:0] z_next_q;

    assign z_initial = z_count < 9'(QUAD_SLOTS) && (GROUPS == 1 || !z_count[0]);
    assign z_rotate  = GROUPS == 1 || z_count[0];
    assign z_next_i  = (z_initial ? 32'sd0 : z_ring_i[15]) + 32'(z_sum_i);
    assign z_next_q  = (z_initial ? 32'sd0 : z_ring_q[15]) + 32'(z_sum_q);

    always_ff @(posedge unit_clk) begin
        if (reset || (state == IDLE && start) || (state == FINAL && !last_sweep)) begin
            z_count <= 9'd0;
        end else if (z_sum_valid) begin
            z_count <= z_count + 9'd1;
        end
    end

    assign z_complete = z_count == 9'(SLOTS);

    // With two lanes the first slot of a sub-band adds in place and the
    // second one rotates the ring.
    logic               z_shift_in;
    logic signed [31:0] z_tail_i;
    logic signed [31:0] z_tail_q;

    assign z_shift_in = (z_sum_valid && z_rotate) || (!z_sum_valid && state == REFILL);
    assign z_tail_i   = z_sum_valid ? z_next_i : z_ring_i[15];
    assign z_tail_q   = z_sum_valid ? z_next_q : z_ring_q[15];

    if (GROUPS > 1) begin : g_two_slot_ring
        always_ff @(posedge unit_clk) begin
            if (z_shift_in) begin
                z_ring_i[0] <= z_tail_i;
                z_ring_q[0] <= z_tail_q;
                for (int b = 1; b < 16; b++) begin
                    z_ring_i[b] <= z_ring_i[b - 1];
                    z_ring_q[b] <= z_ring_q[b - 1];
                end
            end else if (z_sum_valid) begin
                z_ring_i[15] <= z_next_i;
                z_ring_q[15] <= z_next_q;
            end
        end
    end else begin : g_one_slot_ring
        always_ff @(posedge unit_clk) begin
            if (z_shift_in) begin
                z_ring_i[0] <= z_tail_i;
                z_ring_q[0] <= z_tail_q;
                for (int b = 1; b < 16; b++) begin
                    z_ring_i[b] <= z_ring_i[b - 1];
                    z_ring_q[b] <= z_ring_q[b - 1];
                end
            end
        end
    end

    // The last quad leaves each final Z(b) at the ring tail for a cycle
    logic        mask_pending;
    logic [31:0] z_mask;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            mask_pending <= 1'b0;
        end else begin
            mask_pending <= z_sum_valid && z_rotate && z_count >= 9'(SLOTS - QUAD_SLOTS);
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset || (state == READ && slot_count == 9'd0)) begin
            z_mask   <= 32'd0;
            all_zero <= 1'b1;
        end else if (mask_pending) begin
            z_mask   <= z_mask | (z_ring_i[0] ^ {32{z_ring_i[0][31]}}) | (z_ring_q[0] ^ {32{z_ring_q[0][31]}});
            all_zero <= all_zero && z_ring_i[0] == 32'sd0 && z_ring_q[0] == 32'sd0;
        end
    end

    // f is the least value for which every Z(b), shifted, fits 12 bits
    always_ff @(posedge unit_clk) begin
        if (state == EXPONENT) begin
            z_shift <= 5'd0;
            for (int bit_index = 11; bit_index <= 30; bit_index++) begin
                if (z_mask[bit_index]) begin
                    z_shift <= 5'(bit_index - 10);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Combined correlations of the last sweep
    // ------------------------------------------------------------------------

    logic               weight_sum_valid;
    logic signed [13:0] weight_sum_i;
    logic signed [13:0] weight_sum_q;
    logic               symbol_sum_valid;
    logic signed [13:0] symbol_sum_i;
    logic signed [13:0] symbol_sum_q;
    logic               tone_sum_valid;
    logic signed [26:0] tone_sum_i;
    logic signed [26:0] tone_sum_q;
    logic [NUM_LANES-1:0][24:0] tone_term_i;
    logic [NUM_LANES-1:0][24:0] tone_term_q;

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_tone_term
        assign tone_term_i[l] = product_i[l][24:0];
        assign tone_term_q[l] = product_q[l][24:0];
    end

    tfoe_lane_sum #(
        .NUM_LANES (NUM_LANES),
        .WIDTH     (12)
    ) u_weight_sum (
        .clk       (unit_clk),
        .reset     (reset),
        .valid_in  (weight_valid),
        .term_i    (weight_i),
        .term_q    (weight_q),
        .valid_out (weight_sum_valid),
        .sum_i     (weight_sum_i),
        .sum_q     (weight_sum_q)
    );

    tfoe_lane_sum #(
        .NUM_LANES (NUM_LANES),
        .WIDTH     (12)
    ) u_symbol_sum (
        .clk       (unit_clk),
        .reset     (reset),
        .valid_in  (weight_valid),
        .term_i    (symbol_value_i),
        .term_q    (symbol_value_q),
        .valid_out (symbol_sum_valid),
        .sum_i     (symbol_sum_i),
        .sum_q     (symbol_sum_q)
    );

    tfoe_lane_sum #(
        .NUM_LANES (NUM_LANES),
        .WIDTH     (25)
    ) u_tone_sum (
        .clk       (unit_clk),
        .reset     (reset),
        .valid_in  (product_valid && !product_external),
        .term_i    (tone_term_i),
        .term_q    (tone_term_q),
        .valid_out (tone_sum_valid),
        .sum_i     (tone_sum_i),
        .sum_q     (tone_sum_q)
    );

    logic [5:0]         weight_count;
    logic [5:0]         tone_count;
    logic signed [19:0] weight_total_i;
    logic signed [19:0] weight_total_q;
    logic signed [19:0] symbol_total_i;
    logic signed [19:0] symbol_total_q;
    logic signed [31:0] tone_total_i;
    logic signed [31:0] tone_total_q;

    always_ff @(posedge unit_clk) begin
        if (reset || (state == IDLE && start)) begin
            weight_count <= 6'd0;
            tone_count   <= 6'd0;
        end else begin
            if (weight_sum_valid) begin
                weight_count <= weight_count + 6'd1;
            end
            if (tone_sum_valid) begin
                tone_count <= tone_count + 6'd1;
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        if (state == IDLE && start) begin
            weight_total_i <= 20'sd0;
            weight_total_q <= 20'sd0;
            symbol_total_i <= 20'sd0;
            symbol_total_q <= 20'sd0;
            tone_total_i   <= 32'sd0;
            tone_total_q   <= 32'sd0;
        end else begin
            if (weight_sum_valid) begin
                weight_total_i <= weight_total_i + 20'(weight_sum_i);
                weight_total_q <= weight_total_q + 20'(weight_sum_q);
                symbol_total_i <= symbol_total_i + 20'(symbol_sum_i);
                symbol_total_q <= symbol_total_q + 20'(symbol_sum_q);
            end
            if (tone_sum_valid) begin
                tone_total_i <= tone_total_i + 32'(tone_sum_i);
                tone_total_q <= tone_total_q + 32'(tone_sum_q);
            end
        end
    end

    assign finals_complete = weight_count == 6'(QUAD_SLOTS) && tone_count == 6'(QUAD_SLOTS);

    // ------------------------------------------------------------------------
    // Gt = n16(Ct) n16(W) and Gs = Cs << 14
    // ------------------------------------------------------------------------

    logic [4:0] tone_shift;
    logic [4:0] weight_shift;

    always_ff @(posedge unit_clk) begin
        if (state == SCALE) begin
            tone_shift   <= n16_shift(tone_total_i, tone_total_q);
            weight_shift <= n16_shift(32'(weight_total_i), 32'(weight_total_q));
        end
    end

    logic signed [15:0] weight_scaled_q;

    assign weight_scaled_q = 16'(weight_total_q >>> weight_shift);

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            external_valid <= 1'b0;
        end else begin
            external_valid <= state == EXTERNAL;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (state == EXTERNAL) begin
            external_x_i <= 16'(tone_total_i >>> tone_shift);
            external_x_q <= 16'(tone_total_q >>> tone_shift);
            external_p_i <= 17'(weight_total_i >>> weight_shift);
            external_p_q <= -17'(weight_scaled_q);
        end
    end

    assign external_seen = product_valid && product_external;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            angle_valid <= 1'b0;
        end else begin
            angle_valid <= (state == RESULT && external_seen) || state == SYMBOL;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (state == RESULT && external_seen) begin
            angle_symbol <= 1'b0;
            angle_i      <= product_i[0];
            angle_q      <= product_q[0];
        end else if (state == SYMBOL) begin
            angle_symbol <= 1'b1;
            angle_i      <= {symbol_total_i, 14'd0};
            angle_q      <= {symbol_total_q, 14'd0};
        end
    end

endmodule
