// ============================================================================
// hge_cfg_port.sv: register port front end on cfg_clk
// ============================================================================

module hge_cfg_port (
    input  logic        clock,
    input  logic        scan_en,
    input  logic        cfg_rst_n,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    output logic        config_reset,
    output logic        request,
    output logic        write_enable,
    output logic [7:0]  address,
    output logic [31:0] write_data,
    input  logic        acknowledge,
    input  logic [31:0] read_data
);

    // Reset register
    always_ff @(posedge clock) begin
        config_reset <= ~cfg_rst_n;
    end

    // Request level
    always_ff @(posedge clock) begin
        if (config_reset) begin
            request <= 1'b0;
        end else begin
            request <= cfg_req;
        end
    end

    // Request fields, captured as the request rises
    logic capture;
    logic field_clock;

    assign capture = cfg_req & ~request;

    hge_clock_gate field_gate (
        .clock       (clock),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clock (field_clock)
    );

    always_ff @(posedge field_clock) begin
        write_enable <= cfg_we;
        address <= cfg_addr;
        write_data <= cfg_wdata;
    end

    // Acknowledge from the core side
    logic acknowledge_synced;
    logic ack_next;

    hge_sync acknowledge_sync (
        .clock    (clock),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    // The pin term drops cfg_ack one cycle before the registered reset can.
    // The acknowledge may rise only under a request, so a level that is still
    // crossing from before a reset is never taken for an answer.
    assign ack_next = cfg_rst_n & ~config_reset & acknowledge_synced & (request | cfg_ack);

    always_ff @(posedge clock) begin
        cfg_ack <= ack_next;
    end

    // Read data, loaded as cfg_ack rises and cleared as it falls
    logic rdata_enable;
    logic rdata_clock;

    assign rdata_enable = (ack_next ^ cfg_ack) | config_reset;

    hge_clock_gate rdata_gate (
        .clock       (clock),
        .enable      (rdata_enable),
        .test_enable (scan_en),
        .gated_clock (rdata_clock)
    );

    always_ff @(posedge rdata_clock) begin
        if (ack_next) begin
            cfg_rdata <= read_data;
        end else begin
            cfg_rdata <= '0;
        end
    end

endmodule
