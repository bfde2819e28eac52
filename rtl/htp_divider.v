// Slice divider: the signed fraction DIF / SUM as a 16-bit position, 17 cycles
// after its inputs. The first stage takes the magnitude of DIF and flags
// |DIF| > SUM, the next fifteen stages each find one quotient bit of
// |DIF| * 2^15 / SUM by restoring division, and the last stage applies the sign,
// the saturation and the flag code of an invalid slice. A sideband travels beside
// the data; the bits set in SIDE_RESET are control bits cleared by core_reset.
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
    reg [15:0] remainder [2:STAGES-1];
    reg [15:0] divisor [2:STAGES-1];
    reg        valid [2:STAGES-1];
    reg        sign [2:STAGES-1];
    reg        limit [2:STAGES-1];

    always @(posedge clk) begin
        remainder[2] <= magnitude;
        divisor[2] <= divisor_in;
        valid[2] <= valid_in;
        sign[2] <= negative;
        limit[2] <= saturate;
    end

    // Stage s finds quotient bit 16-s. With remainder < divisor the 17-bit
    // difference 2*remainder - divisor is negative exactly when its top bit is
    // set, and otherwise fits 16 bits.
    for (stage = 2; stage < STAGES - 1; stage = stage + 1) begin : g_step
        wire [16:0] doubled = {remainder[stage], 1'b0};
        wire [16:0] trial = doubled - {1'b0, divisor[stage]};
        wire        bit_set = ~trial[16];
        reg  [stage-2:0] quotient;

        always @(posedge clk) begin
            remainder[stage+1] <= bit_set ? trial[15:0] : doubled[15:0];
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

    // Last quotient bit and the result. The negation of the quotient inverts
    // every bit above its lowest set bit; the ones below each position of the
    // upper bits are gathered from registers, so the late last bit only joins
    // one OR gate.
    wire [STEPS-1:0] upper = g_step[STAGES-2].quotient;
    wire [16:0]      last_doubled = {remainder[STAGES-1], 1'b0};
    wire             last_bit = last_doubled >= {1'b0, divisor[STAGES-1]};
    wire [STEPS:0]   upper_below;

    assign upper_below[0] = 1'b0;

    for (stage = 1; stage <= STEPS; stage = stage + 1) begin : g_below
        assign upper_below[stage] = upper_below[stage-1] | upper[stage-1];
    end

    wire [15:0] positive_result = {1'b0, upper, last_bit};
    wire [15:0] negative_result = {upper_below[STEPS] | last_bit, upper ^ (upper_below[STEPS-1:0] | {STEPS{last_bit}}), last_bit};
    wire [15:0] limit_result = sign[STAGES-1] ? 16'h8001 : 16'h7fff;
    wire [15:0] signed_result = sign[STAGES-1] ? negative_result : positive_result;
    wire [15:0] valid_result = limit[STAGES-1] ? limit_result : signed_result;

    reg [15:0] result;

    always @(posedge clk)
        result <= valid[STAGES-1] ? valid_result : 16'h8000;

    assign o_quotient = result;

endmodule
