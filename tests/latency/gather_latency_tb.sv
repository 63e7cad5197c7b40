// ============================================================================
// gather_latency_tb.sv: gather round trip against its cycle budget
// ============================================================================

module gather_latency_tb;

    localparam int ROUND_TRIP_LIMIT = 5;
    localparam int ISOLATED_GROUPS  = 8;
    localparam int BURST_GROUPS     = 24;
    localparam int GROUPS_TOTAL     = ISOLATED_GROUPS + BURST_GROUPS;
    localparam int STALL_CYCLES     = 64;
    localparam int ERROR_LIMIT      = 10;

    // ========================================================================
    // Design
    // ========================================================================

    logic         clock = 1'b0;
    logic         reset = 1'b1;
    logic         group_valid = 1'b0;
    logic         group_ready;
    logic [63:0]  group_word = '0;
    logic [15:0]  group_lane = '0;
    logic [103:0] group_weight = '0;
    logic [2:0]   group_select = '0;
    logic [2:0]   group_level = '0;
    logic [13:0]  group_tag = '0;
    logic         feature_write = 1'b0;
    logic [10:0]  load_address = '0;
    logic [63:0]  load_data = '0;
    logic         column_valid;
    logic [127:0] column_entry;
    logic [103:0] column_weight;
    logic [2:0]   column_level;
    logic [13:0]  column_tag;
    logic         column_take = 1'b0;
    logic         busy;

    hge_gather dut (
        .clock         (clock),
        .reset         (reset),
        .scan_en       (1'b0),
        .group_valid   (group_valid),
        .group_ready   (group_ready),
        .group_word    (group_word),
        .group_lane    (group_lane),
        .group_weight  (group_weight),
        .group_select  (group_select),
        .group_level   (group_level),
        .group_tag     (group_tag),
        .feature_write (feature_write),
        .load_address  (load_address),
        .load_data     (load_data),
        .column_valid  (column_valid),
        .column_entry  (column_entry),
        .column_weight (column_weight),
        .column_level  (column_level),
        .column_tag    (column_tag),
        .column_take   (column_take),
        .busy          (busy)
    );

    // SRAM wrapper inputs of the eight feature banks
    logic [7:0] bank_enable;
    logic [7:0] bank_write;

    for (genvar b = 0; b < 8; b++) begin : probe
        assign bank_enable[b] = dut.bank[b].memory.enable;
        assign bank_write[b] = dut.bank[b].memory.write;
    end

    // ========================================================================
    // Table contents and groups
    // ========================================================================

    // Each entry names its own bank, word and lane, so a returned entry
    // shows where it was read.
    function automatic logic [15:0] entry_of(int bank, int word, int lane);
        return {3'(bank), 8'(word), 2'(lane), 3'b101};
    endfunction

    typedef struct {
        logic [63:0]  word;
        logic [15:0]  lane;
        logic [103:0] weight;
        logic [2:0]   select;
        logic [2:0]   level;
        logic [13:0]  tag;
    } group_t;

    group_t groups [GROUPS_TOTAL];

    function automatic logic [127:0] expected_entry(group_t group);
        logic [127:0] entry;
        for (int corner = 0; corner < 8; corner++) begin
            entry[16*corner +: 16] = entry_of(corner ^ int'(group.select), int'(group.word[8*corner +: 8]),
                                              int'(group.lane[2*corner +: 2]));
        end
        return entry;
    endfunction

    // ========================================================================
    // Cycle and observation
    // ========================================================================

    int edges = 0;
    int errors = 0;
    int issued = 0;
    int read_count = 0;
    int done = 0;
    int issue_edge [GROUPS_TOTAL];
    int read_edge [GROUPS_TOTAL];
    int write_edge [GROUPS_TOTAL];
    int worst = 0;

    task automatic error(string message);
        if (errors < ERROR_LIMIT) begin
            $display("LATENCY FAIL: gather: %s", message);
        end
        errors++;
    endtask

    // Inputs change after the falling edge. The values seen just before the
    // rising edge are the ones that the edge samples.
    task automatic observe();
        // A load enables one bank alone, so lock step holds only for reads
        if (bank_write == 8'h00 && bank_enable != 8'h00 && bank_enable != 8'hFF) begin
            error($sformatf("banks not in lock step at edge %0d: enable %b", edges + 1, bank_enable));
        end
        if (bank_enable[0] && bank_write == 8'h00) begin
            if (read_count >= issued) begin
                error($sformatf("read at edge %0d with no group waiting", edges + 1));
            end else begin
                read_edge[read_count] = edges + 1;
                read_count++;
            end
        end

        // Taken whenever valid, so a group seen here was written at the last
        // edge, or earlier if it waited behind an older group.
        if (column_valid && column_take) begin
            if (done >= read_count) begin
                error($sformatf("column valid after edge %0d with no read", edges));
            end else begin
                write_edge[done] = edges;
                check_column(done);
                done++;
            end
        end

        if (group_valid && group_ready) begin
            issue_edge[issued] = edges + 1;
            issued++;
        end
    endtask

    task automatic check_column(int index);
        group_t group = groups[index];
        if (column_entry !== expected_entry(group)) begin
            error($sformatf("group %0d: entries %h, expected %h", index, column_entry, expected_entry(group)));
        end
        if (column_weight !== group.weight || column_level !== group.level || column_tag !== group.tag) begin
            error($sformatf("group %0d: weight, level or tag differ from its issue", index));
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

    int next = 0;
    int idle = 0;
    int last_done = 0;

    // Fixed sequence, so that every run measures the same groups
    logic [31:0] seed = 32'h2545F491;

    function automatic logic [15:0] draw();
        seed = seed * 32'd1103515245 + 32'd12345;
        return seed[30:15];
    endfunction

    initial begin
        // Groups: every bank select alone, then a burst at one a cycle
        for (int index = 0; index < GROUPS_TOTAL; index++) begin
            groups[index].select = (index < ISOLATED_GROUPS) ? 3'(index) : 3'(draw());
            groups[index].level = 3'(index);
            groups[index].tag = 14'(index * 37 + 5);
            for (int corner = 0; corner < 8; corner++) begin
                groups[index].word[8*corner +: 8] = 8'(draw());
                groups[index].lane[2*corner +: 2] = 2'(draw());
                groups[index].weight[13*corner +: 13] = 13'(draw());
            end
        end

        // Reset
        repeat (4) cycle();
        reset = 1'b0;

        // Table load
        for (int bank = 0; bank < 8; bank++) begin
            for (int word = 0; word < 256; word++) begin
                feature_write = 1'b1;
                load_address = {3'(bank), 8'(word)};
                for (int lane = 0; lane < 4; lane++) begin
                    load_data[16*lane +: 16] = entry_of(bank, word, lane);
                end
                cycle();
            end
        end
        feature_write = 1'b0;
        repeat (4) cycle();

        // Groups
        while (done < GROUPS_TOTAL && errors == 0) begin
            if (issued == next && next < GROUPS_TOTAL) begin
                if (next < ISOLATED_GROUPS && busy) begin
                    group_valid = 1'b0;
                end else begin
                    group_valid = 1'b1;
                    group_word = groups[next].word;
                    group_lane = groups[next].lane;
                    group_weight = groups[next].weight;
                    group_select = groups[next].select;
                    group_level = groups[next].level;
                    group_tag = groups[next].tag;
                    next++;
                end
            end else if (issued == next) begin
                group_valid = 1'b0;
            end
            column_take = column_valid;
            cycle();

            idle = (done == last_done) ? idle + 1 : 0;
            last_done = done;
            if (idle > STALL_CYCLES) begin
                error($sformatf("no group returned for %0d cycles (%0d of %0d done)", STALL_CYCLES, done, GROUPS_TOTAL));
            end
        end
        group_valid = 1'b0;
        column_take = 1'b0;

        // Report
        for (int index = 0; index < done; index++) begin
            int round_trip;
            round_trip = write_edge[index] - read_edge[index] + 1;
            $display("gather: group %2d select %0d issued at edge %0d, read at edge %0d, column write at edge %0d: round trip %0d cycles",
                     index, groups[index].select, issue_edge[index], read_edge[index], write_edge[index], round_trip);
            if (round_trip > worst) begin
                worst = round_trip;
            end
            if (round_trip > ROUND_TRIP_LIMIT) begin
                error($sformatf("group %0d: round trip of %0d cycles exceeds the limit of %0d", index, round_trip, ROUND_TRIP_LIMIT));
            end
        end
        if (done != GROUPS_TOTAL) begin
            error($sformatf("%0d of %0d groups returned", done, GROUPS_TOTAL));
        end
        $display("gather: round trip at most %0d cycles over %0d groups (limit %0d)", worst, done, ROUND_TRIP_LIMIT);
        if (errors != 0) begin
            $display("LATENCY FAIL: gather: %0d errors", errors);
            $fatal(1, "gather round trip check failed");
        end
        $display("LATENCY PASS");
        $finish;
    end

endmodule
