// One 512 x 32 SRAM macro: port 0 writes, port 1 reads into a capture flop
//
// Each port runs on clk behind a gate that its select opens. The macro samples its
// inputs at the rising edge that ends cycle N and drives dout1 after the falling edge
// in cycle N+1, so read_data holds the word in cycle N+2 for a read presented in
// cycle N. A write presented in cycle N is stored at the falling edge in cycle N+1,
// and a read presented from cycle N+1 on returns it.
module htp_sram_512x32 (
    input         clk,
    input         write_enable,
    input         write_select,
    input  [8:0]  write_address,
    input  [31:0] write_data,
    input         read_select,
    input  [8:0]  read_address,
    output [31:0] read_data,
    input         scan_en
);

    wire [31:0] macro_read_data;
    reg  [31:0] read_capture;

    // Port clocks
    // The macro's clock pins draw the same energy at every edge, selected or not, so
    // each port's clock runs only in the cycles that use it. Port 0 also runs in read
    // cycles: the macro model keeps port 0's last select and address while its clock
    // stands, and would take a read of the last written address as a collision.
    wire        write_clock;
    wire        read_clock;

    htp_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_select || read_select),
        .scan_en   (scan_en),
        .gated_clk (write_clock)
    );

    htp_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_select),
        .scan_en   (scan_en),
        .gated_clk (read_clock)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
        .clk0   (write_clock),
        .csb0   (~write_select),
        .web0   (~write_enable),
        .wmask0 (4'b1111),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (read_clock),
        .csb1   (~read_select),
        .addr1  (read_address),
        .dout1  (macro_read_data)
    );

    // Read data gets only half a cycle after the falling edge, so nothing sits in front
    // of this flop.
    always @(posedge clk) begin
        read_capture <= macro_read_data;
    end

    assign read_data = read_capture;

    // Port collision check
    always @(posedge clk) begin
        if (write_select && read_select) begin
            assert (write_address != read_address)
            else $error("htp_sram_512x32: both ports access address %0d in one cycle", read_address);
        end
    end

endmodule
