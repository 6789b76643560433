// ----------------------------------------------------------------------------
// tfoe_phase_generator.sv
// Phase accumulator, phasor table and quadrant fold
// ----------------------------------------------------------------------------

module tfoe_phase_generator (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // word tokens; the phasor of a token is held from four cycles later
    input  logic        phase_start,
    input  logic        phase_valid,
    input  logic        phase_symbol,
    input  logic        phase_advance,
    input  logic [23:0] tau,
    input  logic [23:0] nu,
    output logic [16:0] phasor_cos,
    output logic [16:0] phasor_sin,

    // register port access to the table
    input  logic        table_allowed,
    input  logic        table_request,
    input  logic        table_write,
    input  logic [7:0]  table_index,
    input  logic [31:0] table_wdata,
    output logic        table_done,
    output logic [31:0] table_rdata,

    input  logic        bist_active,
    input  logic        bist_access,
    input  logic        bist_write,
    input  logic [7:0]  bist_address,
    input  logic [1:0]  bist_background,
    input  logic        bist_invert,
    input  logic        bist_clear,
    output logic        fail
);

    localparam int HOLD = 6;

    // ------------------------------------------------------------------------
    // Root clock gate
    // ------------------------------------------------------------------------

    logic       activity;
    logic [2:0] hold_count;
    logic       unit_enable;
    logic       unit_clk;

    assign activity = phase_start || phase_valid || table_request || bist_active || bist_clear;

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
    // Phase of the word
    // ------------------------------------------------------------------------

    // The tone phase starts at -64 tau for tone 0 and steps by tau per tone,
    // and symbol 1 adds nu.
    logic [23:0] tone_phase;
    logic        theta_valid;
    logic [23:0] theta_next;
    logic [9:0]  theta;

    always_ff @(posedge unit_clk) begin
        if (phase_start) begin
            tone_phase <= 24'd0 - {tau[17:0], 6'd0};
        end else if (phase_valid && phase_advance) begin
            tone_phase <= tone_phase + tau;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            theta_valid <= 1'b0;
        end else begin
            theta_valid <= phase_valid;
        end
    end

    assign theta_next = phase_symbol ? tone_phase + nu : tone_phase;

    // Only the table index and the quadrant are kept
    always_ff @(posedge unit_clk) begin
        if (phase_valid) begin
            theta <= theta_next[23:14];
        end
    end

    // ------------------------------------------------------------------------
    // Table access
    // ------------------------------------------------------------------------

    // A register port access is served once, while no pass runs, and again
    // only after its request has fallen.
    logic       table_served;
    logic       table_take;
    logic [1:0] table_pending;

    assign table_take = table_request && table_allowed && !table_served && !theta_valid;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            table_served       <= 1'b0;
            table_pending      <= 2'd0;
            table_done         <= 1'b0;
        end else begin
            if (table_take) begin
                table_served <= 1'b1;
            end else if (!table_request) begin
                table_served <= 1'b0;
            end
            table_pending      <= {table_pending[0], table_take && !table_write};
            table_done         <= (table_take && table_write) || table_pending[1];
        end
    end

    logic [31:0] table_word;

    always_ff @(posedge unit_clk) begin
        if (table_pending[1]) begin
            table_rdata <= table_word;
        end
    end

    tfoe_sram #(.WIDTH(32)) u_table_sram (
        .clk             (unit_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .access          (theta_valid || table_take),
        .write           (table_take && table_write),
        .address         (theta_valid ? theta[7:0] : table_index),
        .write_data      (table_wdata),
        .read_data       (table_word),
        .bist_active     (bist_active),
        .bist_access     (bist_access),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_background (bist_background),
        .bist_invert     (bist_invert),
        .bist_clear      (bist_clear),
        .fail            (fail)
    );

    // ------------------------------------------------------------------------
    // Quadrant fold
    // ------------------------------------------------------------------------

    logic [1:0]         quadrant [2];
    logic [1:0]         fold_valid;
    logic signed [16:0] entry_cos;
    logic signed [16:0] entry_sin;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            fold_valid <= 2'd0;
        end else begin
            fold_valid <= {fold_valid[0], theta_valid};
        end
    end

    always_ff @(posedge unit_clk) begin
        if (theta_valid) begin
            quadrant[0] <= theta[9:8];
        end
        if (fold_valid[0]) begin
            quadrant[1] <= quadrant[0];
        end
    end

    assign entry_cos = 17'(signed'(table_word[15:0]));
    assign entry_sin = 17'(signed'(table_word[31:16]));

    always_ff @(posedge unit_clk) begin
        if (fold_valid[1]) begin
            case (quadrant[1])
                2'd0: begin
                    phasor_cos <= entry_cos;
                    phasor_sin <= entry_sin;
                end
                2'd1: begin
                    phasor_cos <= -entry_sin;
                    phasor_sin <= entry_cos;
                end
                2'd2: begin
                    phasor_cos <= -entry_cos;
                    phasor_sin <= -entry_sin;
                end
                default: begin
                    phasor_cos <= entry_sin;
                    phasor_sin <= -entry_cos;
                end
            endcase
        end
    end

endmodule
