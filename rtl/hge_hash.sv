// ============================================================================
// hge_hash.sv: level scaling, corner weights and table indices
// ============================================================================

module hge_hash (
    input  logic         clock,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         sample_valid,
    input  logic [61:0]  sample_data,
    output logic         sample_take,
    input  logic [95:0]  resolution,
    output logic         group_valid,
    input  logic         group_ready,
    output logic [63:0]  group_word,
    output logic [15:0]  group_lane,
    output logic [103:0] group_weight,
    output logic [2:0]   group_select,
    output logic [2:0]   group_level,
    output logic [13:0]  group_tag,
    output logic         busy
);

    localparam int DENSE_LIMIT = 9;

    // ------------------------------------------------------------------------
    // Stage control
    // ------------------------------------------------------------------------

    // Every stage moves together, so a held gather holds the whole hash. Each
    // product is split in two halves of the second operand, registered, and
    // summed in the next stage, since a whole product does not fit a cycle.
    logic       advance;
    logic       issue;
    logic [2:0] level;
    logic       h0_valid;
    logic       h1_valid;
    logic       h2_valid;
    logic       h3_valid;
    logic       h4_valid;
    logic       h5_valid;

    assign advance = ~group_valid | group_ready;
    assign issue = advance & sample_valid;

    // The head stays in the queue until its last level is issued
    assign sample_take = issue & (level == 3'd7);

    always_ff @(posedge clock) begin
        if (reset) begin
            level <= '0;
            h0_valid <= 1'b0;
            h1_valid <= 1'b0;
            h2_valid <= 1'b0;
            h3_valid <= 1'b0;
            h4_valid <= 1'b0;
            h5_valid <= 1'b0;
            group_valid <= 1'b0;
        end else begin
            if (issue) begin
                level <= level + 3'd1;
            end
            if (advance) begin
                h0_valid <= sample_valid;
                h1_valid <= h0_valid;
                h2_valid <= h1_valid;
                h3_valid <= h2_valid;
                h4_valid <= h3_valid;
                h5_valid <= h4_valid;
                group_valid <= h5_valid;
            end
        end
    end

    assign busy = h0_valid | h1_valid | h2_valid | h3_valid | h4_valid | h5_valid | group_valid;

    // ------------------------------------------------------------------------
    // Sample register
    // ------------------------------------------------------------------------

    logic             sample_clock;
    logic [2:0][15:0] h0_position;
    logic [13:0]      h0_tag;

    hge_clock_gate sample_gate (
        .clock       (clock),
        .enable      (issue & (level == 3'd0)),
        .test_enable (scan_en),
        .gated_clock (sample_clock)
    );

    always_ff @(posedge sample_clock) begin
        h0_position <= sample_data[47:0];
        h0_tag <= sample_data[61:48];
    end

    logic        level_clock;
    logic [2:0]  h0_level;
    logic [11:0] h0_resolution;

    hge_clock_gate level_gate (
        .clock       (clock),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clock (level_clock)
    );

    always_ff @(posedge level_clock) begin
        h0_level <= level;
        h0_resolution <= resolution[12*level +: 12];
    end

    // ------------------------------------------------------------------------
    // H1 scale, two half products
    // ------------------------------------------------------------------------

    // s = x * R = low + (high << 6); only s[23:4] is needed, for c0[7:0] and f
    logic [2:0][17:0] scale_low;
    logic [2:0][17:0] scale_high;
    logic             dense;
    logic [2:0]       half;
    logic [4:0]       half_square;

    for (genvar a = 0; a < 3; a++) begin : scale
        logic [21:0] low;
        logic [21:0] high;

        assign low = 22'(h0_position[a]) * 22'(h0_resolution[5:0]);
        assign high = 22'(h0_position[a]) * 22'(h0_resolution[11:6]);
        assign scale_low[a] = low[21:4];
        assign scale_high[a] = high[17:0];
    end

    assign dense = h0_resolution <= 12'(DENSE_LIMIT);
    assign half = 3'(h0_resolution[3:1]) + 3'd1;
    assign half_square = 5'(half) * 5'(half);

    logic             h1_clock;
    logic [2:0][17:0] h1_scale_low;
    logic [2:0][17:0] h1_scale_high;
    logic             h1_dense;
    logic [2:0]       h1_half;
    logic [4:0]       h1_half_square;
    logic [2:0]       h1_level;
    logic [13:0]      h1_tag;

    hge_clock_gate h1_gate (
        .clock       (clock),
        .enable      (advance & h0_valid),
        .test_enable (scan_en),
        .gated_clock (h1_clock)
    );

    always_ff @(posedge h1_clock) begin
        h1_scale_low <= scale_low;
        h1_scale_high <= scale_high;
        h1_dense <= dense;
        h1_half <= half;
        h1_half_square <= half_square;
        h1_level <= h0_level;
        h1_tag <= h0_tag;
    end

    // ------------------------------------------------------------------------
    // H2 scaled coordinates
    // ------------------------------------------------------------------------

    logic [2:0][19:0] scaled;

    for (genvar a = 0; a < 3; a++) begin : scale_sum
        assign scaled[a] = 20'(h1_scale_low[a]) + {h1_scale_high[a], 2'b00};
    end

    logic             h2_clock;
    logic [2:0][19:0] h2_scaled;
    logic             h2_dense;
    logic [2:0]       h2_half;
    logic [4:0]       h2_half_square;
    logic [2:0]       h2_level;
    logic [13:0]      h2_tag;

    hge_clock_gate h2_gate (
        .clock       (clock),
        .enable      (advance & h1_valid),
        .test_enable (scan_en),
        .gated_clock (h2_clock)
    );

    always_ff @(posedge h2_clock) begin
        h2_scaled <= scaled;
        h2_dense <= h1_dense;
        h2_half <= h1_half;
        h2_half_square <= h1_half_square;
        h2_level <= h1_level;
        h2_tag <= h1_tag;
    end

    // ------------------------------------------------------------------------
    // H3 fx * fy halves, halved corners
    // ------------------------------------------------------------------------

    logic [2:0][11:0] fraction;
    logic [2:0][7:0]  base;

    for (genvar a = 0; a < 3; a++) begin : split
        assign fraction[a] = h2_scaled[a][11:0];
        assign base[a] = h2_scaled[a][19:12];
    end

    // P = fx * fy = low + (high << 6)
    logic [17:0] xy_low;
    logic [17:0] xy_high;
    logic [13:0] near_xy;

    assign xy_low = 18'(fraction[0]) * 18'(fraction[1][5:0]);
    assign xy_high = 18'(fraction[0]) * 18'(fraction[1][11:6]);
    assign near_xy = 14'd4096 - 14'(fraction[0]) - 14'(fraction[1]);

    // Index terms of each axis: xh, then Rh * yh and Rh * Rh * zh when dense,
    // or 49 * yh and 21 * zh modulo 128 when hashed
    logic [2:0][1:0][6:0] halved;
    logic [1:0][6:0]      term_x;
    logic [1:0][6:0]      term_y;
    logic [1:0][6:0]      term_z;

    for (genvar a = 0; a < 3; a++) begin : halve
        logic [7:0] next;

        assign next = base[a] + 8'd1;
        assign halved[a][0] = base[a][7:1];
        assign halved[a][1] = next[7:1];
    end

    for (genvar d = 0; d < 2; d++) begin : axis_term
        logic [6:0] y;
        logic [6:0] z;

        assign y = halved[1][d];
        assign z = halved[2][d];
        assign term_x[d] = halved[0][d];
        assign term_y[d] = h2_dense ? 7'(h2_half) * 7'(y[2:0]) : y + (y << 4) + (y << 5);
        assign term_z[d] = h2_dense ? 7'(h2_half_square) * 7'(z[2:0]) : z + (z << 2) + (z << 4);
    end

    logic             h3_clock;
    logic [11:0]      h3_xy_low;
    logic             h3_xy_low_rest;
    logic [17:0]      h3_xy_high;
    logic [13:0]      h3_near_xy;
    logic [2:0][11:0] h3_fraction;
    logic [1:0][6:0]  h3_term_x;
    logic [1:0][6:0]  h3_term_y;
    logic [1:0][6:0]  h3_term_z;
    logic             h3_dense;
    logic [2:0]       h3_select;
    logic [2:0]       h3_level;
    logic [13:0]      h3_tag;

    hge_clock_gate h3_gate (
        .clock       (clock),
        .enable      (advance & h2_valid),
        .test_enable (scan_en),
        .gated_clock (h3_clock)
    );

    always_ff @(posedge h3_clock) begin
        h3_xy_low <= xy_low[17:6];
        h3_xy_low_rest <= xy_low[5:0] != 6'd0;
        h3_xy_high <= xy_high;
        h3_near_xy <= near_xy;
        h3_fraction <= fraction;
        h3_term_x <= term_x;
        h3_term_y <= term_y;
        h3_term_z <= term_z;
        h3_dense <= h2_dense;
        h3_select <= {base[2][0], base[1][0], base[0][0]};
        h3_level <= h2_level;
        h3_tag <= h2_tag;
    end

    // ------------------------------------------------------------------------
    // H4 wxy and corner indices
    // ------------------------------------------------------------------------

    // P[23:6]; wxy follows from P without a product, since
    // (fx * (4096 - fy)) >> 12 = fx - ceil(P / 4096), and so on.
    logic [17:0]      xy_sum;
    logic [11:0]      xy_whole;
    logic             xy_rest;
    logic [13:0]      far_xy;
    logic [3:0][12:0] corner_xy;

    assign xy_sum = 18'(h3_xy_low) + h3_xy_high;
    assign xy_whole = xy_sum[17:6];
    assign xy_rest = (xy_sum[5:0] != 6'd0) | h3_xy_low_rest;
    assign far_xy = h3_near_xy + 14'(xy_whole);
    assign corner_xy[0] = far_xy[12:0];
    assign corner_xy[1] = 13'(h3_fraction[0]) - 13'(xy_whole) - 13'(xy_rest);
    assign corner_xy[2] = 13'(h3_fraction[1]) - 13'(xy_whole) - 13'(xy_rest);
    assign corner_xy[3] = 13'(xy_whole);

    logic [7:0][6:0] index;

    for (genvar d = 0; d < 8; d++) begin : corner_index
        logic [6:0] x;
        logic [6:0] y;
        logic [6:0] z;

        assign x = h3_term_x[d & 1];
        assign y = h3_term_y[(d >> 1) & 1];
        assign z = h3_term_z[(d >> 2) & 1];
        assign index[d] = h3_dense ? x + y + z : x ^ y ^ z;
    end

    logic             h4_clock;
    logic [3:0][12:0] h4_corner_xy;
    logic [11:0]      h4_fraction_z;
    logic [7:0][6:0]  h4_index;
    logic [2:0]       h4_select;
    logic [2:0]       h4_level;
    logic [13:0]      h4_tag;

    hge_clock_gate h4_gate (
        .clock       (clock),
        .enable      (advance & h3_valid),
        .test_enable (scan_en),
        .gated_clock (h4_clock)
    );

    always_ff @(posedge h4_clock) begin
        h4_corner_xy <= corner_xy;
        h4_fraction_z <= h3_fraction[2];
        h4_index <= index;
        h4_select <= h3_select;
        h4_level <= h3_level;
        h4_tag <= h3_tag;
    end

    // ------------------------------------------------------------------------
    // H5 wxy * fz halves
    // ------------------------------------------------------------------------

    logic [3:0][12:0] z_low;
    logic [3:0]       z_low_rest;
    logic [3:0][18:0] z_high;

    for (genvar k = 0; k < 4; k++) begin : weight_z
        logic [18:0] low;

        assign low = 19'(h4_corner_xy[k]) * 19'(h4_fraction_z[5:0]);
        assign z_low[k] = low[18:6];
        assign z_low_rest[k] = low[5:0] != 6'd0;
        assign z_high[k] = 19'(h4_corner_xy[k]) * 19'(h4_fraction_z[11:6]);
    end

    logic             h5_clock;
    logic [3:0][12:0] h5_corner_xy;
    logic [3:0][12:0] h5_z_low;
    logic [3:0]       h5_z_low_rest;
    logic [3:0][18:0] h5_z_high;
    logic [7:0][6:0]  h5_index;
    logic [2:0]       h5_select;
    logic [2:0]       h5_level;
    logic [13:0]      h5_tag;

    hge_clock_gate h5_gate (
        .clock       (clock),
        .enable      (advance & h4_valid),
        .test_enable (scan_en),
        .gated_clock (h5_clock)
    );

    always_ff @(posedge h5_clock) begin
        h5_corner_xy <= h4_corner_xy;
        h5_z_low <= z_low;
        h5_z_low_rest <= z_low_rest;
        h5_z_high <= z_high;
        h5_index <= h4_index;
        h5_select <= h4_select;
        h5_level <= h4_level;
        h5_tag <= h4_tag;
    end

    // ------------------------------------------------------------------------
    // H6 weights and the group register
    // ------------------------------------------------------------------------

    // (wxy * fz) >> 12 for dz = 1, and for dz = 0
    // (wxy * (4096 - fz)) >> 12 = wxy - ceil(wxy * fz / 4096)
    logic [3:0][12:0] z_whole;
    logic [3:0]       z_rest;

    for (genvar k = 0; k < 4; k++) begin : z_sum
        logic [18:0] sum;

        assign sum = 19'(h5_z_low[k]) + h5_z_high[k];
        assign z_whole[k] = sum[18:6];
        assign z_rest[k] = (sum[5:0] != 6'd0) | h5_z_low_rest[k];
    end

    logic [7:0][12:0] weight;
    logic [7:0][7:0]  word;
    logic [7:0][1:0]  lane;

    for (genvar d = 0; d < 8; d++) begin : corner
        if (d >= 4) begin : far_z
            assign weight[d] = z_whole[d - 4];
        end else begin : near_z
            assign weight[d] = h5_corner_xy[d] - z_whole[d] - 13'(z_rest[d]);
        end

        assign word[d] = {h5_level, h5_index[d][6:2]};
        assign lane[d] = h5_index[d][1:0];
    end

    logic group_clock;

    hge_clock_gate group_gate (
        .clock       (clock),
        .enable      (advance & h5_valid),
        .test_enable (scan_en),
        .gated_clock (group_clock)
    );

    always_ff @(posedge group_clock) begin
        group_word <= word;
        group_lane <= lane;
        group_weight <= weight;
        group_select <= h5_select;
        group_level <= h5_level;
        group_tag <= h5_tag;
    end

endmodule
