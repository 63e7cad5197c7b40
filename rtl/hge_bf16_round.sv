// ============================================================================
// hge_bf16_round.sv: normalize, round to nearest even, BF16 encode
// ============================================================================

module hge_bf16_round (
    input  logic [32:0] magnitude,
    input  logic [5:0]  position,
    input  logic [5:0]  shift,
    input  logic        sign,
    input  logic        nan,
    output logic [15:0] result
);

    logic [9:0]  window;
    logic        power_of_two;
    logic        zero;
    logic [6:0]  mantissa;
    logic        guard;
    logic [32:0] below_guard;
    logic        sticky;
    logic        round_up;
    logic [7:0]  exponent;
    logic [7:0]  exponent_next;
    logic [7:0]  mantissa_next;
    logic        mantissa_carry;
    logic [6:0]  mantissa_rounded;

    // position is the leading one of the magnitude, or one below it when a
    // negative sum is an exact power of two, and shift is 32 - position.
    // The leading one then lands on bit 33 of the shifted magnitude instead
    // of bit 32, and a zero magnitude leaves both clear.
    assign window = 10'((34'(magnitude) << shift) >> 24);
    assign power_of_two = window[9];
    assign zero = window[9:8] == 2'd0;

    assign mantissa = window[7:1];
    assign guard = window[0];

    // Sticky from a mask beside the shifter, not after it
    for (genvar index = 0; index < 33; index++) begin : sticky_mask
        assign below_guard[index] = 7'(position) >= 7'(index + 9);
    end

    assign sticky = (magnitude & below_guard) != 33'd0;
    assign round_up = guard & (sticky | mantissa[0]);

    // Units of 2^-21 and a bias of 127
    assign exponent = 8'(position) + 8'd106;
    assign exponent_next = 8'(position) + 8'd107;
    assign mantissa_next = {1'b0, mantissa} + 8'd1;
    assign mantissa_carry = mantissa_next[7];
    assign mantissa_rounded = mantissa_next[6:0];

    always_comb begin
        if (nan) begin
            result = 16'h7FC0;
        end else if (zero) begin
            result = 16'h0000;
        end else if (power_of_two) begin
            result = {sign, exponent_next, 7'd0};
        end else if (round_up & mantissa_carry) begin
            result = {sign, exponent_next, 7'd0};
        end else if (round_up) begin
            result = {sign, exponent, mantissa_rounded};
        end else begin
            result = {sign, exponent, mantissa};
        end
    end

endmodule
