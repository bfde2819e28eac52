Revision B1 changes to A0's rtl/, model/ and tb/ (diff -ru of an edited copy), applied by eco/b1.mk

diff -ru a/model/htp_model.sv b/model/htp_model.sv
diff -ru a/model/htp_model.sv b/model/htp_model.sv
--- a/model/htp_model.sv
+++ b/model/htp_model.sv
@@ -1,4 +1,4 @@
-// Reference model of the head-tail monitor core, fed one core cycle at a time
+// Reference model of the head-tail monitor core, revision B1, fed one core cycle at a time
 `include "htp_config.vh"
 
 package htp_model;
@@ -74,10 +74,15 @@
         int        record_state;
         bit        freeze_pending;
 
+        // Revision B1: kick state of the current turn and the sticky framing error
+        bit        kick_turn;
+        bit        framing_error;
+
         // Window being delimited
         bit        window_open;
         int        window_beats;
         bit [32:0] window_header;
+        bit        window_kick;
         bit [11:0] window_tap_sum [TAPS];
         bit [11:0] window_tap_diff [TAPS];
         bit [15:0] window_threshold;
@@ -151,6 +156,8 @@
             sequence_count = 6'h0;
             record_state = STATE_IDLE;
             freeze_pending = 0;
+            kick_turn = 0;
+            framing_error = 0;
             window_open = 0;
             window_beats = 0;
             stream_open = 0;
@@ -177,6 +184,8 @@
 
         // One rising core_clk edge with the values sampled there
         function void clock(bit rst_n, bit in_valid, bit [95:0] in_data, bit turn_marker, bit freeze);
+            bit follows_sixteenth;
+            follows_sixteenth = completed_now;
             completed_now = 0;
             cycle++;
             if (!rst_n) begin
@@ -201,6 +210,10 @@
                 cut_window();
             end
             else if (in_data[88]) begin
+                // A write clears the framing error before its own cut sets it again
+                if (!in_data[40]) begin
+                    framing_error = 0;
+                end
                 cut_window();
                 configuration(in_data[40], in_data[39:32], in_data[31:0]);
             end
@@ -213,6 +226,9 @@
             end
             else begin
                 stray_beats++;
+                if (follows_sixteenth) begin
+                    framing_error = 1;
+                end
             end
 
             resolve_stream();
@@ -236,6 +252,7 @@
         function void cut_window();
             if (window_open) begin
                 windows_cut++;
+                framing_error = 1;
             end
             window_open = 0;
         endfunction
@@ -271,6 +288,12 @@
                 window_tap_diff[j] = tap_diff[j];
             end
 
+            // The turn's first window start decides the kick, even if it is cut later
+            if (first_of_turn) begin
+                kick_turn = in_data[89];
+            end
+            window_kick = kick_turn;
+
             first_of_turn = 0;
             sequence_count = sequence_count + 6'd1;
             window_starts++;
@@ -349,7 +372,7 @@
                 slice_position[s] = position(e_sum[2*s] + e_sum[2*s+1], e_diff[2*s] + e_diff[2*s+1], window_threshold);
             end
 
-            // Orbit subtraction and average update
+            // Orbit subtraction and average update; a kick turn's windows write and seed nothing
             slot = window_header[`HDR_SLOT];
             k = int'(window_header[`HDR_SHIFT]);
             slot_seeded = seeded[slot];
