// ============================================================================
// hge_cull.sv: input register and two-level occupancy test
// ============================================================================

module hge_cull (
    input  logic         clock,
    input  logic         reset,
    input  logic         grid_reset,
    input  logic         stop,
    input  logic         bypass,
    input  logic         scan_en,
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [255:0] in_data,
    input  logic         coarse_write,
    input  logic         fine_write,
    input  logic [11:0]  load_address,
    input  logic [63:0]  load_data,
    input  logic [4:0]   queue_level,
    output logic         survivor_valid,
    output logic [3:0]   survivor_mask,
    output logic [247:0] survivor_data,
    output logic [2:0]   candidate_count,
    output logic [3:0]   brick_error,
    output logic         busy
);

    localparam int QUEUE_SIZE = 16;

    function automatic logic [2:0] popcount(input logic [3:0] lanes);
        return 3'(lanes[0]) + 3'(lanes[1]) + 3'(lanes[2]) + 3'(lanes[3]);
    endfunction

    // Brick {bz,by,bx} and cell {fz,fy,fx} of a lane {tag, z, y, x}
    function automatic logic [8:0] brick_of(input logic [61:0] lane);
        return {lane[47:45], lane[31:29], lane[15:13]};
    endfunction

    function automatic logic [5:0] cell_of(input logic [61:0] lane);
        return {lane[44:43], lane[28:27], lane[12:11]};
    endfunction

    // ------------------------------------------------------------------------
    // Stage control
    // ------------------------------------------------------------------------

    logic       skid_valid;
    logic       c0_valid;
    logic       c1_valid;
    logic       c2_valid;
    logic       read_valid;
    logic [2:0] c2_count;
    logic [2:0] read_count;
    logic [3:0] reserved;

    logic       take;
    logic [5:0] demand;
    logic       room;
    logic       c2_move;
    logic       c2_free;
    logic       c1_move;
    logic       c1_free;
    logic       c0_move;
    logic       c0_free;
    logic       c0_load;
    logic       skid_load;
    logic       skid_next;

    assign take = in_valid & in_ready;

    // Stall rule: survivors of every batch past C2 must fit in the queue
    assign demand = 6'(queue_level) + 6'(reserved) + 6'(c2_count);
    assign room = demand <= 6'(QUEUE_SIZE);

    // A fine-bank load takes the SRAM port, so the batch waits in C2.
    assign c2_move = c2_valid & room & ~fine_write;
    assign c2_free = ~c2_valid | c2_move;
    assign c1_move = c1_valid & c2_free;
    assign c1_free = ~c1_valid | c1_move;
    assign c0_move = c0_valid & c1_free;
    assign c0_free = ~c0_valid | c0_move;

    // Skid register catches the batch taken while C0 is held
    assign c0_load = c0_free & (skid_valid | take);
    assign skid_load = take & ~c0_free;
    assign skid_next = skid_valid ? ~c0_free : skid_load;

    always_ff @(posedge clock) begin
        if (reset) begin
            skid_valid <= 1'b0;
            c0_valid <= 1'b0;
            c1_valid <= 1'b0;
            c2_valid <= 1'b0;
            read_valid <= 1'b0;
            survivor_valid <= 1'b0;
            reserved <= '0;
        end else begin
            skid_valid <= skid_next;
            c0_valid <= c0_load | ~c0_free;
            c1_valid <= c0_move | (c1_valid & ~c1_move);
            c2_valid <= c1_move | (c2_valid & ~c2_move);
            read_valid <= c2_move;
            survivor_valid <= read_valid;
            reserved <= (c2_move ? 4'(c2_count) : 4'd0) + (read_valid ? 4'(read_count) : 4'd0);
        end
    end

    // Ready one cycle ahead, low from the cycle after stop and during reset
    always_ff @(posedge clock) begin
        in_ready <= ~stop & ~reset & ~skid_next;
    end

    assign busy = skid_valid | c0_valid | c1_valid | c2_valid | read_valid | survivor_valid;

    // ------------------------------------------------------------------------
    // C0 input register
    // ------------------------------------------------------------------------

    logic [3:0][61:0] in_lane;
    logic [3:0]       in_present;

    for (genvar i = 0; i < 4; i++) begin : in_lanes
        assign in_lane[i] = in_data[64*i +: 62];
        assign in_present[i] = in_data[64*i + 63];
    end

    logic             skid_clock;
    logic [3:0][61:0] skid_lane;
    logic [3:0]       skid_present;

    hge_clock_gate skid_gate (
        .clock       (clock),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clock (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
        skid_lane <= in_lane;
        skid_present <= in_present;
    end

    logic             c0_clock;
    logic [3:0][61:0] c0_lane;
    logic [3:0]       c0_present;

    hge_clock_gate c0_gate (
        .clock       (clock),
        .enable      (c0_load),
        .test_enable (scan_en),
        .gated_clock (c0_clock)
    );

    always_ff @(posedge c0_clock) begin
        c0_lane <= skid_valid ? skid_lane : in_lane;
        c0_present <= skid_valid ? skid_present : in_present;
    end

    // ------------------------------------------------------------------------
    // Coarse grid
    // ------------------------------------------------------------------------

    logic [511:0] coarse_grid;

    for (genvar plane = 0; plane < 8; plane++) begin : coarse_plane
        logic        plane_load;
        logic        plane_clock;
        logic [63:0] bits;

        assign plane_load = grid_reset | (coarse_write & (load_address[2:0] == 3'(plane)));

        hge_clock_gate plane_gate (
            .clock       (clock),
            .enable      (plane_load),
            .test_enable (scan_en),
            .gated_clock (plane_clock)
        );

        always_ff @(posedge plane_clock) begin
            bits <= grid_reset ? 64'd0 : load_data;
        end

        assign coarse_grid[64*plane +: 64] = bits;
    end

    // ------------------------------------------------------------------------
    // C1 coarse test
    // ------------------------------------------------------------------------

    // Each read is a one-hot AND-OR over predecoded brick coordinates, which
    // keeps the fanout of the index bits low in front of the 512 flops.
    logic [3:0] coarse_bit;

    for (genvar i = 0; i < 4; i++) begin : coarse_read
        logic [8:0]  brick;
        logic [7:0]  select_x;
        logic [7:0]  select_y;
        logic [7:0]  select_z;
        logic [63:0] column;
        logic [7:0]  plane_hit;

        assign brick = brick_of(c0_lane[i]);

        for (genvar v = 0; v < 8; v++) begin : decode
            assign select_x[v] = brick[2:0] == 3'(v);
            assign select_y[v] = brick[5:3] == 3'(v);
            assign select_z[v] = brick[8:6] == 3'(v);
        end

        for (genvar k = 0; k < 64; k++) begin : column_select
            assign column[k] = select_y[k / 8] & select_x[k % 8];
        end

        for (genvar plane = 0; plane < 8; plane++) begin : plane_read
            assign plane_hit[plane] = |(column & coarse_grid[64*plane +: 64]);
        end

        assign coarse_bit[i] = |(select_z & plane_hit);
    end

    logic             c1_clock;
    logic [3:0][61:0] c1_lane;
    logic [3:0]       c1_present;
    logic [3:0]       c1_candidate;
    logic             c1_bypass;

    hge_clock_gate c1_gate (
        .clock       (clock),
        .enable      (c0_move),
        .test_enable (scan_en),
        .gated_clock (c1_clock)
    );

    always_ff @(posedge c1_clock) begin
        c1_lane <= c0_lane;
        c1_present <= c0_present;
        c1_candidate <= c0_present & (coarse_bit | {4{bypass}});
        c1_bypass <= bypass;
    end

    // ------------------------------------------------------------------------
    // C2 reference lanes and fine addresses
    // ------------------------------------------------------------------------

    logic [3:0][8:0] c1_brick;
    logic [3:0]      c1_parity;

    for (genvar i = 0; i < 4; i++) begin : lane_brick
        assign c1_brick[i] = brick_of(c1_lane[i]);
        assign c1_parity[i] = c1_brick[i][0] ^ c1_brick[i][3] ^ c1_brick[i][6];
    end

    // Lowest-numbered candidate of each parity
    logic [1:0][3:0] match;
    logic [1:0][3:0] reference;
    logic [1:0][8:0] reference_brick;
    logic [1:0]      fine_read;
    logic [1:0][7:0] fine_address;

    for (genvar p = 0; p < 2; p++) begin : parity
        logic [8:0] brick;

        assign match[p] = c1_candidate & (p == 1 ? c1_parity : ~c1_parity);
        assign reference[p] = match[p] & ~(match[p] - 4'd1);
        assign fine_read[p] = |match[p];

        always_comb begin
            brick = '0;
            for (int i = 0; i < 4; i++) begin
                brick = brick | ({9{reference[p][i]}} & c1_brick[i]);
            end
        end

        assign reference_brick[p] = brick;

        // Word {bz, by, bx[2:1]}
        assign fine_address[p] = {reference_brick[p][8:3], reference_brick[p][2:1]};
    end

    logic [3:0] same_brick;

    for (genvar i = 0; i < 4; i++) begin : brick_rule
        assign same_brick[i] = c1_brick[i] == reference_brick[c1_parity[i]];
    end

    logic             c2_clock;
    logic [3:0][61:0] c2_lane;
    logic [3:0]       c2_present;
    logic [3:0]       c2_candidate;
    logic [3:0]       c2_same;
    logic [3:0]       c2_parity;
    logic [1:0]       c2_read;
    logic [1:0][7:0]  c2_address;
    logic             c2_bypass;

    hge_clock_gate c2_gate (
        .clock       (clock),
        .enable      (c1_move),
        .test_enable (scan_en),
        .gated_clock (c2_clock)
    );

    always_ff @(posedge c2_clock) begin
        c2_lane <= c1_lane;
        c2_present <= c1_present;
        c2_candidate <= c1_candidate;
        c2_same <= same_brick;
        c2_parity <= c1_parity;
        c2_count <= popcount(c1_candidate);
        c2_read <= fine_read;
        c2_address <= fine_address;
        c2_bypass <= c1_bypass;
    end

    // ------------------------------------------------------------------------
    // Fine banks
    // ------------------------------------------------------------------------

    // A load has the port; the read of the batch in C2 waits a cycle
    logic [1:0]       bank_write;
    logic [1:0]       bank_enable;
    logic [1:0][7:0]  bank_address;
    logic [1:0][63:0] bank_data;

    for (genvar p = 0; p < 2; p++) begin : port
        assign bank_write[p] = fine_write & (load_address[8] == 1'(p));
        assign bank_enable[p] = bank_write[p] | (c2_move & c2_read[p]);
        assign bank_address[p] = fine_write ? load_address[7:0] : c2_address[p];
    end

    hge_sram_256x64 occ0 (
        .clock       (clock),
        .test_enable (scan_en),
        .enable      (bank_enable[0]),
        .write       (bank_write[0]),
        .address     (bank_address[0]),
        .write_data  (load_data),
        .read_data   (bank_data[0])
    );

    hge_sram_256x64 occ1 (
        .clock       (clock),
        .test_enable (scan_en),
        .enable      (bank_enable[1]),
        .write       (bank_write[1]),
        .address     (bank_address[1]),
        .write_data  (load_data),
        .read_data   (bank_data[1])
    );

    // ------------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------------

    logic             read_clock;
    logic [3:0][61:0] read_lane;
    logic [3:0]       read_present;
    logic [3:0]       read_candidate;
    logic [3:0]       read_same;
    logic [3:0]       read_parity;
    logic             read_bypass;

    hge_clock_gate read_gate (
        .clock       (clock),
        .enable      (c2_move),
        .test_enable (scan_en),
        .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_lane <= c2_lane;
        read_present <= c2_present;
        read_candidate <= c2_candidate;
        read_same <= c2_same;
        read_parity <= c2_parity;
        read_count <= c2_count;
        read_bypass <= c2_bypass;
    end

    // ------------------------------------------------------------------------
    // C3 fine test
    // ------------------------------------------------------------------------

    logic [3:0] fine_bit;
    logic [3:0] keep;
    logic [3:0] kept_by_rule;

    for (genvar i = 0; i < 4; i++) begin : fine_test
        logic [63:0] word;

        assign word = bank_data[read_parity[i]];
        assign fine_bit[i] = word[cell_of(read_lane[i])];
        assign kept_by_rule[i] = read_candidate[i] & ~read_same[i];
        assign keep[i] = kept_by_rule[i] | (read_candidate[i] & (fine_bit[i] | read_bypass));
    end

    logic c3_clock;

    hge_clock_gate c3_gate (
        .clock       (clock),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clock (c3_clock)
    );

    always_ff @(posedge c3_clock) begin
        survivor_data <= read_lane;
        survivor_mask <= keep;
        brick_error <= kept_by_rule;
        candidate_count <= popcount(read_present);
    end

endmodule
