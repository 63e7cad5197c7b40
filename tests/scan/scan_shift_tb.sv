// ============================================================================
// scan_shift_tb.sv: shifts random bits through every scan chain
// ============================================================================

module scan_shift_tb;

    localparam int CHAINS       = 16;
    localparam int MAX_LENGTH   = 4096;
    localparam int CHECKED_BITS = 256;
    localparam int CYCLE_LIMIT  = MAX_LENGTH + CHECKED_BITS;
    localparam int HALF_NS      = 5;

    // ========================================================================
    // Ports and design
    // ========================================================================

    logic                core_clk = 1'b0;
    logic                cfg_clk = 1'b0;
    logic [CHAINS-1:0]   scan_in = '0;
    logic [CHAINS-1:0]   scan_out;
    logic                in_ready;
    logic                out_valid;
    logic [255:0]        out_data;
    logic [13:0]         out_tag;
    logic                load_ready;
    logic                cfg_ack;
    logic [31:0]         cfg_rdata;

    // Functional inputs are held still. The resets are synchronous, so with
    // scan_en high they never reach a flop.
    hge dut (
        .core_clk   (core_clk),
        .cfg_clk    (cfg_clk),
        .core_rst_n (1'b1),
        .cfg_rst_n  (1'b1),
        .in_valid   (1'b0),
        .in_ready   (in_ready),
        .in_data    (256'd0),
        .out_valid  (out_valid),
        .out_ready  (1'b1),
        .out_data   (out_data),
        .out_tag    (out_tag),
        .load_valid (1'b0),
        .load_ready (load_ready),
        .load_addr  (12'd0),
        .load_data  (64'd0),
        .cfg_req    (1'b0),
        .cfg_we     (1'b0),
        .cfg_addr   (8'd0),
        .cfg_wdata  (32'd0),
        .cfg_ack    (cfg_ack),
        .cfg_rdata  (cfg_rdata),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ========================================================================
    // Shift and compare
    // ========================================================================

    int unsigned       length [CHAINS];
    logic [CHAINS-1:0] applied [CYCLE_LIMIT];
    logic [CHAINS-1:0] observed [CYCLE_LIMIT];

    // Bits of chain k that match the input delayed by lag cycles and
    // inverted by polarity, over the last CHECKED_BITS cycles
    function automatic int agreeing(int chain, int lag, int cycles, logic polarity);
        int count = 0;
        for (int cycle = cycles - CHECKED_BITS; cycle < cycles; cycle++) begin
            if (observed[cycle][chain] == (applied[cycle - lag][chain] ^ polarity))
                count++;
        end
        return count;
    endfunction

    initial begin
        string       chain_file;
        int unsigned seed;
        int          longest;
        int          cycles;
        int          failed;

        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("SCAN FAIL no chain lengths given (+chains=FILE)");
            $fatal(1);
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (int chain = 0; chain < CHAINS; chain++)
            length[chain] = 0;
        $readmemh(chain_file, length);

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0 || length[chain] > MAX_LENGTH) begin
                $display("SCAN FAIL chain %0d has no usable length (%0d)", chain, length[chain]);
                $fatal(1);
            end
            if (length[chain] > longest)
                longest = length[chain];
        end
        cycles = longest + CHECKED_BITS;

        // Scan inputs change in the low phase. Each scan_out is sampled there
        // too, after the number of rising edges that equals the cycle index.
        void'($urandom(seed));
        for (int cycle = 0; cycle < cycles; cycle++) begin
            observed[cycle] = scan_out;
            applied[cycle] = CHAINS'($urandom);
            scan_in = applied[cycle];
            #HALF_NS;
            core_clk = 1'b1;
            cfg_clk = 1'b1;
            #HALF_NS;
            core_clk = 1'b0;
            cfg_clk = 1'b0;
        end

        // A chain of L flops shows its input after L edges, inverted once
        // at each QN.
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int   errors = 0;
            automatic logic polarity = length[chain][0];
            for (int cycle = length[chain]; cycle < cycles; cycle++) begin
                if (observed[cycle][chain] !== (applied[cycle - length[chain]][chain] ^ polarity))
                    errors++;
            end
            if (errors == 0) begin
                $display("SCAN PASS chain %0d: %0d flops, %0d bits checked",
                         chain, length[chain], cycles - length[chain]);
            end else begin
                automatic string found = "no shifted copy of the input";
                failed++;
                for (int lag = 1; lag <= cycles - CHECKED_BITS; lag++) begin
                    for (int inverted = 0; inverted < 2; inverted++) begin
                        if (agreeing(chain, lag, cycles, 1'(inverted)) == CHECKED_BITS)
                            found = $sformatf("the input after %0d edges%s", lag,
                                              1'(inverted) == lag[0] ? "" : ", wrong polarity");
                    end
                end
                $display("SCAN FAIL chain %0d: %0d of %0d bits wrong for %0d flops; scan_out shows %s",
                         chain, errors, cycles - length[chain], length[chain], found);
            end
        end

        if (failed > 0) begin
            $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
        $display("SCAN PASS %0d chains", CHAINS);
        $finish;
    end

endmodule
