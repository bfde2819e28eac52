// Slice divider: the signed fraction DIF / SUM as a 16-bit position, 17 cycles
// after its inputs. The first stage takes the magnitude of DIF and flags
// |DIF| > SUM, the next fifteen stages each find one quotient bit of
// |DIF| * 2^15 / SUM by non-restoring division, and the last of them also picks
// the signed, saturated or flagged result. Each stage holds one adder whose
// add or subtract is set by a register, with no multiplexer after it, and the
// negated quotient is built one stage behind the quotient, so the sign costs
// only a multiplexer after the last adder. A sideband travels beside the data;
// the bits set in SIDE_RESET are control bits cleared by core_reset.
module htp_divider #(
    parameter integer      SIDE_W = 1,
    parameter [SIDE_W-1:0] SIDE_RESET = {SIDE_W{1'b0}}
) (
    input               clk,
    input               core_reset,
    input  [SIDE_W-1:0] i_side,
    input               i_valid,
    input  [15:0]       i_divisor,
    input  [16:0]       i_dividend,
    output [SIDE_W-1:0] o_side,
    output [SIDE_W-1:0] o_side_ahead,
    output [15:0]       o_quotient
);

    // i_divisor is SUM, between 1 and 65534 whenever i_valid is set; i_dividend
    // is DIF in two's complement.
    localparam integer STAGES = 17;
    localparam integer STEPS = 14;

    genvar stage;

    // Sideband pipeline
    reg [SIDE_W-1:0] side [1:STAGES];
    wire [SIDE_W-1:0] side_keep = ~({SIDE_W{core_reset}} & SIDE_RESET);

    always @(posedge clk)
        side[1] <= i_side & side_keep;

    for (stage = 2; stage <= STAGES; stage = stage + 1) begin : g_side
        always @(posedge clk)
            side[stage] <= side[stage-1] & side_keep;
    end

    assign o_side = side[STAGES];
    assign o_side_ahead = side[STAGES-2];

    // Input register
    reg        valid_in;
    reg [15:0] divisor_in;
    reg [16:0] dividend_in;

    always @(posedge clk) begin
        valid_in <= i_valid;
        divisor_in <= i_divisor;
        dividend_in <= i_dividend;
    end

    // Magnitude and saturation, compared in parallel for both signs (for a
    // negative DIF, ~DIF = |DIF| - 1). A slice with |DIF| = SUM needs no flag,
    // because its division gives 7FFFh exactly.
    wire        negative = dividend_in[16];
    wire [15:0] magnitude = negative ? (~dividend_in[15:0] + 16'd1) : dividend_in[15:0];
    wire        positive_over = dividend_in[15:0] > divisor_in;
    wire        negative_over = ~dividend_in[15:0] >= divisor_in;
    wire        saturate = negative ? negative_over : positive_over;

    // Quotient stages 2 to 16: remainder, divisor, flags and quotient bits so far
    reg [16:0] remainder [2:STAGES-1];
    reg [15:0] divisor [2:STAGES-1];
    reg        valid [2:STAGES-1];
    reg        sign [2:STAGES-1];
    reg        limit [2:STAGES-1];

    always @(posedge clk) begin
        remainder[2] <= {1'b0, magnitude};
        divisor[2] <= divisor_in;
        valid[2] <= valid_in;
        sign[2] <= negative;
        limit[2] <= saturate;
    end

    // Stage s finds quotient bit 16-s. The signed remainder r stays within
    // -divisor..divisor, so 2r - divisor (for r >= 0) or 2r + divisor (for
    // r < 0) is exact in 17 bits, and the quotient bit is set when it is not
    // negative. The subtraction's carry in takes the free low bit of 2r.
    for (stage = 2; stage < STAGES - 1; stage = stage + 1) begin : g_step
        wire        subtract = ~remainder[stage][16];
        wire [16:0] next = {remainder[stage][15:0], subtract} + ({1'b0, divisor[stage]} ^ {17{subtract}});
        wire        bit_set = ~next[16];
        reg  [stage-2:0] quotient;

        always @(posedge clk) begin
            remainder[stage+1] <= next;
            divisor[stage+1] <= divisor[stage];
            valid[stage+1] <= valid[stage];
            sign[stage+1] <= sign[stage];
            limit[stage+1] <= limit[stage];
        end

        if (stage == 2) begin : g_first
            always @(posedge clk)
                quotient <= bit_set;
        end else begin : g_next
            always @(posedge clk)
                quotient <= {g_step[stage-1].quotient, bit_set};
        end
    end

    // Negated quotient, one bit wider and one stage behind the quotient, so
    // that its multiplexers are driven by registers and the negation needs no
    // carry chain: -(2Q+1) is {1, ~Q, 1} and -(2Q) is {-Q, 0}.
    for (stage = 3; stage < STAGES - 1; stage = stage + 1) begin : g_negate
        wire [stage-3:0] quotient_before = g_step[stage-1].quotient;
        reg  [stage-2:0] negated;

        if (stage == 3) begin : g_first
            always @(posedge clk)
                negated <= {quotient_before, quotient_before};
        end else begin : g_next
            always @(posedge clk)
                negated <= quotient_before[0] ? {1'b1, ~quotient_before[stage-3:1], 1'b1} : {g_negate[stage-1].negated, 1'b0};
        end
    end

    // Last quotient bit and the result. Both candidate results come from
    // registers, so the late last bit only drives the final multiplexer.
    wire [STEPS-1:0] upper = g_step[STAGES-2].quotient;
    wire [STEPS-1:0] upper_negated_before = g_negate[STAGES-2].negated;
    wire [STEPS:0]   upper_negated = upper[0] ? {1'b1, ~upper[STEPS-1:1], 1'b1} : {upper_negated_before, 1'b0};
    wire             last_subtract = ~remainder[STAGES-1][16];
    wire [16:0]      last_next = {remainder[STAGES-1][15:0], last_subtract} + ({1'b0, divisor[STAGES-1]} ^ {17{last_subtract}});
    wire             last_bit = ~last_next[16];
    wire [15:0]      unused_remainder = last_next[15:0];

    wire [15:0] limit_result = sign[STAGES-1] ? 16'h8001 : 16'h7fff;
    wire [15:0] even_signed = sign[STAGES-1] ? {upper_negated, 1'b0} : {1'b0, upper, 1'b0};
    wire [15:0] odd_signed = sign[STAGES-1] ? {1'b1, ~upper, 1'b1} : {1'b0, upper, 1'b1};
    wire [15:0] even_result = ~valid[STAGES-1] ? 16'h8000 : (limit[STAGES-1] ? limit_result : even_signed);
    wire [15:0] odd_result = ~valid[STAGES-1] ? 16'h8000 : (limit[STAGES-1] ? limit_result : odd_signed);

    reg [15:0] result;

    always @(posedge clk)
        result <= last_bit ? odd_result : even_result;

    assign o_quotient = result;

endmodule
