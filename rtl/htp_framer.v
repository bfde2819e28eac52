// Input framer: registers each beat, delimits windows and decodes configuration
// beats. The first stage tracks the window, turn and recording state and hands
// configuration writes to the packet unit; the second stage subtracts the
// pedestals and snapshots the window header, one cycle after the settings
// registers have taken any write, so a window that starts right after a
// configuration beat already sees the new values.
`include "htp_config.vh"

module htp_framer (
    input                 clk,
    input                 rst_n,
    input                 core_reset,
    input                 scan_en,

    input                 in_valid,
    input  [95:0]         in_data,
    input                 turn_marker,
    input                 freeze,

    input  [9:0]          pedestal_sum,
    input  [9:0]          pedestal_diff,
    input  [2:0]          orbit_shift,
    input  [31:0]         track_config,

    output reg            cfg_write,
    output reg            cfg_read,
    output [7:0]          cfg_address,
    output [31:0]         cfg_data,

    output [`CTL_W-1:0]   o_ctl,
    output reg [43:0]     o_sum,
    output reg [43:0]     o_diff,
    output reg [31:0]     window_ok,

    output reg [15:0]     turn_count,
    output reg            recording,
    output reg            frozen,
    output reg            freeze_pending,

    output reg            window_cut,
    output reg [3:0]      beat_count
);

    // Input register
    reg        in_valid_q;
    reg        turn_marker_q;
    reg        freeze_q;
    reg [95:0] in_data_q;

    // The port rst_n gates the capture, so a beat at the first edge with
    // rst_n high is taken while core_reset is still being released.
    always @(posedge clk) begin
        in_valid_q <= in_valid & rst_n;
        turn_marker_q <= turn_marker & rst_n;
        freeze_q <= freeze & rst_n;
        in_data_q <= in_data;
    end

    // Beat decode
    wire config_beat = in_valid_q & in_data_q[88];
    wire start_beat = in_valid_q & ~in_data_q[88] & in_data_q[80];
    wire data_beat = in_valid_q & ~in_data_q[88] & ~in_data_q[80];

    reg        in_window;
    reg  [4:0] window_id;
    reg  [5:0] sequence_count;
    reg        first_pending;

    wire continue_beat = data_beat & in_window;
    wire last_beat = continue_beat & (beat_count == 4'd15);
    wire window_beat = start_beat | continue_beat;
    wire cut = in_window & ~continue_beat;

    // Configuration decode
    wire       config_write = config_beat & ~in_data_q[40];
    wire       config_read = config_beat & in_data_q[40];
    wire       control_write = config_write & (in_data_q[39:32] == 8'h00);
    wire       arm = control_write & in_data_q[0];
    wire       orbit_clear = control_write & in_data_q[1];
    wire       readback_write = config_write & (in_data_q[39:32] == 8'h05);

    // Turn in which this cycle's beat falls
    wire [15:0] turn_next = turn_count + 16'd1;
    wire [15:0] turn_now = turn_marker_q ? turn_next : turn_count;
    wire        first_now = turn_marker_q | first_pending;

    // Recording state after this cycle's marker and arm
    wire freeze_now = recording & turn_marker_q & freeze_pending;
    wire recording_now = arm | (recording & ~freeze_now);

    // Window delimiting
    always @(posedge clk) begin
        if (core_reset) begin
            in_window <= 1'b0;
            beat_count <= 4'd0;
            window_id <= 5'd0;
            sequence_count <= 6'd0;
        end else if (start_beat) begin
            in_window <= 1'b1;
            beat_count <= 4'd1;
            window_id <= sequence_count[4:0];
            sequence_count <= sequence_count + 6'd1;
        end else if (continue_beat) begin
            in_window <= ~last_beat;
            beat_count <= beat_count + 4'd1;
        end else begin
            in_window <= 1'b0;
            beat_count <= 4'd0;
        end
    end

    // Window verdicts
    always @(posedge clk) begin
        if (core_reset) begin
            window_ok <= 32'd0;
        end else begin
            if (start_beat) begin
                window_ok[sequence_count[4:0]] <= 1'b0;
            end
            if (last_beat) begin
                window_ok[window_id] <= 1'b1;
            end
        end
    end

    // Turn counter and first window of turn
    always @(posedge clk) begin
        if (core_reset) begin
            turn_count <= 16'd0;
            first_pending <= 1'b1;
        end else begin
            turn_count <= turn_now;
            first_pending <= first_now & ~start_beat;
        end
    end

    // Recording state
    always @(posedge clk) begin
        if (core_reset) begin
            recording <= 1'b0;
            frozen <= 1'b0;
            freeze_pending <= 1'b0;
        end else if (arm) begin
            recording <= 1'b1;
            frozen <= 1'b0;
            freeze_pending <= 1'b0;
        end else if (freeze_now) begin
            recording <= 1'b0;
            frozen <= 1'b1;
            freeze_pending <= 1'b0;
        end else if (recording & freeze_q) begin
            freeze_pending <= 1'b1;
        end
    end

    // First stage flags
    reg s1_valid;
    reg s1_first;
    reg s1_turn_begin;
    reg s1_arm;
    reg s1_orbit_clear;
    reg s1_readback;

    always @(posedge clk) begin
        if (core_reset) begin
            s1_valid <= 1'b0;
            s1_first <= 1'b0;
            s1_turn_begin <= 1'b0;
            s1_arm <= 1'b0;
            s1_orbit_clear <= 1'b0;
            s1_readback <= 1'b0;
            cfg_write <= 1'b0;
            cfg_read <= 1'b0;
            window_cut <= 1'b0;
        end else begin
            s1_valid <= window_beat;
            s1_first <= start_beat;
            s1_turn_begin <= turn_marker_q;
            s1_arm <= arm;
            s1_orbit_clear <= orbit_clear;
            s1_readback <= readback_write;
            cfg_write <= config_write;
            cfg_read <= config_read;
            window_cut <= cut;
        end
    end

    // First stage fields, qualified by the flags above
    reg [3:0]  s1_index;
    reg [4:0]  s1_id;
    reg [5:0]  s1_mark_turn;
    reg        s1_mark_record;
    reg [6:0]  s1_slot;
    reg [6:0]  s1_reserved;
    reg        s1_first_of_turn;
    reg [5:0]  s1_turn;
    reg        s1_recording;
    reg [5:0]  s1_sequence;
    reg [39:0] s1_sum_raw;
    reg [39:0] s1_diff_raw;

    always @(posedge clk) begin
        s1_index <= start_beat ? 4'd0 : beat_count;
        s1_id <= start_beat ? sequence_count[4:0] : window_id;
        s1_mark_turn <= turn_next[5:0];
        s1_mark_record <= recording_now;
        s1_slot <= in_data_q[87:81];
        s1_reserved <= in_data_q[95:89];
        s1_first_of_turn <= first_now;
        s1_turn <= turn_now[5:0];
        s1_recording <= recording_now;
        s1_sequence <= sequence_count;
        s1_sum_raw <= in_data_q[39:0];
        s1_diff_raw <= in_data_q[79:40];
    end

    // A configuration beat carries its address and data in the sum field
    assign cfg_address = s1_sum_raw[39:32];
    assign cfg_data = s1_sum_raw[31:0];

    // Track match, lowest index wins
    wire [3:0] track_match;

    genvar track;
    generate
        for (track = 0; track < 4; track = track + 1) begin : match
            assign track_match[track] = track_config[8 * track + 7] & (track_config[8 * track +: 7] == s1_slot);
        end
    endgenerate

    wire [1:0] track_index = track_match[0] ? 2'd0 :
                             track_match[1] ? 2'd1 :
                             track_match[2] ? 2'd2 :
                             track_match[3] ? 2'd3 : 2'd0;
    wire       recorded = s1_recording & (|track_match);

    wire [`HDR_W-1:0] window_header = {s1_sequence, orbit_shift, track_index, recorded, s1_turn, s1_first_of_turn, s1_reserved, s1_slot};
    wire [`HDR_W-1:0] readback_request = {8'd0, s1_sum_raw[24:0]};

    // Header snapshot, loaded on a window's first beat or a readback marker
    wire              header_load = (s1_valid & s1_first) | s1_readback;
    wire              header_clk;
    reg [`HDR_W-1:0]  header;

    htp_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (header_load),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
    );

    always @(posedge header_clk) begin
        header <= s1_readback ? readback_request : window_header;
    end

    // Second stage flags
    reg o_valid;
    reg o_first;
    reg o_turn_begin;
    reg o_arm;
    reg o_orbit_clear;
    reg o_readback;

    always @(posedge clk) begin
        if (core_reset) begin
            o_valid <= 1'b0;
            o_first <= 1'b0;
            o_turn_begin <= 1'b0;
            o_arm <= 1'b0;
            o_orbit_clear <= 1'b0;
            o_readback <= 1'b0;
        end else begin
            o_valid <= s1_valid;
            o_first <= s1_first;
            o_turn_begin <= s1_turn_begin;
            o_arm <= s1_arm;
            o_orbit_clear <= s1_orbit_clear;
            o_readback <= s1_readback;
        end
    end

    // Second stage fields
    reg [3:0] o_index;
    reg [4:0] o_id;
    reg [5:0] o_mark_turn;
    reg       o_mark_record;

    always @(posedge clk) begin
        o_index <= s1_index;
        o_id <= s1_id;
        o_mark_turn <= s1_mark_turn;
        o_mark_record <= s1_mark_record;
    end

    // Pedestal subtraction
    integer sample;

    always @(posedge clk) begin
        for (sample = 0; sample < 4; sample = sample + 1) begin
            o_sum[11 * sample +: 11] <= {1'b0, s1_sum_raw[10 * sample +: 10]} - {1'b0, pedestal_sum};
            o_diff[11 * sample +: 11] <= {1'b0, s1_diff_raw[10 * sample +: 10]} - {1'b0, pedestal_diff};
        end
    end

    assign o_ctl = {header, o_mark_record, o_mark_turn, o_readback, o_orbit_clear, o_arm, o_turn_begin, o_id, o_index, o_first, o_valid};

endmodule
