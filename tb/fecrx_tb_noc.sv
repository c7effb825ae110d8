// ============================================================================
// fecrx_tb_noc.sv : NoC adapter, credit return and beat checker
// ============================================================================

`timescale 1ns / 10fs

module fecrx_tb_noc (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         beat_valid,
    input  logic [511:0] beat_data,
    input  logic [15:0]  beat_side,
    output logic         credit_return
);

    import fecrx_model_pkg::*;
    import fecrx_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------

    longint  cycle = 0;
    real     first_edge_ns = -1.0;
    longint  reset_low_cycles = 0;
    bit      reset_seen = 1'b0;

    longint  return_due [$];

    initial begin
        credit_return = 1'b0;
    end

    always @(posedge clk) begin
        bit pulse;

        if (first_edge_ns < 0.0) begin
            first_edge_ns = $realtime;
        end
        cycle = cycle + 1;

        // The core clock was stopped for a while, so realign the cycle
        // count with time for the arrival figures
        if (rebase_cycles) begin
            first_edge_ns = $realtime - real'(cycle - 1) * core_period_ns;
            rebase_cycles = 1'b0;
        end
        reset_low_cycles = rst_n ? 0 : reset_low_cycles + 1;

        pulse = 1'b0;
        if (!rst_n) begin
            grants_due = 0;
            return_due.delete();
        end else if (every_cycle) begin
            pulse = 1'b1;
        end else if (grants_due > 0) begin
            pulse = 1'b1;
            grants_due = grants_due - 1;
        end else if (return_due.size() > 0 && return_due[0] <= cycle) begin
            pulse = 1'b1;
            void'(return_due.pop_front());
        end
        if (pulse) begin
            returns_issued = returns_issued + 1;
        end
        credit_return <= pulse;
    end

    // ------------------------------------------------------------------------
    // Beat collection
    // ------------------------------------------------------------------------

    logic [511:0] flit_data [4];
    logic [15:0]  flit_side [4];
    longint       flit_cycle [4];
    real          flit_time [4];
    int           beat_expected = 0;

    // Scoreboard state
    bit           anchored = 1'b0;
    longint       next_flit = 0;
    bit           sequence_started = 1'b0;
    logic [7:0]   sequence_expected;
    bit           sequence_uncertain = 1'b0;

    longint       last_clean_cycle = -1;
    longint       last_poisoned_cycle = -1;
    longint       first_clean_flit = -1;
    longint       last_valid_cycle = -1;


    function automatic void restart();
        anchored = 1'b0;
        sequence_started = 1'b0;
        sequence_uncertain = 1'b0;
        beat_expected = 0;
        flits_sent = 0;
        flits_poisoned = 0;
        flits_skipped = 0;
        sequence_errors = 0;
        symbols_corrected = 0;
        first_flit = -1;
        last_valid_cycle = -1;
    endfunction

    always @(posedge clk) begin
        int k;

        // Beats are judged only once the core reset has acted
        if (reset_low_cycles > 1) begin
            reset_seen = 1'b1;
            if (beat_valid) begin
                fail("beat_valid high during core reset");
            end
            restart();
        end else if (beat_valid && reset_seen) begin
            if (last_valid_cycle >= 0 && cycle - last_valid_cycle > longest_gap) begin
                longest_gap = cycle - last_valid_cycle;
            end
            last_valid_cycle = cycle;
            k = int'(beat_side[1:0]);
            if (k != beat_expected) begin
                fail($sformatf("flit beat %0d follows beat %0d", k, (beat_expected + 3) % 4));
            end
            if (beat_side[2] != (k == 0) || beat_side[3] != (k == 3)) begin
                fail($sformatf("first/last flags %b%b on flit beat %0d", beat_side[2], beat_side[3], k));
            end
            if (k != 3 && beat_side[5:4] != 2'b00) begin
                fail($sformatf("poison or sequence flag on flit beat %0d", k));
            end
            flit_data[k] = beat_data;
            flit_side[k] = beat_side;
            flit_cycle[k] = cycle;
            flit_time[k] = $realtime;
            beat_expected = (k + 1) % 4;
            if (k == 3) begin
                check_flit();
            end
        end
    end

    // ------------------------------------------------------------------------
    // Flit check
    // ------------------------------------------------------------------------

    function automatic real arrival_cycles(longint beat);
        int  slot;
        real latest;
        slot = int'(beat % RING);
        latest = 0.0;
        for (int n = 0; n < LANES; n++) begin
            if (!dead_lanes[n] && ring_arrival[slot][n] > latest) begin
                latest = ring_arrival[slot][n];
            end
        end
        return (latest - first_edge_ns) / core_period_ns;
    endfunction

    // Every sent flit as received, while a run keeps the log
    function automatic void log_flit(longint flit);
        sent_flit_t entry;
        if (!sent_log_on) begin
            return;
        end
        entry.flit = flit;
        entry.header = flit_data[0][7:0];
        for (int k = 0; k < 4; k++) begin
            entry.side[k] = flit_side[k];
        end
        sent_log.push_back(entry);
    endfunction

    function automatic void check_flit();
        bit           poisoned;
        bit           sequence_flag;
        logic [7:0]   header;
        longint       flit;
        longint       by_header;
        bit           expect_poison;
        bit           maybe_poison;
        beat_result_t expected [4];
        longint       beat;
        real          latency;
        int           read_latency;
        longint       mismatch_beat;
        int           mismatch_lane;
        logic [15:0]  mismatch_word;
        logic [15:0]  mismatch_sent;

        poisoned = flit_side[3][4];
        sequence_flag = flit_side[3][5];
        header = flit_data[0][7:0];
        flits_sent++;
        if (poisoned) begin
            flits_poisoned++;
        end
        for (int k = 0; k < 4; k++) begin
            if (flit_side[k][15:8] != header) begin
                fail($sformatf("beat %0d carries sequence %h, header is %h", k, flit_side[k][15:8], header));
            end
        end

        // Which transmitted flit this is
        if (!anchored) begin
            if (poisoned) begin
                if (!poison_allowed) begin
                    fail("poisoned flit before the first clean one");
                end

                // Rule 1 of section 4.8: a poisoned flit before the first
                // unpoisoned one is not checked and sets nothing
                if (sequence_flag) begin
                    fail("sequence error on a poisoned flit before the first clean one");
                end
                log_flit(-1);
                return;
            end
            flit = (tx_front >> 2) - longint'(8'(flit_sequence(tx_front >> 2) - header));
            anchored = 1'b1;
            next_flit = flit;
            if (flits_sent == 1) begin
                first_flit = flit;
            end
        end
        flit = next_flit;
        mismatch_beat = -1;
        mismatch_lane = 0;
        mismatch_word = 16'h0000;
        mismatch_sent = 16'h0000;
        if (!poisoned) begin
            expected[0] = expected_beat(4 * flit);
            if (expected[0].data[0][7:0] != header) begin
                mismatch_beat = 4 * flit;
                mismatch_word = flit_data[0][15:0];
                mismatch_sent = expected[0].data[0];
                by_header = flit;
                for (longint later = flit + 1; later < flit + 256; later++) begin
                    if (flit_sequence(later) == header) begin
                        by_header = later;
                        break;
                    end
                end
                if (by_header != flit) begin
                    flits_skipped = flits_skipped + (by_header - flit);
                    if (!drops_allowed) begin
                        fail($sformatf("flits %0d to %0d lost", flit, by_header - 1));
                    end

                    // A dropped flit moves the expected number as a sent
                    // one would, unless it may have been poisoned
                    if (poison_allowed || poison_required) begin
                        sequence_uncertain = 1'b1;
                    end else if (sequence_started) begin
                        sequence_expected = flit_sequence(by_header - 1) + 8'd1;
                    end
                    flit = by_header;
                end
            end
        end
        next_flit = flit + 1;
        log_flit(flit);

        // Expected results
        expect_poison = 1'b0;
        for (int k = 0; k < 4; k++) begin
            expected[k] = expected_beat(4 * flit + k);
            if (expected[k].uncorrectable) begin
                expect_poison = 1'b1;
            end
        end
        maybe_poison = poison_allowed || poison_required;

        if (poisoned && !expect_poison && !maybe_poison) begin
            fail($sformatf("flit %0d poisoned without cause (cycle %0d)", flit, cycle));
        end
        if (!poisoned && expect_poison) begin
            fail($sformatf("flit %0d not poisoned, the decoder must detect its errors", flit));
        end
        if (!poisoned && poison_required) begin
            fail($sformatf("flit %0d not poisoned while the map has no room", flit));
        end

        for (int k = 0; k < 4; k++) begin
            symbols_corrected = symbols_corrected + expected[k].error_symbols;
        end
        if (!poisoned) begin
            flits_clean++;
            last_clean_cycle = cycle;
            if (first_clean_flit < 0) begin
                first_clean_flit = flit;
            end
            for (int k = 0; k < 4; k++) begin
                for (int n = 0; n < DATA_LANES; n++) begin
                    if (flit_data[k][16 * n +: 16] != expected[k].data[n]) begin
                        fail($sformatf("flit %0d beat %0d lane %0d: %h, expected %h", flit, k, n,
                                       flit_data[k][16 * n +: 16], expected[k].data[n]));
                        if (mismatch_beat < 0) begin
                            mismatch_beat = 4 * flit + k;
                            mismatch_lane = n;
                            mismatch_word = flit_data[k][16 * n +: 16];
                            mismatch_sent = expected[k].data[n];
                        end
                    end
                end
            end
        end else begin
            last_poisoned_cycle = cycle;
        end

        // Sideband flags of the map, poisoned flits included
        if (map_known) begin
            for (int k = 0; k < 4; k++) begin
                if (flit_side[k][7] != no_detection_left(active_map)) begin
                    fail($sformatf("flit %0d beat %0d: no-detection flag %b", flit, k, flit_side[k][7]));
                end
                // With no erasure in the active map the flag of a poisoned
                // flit follows the decoder's attempt on the unerased dead
                // lanes' training words, which the scoreboard does not model
                if (flit_side[k][6] != expected[k].slot_used
                    && !(poisoned && active_map == '0 && (dead_lanes & ~active_map) != '0)) begin
                    fail($sformatf("flit %0d beat %0d: correction flag %b with %0d erased lanes%s",
                                   flit, k, flit_side[k][6], $countones(active_map),
                                   poisoned ? ", poisoned" : ""));
                end
            end
        end

        // Sequence check. Rule 1: the first unpoisoned flit sets the expected
        // number and is not checked; a poisoned flit before it sets nothing.
        if (!sequence_started) begin
            if (sequence_flag) begin
                fail($sformatf("sequence error on flit %0d, the first clean flit after link-up, which rule 1 does not check",
                               flit));
            end
            if (!poisoned) begin
                sequence_started = 1'b1;
                sequence_expected = header + 8'd1;
                sequence_uncertain = 1'b0;
            end
        end else if (poisoned) begin
            sequence_expected = sequence_expected + 8'd1;
            if (sequence_flag) begin
                fail($sformatf("sequence error on poisoned flit %0d", flit));
            end
        end else begin
            if (!sequence_uncertain && sequence_flag != (header != sequence_expected)) begin
                fail($sformatf("flit %0d: sequence flag %b, header %h, expected %h", flit, sequence_flag,
                               header, sequence_expected));
            end
            sequence_expected = header + 8'd1;
            sequence_uncertain = 1'b0;
        end
        if (sequence_flag) begin
            sequence_errors++;
        end

        if (flit_records_on) begin
            flit_record_t record;
            record.flit = flit;
            record.poisoned = poisoned;
            for (int k = 0; k < 4; k++) begin
                record.no_detection[k] = flit_side[k][7];
                record.slot_used[k] = flit_side[k][6];
                record.output_ns[k] = flit_time[k];
                record.data[k] = flit_data[k];
            end
            record.mismatch_beat = mismatch_beat;
            record.mismatch_lane = mismatch_lane;
            record.mismatch_word = mismatch_word;
            record.mismatch_sent = mismatch_sent;
            flit_records.push_back(record);
        end

        // Throughput and port-to-output delay
        for (int k = 0; k < 4; k++) begin
            beat = 4 * flit + k;
            if (beat >= window_start && beat < window_end) begin
                window_beats++;
                latency = real'(flit_cycle[k]) - arrival_cycles(beat);
                if (latency < latency_min) begin
                    latency_min = latency;
                end
                if (latency > latency_max) begin
                    latency_max = latency;
                end

                // The beat was presented one edge before it was sampled here
                if (read_probe_on) begin
                    read_latency = $rtoi($floor((flit_time[k] - read_edge_ns[beat % 64]) / core_period_ns - 1.0 + 0.5));
                    $display("LATENCY beat %0d read_to_output_cycles %0d", beat, read_latency);
                    read_latency_beats++;
                    if (read_latency > read_latency_max) begin
                        read_latency_max = read_latency;
                    end
                end
            end
        end
        last_beat = 4 * flit + 3;
    endfunction

    // Credits come back some cycles after each received flit
    always @(posedge clk) begin
        if (rst_n && reset_seen && beat_valid && beat_side[3] && return_on_receive) begin
            return_due.push_back(cycle + longint'($urandom_range(1, return_delay_max)));
        end
    end

endmodule
