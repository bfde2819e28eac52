// Scan shift of every chain of the htp_core netlist in shift mode
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD = 50.0;

    // Stimulus arrays hold every bit driven after the flush, in both patterns
    localparam int MAX_CYCLES = 8192;

    logic             core_clk;
    logic             link_clk;
    logic             rst_n;
    logic             link_rst_n;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;
    wire              out_valid;
    wire  [33:0]      out_data;

    htp_core dut (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .turn_marker (1'b0),
        .freeze      (1'b0),
        .in_valid    (1'b0),
        .in_data     (96'd0),
        .link_clk    (link_clk),
        .link_rst_n  (link_rst_n),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Both clocks at 20 MHz. +link_delay=NS lets link_clk lag, as clock tree skew would, which the
    // lockup latch must absorb up to half a period.
    real link_delay;

    initial begin
        core_clk = 1'b0;
        forever begin
            #(PERIOD / 2);
            core_clk = ~core_clk;
        end
    end

    initial begin
        if (!$value$plusargs("link_delay=%f", link_delay)) begin
            link_delay = 0.0;
        end
        link_clk = 1'b0;
        #(link_delay);
        forever begin
            #(PERIOD / 2);
            link_clk = ~link_clk;
        end
    end

    int expected_length [CHAINS];
    bit driven [CHAINS][MAX_CYCLES];
    logic seen [CHAINS][MAX_CYCLES];
    int errors;
    int flush_cycles;
    int random_cycles;
    int pattern_cycles;
    int longest;
    bit [31:0] state;

    // Bits of the random pattern, from a seeded xorshift so that every simulator draws the same
    function automatic bit next_random();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state[0];
    endfunction

    // One shift cycle: sample scan_out and drive scan_in at the falling edge, shift at the rising edge
    task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sampled);
        @(negedge core_clk);
        sampled = scan_out;
        scan_in = bits;
    endtask

    initial begin
        logic [CHAINS-1:0] sampled;
        logic [CHAINS-1:0] bits;
        int cycle;
        int seed;

        errors = 0;
        scan_in = '0;
        rst_n = 1'b0;
        link_rst_n = 1'b0;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
                $fatal(1, "FAIL no expected length for chain %0d (+length%0d=N)", chain, chain);
            end
            longest = expected_length[chain] > longest ? expected_length[chain] : longest;
        end
        if (!$value$plusargs("pattern_seed=%d", seed)) begin
            seed = 1;
        end
        state = seed == 0 ? 32'h1 : seed;

        // The flush and each pattern run for twice the longest chain, so a chain up to that length is measured
        flush_cycles = 2 * longest + 64;
        random_cycles = 2 * longest + 64;
        pattern_cycles = 2 * longest + 64;
        if (random_cycles + pattern_cycles > MAX_CYCLES) begin
            $fatal(1, "FAIL chains of %0d flops are longer than the bench holds", longest);
        end

        // Both resets for a few cycles before the shift, then held inactive
        repeat (4) begin
            shift('0, sampled);
        end
        rst_n = 1'b1;
        link_rst_n = 1'b1;

        // Flush with zeros
        repeat (flush_cycles) begin
            shift('0, sampled);
        end

        // Random pattern, whose first bit is 1 in every chain to mark the length
        cycle = 0;
        repeat (random_cycles) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                bits[chain] = cycle == 0 ? 1'b1 : next_random();
                driven[chain][cycle] = bits[chain];
            end
            shift(bits, sampled);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = sampled[chain];
            end
            cycle++;
        end

        // Repeating 0011, the pattern that a scan-driven reset would clear
        repeat (pattern_cycles) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                bits[chain] = ((cycle - random_cycles) % 4) >= 2;
                driven[chain][cycle] = bits[chain];
            end
            shift(bits, sampled);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = sampled[chain];
            end
            cycle++;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            check_chain(chain);
        end

        if (errors == 0) begin
            $display("PASS scan shift: %0d chains, flush %0d, random %0d and 0011 %0d cycles at %0.0f ns, link_clk %0.1f ns late",
                     CHAINS, flush_cycles, random_cycles, pattern_cycles, PERIOD, link_delay);
        end else begin
            $display("FAIL scan shift: %0d errors", errors);
            $error("scan shift failed");
        end
        $finish;
    end

    // Length from the marker, then every later bit against the bit driven that many cycles before.
    // The sample at cycle n is taken before the rising edge that takes bit n, so bit n leaves after
    // exactly length rising edges, at cycle n + length.
    task automatic check_chain(input int chain);
        int length;
        int random_errors;
        int pattern_errors;
        int first_error;

        length = 0;
        for (int cycle = 1; cycle < random_cycles && length == 0; cycle++) begin
            if (seen[chain][cycle] !== 1'b0) begin
                length = cycle;
            end
        end
        if (length == 0) begin
            $display("FAIL chain %0d: the marker never reached scan_out[%0d] in %0d cycles", chain, chain, random_cycles);
            errors++;
            return;
        end
        if (seen[chain][length] !== 1'b1) begin
            $display("FAIL chain %0d: scan_out[%0d] went to %b, not the marker's 1, after %0d cycles",
                     chain, chain, seen[chain][length], length);
            errors++;
            return;
        end

        random_errors = 0;
        pattern_errors = 0;
        first_error = -1;
        for (int cycle = length; cycle < random_cycles + pattern_cycles; cycle++) begin
            if (seen[chain][cycle] !== driven[chain][cycle - length]) begin
                if (first_error < 0) begin
                    first_error = cycle;
                end
                if (cycle - length < random_cycles) begin
                    random_errors++;
                end else begin
                    pattern_errors++;
                end
            end
        end

        if (length != expected_length[chain]) begin
            $display("FAIL chain %0d: %0d flops measured, %0d stitched", chain, length, expected_length[chain]);
            errors++;
        end
        if (random_errors + pattern_errors > 0) begin
            $display("FAIL chain %0d: %0d random and %0d 0011 bits wrong, first bit driven at cycle %0d came out as %b",
                     chain, random_errors, pattern_errors, first_error - length, seen[chain][first_error]);
            errors++;
        end
        if (length == expected_length[chain] && random_errors + pattern_errors == 0) begin
            $display("PASS chain %0d: %0d flops, %0d random and %0d 0011 bits out intact",
                     chain, length, random_cycles, pattern_cycles - length);
        end
    endtask

endmodule
