// Four-state reset check of htp_core from an unknown start
`timescale 1ns / 1ps
`include "htp_config.vh"

module xprop_tb;

    localparam int TAPS = `HTP_TAPS;
    localparam real CORE_PERIOD = 10.0;
    localparam real LINK_PERIOD = 8.0;

    logic        core_clk;
    logic        link_clk;
    logic        rst_n;
    logic        link_rst_n;
    logic        turn_marker;
    logic        freeze;
    logic        in_valid;
    logic [95:0] in_data;
    wire         out_valid;
    wire  [33:0] out_data;
    wire  [7:0]  scan_out;

    htp_core dut (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .turn_marker (turn_marker),
        .freeze      (freeze),
        .in_valid    (in_valid),
        .in_data     (in_data),
        .link_clk    (link_clk),
        .link_rst_n  (link_rst_n),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // Clocks, the link clock started out of phase
    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        link_clk = 1'b0;
        #3.1;
        forever #(LINK_PERIOD / 2) link_clk = ~link_clk;
    end

    // Expected words, in the order they must leave
    logic [33:0] expected [$];
    string       expected_name [$];
    int          errors;
    int          words;
    bit          link_checked;
    bit          core_checked;

    task automatic error(input string text);
        if (errors < 20) begin
            $display("FAIL at %0.1f ns: %s", $realtime, text);
        end
        errors++;
    endtask

    // Reset values of the register map
    function automatic logic [31:0] reset_value(input logic [7:0] address);
        case (address)
            8'h01: return 32'h0200_0200;
            8'h02: return 32'h0000_0040;
            8'h03: return 32'h0000_0003;
            8'h08: return 32'h4854_5041;
            8'h10, 8'h20: return 32'h0000_0400;
            default: return 32'h0;
        endcase
    endfunction

    // out_valid must be known from the link reset on, and low until words come
    always @(posedge link_clk or negedge link_clk) begin
        if (link_checked) begin
            if ($isunknown(out_valid)) begin
                error($sformatf("out_valid is %b", out_valid));
            end
        end
    end

    // The scan outputs are unused in func mode and must still be known. After stitching they show
    // the chains' last flops, which need no reset, so +stitched leaves them out.
    bit stitched;

    always @(posedge core_clk) begin
        if (core_checked && !stitched && $isunknown(scan_out)) begin
            error($sformatf("scan_out is %b in func mode", scan_out));
        end
    end

    // Words leaving on the link
    always @(posedge link_clk) begin
        if (link_checked && out_valid === 1'b1) begin
            words++;
            if ($isunknown(out_data)) begin
                error($sformatf("word %0d is %h with unknown bits", words, out_data));
            end else if (expected.size() == 0) begin
                error($sformatf("unexpected word %h", out_data));
            end else begin
                if (expected[0][33:32] != out_data[33:32]
                    || (expected[0][33:32] == 2'd2 && expected[0] != out_data)) begin
                    error($sformatf("%s: %h, expected %h", expected_name[0], out_data, expected[0]));
                end
                void'(expected.pop_front());
                void'(expected_name.pop_front());
            end
        end
    end

    // Register read request
    task automatic read_register(input logic [7:0] address);
        @(negedge core_clk);
        in_valid = 1'b1;
        in_data = '0;
        in_data[88] = 1'b1;
        in_data[40] = 1'b1;
        in_data[39:32] = address;
        expected.push_back({2'd2, reset_value(address)});
        expected_name.push_back($sformatf("register %02h", address));
        @(negedge core_clk);
        in_valid = 1'b0;
        in_data = '0;
        repeat (4) @(negedge core_clk);
    endtask

    // One window of 16 beats for slot 5 at mid-scale with a small offset in the difference
    task automatic send_window();
        for (int beat = 0; beat < 16; beat++) begin
            @(negedge core_clk);
            in_valid = 1'b1;
            in_data = '0;
            for (int sample = 0; sample < 4; sample++) begin
                in_data[sample * 10 +: 10] = 10'd700;
                in_data[40 + sample * 10 +: 10] = 10'd560;
            end
            if (beat == 0) begin
                in_data[80] = 1'b1;
                in_data[87:81] = 7'd5;
            end
        end
        @(negedge core_clk);
        in_valid = 1'b0;
        in_data = '0;
        expected.push_back({2'd0, 32'h0});
        expected_name.push_back("window header");
        for (int word = 0; word < 16; word++) begin
            expected.push_back({2'd1, 32'h0});
            expected_name.push_back($sformatf("window data word %0d", word));
        end
    endtask

    initial begin
        errors = 0;
        words = 0;
        stitched = $test$plusargs("stitched");
        link_checked = 1'b0;
        core_checked = 1'b0;
        turn_marker = 1'b0;
        freeze = 1'b0;
        in_valid = 1'b0;
        in_data = '0;
        rst_n = 1'b0;
        link_rst_n = 1'b1;

        // Both resets, the link reset asserted between clock edges
        #2.0;
        link_rst_n = 1'b0;
        #0.5;
        link_checked = 1'b1;
        if (out_valid !== 1'b0) begin
            error($sformatf("out_valid is %b at once after link_rst_n falls", out_valid));
        end
        @(posedge core_clk);
        core_checked = 1'b1;
        repeat (8) @(posedge link_clk);
        #1.0;
        link_rst_n = 1'b1;
        repeat (8) @(negedge core_clk);
        rst_n = 1'b1;

        // Nothing may leave after reset without a request
        repeat (20) @(negedge core_clk);
        if (words != 0) begin
            error($sformatf("%0d words left after reset without a request", words));
        end

        // Every register, then one window
        for (int address = 0; address <= 8'h09; address++) begin
            read_register(address);
        end
        for (int tap = 0; tap < TAPS; tap++) begin
            read_register(8'h10 + tap);
            read_register(8'h20 + tap);
        end
        send_window();

        // Drain
        repeat (200) @(negedge core_clk);
        if (expected.size() != 0) begin
            error($sformatf("%0d words never came, first %s", expected.size(), expected_name[0]));
        end

        if (errors == 0) begin
            $display("PASS xprop: out_valid%s known from reset on, %0d words known and as expected",
                     stitched ? "" : " and scan_out", words);
        end else begin
            $display("FAIL xprop: %0d errors", errors);
            $error("xprop failed");
        end
        $finish;
    end

endmodule
