// ============================================================================
// hge.sv: occupancy-gated hash-grid encoder, top level
// ============================================================================

module hge #(
    parameter int GROUPS = 8
) (
    input  logic         core_clk,
    input  logic         cfg_clk,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [255:0] in_data,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [255:0] out_data,
    output logic [13:0]  out_tag,

    input  logic         load_valid,
    output logic         load_ready,
    input  logic [11:0]  load_addr,
    input  logic [63:0]  load_data,

    input  logic         cfg_req,
    input  logic         cfg_we,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset;
    logic reset_pin;
    logic config_reset;
    logic config_reset_core;
    logic flush;
    logic stop;

    always_ff @(posedge core_clk) begin
        core_reset <= ~core_rst_n;
    end

    assign reset_pin = ~core_rst_n;

    hge_sync config_reset_sync (
        .clock    (core_clk),
        .data_in  (config_reset),
        .data_out (config_reset_core)
    );

    assign flush = core_reset | config_reset_core;
    assign stop = reset_pin | config_reset_core;

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    logic        request;
    logic        request_write;
    logic [7:0]  request_address;
    logic [31:0] request_data;
    logic        acknowledge;
    logic [31:0] acknowledge_data;
    logic [95:0] resolution;
    logic        cull_bypass;

    hge_cfg_port cfg_port (
        .clock        (cfg_clk),
        .scan_en      (scan_en),
        .cfg_rst_n    (cfg_rst_n),
        .cfg_req      (cfg_req),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack),
        .cfg_rdata    (cfg_rdata),
        .config_reset (config_reset),
        .request      (request),
        .write_enable (request_write),
        .address      (request_address),
        .write_data   (request_data),
        .acknowledge  (acknowledge),
        .read_data    (acknowledge_data)
    );

    // ------------------------------------------------------------------------
    // Load
    // ------------------------------------------------------------------------

    logic        feature_write;
    logic        fine_write;
    logic        coarse_write;
    logic [11:0] write_address;
    logic [63:0] write_data;
    logic        load_dropped;
    logic        load_busy;

    hge_load load (
        .clock         (core_clk),
        .reset         (core_reset),
        .stop          (reset_pin),
        .scan_en       (scan_en),
        .load_valid    (load_valid),
        .load_ready    (load_ready),
        .load_addr     (load_addr),
        .load_data     (load_data),
        .feature_write (feature_write),
        .fine_write    (fine_write),
        .coarse_write  (coarse_write),
        .write_address (write_address),
        .write_data    (write_data),
        .load_dropped  (load_dropped),
        .busy          (load_busy)
    );

    // ------------------------------------------------------------------------
    // Cull
    // ------------------------------------------------------------------------

    logic         survivor_valid;
    logic [3:0]   survivor_mask;
    logic [247:0] survivor_data;
    logic [2:0]   candidate_count;
    logic [3:0]   brick_error;
    logic [4:0]   queue_level;
    logic         cull_busy;

    hge_cull cull (
        .clock           (core_clk),
        .reset           (flush),
        .grid_reset      (core_reset),
        .stop            (stop),
        .bypass          (cull_bypass),
        .scan_en         (scan_en),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_data         (in_data),
        .coarse_write    (coarse_write),
        .fine_write      (fine_write),
        .load_address    (write_address),
        .load_data       (write_data),
        .queue_level     (queue_level),
        .survivor_valid  (survivor_valid),
        .survivor_mask   (survivor_mask),
        .survivor_data   (survivor_data),
        .candidate_count (candidate_count),
        .brick_error     (brick_error),
        .busy            (cull_busy)
    );

    // ------------------------------------------------------------------------
    // Compact and survivor queue
    // ------------------------------------------------------------------------

    logic        sample_valid;
    logic [61:0] sample_data;
    logic        sample_take;
    logic        compact_busy;

    hge_compact compact (
        .clock          (core_clk),
        .reset          (flush),
        .scan_en        (scan_en),
        .survivor_valid (survivor_valid),
        .survivor_mask  (survivor_mask),
        .survivor_data  (survivor_data),
        .queue_level    (queue_level),
        .sample_valid   (sample_valid),
        .sample_data    (sample_data),
        .sample_take    (sample_take),
        .busy           (compact_busy)
    );

    // ------------------------------------------------------------------------
    // Hash
    // ------------------------------------------------------------------------

    logic         group_valid;
    logic         group_ready;
    logic [63:0]  group_word;
    logic [15:0]  group_lane;
    logic [103:0] group_weight;
    logic [2:0]   group_select;
    logic [2:0]   group_level;
    logic [13:0]  group_tag;
    logic         hash_busy;

    hge_hash hash (
        .clock        (core_clk),
        .reset        (flush),
        .scan_en      (scan_en),
        .sample_valid (sample_valid),
        .sample_data  (sample_data),
        .sample_take  (sample_take),
        .resolution   (resolution),
        .group_valid  (group_valid),
        .group_ready  (group_ready),
        .group_word   (group_word),
        .group_lane   (group_lane),
        .group_weight (group_weight),
        .group_select (group_select),
        .group_level  (group_level),
        .group_tag    (group_tag),
        .busy         (hash_busy)
    );

    // ------------------------------------------------------------------------
    // Gather and corner columns
    // ------------------------------------------------------------------------

    logic         column_valid;
    logic [127:0] column_entry;
    logic [103:0] column_weight;
    logic [2:0]   column_level;
    logic [13:0]  column_tag;
    logic         column_take;
    logic         gather_busy;

    hge_gather #(
        .GROUPS (GROUPS)
    ) gather (
        .clock         (core_clk),
        .reset         (flush),
        .scan_en       (scan_en),
        .group_valid   (group_valid),
        .group_ready   (group_ready),
        .group_word    (group_word),
        .group_lane    (group_lane),
        .group_weight  (group_weight),
        .group_select  (group_select),
        .group_level   (group_level),
        .group_tag     (group_tag),
        .feature_write (feature_write),
        .load_address  (write_address[10:0]),
        .load_data     (write_data),
        .column_valid  (column_valid),
        .column_entry  (column_entry),
        .column_weight (column_weight),
        .column_level  (column_level),
        .column_tag    (column_tag),
        .column_take   (column_take),
        .busy          (gather_busy)
    );

    // ------------------------------------------------------------------------
    // Interpolate and output
    // ------------------------------------------------------------------------

    logic sample_sent;
    logic interp_busy;

    hge_interp interp (
        .clock         (core_clk),
        .reset         (flush),
        .stop          (stop),
        .scan_en       (scan_en),
        .column_valid  (column_valid),
        .column_entry  (column_entry),
        .column_weight (column_weight),
        .column_level  (column_level),
        .column_tag    (column_tag),
        .column_take   (column_take),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_data      (out_data),
        .out_tag       (out_tag),
        .sample_sent   (sample_sent),
        .busy          (interp_busy)
    );

    // ------------------------------------------------------------------------
    // Register block
    // ------------------------------------------------------------------------

    logic busy;

    assign busy = load_busy | cull_busy | compact_busy | hash_busy | gather_busy | interp_busy;

    hge_regs regs (
        .clock           (core_clk),
        .reset           (config_reset_core),
        .scan_en         (scan_en),
        .request         (request),
        .write_enable    (request_write),
        .address         (request_address),
        .write_data      (request_data),
        .acknowledge     (acknowledge),
        .read_data       (acknowledge_data),
        .resolution      (resolution),
        .cull_bypass     (cull_bypass),
        .core_reset      (core_reset),
        .busy            (busy),
        .survivor_valid  (survivor_valid),
        .survivor_mask   (survivor_mask),
        .candidate_count (candidate_count),
        .brick_error     (brick_error),
        .sample_sent     (sample_sent),
        .load_dropped    (load_dropped)
    );

endmodule
