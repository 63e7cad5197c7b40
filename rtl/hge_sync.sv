// ============================================================================
// hge_sync.sv: two-flop synchronizer for one level
// ============================================================================

module hge_sync (
    input  logic clock,
    input  logic data_in,
    output logic data_out
);

    logic first_stage;

    // No reset: both stages flush within two cycles of any reset, since every
    // source of a crossing is itself held at its reset value for longer.
    always_ff @(posedge clock) begin
        first_stage <= data_in;
        data_out <= first_stage;
    end

endmodule
