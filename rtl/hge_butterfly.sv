// ============================================================================
// hge_butterfly.sv: three-stage butterfly, lane d to lane d ^ select
// ============================================================================

module hge_butterfly #(
    parameter int WIDTH = 16
) (
    input  logic [2:0]         select,
    input  logic [8*WIDTH-1:0] data_in,
    output logic [8*WIDTH-1:0] data_out
);

    logic [3:0][8*WIDTH-1:0] stage;

    assign stage[0] = data_in;

    // One swap stage for each bit of the select
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : swap
        for (genvar lane = 0; lane < 8; lane++) begin : lane_mux
            localparam int PARTNER = lane ^ (1 << bit_index);

            assign stage[bit_index+1][WIDTH*lane +: WIDTH] = select[bit_index] ? stage[bit_index][WIDTH*PARTNER +: WIDTH] : stage[bit_index][WIDTH*lane +: WIDTH];
        end
    end

    assign data_out = stage[3];

endmodule
