// ----------------------------------------------------------------------------
// idle_macro_enabled.sv
// Phasor table enable held high, for the idle macro check
// ----------------------------------------------------------------------------

module idle_macro_enabled;

    initial begin
        force tfoe_tb.dut.u_phase_generator.u_table_sram.g_macro.u_macro.ce_in = 1'b1;
    end

endmodule
