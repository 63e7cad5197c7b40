// ============================================================================
// hge_tb.sv: self-checking top-level testbench of hge
// ============================================================================

module hge_tb;

    // ========================================================================
    // Record codes, registers and limits
    // ========================================================================

    localparam logic [7:0] OP_BATCH      = 8'h01;
    localparam logic [7:0] OP_LOAD       = 8'h02;
    localparam logic [7:0] OP_WRITE      = 8'h03;
    localparam logic [7:0] OP_READ       = 8'h04;
    localparam logic [7:0] OP_DRAIN      = 8'h05;
    localparam logic [7:0] OP_SECTION    = 8'h06;
    localparam logic [7:0] OP_CORE_RESET = 8'h07;
    localparam logic [7:0] OP_CFG_RESET  = 8'h08;
    localparam logic [7:0] OP_IDLE       = 8'h09;
    localparam logic [7:0] OP_MARK       = 8'h0A;

    localparam logic [7:0] KIND_SAMPLE   = 8'h01;
    localparam logic [7:0] KIND_SECTION  = 8'h02;

    localparam logic [7:0] REG_ID           = 8'h00;
    localparam logic [7:0] REG_STATUS       = 8'h04;
    localparam logic [7:0] REG_CANDIDATES   = 8'h08;
    localparam logic [7:0] REG_LOAD_DROPS   = 8'h18;
    localparam logic [7:0] REG_UNLISTED     = 8'h1C;
    localparam logic [7:0] REG_RES0         = 8'h20;

    localparam logic [31:0] ID_VALUE     = 32'h48474531;
    localparam logic [31:0] STATUS_RESET = 32'h00000001;
    localparam logic [31:0] LOAD_DROP    = 32'h00000004;

    localparam int STIM_DEPTH   = 1 << 17;
    localparam int EXPECT_DEPTH = 1 << 17;
    localparam int HISTORY_SIZE = 256;
    localparam int STALL_CYCLES = 20000;
    localparam int CYCLE_LIMIT  = 2000000;
    localparam int ERROR_LIMIT  = 10;
    localparam int ACK_TIMEOUT  = 64;

    localparam real CFG_HALF_NS        = 2.5;
    localparam real CORE_SIDE_LAG_NS   = 4.0;
    localparam real CYCLES_LIMIT       = 11.0;
    localparam real PEAK_CYCLES_LIMIT  = 8.0;
    localparam int  PEAK_SKIP          = 16;

    // Survivors that the block holds with out_ready low and every lane
    // surviving (Amaranth-HGE Interface, section 8)
    localparam int  HELD_SURVIVORS     = 32;
    localparam int  HELD_QUIET_CYCLES  = 200;
    localparam int  HELD_PAUSE_BATCHES = 3;
    localparam int  HELD_PAUSE_CYCLES  = 100;

    // ========================================================================
    // Ports and design
    // ========================================================================

    logic         core_clk = 1'b0;
    logic         cfg_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         cfg_rst_n = 1'b0;
    logic         in_valid = 1'b0;
    logic         in_ready;
    logic [255:0] in_data = '0;
    logic         out_valid;
    logic         out_ready = 1'b1;
    logic [255:0] out_data;
    logic [13:0]  out_tag;
    logic         load_valid = 1'b0;
    logic         load_ready;
    logic [11:0]  load_addr = '0;
    logic [63:0]  load_data = '0;
    logic         cfg_req = 1'b0;
    logic         cfg_we = 1'b0;
    logic [7:0]   cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    hge dut (
        .core_clk   (core_clk),
        .cfg_clk    (cfg_clk),
        .core_rst_n (core_rst_n),
        .cfg_rst_n  (cfg_rst_n),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_data    (in_data),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .out_tag    (out_tag),
        .load_valid (load_valid),
        .load_ready (load_ready),
        .load_addr  (load_addr),
        .load_data  (load_data),
        .cfg_req    (cfg_req),
        .cfg_we     (cfg_we),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_ack    (cfg_ack),
        .cfg_rdata  (cfg_rdata),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    logic armed = 1'b0;
    int   monitor_errors;

    hge_tb_protocol protocol (
        .core_clk   (core_clk),
        .cfg_clk    (cfg_clk),
        .core_rst_n (core_rst_n),
        .cfg_rst_n  (cfg_rst_n),
        .armed      (armed),
        .in_ready   (in_ready),
        .load_ready (load_ready),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .out_tag    (out_tag),
        .cfg_req    (cfg_req),
        .cfg_we     (cfg_we),
        .cfg_ack    (cfg_ack),
        .cfg_rdata  (cfg_rdata),
        .errors     (monitor_errors)
    );

    // ========================================================================
    // Run state and reporting
    // ========================================================================

    string  test_name = "";
    string  case_dir = "tests/cases";
    real    core_period = 1.0;
    longint cycle = 0;
    longint last_progress = 0;
    int     errors = 0;
    bit     finished = 1'b0;

    longint unsigned random_state = 64'h9E3779B97F4A7C15;

    // counts for the summary
    int samples_checked = 0;
    int bench_samples = 0;
    int sections_cut = 0;
    int records_done = 0;
    int case_batches = 0;
    int case_loads = 0;
    int bench_batches = 0;
    int bench_loads = 0;
    int register_accesses = 0;
    int register_cut = 0;
    int case_core_resets = 0;
    int case_cfg_resets = 0;
    int bench_core_resets = 0;
    int bench_cfg_resets = 0;
    int marks = 0;

    // case files
    logic [319:0] stim [STIM_DEPTH];
    logic [287:0] expect_record [EXPECT_DEPTH];
    int           stim_count = 0;

    int           section_number[$];
    int           section_first[$];
    int           section_count[$];
    int           section_received[$];
    bit           section_cut[$];
    logic [13:0]  sample_tag[$];
    logic [255:0] sample_data[$];

    // output checker
    int     stim_section = -1;
    int     stim_section_batches = 0;
    int     check_section = 0;
    bit     bench_traffic = 1'b0;
    bit     cfg_cut_pending = 1'b0;
    real    cfg_cut_time = 0.0;
    logic   core_reset_sampled = 1'b0;
    logic   cfg_reset_sampled = 1'b0;
    longint first_batch_cycle = -1;
    longint last_sample_cycle = 0;
    longint sample_cycle[$];

    // reset tests: tables and resolutions as the case expects them
    logic [63:0]  coarse_track [8] = '{default: '0};
    logic [11:0]  resolution_track [8] = '{default: '0};
    logic [63:0]  load_track [int];
    int           loaded_address[$];
    // as the block holds it
    logic [63:0]  dut_coarse [8] = '{default: '0};
    logic [11:0]  dut_resolution [8] = '{default: '0};
    // at the last batch of the case
    logic [63:0]  coarse_snapshot [8] = '{default: '0};
    logic [11:0]  resolution_snapshot [8] = '{default: '0};
    logic [255:0] batch_history[$];
    // counter reads are corrected by what the bench's own traffic added
    logic [31:0]  counter_offset [5] = '{default: '0};

    // stream and register drivers
    bit gaps_on = 1'b1;
    bit ready_random = 1'b0;
    int ready_window = 0;
    int ready_percent = 100;

    bit traffic_batches = 1'b0;
    bit traffic_loads = 1'b0;
    bit hold_output = 1'b0;
    bit clear_test_done = 1'b0;

    bit suite_done = 1'b0;
    int suite_section = 0;
    bit mark_pending = 1'b0;
    int mark_number = 0;
    bit raise_at_reset_end = 1'b0;
    int access_core_cycles = 45;
    int access_cfg_cycles = 9;

    function automatic void progress();
        last_progress = cycle;
    endfunction

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL: %s (core cycle %0d, %0.3f ns)", message, cycle, $realtime);
    endfunction

    function automatic void finish_run();
        int complete = 0;
        if (finished)
            return;
        finished = 1'b1;
        for (int s = 0; s < section_count.size(); s++)
            if (!section_cut[s] && section_received[s] == section_count[s])
                complete++;
        $display("hge_tb: test %s, %0d samples checked, %0d sections (%0d complete, %0d cut by resets)",
                 test_name, samples_checked, section_count.size(), complete, sections_cut);
        $display("hge_tb: %0d records, %0d batches, %0d loads, %0d register accesses (%0d cut), %0d marks",
                 records_done, case_batches, case_loads, register_accesses, register_cut, marks);
        $display("hge_tb: resets from the case %0d core and %0d register port, from the bench %0d core and %0d register port",
                 case_core_resets, case_cfg_resets, bench_core_resets, bench_cfg_resets);
        $display("hge_tb: bench traffic %0d batches, %0d loads, %0d samples; %0d core cycles, %0d errors",
                 bench_batches, bench_loads, bench_samples, cycle, errors + monitor_errors);
        if (errors + monitor_errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endfunction

    // $finish takes effect at the end of the time step, so the calling
    // process is held here to print nothing after the verdict.
    task automatic abort_run(string message);
        fail(message);
        finish_run();
        forever
            @(posedge core_clk);
    endtask

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[47:16];
    endfunction

    function automatic int random_below(int limit);
        if (limit <= 1)
            return 0;
        return int'(random32() % limit);
    endfunction

    function automatic logic [255:0] random_bits();
        logic [255:0] bits;
        for (int word = 0; word < 8; word++)
            bits[32*word +: 32] = random32();
        return bits;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    // cfg_clk edges stay 0.12 ns or more away from core_clk rising edges:
    // they start at 0.13 ns past a quarter and are only ever moved by
    // multiples of 0.25 ns.
    real cfg_first_edge = 2.63;
    real cfg_stretch = 0.0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 1.0;
        forever begin
            #(core_period / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        int unsigned seed;
        if ($value$plusargs("seed=%d", seed))
            random_state = 64'h9E3779B97F4A7C15 ^ {32'h0, seed};
        cfg_first_edge = 2.63 + 0.25 * random_below(4);
        #(cfg_first_edge);
        forever begin
            cfg_clk = 1'b1;
            #(CFG_HALF_NS);
            cfg_clk = 1'b0;
            #(CFG_HALF_NS + cfg_stretch);
            cfg_stretch = 0.0;
        end
    end

    // Moves cfg_clk against core_clk by stretching one low phase.
    function automatic void nudge_cfg_phase();
        cfg_stretch = 0.25 * (1 + random_below(19));
    endfunction

    // ========================================================================
    // Case files
    // ========================================================================

    function automatic bit file_exists(string name);
        int handle = $fopen(name, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic void add_section(int number);
        section_number.push_back(number);
        section_first.push_back(sample_tag.size());
        section_count.push_back(0);
        section_received.push_back(0);
        section_cut.push_back(1'b0);
    endfunction

    task automatic load_case();
        string stim_file = {case_dir, "/", test_name, ".stim"};
        string expect_file = {case_dir, "/", test_name, ".exp"};
        int index;

        if (!file_exists(stim_file) || !file_exists(expect_file))
            abort_run($sformatf("case %s.stim or %s.exp not found in %s", test_name, test_name, case_dir));
        for (int i = 0; i < STIM_DEPTH; i++)
            stim[i] = '0;
        for (int i = 0; i < EXPECT_DEPTH; i++)
            expect_record[i] = '0;
        $readmemh(stim_file, stim);
        $readmemh(expect_file, expect_record);

        // stimulus records up to the end record
        for (index = 0; index < STIM_DEPTH; index++) begin
            logic [7:0] op;
            op = stim[index][319:312];
            if (stim[index] == '0)
                break;
            if (op < OP_BATCH || op > OP_MARK)
                fail($sformatf("stimulus record %0d has unknown operation %h", index, op));
        end
        if (index == STIM_DEPTH)
            fail("stimulus has no end record");
        stim_count = index;

        // expected samples, split into sections
        for (index = 0; index < EXPECT_DEPTH; index++) begin
            logic [287:0] record;
            record = expect_record[index];
            if (record == '0)
                break;
            if (record[287:280] == KIND_SECTION) begin
                add_section(int'(record[15:0]));
            end else if (record[287:280] == KIND_SAMPLE) begin
                if (section_count.size() == 0)
                    add_section(-1);
                sample_tag.push_back(record[269:256]);
                sample_data.push_back(record[255:0]);
                section_count[section_count.size() - 1]++;
            end else begin
                fail($sformatf("expected record %0d has unknown kind %h", index, record[287:280]));
            end
        end
        if (index == EXPECT_DEPTH)
            fail("expected list has no end record");

        // samples ahead of the first section belong to an implicit one
        if (section_count.size() > 0 && section_number[0] == -1)
            stim_section = 0;
        $display("hge_tb: case %s, %0d stimulus records, %0d expected samples in %0d sections",
                 test_name, stim_count, sample_tag.size(), section_count.size());
        if (errors > 0)
            abort_run("the case files cannot be used");
    endtask

    // ========================================================================
    // Output checker
    // ========================================================================

    // Samples of a section leave in order; a section is done when all of
    // them have left or a reset has cut it.
    function automatic bit sections_done();
        int s = check_section;
        while (s <= stim_section && (section_cut[s] || section_received[s] == section_count[s]))
            s++;
        return s > stim_section;
    endfunction

    function automatic void take_sample(logic [13:0] tag, logic [255:0] data);
        int index;
        progress();
        if (bench_traffic) begin
            bench_samples++;
            return;
        end
        while (check_section <= stim_section && section_received[check_section] == section_count[check_section])
            check_section++;
        if (check_section > stim_section) begin
            fail($sformatf("unexpected sample, tag %h, after every expected sample of section %0d",
                           tag, stim_section >= 0 ? section_number[stim_section] : -1));
            return;
        end
        index = section_first[check_section] + section_received[check_section];
        if (tag !== sample_tag[index] || data !== sample_data[index]) begin
            int feature = 0;
            while (feature < 16 && data[16*feature +: 16] === sample_data[index][16*feature +: 16])
                feature++;
            if (feature == 16)
                fail($sformatf("section %0d sample %0d: got tag %h, expected %h, features equal",
                               section_number[check_section], section_received[check_section],
                               tag, sample_tag[index]));
            else
                fail($sformatf("section %0d sample %0d: got tag %h, expected %h; feature %0d got %h, expected %h",
                               section_number[check_section], section_received[check_section],
                               tag, sample_tag[index], feature,
                               data[16*feature +: 16], sample_data[index][16*feature +: 16]));
            $display("hge_tb:   got      %h", data);
            $display("hge_tb:   expected %h", sample_data[index]);
        end
        section_received[check_section]++;
        samples_checked++;
        last_sample_cycle = cycle;
        sample_cycle.push_back(cycle);
    endfunction

    // A reset drops what is left of the sections sent so far; the section
    // in progress counts only when a batch of it has been sent.
    function automatic void cut_sections();
        int last = stim_section_batches > 0 ? stim_section : stim_section - 1;
        bench_traffic = 1'b0;
        for (int s = check_section; s <= last; s++) begin
            if (!section_cut[s] && section_received[s] < section_count[s]) begin
                section_cut[s] = 1'b1;
                sections_cut++;
            end
        end
        if (last >= check_section)
            check_section = last + 1;
        stim_section_batches = 0;
    endfunction

    always @(posedge core_clk) begin
        cycle++;
        if (cfg_cut_pending && $realtime > cfg_cut_time) begin
            cfg_cut_pending = 1'b0;
            cut_sections();
        end
        if (armed && out_valid === 1'b1 && out_ready === 1'b1)
            take_sample(out_tag, out_data);
        if (core_reset_sampled && !core_rst_n)
            cut_sections();
        if (!core_rst_n)
            dut_coarse = '{default: '0};
        core_reset_sampled = core_rst_n;

        if (!finished && cycle - last_progress > STALL_CYCLES) begin
            fail($sformatf("watchdog: no progress for %0d core cycles", STALL_CYCLES));
            finish_run();
        end
        if (!finished && cycle > CYCLE_LIMIT) begin
            fail($sformatf("watchdog: run longer than %0d core cycles", CYCLE_LIMIT));
            finish_run();
        end
        if (errors + monitor_errors >= ERROR_LIMIT)
            finish_run();
    end

    // The register port reset reaches the output within a core cycle after
    // its core side has been reset; samples before that still count.
    always @(posedge cfg_clk) begin
        if (cfg_reset_sampled && !cfg_rst_n) begin
            cfg_cut_pending = 1'b1;
            cfg_cut_time = $realtime + CORE_SIDE_LAG_NS + core_period + 0.001;
        end
        if (!cfg_rst_n)
            dut_resolution = '{default: '0};
        cfg_reset_sampled = cfg_rst_n;
    end

    // ========================================================================
    // State that the bench keeps for its own reset tests
    // ========================================================================

    // The present lanes lie in at most two bricks that share a face.
    function automatic bit batch_conforms(logic [255:0] batch);
        logic [8:0] bricks[$];
        for (int lane = 0; lane < 4; lane++) begin
            logic [63:0] word = batch[64*lane +: 64];
            logic [8:0]  brick = {word[47:45], word[31:29], word[15:13]};
            bit          known = 1'b0;
            foreach (bricks[b])
                known |= bricks[b] == brick;
            if (word[63] && !known)
                bricks.push_back(brick);
        end
        if (bricks.size() <= 1)
            return 1'b1;
        if (bricks.size() > 2)
            return 1'b0;
        begin
            int distance = 0;
            for (int axis = 0; axis < 3; axis++) begin
                int a = int'(bricks[0][3*axis +: 3]);
                int b = int'(bricks[1][3*axis +: 3]);
                distance += a > b ? a - b : b - a;
            end
            return distance == 1;
        end
    endfunction

    function automatic void note_case_batch(logic [255:0] batch);
        coarse_snapshot = coarse_track;
        resolution_snapshot = resolution_track;
        if (batch_conforms(batch)) begin
            batch_history.push_back(batch);
            if (batch_history.size() > HISTORY_SIZE)
                void'(batch_history.pop_front());
        end
    endfunction

    function automatic void note_case_load(logic [11:0] address, logic [63:0] data);
        if (address < 12'hA00) begin
            if (!load_track.exists(int'(address)))
                loaded_address.push_back(int'(address));
            load_track[int'(address)] = data;
        end else if (address < 12'hA08) begin
            coarse_track[address[2:0]] = data;
        end
    endfunction

    // ========================================================================
    // Stream drivers
    // ========================================================================

    // Inputs change this long after a clock edge. Verilator applies what a
    // task assigns on an edge before the clocked processes of that edge run,
    // so an input driven on the edge itself would be taken one edge early.
    localparam real DRIVE_NS = 0.1;

    task automatic core_edges(int count);
        if (count <= 0)
            return;
        repeat (count) @(posedge core_clk);
        #(DRIVE_NS);
    endtask

    task automatic cfg_edges(int count);
        if (count <= 0)
            return;
        repeat (count) @(posedge cfg_clk);
        #(DRIVE_NS);
    endtask

    function automatic int input_gap();
        int draw;
        if (!gaps_on)
            return 0;
        draw = random_below(10);
        if (draw < 6)
            return 0;
        if (draw < 9)
            return 1 + random_below(3);
        return 4 + random_below(17);
    endfunction

    // Output back-pressure in windows of random length and strength
    always @(posedge core_clk) begin
        if (ready_random) begin
            if (ready_window == 0) begin
                ready_window = 16 + random_below(64);
                case (random_below(4))
                    0:       ready_percent = 100;
                    1:       ready_percent = 80;
                    2:       ready_percent = 50;
                    default: ready_percent = 15;
                endcase
            end
            ready_window--;
            out_ready <= random_below(100) < ready_percent;
        end else begin
            out_ready <= !hold_output;
        end
    end

    task automatic send_batch(logic [255:0] data, int gap);
        if (gap > 0) begin
            in_valid = 1'b0;
            core_edges(gap);
        end
        in_valid = 1'b1;
        in_data = data;
        do
            @(posedge core_clk);
        while (in_ready !== 1'b1);
        #(DRIVE_NS);
        in_valid = 1'b0;
        in_data = random_bits();
        progress();
    endtask

    task automatic send_load(logic [11:0] address, logic [63:0] data, int gap);
        if (gap > 0) begin
            load_valid = 1'b0;
            core_edges(gap);
        end
        load_valid = 1'b1;
        load_addr = address;
        load_data = data;
        do
            @(posedge core_clk);
        while (load_ready !== 1'b1);
        if (core_rst_n && address >= 12'hA00 && address < 12'hA08)
            dut_coarse[address[2:0]] = data;
        #(DRIVE_NS);
        load_valid = 1'b0;
        load_addr = 12'(random32());
        load_data = {random32(), random32()};
        progress();
    endtask

    // ========================================================================
    // Register port driver (four-phase, Interface section 2.5)
    // ========================================================================

    // Raises the request after the next cfg_clk edge, or at once when
    // raise_now is set, and gives up when the register port reset cuts the
    // transfer; it then returns just after the edge that ends the reset.
    task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                                   output logic [31:0] read_value, output bit completed,
                                   input bit raise_now = 1'b0);
        int waited = 0;
        completed = 1'b0;
        read_value = '0;
        if (!raise_now)
            cfg_edges(1);
        while (!cfg_rst_n)
            cfg_edges(1);
        cfg_addr = address;
        cfg_we = write;
        cfg_wdata = value;
        cfg_req = 1'b1;
        register_accesses++;

        // acknowledge
        forever begin
            @(posedge cfg_clk);
            if (cfg_ack === 1'b1) begin
                read_value = cfg_rdata;
                break;
            end
            if (!cfg_rst_n) begin
                #(DRIVE_NS);
                cfg_req = 1'b0;
                register_cut++;
                do
                    @(posedge cfg_clk);
                while (!cfg_rst_n);
                #(DRIVE_NS);
                progress();
                return;
            end
            if (++waited > ACK_TIMEOUT) begin
                fail($sformatf("no cfg_ack for the %s of address %h", write ? "write" : "read", address));
                #(DRIVE_NS);
                cfg_req = 1'b0;
                return;
            end
        end
        #(DRIVE_NS);
        cfg_req = 1'b0;
        cfg_addr = 8'(random32());
        cfg_we = random32() % 2;
        cfg_wdata = random32();
        if (write && address >= REG_RES0 && address <= REG_RES0 + 8'h1C)
            dut_resolution[address[4:2]] = value[11:0];

        // release
        waited = 0;
        forever begin
            @(posedge cfg_clk);
            if (cfg_ack !== 1'b1)
                break;
            if (++waited > ACK_TIMEOUT) begin
                fail($sformatf("cfg_ack stuck high after the access to address %h", address));
                break;
            end
        end
        #(DRIVE_NS);
        completed = 1'b1;
        progress();
    endtask

    task automatic bench_write(logic [7:0] address, logic [31:0] value);
        logic [31:0] unused;
        bit completed;
        register_access(1'b1, address, value, unused, completed);
        if (!completed)
            fail($sformatf("bench write of address %h was not completed", address));
    endtask

    task automatic bench_read(logic [7:0] address, logic [31:0] expected, logic [31:0] mask,
                              string what, input bit raise_now = 1'b0);
        logic [31:0] value;
        bit completed;
        register_access(1'b0, address, 32'h0, value, completed, raise_now);
        if (!completed)
            fail($sformatf("%s: read of address %h was not completed", what, address));
        else if (((value ^ expected) & mask) != 0)
            fail($sformatf("%s: address %h read %h, expected %h under mask %h", what, address, value, expected, mask));
    endtask

    task automatic read_counters(output logic [31:0] values [5]);
        logic [31:0] value;
        bit completed;
        for (int counter = 0; counter < 5; counter++) begin
            register_access(1'b0, REG_CANDIDATES + 8'(4 * counter), 32'h0, value, completed);
            values[counter] = value;
        end
    endtask

    // ========================================================================
    // Case operations
    // ========================================================================

    // A register record of the case. After a MARK in a reset run, the run's
    // reset is timed into it, and the case's next records recover.
    task automatic case_access(bit write, logic [7:0] address, logic [31:0] value, logic [31:0] mask);
        logic [31:0] read_value;
        bit          completed;
        bit          raise_now = raise_at_reset_end;
        bit          marked = mark_pending;

        raise_at_reset_end = 1'b0;
        mark_pending = 1'b0;
        if (write && address >= REG_RES0 && address <= REG_RES0 + 8'h1C)
            resolution_track[address[4:2]] = value[11:0];

        if (marked) begin
            nudge_cfg_phase();
            fork
                register_access(write, address, value, read_value, completed, raise_now);
                mark_reset();
            join
            if (test_name != "reset_cfg")
                coarse_track = '{default: '0};
            if (test_name != "reset_core") begin
                resolution_track = '{default: '0};
                counter_offset = '{default: '0};
                raise_at_reset_end = 1'b1;
            end else begin
                if (!completed)
                    fail($sformatf("access to address %h under a core reset was not completed", address));
                else if (write)
                    bench_read(address, value, address >= REG_RES0 ? 32'hFFF : 32'h0,
                               "register written under a core reset");
            end
            if (!completed)
                return;
        end else begin
            register_access(write, address, value, read_value, completed, raise_now);
            if (!completed) begin
                fail($sformatf("%s of address %h was not completed", write ? "write" : "read", address));
                return;
            end
        end

        if (!write) begin
            if (address >= REG_CANDIDATES && address < REG_UNLISTED)
                read_value -= counter_offset[(address - REG_CANDIDATES) / 4];
            if (((read_value ^ value) & mask) != 0)
                fail($sformatf("register %h read %h, expected %h under mask %h", address, read_value, value, mask));
        end
    endtask

    // The reset of the run, placed by random within the register transfer
    // that follows a MARK of the case
    task automatic mark_reset();
        wait (cfg_req === 1'b1);
        if (test_name == "reset_core") begin
            int span = access_core_cycles / 6 + 1;
            int offset = (mark_number % 6) * span + random_below(span);
            int length = mark_number % 2 == 0 ? 2 : 3 + random_below(18);
            core_edges(offset);
            core_rst_n = 1'b0;
            core_edges(length);
            core_rst_n = 1'b1;
            core_edges(1);
            bench_core_resets++;
        end else if (test_name == "reset_cfg") begin
            int offset = 1 + random_below(access_cfg_cycles + 1);
            int length = mark_number % 2 == 0 ? 2 : 3 + random_below(4);
            cfg_edges(offset - 1);
            cfg_rst_n = 1'b0;
            cfg_edges(length);
            cfg_rst_n = 1'b1;
            cfg_edges(1);
            bench_cfg_resets++;
        end else begin
            core_edges(random_below(30));
            both_resets(mark_number % 5);
        end
    endtask

    // A case may drain in the middle of a section, so DRAIN ends either when
    // every expected sample of the section has left and STATUS.IDLE reads 1,
    // or when STATUS.IDLE reads 1 first; in both cases nothing sent is still
    // inside the block. Samples that never come are found at the end.
    task automatic drain();
        logic [31:0] status;
        bit          completed;
        int          polls = 0;
        int          idle_polls = 0;
        while (!sections_done()) begin
            register_access(1'b0, REG_STATUS, 32'h0, status, completed);
            if (completed && status[0])
                return;
            if (++polls == 400) begin
                fail("STATUS.IDLE not 1 during DRAIN with samples still expected");
                return;
            end
        end
        for (idle_polls = 0; idle_polls < 4; idle_polls++) begin
            register_access(1'b0, REG_STATUS, 32'h0, status, completed);
            if (completed && status[0])
                return;
        end
        fail("STATUS.IDLE not 1 after DRAIN");
    endtask

    function automatic void start_section(int number);
        int next = stim_section + 1;
        if (next < section_number.size() && section_number[next] == number) begin
            stim_section = next;
            stim_section_batches = 0;
        end else begin
            fail($sformatf("stimulus section %0d is not the next section of the expected list", number));
        end
    endfunction

    // Both pulses are sampled low on exactly length edges and return just
    // after the edge that first samples them high.
    task automatic core_reset_pulse(int length);
        core_edges(1);
        core_rst_n = 1'b0;
        core_edges(length);
        core_rst_n = 1'b1;
        core_edges(1);
        progress();
    endtask

    task automatic cfg_reset_pulse(int length);
        cfg_edges(1);
        cfg_rst_n = 1'b0;
        cfg_edges(length);
        cfg_rst_n = 1'b1;
        cfg_edges(1);
        progress();
    endtask

    task automatic idle_input(int length);
        in_valid = 1'b0;
        load_valid = 1'b0;
        repeat (length) begin
            core_edges(1);
            progress();
        end
    endtask

    task automatic run_stimulus();
        bit after_reset = 1'b0;
        for (int index = 0; index < stim_count; index++) begin
            logic [7:0]   op;
            logic [55:0]  argument;
            logic [255:0] data;
            op = stim[index][319:312];
            argument = stim[index][311:256];
            data = stim[index][255:0];
            records_done++;
            progress();
            if (!(op inside {OP_WRITE, OP_READ, OP_SECTION, OP_MARK}))
                raise_at_reset_end = 1'b0;
            case (op)
                OP_BATCH: begin
                    if (hold_output && case_batches == HELD_PAUSE_BATCHES)
                        send_batch(data, HELD_PAUSE_CYCLES);
                    else
                        send_batch(data, after_reset ? 0 : input_gap());
                    if (first_batch_cycle < 0)
                        first_batch_cycle = cycle;
                    stim_section_batches++;
                    case_batches++;
                    note_case_batch(data);
                    after_reset = 1'b0;
                end
                OP_LOAD: begin
                    send_load(argument[11:0], data[63:0], after_reset ? 0 : input_gap());
                    case_loads++;
                    note_case_load(argument[11:0], data[63:0]);
                    after_reset = 1'b0;
                end
                OP_WRITE:
                    case_access(1'b1, argument[7:0], data[31:0], '0);
                OP_READ:
                    case_access(1'b0, argument[7:0], data[31:0], argument[55:24]);
                OP_DRAIN: begin
                    drain();
                    if (test_name == "registers" && !clear_test_done)
                        clear_under_events_suite();
                end
                OP_SECTION:
                    start_section(int'(argument[15:0]));
                OP_CORE_RESET: begin
                    core_reset_pulse(int'(argument[15:0]));
                    case_core_resets++;
                    coarse_track = '{default: '0};
                    after_reset = 1'b1;
                    if (test_name == "reset_core" && !suite_done)
                        core_reset_suite();
                end
                OP_CFG_RESET: begin
                    cfg_reset_pulse(int'(argument[15:0]));
                    case_cfg_resets++;
                    resolution_track = '{default: '0};
                    counter_offset = '{default: '0};
                    after_reset = 1'b1;
                    raise_at_reset_end = 1'b1;
                    if (test_name == "reset_cfg" && !suite_done)
                        cfg_reset_suite();
                    if (test_name == "reset_both" && !suite_done)
                        both_reset_suite();
                end
                OP_IDLE:
                    idle_input(int'(argument[15:0]));
                OP_MARK: begin
                    marks++;
                    mark_number = int'(argument[15:0]);
                    mark_pending = test_name inside {"reset_core", "reset_cfg", "reset_both"};
                end
                default:
                    fail($sformatf("stimulus record %0d has unknown operation %h", index, op));
            endcase
        end
        in_valid = 1'b0;
        load_valid = 1'b0;
    endtask

    // ========================================================================
    // Bench traffic for the reset tests
    // ========================================================================

    // A conforming batch of the case with a random subset of its lanes, so
    // that every word it reads has been loaded.
    function automatic logic [255:0] traffic_batch();
        logic [255:0] batch;
        if (batch_history.size() == 0) begin
            batch = random_bits();
            for (int lane = 0; lane < 4; lane++)
                batch[64*lane + 63] = lane == 0;
            return batch;
        end
        batch = batch_history[random_below(batch_history.size())];
        for (int lane = 0; lane < 4; lane++)
            if (random_below(4) == 0)
                batch[64*lane + 63] = 1'b0;
        return batch;
    endfunction

    task automatic traffic_batch_driver();
        while (traffic_batches) begin
            int gap = random_below(3) == 0 ? 1 + random_below(6) : 0;
            if (gap > 0)
                in_valid = 1'b0;
            for (int wait_cycle = 0; wait_cycle < gap && traffic_batches; wait_cycle++)
                core_edges(1);
            if (!traffic_batches)
                break;
            in_valid = 1'b1;
            in_data = traffic_batch();
            do
                @(posedge core_clk);
            while (traffic_batches && in_ready !== 1'b1);
            if (in_ready === 1'b1)
                bench_batches++;
            #(DRIVE_NS);
            progress();
        end
        in_valid = 1'b0;
    endtask

    // Loads write back what the case loaded, so the tables do not change.
    task automatic traffic_load_driver();
        while (traffic_loads) begin
            logic [11:0] address;
            logic [63:0] data;
            int gap = 1 + random_below(12);
            load_valid = 1'b0;
            for (int wait_cycle = 0; wait_cycle < gap && traffic_loads; wait_cycle++)
                core_edges(1);
            if (!traffic_loads)
                break;
            if (loaded_address.size() > 0 && random_below(4) != 0) begin
                address = 12'(loaded_address[random_below(loaded_address.size())]);
                data = load_track[int'(address)];
            end else begin
                address = 12'hA00 + 12'(random_below(8));
                data = dut_coarse[address[2:0]];
            end
            load_valid = 1'b1;
            load_addr = address;
            load_data = data;
            do
                @(posedge core_clk);
            while (traffic_loads && load_ready !== 1'b1);
            if (load_ready === 1'b1)
                bench_loads++;
            #(DRIVE_NS);
        end
        load_valid = 1'b0;
    endtask

    function automatic void start_traffic();
        traffic_batches = 1'b1;
        traffic_loads = 1'b1;
        bench_traffic = 1'b1;
        ready_random = 1'b1;
    endfunction

    // Valid may fall without a transfer here only because the block is
    // being reset.
    function automatic void stop_traffic();
        traffic_batches = 1'b0;
        traffic_loads = 1'b0;
    endfunction

    function automatic void stop_back_pressure();
        ready_random = test_name inside {"random", "loads", "brick"};
    endfunction

    // Case's last traffic state, for deep traffic before a reset
    task automatic prepare_traffic();
        for (int plane = 0; plane < 8; plane++)
            if (dut_coarse[plane] != coarse_snapshot[plane])
                send_load(12'hA00 + 12'(plane), coarse_snapshot[plane], 0);
        for (int level = 0; level < 8; level++)
            if (dut_resolution[level] != resolution_snapshot[level])
                bench_write(REG_RES0 + 8'(4 * level), {20'h0, resolution_snapshot[level]});
    endtask

    // State that the case's next records expect
    task automatic restore_case_state();
        for (int plane = 0; plane < 8; plane++)
            send_load(12'hA00 + 12'(plane), coarse_track[plane], 0);
        for (int level = 0; level < 8; level++)
            bench_write(REG_RES0 + 8'(4 * level), {20'h0, resolution_track[level]});
    endtask

    task automatic check_reset_values(string what);
        bench_read(REG_ID, ID_VALUE, '1, what);
        bench_read(REG_STATUS, STATUS_RESET, '1, what);
        for (int counter = 0; counter < 5; counter++)
            bench_read(REG_CANDIDATES + 8'(4 * counter), 32'h0, '1, what);
        bench_read(REG_UNLISTED, 32'h0, '1, what);
        for (int level = 0; level < 8; level++)
            bench_read(REG_RES0 + 8'(4 * level), 32'h0, '1, what);
    endtask

    task automatic begin_suite(output logic [31:0] counters [5]);
        $display("hge_tb: bench reset tests start after record %0d", records_done);
        read_counters(counters);
    endtask

    task automatic end_suite(input logic [31:0] counters_before [5]);
        logic [31:0] counters_after [5];
        restore_case_state();
        read_counters(counters_after);
        for (int counter = 0; counter < 5; counter++)
            counter_offset[counter] += counters_after[counter] - counters_before[counter];
        suite_done = 1'b1;
        suite_section = check_section;
        raise_at_reset_end = 1'b0;
        $display("hge_tb: bench reset tests done, %0d core and %0d register port resets",
                 bench_core_resets, bench_cfg_resets);
    endtask

    // Core cycles and cfg_clk cycles of an undisturbed register access
    task automatic measure_access(output int core_cycles, output int cfg_cycles);
        longint core_start = cycle;
        int edges = 0;
        bit done = 1'b0;
        fork
            bench_read(REG_ID, ID_VALUE, '1, "undisturbed access");
            begin
                @(posedge cfg_clk);
                while (!done) begin
                    @(posedge cfg_clk);
                    edges++;
                    done = cfg_req !== 1'b1 && cfg_ack !== 1'b1;
                end
            end
        join
        core_cycles = int'(cycle - core_start);
        cfg_cycles = edges;
        $display("hge_tb: an undisturbed register access takes %0d core cycles, %0d cfg_clk cycles",
                 core_cycles, cfg_cycles);
    endtask

    // ========================================================================
    // Core reset tests
    // ========================================================================

    // Deep traffic, a core reset of the minimum length or longer, then a
    // candidate and a load offered from edge B, which must be taken on edge
    // B+2 and not before. In some rounds the reset is held over register
    // reads, which must be served.
    task automatic core_reset_round(int round);
        int          length = round < 2 ? 2 : 3 + random_below(12);
        bit          long_reset = round % 3 == 2;
        int          lanes = 0;
        int          edges = 0;
        int          batch_edge = 0;
        int          load_edge = 0;
        logic [31:0] candidates_in_reset = '0;
        logic [31:0] status;
        logic [255:0] batch;
        bit          completed;

        start_traffic();
        fork
            traffic_batch_driver();
            traffic_load_driver();
            begin
                core_edges(20 + random_below(280));
                core_rst_n = 1'b0;
                stop_traffic();
                bench_core_resets++;
                if (long_reset) begin
                    core_edges(1);
                    register_access(1'b0, REG_STATUS, 32'h0, status, completed);
                    if (!completed || status[3] !== 1'b1 || status[0] !== 1'b1)
                        fail($sformatf("STATUS read %h in core reset, expected CORE_RESET and IDLE set", status));
                    register_access(1'b0, REG_CANDIDATES, 32'h0, candidates_in_reset, completed);
                    if (!completed)
                        fail("CANDIDATES read in core reset was not completed");
                    core_edges(1);
                end else begin
                    core_edges(length);
                end
                core_rst_n = 1'b1;
            end
        join
        stop_back_pressure();

        // edge B: the coarse grid is clear, so the batch is culled whole
        core_edges(1);
        batch = traffic_batch();
        for (int lane = 0; lane < 4; lane++) begin
            batch[64*lane + 63] = 1'b1;
            lanes++;
        end
        in_valid = 1'b1;
        in_data = batch;
        load_valid = 1'b1;
        load_addr = 12'hA00 + 12'(random_below(8));
        load_data = '0;
        while (batch_edge == 0 || load_edge == 0) begin
            bit batch_taken, load_taken;
            @(posedge core_clk);
            edges++;
            batch_taken = batch_edge == 0 && in_ready === 1'b1;
            load_taken = load_edge == 0 && load_ready === 1'b1;
            #(DRIVE_NS);
            if (batch_taken) begin
                batch_edge = edges;
                in_valid = 1'b0;
            end
            if (load_taken) begin
                load_edge = edges;
                load_valid = 1'b0;
            end
            if (edges > 100)
                break;
        end
        in_valid = 1'b0;
        load_valid = 1'b0;
        if (batch_edge != 2 || load_edge != 2)
            fail($sformatf("after a core reset the candidate transfer came on edge B+%0d and the load on B+%0d, not on B+2",
                           batch_edge, load_edge));

        if (long_reset) begin
            logic [31:0] candidates_after;
            core_edges(16);
            register_access(1'b0, REG_CANDIDATES, 32'h0, candidates_after, completed);
            if (candidates_after - candidates_in_reset != lanes)
                fail($sformatf("CANDIDATES went from %0d to %0d over the batch on edge B+2, expected +%0d",
                               candidates_in_reset, candidates_after, lanes));
        end
    endtask

    task automatic core_reset_after_request(int offset, int length);
        wait (cfg_req === 1'b1);
        core_edges(offset);
        core_rst_n = 1'b0;
        core_edges(length);
        core_rst_n = 1'b1;
        core_edges(1);
        bench_core_resets++;
    endtask

    // A core reset that starts offset core cycles after the request; the
    // access must complete with the right data.
    task automatic register_under_core_reset(int offset);
        int          level = offset % 8;
        int          length = offset % 4 == 3 ? 3 + random_below(8) : 2;
        logic [11:0] value = 12'(1 + random_below(4095));
        logic [31:0] read_value;
        bit          completed;

        if (offset % 2 == 0) begin
            fork
                register_access(1'b1, REG_RES0 + 8'(4 * level), {20'h0, value}, read_value, completed);
                core_reset_after_request(offset, length);
            join
            if (!completed)
                fail($sformatf("write of RES%0d under a core reset at offset %0d was not completed", level, offset));
            bench_read(REG_RES0 + 8'(4 * level), {20'h0, value}, '1,
                       $sformatf("RES%0d after its write under a core reset at offset %0d", level, offset));
        end else begin
            logic [7:0]  address = offset % 4 == 1 ? REG_ID : REG_RES0 + 8'(4 * level);
            logic [31:0] expected = offset % 4 == 1 ? ID_VALUE : {20'h0, dut_resolution[level]};
            fork
                register_access(1'b0, address, 32'h0, read_value, completed);
                core_reset_after_request(offset, length);
            join
            if (!completed || read_value != expected)
                fail($sformatf("read of address %h under a core reset at offset %0d gave %h, expected %h",
                               address, offset, read_value, expected));
        end
    endtask

    task automatic core_reset_suite();
        logic [31:0] counters [5];
        int core_cycles, cfg_cycles;
        begin_suite(counters);

        for (int round = 0; round < 6; round++) begin
            nudge_cfg_phase();
            prepare_traffic();
            core_reset_round(round);
        end

        measure_access(core_cycles, cfg_cycles);
        access_core_cycles = core_cycles;
        access_cfg_cycles = cfg_cycles;
        for (int offset = 0; offset <= core_cycles + 2; offset++) begin
            nudge_cfg_phase();
            register_under_core_reset(offset);
        end

        end_suite(counters);
    endtask

    // ========================================================================
    // Register port reset tests
    // ========================================================================

    // Deep traffic and loads into a register port reset; loads go on through
    // it, candidates stop, and a read is raised on the edge that ends it.
    task automatic cfg_reset_round(int round);
        int length = round < 2 ? 2 : 2 + random_below(4);
        start_traffic();
        fork
            traffic_batch_driver();
            traffic_load_driver();
            begin
                core_edges(20 + random_below(280));
                cfg_edges(1);
                cfg_rst_n = 1'b0;
                bench_cfg_resets++;
                cfg_edges(length);
                stop_traffic();
                cfg_rst_n = 1'b1;
            end
        join
        stop_back_pressure();
        cfg_edges(1);
        bench_read(REG_STATUS, STATUS_RESET, '1, "STATUS on the edge that ends a register port reset", 1'b1);
        if (round == 0)
            check_reset_values("after a register port reset in traffic");
    endtask

    // A register port reset first sampled low on the cfg_clk edge that
    // comes offset edges after the request was raised.
    task automatic register_under_cfg_reset(int offset, bit write, bit full_check);
        int          level = random_below(8);
        int          length = offset % 3 == 2 ? 3 : 2;
        logic [11:0] value = 12'(1 + random_below(4095));
        logic [7:0]  address = write ? REG_RES0 + 8'(4 * level) : REG_ID;
        logic [31:0] read_value;
        bit          completed;

        fork
            register_access(write, address, {20'h0, value}, read_value, completed);
            begin
                wait (cfg_req === 1'b1);
                cfg_edges(offset - 1);
                cfg_rst_n = 1'b0;
                cfg_edges(length);
                cfg_rst_n = 1'b1;
                cfg_edges(1);
                bench_cfg_resets++;
            end
        join
        if (completed && !write && read_value != ID_VALUE)
            fail($sformatf("ID read %h in a transfer that a register port reset followed", read_value));
        bench_read(REG_RES0 + 8'(4 * level), 32'h0, '1,
                   $sformatf("RES%0d on the edge that ends a register port reset at offset %0d", level, offset), 1'b1);
        if (full_check)
            check_reset_values($sformatf("after a register port reset at offset %0d", offset));
    endtask

    task automatic cfg_reset_suite();
        logic [31:0] counters [5];
        int core_cycles, cfg_cycles;
        begin_suite(counters);

        for (int round = 0; round < 5; round++) begin
            nudge_cfg_phase();
            prepare_traffic();
            cfg_reset_round(round);
        end

        measure_access(core_cycles, cfg_cycles);
        access_core_cycles = core_cycles;
        access_cfg_cycles = cfg_cycles;
        for (int offset = 1; offset <= cfg_cycles + 2; offset++) begin
            for (int kind = 0; kind < 2; kind++) begin
                nudge_cfg_phase();
                register_under_cfg_reset(offset, kind == 0, (offset + kind) % 4 == 0);
            end
        end

        end_suite(counters);
    endtask

    // ========================================================================
    // Both resets
    // ========================================================================

    // Both resets at their minimum lengths. The core reset is placed against
    // the register port reset, which is asserted on cfg_clk edge E0 and first
    // sampled one cfg_clk cycle later:
    //   0  together, within a core cycle of each other
    //   1  core reset first, overlapping or just ahead
    //   2  core reset inside the register port reset
    //   3  core reset about when the register port reset ends
    //   4  anywhere from before to after
    task automatic both_resets(int pattern);
        int core_start;
        case (pattern)
            0:       core_start = 4 + random_below(2);
            1:       core_start = random_below(4);
            2:       core_start = 6 + random_below(8);
            3:       core_start = 13 + random_below(8);
            default: core_start = random_below(25);
        endcase
        cfg_edges(1);
        fork
            begin
                cfg_rst_n = 1'b0;
                stop_traffic();
                cfg_edges(2);
                cfg_rst_n = 1'b1;
                cfg_edges(1);
                bench_cfg_resets++;
            end
            begin
                core_edges(core_start);
                core_rst_n = 1'b0;
                stop_traffic();
                core_edges(2);
                core_rst_n = 1'b1;
                core_edges(1);
                bench_core_resets++;
            end
        join
    endtask

    // Random traffic, a random register transfer in progress and a random
    // clock phase, then both resets; the block must come back to reset values.
    task automatic both_reset_round(int round);
        int          level = random_below(8);
        logic [31:0] read_value;
        bit          completed;

        start_traffic();
        fork
            traffic_batch_driver();
            traffic_load_driver();
            begin
                core_edges(20 + random_below(200));
                fork
                    if (random_below(2) == 0)
                        register_access(1'b1, REG_RES0 + 8'(4 * level), random32() & 32'hFFF, read_value, completed);
                    else
                        register_access(1'b0, 8'(4 * random_below(16)), 32'h0, read_value, completed);
                    begin
                        core_edges(random_below(30));
                        both_resets(round % 5);
                    end
                join
            end
        join
        stop_back_pressure();
        @(posedge cfg_clk);
        bench_read(REG_STATUS, STATUS_RESET, '1, "STATUS after both resets");
        bench_read(REG_RES0 + 8'(4 * level), 32'h0, '1, "RES after both resets");
        if (round == 0)
            check_reset_values("after both resets");
    endtask

    task automatic both_reset_suite();
        logic [31:0] counters [5];
        begin_suite(counters);
        for (int round = 0; round < 10; round++) begin
            nudge_cfg_phase();
            prepare_traffic();
            both_reset_round(round);
        end
        end_suite(counters);
    endtask

    // ========================================================================
    // W1C clear under events
    // ========================================================================

    // Loads to unmapped addresses arrive on every cycle from before the
    // request of a W1C write of STATUS.LOAD_DROP until a core cycle after
    // cfg_ack is seen high. The clear takes effect once, before cfg_ack, so
    // the drops after it leave LOAD_DROP set.
    task automatic clear_under_load_drops();
        logic [31:0] drops_before, drops_after;
        bit          completed;
        bit          loading = 1'b1;
        int          dropped = 0;

        register_access(1'b0, REG_LOAD_DROPS, 32'h0, drops_before, completed);
        fork
            begin
                load_valid = 1'b1;
                while (loading) begin
                    load_addr = 12'hA08 + 12'(random_below(12'hFFF - 12'hA08 + 1));
                    load_data = {random32(), random32()};
                    @(posedge core_clk);
                    if (load_ready === 1'b1)
                        dropped++;
                    #(DRIVE_NS);
                end
                load_valid = 1'b0;
            end
            begin
                core_edges(2 + random_below(8));
                fork
                    bench_write(REG_STATUS, LOAD_DROP);
                    begin
                        do
                            @(posedge cfg_clk);
                        while (cfg_ack !== 1'b1);
                        core_edges(1);
                        loading = 1'b0;
                    end
                join
            end
        join
        progress();

        bench_read(REG_STATUS, LOAD_DROP, LOAD_DROP, "STATUS after a W1C write of LOAD_DROP under load drops");
        register_access(1'b0, REG_LOAD_DROPS, 32'h0, drops_after, completed);
        if (drops_after - drops_before != dropped)
            fail($sformatf("LOAD_DROPS went from %0d to %0d over %0d dropped loads",
                           drops_before, drops_after, dropped));
        counter_offset[4] += dropped;

        bench_write(REG_STATUS, LOAD_DROP);
        bench_read(REG_STATUS, 32'h0, LOAD_DROP, "STATUS after a W1C write of LOAD_DROP with no drops");
    endtask

    task automatic clear_under_events_suite();
        for (int round = 0; round < 4; round++) begin
            nudge_cfg_phase();
            clear_under_load_drops();
        end
        clear_test_done = 1'b1;
    endtask

    // ========================================================================
    // Output hold
    // ========================================================================

    // The peak case is sent with out_ready low from the start until in_ready
    // has been low for HELD_QUIET_CYCLES, so the block fills to its
    // capacity; its samples are then checked as usual. The input pauses
    // after the first batches until the hash has stopped, so the next batch
    // meets the stall rule with 9 samples in the survivor queue, a level
    // that the batches never meet when they arrive on every cycle.
    task automatic held_survivors_test();
        int lanes = 0;
        int quiet = 0;
        hold_output = 1'b1;
        wait (in_valid === 1'b1);
        while (quiet < HELD_QUIET_CYCLES) begin
            @(posedge core_clk);
            if (in_valid === 1'b1 && in_ready === 1'b1) begin
                for (int lane = 0; lane < 4; lane++)
                    lanes += int'(in_data[64*lane + 63]);
                quiet = 0;
            end else if (in_ready !== 1'b1) begin
                quiet++;
            end else begin
                quiet = 0;
            end
            if (out_valid === 1'b1 && out_ready === 1'b1)
                fail("a feature transfer took place while out_ready was held low");
        end
        $display("hge_tb: %0d survivors held with out_ready low, expected %0d", lanes, HELD_SURVIVORS);
        if (lanes != HELD_SURVIVORS)
            fail($sformatf("the block held %0d survivors with out_ready low, expected %0d", lanes, HELD_SURVIVORS));
        #(DRIVE_NS);
        hold_output = 1'b0;
    endtask

    // ========================================================================
    // End of the run
    // ========================================================================

    task automatic finish_stimulus();
        int after_suite = 0;

        // samples still due, then a quiet tail for any extra sample
        while (!sections_done() && cycle - last_progress < STALL_CYCLES / 4)
            @(posedge core_clk);
        repeat (200) @(posedge core_clk);

        for (int s = 0; s < section_count.size(); s++) begin
            if (s > stim_section)
                fail($sformatf("expected section %0d was never started by the stimulus", section_number[s]));
            else if (!section_cut[s] && section_received[s] != section_count[s])
                fail($sformatf("section %0d has %0d of its %0d samples",
                               section_number[s], section_received[s], section_count[s]));
            else if (suite_done && s >= suite_section && !section_cut[s] && section_count[s] > 0)
                after_suite++;
        end

        if (test_name inside {"reset_core", "reset_cfg", "reset_both"}) begin
            if (!suite_done)
                fail($sformatf("the case has no %s record, so the bench's reset tests did not run",
                               test_name == "reset_core" ? "CORE_RESET" : "CFG_RESET"));
            else if (after_suite == 0)
                fail("no complete functional section followed the bench's reset tests");
        end

        if (test_name == "workload") begin
            if (samples_checked == 0 || first_batch_cycle < 0) begin
                fail("the workload gave no sample to measure");
            end else begin
                real per_sample = real'(last_sample_cycle - first_batch_cycle) / real'(samples_checked);
                $display("FIGURE cycles_per_sample %0.2f", per_sample);
                if (per_sample > CYCLES_LIMIT)
                    fail($sformatf("%0.2f cycles per sample on the sustained workload, above the specification's limit of %0.1f",
                                   per_sample, CYCLES_LIMIT));
            end
        end

        if (test_name == "peak" && hold_output)
            fail("in_ready never stayed low with out_ready held low");

        if (test_name == "peak") begin
            int count = sample_cycle.size();
            if (count < 3 * PEAK_SKIP) begin
                fail($sformatf("the peak run has %0d samples, too few for a steady-state figure", count));
            end else begin
                real per_sample = real'(sample_cycle[count - PEAK_SKIP] - sample_cycle[PEAK_SKIP])
                                  / real'(count - 2 * PEAK_SKIP);
                $display("FIGURE peak_cycles_per_sample %0.2f", per_sample);
                if (per_sample > PEAK_CYCLES_LIMIT)
                    fail($sformatf("%0.2f cycles per sample at peak, above the specification's limit of %0.1f",
                                   per_sample, PEAK_CYCLES_LIMIT));
            end
        end
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            abort_run("no +test=NAME given");
        void'($value$plusargs("cases=%s", case_dir));
        gaps_on = !(test_name inside {"workload", "peak"});
        ready_random = test_name inside {"random", "loads", "brick"};
        load_case();

        // power-up: both resets, both clocks running
        cfg_edges(4);
        cfg_rst_n = 1'b1;
        core_edges(3);
        core_rst_n = 1'b1;
        core_edges(1);
        armed = 1'b1;
        repeat (10) @(posedge core_clk);
        if (in_ready !== 1'b1 || load_ready !== 1'b1)
            fail("in_ready or load_ready not high after the power-up reset");
        progress();

        if (test_name == "peak")
            fork
                held_survivors_test();
            join_none
        run_stimulus();
        finish_stimulus();
        finish_run();
    end

endmodule
