// ============================================================================
// hge_sram_256x64.sv: wrapper of one gated 256x64 single-port SRAM
// ============================================================================

module hge_sram_256x64 (
    input  logic        clock,
    input  logic        test_enable,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // The macro is clocked only in cycles that access it, so an idle macro
    // keeps its last word. read_data is used only in the cycle after an
    // access.
    logic gated_clock;

    hge_clock_gate gate (
        .clock       (clock),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clock (gated_clock)
    );

    fakeram_256x64 memory (
        .clk     (gated_clock),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
