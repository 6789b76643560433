// ----------------------------------------------------------------------------
// bist_stuck_output.sv
// Snapshot macro 5 with its read data stuck at one
// ----------------------------------------------------------------------------

module bist_stuck_output;

    initial begin
        force bist_tb.dut.\u_snapshot_buffer.g_snapshot[5].u_sram.g_macro.u_macro .rd_out = '1;
    end

endmodule
