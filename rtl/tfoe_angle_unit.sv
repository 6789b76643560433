// ----------------------------------------------------------------------------
// tfoe_angle_unit.sv
// Normalisation, vectoring CORDIC and estimate update
// ----------------------------------------------------------------------------

module tfoe_angle_unit (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,

    input  logic               estimate_clear,
    input  logic [1:0]         lag,

    // Gt, then Gs
    input  logic               angle_valid,
    input  logic               angle_symbol,
    input  logic signed [33:0] angle_i,
    input  logic signed [33:0] angle_q,

    output logic [23:0]        tau,
    output logic [23:0]        nu,
    output logic               estimate_done,
    output logic               zero_correlation
);

    localparam int STAGES = 8;
    localparam int HOLD   = 15;

    localparam logic [23:0] ALPHA [16] = '{
        24'd2097152, 24'd1238021, 24'd654136, 24'd332050,
        24'd166669,  24'd83416,   24'd41718,  24'd20860,
        24'd10430,   24'd5215,    24'd2608,   24'd1304,
        24'd652,     24'd326,     24'd163,    24'd81
    };

    typedef struct packed {
        logic              symbol;
        logic              zero;
        logic signed [20:0] x;
        logic signed [20:0] y;
        logic [23:0]        z;
    } vector_t;

    function automatic vector_t rotate(input vector_t value, input int step);
        vector_t result;
        result = value;
        if (!value.y[20]) begin
            result.x = value.x + (value.y >>> step);
            result.y = value.y - (value.x >>> step);
            result.z = value.z + ALPHA[step];
        end else begin
            result.x = value.x - (value.y >>> step);
            result.y = value.y + (value.x >>> step);
            result.z = value.z - ALPHA[step];
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Root clock gate
    // ------------------------------------------------------------------------

    logic       activity;
    logic [3:0] hold_count;
    logic       unit_enable;
    logic       unit_clk;

    assign activity = angle_valid || estimate_clear;

    always_ff @(posedge clk) begin
        if (reset || activity) begin
            hold_count <= 4'(HOLD);
        end else if (hold_count != 4'd0) begin
            hold_count <= hold_count - 4'd1;
        end
    end

    assign unit_enable = reset || activity || hold_count != 4'd0;

    tfoe_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Normalisation
    // ------------------------------------------------------------------------

    // e is the least value for which both parts, shifted, lie in
    // [-2^17, 2^17): the highest bit that differs from the sign, less 16.
    logic [33:0] magnitude;
    logic [4:0]  shift_next;

    assign magnitude = (angle_i ^ {34{angle_i[33]}}) | (angle_q ^ {34{angle_q[33]}});

    always_comb begin
        shift_next = 5'd0;
        for (int bit_index = 17; bit_index <= 32; bit_index++) begin
            if (magnitude[bit_index]) begin
                shift_next = 5'(bit_index - 16);
            end
        end
    end

    logic               scaled_valid;
    logic               scaled_symbol;
    logic               scaled_zero;
    logic [4:0]         scaled_shift;
    logic signed [33:0] scaled_i;
    logic signed [33:0] scaled_q;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= angle_valid;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (angle_valid) begin
            scaled_symbol <= angle_symbol;
            scaled_zero   <= angle_i == 34'sd0 && angle_q == 34'sd0;
            scaled_shift  <= shift_next;
            scaled_i      <= angle_i;
            scaled_q      <= angle_q;
        end
    end

    // ------------------------------------------------------------------------
    // Pre-rotation
    // ------------------------------------------------------------------------

    logic signed [17:0] start_x;
    logic signed [17:0] start_y;
    vector_t            start_vector;

    assign start_x = 18'(scaled_i >>> scaled_shift);
    assign start_y = 18'(scaled_q >>> scaled_shift);

    always_comb begin
        start_vector.symbol = scaled_symbol;
        start_vector.zero   = scaled_zero;
        start_vector.x      = 21'(start_x);
        start_vector.y      = 21'(start_y);
        start_vector.z      = 24'd0;
        if (start_x < 0) begin
            start_vector.x = -21'(start_x);
            start_vector.y = -21'(start_y);
            start_vector.z = 24'h800000;
        end
    end

    // ------------------------------------------------------------------------
    // CORDIC, two iterations a stage
    // ------------------------------------------------------------------------

    logic    [STAGES:0] stage_valid;
    vector_t            stage_vector [STAGES + 1];

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            stage_valid[0] <= 1'b0;
        end else begin
            stage_valid[0] <= scaled_valid;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (scaled_valid) begin
            stage_vector[0] <= start_vector;
        end
    end

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        always_ff @(posedge unit_clk) begin
            if (reset) begin
                stage_valid[s + 1] <= 1'b0;
            end else begin
                stage_valid[s + 1] <= stage_valid[s];
            end
        end

        always_ff @(posedge unit_clk) begin
            if (stage_valid[s]) begin
                stage_vector[s + 1] <= rotate(rotate(stage_vector[s], 2 * s), 2 * s + 1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Estimate update
    // ------------------------------------------------------------------------

    logic               final_valid;
    logic               final_symbol;
    logic signed [23:0] final_angle;

    assign final_valid  = stage_valid[STAGES];
    assign final_symbol = stage_vector[STAGES].symbol;
    assign final_angle  = stage_vector[STAGES].zero ? 24'sd0 : stage_vector[STAGES].z;

    always_ff @(posedge unit_clk) begin
        if (reset || estimate_clear) begin
            tau <= 24'd0;
            nu  <= 24'd0;
        end else if (final_valid && final_symbol) begin
            nu <= nu + final_angle;
        end else if (final_valid) begin
            tau <= tau + 24'(final_angle >>> lag);
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            estimate_done <= 1'b0;
        end else begin
            estimate_done <= final_valid && final_symbol;
        end
    end

    // Set by a zero Gt or Gs in any pass, and kept until the next user's clear
    always_ff @(posedge unit_clk) begin
        if (reset || estimate_clear) begin
            zero_correlation <= 1'b0;
        end else if (final_valid && stage_vector[STAGES].zero) begin
            zero_correlation <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // No estimate without input
    a_done_from_input: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        estimate_done |-> $past(angle_valid && angle_symbol, 11));

    a_tau_from_input: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        tau != $past(tau) |-> $past(estimate_clear || reset) || $past(angle_valid && !angle_symbol, 11));

    a_nu_from_input: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        nu != $past(nu) |-> $past(estimate_clear || reset) || $past(angle_valid && angle_symbol, 11));

    // Zero flag only from a zero input, cleared only with the estimate
    a_zero_from_input: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        zero_correlation && !$past(zero_correlation)
        |-> $past(angle_valid && angle_i == 34'sd0 && angle_q == 34'sd0, 11));

    a_zero_until_clear: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !zero_correlation && $past(zero_correlation) |-> $past(estimate_clear || reset));

endmodule
