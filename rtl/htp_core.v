// Head-tail monitor core, revision A0
`include "htp_config.vh"

module htp_core #(
    parameter TAPS = `HTP_TAPS
) (
    input         core_clk,
    input         rst_n,
    input         turn_marker,
    input         freeze,
    input         in_valid,
    input  [95:0] in_data,

    input         link_clk,
    input         link_rst_n,
    output        out_valid,
    output [33:0] out_data,

    input         scan_en,
    input         test_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // Core reset, one flop fanned out to every unit
    reg core_reset;

    always @(posedge core_clk) begin
        core_reset <= ~rst_n;
    end

    // Framer
    wire                cfg_write;
    wire                cfg_read;
    wire [7:0]          cfg_address;
    wire [31:0]         cfg_data;
    wire [`CTL_W-1:0]   framer_ctl;
    wire [43:0]         framer_sum;
    wire [43:0]         framer_diff;
    wire [31:0]         window_ok;
    wire [15:0]         turn_count;
    wire                recording;
    wire                frozen;
    wire                freeze_pending;
    wire                window_cut;
    wire [3:0]          beat_count;

    wire [9:0]          pedestal_sum;
    wire [9:0]          pedestal_diff;
    wire [15:0]         threshold;
    wire [2:0]          orbit_shift;
    wire [31:0]         track_config;
    wire [TAPS*12-1:0]  taps_sum;
    wire [TAPS*12-1:0]  taps_diff;

    htp_framer u_framer (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .turn_marker    (turn_marker),
        .freeze         (freeze),
        .pedestal_sum   (pedestal_sum),
        .pedestal_diff  (pedestal_diff),
        .orbit_shift    (orbit_shift),
        .track_config   (track_config),
        .cfg_write      (cfg_write),
        .cfg_read       (cfg_read),
        .cfg_address    (cfg_address),
        .cfg_data       (cfg_data),
        .o_ctl          (framer_ctl),
        .o_sum          (framer_sum),
        .o_diff         (framer_diff),
        .window_ok      (window_ok),
        .turn_count     (turn_count),
        .recording      (recording),
        .frozen         (frozen),
        .freeze_pending (freeze_pending),
        .window_cut     (window_cut),
        .beat_count     (beat_count)
    );

    // Equalizer
    wire [`CTL_W-1:0]   equalizer_ctl;
    wire [63:0]         equalizer_sum;
    wire [63:0]         equalizer_diff;

    htp_equalizer #(
        .TAPS (TAPS)
    ) u_equalizer (
        .clk        (core_clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .i_ctl      (framer_ctl),
        .i_sum      (framer_sum),
        .i_diff     (framer_diff),
        .taps_sum   (taps_sum),
        .taps_diff  (taps_diff),
        .o_ctl      (equalizer_ctl),
        .o_sum      (equalizer_sum),
        .o_diff     (equalizer_diff)
    );

    // Normalizer
    wire [`CTL_W-1:0]   normalizer_ctl;
    wire [`CTL_W-1:0]   normalizer_ahead_ctl;
    wire [15:0]         slice0;
    wire [15:0]         slice1;

    htp_normalizer u_normalizer (
        .clk        (core_clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .i_ctl      (equalizer_ctl),
        .i_sum      (equalizer_sum),
        .i_diff     (equalizer_diff),
        .threshold  (threshold),
        .o_ctl      (normalizer_ctl),
        .ahead_ctl  (normalizer_ahead_ctl),
        .o_slice0   (slice0),
        .o_slice1   (slice1)
    );

    // Orbit unit
    wire [`CTL_W-1:0]   orbit_ctl;
    wire [31:0]         orbit_word;

    htp_orbit u_orbit (
        .clk        (core_clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .i_ctl      (normalizer_ctl),
        .ahead_ctl  (normalizer_ahead_ctl),
        .i_slice0   (slice0),
        .i_slice1   (slice1),
        .window_ok  (window_ok),
        .o_ctl      (orbit_ctl),
        .o_word     (orbit_word)
    );

    // Turn buffer
    wire                rb_valid;
    wire [1:0]          rb_type;
    wire [31:0]         rb_data;
    wire                rb_ready;
    wire                rb_started;
    wire                rb_active;

    htp_turn_buffer u_turn (
        .clk        (core_clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .i_ctl      (orbit_ctl),
        .i_word     (orbit_word),
        .window_ok  (window_ok),
        .rb_valid   (rb_valid),
        .rb_type    (rb_type),
        .rb_data    (rb_data),
        .rb_ready   (rb_ready),
        .rb_started (rb_started),
        .rb_active  (rb_active)
    );

    // Packet unit and link side
    htp_packet #(
        .TAPS (TAPS)
    ) u_packet (
        .clk            (core_clk),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .cfg_write      (cfg_write),
        .cfg_read       (cfg_read),
        .cfg_address    (cfg_address),
        .cfg_data       (cfg_data),
        .turn_count     (turn_count),
        .recording      (recording),
        .frozen         (frozen),
        .freeze_pending (freeze_pending),
        .pedestal_sum   (pedestal_sum),
        .pedestal_diff  (pedestal_diff),
        .threshold      (threshold),
        .orbit_shift    (orbit_shift),
        .track_config   (track_config),
        .taps_sum       (taps_sum),
        .taps_diff      (taps_diff),
        .i_ctl          (orbit_ctl),
        .i_word         (orbit_word),
        .window_ok      (window_ok),
        .rb_valid       (rb_valid),
        .rb_type        (rb_type),
        .rb_data        (rb_data),
        .rb_ready       (rb_ready),
        .rb_started     (rb_started),
        .rb_active      (rb_active),
        .link_clk       (link_clk),
        .link_rst_n     (link_rst_n),
        .out_valid      (out_valid),
        .out_data       (out_data)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

endmodule
