// ============================================================================
// fecrx_lanes_tb.sv : self-checking testbench of the lane partition
// ============================================================================

`timescale 1ns / 10fs

module fecrx_lanes_tb;

    import fecrx_model_pkg::*;

    localparam int  SLOTS          = 9;
    localparam real CORE_PERIOD_NS = 0.941;
    localparam real LANE_PERIOD_NS = 0.9999;
    localparam real WATCHDOG_NS    = 100000.0;
    localparam int  HISTORY        = 4096;
    localparam int  SATURATED      = 65535;
    localparam int  EB_ENTRIES     = 32;

    localparam int  MARKER_ERR = 0;
    localparam int  PRBS_ERR   = 1;
    localparam int  SYMBOL_ERR = 2;
    localparam int  ALIGN_ERR  = 3;

    // ========================================================================
    // Design
    // ========================================================================

    logic        rxclk       [SLOTS];
    logic        rx_rst_n    [SLOTS];
    logic [15:0] rx_data     [SLOTS];
    logic        core_clk = 1'b0;
    logic        core_rst_n;
    logic [15:0] col_data    [SLOTS];
    logic [5:0]  col_index   [SLOTS];
    logic        col_valid   [SLOTS];
    logic        col_ready   [SLOTS];
    logic        lane_up     [SLOTS];
    logic        lane_fault  [SLOTS];
    logic        lane_dead   [SLOTS];
    logic        lane_symerr [SLOTS];
    logic        reg_valid;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;
    logic        reg_ack;
    logic        scan_out;

    fecrx_lanes dut (
        .rxclk_0       (rxclk[0]),
        .rxclk_1       (rxclk[1]),
        .rxclk_2       (rxclk[2]),
        .rxclk_3       (rxclk[3]),
        .rxclk_4       (rxclk[4]),
        .rxclk_5       (rxclk[5]),
        .rxclk_6       (rxclk[6]),
        .rxclk_7       (rxclk[7]),
        .rxclk_8       (rxclk[8]),
        .rx_rst_n_0    (rx_rst_n[0]),
        .rx_rst_n_1    (rx_rst_n[1]),
        .rx_rst_n_2    (rx_rst_n[2]),
        .rx_rst_n_3    (rx_rst_n[3]),
        .rx_rst_n_4    (rx_rst_n[4]),
        .rx_rst_n_5    (rx_rst_n[5]),
        .rx_rst_n_6    (rx_rst_n[6]),
        .rx_rst_n_7    (rx_rst_n[7]),
        .rx_rst_n_8    (rx_rst_n[8]),
        .rx_data_0     (rx_data[0]),
        .rx_data_1     (rx_data[1]),
        .rx_data_2     (rx_data[2]),
        .rx_data_3     (rx_data[3]),
        .rx_data_4     (rx_data[4]),
        .rx_data_5     (rx_data[5]),
        .rx_data_6     (rx_data[6]),
        .rx_data_7     (rx_data[7]),
        .rx_data_8     (rx_data[8]),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .col_data_0    (col_data[0]),
        .col_index_0   (col_index[0]),
        .col_valid_0   (col_valid[0]),
        .col_ready_0   (col_ready[0]),
        .col_data_1    (col_data[1]),
        .col_index_1   (col_index[1]),
        .col_valid_1   (col_valid[1]),
        .col_ready_1   (col_ready[1]),
        .col_data_2    (col_data[2]),
        .col_index_2   (col_index[2]),
        .col_valid_2   (col_valid[2]),
        .col_ready_2   (col_ready[2]),
        .col_data_3    (col_data[3]),
        .col_index_3   (col_index[3]),
        .col_valid_3   (col_valid[3]),
        .col_ready_3   (col_ready[3]),
        .col_data_4    (col_data[4]),
        .col_index_4   (col_index[4]),
        .col_valid_4   (col_valid[4]),
        .col_ready_4   (col_ready[4]),
        .col_data_5    (col_data[5]),
        .col_index_5   (col_index[5]),
        .col_valid_5   (col_valid[5]),
        .col_ready_5   (col_ready[5]),
        .col_data_6    (col_data[6]),
        .col_index_6   (col_index[6]),
        .col_valid_6   (col_valid[6]),
        .col_ready_6   (col_ready[6]),
        .col_data_7    (col_data[7]),
        .col_index_7   (col_index[7]),
        .col_valid_7   (col_valid[7]),
        .col_ready_7   (col_ready[7]),
        .col_data_8    (col_data[8]),
        .col_index_8   (col_index[8]),
        .col_valid_8   (col_valid[8]),
        .col_ready_8   (col_ready[8]),
        .lane_up_0     (lane_up[0]),
        .lane_fault_0  (lane_fault[0]),
        .lane_dead_0   (lane_dead[0]),
        .lane_symerr_0 (lane_symerr[0]),
        .lane_up_1     (lane_up[1]),
        .lane_fault_1  (lane_fault[1]),
        .lane_dead_1   (lane_dead[1]),
        .lane_symerr_1 (lane_symerr[1]),
        .lane_up_2     (lane_up[2]),
        .lane_fault_2  (lane_fault[2]),
        .lane_dead_2   (lane_dead[2]),
        .lane_symerr_2 (lane_symerr[2]),
        .lane_up_3     (lane_up[3]),
        .lane_fault_3  (lane_fault[3]),
        .lane_dead_3   (lane_dead[3]),
        .lane_symerr_3 (lane_symerr[3]),
        .lane_up_4     (lane_up[4]),
        .lane_fault_4  (lane_fault[4]),
        .lane_dead_4   (lane_dead[4]),
        .lane_symerr_4 (lane_symerr[4]),
        .lane_up_5     (lane_up[5]),
        .lane_fault_5  (lane_fault[5]),
        .lane_dead_5   (lane_dead[5]),
        .lane_symerr_5 (lane_symerr[5]),
        .lane_up_6     (lane_up[6]),
        .lane_fault_6  (lane_fault[6]),
        .lane_dead_6   (lane_dead[6]),
        .lane_symerr_6 (lane_symerr[6]),
        .lane_up_7     (lane_up[7]),
        .lane_fault_7  (lane_fault[7]),
        .lane_dead_7   (lane_dead[7]),
        .lane_symerr_7 (lane_symerr[7]),
        .lane_up_8     (lane_up[8]),
        .lane_fault_8  (lane_fault[8]),
        .lane_dead_8   (lane_dead[8]),
        .lane_symerr_8 (lane_symerr[8]),
        .reg_valid     (reg_valid),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_ack       (reg_ack),
        .tck           (1'b0),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (1'b0),
        .scan_out      (scan_out)
    );

    int failures = 0;

    function automatic void fail(string message);
        failures++;
        if (failures <= 30) begin
            $display("ERROR at %0t: %s", $time, message);
        end
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

    // Lane phases take four values, as in the top's bench, because every
    // distinct edge time costs the simulator a full evaluation
    for (genvar k = 0; k < SLOTS; k++) begin : g_clock
        initial begin
            rxclk[k] = 1'b0;
            #(0.3 + 0.25 * real'(k % 4));
            forever begin
                #(LANE_PERIOD_NS / 2.0) rxclk[k] = 1'b1;
                #(LANE_PERIOD_NS / 2.0) rxclk[k] = 1'b0;
            end
        end
    end

    // ========================================================================
    // Transmitters
    // ========================================================================

    // Each lane trains with zero words between its markers, so that every
    // entry off a marker carries a PRBS error and only a marker can match
    // the marker pattern. A marker can be sent with one bit flipped. With
    // keyed_training the lanes train as the link does, with clean keystream
    // words, and a lane carries random data from the first beat with index
    // 0 after its request.
    longint      tx_beat       [SLOTS];
    logic [15:0] tx_previous   [SLOTS];
    longint      flipped_beat  [SLOTS];
    bit          keyed_training = 1'b0;
    bit          carry_request [SLOTS];
    bit          carrying      [SLOTS];
    logic [15:0] hist_data     [SLOTS][HISTORY];
    longint      hist_beat     [SLOTS][HISTORY];
    bit          hist_flipped  [SLOTS][HISTORY];
    bit          hist_carrying [SLOTS][HISTORY];

    for (genvar k = 0; k < SLOTS; k++) begin : g_transmitter
        always @(posedge rxclk[k]) begin
            longint      beat;
            logic [15:0] word;
            logic [31:0] stream;
            int          slot;

            beat = tx_beat[k] + 1;
            if ((beat & 63) == 0) begin
                carrying[k] = carry_request[k];
            end
            word = 16'h0000;
            if (carrying[k] || keyed_training) begin
                word = wire_word(k, beat, carrying[k], carrying[k] ? 16'($urandom) : 16'h0000);
            end else if ((beat & 31) == 0) begin
                word = marker_word(beat);
                if (beat == flipped_beat[k]) begin
                    word = word ^ 16'h0400;
                end
            end
            slot = int'(beat % HISTORY);
            hist_data[k][slot] = word ^ keystream_word(k, beat);
            hist_beat[k][slot] = beat;
            hist_flipped[k][slot] = (beat == flipped_beat[k]);
            hist_carrying[k][slot] = carrying[k];

            // The receiver sees the stream k bits late
            stream = {word, tx_previous[k]} >> (16 - k);
            rx_data[k] <= stream[15:0];
            tx_previous[k] = word;
            tx_beat[k] = beat;
        end
    end

    // ========================================================================
    // Column scoreboard and counter model
    // ========================================================================

    // Entries must leave each lane in transmitter order. After an overflow
    // that the bench causes, one restart is allowed: a first entry at a
    // later beat with index 0. After a lane reset the lane may instead
    // relock, with a first entry sent after the reset, which counts as no
    // error.
    bit          have_base      [SLOTS];
    longint      expect_beat    [SLOTS];
    longint      last_beat      [SLOTS];
    int          restarts_due   [SLOTS];
    int          restarts       [SLOTS];
    bit          relock_due     [SLOTS];
    longint      relock_floor   [SLOTS];
    bit          fault_allowed  [SLOTS];
    longint      transfers      [SLOTS];
    int unsigned model          [SLOTS][4];

    function automatic bit head_matches(int k, longint beat);
        int slot;
        slot = int'(beat % HISTORY);
        return hist_beat[k][slot] == beat && col_index[k] == 6'(beat & 63) && col_data[k] == hist_data[k][slot];
    endfunction

    function automatic longint find_start(int k);
        for (longint beat = tx_beat[k]; beat > tx_beat[k] - 400 && beat > last_beat[k]; beat--) begin
            if ((beat & 63) == 0 && head_matches(k, beat)) begin
                return beat;
            end
        end
        return -1;
    endfunction

    function automatic longint find_relock(int k);
        for (longint beat = tx_beat[k]; beat > relock_floor[k]; beat--) begin
            if ((beat & 63) == 0 && head_matches(k, beat)) begin
                return beat;
            end
        end
        return -1;
    endfunction

    // Beat near the expected one whose word the head carries
    function automatic string word_source(int k);
        for (longint beat = expect_beat[k] - 8; beat <= expect_beat[k] + 8 && beat <= tx_beat[k]; beat++) begin
            if (beat != expect_beat[k] && hist_beat[k][int'(beat % HISTORY)] == beat
                && hist_data[k][int'(beat % HISTORY)] == col_data[k]) begin
                return $sformatf(", the word of beat %0d", beat);
            end
        end
        return "";
    endfunction

    // The head starts a new sequence: the first entry after the reset, or
    // a restart that is due
    function automatic bit head_restarts(int k);
        if (have_base[k] && (restarts_due[k] == 0 || head_matches(k, expect_beat[k]))) begin
            return 1'b0;
        end
        return col_index[k] == 6'd0 && find_start(k) >= 0;
    endfunction

    // Counter increments of one transfer
    function automatic void judge_entry(int k, ref bit increment [4]);
        longint beat;
        int     slot;

        if (have_base[k] && head_matches(k, expect_beat[k])) begin
            beat = expect_beat[k];
        end else if (relock_due[k] && col_index[k] == 6'd0 && find_relock(k) >= 0) begin
            beat = find_relock(k);
            relock_due[k] = 1'b0;
            have_base[k] = 1'b1;
        end else if (head_restarts(k)) begin
            beat = find_start(k);
            increment[ALIGN_ERR] = have_base[k];
            if (have_base[k]) begin
                restarts_due[k]--;
                restarts[k]++;
            end
            have_base[k] = 1'b1;
        end else begin
            fail($sformatf("lane %0d: entry index %0d data %h, expected beat %0d index %0d data %h%s", k,
                           col_index[k], col_data[k], expect_beat[k], expect_beat[k] & 63,
                           hist_data[k][int'(expect_beat[k] % HISTORY)], word_source(k)));

            // A wrong word under the expected index takes that beat's place,
            // so the entries after it are still judged in order
            if (have_base[k] && col_index[k] == 6'(expect_beat[k] & 63)) begin
                expect_beat[k]++;
            end else begin
                have_base[k] = 1'b0;
            end
            return;
        end
        slot = int'(beat % HISTORY);
        increment[MARKER_ERR] = hist_flipped[k][slot];
        increment[PRBS_ERR] = (beat & 31) != 0 && col_data[k] != 16'h0000 && !hist_carrying[k][slot];
        expect_beat[k] = beat + 1;
        last_beat[k] = beat;
        transfers[k]++;
    endfunction

    // Register request as sampled at the pins, and its answer two edges later
    bit          request_valid;
    bit          request_write;
    logic [7:0]  request_addr;
    int          answer_wait = 0;
    bit          answer_write;
    logic [31:0] answer_expected;
    logic [7:0]  answer_addr;
    bit          bus_busy = 1'b0;
    logic [31:0] last_read;
    string       access_name [2] = '{"read", "write"};

    // Outputs are judged only once the core reset has acted
    int          reset_low_cycles = 0;
    bit          reset_seen = 1'b0;

    function automatic int unsigned saturate(int unsigned value);
        return (value > SATURATED) ? SATURATED : value;
    endfunction

    // A read returns the value before an increment of the same edge, and a
    // clear keeps that increment (Masvingo-FECRX Interface, sections 3 and 8)
    always @(posedge core_clk) begin
        reset_low_cycles = core_rst_n ? 0 : reset_low_cycles + 1;
        if (reset_low_cycles > 1) begin
            reset_seen = 1'b1;
        end
        if (reset_seen && core_rst_n) begin
            judge_edge();
        end
    end

    task automatic judge_edge();
        bit increment [4];
        int lane;
        int counter;

        if (answer_wait == 1) begin
            if (reg_ack !== 1'b1) begin
                fail("reg_ack missing two cycles after reg_valid");
            end else if (reg_rdata !== answer_expected) begin
                fail($sformatf("%s of %h answered %0d, expected %0d", access_name[answer_write],
                               answer_addr, reg_rdata, answer_expected));
            end
            last_read = reg_rdata;
            bus_busy = 1'b0;
        end else if (reg_ack !== 1'b0 && core_rst_n) begin
            fail("reg_ack without a request two cycles earlier");
        end
        if (answer_wait > 0) begin
            answer_wait--;
        end

        lane = -1;
        counter = -1;
        if (reg_valid === 1'b1) begin
            answer_wait = 2;
            answer_write = reg_write;
            answer_addr = reg_addr;
            answer_expected = 32'd0;
            if (reg_addr[7:4] < 4'(SLOTS) && reg_addr[3:0] >= 4'd1 && reg_addr[3:0] <= 4'd4) begin
                lane = int'(reg_addr[7:4]);
                counter = int'(reg_addr[3:0]) - 1;
            end
        end

        for (int k = 0; k < SLOTS; k++) begin
            increment = '{1'b0, 1'b0, 1'b0, 1'b0};
            if (col_valid[k] === 1'b1 && col_ready[k] === 1'b1) begin
                judge_entry(k, increment);
            end
            increment[SYMBOL_ERR] = (lane_symerr[k] === 1'b1);
            for (int c = 0; c < 4; c++) begin
                if (k == lane && c == counter) begin
                    if (!reg_write) begin
                        answer_expected = 32'(model[k][c]);
                        model[k][c] = saturate(model[k][c] + increment[c]);
                    end else begin
                        model[k][c] = increment[c];
                    end
                end else begin
                    model[k][c] = saturate(model[k][c] + increment[c]);
                end
            end
            if (lane_fault[k] === 1'b1 && started && !fault_allowed[k]) begin
                fail($sformatf("lane %0d faults although it is dead", k));
            end
        end
    endtask

    // ========================================================================
    // Drivers
    // ========================================================================

    // Inputs change at the falling edge and are taken at the rising one.
    // A collision request waits with the lane's head until the bus is free
    // and then pops it in the cycle of the register access.
    bit          hold          [SLOTS];
    int          stop_entry = -1;
    bit          started = 1'b0;
    bit          symerr_always = 1'b0;
    int          symerr_percent = 0;
    int          ready_percent = 100;

    bit          request_pending = 1'b0;
    bit          pending_write;
    logic [7:0]  pending_addr;
    bit          pending_fixed = 1'b0;
    logic [31:0] pending_wdata;

    // Symbol pulses and held relock entries at numbered core edges (the
    // count runs in the fault hold section)
    longint      core_edge = 0;
    longint      symerr_from   [SLOTS] = '{default: -1};
    longint      symerr_to     [SLOTS] = '{default: -1};
    bit          restart_held  [SLOTS] = '{default: 1'b0};
    longint      release_edge  [SLOTS] = '{default: -1};

    int          collide_lane = -1;
    bit          collide_write;
    int          collide_counter;
    longint      collide_beat;
    bit          collide_restart;
    bit          collided;

    function automatic bit collide_target();
        int k;
        k = collide_lane;
        if (col_valid[k] !== 1'b1) begin
            return 1'b0;
        end
        if (collide_restart) begin
            return head_restarts(k) && have_base[k];
        end
        return have_base[k] && expect_beat[k] == collide_beat && head_matches(k, collide_beat);
    endfunction

    // The head holds a restart entry until the edge chosen for its transfer
    function automatic bit entry_held(int k);
        return restart_held[k] && core_edge + 1 != release_edge[k] && col_valid[k] === 1'b1 && have_base[k]
               && head_restarts(k);
    endfunction

    always @(negedge core_clk) begin
        bit at_target;

        reg_valid <= 1'b0;
        at_target = 1'b0;
        if (collide_lane >= 0) begin
            at_target = collide_target();
        end
        for (int k = 0; k < SLOTS; k++) begin
            if (stop_entry >= 0 && (transfers[k] % EB_ENTRIES) == stop_entry) begin
                hold[k] = 1'b1;
            end
            col_ready[k] <= reset_seen && !hold[k] && !(at_target && k == collide_lane) && !entry_held(k)
                            && ($urandom_range(0, 99) < ready_percent);
            lane_symerr[k] <= symerr_always || ($urandom_range(0, 99) < symerr_percent)
                              || (core_edge + 1 >= symerr_from[k] && core_edge + 1 <= symerr_to[k]);
        end
        if (!bus_busy && at_target) begin
            col_ready[collide_lane] <= 1'b1;
            reg_valid <= 1'b1;
            reg_write <= collide_write;
            reg_addr <= {4'(collide_lane), 4'(collide_counter + 1)};
            reg_wdata <= 32'($urandom);
            bus_busy = 1'b1;
            collided = 1'b1;
            collide_lane = -1;
        end else if (!bus_busy && request_pending) begin
            reg_valid <= 1'b1;
            reg_write <= pending_write;
            reg_addr <= pending_addr;
            reg_wdata <= pending_fixed ? pending_wdata : 32'($urandom);
            bus_busy = 1'b1;
            request_pending = 1'b0;
        end
    end

    task automatic cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic access(bit write, int lane, int counter);
        while (request_pending || bus_busy) begin
            cycles(1);
        end
        pending_write = write;
        pending_addr = {4'(lane), 4'(counter + 1)};
        request_pending = 1'b1;
        while (request_pending || bus_busy) begin
            cycles(1);
        end
    endtask

    // Register access in the cycle in which the lane pops a chosen entry
    task automatic collide(int lane, int counter, bit write, bit restart, longint beat);
        int waited;
        while (request_pending || bus_busy) begin
            cycles(1);
        end
        collided = 1'b0;
        collide_counter = counter;
        collide_write = write;
        collide_restart = restart;
        collide_beat = beat;
        collide_lane = lane;
        waited = 0;
        while ((!collided || bus_busy) && waited < 2000) begin
            cycles(1);
            waited++;
        end
        if (!collided) begin
            fail($sformatf("lane %0d never popped the entry chosen for a collision", lane));
            collide_lane = -1;
        end
    endtask

    task automatic read_all();
        for (int k = 0; k < SLOTS; k++) begin
            for (int c = 0; c < 4; c++) begin
                access(1'b0, k, c);
            end
        end
    endtask

    task automatic wait_beats(int count);
        longint target;
        target = tx_beat[0] + count;
        while (tx_beat[0] < target) begin
            cycles(1);
        end
    endtask

    // Every lane locks and delivers a first run of entries
    task automatic start();
        int waited;
        core_rst_n = 1'b0;
        for (int k = 0; k < SLOTS; k++) begin
            rx_rst_n[k] = 1'b0;
            lane_dead[k] = 1'b1;
            hold[k] = 1'b0;
            tx_beat[k] = 64'd4096 + 64'(37 * k);
            tx_previous[k] = 16'h0000;
            flipped_beat[k] = -1;
            have_base[k] = 1'b0;
            restarts_due[k] = 0;
            restarts[k] = 0;
            relock_due[k] = 1'b0;
            relock_floor[k] = 0;
            fault_allowed[k] = 1'b0;
            carry_request[k] = 1'b0;
            carrying[k] = 1'b0;
            transfers[k] = 0;
            last_beat[k] = 0;
            for (int c = 0; c < 4; c++) begin
                model[k][c] = 0;
            end
        end
        #(40.0);
        for (int k = 0; k < SLOTS; k++) begin
            rx_rst_n[k] = 1'b1;
        end
        core_rst_n = 1'b1;
        waited = 0;
        for (int k = 0; k < SLOTS; k++) begin
            while (transfers[k] < 64 && waited < 2000) begin
                cycles(1);
                waited++;
            end
            if (transfers[k] < 64) begin
                fail($sformatf("lane %0d delivered %0d entries after the reset", k, transfers[k]));
            end
        end
        started = 1'b1;
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // Random reads and clears meet the increments of every counter, then
    // PRBS_ERR and SYMBOL_ERR of all nine lanes count past 65,535 and must
    // hold there. Symbol errors come every cycle, PRBS errors with 31 of
    // every 32 entries.
    task automatic run_saturation();
        bit reached;

        symerr_percent = 30;
        for (int i = 0; i < 200; i++) begin
            access($urandom_range(0, 1), $urandom_range(0, SLOTS - 1), $urandom_range(PRBS_ERR, SYMBOL_ERR));
        end

        symerr_percent = 0;
        symerr_always = 1'b1;
        for (int k = 0; k < SLOTS; k++) begin
            access(1'b1, k, PRBS_ERR);
            access(1'b1, k, SYMBOL_ERR);
        end
        do begin
            cycles(4096);
            access(1'b0, $urandom_range(0, SLOTS - 1), $urandom_range(PRBS_ERR, SYMBOL_ERR));
            reached = 1'b1;
            for (int k = 0; k < SLOTS; k++) begin
                if (model[k][PRBS_ERR] < SATURATED || model[k][SYMBOL_ERR] < SATURATED) begin
                    reached = 1'b0;
                end
            end
        end while (!reached);
        cycles(512);
        read_all();
        for (int k = 0; k < SLOTS; k++) begin
            access(1'b0, k, PRBS_ERR);
            if (last_read != 32'(SATURATED)) begin
                fail($sformatf("lane %0d PRBS_ERR %0d past saturation", k, last_read));
            end
            access(1'b0, k, SYMBOL_ERR);
            if (last_read != 32'(SATURATED)) begin
                fail($sformatf("lane %0d SYMBOL_ERR %0d past saturation", k, last_read));
            end
        end

        // A clear restarts a saturated counter
        symerr_always = 1'b0;
        symerr_percent = 30;
        for (int i = 0; i < 36; i++) begin
            access($urandom_range(0, 1), $urandom_range(0, SLOTS - 1), $urandom_range(PRBS_ERR, SYMBOL_ERR));
        end
        read_all();
    endtask

    // Each lane's elastic buffer is made to overflow with its write pointer
    // at each of the 32 entries in turn: pops stop with the transfer count
    // at that entry, the lane fills the buffer, drops a beat and hunts. The
    // buffered entries must come out unchanged and in order, followed by a
    // first entry at a later marker, which counts in ALIGN_ERR. A flipped
    // marker before each overflow counts in MARKER_ERR. Reads and clears
    // of both counters meet their increments at the pins.
    task automatic run_overflow();
        int     lane;
        int     waited;
        bit     done;
        longint marker;

        symerr_percent = 10;
        for (int entry = 0; entry < EB_ENTRIES; entry++) begin
            lane = entry % SLOTS;

            // Marker error, met by a read or a clear
            marker = ((tx_beat[lane] + 40) | 31) + 1;
            flipped_beat[lane] = marker;
            collide(lane, MARKER_ERR, entry[0], 1'b0, marker);

            stop_entry = entry;
            for (int k = 0; k < SLOTS; k++) begin
                while (!hold[k]) begin
                    cycles(1);
                end
            end
            stop_entry = -1;
            wait_beats(EB_ENTRIES + 16);
            for (int k = 0; k < SLOTS; k++) begin
                restarts_due[k] = 1;
                hold[k] = 1'b0;
            end

            // The relock's first entry, met by a read or a clear
            collide(lane, ALIGN_ERR, !entry[0], 1'b1, 0);
            waited = 0;
            do begin
                cycles(1);
                waited++;
                done = 1'b1;
                for (int k = 0; k < SLOTS; k++) begin
                    done = done && (restarts_due[k] == 0);
                end
            end while (!done && waited < 2000);
            for (int k = 0; k < SLOTS; k++) begin
                if (restarts_due[k] != 0) begin
                    fail($sformatf("lane %0d did not restart after its overflow at entry %0d", k, entry));
                    restarts_due[k] = 0;
                end
            end
        end
        read_all();
        for (int k = 0; k < SLOTS; k++) begin
            if (restarts[k] != EB_ENTRIES) begin
                fail($sformatf("lane %0d restarted %0d times in %0d overflows", k, restarts[k], EB_ENTRIES));
            end
        end
    endtask

    // Lane 4 carries data while every lane is live, and is reset for 20 ns
    // in traffic, with the assertion at each sixteenth of the core cycle and
    // one to ten core edges after the send of a beat with index 0 mod 32.
    // That beat goes into entry 0, where the reset write pointer points
    // again, so the sweep spans the write of that entry and its pop. Every
    // transfer of every lane is judged, and no counter may change over the
    // run.
    localparam int  RESET_LANE     = 4;
    localparam int  RESET_PHASES   = 16;
    localparam int  RESET_EDGES    = 10;
    localparam real LANE_RESET_NS  = 20.0;

    string       counter_name [4] = '{"MARKER_ERR", "PRBS_ERR", "SYMBOL_ERR", "ALIGN_ERR"};
    bit          phase_failed [RESET_PHASES];

    task automatic wait_lane_beats(int lane, int count);
        longint target;
        target = tx_beat[lane] + count;
        while (tx_beat[lane] < target) begin
            cycles(1);
        end
    endtask

    task automatic reset_in_traffic(int lane, int phase, int edges);
        longint  marker;
        longint  sent;
        realtime asserted;
        int      failures_before;
        int      waited;

        failures_before = failures;

        // Assertion after the send of a beat for entry 0, with index 0 and
        // 32 in turn
        marker = (tx_beat[lane] | 31) + 1 + 32 * (edges % 2);
        wait (tx_beat[lane] >= marker);
        repeat (edges + 1) @(posedge core_clk);
        #(real'(phase) * CORE_PERIOD_NS / real'(RESET_PHASES));
        rx_rst_n[lane] = 1'b0;
        asserted = $realtime;
        relock_due[lane] = 1'b1;
        relock_floor[lane] = tx_beat[lane];
        fault_allowed[lane] = 1'b1;
        carry_request[lane] = 1'b0;

        // The top marks a reset lane dead through its own synchronizer
        repeat (3) @(negedge core_clk);
        lane_dead[lane] = 1'b1;
        #(LANE_RESET_NS - ($realtime - asserted));
        rx_rst_n[lane] = 1'b1;

        // Relock on training, then live and carrying data again
        waited = 0;
        while (relock_due[lane] && waited < 1000) begin
            cycles(1);
            waited++;
        end
        if (relock_due[lane]) begin
            fail($sformatf("lane %0d did not relock after its reset", lane));
            relock_due[lane] = 1'b0;
        end
        fault_allowed[lane] = 1'b0;
        @(negedge core_clk);
        lane_dead[lane] = 1'b0;
        wait_lane_beats(lane, 8);
        carry_request[lane] = 1'b1;
        while (!carrying[lane]) begin
            cycles(1);
        end
        sent = tx_beat[lane];
        waited = 0;
        while (last_beat[lane] < sent + 16 && waited < 1000) begin
            cycles(1);
            waited++;
        end
        if (last_beat[lane] < sent + 16) begin
            fail($sformatf("lane %0d carries no data after its reset", lane));
        end

        if (failures > failures_before) begin
            phase_failed[phase] = 1'b1;
            $display("lane %0d: reset at phase %0d/%0d, %0d core edges after beat %0d was sent, failed", lane, phase,
                     RESET_PHASES, edges + 1, marker);
        end
    endtask

    task automatic run_lane_reset_traffic();
        int unsigned starting [SLOTS][4];
        string       phases;

        // Clean training, then every lane live and carrying data
        keyed_training = 1'b1;
        wait_beats(64);
        @(negedge core_clk);
        for (int k = 0; k < SLOTS; k++) begin
            lane_dead[k] = 1'b0;
        end
        wait_beats(8);
        for (int k = 0; k < SLOTS; k++) begin
            carry_request[k] = 1'b1;
        end
        wait_beats(128);

        // Counters before
        for (int k = 0; k < SLOTS; k++) begin
            for (int c = 0; c < 4; c++) begin
                access(1'b0, k, c);
                starting[k][c] = last_read;
            end
        end

        for (int phase = 0; phase < RESET_PHASES; phase++) begin
            for (int edges = 0; edges < RESET_EDGES; edges++) begin
                reset_in_traffic(RESET_LANE, phase, edges);
            end
        end
        wait_beats(64);

        // Counters after
        for (int k = 0; k < SLOTS; k++) begin
            for (int c = 0; c < 4; c++) begin
                access(1'b0, k, c);
                if (last_read != 32'(starting[k][c])) begin
                    fail($sformatf("lane %0d %s went from %0d to %0d over the lane resets", k, counter_name[c],
                                   starting[k][c], last_read));
                end
            end
        end

        phases = "";
        for (int phase = 0; phase < RESET_PHASES; phase++) begin
            if (phase_failed[phase]) begin
                phases = {phases, $sformatf(" %0d", phase)};
            end
        end
        if (phases != "") begin
            $display("lane %0d failed at phases%s of %0d", RESET_LANE, phases, RESET_PHASES);
        end
    endtask

    // ========================================================================
    // Fault hold
    // ========================================================================

    // Lane 5 faults at a threshold of 0 on single increments placed around
    // the live edges of the fault rule: symbol pulses after lane_dead_5
    // falls, after a core reset with the lane live and while it is dead,
    // and relock entries popped around a change of lane_dead_5.
    localparam int FAULT_LANE      = 5;
    localparam int LIVE_HOLD       = 15;
    localparam int FAULT_WAIT      = 8;
    localparam int LAST_OFFSET     = 20;
    localparam int PARTITION       = 15;
    localparam int FAULT_THRESHOLD = 0;
    localparam int FAULT_WINDOW    = 1;

    // A window of 2^15 core cycles is longer than the run, so no window
    // ends between an increment and its fault
    localparam int WINDOW_BITS     = 15;

    int          fault_total = 0;
    longint      fault_edge = -1;
    int          symbol_sent = 0;
    int          align_sent = 0;
    bit          transfer_seen;

    // Edge count and the fault lane's outputs, in one process so that
    // every sample is taken under the count of its own edge
    always @(posedge core_clk) begin
        core_edge++;
        if (lane_fault[FAULT_LANE] === 1'b1 && core_rst_n) begin
            fault_total++;
            fault_edge = core_edge;
        end
        if (core_edge == release_edge[FAULT_LANE]) begin
            transfer_seen = col_valid[FAULT_LANE] === 1'b1 && col_ready[FAULT_LANE] === 1'b1;
        end
    end

    task automatic write_partition(int register, logic [31:0] value);
        while (request_pending || bus_busy) begin
            cycles(1);
        end
        pending_write = 1'b1;
        pending_addr = {4'(PARTITION), 4'(register)};
        pending_wdata = value;
        pending_fixed = 1'b1;
        request_pending = 1'b1;
        while (request_pending || bus_busy) begin
            cycles(1);
        end
        pending_fixed = 1'b0;
    endtask

    // Returns at the falling edge after the rising edge numbered target
    task automatic wait_edge(longint target);
        do begin
            @(negedge core_clk);
        end while (core_edge < target);
    endtask

    // Faults since a step began, against the one expected after the edge
    // of its counted event
    task automatic judge_faults(string step, int faults_before, bit expected, longint event_edge);
        int    seen;
        string noun;

        seen = fault_total - faults_before;
        noun = "faults";
        if (seen == 1) begin
            noun = "fault";
        end
        if (expected && seen == 0) begin
            fail($sformatf("lane %0d: %s gave no fault, expected one", FAULT_LANE, step));
        end else if (!expected && seen > 0) begin
            fail($sformatf("lane %0d: %s gave %0d %s (the last at edge %0d), expected none", FAULT_LANE, step,
                           seen, noun, fault_edge));
        end else if (seen > 1) begin
            fail($sformatf("lane %0d: %s gave %0d faults, expected one", FAULT_LANE, step, seen));
        end else if (expected && (fault_edge <= event_edge || fault_edge > event_edge + FAULT_WAIT)) begin
            fail($sformatf("lane %0d: %s faulted at edge %0d, %0d edges after the event", FAULT_LANE, step,
                           fault_edge, fault_edge - event_edge));
        end
        $display("lane %0d: %s, %0d %s", FAULT_LANE, step, seen, noun);
    endtask

    // Both counters must hold every increment sent, dead or live
    task automatic check_sent();
        access(1'b0, FAULT_LANE, SYMBOL_ERR);
        if (last_read != 32'(symbol_sent)) begin
            fail($sformatf("lane %0d SYMBOL_ERR %0d after %0d symbol pulses", FAULT_LANE, last_read, symbol_sent));
        end
        access(1'b0, FAULT_LANE, ALIGN_ERR);
        if (last_read != 32'(align_sent)) begin
            fail($sformatf("lane %0d ALIGN_ERR %0d after %0d relock entries", FAULT_LANE, last_read, align_sent));
        end
    endtask

    // A pulse sampled at the pins at edge P is held by the increment
    // register from P on, which is where it arrives at the fault monitor.
    // With D the first edge that samples lane_dead_k at 0, the lane has then
    // been live for P - D + 1 cycles, so the pulse counts from P = D + 14 on
    // and not at D + 13. The beats read at E0 = D to D + 2 report at D + 11
    // to D + 13, the first three beats read after a clear.
    function automatic bit symbol_counts(int offset);
        return offset >= LIVE_HOLD - 1;
    endfunction

    task automatic symbol_after_fall(int offset);
        longint live_edge;
        int     faults_before;

        @(negedge core_clk);
        lane_dead[FAULT_LANE] = 1'b1;
        repeat (4) @(negedge core_clk);
        faults_before = fault_total;
        lane_dead[FAULT_LANE] = 1'b0;
        live_edge = core_edge + 1;
        symerr_from[FAULT_LANE] = live_edge + offset;
        symerr_to[FAULT_LANE] = live_edge + offset;
        symbol_sent++;
        wait_edge(live_edge + offset + FAULT_WAIT);
        judge_faults($sformatf("symbol pulse in live cycle %0d after lane_dead fell", offset + 1), faults_before,
                     symbol_counts(offset), live_edge + offset);
    endtask

    // The core domain leaves reset at the third edge after core_rst_n rises,
    // because its synchronizer holds it for two cycles. That edge takes the
    // place of D, with lane_dead_5 held at 0 through the reset.
    task automatic symbol_after_reset(int offset);
        longint live_edge;
        int     faults_before;

        @(negedge core_clk);
        core_rst_n = 1'b0;
        for (int k = 0; k < SLOTS; k++) begin
            have_base[k] = 1'b0;
            restarts_due[k] = 0;
            for (int c = 0; c < 4; c++) begin
                model[k][c] = 0;
            end
        end
        symbol_sent = 0;
        align_sent = 0;
        #(40.0);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        live_edge = core_edge + 3;
        symerr_from[FAULT_LANE] = live_edge + offset;
        symerr_to[FAULT_LANE] = live_edge + offset;
        symbol_sent++;
        faults_before = fault_total;

        // Threshold and window written in the first cycles out of reset
        wait_edge(live_edge - 2);
        @(posedge core_clk);
        write_partition(FAULT_THRESHOLD, 32'd0);
        write_partition(FAULT_WINDOW, 32'(WINDOW_BITS));
        wait_edge(live_edge + offset + FAULT_WAIT);
        judge_faults($sformatf("symbol pulse in live cycle %0d after the core reset", offset + 1), faults_before,
                     symbol_counts(offset), live_edge + offset);
    endtask

    // A pulse in every cycle of a dead stretch, from the edge that first
    // samples lane_dead_5 at 1
    task automatic symbol_while_dead();
        longint dead_edge;
        int     faults_before;

        @(negedge core_clk);
        lane_dead[FAULT_LANE] = 1'b0;
        repeat (LIVE_HOLD + 8) @(negedge core_clk);
        faults_before = fault_total;
        lane_dead[FAULT_LANE] = 1'b1;
        dead_edge = core_edge + 1;
        symerr_from[FAULT_LANE] = dead_edge;
        symerr_to[FAULT_LANE] = dead_edge + LAST_OFFSET;
        symbol_sent += LAST_OFFSET + 1;
        wait_edge(dead_edge + LAST_OFFSET + FAULT_WAIT);
        judge_faults($sformatf("%0d symbol pulses from the first dead edge on", LAST_OFFSET + 1), faults_before, 1'b0,
                     dead_edge);
    endtask

    // A relock entry of lane 5 is popped at edge T, with lane_dead_5
    // sampled at the given values over the four edges before T, at T and
    // at T + 1. It counts only if lane_dead_5 is 0 at T.
    task automatic align_entry(bit dead_before, bit dead_at, bit dead_after);
        longint transfer_edge;
        int     faults_before;
        int     waited;

        // Overflow, then hold the relock entry at the head
        faults_before = fault_total;
        restart_held[FAULT_LANE] = 1'b1;
        hold[FAULT_LANE] = 1'b1;
        wait_lane_beats(FAULT_LANE, EB_ENTRIES + 16);
        restarts_due[FAULT_LANE] = 1;
        hold[FAULT_LANE] = 1'b0;
        waited = 0;
        do begin
            @(negedge core_clk);
            waited++;
        end while (!(col_valid[FAULT_LANE] === 1'b1 && have_base[FAULT_LANE] && head_restarts(FAULT_LANE))
                   && waited < 2000);
        if (waited >= 2000) begin
            fail($sformatf("lane %0d did not relock after its overflow", FAULT_LANE));
            restart_held[FAULT_LANE] = 1'b0;
            return;
        end

        // Dead bit around the transfer
        lane_dead[FAULT_LANE] = dead_before;
        transfer_edge = core_edge + 5;
        release_edge[FAULT_LANE] = transfer_edge;
        transfer_seen = 1'b0;
        wait_edge(transfer_edge - 1);
        lane_dead[FAULT_LANE] = dead_at;
        @(negedge core_clk);
        lane_dead[FAULT_LANE] = dead_after;
        align_sent++;
        wait_edge(transfer_edge + FAULT_WAIT);
        restart_held[FAULT_LANE] = 1'b0;
        release_edge[FAULT_LANE] = -1;
        if (!transfer_seen || restarts_due[FAULT_LANE] != 0) begin
            fail($sformatf("lane %0d: the relock entry was not popped at edge %0d", FAULT_LANE, transfer_edge));
        end
        judge_faults($sformatf("relock entry popped with lane_dead %0d, %0d, %0d before, at and after it",
                               dead_before, dead_at, dead_after), faults_before, !dead_at, transfer_edge);
    endtask

    task automatic run_fault_hold();
        longint delivered [SLOTS];
        int     waited;

        // Clean training, so that PRBS_ERR does not depend on when the
        // receive side learns of the dead bit
        keyed_training = 1'b1;
        wait_beats(64);
        fault_allowed[FAULT_LANE] = 1'b1;
        write_partition(FAULT_THRESHOLD, 32'd0);
        write_partition(FAULT_WINDOW, 32'(WINDOW_BITS));
        access(1'b1, FAULT_LANE, SYMBOL_ERR);
        access(1'b1, FAULT_LANE, ALIGN_ERR);

        // Symbol pulses after lane_dead falls, and while it is 1
        for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
            symbol_after_fall(offset);
        end
        symbol_while_dead();
        check_sent();

        // Relock entries around a change of lane_dead
        align_entry(1'b1, 1'b1, 1'b0);
        align_entry(1'b1, 1'b0, 1'b0);
        align_entry(1'b0, 1'b0, 1'b1);
        align_entry(1'b0, 1'b0, 1'b0);
        check_sent();

        // Symbol pulses after a core reset with lane 5 live
        @(negedge core_clk);
        lane_dead[FAULT_LANE] = 1'b0;
        for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
            symbol_after_reset(offset);
        end
        check_sent();

        // Every lane delivers again after the last reset
        for (int k = 0; k < SLOTS; k++) begin
            delivered[k] = transfers[k];
        end
        waited = 0;
        for (int k = 0; k < SLOTS; k++) begin
            while (transfers[k] < delivered[k] + 64 && waited < 2000) begin
                cycles(1);
                waited++;
            end
            if (transfers[k] < delivered[k] + 64) begin
                fail($sformatf("lane %0d delivered %0d entries after the last core reset", k,
                               transfers[k] - delivered[k]));
            end
        end
        read_all();
    endtask

    string test_name;
    int    seed;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "saturation";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        build_tables();
        reg_valid = 1'b0;
        reg_write = 1'b0;
        reg_addr = 8'd0;
        reg_wdata = 32'd0;
        for (int k = 0; k < SLOTS; k++) begin
            col_ready[k] = 1'b0;
            lane_symerr[k] = 1'b0;
            lane_dead[k] = 1'b1;
            rx_data[k] = 16'd0;
        end
        start();
        case (test_name)
            "saturation":         run_saturation();
            "overflow":           run_overflow();
            "lane_reset_traffic": run_lane_reset_traffic();
            "fault_hold":         run_fault_hold();
            default:              fail($sformatf("unknown run %s", test_name));
        endcase
        finish();
    end

    task automatic finish();
        for (int k = 0; k < SLOTS; k++) begin
            $display("lane %0d: %0d entries, %0d restarts, counters %0d %0d %0d %0d", k, transfers[k], restarts[k],
                     model[k][MARKER_ERR], model[k][PRBS_ERR], model[k][SYMBOL_ERR], model[k][ALIGN_ERR]);
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d checks failed", failures);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    initial begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
        finish();
    end

endmodule
