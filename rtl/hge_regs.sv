// ============================================================================
// hge_regs.sv: register block and core side of the port handshake
// ============================================================================

module hge_regs (
    input  logic        clock,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        request,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic        acknowledge,
    output logic [31:0] read_data,
    output logic [95:0] resolution,
    output logic        cull_bypass,
    input  logic        core_reset,
    input  logic        busy,
    input  logic        survivor_valid,
    input  logic [3:0]  survivor_mask,
    input  logic [2:0]  candidate_count,
    input  logic [3:0]  brick_error,
    input  logic        sample_sent,
    input  logic        load_dropped
);

    localparam logic [31:0] IDENTIFIER = 32'h4847_4531;

    function automatic logic [2:0] popcount(input logic [3:0] lanes);
        return 3'(lanes[0]) + 3'(lanes[1]) + 3'(lanes[2]) + 3'(lanes[3]);
    endfunction

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    logic request_synced;
    logic access;
    logic write_access;

    hge_sync request_sync (
        .clock    (clock),
        .data_in  (request),
        .data_out (request_synced)
    );

    // Address, write enable and write data have been stable since the request
    // rose in cfg_clk, so they are taken unsynchronized on this edge.
    assign access = request_synced & ~acknowledge;
    assign write_access = access & write_enable;

    always_ff @(posedge clock) begin
        if (reset) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_synced;
        end
    end

    // ------------------------------------------------------------------------
    // Event inputs
    // ------------------------------------------------------------------------

    // Events from the distant units are registered once before counting.
    logic       batch_event;
    logic       sample_event;
    logic       drop_event;
    logic [2:0] candidate_step;
    logic [3:0] survivor_lanes;
    logic [3:0] error_lanes;

    always_ff @(posedge clock) begin
        if (reset) begin
            batch_event <= 1'b0;
            sample_event <= 1'b0;
            drop_event <= 1'b0;
        end else begin
            batch_event <= survivor_valid;
            sample_event <= sample_sent;
            drop_event <= load_dropped;
        end
    end

    always_ff @(posedge clock) begin
        candidate_step <= candidate_count;
        survivor_lanes <= survivor_mask;
        error_lanes <= brick_error;
    end

    // ------------------------------------------------------------------------
    // STATUS
    // ------------------------------------------------------------------------

    logic idle;
    logic brick_flag;
    logic drop_flag;
    logic status_write;
    logic error_event;

    assign status_write = write_access & (address == 8'h04);
    assign error_event = batch_event & (|error_lanes);

    // W1C, with the event winning over a clear in the same cycle
    always_ff @(posedge clock) begin
        if (reset) begin
            idle <= 1'b1;
            brick_flag <= 1'b0;
            drop_flag <= 1'b0;
        end else begin
            idle <= ~busy | core_reset;
            brick_flag <= error_event | (brick_flag & ~(status_write & write_data[1]));
            drop_flag <= drop_event | (drop_flag & ~(status_write & write_data[2]));
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // 0 CANDIDATES, 1 SURVIVORS, 2 SAMPLES, 3 BRICK_ERRORS, 4 LOAD_DROPS
    localparam int COUNTERS = 5;

    logic [COUNTERS-1:0] count_event;
    logic [2:0]          count_step [COUNTERS];
    logic [31:0]         count [COUNTERS];

    assign count_event = {drop_event, batch_event, sample_event, batch_event, batch_event};
    assign count_step[0] = candidate_step;
    assign count_step[1] = popcount(survivor_lanes);
    assign count_step[2] = 3'd1;
    assign count_step[3] = popcount(error_lanes);
    assign count_step[4] = 3'd1;

    // CONTROL.COUNT_HOLD stops every count from the cycle after its write
    logic count_hold;

    for (genvar i = 0; i < COUNTERS; i++) begin : counter
        logic        count_clock;
        logic [31:0] value;

        hge_clock_gate count_gate (
            .clock       (clock),
            .enable      (reset | (count_event[i] & ~count_hold)),
            .test_enable (scan_en),
            .gated_clock (count_clock)
        );

        always_ff @(posedge count_clock) begin
            if (reset) begin
                value <= '0;
            end else begin
                value <= value + 32'(count_step[i]);
            end
        end

        assign count[i] = value;
    end

    // ------------------------------------------------------------------------
    // Resolutions
    // ------------------------------------------------------------------------

    logic [11:0] level_resolution [8];

    for (genvar l = 0; l < 8; l++) begin : level
        logic        res_write;
        logic        res_clock;
        logic [11:0] value;

        assign res_write = write_access & (address == 8'(32 + 4 * l));

        hge_clock_gate res_gate (
            .clock       (clock),
            .enable      (reset | res_write),
            .test_enable (scan_en),
            .gated_clock (res_clock)
        );

        always_ff @(posedge res_clock) begin
            if (reset) begin
                value <= '0;
            end else begin
                value <= write_data[11:0];
            end
        end

        assign level_resolution[l] = value;
        assign resolution[12*l +: 12] = value;
    end

    // ------------------------------------------------------------------------
    // CONTROL
    // ------------------------------------------------------------------------

    logic control_write;

    assign control_write = write_access & (address == 8'h44);

    always_ff @(posedge clock) begin
        if (reset) begin
            cull_bypass <= 1'b0;
        end else if (control_write) begin
            cull_bypass <= write_data[0];
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            count_hold <= 1'b0;
        end else if (control_write) begin
            count_hold <= write_data[1];
        end
    end

    // ------------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------------

    logic [31:0] register_value;
    logic        read_clock;

    always_comb begin
        case (address)
            8'h00:   register_value = IDENTIFIER;
            8'h04:   register_value = {28'd0, core_reset, drop_flag, brick_flag, idle};
            8'h08:   register_value = count[0];
            8'h0C:   register_value = count[1];
            8'h10:   register_value = count[2];
            8'h14:   register_value = count[3];
            8'h18:   register_value = count[4];
            8'h20:   register_value = {20'd0, level_resolution[0]};
            8'h24:   register_value = {20'd0, level_resolution[1]};
            8'h28:   register_value = {20'd0, level_resolution[2]};
            8'h2C:   register_value = {20'd0, level_resolution[3]};
            8'h30:   register_value = {20'd0, level_resolution[4]};
            8'h34:   register_value = {20'd0, level_resolution[5]};
            8'h38:   register_value = {20'd0, level_resolution[6]};
            8'h3C:   register_value = {20'd0, level_resolution[7]};
            8'h44:   register_value = {30'd0, count_hold, cull_bypass};
            default: register_value = '0;
        endcase
    end

    // Held for the front end, which loads cfg_rdata once the acknowledge has
    // crossed. A write returns 0.
    hge_clock_gate read_gate (
        .clock       (clock),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock) begin
        if (write_enable) begin
            read_data <= '0;
        end else begin
            read_data <= register_value;
        end
    end

endmodule
