// ============================================================================
// enable_count_tb.sv: hge_tb with a count of clock enables
// ============================================================================

module enable_count_tb;

    hge_tb bench ();

    // ------------------------------------------------------------------------
    // Counters in every clock gate and SRAM wrapper
    // ------------------------------------------------------------------------

    // A gate passes the clock when either input is high.
    bind hge_clock_gate enable_counter #(
        .KIND ("gate")
    ) enable_count (
        .clock  (clock),
        .enable (enable | test_enable)
    );

    bind hge_sram_256x64 enable_counter #(
        .KIND ("macro")
    ) enable_count (
        .clock  (clock),
        .enable (enable)
    );

    // ------------------------------------------------------------------------
    // Counted cycles and the opening table load
    // ------------------------------------------------------------------------

    wire counting = bench.core_rst_n === 1'b1 && bench.cfg_rst_n === 1'b1;

    longint core_edges = 0;
    longint core_cycles = 0;
    longint load_cycles = -1;
    bit     batch_seen = 1'b0;
    int     load_mark = 0;

    // The counters copy their counts 50 ps after the edge that takes a load
    // word, once their own edge has been counted. No cfg_clk edge falls
    // within 120 ps of a core_clk rising edge in the bench, so the copy is
    // exact in both domains.
    always @(posedge bench.core_clk) begin
        core_edges++;
        if (counting) begin
            core_cycles++;
            if (bench.in_valid === 1'b1 && bench.in_ready === 1'b1) begin
                batch_seen = 1'b1;
            end else if (!batch_seen && bench.load_valid === 1'b1 && bench.load_ready === 1'b1) begin
                #0.05;
                load_cycles = core_cycles;
                load_mark++;
            end
        end
    end

    final
        $display("ENABLE_CYCLES %0d %0d %0d", core_edges, core_cycles, load_cycles);

endmodule
