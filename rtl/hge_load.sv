// ============================================================================
// hge_load.sv: table-load register and address decode
// ============================================================================

module hge_load (
    input  logic        clock,
    input  logic        reset,
    input  logic        stop,
    input  logic        scan_en,
    input  logic        load_valid,
    output logic        load_ready,
    input  logic [11:0] load_addr,
    input  logic [63:0] load_data,
    output logic        feature_write,
    output logic        fine_write,
    output logic        coarse_write,
    output logic [11:0] write_address,
    output logic [63:0] write_data,
    output logic        load_dropped,
    output logic        busy
);

    // Transfer
    logic transfer;
    logic take;

    assign transfer = load_valid & load_ready;

    // A transfer on the edge that samples the reset pin is dropped.
    assign take = transfer & ~stop;

    // Ready, one cycle ahead of the reset
    always_ff @(posedge clock) begin
        load_ready <= ~stop & ~reset;
    end

    // Address decode at the port
    logic feature_region;
    logic fine_region;
    logic coarse_region;

    assign feature_region = ~load_addr[11];
    assign fine_region = load_addr[11:9] == 3'b100;
    assign coarse_region = load_addr[11:3] == 9'b1_0100_0000;

    // Write strobes
    always_ff @(posedge clock) begin
        if (reset) begin
            feature_write <= 1'b0;
            fine_write <= 1'b0;
            coarse_write <= 1'b0;
            load_dropped <= 1'b0;
        end else begin
            feature_write <= take & feature_region;
            fine_write <= take & fine_region;
            coarse_write <= take & coarse_region;
            load_dropped <= take & ~feature_region & ~fine_region & ~coarse_region;
        end
    end

    assign busy = feature_write | fine_write | coarse_write | load_dropped;

    // Load register
    logic word_clock;

    hge_clock_gate word_gate (
        .clock       (clock),
        .enable      (transfer),
        .test_enable (scan_en),
        .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
        write_address <= load_addr;
        write_data <= load_data;
    end

endmodule
