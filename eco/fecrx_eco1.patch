ECO of release 1.4 to release 1.5: after link-up, a poisoned flit ahead of
the first unpoisoned one sets no expected sequence number (Masvingo-FECRX
Specification, section 4.8). The flit layer's RTL, the testbench's flit
checker and the run +test=first_poisoned.

--- a/rtl/top/fecrx_flit.v
+++ b/rtl/top/fecrx_flit.v
@@ -117,7 +117,7 @@
         if (!rst_n) begin
             sequence_started  <= 1'b0;
             sequence_expected <= 8'd0;
-        end else if (in_flit && last_beat) begin
+        end else if (in_flit && last_beat && (sequence_started || !poison_total)) begin
             sequence_started <= 1'b1;
             if (sequence_started && poison_total) begin
                 sequence_expected <= sequence_expected + 8'd1;
--- a/tb/fecrx_tb_noc.sv
+++ b/tb/fecrx_tb_noc.sv
@@ -157,6 +157,20 @@ module fecrx_tb_noc (
         return (latest - first_edge_ns) / period_ns;
     endfunction
 
+    // Every sent flit as received, while a run keeps the log
+    function automatic void log_flit(longint flit);
+        sent_flit_t entry;
+        if (!sent_log_on) begin
+            return;
+        end
+        entry.flit = flit;
+        entry.header = flit_data[0][7:0];
+        for (int k = 0; k < 4; k++) begin
+            entry.side[k] = flit_side[k];
+        end
+        sent_log.push_back(entry);
+    endfunction
+
     function automatic void check_flit();
         bit           poisoned;
         bit           sequence_flag;
@@ -190,17 +204,12 @@ module fecrx_tb_noc (
                     fail("poisoned flit before the first clean one");
                 end
 
-                // The first framed flit sets the expected number even when
-                // poisoned, from its header as corrected
+                // Rule 1 of section 4.8: a poisoned flit before the first
+                // unpoisoned one is not checked and sets nothing
                 if (sequence_flag) begin
                     fail("sequence error on a poisoned flit before the first clean one");
                 end
-                if (!sequence_started) begin
-                    sequence_started = 1'b1;
-                    sequence_expected = header + 8'd1;
-                end else begin
-                    sequence_expected = sequence_expected + 8'd1;
-                end
+                log_flit(-1);
                 return;
             end
             flit = (tx_front >> 2) - longint'(8'(flit_sequence(tx_front >> 2) - header));
@@ -239,6 +248,7 @@ module fecrx_tb_noc (
             end
         end
         next_flit = flit + 1;
+        log_flit(flit);
 
         // Expected results
         expect_poison = 1'b0;
@@ -299,13 +309,17 @@ module fecrx_tb_noc (
             end
         end
 
-        // Sequence check
+        // Sequence check. Rule 1: the first unpoisoned flit sets the expected
+        // number and is not checked; a poisoned flit before it sets nothing.
         if (!sequence_started) begin
-            sequence_started = 1'b1;
-            sequence_expected = header + 8'd1;
-            sequence_uncertain = poisoned;
             if (sequence_flag) begin
-                fail("sequence error on the first flit");
+                fail($sformatf("sequence error on flit %0d, the first clean flit after link-up, which rule 1 does not check",
+                               flit));
+            end
+            if (!poisoned) begin
+                sequence_started = 1'b1;
+                sequence_expected = header + 8'd1;
+                sequence_uncertain = 1'b0;
             end
         end else if (poisoned) begin
             sequence_expected = sequence_expected + 8'd1;
--- a/tb/fecrx_tb_pkg.sv
+++ b/tb/fecrx_tb_pkg.sv
@@ -130,6 +130,18 @@ package fecrx_tb_pkg;
     bit           flit_records_on = 1'b0;
     flit_record_t flit_records [$];
 
+    // Every sent flit, poisoned ones before the first clean flit included
+    // (flit -1, since the scoreboard cannot place them), kept while a run
+    // checks the flits of a link-up one by one
+    typedef struct {
+        longint      flit;
+        logic [7:0]  header;
+        logic [15:0] side [4];
+    } sent_flit_t;
+
+    bit           sent_log_on = 1'b0;
+    sent_flit_t   sent_log [$];
+
     function automatic void grant(int count);
         grants_due = grants_due + count;
     endfunction
--- a/tb/fecrx_tb_test.sv
+++ b/tb/fecrx_tb_test.sv
@@ -2477,6 +2477,302 @@ package fecrx_tb_test_pkg;
             $display("FIGURE gbps %0.3f", gbps_min);
         endtask
 
+        // ------------------------------------------------------------------------
+        // Poisoned flits first after link-up (section 4.8, rule 1)
+        // ------------------------------------------------------------------------
+
+        // Where the first framed flit lands: its beat 0 lies between
+        // lead_low and lead_high beats past tx_front at the clear that raises
+        // the link. Narrowed by every link-up of the run.
+        longint lead_low = 1;
+        longint lead_high = 64;
+        int     poisoned_reached [8];
+
+        // Beat 0 of the flit gets an uncorrectable low codeword with one of
+        // its errors on lane 0, so that the flit is poisoned and its sequence
+        // number, taken without correction, is wrong. Three unknown errors
+        // with no lane erased are detected only by chance, so the model picks
+        // a pattern that the decoder cannot correct.
+        task poison_header(longint flit);
+            longint           beat;
+            int               slot;
+            logic [7:0]       value [LANES];
+            logic [LANES-1:0] used;
+            beat_words_t      words;
+            int               lane;
+            beat_result_t     result;
+
+            beat = 4 * flit;
+            ensure_beat(beat);
+            slot = int'(beat % RING);
+            do begin
+                used = '0;
+                for (int n = 0; n < LANES; n++) begin
+                    value[n] = 8'h00;
+                end
+                for (int i = 0; i < 3; i++) begin
+                    lane = 0;
+                    if (i > 0) begin
+                        do begin
+                            lane = $urandom_range(1, LANES - 1);
+                        end while (used[lane]);
+                    end
+                    used[lane] = 1'b1;
+                    value[lane] = 8'($urandom_range(1, 255));
+                end
+                for (int n = 0; n < LANES; n++) begin
+                    words[n] = ring_clean[slot][n] ^ ring_error[slot][n] ^ {8'h00, value[n]};
+                end
+            end while (!decode_beat(words, '0).uncorrectable);
+            for (int n = 0; n < LANES; n++) begin
+                if (used[n]) begin
+                    inject_error(beat, n, {8'h00, value[n]});
+                end
+            end
+            result = expected_beat(beat);
+            if (!result.uncorrectable || result.data[0][7:0] == flit_sequence(flit)) begin
+                fail($sformatf("flit %0d: the injection leaves its header or its codeword intact", flit));
+            end
+        endtask
+
+        // One link-up after a core reset. Lanes 32 to 35 are cleared first,
+        // which leaves 32 lanes dead and the link down; the clear of lanes 0
+        // to 31 then raises it with no lane dead and the empty map in effect,
+        // so that no flit is poisoned but by its own codewords. Before that
+        // clear, the flits that should be the first `count` framed ones get a
+        // poisoned beat 0 with a corrupted sequence number. Every sent flit
+        // of the link-up is then held to the specification, and the number of
+        // poisoned flits that led is returned.
+        task link_start_poisoned(int count, bit flexible, output int leading);
+            logic [LANES-1:0] training;
+            logic [31:0]      value;
+            longint           clear_front;
+            longint           first_beat;
+            longint           first;
+            longint           last;
+            longint           flit;
+            bit               started;
+            logic [7:0]       expected_number;
+            bit               expect_flag;
+            int               flags_expected;
+            int               poisoned_expected;
+            bit               expect_poison;
+            logic [7:0]       expect_header;
+            beat_result_t     expected [4];
+            logic [15:0]      side;
+            logic [15:0]      expect_side;
+            int               tries;
+
+            training = '0;
+            for (int n = 0; n < LANES; n++) begin
+                training[n] = lane_in_data(n, tx_front + 64);
+            end
+            if (training != '0) begin
+                switch_lanes(training, 1'b0);
+            end
+            wait_core_ready();
+            cleared_since_reset = '0;
+            grant(64);
+            beats(160);
+            wait_lanes_up('1);
+            write_partitions(PART_THRESHOLD, 32'd255);
+            switch_lanes('1, 1'b1);
+
+            // From link-up on no lane is dead and the active map is empty.
+            // Poisoned flits before the first clean one are let through the
+            // scoreboard and checked here.
+            map_changing('0);
+            active_map = '0;
+            map_known = 1'b1;
+            sent_log.delete();
+            sent_log_on = 1'b1;
+            write_ok(REG_CLEAR_HI, 32'h0000_000F);
+            read_status(value);
+            if (value[0]) begin
+                fail("link up with lanes 0 to 31 dead");
+            end
+
+            // The clear is written where the first framed flit is best known
+            tries = 0;
+            while (lead_high - lead_low < 3 && ((tx_front + lead_low) & 3) != 1 && tries < 8) begin
+                cycles(1);
+                tries++;
+            end
+            clear_front = tx_front;
+            if (flexible) begin
+                // Unknown lead: every flit that can come first
+                first = (clear_front + lead_low + 3) / 4;
+                last = (clear_front + lead_high + 3) / 4 + count - 1;
+            end else begin
+                first = (clear_front + lead_low + 3) / 4;
+                last = first + count - 1;
+            end
+            for (longint f = first; f <= last; f++) begin
+                poison_header(f);
+            end
+
+            // The number is taken after correction: one error on lane 0 of a
+            // clean flit that follows is corrected and raises nothing
+            inject_error(4 * (last + 2), 0, {8'h00, 8'($urandom_range(1, 255))});
+            write_ok(REG_CLEAR_LO, 32'hFFFF_FFFF);
+            cleared_since_reset = '1;
+            tries = 0;
+            do begin
+                read_status(value);
+                tries++;
+            end while (!value[0] && tries < 40);
+            if (!value[0]) begin
+                fail("link down after every lane was cleared");
+            end
+            wait_output(4 * (last + 24));
+            sent_log_on = 1'b0;
+
+            // Which flit came first
+            leading = 0;
+            while (leading < sent_log.size() && sent_log[leading].flit < 0) begin
+                leading++;
+            end
+            if (leading == sent_log.size()) begin
+                fail("no clean flit after link-up");
+                return;
+            end
+            first_beat = 4 * (sent_log[leading].flit - leading);
+            $display("link-up: %0d poisoned flits first, first framed flit at beat %0d, %0d beats past the clear (poisoned %0d to %0d)",
+                     leading, first_beat, first_beat - clear_front, 4 * first, 4 * last);
+            if (first_beat - clear_front - 3 > lead_low) begin
+                lead_low = first_beat - clear_front - 3;
+            end
+            if (first_beat - clear_front < lead_high) begin
+                lead_high = first_beat - clear_front;
+            end
+
+            // The lead moves by a beat with the clock phases: keep the latest
+            if (lead_high < lead_low) begin
+                lead_low = first_beat - clear_front - 3;
+                lead_high = first_beat - clear_front;
+            end
+
+            // Each sent flit against the specification: sections 4.8 and the
+            // Interface, section 4
+            started = 1'b0;
+            expected_number = 8'h00;
+            flags_expected = 0;
+            poisoned_expected = 0;
+            foreach (sent_log[i]) begin
+                flit = first_beat / 4 + i;
+                if (sent_log[i].flit >= 0 && sent_log[i].flit != flit) begin
+                    fail($sformatf("sent flit %0d of the link-up is flit %0d, expected %0d", i,
+                                   sent_log[i].flit, flit));
+                end
+                expect_poison = 1'b0;
+                for (int k = 0; k < 4; k++) begin
+                    expected[k] = expected_beat(4 * flit + k);
+                    expect_poison = expect_poison | expected[k].uncorrectable;
+                end
+                expect_header = expected[0].data[0][7:0];
+
+                // Rules 1 to 3 in order
+                expect_flag = 1'b0;
+                if (!started) begin
+                    if (!expect_poison) begin
+                        started = 1'b1;
+                        expected_number = expect_header + 8'd1;
+                    end
+                end else if (expect_poison) begin
+                    expected_number = expected_number + 8'd1;
+                end else begin
+                    expect_flag = (expect_header != expected_number);
+                    expected_number = expect_header + 8'd1;
+                end
+                flags_expected += int'(expect_flag);
+                poisoned_expected += int'(expect_poison);
+
+                if (sent_log[i].header != expect_header) begin
+                    fail($sformatf("flit %0d: sequence number %h, expected %h", flit, sent_log[i].header,
+                                   expect_header));
+                end
+                for (int k = 0; k < 4; k++) begin
+                    side = sent_log[i].side[k];
+                    expect_side[1:0] = 2'(k);
+                    expect_side[2] = (k == 0);
+                    expect_side[3] = (k == 3);
+                    expect_side[4] = (k == 3) && expect_poison;
+                    expect_side[5] = (k == 3) && expect_flag;
+                    expect_side[6] = expected[k].slot_used;
+                    expect_side[7] = 1'b0;
+                    expect_side[15:8] = expect_header;
+                    if (side != expect_side) begin
+                        fail($sformatf("flit %0d beat %0d: sideband %h, expected %h", flit, k, side, expect_side));
+                    end
+                end
+            end
+            if (flags_expected != 0) begin
+                fail($sformatf("%0d sequence errors predicted for clean traffic", flags_expected));
+            end
+
+            // Counters of the sent flits, read over the register bus
+            read_ok(REG_SEQ_ERRORS, value);
+            if (value != 32'(flags_expected)) begin
+                fail($sformatf("SEQ_ERRORS %0d after %0d poisoned flits first, expected %0d", value, leading,
+                               flags_expected));
+            end
+            read_ok(REG_FLITS_POISONED, value);
+            if (value != 32'(poisoned_expected)) begin
+                fail($sformatf("FLITS_POISONED %0d, expected %0d", value, poisoned_expected));
+            end
+            read_ok(REG_FLITS_DROPPED, value);
+            if (value != 32'd0) begin
+                fail($sformatf("FLITS_DROPPED %0d with credits to spare", value));
+            end
+            if (sequence_errors != 0) begin
+                fail($sformatf("%0d flits flagged with a sequence error", sequence_errors));
+            end
+        endtask
+
+        task core_reset_only();
+            drive_core_reset(1'b0);
+            map_changing('1);
+            map_known = 1'b0;
+            active_map = '0;
+            #(40.0);
+            drive_core_reset(1'b1);
+            access_after_reset();
+        endtask
+
+        // The first one, two and three framed flits after link-up are poisoned
+        // and carry a corrupted sequence number, and clean flits follow in
+        // order: no sequence error at all. A core reset comes before each
+        // link-up. The first link-up poisons every flit that may come first,
+        // which places the link-up for the others.
+        task run_first_poisoned();
+            int leading;
+            int attempts;
+
+            // At most eight link-ups of about 1 us each, within the watchdog
+            setup_lanes(29);
+            full_reset();
+            link_start_poisoned(1, 1'b1, leading);
+            if (leading >= 1 && leading < 8) begin
+                poisoned_reached[leading]++;
+            end
+            attempts = 0;
+            for (int count = 1; count <= 3; count++) begin
+                while (poisoned_reached[count] == 0 && attempts < 7) begin
+                    core_reset_only();
+                    link_start_poisoned(count, 1'b0, leading);
+                    if (leading >= 1 && leading < 8) begin
+                        poisoned_reached[leading]++;
+                    end
+                    attempts++;
+                end
+                if (poisoned_reached[count] == 0) begin
+                    fail($sformatf("no link-up with %0d poisoned flits first", count));
+                end
+            end
+            $display("link-ups with 1, 2, 3 poisoned flits first: %0d, %0d, %0d", poisoned_reached[1],
+                     poisoned_reached[2], poisoned_reached[3]);
+        endtask
+
         task run(string name);
             test_name = name;
             case (test_name)
@@ -2501,6 +2797,7 @@ package fecrx_tb_test_pkg;
                 "lane_slots":      run_lane_slots();
                 "late_lanes":      run_late_lanes();
                 "core_pause":      run_core_pause();
+                "first_poisoned":  run_first_poisoned();
                 default:           fail($sformatf("unknown run %s", test_name));
             endcase
             finish_run();
