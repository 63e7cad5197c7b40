// ============================================================================
// hge_gather.sv: request crossbar, bank queues and corner columns
// ============================================================================

module hge_gather #(
    parameter int GROUPS = 8
) (
    input  logic         clock,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         group_valid,
    output logic         group_ready,
    input  logic [63:0]  group_word,
    input  logic [15:0]  group_lane,
    input  logic [103:0] group_weight,
    input  logic [2:0]   group_select,
    input  logic [2:0]   group_level,
    input  logic [13:0]  group_tag,

    input  logic         feature_write,
    input  logic [10:0]  load_address,
    input  logic [63:0]  load_data,

    output logic         column_valid,
    output logic [127:0] column_entry,
    output logic [103:0] column_weight,
    output logic [2:0]   column_level,
    output logic [13:0]  column_tag,
    input  logic         column_take,

    output logic         busy
);

    localparam int SLOT_BITS = $clog2(GROUPS);
    localparam int QUEUE_DEPTH = 4;

    // ------------------------------------------------------------------------
    // Issue and request crossbar
    // ------------------------------------------------------------------------

    logic        issue;
    logic [79:0] corner_request;
    logic [79:0] bank_request;

    assign issue = group_valid & group_ready;

    for (genvar corner = 0; corner < 8; corner++) begin : request_field
        assign corner_request[10*corner +: 10] = {group_lane[2*corner +: 2], group_word[8*corner +: 8]};
    end

    hge_butterfly #(
        .WIDTH (10)
    ) request_crossbar (
        .select   (group_select),
        .data_in  (corner_request),
        .data_out (bank_request)
    );

    // ------------------------------------------------------------------------
    // Bank queues
    // ------------------------------------------------------------------------

    // The eight queues share their pointers and count, so entry k holds the
    // requests of one group for all banks, with its select.
    logic [2:0]                   queue_count;
    logic [2:0]                   queue_count_next;
    logic [1:0]                   queue_write_pointer;
    logic [1:0]                   queue_read_pointer;
    logic [QUEUE_DEPTH-1:0][82:0] queue_entry;
    logic [82:0]                  queue_head;
    logic                         dequeue;

    // A feature load takes one bank port, so every queue holds
    assign dequeue = (queue_count != 3'd0) & ~feature_write;
    assign queue_count_next = queue_count + 3'(issue) - 3'(dequeue);

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue
        logic        entry_clock;
        logic [82:0] request;

        hge_clock_gate entry_gate (
            .clock       (clock),
            .enable      (issue & (queue_write_pointer == 2'(entry))),
            .test_enable (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            request <= {group_select, bank_request};
        end

        assign queue_entry[entry] = request;
    end

    assign queue_head = queue_entry[queue_read_pointer];

    always_ff @(posedge clock) begin
        if (reset) begin
            queue_count <= '0;
            queue_write_pointer <= '0;
        end else begin
            queue_count <= queue_count_next;
            if (issue) begin
                queue_write_pointer <= queue_write_pointer + 2'd1;
            end
        end
    end

    // The read pointer has a copy for each bank, which selects that bank's
    // address next to the macro, since the banks stand up to 100 um apart.
    // The copies must not be merged back in synthesis.
    (* keep *) logic [7:0][1:0] queue_read_copy;

    assign queue_read_pointer = queue_read_copy[0];

    always_ff @(posedge clock) begin
        if (reset) begin
            queue_read_copy <= '0;
        end else if (dequeue) begin
            queue_read_copy <= {8{queue_read_pointer + 2'd1}};
        end
    end

    // ------------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------------

    logic        read_valid;
    logic        read_clock;
    logic [15:0] read_lane;
    logic [2:0]  read_select;

    hge_clock_gate read_gate (
        .clock       (clock),
        .enable      (dequeue),
        .test_enable (scan_en),
        .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_select <= queue_head[82:80];
        for (int bank = 0; bank < 8; bank++) begin
            read_lane[2*bank +: 2] <= queue_head[10*bank+8 +: 2];
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= dequeue;
        end
    end

    // ------------------------------------------------------------------------
    // Feature banks and bank output register
    // ------------------------------------------------------------------------

    logic         output_valid;
    logic         output_clock;
    logic [2:0]   output_select;
    logic [127:0] bank_entry;
    logic [127:0] bank_data;

    for (genvar bank_index = 0; bank_index < 8; bank_index++) begin : bank
        logic                        write;
        logic [QUEUE_DEPTH-1:0][7:0] queued;
        logic [7:0]                  request;
        logic [7:0]                  address;
        logic [63:0]                 read_data;

        assign write = feature_write & (load_address[10:8] == 3'(bank_index));

        // The load wins the port
        for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : entry_address
            assign queued[entry] = queue_entry[entry][10*bank_index +: 8];
        end

        assign request = queued[queue_read_copy[bank_index]];
        assign address = feature_write ? load_address[7:0] : request;

        hge_sram_256x64 memory (
            .clock       (clock),
            .test_enable (scan_en),
            .enable      (write | dequeue),
            .write       (write),
            .address     (address),
            .write_data  (load_data),
            .read_data   (read_data)
        );

        assign bank_data[16*bank_index +: 16] = read_data[16*read_lane[2*bank_index +: 2] +: 16];
    end

    hge_clock_gate output_gate (
        .clock       (clock),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock) begin
        bank_entry <= bank_data;
        output_select <= read_select;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= read_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Return crossbar
    // ------------------------------------------------------------------------

    logic [127:0] column_data;

    hge_butterfly #(
        .WIDTH (16)
    ) return_crossbar (
        .select   (output_select),
        .data_in  (bank_entry),
        .data_out (column_data)
    );

    // ------------------------------------------------------------------------
    // Corner columns
    // ------------------------------------------------------------------------

    logic [SLOT_BITS-1:0]     slot_write_pointer;
    logic [SLOT_BITS-1:0]     slot_return_pointer;
    logic [GROUPS-1:0]        slot_oldest;
    logic [SLOT_BITS:0]       slot_count;
    logic [GROUPS-1:0]        slot_returned;
    logic [GROUPS-1:0][117:0] slot_group;
    logic [GROUPS-1:0][127:0] slot_entry;
    logic [GROUPS-1:0][2:0]   slot_level;
    logic                     take;

    assign take = column_take & column_valid;

    // Weights, level and tag at issue, entries on return
    for (genvar slot_index = 0; slot_index < GROUPS; slot_index++) begin : slot
        logic         issue_clock;
        logic         return_clock;
        logic [120:0] group;
        logic [127:0] entry;
        logic         returned;

        hge_clock_gate issue_gate (
            .clock       (clock),
            .enable      (issue & (slot_write_pointer == SLOT_BITS'(slot_index))),
            .test_enable (scan_en),
            .gated_clock (issue_clock)
        );

        hge_clock_gate return_gate (
            .clock       (clock),
            .enable      (output_valid & (slot_return_pointer == SLOT_BITS'(slot_index))),
            .test_enable (scan_en),
            .gated_clock (return_clock)
        );

        always_ff @(posedge issue_clock) begin
            group <= {group_tag, group_level, group_weight};
        end

        always_ff @(posedge return_clock) begin
            entry <= column_data;
        end

        always_ff @(posedge clock) begin
            if (reset) begin
                returned <= 1'b0;
            end else if (output_valid & (slot_return_pointer == SLOT_BITS'(slot_index))) begin
                returned <= 1'b1;
            end else if (take & slot_oldest[slot_index]) begin
                returned <= 1'b0;
            end
        end

        assign slot_returned[slot_index] = returned;
        assign slot_group[slot_index] = {group[120:107], group[103:0]};
        assign slot_entry[slot_index] = entry;
        assign slot_level[slot_index] = slot_oldest[slot_index] ? group[106:104] : 3'd0;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            slot_write_pointer <= '0;
            slot_return_pointer <= '0;
            slot_oldest <= GROUPS'(1);
        end else begin
            if (issue) begin
                slot_write_pointer <= (slot_write_pointer == SLOT_BITS'(GROUPS - 1)) ? '0 : slot_write_pointer + 1'b1;
            end
            if (output_valid) begin
                slot_return_pointer <= (slot_return_pointer == SLOT_BITS'(GROUPS - 1)) ? '0 : slot_return_pointer + 1'b1;
            end
            if (take) begin
                slot_oldest <= {slot_oldest[GROUPS-2:0], slot_oldest[GROUPS-1]};
            end
        end
    end

    // The oldest slot is selected by a one-hot copy for each corner column
    // and one for the tag, each loading 29 bits or fewer of the select, since
    // one pointer reached the 246 bits through several levels of buffers.
    // The copies must not be merged back in synthesis.
    logic [8:0][GROUPS-1:0] slot_read_select;

    for (genvar copy = 0; copy < 9; copy++) begin : slot_select
        (* keep *) logic [GROUPS-1:0] select;

        always_ff @(posedge clock) begin
            if (reset) begin
                select <= GROUPS'(1);
            end else if (take) begin
                select <= {select[GROUPS-2:0], select[GROUPS-1]};
            end
        end

        assign slot_read_select[copy] = select;
    end

    // Oldest slot. The one-hot copy of the read pointer serves the take
    // loop, so that the wide data select does not load it.
    always_comb begin
        column_level = '0;
        for (int index = 0; index < GROUPS; index++) begin
            column_level = column_level | slot_level[index];
        end
    end

    assign column_valid = (slot_returned & slot_oldest) != '0;

    for (genvar corner = 0; corner < 8; corner++) begin : column_read
        logic [GROUPS-1:0][15:0] entry_term;
        logic [GROUPS-1:0][12:0] weight_term;
        logic [15:0]             entry;
        logic [12:0]             weight;

        for (genvar index = 0; index < GROUPS; index++) begin : term
            assign entry_term[index] = slot_entry[index][16*corner +: 16] & {16{slot_read_select[corner][index]}};
            assign weight_term[index] = slot_group[index][13*corner +: 13] & {13{slot_read_select[corner][index]}};
        end

        always_comb begin
            entry = '0;
            weight = '0;
            for (int index = 0; index < GROUPS; index++) begin
                entry = entry | entry_term[index];
                weight = weight | weight_term[index];
            end
        end

        assign column_entry[16*corner +: 16] = entry;
        assign column_weight[13*corner +: 13] = weight;
    end

    logic [GROUPS-1:0][13:0] tag_term;

    for (genvar index = 0; index < GROUPS; index++) begin : tag_read
        assign tag_term[index] = slot_group[index][117:104] & {14{slot_read_select[8][index]}};
    end

    always_comb begin
        column_tag = '0;
        for (int index = 0; index < GROUPS; index++) begin
            column_tag = column_tag | tag_term[index];
        end
    end

    // ------------------------------------------------------------------------
    // Group ready
    // ------------------------------------------------------------------------

    // Ready is registered from the next counts. It never depends on
    // group_valid in the same cycle, and the hash stall fans out from a flop.
    logic [SLOT_BITS:0] slot_count_next;

    assign slot_count_next = slot_count + (SLOT_BITS+1)'(issue) - (SLOT_BITS+1)'(take);

    always_ff @(posedge clock) begin
        if (reset) begin
            slot_count <= '0;
            group_ready <= 1'b0;
        end else begin
            slot_count <= slot_count_next;
            group_ready <= (slot_count_next != (SLOT_BITS+1)'(GROUPS)) & (queue_count_next != 3'(QUEUE_DEPTH));
        end
    end

    assign busy = (queue_count != 3'd0) | read_valid | output_valid | (slot_count != '0);

endmodule
