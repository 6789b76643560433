// ----------------------------------------------------------------------------
// four_state_unknown_valid.sv
// corr_tvalid unknown after reset, for the four-state check
// ----------------------------------------------------------------------------

module four_state_unknown_valid;

    initial begin
        force four_state_tb.dut.corr_tvalid = 1'bx;
    end

endmodule
