// Normalizer: forms each slice's SUM and DIF from two equalized samples, flags
// the slice valid when SUM reaches the threshold, and divides in two pipelined
// dividers, one per slice of the beat. The threshold is copied into a working
// register when a window's first beat arrives, and the control bus is split
// between the two dividers so that each carries half of it.
`include "htp_config.vh"

module htp_normalizer (
    input                 clk,
    input                 core_reset,
    input                 scan_en,
    input  [`CTL_W-1:0]   i_ctl,
    input  [63:0]         i_sum,
    input  [63:0]         i_diff,
    input  [15:0]         threshold,
    output [`CTL_W-1:0]   o_ctl,
    output [`CTL_W-1:0]   ahead_ctl,
    output [15:0]         o_slice0,
    output [15:0]         o_slice1
);

    localparam integer LOW_W = `CTL_W - `CTL_W / 2;
    localparam integer HIGH_W = `CTL_W / 2;

    localparam [`CTL_W-1:0] CTL_ONE = 1;
    localparam [`CTL_W-1:0] CONTROL_BITS = (CTL_ONE << `CTL_VALID)
                                         | (CTL_ONE << `CTL_TURN_BEGIN)
                                         | (CTL_ONE << `CTL_ARM)
                                         | (CTL_ONE << `CTL_ORBIT_CLEAR)
                                         | (CTL_ONE << `CTL_READBACK);

    // Slice sums
    wire [16:0] sum0 = {i_sum[15], i_sum[15:0]} + {i_sum[31], i_sum[31:16]};
    wire [16:0] sum1 = {i_sum[47], i_sum[47:32]} + {i_sum[63], i_sum[63:48]};
    wire [16:0] diff0 = {i_diff[15], i_diff[15:0]} + {i_diff[31], i_diff[31:16]};
    wire [16:0] diff1 = {i_diff[47], i_diff[47:32]} + {i_diff[63], i_diff[63:48]};

    reg [`CTL_W-1:0] ctl_q;
    reg [16:0] sum0_q;
    reg [16:0] sum1_q;
    reg [16:0] diff0_q;
    reg [16:0] diff1_q;
    wire [`CTL_W-1:0] ctl_keep = ~({`CTL_W{core_reset}} & CONTROL_BITS);

    always @(posedge clk) begin
        ctl_q <= i_ctl & ctl_keep;
        sum0_q <= sum0;
        sum1_q <= sum1;
        diff0_q <= diff0;
        diff1_q <= diff1;
    end

    // Threshold working register, at least 1
    wire first_beat = i_ctl[`CTL_VALID] & i_ctl[`CTL_FIRST];
    wire threshold_clk;
    reg [15:0] threshold_work;

    htp_clock_gate u_threshold_gate (
        .clk       (clk),
        .enable    (first_beat),
        .scan_en   (scan_en),
        .gated_clk (threshold_clk)
    );

    always @(posedge threshold_clk)
        threshold_work <= {threshold[15:1], threshold[0] | ~(|threshold[15:1])};

    // Slice valid when SUM >= threshold
    wire valid0 = ~sum0_q[16] & (sum0_q[15:0] >= threshold_work);
    wire valid1 = ~sum1_q[16] & (sum1_q[15:0] >= threshold_work);

    // Dividers
    wire [LOW_W-1:0] side0;
    wire [HIGH_W-1:0] side1;
    wire [LOW_W-1:0] side0_ahead;
    wire [HIGH_W-1:0] side1_ahead;

    htp_divider #(
        .SIDE_W     (LOW_W),
        .SIDE_RESET (CONTROL_BITS[LOW_W-1:0])
    ) u_divider0 (
        .clk          (clk),
        .core_reset   (core_reset),
        .i_side       (ctl_q[LOW_W-1:0]),
        .i_valid      (valid0),
        .i_divisor    (sum0_q[15:0]),
        .i_dividend   (diff0_q),
        .o_side       (side0),
        .o_side_ahead (side0_ahead),
        .o_quotient   (o_slice0)
    );

    htp_divider #(
        .SIDE_W     (HIGH_W),
        .SIDE_RESET (CONTROL_BITS[`CTL_W-1:LOW_W])
    ) u_divider1 (
        .clk          (clk),
        .core_reset   (core_reset),
        .i_side       (ctl_q[`CTL_W-1:LOW_W]),
        .i_valid      (valid1),
        .i_divisor    (sum1_q[15:0]),
        .i_dividend   (diff1_q),
        .o_side       (side1),
        .o_side_ahead (side1_ahead),
        .o_quotient   (o_slice1)
    );

    assign o_ctl = {side1, side0};
    assign ahead_ctl = {side1_ahead, side0_ahead};

endmodule
