`include "htp_config.vh"

// Turn buffer: records the output words of tracked windows, 64 turns of four tracks,
// and plays them back as a readback stream. Record (track, turn) sits in macro
// {track, turn[0]} at addresses {turn[5:1], w}, written on port 0 one cycle after the
// word arrives. The stream reads port 1 ahead of the packet unit through a four-word
// queue. It waits only at the first word it reads of each record, while that record is
// busy; later words of a busy or invalid record become status words and are not read,
// which keeps port 1 off the address that port 0 is writing.
module htp_turn_buffer (
    input               clk,
    input               core_reset,
    input               scan_en,
    input  [`CTL_W-1:0] i_ctl,
    input  [31:0]       i_word,
    input  [31:0]       window_ok,
    output              rb_valid,
    output [1:0]        rb_type,
    output [31:0]       rb_data,
    input               rb_ready,
    output              rb_started,
    output              rb_active
);

    localparam DEPTH = 4;

    wire [`HDR_W-1:0] header = i_ctl[`CTL_HDR];
    wire              arm = i_ctl[`CTL_ARM];
    wire              turn_begin = i_ctl[`CTL_TURN_BEGIN];
    wire              readback_start = i_ctl[`CTL_READBACK];

    // Write stage, one cycle after the word arrives
    reg        write_enable;
    reg [1:0]  write_track;
    reg [5:0]  write_turn;
    reg [3:0]  write_index;
    reg [31:0] write_data;

    // The busy test has its own copy of the write stage's record, away from the macros' loads
    wire       record_write = i_ctl[`CTL_VALID] && header[`HDR_RECORDED] && window_ok[i_ctl[`CTL_ID]];
    reg        busy_write_enable;
    reg  [7:0] busy_write_record;

    always @(posedge clk) begin
        if (core_reset) begin
            write_enable <= 1'b0;
            busy_write_enable <= 1'b0;
        end
        else begin
            write_enable <= record_write;
            busy_write_enable <= record_write;
        end
    end

    always @(posedge clk) begin
        busy_write_record <= {header[`HDR_TRACK], header[`HDR_TURN]};
    end

    always @(posedge clk) begin
        write_track <= header[`HDR_TRACK];
        write_turn <= header[`HDR_TURN];
        write_index <= i_ctl[`CTL_INDEX];
        write_data <= i_word;
    end

    wire [2:0] write_macro = {write_track, write_turn[0]};
    wire [8:0] write_address = {write_turn[5:1], write_index};
    wire [7:0] write_select;

    assign write_select[0] = write_enable && write_macro == 3'd0;
    assign write_select[1] = write_enable && write_macro == 3'd1;
    assign write_select[2] = write_enable && write_macro == 3'd2;
    assign write_select[3] = write_enable && write_macro == 3'd3;
    assign write_select[4] = write_enable && write_macro == 3'd4;
    assign write_select[5] = write_enable && write_macro == 3'd5;
    assign write_select[6] = write_enable && write_macro == 3'd6;
    assign write_select[7] = write_enable && write_macro == 3'd7;

    // Current turn, as of the latest turn_begin marker. An arm makes the turn in
    // progress a recorded one, since windows starting after it are recorded.
    reg [5:0] current_turn;
    reg       current_recorded;

    always @(posedge clk) begin
        if (core_reset) begin
            current_turn <= 6'd0;
        end
        else if (turn_begin) begin
            current_turn <= i_ctl[`CTL_MARK_TURN];
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            current_recorded <= 1'b0;
        end
        else if (arm) begin
            current_recorded <= 1'b1;
        end
        else if (turn_begin) begin
            current_recorded <= i_ctl[`CTL_MARK_RECORD];
        end
    end

    // Record valid bits, bit {track, turn}. A marker comes later in order than the write
    // stage's word, so its clear wins.
    reg  [255:0] record_valid;
    wire         clear_turn = turn_begin && i_ctl[`CTL_MARK_RECORD];
    wire [63:0]  turn_clear = clear_turn ? (64'd1 << i_ctl[`CTL_MARK_TURN]) : 64'd0;
    wire         record_done = write_enable && write_index == 4'd15;
    wire [255:0] record_set = record_done ? (256'd1 << {write_track, write_turn}) : 256'd0;

    always @(posedge clk) begin
        if (core_reset || arm) begin
            record_valid <= 256'd0;
        end
        else begin
            record_valid <= (record_valid | record_set) & ~{4{turn_clear}};
        end
    end

    // Stream position. The increment loops run on their own successor registers
    // (word_next, record_next), so the widely used copies of the position only load
    // finished values: stream_index for the read port, stream_record for the busy test
    // and lookup_record for the valid bits.
    reg  [11:0] stream_index;
    reg  [3:0]  word_next;
    reg  [7:0]  record_next;
    reg  [7:0]  stream_record;
    reg  [7:0]  lookup_record;
    reg         word_last;
    reg  [12:0] stream_remaining;
    reg         stream_more;
    wire [11:0] start_index = header[`HDR_RB_START];
    wire [12:0] start_count = header[`HDR_RB_COUNT];
    wire [2:0]  issue_macro = {stream_index[11:10], stream_index[4]};
    wire [8:0]  read_address = {stream_index[9:5], stream_index[3:0]};

    // Busy: the current turn while it is recorded, and the record in the write stage.
    // Every window writes its 16 words in consecutive cycles, so the write stage covers
    // the whole span from word 0 to word 15.
    wire busy_turn = current_recorded && stream_record[5:0] == current_turn;
    wire busy_write = busy_write_enable && busy_write_record == stream_record;
    wire busy = busy_turn || busy_write;

    // First word of a record, or of a stream that starts inside one
    reg  record_first;

    // Queue room counts the two reads still in flight
    reg        first_valid;
    reg        second_valid;
    reg  [2:0] queue_count;
    reg  [2:0] queue_claimed;
    wire       pop = rb_valid && rb_ready;
    wire       issue = stream_more && !(record_first && busy) && queue_claimed < DEPTH;
    wire       advance = issue && word_last;

    // rb_ready comes late from the packet unit, so the pop only selects between two counts
    wire [2:0] claimed_issued = queue_claimed + {2'd0, issue};
    wire [2:0] claimed_popped = claimed_issued - 3'd1;

    always @(posedge clk) begin
        if (core_reset || readback_start) begin
            queue_claimed <= 3'd0;
        end
        else begin
            queue_claimed <= pop ? claimed_popped : claimed_issued;
        end
    end

    // Status word: the record is invalid, or busy past its first word. Once the stream
    // has passed a record's first word, any cycle in which that record is invalid or busy
    // makes the rest of it status words, also while the stream is stalled, because the
    // record can only turn valid again with a later window's data.
    reg  status_held;
    wire issue_status = !record_valid[lookup_record] || busy || (!record_first && status_held);

    always @(posedge clk) begin
        status_held <= issue_status;
    end

    // Words left. The count takes each issue one cycle late, from first_valid, to keep it
    // off the issue net; stream_more is exact.
    wire remaining_one = first_valid ? stream_remaining == 13'd2 : stream_remaining == 13'd1;

    always @(posedge clk) begin
        if (core_reset) begin
            stream_remaining <= 13'd0;
        end
        else if (readback_start) begin
            stream_remaining <= start_count;
        end
        else begin
            stream_remaining <= stream_remaining - {12'd0, first_valid};
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            stream_more <= 1'b0;
        end
        else if (readback_start) begin
            stream_more <= start_count != 13'd0;
        end
        else if (issue) begin
            stream_more <= !remaining_one;
        end
    end

    // Word within the record
    always @(posedge clk) begin
        if (core_reset) begin
            record_first <= 1'b0;
        end
        else if (readback_start) begin
            record_first <= 1'b1;
        end
        else if (issue) begin
            record_first <= word_next == 4'd0;
        end
    end

    always @(posedge clk) begin
        if (readback_start) begin
            stream_index[3:0] <= start_index[3:0];
            word_next <= start_index[3:0] + 4'd1;
            word_last <= start_index[3:0] == 4'd15;
        end
        else if (issue) begin
            stream_index[3:0] <= word_next;
            word_next <= word_next + 4'd1;
            word_last <= word_next == 4'd15;
        end
    end

    // Record, {track, turn}
    always @(posedge clk) begin
        if (readback_start) begin
            stream_index[11:4] <= start_index[11:4];
            record_next <= start_index[11:4] + 8'd1;
            stream_record <= start_index[11:4];
            lookup_record <= start_index[11:4];
        end
        else if (advance) begin
            stream_index[11:4] <= record_next;
            record_next <= record_next + 8'd1;
            stream_record <= record_next;
            lookup_record <= record_next;
        end
    end

    // Read port. A busy record is never read; a word of an invalid record is read too
    // and then replaced.
    wire       read = issue && !busy;
    wire [7:0] read_select;

    assign read_select[0] = read && issue_macro == 3'd0;
    assign read_select[1] = read && issue_macro == 3'd1;
    assign read_select[2] = read && issue_macro == 3'd2;
    assign read_select[3] = read && issue_macro == 3'd3;
    assign read_select[4] = read && issue_macro == 3'd4;
    assign read_select[5] = read && issue_macro == 3'd5;
    assign read_select[6] = read && issue_macro == 3'd6;
    assign read_select[7] = read && issue_macro == 3'd7;

    // Record memories
    wire [31:0] stored0;
    wire [31:0] stored1;
    wire [31:0] stored2;
    wire [31:0] stored3;
    wire [31:0] stored4;
    wire [31:0] stored5;
    wire [31:0] stored6;
    wire [31:0] stored7;

    htp_sram_512x32 u_ram0 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_select  (write_select[0]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_select   (read_select[0]),
        .read_address  (read_address),
        .read_data     (stored0),
        .scan_en       (scan_en)
    );

    htp_sram_512x32 u_ram1 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_select  (write_select[1]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_select   (read_select[1]),
        .read_address  (read_address),
        .read_data     (stored1),
        .scan_en       (scan_en)
    );

    htp_sram_512x32 u_ram2 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_select  (write_select[2]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_select   (read_select[2]),
        .read_address  (read_address),
        .read_data     (stored2),
        .scan_en       (scan_en)
    );

    htp_sram_512x32 u_ram3 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_select  (write_select[3]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_select   (read_select[3]),
        .read_address  (read_address),
        .read_data     (stored3),
        .scan_en       (scan_en)
    );

    htp_sram_512x32 u_ram4 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_select  (write_select[4]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_select   (read_select[4]),
        .read_address  (read_address),
        .read_data     (stored4),
        .scan_en       (scan_en)
    );

    htp_sram_512x32 u_ram5 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_select  (write_select[5]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_select   (read_select[5]),
        .read_address  (read_address),
        .read_data     (stored5),
        .scan_en       (scan_en)
    );

    htp_sram_512x32 u_ram6 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_select  (write_select[6]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_select   (read_select[6]),
        .read_address  (read_address),
        .read_data     (stored6),
        .scan_en       (scan_en)
    );

    htp_sram_512x32 u_ram7 (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_select  (write_select[7]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_select   (read_select[7]),
        .read_address  (read_address),
        .read_data     (stored7),
        .scan_en       (scan_en)
    );

    // Read pipeline: the macro reads in the first cycle, the capture flop holds the
    // word in the second. A new stream drops both.
    reg        first_status;
    reg [2:0]  first_macro;
    reg [11:0] first_index;
    reg        second_status;
    reg [2:0]  second_macro;
    reg [11:0] second_index;

    always @(posedge clk) begin
        if (core_reset || readback_start) begin
            first_valid <= 1'b0;
            second_valid <= 1'b0;
        end
        else begin
            first_valid <= issue;
            second_valid <= first_valid;
        end
    end

    always @(posedge clk) begin
        first_status <= issue_status;
        first_macro <= issue_macro;
        first_index <= stream_index;
        second_status <= first_status;
        second_macro <= first_macro;
        second_index <= first_index;
    end

    // Stream word: stored word or status word
    reg  [31:0] stored_word;
    wire [32:0] stream_word = second_status ? {1'b1, 4'hE, 16'h0000, second_index} : {1'b0, stored_word};

    always @(*) begin
        case (second_macro)
            3'd0: stored_word = stored0;
            3'd1: stored_word = stored1;
            3'd2: stored_word = stored2;
            3'd3: stored_word = stored3;
            3'd4: stored_word = stored4;
            3'd5: stored_word = stored5;
            3'd6: stored_word = stored6;
            default: stored_word = stored7;
        endcase
    end

    // Output queue, one clock gate per entry. The pop only selects, as in the claimed count.
    reg  [1:0] write_pointer;
    reg  [1:0] read_pointer;
    wire       push = second_valid;
    wire [1:0] read_pointer_popped = read_pointer + 2'd1;
    wire [2:0] count_pushed = queue_count + {2'd0, push};
    wire [2:0] count_popped = count_pushed - 3'd1;

    always @(posedge clk) begin
        if (core_reset || readback_start) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            queue_count <= 3'd0;
        end
        else begin
            write_pointer <= write_pointer + {1'b0, push};
            read_pointer <= pop ? read_pointer_popped : read_pointer;
            queue_count <= pop ? count_popped : count_pushed;
        end
    end

    wire       entry_clock0;
    wire       entry_clock1;
    wire       entry_clock2;
    wire       entry_clock3;
    reg [32:0] entry0;
    reg [32:0] entry1;
    reg [32:0] entry2;
    reg [32:0] entry3;

    htp_clock_gate u_gate0 (
        .clk       (clk),
        .enable    (push && write_pointer == 2'd0),
        .scan_en   (scan_en),
        .gated_clk (entry_clock0)
    );

    htp_clock_gate u_gate1 (
        .clk       (clk),
        .enable    (push && write_pointer == 2'd1),
        .scan_en   (scan_en),
        .gated_clk (entry_clock1)
    );

    htp_clock_gate u_gate2 (
        .clk       (clk),
        .enable    (push && write_pointer == 2'd2),
        .scan_en   (scan_en),
        .gated_clk (entry_clock2)
    );

    htp_clock_gate u_gate3 (
        .clk       (clk),
        .enable    (push && write_pointer == 2'd3),
        .scan_en   (scan_en),
        .gated_clk (entry_clock3)
    );

    always @(posedge entry_clock0) begin
        entry0 <= stream_word;
    end

    always @(posedge entry_clock1) begin
        entry1 <= stream_word;
    end

    always @(posedge entry_clock2) begin
        entry2 <= stream_word;
    end

    always @(posedge entry_clock3) begin
        entry3 <= stream_word;
    end

    // Queue head
    reg [32:0] head;

    always @(*) begin
        case (read_pointer)
            2'd0: head = entry0;
            2'd1: head = entry1;
            2'd2: head = entry2;
            default: head = entry3;
        endcase
    end

    assign rb_valid = queue_count != 3'd0;
    assign rb_started = readback_start;

    // Stream words left, also in the read pipeline and the queue
    assign rb_active = stream_more || first_valid || second_valid || queue_count != 3'd0;
    assign rb_type = head[32] ? `TYPE_STATUS : `TYPE_READBACK;
    assign rb_data = head[31:0];

endmodule
