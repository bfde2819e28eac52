// Packet unit: holds the settings registers, answers register reads and frames
// the output words into two-word FIFO entries towards the link clock. A window
// is written as (header, D0), (D1, D2) ... (D13, D14), (D15, x); readback words
// take the free second half of the last entry, or a cycle without a window word
// while at most two entries are occupied. While the link domain is in reset the
// core side drops and counts every word, then resumes at the next window header.
`include "htp_config.vh"

module htp_packet #(
    parameter TAPS = `HTP_TAPS
) (
    input                   clk,
    input                   core_reset,
    input                   scan_en,
    input                   test_mode,

    input                   cfg_write,
    input                   cfg_read,
    input  [7:0]            cfg_address,
    input  [31:0]           cfg_data,

    input  [15:0]           turn_count,
    input                   recording,
    input                   frozen,
    input                   freeze_pending,

    output [9:0]            pedestal_sum,
    output [9:0]            pedestal_diff,
    output [15:0]           threshold,
    output [2:0]            orbit_shift,
    output [31:0]           track_config,
    output [TAPS*12-1:0]    taps_sum,
    output [TAPS*12-1:0]    taps_diff,

    input  [`CTL_W-1:0]     i_ctl,
    input  [31:0]           i_word,
    input  [31:0]           window_ok,

    input                   rb_valid,
    input  [1:0]            rb_type,
    input  [31:0]           rb_data,
    output                  rb_ready,
    input                   rb_started,
    input                   rb_active,

    input                   link_clk,
    input                   link_rst_n,
    output reg              out_valid,
    output reg [33:0]       out_data
);

    // Settings registers, on one gated clock
    wire settings_clk;

    htp_clock_gate u_settings_gate (
        .clk       (clk),
        .enable    (cfg_write | core_reset),
        .scan_en   (scan_en),
        .gated_clk (settings_clk)
    );

    reg [9:0]  pedestal_sum_value;
    reg [9:0]  pedestal_diff_value;
    reg [15:0] threshold_value;
    reg [2:0]  orbit_shift_value;
    reg [31:0] track_value;
    reg [24:0] readback_value;
    reg [11:0] tap_sum [0:TAPS-1];
    reg [11:0] tap_diff [0:TAPS-1];

    integer tap;

    always @(posedge settings_clk) begin
        if (core_reset) begin
            pedestal_sum_value <= 10'h200;
            pedestal_diff_value <= 10'h200;
            threshold_value <= 16'h0040;
            orbit_shift_value <= 3'd3;
            track_value <= 32'd0;
            readback_value <= 25'd0;
            for (tap = 0; tap < TAPS; tap = tap + 1) begin
                tap_sum[tap] <= (tap == 0) ? 12'h400 : 12'h000;
                tap_diff[tap] <= (tap == 0) ? 12'h400 : 12'h000;
            end
        end else begin
            if (cfg_address == 8'h01) begin
                pedestal_sum_value <= cfg_data[9:0];
                pedestal_diff_value <= cfg_data[25:16];
            end
            if (cfg_address == 8'h02) begin
                threshold_value <= cfg_data[15:0];
            end
            if (cfg_address == 8'h03) begin
                orbit_shift_value <= cfg_data[2:0];
            end
            if (cfg_address == 8'h04) begin
                track_value <= cfg_data;
            end
            if (cfg_address == 8'h05) begin
                readback_value <= cfg_data[24:0];
            end
            for (tap = 0; tap < TAPS; tap = tap + 1) begin
                if ((cfg_address[7:4] == 4'h1) && (cfg_address[3:0] == tap[3:0])) begin
                    tap_sum[tap] <= cfg_data[11:0];
                end
                if ((cfg_address[7:4] == 4'h2) && (cfg_address[3:0] == tap[3:0])) begin
                    tap_diff[tap] <= cfg_data[11:0];
                end
            end
        end
    end

    assign pedestal_sum = pedestal_sum_value;
    assign pedestal_diff = pedestal_diff_value;
    assign threshold = threshold_value;
    assign orbit_shift = orbit_shift_value;
    assign track_config = track_value;

    genvar tap_index;
    generate
        for (tap_index = 0; tap_index < TAPS; tap_index = tap_index + 1) begin : taps
            assign taps_sum[12 * tap_index +: 12] = tap_sum[tap_index];
            assign taps_diff[12 * tap_index +: 12] = tap_diff[tap_index];
        end
    endgenerate

    // Dropped word counter
    reg [15:0] dropped;

    // Register read
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (cfg_address)
            8'h01: read_value = {6'd0, pedestal_diff_value, 6'd0, pedestal_sum_value};
            8'h02: read_value = {16'd0, threshold_value};
            8'h03: read_value = {29'd0, orbit_shift_value};
            8'h04: read_value = track_value;
            8'h05: read_value = {7'd0, readback_value};
            8'h06: read_value = {13'd0, freeze_pending, frozen, recording, dropped};
            8'h07: read_value = {16'd0, turn_count};
            8'h08: read_value = 32'h4854_5041;
            default: read_value = 32'd0;
        endcase
        for (tap = 0; tap < TAPS; tap = tap + 1) begin
            if ((cfg_address[7:4] == 4'h1) && (cfg_address[3:0] == tap[3:0])) begin
                read_value = {20'd0, tap_sum[tap]};
            end
            if ((cfg_address[7:4] == 4'h2) && (cfg_address[3:0] == tap[3:0])) begin
                read_value = {20'd0, tap_diff[tap]};
            end
        end
    end

    // READBACK writes whose marker has not reached the turn buffer
    reg  [5:0] readback_pending;
    wire       readback_write = cfg_write & (cfg_address == 8'h05);

    always @(posedge clk) begin
        if (core_reset) begin
            readback_pending <= 6'd0;
        end else if (readback_write & ~rb_started) begin
            readback_pending <= readback_pending + 6'd1;
        end else if (rb_started & ~readback_write) begin
            readback_pending <= readback_pending - 6'd1;
        end
    end

    // The marker trails the write by the pipeline latency, under 32 cycles, and
    // at most one write is decoded per cycle, so six bits cannot overflow.
    always @(posedge clk) begin
        if (!core_reset) begin
            assert (!(readback_write && !rb_started && readback_pending == 6'd63))
            else $error("htp_packet: READBACK write count overflow");
            assert (!(rb_started && !readback_write && readback_pending == 6'd0))
            else $error("htp_packet: readback marker without a READBACK write");
        end
    end

    // Read words and stream words are both type 2, so the host can only tell
    // them apart by order. A read is therefore refused while a stream is
    // pending or running, and counted as a dropped word.
    wire stream_busy = (readback_pending != 6'd0) | rb_active;

    // Register read queue, four entries
    reg [31:0] queue [0:3];
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [2:0]  queue_count;

    wire queue_full = queue_count[2];
    wire queue_ready = (queue_count != 3'd0);
    wire queue_push = cfg_read & ~queue_full & ~stream_busy;
    wire queue_lost = cfg_read & (queue_full | stream_busy);
    wire queue_pop;

    always @(posedge clk) begin
        if (queue_push) begin
            queue[queue_tail] <= read_value;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            if (queue_push & ~queue_pop) begin
                queue_count <= queue_count + 3'd1;
            end else if (queue_pop & ~queue_push) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    // Beat register: window verdict looked up once per beat
    reg        beat_ok;
    reg        beat_first;
    reg [3:0]  beat_index;
    reg [31:0] beat_word;
    reg [31:0] header_word;

    always @(posedge clk) begin
        if (core_reset) begin
            beat_ok <= 1'b0;
        end else begin
            beat_ok <= i_ctl[`CTL_VALID] & window_ok[i_ctl[`CTL_ID]];
        end
    end

    wire [`HDR_W-1:0] header = i_ctl[`CTL_HDR];

    always @(posedge clk) begin
        beat_first <= i_ctl[`CTL_FIRST];
        beat_index <= i_ctl[`CTL_INDEX];
        beat_word <= i_word;
        header_word <= {header[30:27], 1'b0, header[26:0]};
    end

    // Link reset seen from the core side
    wire link_reset_n;
    wire link_down;

    htp_sync u_link_down_sync (
        .clk (clk),
        .d   (~link_reset_n),
        .q   (link_down)
    );

    // After the link comes back, words of a window whose header was dropped
    // are dropped too.
    reg  resync;
    wire header_beat = beat_ok & beat_first;
    wire drop_window = link_down | (resync & ~header_beat);

    always @(posedge clk) begin
        if (core_reset) begin
            resync <= 1'b0;
        end else if (link_down) begin
            resync <= 1'b1;
        end else if (header_beat) begin
            resync <= 1'b0;
        end
    end

    // Window word slots
    wire       keep_beat = beat_ok & ~drop_window;
    wire       last_index = (beat_index == 4'd15);
    wire       hold_beat = beat_index[0] & ~last_index;
    wire [4:0] write_count;
    wire       free_cycle = ~beat_ok & (write_count <= 5'd2);

    // Odd data word waits for its partner
    reg [31:0] held_word;
    reg        held_kept;

    always @(posedge clk) begin
        if (beat_ok & hold_beat) begin
            held_word <= beat_word;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            held_kept <= 1'b0;
        end else begin
            held_kept <= keep_beat & hold_beat;
        end
    end

    // Readback word: register reads ahead of the record stream
    wire        readback_ready = queue_ready | rb_valid;
    wire        readback_slot = link_down | free_cycle | (keep_beat & last_index);
    wire        readback_take = readback_ready & readback_slot;
    wire [33:0] readback_word = queue_ready ? {`TYPE_READBACK, queue[queue_head]} : {rb_type, rb_data};

    assign queue_pop = readback_take & queue_ready;
    assign rb_ready = readback_slot & ~queue_ready;

    // Entry assembly
    reg        fifo_write;
    reg [68:0] fifo_data;

    always @(*) begin
        fifo_write = 1'b0;
        fifo_data = {1'b0, readback_word, readback_word};
        if (keep_beat) begin
            if (beat_index == 4'd0) begin
                fifo_write = 1'b1;
                fifo_data = {1'b1, `TYPE_DATA, beat_word, `TYPE_HEADER, header_word};
            end else if (last_index) begin
                fifo_write = 1'b1;
                fifo_data = {readback_take, readback_word, `TYPE_DATA, beat_word};
            end else if (!beat_index[0]) begin
                fifo_write = 1'b1;
                fifo_data = {1'b1, `TYPE_DATA, beat_word, `TYPE_DATA, held_word};
            end
        end else if (!link_down) begin
            fifo_write = free_cycle & readback_take;
        end
    end

    // Dropped words in this cycle
    reg [2:0] drop_count;

    always @(*) begin
        drop_count = 3'd0;
        if (beat_ok & drop_window) begin
            if (beat_index == 4'd0) begin
                drop_count = 3'd2;
            end else if (!beat_index[0] && !last_index) begin
                drop_count = {2'd0, held_kept} + 3'd1;
            end else begin
                drop_count = 3'd1;
            end
        end
        if (link_down & readback_take) begin
            drop_count = drop_count + 3'd1;
        end
        if (queue_lost) begin
            drop_count = drop_count + 3'd1;
        end
    end

    // STATUS.dropped saturates; a clear keeps the words dropped in its own cycle
    wire        clear_dropped = cfg_write & (cfg_address == 8'h00) & cfg_data[2];
    wire [16:0] dropped_sum = {1'b0, dropped} + {14'd0, drop_count};

    always @(posedge clk) begin
        if (core_reset) begin
            dropped <= 16'd0;
        end else if (clear_dropped) begin
            dropped <= {13'd0, drop_count};
        end else if (dropped_sum[16]) begin
            dropped <= 16'hFFFF;
        end else begin
            dropped <= dropped_sum[15:0];
        end
    end

    // Link domain reset and the core reset seen there
    wire link_flush;

    htp_reset_sync u_link_reset_sync (
        .clk          (link_clk),
        .reset_n      (link_rst_n),
        .test_mode    (test_mode),
        .reset_sync_n (link_reset_n)
    );

    htp_sync u_core_reset_sync (
        .clk (link_clk),
        .d   (core_reset),
        .q   (link_flush)
    );

    // Clock crossing
    wire        fifo_empty;
    wire        fifo_read;
    wire [68:0] fifo_read_data;

    htp_async_fifo #(
        .WIDTH (69)
    ) u_fifo (
        .write_clk    (clk),
        .write_flush  (core_reset | link_down),
        .scan_en      (scan_en),
        .write        (fifo_write),
        .write_data   (fifo_data),
        .write_count  (write_count),
        .read_clk     (link_clk),
        .read_reset_n (link_reset_n),
        .read_flush   (link_flush),
        .read         (fifo_read),
        .read_empty   (fifo_empty),
        .read_data    (fifo_read_data)
    );

    // Unpack: word 0, then word 1 when present
    reg        second_pending;
    reg [33:0] second_word;

    assign fifo_read = ~link_flush & ~second_pending & ~fifo_empty;

    always @(posedge link_clk) begin
        if (fifo_read) begin
            second_word <= fifo_read_data[67:34];
        end
    end

    always @(posedge link_clk or negedge link_reset_n) begin
        if (!link_reset_n) begin
            second_pending <= 1'b0;
            out_valid <= 1'b0;
            out_data <= 34'd0;
        end else if (link_flush) begin
            second_pending <= 1'b0;
            out_valid <= 1'b0;
            out_data <= 34'd0;
        end else if (second_pending) begin
            second_pending <= 1'b0;
            out_valid <= 1'b1;
            out_data <= second_word;
        end else if (fifo_read) begin
            second_pending <= fifo_read_data[68];
            out_valid <= 1'b1;
            out_data <= fifo_read_data[33:0];
        end else begin
            out_valid <= 1'b0;
        end
    end

endmodule
