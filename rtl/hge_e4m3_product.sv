// ============================================================================
// hge_e4m3_product.sv: weight times E4M3 significand, carry-save
// ============================================================================

module hge_e4m3_product (
    input  logic [12:0] weight,
    input  logic [7:0]  feature,
    output logic [15:0] product_sum,
    output logic [15:0] product_carry,
    output logic [3:0]  shift,
    output logic        sign,
    output logic        nan
);

    logic [3:0]       exponent;
    logic             normal;
    logic [3:0]       significand;
    logic [3:0][15:0] partial;
    logic [15:0]      first_sum;
    logic [15:0]      first_carry;

    assign exponent = feature[6:3];
    assign normal = exponent != 4'd0;

    // Significand in units of 2^-9 before the exponent shift
    assign significand = {normal, feature[2:0]};

    // Partial products. A U1.12 weight is at most 4096, so 16 bits hold the sum.
    for (genvar index = 0; index < 4; index++) begin : partial_product
        assign partial[index] = 16'({13{significand[index]}} & weight) << index;
    end

    hge_carry_save #(
        .WIDTH (16)
    ) first_level (
        .first  (partial[0]),
        .second (partial[1]),
        .third  (partial[2]),
        .sum    (first_sum),
        .carry  (first_carry)
    );

    hge_carry_save #(
        .WIDTH (16)
    ) second_level (
        .first  (first_sum),
        .second (first_carry),
        .third  (partial[3]),
        .sum    (product_sum),
        .carry  (product_carry)
    );

    assign shift = normal ? exponent - 4'd1 : 4'd0;
    assign sign = feature[7];
    assign nan = feature[6:0] == 7'h7F;

endmodule
