// ============================================================================
// enable_counter.sv: enabled clock cycles of one gate or macro
// ============================================================================

module enable_counter #(
    parameter string KIND = "gate"
) (
    input logic clock,
    input logic enable
);

    longint cycles = 0;
    longint enabled = 0;
    longint load_cycles = 0;
    longint load_enabled = 0;
    bit     on_core_clk = 1'b1;
    bit     on_cfg_clk = 1'b1;

    // The clock is named by the bench clock that is high at every counted
    // edge, so that a gate in the register port's domain is counted on
    // cfg_clk cycles.
    always @(posedge clock) begin
        if (enable_count_tb.counting) begin
            cycles++;
            if (enable === 1'b1)
                enabled++;
            on_core_clk &= enable_count_tb.bench.core_clk === 1'b1;
            on_cfg_clk &= enable_count_tb.bench.cfg_clk === 1'b1;
        end
    end

    always @(enable_count_tb.load_mark) begin
        load_cycles = cycles;
        load_enabled = enabled;
    end

    final
        $display("ENABLE_COUNT %s %m %s %0d %0d %0d %0d", KIND,
                 on_core_clk ? "core_clk" : on_cfg_clk ? "cfg_clk" : "other",
                 cycles, enabled, load_cycles, load_enabled);

endmodule
