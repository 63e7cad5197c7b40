// ============================================================================
// hge_interp.sv: weighted sums, BF16 rounding and output queue
// ============================================================================

module hge_interp (
    input  logic         clock,
    input  logic         reset,
    input  logic         stop,
    input  logic         scan_en,

    input  logic         column_valid,
    input  logic [127:0] column_entry,
    input  logic [103:0] column_weight,
    input  logic [2:0]   column_level,
    input  logic [13:0]  column_tag,
    output logic         column_take,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [255:0] out_data,
    output logic [13:0]  out_tag,

    output logic         sample_sent,
    output logic         busy
);

    // ------------------------------------------------------------------------
    // Column read and output reservation
    // ------------------------------------------------------------------------

    // claimed counts the samples from their level 0 read to their transfer,
    // so the output queue can always take a sample and no stage ever holds.
    logic       first_level;
    logic       send;
    logic [1:0] claimed;

    assign first_level = column_level == 3'd0;
    assign column_take = column_valid & (~first_level | (claimed != 2'd2));
    assign send = out_valid & out_ready;
    assign sample_sent = send;

    always_ff @(posedge clock) begin
        if (reset) begin
            claimed <= '0;
        end else begin
            claimed <= claimed + 2'(column_take & first_level) - 2'(send);
        end
    end

    // The tag is taken with level 7 and used seven cycles later when that
    // level enters the output queue. The next level 7 is read eight or more
    // cycles later, so one register is enough.
    logic [13:0] sample_tag;

    always_ff @(posedge clock) begin
        if (column_take & (column_level == 3'd7)) begin
            sample_tag <= column_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    logic         read_valid;
    logic         read_clock;
    logic [127:0] read_entry;
    logic [103:0] read_weight;
    logic [2:0]   read_level;

    hge_clock_gate read_gate (
        .clock       (clock),
        .enable      (column_take),
        .test_enable (scan_en),
        .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_entry <= column_entry;
        read_weight <= column_weight;
        read_level <= column_level;
    end

    // ------------------------------------------------------------------------
    // I1: decode and carry-save products
    // ------------------------------------------------------------------------

    // Term i is feature i / 8 of corner i % 8
    logic [15:0][15:0] decoded_sum;
    logic [15:0][15:0] decoded_carry;
    logic [15:0][3:0]  decoded_shift;
    logic [15:0]       decoded_sign;
    logic [15:0]       decoded_nan;

    for (genvar feature = 0; feature < 2; feature++) begin : feature_decode
        for (genvar corner = 0; corner < 8; corner++) begin : corner_decode
            hge_e4m3_product multiply (
                .weight        (read_weight[13*corner +: 13]),
                .feature       (read_entry[16*corner+8*feature +: 8]),
                .product_sum   (decoded_sum[8*feature+corner]),
                .product_carry (decoded_carry[8*feature+corner]),
                .shift         (decoded_shift[8*feature+corner]),
                .sign          (decoded_sign[8*feature+corner]),
                .nan           (decoded_nan[8*feature+corner])
            );
        end
    end

    logic              product_valid;
    logic              product_clock;
    logic [15:0][15:0] product_sum;
    logic [15:0][15:0] product_carry;
    logic [15:0][3:0]  product_shift;
    logic [15:0]       product_sign;
    logic [1:0]        product_nan;
    logic [2:0]        product_level;

    hge_clock_gate product_gate (
        .clock       (clock),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clock (product_clock)
    );

    always_ff @(posedge product_clock) begin
        product_sum <= decoded_sum;
        product_carry <= decoded_carry;
        product_shift <= decoded_shift;
        product_sign <= decoded_sign;
        product_nan[0] <= decoded_nan[7:0] != 8'd0;
        product_nan[1] <= decoded_nan[15:8] != 8'd0;
        product_level <= read_level;
    end

    // ------------------------------------------------------------------------
    // I2: products
    // ------------------------------------------------------------------------

    logic [15:0][15:0] product;

    for (genvar index = 0; index < 16; index++) begin : product_add
        assign product[index] = product_sum[index] + product_carry[index];
    end

    logic              term_valid;
    logic              term_clock;
    logic [15:0][15:0] term_value;
    logic [15:0][3:0]  term_shift;
    logic [15:0]       term_sign;
    logic [1:0]        term_nan;
    logic [2:0]        term_level;

    hge_clock_gate term_gate (
        .clock       (clock),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clock (term_clock)
    );

    always_ff @(posedge term_clock) begin
        term_value <= product;
        term_shift <= product_shift;
        term_sign <= product_sign;
        term_nan <= product_nan;
        term_level <= product_level;
    end

    // ------------------------------------------------------------------------
    // I3: exponent shift, sign and carry-save sum
    // ------------------------------------------------------------------------

    // A negative term enters the sum as its complement. The count of negative
    // terms is added once as a ninth input, which makes up the missing ones.
    // Each magnitude is below 2^30 (units of 2^-21), so 34 bits hold any sum
    // of eight without relying on the weights of a level summing to 4096.
    logic [15:0][33:0] signed_term;
    logic [1:0][3:0]   negative_count;
    logic [1:0][33:0]  reduced_first;
    logic [1:0][33:0]  reduced_second;

    for (genvar index = 0; index < 16; index++) begin : term_shift_sign
        assign signed_term[index] = {34{term_sign[index]}} ^ 34'(30'(term_value[index]) << term_shift[index]);
    end

    for (genvar feature = 0; feature < 2; feature++) begin : feature_count
        logic [7:0] signs;

        assign signs = term_sign[8*feature +: 8];
        assign negative_count[feature] = 4'(signs[0]) + 4'(signs[1]) + 4'(signs[2]) + 4'(signs[3]) + 4'(signs[4]) + 4'(signs[5]) + 4'(signs[6]) + 4'(signs[7]);
    end

    for (genvar feature = 0; feature < 2; feature++) begin : feature_reduce
        logic [5:0][33:0] level_one;
        logic [3:0][33:0] level_two;
        logic [1:0][33:0] level_three;

        hge_carry_save first_adder (
            .first  (signed_term[8*feature+0]),
            .second (signed_term[8*feature+1]),
            .third  (signed_term[8*feature+2]),
            .sum    (level_one[0]),
            .carry  (level_one[1])
        );

        hge_carry_save second_adder (
            .first  (signed_term[8*feature+3]),
            .second (signed_term[8*feature+4]),
            .third  (signed_term[8*feature+5]),
            .sum    (level_one[2]),
            .carry  (level_one[3])
        );

        hge_carry_save third_adder (
            .first  (signed_term[8*feature+6]),
            .second (signed_term[8*feature+7]),
            .third  (34'(negative_count[feature])),
            .sum    (level_one[4]),
            .carry  (level_one[5])
        );

        hge_carry_save fourth_adder (
            .first  (level_one[0]),
            .second (level_one[1]),
            .third  (level_one[2]),
            .sum    (level_two[0]),
            .carry  (level_two[1])
        );

        hge_carry_save fifth_adder (
            .first  (level_one[3]),
            .second (level_one[4]),
            .third  (level_one[5]),
            .sum    (level_two[2]),
            .carry  (level_two[3])
        );

        hge_carry_save sixth_adder (
            .first  (level_two[0]),
            .second (level_two[1]),
            .third  (level_two[2]),
            .sum    (level_three[0]),
            .carry  (level_three[1])
        );

        hge_carry_save seventh_adder (
            .first  (level_three[0]),
            .second (level_three[1]),
            .third  (level_two[3]),
            .sum    (reduced_first[feature]),
            .carry  (reduced_second[feature])
        );
    end

    logic             reduced_valid;
    logic             reduced_clock;
    logic [1:0][33:0] reduced_sum;
    logic [1:0][33:0] reduced_carry;
    logic [1:0]       reduced_nan;
    logic [2:0]       reduced_level;

    hge_clock_gate reduced_gate (
        .clock       (clock),
        .enable      (term_valid),
        .test_enable (scan_en),
        .gated_clock (reduced_clock)
    );

    always_ff @(posedge reduced_clock) begin
        reduced_sum <= reduced_first;
        reduced_carry <= reduced_second;
        reduced_nan <= term_nan;
        reduced_level <= term_level;
    end

    // ------------------------------------------------------------------------
    // I4: exact sums
    // ------------------------------------------------------------------------

    logic [1:0][33:0] exact_sum;

    for (genvar feature = 0; feature < 2; feature++) begin : feature_sum
        assign exact_sum[feature] = reduced_sum[feature] + reduced_carry[feature];
    end

    logic             total_valid;
    logic             total_clock;
    logic [1:0][33:0] total_value;
    logic [1:0]       total_nan;
    logic [2:0]       total_level;

    hge_clock_gate total_gate (
        .clock       (clock),
        .enable      (reduced_valid),
        .test_enable (scan_en),
        .gated_clock (total_clock)
    );

    always_ff @(posedge total_clock) begin
        total_value <= exact_sum;
        total_nan <= reduced_nan;
        total_level <= reduced_level;
    end

    // ------------------------------------------------------------------------
    // I5: magnitude and leading one
    // ------------------------------------------------------------------------

    // The leading one is searched on the sum with its sign bits inverted, in
    // parallel with the negation. For a negative sum this finds the leading
    // one of the magnitude less one, which is one place low only when the
    // magnitude is a power of two. The rounding stage corrects that case.
    logic [1:0][32:0] absolute;
    logic [1:0][5:0]  leading_one;
    logic [1:0][5:0]  leading_zeros;

    // The rounding stage takes the shift count as a register of its own, to
    // split the fanout and to spare it a subtraction.
    for (genvar feature = 0; feature < 2; feature++) begin : feature_magnitude
        logic [33:0] total;
        logic [32:0] sign_free;
        logic [5:0]  position;
        logic [5:0]  zeros;

        assign total = total_value[feature];
        assign absolute[feature] = total[33] ? 33'(-total) : total[32:0];
        assign sign_free = total[32:0] ^ {33{total[33]}};

        always_comb begin
            position = '0;
            zeros = 6'd32;
            for (int bit_index = 0; bit_index < 33; bit_index++) begin
                if (sign_free[bit_index]) begin
                    position = 6'(bit_index);
                    zeros = 6'(32 - bit_index);
                end
            end
        end

        assign leading_one[feature] = position;
        assign leading_zeros[feature] = zeros;
    end

    logic             magnitude_valid;
    logic             magnitude_clock;
    logic [1:0][32:0] magnitude_value;
    logic [1:0][5:0]  magnitude_position;
    logic [1:0][5:0]  magnitude_shift;
    logic [1:0]       magnitude_sign;
    logic [1:0]       magnitude_nan;
    logic [2:0]       magnitude_level;

    hge_clock_gate magnitude_gate (
        .clock       (clock),
        .enable      (total_valid),
        .test_enable (scan_en),
        .gated_clock (magnitude_clock)
    );

    always_ff @(posedge magnitude_clock) begin
        magnitude_value <= absolute;
        magnitude_position <= leading_one;
        magnitude_shift <= leading_zeros;
        magnitude_sign[0] <= total_value[0][33];
        magnitude_sign[1] <= total_value[1][33];
        magnitude_nan <= total_nan;
        magnitude_level <= total_level;
    end

    // ------------------------------------------------------------------------
    // I6: rounding
    // ------------------------------------------------------------------------

    logic [31:0] level_result;

    for (genvar feature = 0; feature < 2; feature++) begin : feature_round
        hge_bf16_round round (
            .magnitude (magnitude_value[feature]),
            .position  (magnitude_position[feature]),
            .shift     (magnitude_shift[feature]),
            .sign      (magnitude_sign[feature]),
            .nan       (magnitude_nan[feature]),
            .result    (level_result[16*feature +: 16])
        );
    end

    logic        result_valid;
    logic        result_clock;
    logic [31:0] result_value;
    logic [2:0]  result_level;

    hge_clock_gate result_gate (
        .clock       (clock),
        .enable      (magnitude_valid),
        .test_enable (scan_en),
        .gated_clock (result_clock)
    );

    always_ff @(posedge result_clock) begin
        result_value <= level_result;
        result_level <= magnitude_level;
    end

    // ------------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (reset) begin
            read_valid <= 1'b0;
            product_valid <= 1'b0;
            term_valid <= 1'b0;
            reduced_valid <= 1'b0;
            total_valid <= 1'b0;
            magnitude_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            read_valid <= column_take;
            product_valid <= read_valid;
            term_valid <= product_valid;
            reduced_valid <= term_valid;
            total_valid <= reduced_valid;
            magnitude_valid <= total_valid;
            result_valid <= magnitude_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Assembly
    // ------------------------------------------------------------------------

    // Levels 0 to 6 wait here, and level 7 goes straight to the output queue
    logic [6:0][31:0] assembly;

    for (genvar level = 0; level < 7; level++) begin : plane
        logic        plane_clock;
        logic [31:0] features;

        hge_clock_gate plane_gate (
            .clock       (clock),
            .enable      (result_valid & (result_level == 3'(level))),
            .test_enable (scan_en),
            .gated_clock (plane_clock)
        );

        always_ff @(posedge plane_clock) begin
            features <= result_value;
        end

        assign assembly[level] = features;
    end

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------

    // Two registers, the head fixed on the port and the tail behind it
    logic         push;
    logic [269:0] sample;
    logic         head_valid;
    logic         tail_valid;
    logic         head_load;
    logic         tail_load;
    logic         head_clock;
    logic         tail_clock;
    logic [13:0]  tail_tag;
    logic [255:0] tail_data;
    logic [1:0]   occupancy;
    logic [1:0]   occupancy_next;

    assign push = result_valid & (result_level == 3'd7);
    assign sample = {sample_tag, result_value, assembly};

    assign head_load = (push & ~head_valid) | (send & (tail_valid | push));
    assign tail_load = push & head_valid & (~send | tail_valid);

    hge_clock_gate head_gate (
        .clock       (clock),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clock (head_clock)
    );

    hge_clock_gate tail_gate (
        .clock       (clock),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clock (tail_clock)
    );

    // The head loads only on a push into an empty head or on a transfer, so
    // the tail is its source whenever the tail is full. out_ready then
    // reaches the gate enables but not the select.
    always_ff @(posedge head_clock) begin
        if (tail_valid) begin
            out_tag <= tail_tag;
            out_data <= tail_data;
        end else begin
            out_tag <= sample[269:256];
            out_data <= sample[255:0];
        end
    end

    always_ff @(posedge tail_clock) begin
        tail_tag <= sample[269:256];
        tail_data <= sample[255:0];
    end

    assign occupancy = 2'(head_valid) + 2'(tail_valid);
    assign occupancy_next = occupancy + 2'(push) - 2'(send);

    // out_valid falls in the cycle after stop, and reset empties the queue
    always_ff @(posedge clock) begin
        if (reset) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            head_valid <= occupancy_next != 2'd0;
            tail_valid <= occupancy_next == 2'd2;
            out_valid <= ~stop & (occupancy_next != 2'd0);
        end
    end

    assign busy = (claimed != 2'd0) | read_valid | product_valid | term_valid | reduced_valid | total_valid | magnitude_valid | result_valid | head_valid;

endmodule
