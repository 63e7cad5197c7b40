// ============================================================================
// power_tb.sv: hge_tb with a value change dump of the block
// ============================================================================

module power_tb;

    hge_tb bench ();

    string dump_file;

    initial begin
        if (!$value$plusargs("dump=%s", dump_file))
            $fatal(1, "power_tb: no +dump=FILE given");
        $dumpfile(dump_file);
        $dumpvars(0, bench.dut);
    end

endmodule
