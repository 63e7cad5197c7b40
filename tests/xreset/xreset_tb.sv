// ============================================================================
// xreset_tb.sv: control outputs known after a minimum power-up reset
// ============================================================================

`timescale 1ns/1ps

module xreset_tb;

    localparam real CORE_HALF_NS  = 0.5;
    localparam real CFG_HALF_NS   = 2.5;
    localparam int  RESET_CYCLES  = 2;
    localparam int  CHECK_CYCLES  = 60;

    // ========================================================================
    // Ports and design
    // ========================================================================

    // Every data input is left unknown: only valid, request and ready
    // are driven.
    logic         core_clk = 1'b0;
    logic         cfg_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         cfg_rst_n = 1'b0;
    logic         in_valid = 1'b0;
    logic         in_ready;
    logic [255:0] in_data = 'x;
    logic         out_valid;
    logic         out_ready = 1'b1;
    logic [255:0] out_data;
    logic [13:0]  out_tag;
    logic         load_valid = 1'b0;
    logic         load_ready;
    logic [11:0]  load_addr = 'x;
    logic [63:0]  load_data = 'x;
    logic         cfg_req = 1'b0;
    logic         cfg_we = 1'bx;
    logic [7:0]   cfg_addr = 'x;
    logic [31:0]  cfg_wdata = 'x;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = 'x;
    logic [15:0]  scan_out;

    hge dut (.*);

    // ========================================================================
    // Clocks
    // ========================================================================

    real cfg_phase_ns;

    initial begin
        if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase_ns))
            cfg_phase_ns = 0.3;
    end

    always #(CORE_HALF_NS) core_clk = ~core_clk;

    initial begin
        #(cfg_phase_ns);
        forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    logic checking = 1'b0;
    int   failures = 0;

    // $isunknown is applied to one bit at a time, since Icarus can miss an
    // unknown bit in a concatenation.
    task automatic check(string name, logic value);
        if (checking && $isunknown(value)) begin
            failures++;
            if (failures <= 20)
                $display("XRESET FAIL %s is %b at %0.3f ns", name, value, $realtime);
        end
    endtask

    task automatic check_outputs();
        check("in_ready", in_ready);
        check("out_valid", out_valid);
        check("load_ready", load_ready);
        check("cfg_ack", cfg_ack);
        for (int bit_index = 0; bit_index < 16; bit_index++)
            check($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index]);
    endtask

    always @(negedge core_clk) check_outputs();
    always @(negedge cfg_clk) check_outputs();

    // ========================================================================
    // Resets
    // ========================================================================

    // Each reset is sampled low at exactly RESET_CYCLES rising edges of its
    // own clock. The core reset starts core_delay_ns after the register
    // port reset.
    task automatic core_reset();
        core_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(CORE_HALF_NS / 2);
        core_rst_n = 1'b1;
        @(posedge core_clk);
    endtask

    task automatic cfg_reset();
        cfg_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        #(CFG_HALF_NS / 2);
        cfg_rst_n = 1'b1;
        @(posedge cfg_clk);
    endtask

    initial begin
        real core_delay_ns;
        if (!$value$plusargs("core_delay_ns=%f", core_delay_ns))
            core_delay_ns = 0.0;
        if (core_delay_ns > 0.0)
            core_rst_n = 1'b1;

        // The check shows nothing unless the flops start unknown.
        #(0.01);
        if (!$isunknown(in_ready)) begin
            $display("XRESET FAIL in_ready starts at %b, not unknown", in_ready);
            $fatal(1);
        end

        fork
            cfg_reset();
            begin
                #(core_delay_ns);
                core_reset();
            end
        join

        // The join returns on the first edge that samples the later reset high.
        $display("XRESET resets ended at %0.3f ns (core reset %0.1f ns after cfg)", $realtime, core_delay_ns);
        checking = 1'b1;
        repeat (CHECK_CYCLES) @(posedge core_clk);

        if (failures > 0) begin
            $display("XRESET FAIL %0d unknown control outputs", failures);
            $fatal(1);
        end
        $display("XRESET PASS %0d core_clk cycles checked", CHECK_CYCLES);
        $finish;
    end

endmodule
