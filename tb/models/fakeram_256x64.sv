// ============================================================================
// fakeram_256x64.sv: 256x64 SRAM macro model with a true write
// ============================================================================

module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] memory [256];

    // A write replaces the whole word, as the macro's Liberty memory group
    // describes it. The kit's model ORs it into the old word instead.
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (int word = 0; word < 256; word++)
                    memory[word] <= 'x;
            end else if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
