// ============================================================================
// hge_tb_protocol.sv: port protocol checks of the hge testbench
// ============================================================================

module hge_tb_protocol (
    input  logic         core_clk,
    input  logic         cfg_clk,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,
    input  logic         armed,
    input  logic         in_ready,
    input  logic         load_ready,
    input  logic         out_valid,
    input  logic         out_ready,
    input  logic [255:0] out_data,
    input  logic [13:0]  out_tag,
    input  logic         cfg_req,
    input  logic         cfg_we,
    input  logic         cfg_ack,
    input  logic [31:0]  cfg_rdata,
    output int           errors
);

    // The register port reset reaches the core side within this time of the
    // cfg_clk edge that first samples it low (Interface, section 5.2).
    localparam real CORE_SIDE_LAG_NS = 4.0;
    localparam real EPSILON_NS       = 0.001;

    initial errors = 0;

    function automatic void violation(string message);
        errors++;
        $display("BENCH FAIL: protocol: %s at %0.3f ns", message, $realtime);
    endfunction

    // ------------------------------------------------------------------------
    // Register port reset as seen on cfg_clk
    // ------------------------------------------------------------------------

    logic        cfg_reset_low = 1'b0;
    logic        cfg_reset_sampled = 1'b1;
    real         cfg_reset_start = -1.0e9;
    real         cfg_reset_end = -1.0e9;
    real         core_period = 1.0;
    real         last_core_edge = 0.0;

    logic        ack_before = 1'b0;
    logic        req_before = 1'b0;
    logic        we_before = 1'b0;
    logic [31:0] rdata_before = '0;

    logic        recovery_pending = 1'b0;
    real         recovery_deadline = 0.0;

    // core_rst_n as sampled at the last three core_clk edges
    logic        reset_1 = 1'b0;
    logic        reset_2 = 1'b0;
    logic        reset_3 = 1'b0;

    always @(posedge cfg_clk) begin
        if (armed) begin
            if ($isunknown(cfg_ack) || $isunknown(cfg_rdata))
                violation("cfg_ack or cfg_rdata unknown");
            if (!cfg_ack && cfg_rdata != 0)
                violation($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
            if (!cfg_reset_sampled && cfg_ack)
                violation("cfg_ack high after an edge in register port reset");
            if (cfg_ack && !ack_before && !req_before)
                violation("cfg_ack rose without cfg_req");
            if (!cfg_ack && ack_before && req_before && cfg_reset_sampled)
                violation("cfg_ack fell while cfg_req was high");
            if (cfg_ack && ack_before && !we_before && cfg_rdata != rdata_before)
                violation("cfg_rdata changed while cfg_ack was high");
        end

        // reset start and end
        if (!cfg_rst_n && cfg_reset_sampled) begin
            cfg_reset_start = $realtime;
            recovery_pending = 1'b0;
        end
        if (cfg_rst_n && !cfg_reset_sampled) begin
            cfg_reset_end = $realtime;
            recovery_pending = reset_1 && reset_2 && reset_3;
            recovery_deadline = $realtime + 7.0 * core_period + EPSILON_NS;
        end
        cfg_reset_low = !cfg_rst_n;
        cfg_reset_sampled = cfg_rst_n;

        ack_before = cfg_ack;
        req_before = cfg_req;
        we_before = cfg_we;
        rdata_before = cfg_rdata;
    end

    // The register block may act on the core from the start of its reset
    // until its synchronizer has let go, so core-side rules that depend on it
    // are relaxed in that window.
    function automatic bit register_reset_near(real now);
        return cfg_reset_low || (now <= cfg_reset_end + CORE_SIDE_LAG_NS + 2.0 * core_period + EPSILON_NS);
    endfunction

    // ------------------------------------------------------------------------
    // Streams on core_clk
    // ------------------------------------------------------------------------

    logic         hold_pending = 1'b0;
    logic [255:0] held_data = '0;
    logic [13:0]  held_tag = '0;

    always @(posedge core_clk) begin
        real now;
        now = $realtime;
        if (last_core_edge > 0.0)
            core_period = now - last_core_edge;
        last_core_edge = now;

        if (armed) begin
            // known values
            if ($isunknown(out_valid) || $isunknown(in_ready) || $isunknown(load_ready))
                violation("out_valid, in_ready or load_ready unknown");
            if (out_valid === 1'b1 && ($isunknown(out_tag) || $isunknown(out_data)))
                violation("out_data or out_tag unknown while out_valid is high");

            // core reset: no port accepts a transfer
            if (!reset_1 && (in_ready || load_ready))
                violation("in_ready or load_ready high after an edge in core reset");

            // still low after edge B, so no transfer before edge B+2
            if (reset_1 && !reset_2 && in_ready)
                violation("in_ready high after edge B of a core reset");
            if (reset_1 && !reset_2 && load_ready)
                violation("load_ready high after edge B of a core reset");

            // load port outside core reset
            if (reset_1 && reset_2 && !load_ready)
                violation("load_ready low outside core reset");

            // ready again after edge B+1 of a core reset
            if (reset_1 && reset_2 && !reset_3 && !register_reset_near(now) && !in_ready)
                violation("in_ready low after edge B+1 of a core reset");

            // register port reset: candidates refused and output empty
            if (cfg_reset_low && now > cfg_reset_start + CORE_SIDE_LAG_NS + core_period + EPSILON_NS) begin
                if (in_ready)
                    violation("in_ready high while the register block is in reset");
                if (out_valid)
                    violation("out_valid high while the register block is in reset");
            end

            // in_ready back within 6 cycles of a register port reset
            if (recovery_pending) begin
                if (in_ready || !reset_1)
                    recovery_pending = 1'b0;
                else if (now > recovery_deadline) begin
                    violation("in_ready not high within 6 core_clk cycles of the register port reset");
                    recovery_pending = 1'b0;
                end
            end

            // output held until its transfer
            if (hold_pending && reset_1 && !register_reset_near(now)) begin
                if (!out_valid)
                    violation("out_valid fell before its transfer");
                else if (out_data != held_data || out_tag != held_tag)
                    violation("out_data or out_tag changed before the transfer");
            end
        end

        hold_pending = out_valid === 1'b1 && out_ready !== 1'b1;
        held_data = out_data;
        held_tag = out_tag;

        reset_3 = reset_2;
        reset_2 = reset_1;
        reset_1 = core_rst_n;
    end

endmodule