@@ -362,11 +385,15 @@
                 a = average[slot][s];
                 if (p == 16'h8000) begin
                     result[s] = 16'h8000;
-                    average[slot][s] = slot_seeded ? a : 16'h8000;
+                    if (!window_kick) begin
+                        average[slot][s] = slot_seeded ? a : 16'h8000;
+                    end
                 end
                 else if (!slot_seeded || a == 16'h8000) begin
                     result[s] = 16'h0000;
-                    average[slot][s] = p;
+                    if (!window_kick) begin
+                        average[slot][s] = p;
+                    end
                 end
                 else begin
                     d = int'($signed(p)) - int'($signed(a));
@@ -380,10 +407,14 @@
                         result[s] = d[15:0];
                     end
                     rounding = (k > 0) ? (1 << (k - 1)) : 0;
-                    average[slot][s] = a + 16'((d + rounding) >>> k);
+                    if (!window_kick) begin
+                        average[slot][s] = a + 16'((d + rounding) >>> k);
+                    end
                 end
             end
-            seeded[slot] = 1;
+            if (!window_kick) begin
+                seeded[slot] = 1;
+            end
 
             // Output words
             windows_completed++;
@@ -506,7 +537,7 @@
                 8'h03: return {29'h0, orbit_shift};
                 8'h04: return track_config;
                 8'h05: return {7'h0, readback_config};
-                8'h06: return {12'h0, 1'b0, freeze_pending, record_state == STATE_FROZEN, record_state == STATE_RECORDING, dropped};
+                8'h06: return {12'h0, framing_error, freeze_pending, record_state == STATE_FROZEN, record_state == STATE_RECORDING, dropped};
                 8'h07: return {16'h0, turn};
                 8'h08: return ID_VALUE;
                 default: begin
