// Output FIFO from the core clock to the link clock, 16 entries. Each side keeps
// a binary and a Gray pointer one bit wider than the address, and sees the other
// side's Gray pointer through a two-stage synchronizer. The write side flushes
// synchronously; the read side has an asynchronous reset and a synchronous flush,
// and after its reset reads only once the write side has flushed.
module htp_async_fifo #(
    parameter WIDTH = 69
) (
    input              write_clk,
    input              write_flush,
    input              scan_en,
    input              write,
    input  [WIDTH-1:0] write_data,
    output [4:0]       write_count,

    input              read_clk,
    input              read_reset_n,
    input              read_flush,
    input              read,
    output             read_empty,
    output [WIDTH-1:0] read_data
);

    // Write pointer
    reg  [4:0] write_pointer;
    reg  [4:0] write_pointer_gray;
    wire [4:0] write_pointer_next = write_pointer + 5'd1;

    always @(posedge write_clk) begin
        if (write_flush) begin
            write_pointer <= 5'd0;
            write_pointer_gray <= 5'd0;
        end else if (write) begin
            write_pointer <= write_pointer_next;
            write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // Read pointer seen from the write side
    reg  [4:0] read_pointer_gray;
    wire [4:0] read_pointer_gray_sync;

    htp_sync #(
        .WIDTH (5)
    ) u_read_pointer_sync (
        .clk (write_clk),
        .d   (read_pointer_gray),
        .q   (read_pointer_gray_sync)
    );

    wire [4:0] read_pointer_sync;

    assign read_pointer_sync[4] = read_pointer_gray_sync[4];
    assign read_pointer_sync[3] = read_pointer_sync[4] ^ read_pointer_gray_sync[3];
    assign read_pointer_sync[2] = read_pointer_sync[3] ^ read_pointer_gray_sync[2];
    assign read_pointer_sync[1] = read_pointer_sync[2] ^ read_pointer_gray_sync[1];
    assign read_pointer_sync[0] = read_pointer_sync[1] ^ read_pointer_gray_sync[0];

    // Occupied entries, counting those read but not yet seen as read
    assign write_count = write_pointer - read_pointer_sync;

    // Entries, each on its own gated clock
    wire [WIDTH-1:0] entry_data [0:15];

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : entry
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            htp_clock_gate u_gate (
                .clk       (write_clk),
                .enable    (write & (write_pointer[3:0] == index)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= write_data;
            end

            assign entry_data[index] = data;
        end
    endgenerate

    // Read pointer
    reg  [4:0] read_pointer;
    wire [4:0] read_pointer_next = read_pointer + 5'd1;

    always @(posedge read_clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_pointer <= 5'd0;
            read_pointer_gray <= 5'd0;
        end else if (read_flush) begin
            read_pointer <= 5'd0;
            read_pointer_gray <= 5'd0;
        end else if (read) begin
            read_pointer <= read_pointer_next;
            read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    // Write pointer seen from the read side
    wire [4:0] write_pointer_gray_sync;

    htp_sync #(
        .WIDTH (5)
    ) u_write_pointer_sync (
        .clk (read_clk),
        .d   (write_pointer_gray),
        .q   (write_pointer_gray_sync)
    );

    // A short read-side reset can end before the write side has seen it and
    // returned its pointer to 0, so the synchronized write pointer may still be
    // stale. After its reset the read side therefore waits until the write
    // side's flush has been seen to begin and end.
    reg  write_flushed;
    wire write_flushed_sync;
    reg  flush_seen;
    reg  read_ready;

    always @(posedge write_clk) begin
        write_flushed <= write_flush;
    end

    htp_sync u_flushed_sync (
        .clk (read_clk),
        .d   (write_flushed),
        .q   (write_flushed_sync)
    );

    always @(posedge read_clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            flush_seen <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            if (write_flushed_sync) begin
                flush_seen <= 1'b1;
            end
            if (flush_seen & ~write_flushed_sync) begin
                read_ready <= 1'b1;
            end
        end
    end

    assign read_empty = ~read_ready | (read_pointer_gray == write_pointer_gray_sync);
    assign read_data = entry_data[read_pointer[3:0]];

    // Overflow is a design error: the write side never holds back window words
    always @(posedge write_clk) begin
        if (!write_flush) begin
            assert (!(write && write_count[4])) else $error("htp_async_fifo: write into a full FIFO");
        end
    end

endmodule
