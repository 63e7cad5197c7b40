// ============================================================================
// compact_latency_tb.sv: survivor merge against its one-cycle budget
// ============================================================================

module compact_latency_tb;

    localparam int MERGE_LIMIT  = 1;
    localparam int WAIT_CYCLES  = 8;
    localparam int BATCHES      = 6;
    localparam int SAMPLE_LIMIT = 16;
    localparam int ERROR_LIMIT  = 10;

    // ========================================================================
    // Design
    // ========================================================================

    logic         clock = 1'b0;
    logic         reset = 1'b1;
    logic         survivor_valid = 1'b0;
    logic [3:0]   survivor_mask = '0;
    logic [247:0] survivor_data = '0;
    logic [4:0]   queue_level;
    logic         sample_valid;
    logic [61:0]  sample_data;
    logic         sample_take = 1'b0;
    logic         busy;

    hge_compact dut (
        .clock          (clock),
        .reset          (reset),
        .scan_en        (1'b0),
        .survivor_valid (survivor_valid),
        .survivor_mask  (survivor_mask),
        .survivor_data  (survivor_data),
        .queue_level    (queue_level),
        .sample_valid   (sample_valid),
        .sample_data    (sample_data),
        .sample_take    (sample_take),
        .busy           (busy)
    );

    // ========================================================================
    // Batches
    // ========================================================================

    // Each batch enters after a set number of idle cycles. Together they
    // write a partial group into an empty queue, a full group behind it, a
    // single survivor held as the residual, a batch that completes that
    // residual in the next cycle, and a residual flushed by an idle cycle.
    logic [3:0] masks [BATCHES] = '{4'b0001, 4'b1111, 4'b0100, 4'b1011, 4'b0110, 4'b1000};
    int         gaps  [BATCHES] = '{0, 3, 3, 0, 3, 3};

    function automatic logic [61:0] sample_of(int batch, int lane);
        return {14'(batch * 4 + lane + 1), 16'(batch), 16'(lane), 16'hA5C3};
    endfunction

    // ========================================================================
    // Cycle and observation
    // ========================================================================

    int          edges = 0;
    int          errors = 0;
    int          launch_edge [BATCHES];
    int          level_after [BATCHES];
    int          merge_edge [BATCHES];
    int          measured = 0;
    int          launched = 0;
    logic [61:0] expected [$];
    int          worst = 0;

    task automatic error(string message);
        if (errors < ERROR_LIMIT) begin
            $display("LATENCY FAIL: merge: %s", message);
        end
        errors++;
    endtask

    // Inputs change after the falling edge, as from the cull's last stage
    // register at the rising edge before. The values seen just before the
    // next rising edge hold the state after the last one.
    task automatic observe();
        while (measured < launched && queue_level >= 5'(level_after[measured])) begin
            merge_edge[measured] = edges;
            measured++;
        end
        if (measured < launched && edges - launch_edge[measured] > WAIT_CYCLES) begin
            error($sformatf("batch %0d not in the queue %0d cycles after edge %0d (level %0d, expected %0d)",
                            measured, WAIT_CYCLES, launch_edge[measured], queue_level, level_after[measured]));
            measured++;
        end
    endtask

    task automatic cycle();
        #0.25;
        observe();
        #0.25 clock = 1'b1;
        edges++;
        #0.5 clock = 1'b0;
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    int level = 0;
    int first_sample_edge = -1;

    initial begin
        repeat (4) cycle();
        reset = 1'b0;
        repeat (2) cycle();
        if (queue_level != 0 || sample_valid) begin
            error("queue not empty after reset");
        end

        // Batches, nothing taken
        for (int batch = 0; batch < BATCHES; batch++) begin
            repeat (gaps[batch]) cycle();
            survivor_valid = 1'b1;
            survivor_mask = masks[batch];
            for (int lane = 0; lane < 4; lane++) begin
                survivor_data[62*lane +: 62] = sample_of(batch, lane);
                if (masks[batch][lane]) begin
                    expected.push_back(sample_of(batch, lane));
                    level++;
                end
            end
            launch_edge[batch] = edges;
            level_after[batch] = level;
            launched++;
            cycle();
            survivor_valid = 1'b0;
            survivor_mask = '0;
            survivor_data = '0;

            // The first survivor goes into an empty queue as a partial group
            if (batch == 0) begin
                if (sample_valid && sample_data === expected[0]) begin
                    first_sample_edge = edges;
                end
            end
        end
        repeat (WAIT_CYCLES + 2) cycle();
        if (level > SAMPLE_LIMIT) begin
            error($sformatf("the batches hold %0d samples, more than the queue", level));
        end

        // Drain in order
        for (int index = 0; index < level && errors == 0; index++) begin
            if (!sample_valid) begin
                error($sformatf("queue empty after %0d of %0d samples", index, level));
            end else if (sample_data !== expected[index]) begin
                error($sformatf("sample %0d: %h, expected %h", index, sample_data, expected[index]));
            end
            sample_take = 1'b1;
            cycle();
            sample_take = 1'b0;
        end
        cycle();
        if (sample_valid || queue_level != 0) begin
            error($sformatf("queue not empty after the drain (level %0d)", queue_level));
        end

        // Report
        for (int batch = 0; batch < measured; batch++) begin
            int merge;
            merge = merge_edge[batch] - launch_edge[batch];
            $display("merge: batch %0d mask %b launched at edge %0d, queue level %0d after edge %0d: %0d cycles",
                     batch, masks[batch], launch_edge[batch], level_after[batch], merge_edge[batch], merge);
            if (merge > worst) begin
                worst = merge;
            end
            if (merge > MERGE_LIMIT) begin
                error($sformatf("batch %0d: merge of %0d cycles exceeds the limit of %0d", batch, merge, MERGE_LIMIT));
            end
        end
        if (first_sample_edge < 0) begin
            error($sformatf("first survivor not at the queue head one cycle after edge %0d", launch_edge[0]));
        end else begin
            $display("merge: first survivor at the queue head after edge %0d: %0d cycles",
                     first_sample_edge, first_sample_edge - launch_edge[0]);
        end
        if (measured != BATCHES) begin
            error($sformatf("%0d of %0d batches measured", measured, BATCHES));
        end
        $display("merge: at most %0d cycles over %0d batches (limit %0d)", worst, measured, MERGE_LIMIT);
        if (errors != 0) begin
            $display("LATENCY FAIL: merge: %0d errors", errors);
            $fatal(1, "merge check failed");
        end
        $display("LATENCY PASS");
        $finish;
    end

endmodule
