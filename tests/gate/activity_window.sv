// ----------------------------------------------------------------------------
// activity_window.sv
// Switching dump of the netlist over one window
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module activity_window;

    real   from_ns;
    real   to_ns;
    string dump_file;

    // Only the nets of the flat netlist are dumped, not the cells' insides,
    // and the run ends with the window because the power tool reads the
    // whole file as one window.
    initial begin
        if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)) begin
            $fatal(1, "ACTIVITY ERROR +activity_from_ns and +activity_to_ns are both needed");
        end
        if (!$value$plusargs("activity_vcd=%s", dump_file)) begin
            $fatal(1, "ACTIVITY ERROR +activity_vcd is needed");
        end
        if (to_ns <= from_ns) begin
            $fatal(1, "ACTIVITY ERROR the window ends before it starts");
        end
        #(from_ns);
        $dumpfile(dump_file);
        $dumpvars(1, tfoe_tb.dut);
        #(to_ns - from_ns);
        $dumpflush;
        $display("ACTIVITY WINDOW %0.1f %0.1f ns", from_ns, to_ns);
        $finish;
    end

endmodule