diff -ru a/rtl/htp_core.v b/rtl/htp_core.v
--- a/rtl/htp_core.v
+++ b/rtl/htp_core.v
@@ -1,4 +1,4 @@
-// Head-tail monitor core, revision A0
+// Head-tail monitor core, revision B1
 `include "htp_config.vh"
 
 module htp_core #(
@@ -44,6 +44,8 @@
     wire                freeze_pending;
     wire                window_cut;
     wire [3:0]          beat_count;
+    wire                framing_set;
+    wire                framing_clear;
 
     wire [9:0]          pedestal_sum;
     wire [9:0]          pedestal_diff;
@@ -79,7 +81,9 @@
         .frozen         (frozen),
         .freeze_pending (freeze_pending),
         .window_cut     (window_cut),
-        .beat_count     (beat_count)
+        .beat_count     (beat_count),
+        .framing_set    (framing_set),
+        .framing_clear  (framing_clear)
     );
 
     // Equalizer
@@ -175,6 +179,8 @@
         .cfg_read       (cfg_read),
         .cfg_address    (cfg_address),
         .cfg_data       (cfg_data),
+        .framing_set    (framing_set),
+        .framing_clear  (framing_clear),
         .turn_count     (turn_count),
         .recording      (recording),
         .frozen         (frozen),
diff -ru a/rtl/htp_framer.v b/rtl/htp_framer.v
--- a/rtl/htp_framer.v
+++ b/rtl/htp_framer.v
@@ -38,7 +38,10 @@
     output reg            freeze_pending,
 
     output reg            window_cut,
-    output reg [3:0]      beat_count
+    output reg [3:0]      beat_count,
+
+    output                framing_set,
+    output                framing_clear
 );
 
     // Input register
@@ -214,6 +217,13 @@
         s1_diff_raw <= in_data_q[79:40];
     end
 
+    // Framing-error events (revision B1). Any beat but a data beat cuts an open
+    // window. A data beat is an error when the beat before it was a 16th beat, seen
+    // as s1_index 15; a gap in place of a 16th beat also leaves 15 there, but has
+    // set the error already. Any configuration write clears it.
+    assign framing_set = data_beat ? (s1_index == 4'd15) : in_window;
+    assign framing_clear = config_write;
+
     // A configuration beat carries its address and data in the sum field
     assign cfg_address = s1_sum_raw[39:32];
     assign cfg_data = s1_sum_raw[31:0];
diff -ru a/rtl/htp_orbit.v b/rtl/htp_orbit.v
--- a/rtl/htp_orbit.v
+++ b/rtl/htp_orbit.v
@@ -43,6 +43,7 @@
     // Single write enable of all four macros and of the seeded mask. It is kept as one
     // net for the revision B1 change, which gates it to block a kick turn's writes.
     (* keep = "true" *) reg orbit_we;
+    wire average_we;
 
     assign write_select[0] = orbit_we && output_index[1:0] == 2'd0;
     assign write_select[1] = orbit_we && output_index[1:0] == 2'd1;
@@ -57,7 +58,7 @@
 
     htp_sram_512x32 u_ram0 (
         .clk           (clk),
-        .write_enable  (orbit_we),
+        .write_enable  (average_we),
         .write_select  (write_select[0]),
         .write_address (write_address),
         .write_data    (write_data),
@@ -69,7 +70,7 @@
 
     htp_sram_512x32 u_ram1 (
         .clk           (clk),
-        .write_enable  (orbit_we),
+        .write_enable  (average_we),
         .write_select  (write_select[1]),
         .write_address (write_address),
         .write_data    (write_data),
@@ -81,7 +82,7 @@
 
     htp_sram_512x32 u_ram2 (
         .clk           (clk),
-        .write_enable  (orbit_we),
+        .write_enable  (average_we),
         .write_select  (write_select[2]),
         .write_address (write_address),
         .write_data    (write_data),
@@ -93,7 +94,7 @@
 
     htp_sram_512x32 u_ram3 (
         .clk           (clk),
-        .write_enable  (orbit_we),
+        .write_enable  (average_we),
         .write_select  (write_select[3]),
         .write_address (write_address),
         .write_data    (write_data),
@@ -134,7 +135,7 @@
         if (core_reset || clear_now) begin
             seeded <= 128'd0;
         end
-        else if (orbit_we && output_ctl[`CTL_FIRST]) begin
+        else if (average_we && output_ctl[`CTL_FIRST]) begin
             seeded[write_slot] <= 1'b1;
         end
     end
@@ -177,6 +178,22 @@
         end
     end
 
+    // Kick turn (revision B1). The first window start of a turn loads the kick bit
+    // from its header, cut or not, and the flag then gates every write of the
+    // turn's windows. It is loaded at the same edge as orbit_we for that beat, so a
+    // window still in flight behind a turn marker keeps its own turn's flag.
+    wire [`HDR_W-1:0] stage_header = stage_ctl[`CTL_HDR];
+    wire              turn_start = stage_ctl[`CTL_FIRST] && stage_header[`HDR_FIRST_TURN];
+    reg               kick_turn;
+
+    always @(posedge clk) begin
+        if (turn_start) begin
+            kick_turn <= stage_header[`HDR_KICK];
+        end
+    end
+
+    assign average_we = orbit_we && !kick_turn;
+
     // Two slices per word, slice 2w in the low half
     wire [31:0] positions = {i_slice1, i_slice0};
 
diff -ru a/rtl/htp_packet.v b/rtl/htp_packet.v
--- a/rtl/htp_packet.v
+++ b/rtl/htp_packet.v
@@ -18,6 +18,8 @@
     input                   cfg_read,
     input  [7:0]            cfg_address,
     input  [31:0]           cfg_data,
+    input                   framing_set,
+    input                   framing_clear,
 
     input  [15:0]           turn_count,
     input                   recording,
@@ -127,6 +129,21 @@
     // Dropped word counter
     reg [15:0] dropped;
 
+    // Sticky framing error (revision B1). Both events come from one beat in the
+    // framer's first stage, so a read of that beat already sees the bit, and a
+    // set wins over a clear.
+    reg framing_error;
+
+    always @(posedge clk) begin
+        if (core_reset) begin
+            framing_error <= 1'b0;
+        end else if (framing_set) begin
+            framing_error <= 1'b1;
+        end else if (framing_clear) begin
+            framing_error <= 1'b0;
+        end
+    end
+
     // Register read
     reg [31:0] read_value;
 
@@ -138,7 +155,7 @@
             8'h03: read_value = {29'd0, orbit_shift_value};
             8'h04: read_value = track_value;
             8'h05: read_value = {7'd0, readback_value};
