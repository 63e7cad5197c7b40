// ============================================================================
// hge_compact.sv: survivor merge, residual and survivor queue
// ============================================================================

module hge_compact (
    input  logic         clock,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         survivor_valid,
    input  logic [3:0]   survivor_mask,
    input  logic [247:0] survivor_data,
    output logic [4:0]   queue_level,
    output logic         sample_valid,
    output logic [61:0]  sample_data,
    input  logic         sample_take,
    output logic         busy
);

    localparam int ENTRIES = 16;

    logic [3:0][61:0] survivor;

    assign survivor = survivor_data;

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------

    logic [1:0] residual_count;
    logic [4:0] entries;
    logic [3:0] tail;

    logic [3:0]      arriving;
    logic [3:0][2:0] place;
    logic [2:0]      held;
    logic            partial;
    logic [2:0]      written;
    logic [1:0]      residual_next;
    logic            take;
    logic [4:0]      entries_next;

    assign arriving = survivor_valid ? survivor_mask : 4'd0;

    // Position of each survivor behind the residual, in lane order
    assign place[0] = 3'(residual_count);
    assign place[1] = place[0] + 3'(arriving[0]);
    assign place[2] = place[1] + 3'(arriving[1]);
    assign place[3] = place[2] + 3'(arriving[2]);
    assign held = place[3] + 3'(arriving[3]);

    // Partial group when the queue is empty or no survivor arrives
    assign partial = (entries == 5'd0) | (arriving == 4'd0);
    assign written = (held >= 3'd4) ? 3'd4 : (partial ? held : 3'd0);
    assign residual_next = 2'(held - written);

    assign take = sample_take & sample_valid;
    assign entries_next = entries + 5'(written) - 5'(take);

    always_ff @(posedge clock) begin
        if (reset) begin
            residual_count <= '0;
            entries <= '0;
            tail <= '0;
            queue_level <= '0;
            sample_valid <= 1'b0;
        end else begin
            residual_count <= residual_next;
            entries <= entries_next;
            tail <= tail + 4'(written);
            queue_level <= entries_next + 5'(residual_next);
            sample_valid <= entries_next != 5'd0;
        end
    end

    assign busy = queue_level != 5'd0;

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------

    logic [2:0][61:0] residual;

    // Output lane k feeds every entry whose index is k modulo 4, so one 7:1
    // select per lane serves the whole queue.
    logic [3:0][61:0] merge;

    for (genvar k = 0; k < 4; k++) begin : merge_lane
        logic [1:0]  position;
        logic [2:0]  from_residual;
        logic [3:0]  from_survivor;
        logic [61:0] source;

        assign position = 2'(k) - tail[1:0];

        for (genvar i = 0; i < 3; i++) begin : residual_source
            assign from_residual[i] = (position == 2'(i)) & (2'(i) < residual_count);
        end

        for (genvar m = 0; m < 4; m++) begin : survivor_source
            assign from_survivor[m] = arriving[m] & (place[m] == 3'(position));
        end

        always_comb begin
            source = '0;
            for (int i = 0; i < 3; i++) begin
                source = source | ({62{from_residual[i]}} & residual[i]);
            end
            for (int m = 0; m < 4; m++) begin
                source = source | ({62{from_survivor[m]}} & survivor[m]);
            end
        end

        assign merge[k] = source;
    end

    // ------------------------------------------------------------------------
    // Residual
    // ------------------------------------------------------------------------

    // Entry i takes the survivor at position 4 + i, which exists only when a
    // group of four goes out, or at position i when nothing goes out. This
    // keeps the write count off the path to the entry clock gates.
    logic keep_all;

    assign keep_all = (held < 3'd4) & ~partial;

    for (genvar i = 0; i < 3; i++) begin : residual_entry
        logic [3:0]  from_survivor;
        logic        load;
        logic        entry_clock;
        logic [61:0] source;
        logic [61:0] stored;

        for (genvar m = 0; m < 4; m++) begin : survivor_source
            assign from_survivor[m] = arriving[m] & ((place[m] == 3'(4 + i)) | (keep_all & (place[m] == 3'(i))));
        end

        assign load = |from_survivor;

        always_comb begin
            source = '0;
            for (int m = 0; m < 4; m++) begin
                source = source | ({62{from_survivor[m]}} & survivor[m]);
            end
        end

        hge_clock_gate entry_gate (
            .clock       (clock),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored <= source;
        end

        assign residual[i] = stored;
    end

    // ------------------------------------------------------------------------
    // Survivor queue
    // ------------------------------------------------------------------------

    // No full check: the stall rule of the cull keeps entries and residual
    // within the 16 entries.
    logic [61:0] queue [ENTRIES];

    for (genvar e = 0; e < ENTRIES; e++) begin : queue_entry
        logic [3:0]  offset;
        logic        write;
        logic        entry_clock;
        logic [61:0] sample;

        assign offset = 4'(e) - tail;
        assign write = 5'(offset) < 5'(written);

        hge_clock_gate entry_gate (
            .clock       (clock),
            .enable      (write),
            .test_enable (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            sample <= merge[e % 4];
        end

        assign queue[e] = sample;
    end

    // The head is a one-hot select with a copy for each quarter of the
    // sample, each loading 16 bits of the select, since one pointer reached
    // the 62 bits through several levels of buffers. The copies must not be
    // merged back in synthesis.
    for (genvar quarter = 0; quarter < 4; quarter++) begin : read_quarter
        localparam int LOW = 16 * quarter;
        localparam int WIDTH = (quarter == 3) ? 14 : 16;

        (* keep *) logic [ENTRIES-1:0] head_select;
        logic [ENTRIES-1:0][WIDTH-1:0] term;
        logic [WIDTH-1:0]              bits;

        always_ff @(posedge clock) begin
            if (reset) begin
                head_select <= ENTRIES'(1);
            end else if (take) begin
                head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
            end
        end

        for (genvar index = 0; index < ENTRIES; index++) begin : entry_term
            assign term[index] = queue[index][LOW +: WIDTH] & {WIDTH{head_select[index]}};
        end

        always_comb begin
            bits = '0;
            for (int index = 0; index < ENTRIES; index++) begin
                bits = bits | term[index];
            end
        end

        assign sample_data[LOW +: WIDTH] = bits;
    end

endmodule
