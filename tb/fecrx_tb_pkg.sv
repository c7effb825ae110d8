// ============================================================================
// fecrx_tb_pkg.sv : transmitter and scoreboard state of the testbench
// ============================================================================

package fecrx_tb_pkg;

    import fecrx_model_pkg::*;

    // ========================================================================
    // Transmitter
    // ========================================================================

    localparam int     RING       = 2048;
    localparam longint FIRST_BEAT = 4096;

    int unsigned payload_seed  = 1;
    logic [7:0]  sequence_base = 8'h00;

    // Flits from each of these on carry a sequence number one higher
    longint      sequence_jumps [$];

    longint      ring_tag [RING];
    logic [15:0] ring_clean [RING][LANES];
    logic [15:0] ring_error [RING][LANES];
    bit          ring_injected [RING];
    real         ring_arrival [RING][LANES];

    longint      tx_front = 0;
    longint      lane_beat [LANES];

    // Lane mode: training (0) or data (1), changing at one beat
    longint      mode_switch [LANES];
    bit          mode_before [LANES];
    bit          mode_after [LANES];

    // PHY of each lane
    real         lane_half_ns [LANES];
    real         lane_phase_ns [LANES];
    int          lane_offset [LANES];
    longint      lane_delay [LANES];
    bit          lane_stopped [LANES];

    // Extra low time, taken once by a lane clock, which moves its phase
    real         lane_slip_ns [LANES];

    // A quiet lane sends zero words instead of the keystream while it
    // trains, so that only its markers can match the marker pattern
    bit          lane_quiet [LANES];

    // Scan mode: every lane model and the configuration driver run on tck,
    // and the functional clocks stop at the design's pins
    bit          scan_clocking = 1'b0;
    logic        scan_mode_value = 1'b0;

    // Core clock held low at the design's pin while the bench runs on
    bit          core_paused = 1'b0;

    // Core clock period, set by a run before its first reset
    real         core_period_ns = 0.941;

    // Simulated time at which the watchdog ends a run, moved later by a
    // run that needs longer
    real         watchdog_ns = 12000.0;

    // ========================================================================
    // Scoreboard controls, set by the tests
    // ========================================================================

    logic [LANES-1:0] active_map = '0;
    logic [LANES-1:0] dead_lanes = '1;
    bit               poison_allowed = 1'b1;
    bit               poison_required = 1'b0;
    bit               drops_allowed = 1'b0;
    bit               map_known = 1'b0;

    int               failures = 0;

    function automatic void fail(string message);
        failures++;
        if (failures <= 30) begin
            $display("ERROR at %0t: %s", $time, message);
        end
    endfunction

    // ========================================================================
    // Resets, applied by the top module on each event
    // ========================================================================

    logic             core_reset_n = 1'b0;
    logic [LANES-1:0] lane_reset_n = '0;
    event             reset_changed;

    // ========================================================================
    // NoC adapter state
    // ========================================================================

    int          grants_due = 0;
    bit          return_on_receive = 1'b1;
    int          return_delay_max = 6;
    bit          every_cycle = 1'b0;
    longint      returns_issued = 0;

    longint      flits_sent = 0;
    longint      flits_poisoned = 0;
    longint      flits_clean = 0;
    longint      flits_skipped = 0;
    longint      sequence_errors = 0;
    longint      symbols_corrected = 0;
    longint      last_beat = -1;

    // First flit after link-up, when it was clean, and the longest pause
    // between beats since the last restart of the gap measurement
    longint      first_flit = -1;
    longint      longest_gap = 0;
    bit          rebase_cycles = 1'b0;

    // Throughput and latency window, in transmitter beats
    longint      window_start = -1;
    longint      window_end = -1;
    longint      window_beats = 0;
    real         latency_min = 1.0e9;
    real         latency_max = -1.0e9;

    // Read edge of each deskew index, recorded only where the simulation
    // includes the read probe, and the read-to-output latency it gives
    bit          read_probe_on = 1'b0;
    real         read_edge_ns [64];
    int          read_latency_max = -1;
    longint      read_latency_beats = 0;

    // Distance (w_n - r) mod 64 of each writer in the cycle after the
    // pointer load, recorded only where the simulation includes the side
    // probe; -1 until a load is seen
    bit          side_probe_on = 1'b0;
    int          load_distance [LANES];
    bit          load_behind [LANES];

    // Flits as received, kept while a run traces a change of the lane map.
    // The first word of an unpoisoned flit that differs from the flit due
    // next is kept with its beat, or the beat is -1.
    typedef struct {
        longint       flit;
        bit           poisoned;
        logic [3:0]   no_detection;
        logic [3:0]   slot_used;
        real          output_ns [4];
        longint       mismatch_beat;
        int           mismatch_lane;
        logic [15:0]  mismatch_word;
        logic [15:0]  mismatch_sent;
        logic [511:0] data [4];
    } flit_record_t;

    bit           flit_records_on = 1'b0;
    flit_record_t flit_records [$];

    // Every sent flit, poisoned ones before the first clean flit included
    // (flit -1, since the scoreboard cannot place them), kept while a run
    // checks the flits of a link-up one by one
    typedef struct {
        longint      flit;
        logic [7:0]  header;
        logic [15:0] side [4];
    } sent_flit_t;

    bit           sent_log_on = 1'b0;
    sent_flit_t   sent_log [$];

    function automatic void grant(int count);
        grants_due = grants_due + count;
    endfunction

    // ========================================================================
    // Configuration driver state
    // ========================================================================

    localparam logic [3:0] OP_READ      = 4'h1;
    localparam logic [3:0] OP_WRITE     = 4'h2;
    localparam logic [3:0] OP_READ_RESP = 4'h9;
    localparam logic [3:0] OP_WRITE_ACK = 4'hA;
    localparam logic [3:0] OP_EVENT     = 4'hE;

    typedef struct {
        logic [3:0]  code;
        logic [7:0]  cause;
        logic [5:0]  lane;
        longint      cycle;
    } event_t;

    event_t      events [$];
    logic [3:0]  packet_order [$];
    int          ready_percent = 100;
    int          timeout_cycles = 400;
    int          write_gap_cycles = 0;

    // One request at a time, served by the driver
    logic [3:0]  command_opcode;
    logic [15:0] command_address;
    bit          command_has_data;
    logic [31:0] command_data;
    longint      commands_posted = 0;
    longint      commands_done = 0;
    logic [31:0] result_data;
    logic        result_error;

    // Edges of the last request word taken and of the last response word sent
    real         request_end_ns = -1.0;
    real         response_end_ns = -1.0;

    function automatic int count_events(logic [3:0] code, int lane, int first = 0);
        int total;
        total = 0;
        foreach (events[i]) begin
            if (i >= first && events[i].code == code && (lane < 0 || events[i].lane == 6'(lane))) begin
                total++;
            end
        end
        return total;
    endfunction

    // ========================================================================
    // Payload and encoded beats
    // ========================================================================

    function automatic logic [15:0] payload_word(longint beat, int lane);
        logic [31:0] x;
        x = payload_seed ^ (32'(beat) * 32'h9E3779B9) ^ (32'(lane) * 32'h7F4A7C15);
        x = x ^ (x >> 16);
        x = x * 32'h85EBCA6B;
        x = x ^ (x >> 13);
        x = x * 32'hC2B2AE35;
        x = x ^ (x >> 16);
        return x[15:0];
    endfunction

    function automatic logic [7:0] flit_sequence(longint flit);
        logic [7:0] jumps;
        jumps = 8'd0;
        foreach (sequence_jumps[i]) begin
            if (flit >= sequence_jumps[i]) begin
                jumps++;
            end
        end
        return 8'(flit) + sequence_base + jumps;
    endfunction

    function automatic void ensure_beat(longint beat);
        int          slot;
        beat_data_t  data;
        beat_words_t words;

        slot = int'(beat % RING);
        if (ring_tag[slot] == beat) begin
            return;
        end
        for (int n = 0; n < DATA_LANES; n++) begin
            data[n] = payload_word(beat, n);
        end
        if ((beat & 3) == 0) begin
            data[0][7:0] = flit_sequence(beat >> 2);
        end
        words = encode_beat(data);
        for (int n = 0; n < LANES; n++) begin
            ring_clean[slot][n] = words[n];
            ring_error[slot][n] = 16'h0000;
            ring_arrival[slot][n] = 0.0;
        end
        ring_injected[slot] = 1'b0;
        ring_tag[slot] = beat;
    endfunction

    // Error on the wire, XOR on the data word before scrambling
    function automatic void inject_error(longint beat, int lane, logic [15:0] pattern);
        int slot;
        if (beat <= tx_front) begin
            fail($sformatf("injection into beat %0d, already sent", beat));
        end
        ensure_beat(beat);
        slot = int'(beat % RING);
        ring_error[slot][lane] = ring_error[slot][lane] ^ pattern;
        ring_injected[slot] = 1'b1;
    endfunction

    function automatic bit lane_in_data(int lane, longint beat);
        return (beat >= mode_switch[lane]) ? mode_after[lane] : mode_before[lane];
    endfunction

    // The previous change of this lane must have passed on the wire
    function automatic void schedule_mode(int lane, bit data_mode, longint beat);
        mode_before[lane] = mode_after[lane];
        mode_after[lane] = data_mode;
        mode_switch[lane] = beat;
    endfunction

    // Data word of a lane before scrambling, with its injected errors
    function automatic logic [15:0] data_word(int lane, longint beat);
        int slot;
        ensure_beat(beat);
        slot = int'(beat % RING);
        return ring_clean[slot][lane] ^ ring_error[slot][lane];
    endfunction

    function automatic logic [15:0] lane_word(int lane, longint beat);
        int slot;
        bit data_mode;
        data_mode = lane_in_data(lane, beat);
        if (lane_quiet[lane] && !data_mode && (beat & 31) != 0) begin
            return 16'h0000;
        end
        ensure_beat(beat);
        slot = int'(beat % RING);
        return wire_word(lane, beat, data_mode, ring_clean[slot][lane] ^ ring_error[slot][lane]);
    endfunction

    // Word at rx_data of a lane for a beat, after its bit offset
    function automatic logic [15:0] pin_word(int lane, longint beat);
        logic [31:0] window;
        window = {lane_word(lane, beat), lane_word(lane, beat - 1)} >> (16 - lane_offset[lane]);
        return window[15:0];
    endfunction

    // Offsets at which the marker pattern shows in the receiver's window
    // of the pin words of this beat and the one before
    function automatic logic [15:0] marker_matches(int lane, longint beat);
        logic [31:0] window;
        logic [15:0] found_offsets;
        window = {pin_word(lane, beat), pin_word(lane, beat - 1)};
        for (int offset = 0; offset < 16; offset++) begin
            found_offsets[offset] = (window[offset + 6 +: 10] == MARKER_PATTERN);
        end
        return found_offsets;
    endfunction

    function automatic void record_arrival(longint beat, int lane, real time_ns);
        int slot;
        slot = int'(beat % RING);
        if (ring_tag[slot] == beat) begin
            ring_arrival[slot][lane] = time_ns;
        end
    endfunction

    // Beat that every running lane has passed on the wire
    function automatic longint slowest_beat();
        longint slowest;
        slowest = tx_front;
        for (int n = 0; n < LANES; n++) begin
            if (!lane_stopped[n] && lane_beat[n] < slowest) begin
                slowest = lane_beat[n];
            end
        end
        return slowest;
    endfunction

    // ========================================================================
    // Expected output of one beat
    // ========================================================================

    function automatic beat_result_t expected_beat(longint beat);
        int           slot;
        beat_words_t  words;
        beat_result_t result;

        ensure_beat(beat);
        slot = int'(beat % RING);
        if (!ring_injected[slot]) begin
            result.uncorrectable = 1'b0;
            result.slot_used = (active_map != '0);
            result.corrected_any = 1'b0;
            result.error_lanes = '0;
            result.error_symbols = 8'd0;
            for (int n = 0; n < DATA_LANES; n++) begin
                result.data[n] = ring_clean[slot][n];
            end
            return result;
        end
        for (int n = 0; n < LANES; n++) begin
            words[n] = ring_clean[slot][n] ^ ring_error[slot][n];
        end
        return decode_beat(words, active_map);
    endfunction

    function automatic bit beat_injected(longint beat);
        int slot;
        slot = int'(beat % RING);
        return ring_tag[slot] == beat && ring_injected[slot];
    endfunction

endpackage