-            8'h06: read_value = {13'd0, freeze_pending, frozen, recording, dropped};
+            8'h06: read_value = {12'd0, framing_error, freeze_pending, frozen, recording, dropped};
             8'h07: read_value = {16'd0, turn_count};
             8'h08: read_value = 32'h4854_5041;
             default: read_value = 32'd0;
diff -ru a/tb/htp_tb.sv b/tb/htp_tb.sv
--- a/tb/htp_tb.sv
+++ b/tb/htp_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking top-level testbench of htp_core
+// Self-checking top-level testbench of htp_core, revision B1
 `timescale 1ns / 1ps
 `include "htp_config.vh"
 
@@ -252,6 +252,7 @@
         if (word[33:32] == `TYPE_DATA && item.position >= 1) begin
             received_result[2*item.position - 2] = word[15:0];
             received_result[2*item.position - 1] = word[31:16];
+            window_results[item.window][32*(item.position - 1) +: 32] = word[31:0];
         end
         if (!word_matches(item, word)) begin
             fail($sformatf("window %0d word %0d: expected %h, got %h", item.window, item.position, item.word, word));
@@ -1710,6 +1711,331 @@
         end
     endtask
 
+    // Revision B1 checks on received results, independent of the model
+    bit [511:0] window_results [int];
+
+    function bit results_known(int window, string what);
+        if (!window_results.exists(window)) begin
+            fail($sformatf("%s: window %0d was not received", what, window));
+            return 0;
+        end
+        return 1;
+    endfunction
+
+    // A seeding window gives 0 in every slice, or the flag code
+    function void expect_seeding(int window, string what);
+        if (!results_known(window, what)) begin
+            return;
+        end
+        for (int s = 0; s < 32; s++) begin
+            bit [15:0] result;
+            result = window_results[window][16*s +: 16];
+            if (result != 16'h0000 && result != 16'h8000) begin
+                fail($sformatf("%s: window %0d slice %0d gave %h where a seeding window gives 0", what, window, s, result));
+                return;
+            end
+        end
+    endfunction
+
+    // Two windows of one slot with the same samples: equal results unless the first wrote its averages
+    function void expect_results(int first, int second, bit equal, string what);
+        if (!results_known(first, what) || !results_known(second, what)) begin
+            return;
+        end
+        if ((window_results[first] == window_results[second]) != equal) begin
+            fail($sformatf("%s: windows %0d and %0d give %s results", what, first, second, equal ? "different" : "equal"));
+        end
+    endfunction
+
+    // Run kick: kick turns among normal turns (revision B1)
+    task test_kick();
+        int first;
+        int second;
+        int third;
+        int fourth;
+        int fresh;
+        int seeding [$];
+        cfg_write(8'h03, 32'd2);
+
+        // Turns 0 and 1 seed and update slots 30 to 32
+        for (int t = 0; t < 2; t++) begin
+            for (int s = 30; s <= 32; s++) begin
+                make_beam(300);
+                send_window(s, 16, (t > 0 && s == 30) ? 0 : -1);
+            end
+        end
+
+        // Turn 2 is a kick turn: slot 30 twice with the same samples, slot 33 first seen here
+        make_beam(250);
+        send_window(30, 16, 0, -1, 7'h01);
+        first = model.windows_completed;
+        send_window(31);
+        send_window(30);
+        second = model.windows_completed;
+        make_beam(280);
+        send_window(33);
+        fresh = model.windows_completed;
+        send_window(32, 16, -1, -1, 7'h01);
+
+        // Turn 3 resumes from turn 1's averages; slot 33 seeds only now
+        make_beam(260);
+        send_window(30, 16, 0);
+        send_window(31);
+        send_window(32);
+        send_window(33);
+        seeding.push_back(model.windows_completed);
+        drain();
+        expect_results(first, second, 1, "kick turn");
+        expect_seeding(fresh, "unseeded slot in a kick turn");
+        expect_seeding(seeding[0], "first normal turn after a kick turn, slot first seen in it");
+
+        // Turn 4: the kick is on the turn's first window start, which is cut
+        make_beam(300);
+        send_window(30, 5, 0, -1, 7'h01);
+        send_window(30);
+        first = model.windows_completed;
+        send_window(31);
+        send_window(30);
+        second = model.windows_completed;
+
+        // Turn 5: the kick bit on later windows is ignored
+        make_beam(240);
+        send_window(31, 16, 0);
+        send_window(30, 16, -1, -1, 7'h01);
+        third = model.windows_completed;
+        send_window(30, 16, -1, -1, 7'h7F);
+        fourth = model.windows_completed;
+        drain();
+        expect_results(first, second, 1, "kick on a cut first window");
+        expect_results(third, fourth, 0, "kick bit on a later window");
+
+        // Turn 6: a cut first window without the kick, then a complete window with it
+        make_beam(310);
+        send_window(32, 3, 0);
+        send_window(32, 16, -1, -1, 7'h01);
+        first = model.windows_completed;
+        send_window(32);
+        second = model.windows_completed;
+        drain();
+        expect_results(first, second, 0, "kick bit after a cut first window without it");
+
+        // Turn 7 is a kick turn whose last window holds the marker of turn 8, whose first window follows at once
+        make_beam(270);
+        send_window(30, 16, 0, -1, 7'h01);
+        send_window(31);
+        send_window(32, 16, 8);
+        first = model.windows_completed;
+        send_window(33);
+        send_window(32);
+        second = model.windows_completed;
+        send_window(32);
+        third = model.windows_completed;
+
+        // Turn 8's last window holds the marker of turn 9, a kick turn
+        make_beam(290);
+        send_window(31, 16, 5);
+        fourth = model.windows_completed;
+        send_window(30, 16, -1, -1, 7'h01);
+        send_window(31);
+        fresh = model.windows_completed;
+        send_window(31);
+        drain();
+        expect_results(first, second, 1, "kick turn's window after the next marker");
+        expect_results(second, third, 0, "next turn's window behind a kick turn's last window");
+        expect_results(fourth, fresh, 0, "normal turn's window holding a kick turn's marker");
+        expect_results(fresh, model.windows_completed, 1, "kick turn after a marker in mid-window");
+
+        // Turn 10 is a kick turn with an orbit clear behind its first window: nothing seeds until turn 11
+        seeding.delete();
+        make_beam(300);
+        send_window(30, 16, 0, -1, 7'h01);
+        cfg_write(8'h00, 32'h2);
+        send_window(30);
+        seeding.push_back(model.windows_completed);
+        send_window(31);
+        seeding.push_back(model.windows_completed);
+        make_beam(220);
+        send_window(30, 16, 0);
+        seeding.push_back(model.windows_completed);
+        send_window(31);
+        seeding.push_back(model.windows_completed);
+        send_window(30);
+
+        // An orbit clear just ahead of a kick turn's marker; turn 13 seeds again
+        cfg_write(8'h00, 32'h2);
+        make_beam(330);
+        send_window(32, 16, 0, -1, 7'h01);
+        seeding.push_back(model.windows_completed);
+        send_window(32);
+        seeding.push_back(model.windows_completed);
+        make_beam(230);
+        send_window(32, 16, 0);
+        seeding.push_back(model.windows_completed);
+        send_window(32);
+        drain();
+        foreach (seeding[i]) begin
+            expect_seeding(seeding[i], "orbit clear next to a kick turn");
+        end
+
+        // Turn 14: the kick window is cut after one beat by a start without the kick, and a READBACK
+        // write follows. Its marker on the header bus has bit 14 set and bit 7 clear.
+        make_beam(280);
+        send_window(32, 1, 0, -1, 7'h01);
+        send_window(32);
+        first = model.windows_completed;
+        cfg_write(8'h05, readback_value(0, 0, 4));
+        send_window(32);
+        second = model.windows_completed;
+
+        // Turn 15 writes; its READBACK marker has bits 14 and 7 set
+        send_window(32, 16, 0);
+        third = model.windows_completed;
+        cfg_write(8'h05, readback_value(0, 8, 4));
+        send_window(32);
+        fourth = model.windows_completed;
+        drain();
+        expect_results(first, second, 1, "kick on a first window cut after one beat, and a READBACK write");
+        expect_results(second, third, 1, "first window of the turn after a kick turn");
+        expect_results(third, fourth, 0, "READBACK write in a normal turn");
+    endtask
+
+    // Run kick_after_reset: a kick turn right after reset, then two normal turns (design review DR-10).
+    // Under gate-level simulation the SRAMs start with random contents, which no result may show.
+    task kick_turns_after_reset(string what);
+        int seeding [$];
+        for (int t = 0; t < 3; t++) begin
+            for (int s = 0; s < 8; s++) begin
+                make_beam(200 + 20 * s);
+                send_window(16 * s + 3, 16, (t > 0 && s == 0) ? 0 : -1, -1, (t == 0 && s == 0) ? 7'h01 : 7'(random32() & 32'h7E));
+                if (t == 1) begin
+                    seeding.push_back(model.windows_completed);
+                end
+            end
+        end
+        drain();
+        foreach (seeding[i]) begin
+            expect_seeding(seeding[i], what);
+        end
+    endtask
+
+    task test_kick_after_reset();
+        kick_turns_after_reset("first normal turn after a kick turn after reset");
+
+        // Again after a core reset in mid-window, with old averages left in the SRAMs
+        for (int s = 0; s < 8; s++) begin
+            make_mixed();
+            send_window(16 * s + 3, 16, (s == 0) ? 0 : -1);
+        end
+        make_mixed();
+        send_window(3, 9);
+        pins.rst_n = 0;
+        idle(4);
+        rx_epoch = model.epoch;
+        pins.rst_n = 1;
+        kick_turns_after_reset("first normal turn after a kick turn after a core reset");
+    endtask
+
+    // STATUS read, and the framing-error bit it must show
+    task check_framing(bit expected, string what);
+        cfg_read(8'h06);
+        drain();
+        if (last_status[19] != expected) begin
+            fail($sformatf("STATUS %h: framing error %0d expected after %s", last_status, expected, what));
+        end
+    endtask
+
+    // Run framing: the sticky framing-error bit (revision B1)
+    task test_framing();
+        check_framing(0, "reset");
+
+        // Well-formed traffic and stray beats that follow no 16th beat
+        make_beam(300);
+        send_window(40);
+        send_window(41);
+        cfg_write(8'h03, 32'd3);
+        send_window(40);
+        idle(1);
+        stray_beat();
+        stray_beat();
+        cfg_read(8'h07);
+        send_window(41);
+        check_framing(0, "complete windows and stray beats after a gap");
+
+        // A window cut by a new start; a read does not clear the bit, any write does
+        send_window(40, 9);
+        send_window(40);
+        check_framing(1, "a window cut by a new start");
+        check_framing(1, "a second STATUS read");
+        cfg_write(8'h02, 32'h40);
+        check_framing(0, "a THRESHOLD write");
+
+        // A data beat right after a 16th beat
+        send_window(41);
+        stray_beat();
+        send_window(41);
+        check_framing(1, "a data beat after a 16th beat");
+        cfg_write(8'h30, 32'h0);
+        check_framing(0, "a write to an unlisted address");
+
+        // A gap inside a window, the rest of its beats following
+        send_window(42, 12);
+        idle(2);
+        for (int b = 12; b < 16; b++) begin
+            step(1, window_beat(b, 0, 42, 7'h0));
+        end
+        check_framing(1, "a gap inside a window");
+        cfg_write(8'h00, 32'h0);
+        check_framing(0, "a CONTROL write of 0");
+
+        // A gap in place of the 16th beat, then a data beat
+        send_window(42, 15);
+        idle(1);
+        stray_beat();
+        check_framing(1, "a gap in place of the 16th beat");
+        cfg_write(8'h02, 32'h40);
+
+        // A configuration write that cuts a window sets and clears in one beat: setting wins
+        send_window(43, 7);
+        cfg_write(8'h02, 32'h40);
+        check_framing(1, "a configuration write that cuts a window");
+
+        // A STATUS read that cuts a window already shows the bit
+        cfg_write(8'h02, 32'h40);
+        send_window(43, 10);
+        check_framing(1, "a STATUS read that cuts a window");
+
+        // The write that clears, right after the setting beat, and a new error in the beat after it
+        cfg_write(8'h02, 32'h40);
+        send_window(44);
+        stray_beat();
+        cfg_write(8'h02, 32'h40);
+        cfg_read(8'h06);
+        send_window(44, 2);
+        cfg_write(8'h02, 32'h40);
+        send_window(44, 2);
+        cfg_read(8'h06);
+        drain();
+        check_framing(1, "a short window right after a clear");
+
+        // Core reset alone with the bit set; a window and a read in the first cycles after it
+        pins.rst_n = 0;
+        idle(4);
+        rx_epoch = model.epoch;
+        pins.rst_n = 1;
+        send_window(45);
+        check_framing(0, "a core reset");
+
+        // A core reset in mid-window is no framing error
+        send_window(46, 8);
+        pins.rst_n = 0;
+        idle(4);
+        rx_epoch = model.epoch;
+        pins.rst_n = 1;
+        cfg_read(8'h06);
+        send_window(46);
+        check_framing(0, "a core reset in mid-window");
+    endtask
+
     function new(virtual htp_tb_pins pins_handle, real period);
         pins = pins_handle;
         core_period = period;
@@ -1721,6 +2047,8 @@
     task run();
         int seed;
         real limit_ns;
+        string tests [$];
+        int start;
         errors = 0;
         notes = 0;
         finished = 0;
@@ -1765,6 +2093,7 @@
         verbose = $test$plusargs("verbose");
         random_state = 32'h9E37_79B9 ^ 32'(seed);
         limit_ns = 3.0e6;
+        start = 0;
 
         // Watchdog
         fork
@@ -1783,7 +2112,30 @@
         pins.rst_n = 1;
         idle(3);
 
-        case (test_name)
+        // A run may name several tests, separated by commas, with a core reset between them
+        for (int i = 0; i <= test_name.len(); i++) begin
+            if (i == test_name.len() || test_name[i] == ",") begin
+                tests.push_back(test_name.substr(start, i - 1));
+                start = i + 1;
+            end
+        end
+        foreach (tests[i]) begin
+            if (i > 0) begin
+                drain();
+                pins.rst_n = 0;
+                idle(4);
+                rx_epoch = model.epoch;
+                pins.rst_n = 1;
+                idle(3);
+            end
+            run_test(tests[i]);
+        end
+        drain();
+        finish_run();
+    endtask
+
+    task run_test(string name);
+        case (name)
             "workload": test_workload();
             "config": test_config();
             "core_reset": test_core_reset();
@@ -1796,10 +2148,11 @@
             "turns": test_turns();
             "threshold": test_threshold();
             "isolated": test_isolated();
-            default: fail($sformatf("unknown test %s", test_name));
+            "kick": test_kick();
+            "kick_after_reset": test_kick_after_reset();
+            "framing": test_framing();
+            default: fail($sformatf("unknown test %s", name));
         endcase
-        drain();
-        finish_run();
     endtask
 
     task finish_run();
