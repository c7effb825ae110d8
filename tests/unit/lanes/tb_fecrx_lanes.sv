// ============================================================================
// tb_fecrx_lanes.sv : unit testbench of the nine-lane partition
// ============================================================================

`timescale 1ps / 1fs

module tb_fecrx_lanes;

    localparam int         LANES     = 9;
    localparam logic [9:0] MARKER    = 10'h34E;
    localparam int         HISTORY   = 4096;
    localparam real        CORE_HALF = 470.5;

    localparam byte ERR_NONE   = 0;
    localparam byte ERR_PRBS   = 1;
    localparam byte ERR_MARKER = 2;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        rxclk       [LANES];
    logic        rx_rst_n    [LANES];
    logic [15:0] rx_data     [LANES];
    logic        core_clk;
    logic        core_rst_n;
    logic [15:0] col_data    [LANES];
    logic [5:0]  col_index   [LANES];
    logic        col_valid   [LANES];
    logic        col_ready   [LANES];
    logic        lane_up     [LANES];
    logic        lane_fault  [LANES];
    logic        lane_dead   [LANES];
    logic        lane_symerr [LANES];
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

    // ------------------------------------------------------------------------
    // Failure accounting
    // ------------------------------------------------------------------------

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %t: %s", $realtime, message);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Keystream table
    // ------------------------------------------------------------------------

    logic [15:0] keystream [LANES][64];

    function automatic void build_keystream();
        logic [30:0] state;
        logic        new_bit;
        for (int lane = 0; lane < LANES; lane++) begin
            state = 31'h12345678 + 31'(lane);
            for (int beat = 0; beat < 64; beat++) begin
                for (int step = 0; step < 16; step++) begin
                    new_bit                      = state[30] ^ state[27];
                    state                        = {state[29:0], new_bit};
                    keystream[lane][beat][step] = new_bit;
                end
            end
        end
    endfunction

    function automatic logic [15:0] payload(int lane, int unsigned beat);
        return 16'(beat * 40503 + lane * 7919 + 12345);
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    bit lane_run [LANES];

    initial begin
        core_clk = 1'b0;
        forever begin
            #(CORE_HALF);
            core_clk = ~core_clk;
        end
    end

    // Lane clocks within 100 ppm of 1 GHz, each with its own phase
    for (genvar k = 0; k < LANES; k++) begin : g_lane_clock
        initial begin
            rxclk[k] = 1'b0;
            #(37.0 * k + 11.0);
            forever begin
                #((999.9 + 0.025 * k) / 2.0);
                rxclk[k] = lane_run[k] ? ~rxclk[k] : 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane transmitters
    // ------------------------------------------------------------------------

    int unsigned tx_beat       [LANES];
    int unsigned tx_jump       [LANES];
    bit          tx_data_mode  [LANES];
    bit          tx_mode_req   [LANES];
    int          tx_offset     [LANES];
    logic [15:0] tx_prev       [LANES];
    int          inject_prbs   [LANES];
    int          inject_marker [LANES];

    logic [15:0] hist_data [LANES][HISTORY];
    byte         hist_err  [LANES][HISTORY];
    bit          hist_mode [LANES][HISTORY];
    int unsigned hist_beat [LANES][HISTORY];

    function automatic logic [15:0] tx_step(int lane);
        int unsigned beat;
        logic [15:0] word;
        logic [15:0] flip;
        logic [31:0] stream;
        int          slot;
        byte         err;

        beat          = tx_beat[lane] + 1 + tx_jump[lane];
        tx_jump[lane] = 0;
        if (beat % 64 == 0) begin
            tx_data_mode[lane] = tx_mode_req[lane];
        end

        err  = ERR_NONE;
        flip = 16'd0;
        if (tx_data_mode[lane]) begin
            word = payload(lane, beat) ^ keystream[lane][beat % 64];
        end else if (beat % 32 == 0) begin
            word = {MARKER, beat[10:5]};
            if (inject_marker[lane] > 0) begin
                flip = 16'h8000;
                err  = ERR_MARKER;
                inject_marker[lane]--;
            end
        end else begin
            word = keystream[lane][beat % 64];
            if (inject_prbs[lane] > 0) begin
                flip = 16'd1 << ($urandom % 16);
                err  = ERR_PRBS;
                inject_prbs[lane]--;
            end
        end
        word = word ^ flip;

        slot                  = int'(beat % HISTORY);
        hist_data[lane][slot] = word ^ keystream[lane][beat % 64];
        hist_err[lane][slot]  = err;
        hist_mode[lane][slot] = tx_data_mode[lane];
        hist_beat[lane][slot] = beat;

        // Bit offset: the receiver sees the stream tx_offset bits late
        stream        = {word, tx_prev[lane]} >> (16 - tx_offset[lane]);
        tx_prev[lane] = word;
        tx_beat[lane] = beat;
        return stream[15:0];
    endfunction

    for (genvar k = 0; k < LANES; k++) begin : g_transmitter
        always @(posedge rxclk[k]) begin
            rx_data[k] <= tx_step(k);
        end
    end

    // Entries written with a PRBS error, seen inside the lane slice
    int prbs_written [LANES];

    for (genvar k = 0; k < LANES; k++) begin : g_prbs_probe
        always @(posedge rxclk[k]) begin
            if (dut.g_lane[k].u_rx.write_en && dut.g_lane[k].u_rx.prbs_err) begin
                prbs_written[k]++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Column scoreboard and counter model
    // ------------------------------------------------------------------------

    bit          have_base     [LANES];
    int unsigned expect_beat   [LANES];
    int unsigned min_beat      [LANES];
    bit          seen_first    [LANES];
    bit          allow_restart [LANES];
    bit          hold_ready    [LANES];
    bit          expect_idle   [LANES];
    int          popped        [LANES];
    int          popped_data   [LANES];
    int          restarts      [LANES];
    int          ready_percent = 97;

    int unsigned model_count  [LANES][4];
    int          fault_pulses [LANES];

    bit          symerr_req   [LANES];

    bit          reg_req;
    bit          reg_req_write;
    logic [7:0]  reg_req_addr;
    logic [31:0] reg_req_wdata;
    int          reg_wait;
    bit          reg_done;
    bit          reg_expect_known;
    logic [31:0] reg_expect;
    logic [31:0] reg_result;

    function automatic int find_start(int lane, logic [15:0] data);
        int unsigned beat;
        for (int back = 0; back < 200; back++) begin
            beat = tx_beat[lane] - back;
            if (beat % 64 == 0 && beat > min_beat[lane]
                && hist_beat[lane][beat % HISTORY] == beat
                && hist_data[lane][beat % HISTORY] == data) begin
                return int'(beat);
            end
        end
        return -1;
    endfunction

    function automatic void count_entry(int lane, int unsigned beat, ref bit increment [4]);
        byte err = hist_err[lane][beat % HISTORY];
        increment[0] = (err == ERR_MARKER);
        increment[1] = (err == ERR_PRBS);
    endfunction

    // Returns the counter increments caused by one transfer
    function automatic void check_entry(int lane, logic [15:0] data, logic [5:0] index, ref bit increment [4]);
        int unsigned beat;
        int          start;

        beat = expect_beat[lane];
        if (have_base[lane] && hist_beat[lane][beat % HISTORY] == beat
            && index == 6'(beat % 64) && data == hist_data[lane][beat % HISTORY]) begin
            count_entry(lane, beat, increment);
            expect_beat[lane] = beat + 1;
            popped[lane]++;
            if (hist_mode[lane][beat % HISTORY]) begin
                popped_data[lane]++;
            end
            return;
        end

        start = (index == 6'd0) ? find_start(lane, data) : -1;
        if (start < 0 || (have_base[lane] && !allow_restart[lane])) begin
            fail($sformatf("lane %0d: entry index %0d data %h, expected beat %0d (index %0d data %h)",
                           lane, index, data, beat, beat % 64, hist_data[lane][beat % HISTORY]));
            have_base[lane] = 1'b0;
            return;
        end

        // First entry after a lock: a repeat one counts as an alignment error
        if (seen_first[lane]) begin
            increment[3] = 1'b1;
        end
        seen_first[lane]  = 1'b1;
        have_base[lane]   = 1'b1;
        min_beat[lane]    = start;
        expect_beat[lane] = start + 1;
        restarts[lane]++;
        popped[lane]++;
        count_entry(lane, start, increment);
    endfunction

    function automatic logic [31:0] model_read(logic [7:0] address, output bit known);
        known = 1'b1;
        if (address[7:4] == 4'hF) begin
            known = 1'b0;
            return 32'd0;
        end
        if (address[7:4] >= 4'd9 || address[3:0] > 4'd4) begin
            return 32'd0;
        end
        if (address[3:0] == 4'd0) begin
            known = 1'b0;
            return 32'd0;
        end
        return model_count[address[7:4]][address[3:0] - 1];
    endfunction

    always @(negedge core_clk) begin
        bit          increment [4];
        bit          clear     [4];
        bit          drive_valid;
        bit          drive_write;
        logic [7:0]  drive_addr;
        bit          ready;
        bit          known;

        // Answer two cycles after the request, none in between
        if (reg_wait == 2) begin
            if (reg_ack !== 1'b0) begin
                fail("reg_ack one cycle after reg_valid");
            end
            reg_wait = 1;
        end else if (reg_wait == 1) begin
            if (reg_ack !== 1'b1) begin
                fail("reg_ack missing two cycles after reg_valid");
            end
            reg_result = reg_rdata;
            reg_wait   = 0;
            reg_done   = 1'b1;
        end else if (reg_ack === 1'b1) begin
            fail("reg_ack without a request");
        end

        // Register request, sampled before this cycle's increments. The
        // request and the increments are both registered once before they
        // meet the counters, so the pin-level collision outcome is unchanged.
        drive_valid = reg_req;
        drive_write = reg_req_write;
        drive_addr  = reg_req_addr;
        reg_valid  <= drive_valid;
        reg_write  <= drive_write;
        reg_addr   <= drive_addr;
        reg_wdata  <= reg_req_wdata;
        if (drive_valid) begin
            reg_expect       = model_read(drive_addr, known);
            reg_expect_known = known & !drive_write;
            reg_req          = 1'b0;
            reg_wait         = 2;
        end

        for (int lane = 0; lane < LANES; lane++) begin
            for (int counter = 0; counter < 4; counter++) begin
                increment[counter] = 1'b0;
                clear[counter]     = drive_valid && drive_write && drive_addr[7:4] == 4'(lane)
                                     && drive_addr[3:0] == 4'(counter + 1);
            end

            // Symbol error pulses
            lane_symerr[lane] <= symerr_req[lane];
            increment[2]       = symerr_req[lane];
            symerr_req[lane]   = 1'b0;

            // Random pop, then the transfer at the coming edge
            ready            = !hold_ready[lane] && ($urandom % 100 < ready_percent);
            col_ready[lane] <= ready;
            if (expect_idle[lane] && col_valid[lane] !== 1'b0) begin
                fail($sformatf("lane %0d: col_valid during or after a lane reset with its clock stopped", lane));
            end
            if (col_valid[lane] === 1'b1 && ready) begin
                check_entry(lane, col_data[lane], col_index[lane], increment);
            end

            for (int counter = 0; counter < 4; counter++) begin
                if (clear[counter]) begin
                    model_count[lane][counter] = increment[counter];
                end else if (increment[counter] && model_count[lane][counter] < 65535) begin
                    model_count[lane][counter]++;
                end
            end

            if (lane_fault[lane] === 1'b1 && rx_rst_n[lane] === 1'b1) begin
                fault_pulses[lane]++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    // A symbol error pulse can be sent in the cycle of the request
    task automatic reg_access(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              input int symerr_lane = -1);
        @(posedge core_clk);
        if (symerr_lane >= 0) begin
            symerr_req[symerr_lane] = 1'b1;
        end
        reg_req_write = write;
        reg_req_addr  = address;
        reg_req_wdata = wdata;
        reg_done      = 1'b0;
        reg_req       = 1'b1;
        wait (reg_done);
        rdata = reg_result;
        if (!write && reg_expect_known && rdata !== reg_expect) begin
            fail($sformatf("read of %h gave %h, expected %h", address, rdata, reg_expect));
        end
        if (write && rdata !== 32'd0) begin
            fail($sformatf("write to %h answered %h", address, rdata));
        end
    endtask

    task automatic reg_write_word(logic [7:0] address, logic [31:0] wdata, input int symerr_lane = -1);
        logic [31:0] unused;
        reg_access(1'b1, address, wdata, unused, symerr_lane);
    endtask

    task automatic reg_expect_word(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                                   input int symerr_lane = -1);
        logic [31:0] rdata;
        reg_access(1'b0, address, 32'd0, rdata, symerr_lane);
        if ((rdata & mask) !== (expected & mask)) begin
            fail($sformatf("read of %h gave %h, expected %h under mask %h", address, rdata, expected, mask));
        end
    endtask

    task automatic check_counters(int lane);
        logic [31:0] rdata;
        for (int counter = 0; counter < 4; counter++) begin
            reg_access(1'b0, {4'(lane), 4'(counter + 1)}, 32'd0, rdata);
        end
    endtask

    // ------------------------------------------------------------------------
    // Test steps
    // ------------------------------------------------------------------------

    task automatic core_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_up(int lane, int timeout_cycles);
        int waited = 0;
        while (lane_up[lane] !== 1'b1 && waited < timeout_cycles) begin
            @(posedge core_clk);
            waited++;
        end
        if (lane_up[lane] !== 1'b1) begin
            fail($sformatf("lane %0d did not come up", lane));
        end
    endtask

    task automatic wait_entries(int lane, int count);
        int target  = popped[lane] + count;
        int waited  = 0;
        while (popped[lane] < target && waited < 20000) begin
            @(posedge core_clk);
            waited++;
        end
        if (popped[lane] < target) begin
            fail($sformatf("lane %0d delivered no entries", lane));
        end
    endtask

    task automatic check_status(int lane);
        logic [31:0] expected;
        expected = {24'd0, 4'(tx_offset[lane]), 1'b1, lane_dead[lane], 1'b0, 1'b1};
        reg_expect_word({4'(lane), 4'h0}, expected);
    endtask

    // Faults counted over a stretch of symbol error pulses
    task automatic symbol_burst(int lane, int pulses);
        for (int pulse = 0; pulse < pulses; pulse++) begin
            @(posedge core_clk);
            symerr_req[lane] = 1'b1;
        end
        core_cycles(4);
    endtask

    task automatic wait_window_start();
        @(posedge core_clk iff dut.u_regs.window_end);
    endtask

    // Lane reset with its clock stopped, then a restart at a new bit offset
    task automatic lane_reset_stopped(int lane, int new_offset);
        int faults_before;

        // Entries with training errors are left in the buffer and must be
        // neither delivered nor counted after the reset
        hold_ready[lane]  = 1'b1;
        inject_prbs[lane] = 4;
        core_cycles(12);
        lane_run[lane] = 1'b0;
        #5000;

        rx_rst_n[lane] = 1'b0;
        core_cycles(4);
        expect_idle[lane] = 1'b1;
        have_base[lane]   = 1'b0;
        seen_first[lane]  = 1'b0;
        min_beat[lane]    = tx_beat[lane];
        if (lane_fault[lane] !== 1'b1) begin
            fail($sformatf("lane %0d: lane_fault not held during its reset", lane));
        end
        hold_ready[lane] = 1'b0;
        #16000;
        if (lane_fault[lane] !== 1'b1 || lane_up[lane] !== 1'b0) begin
            fail($sformatf("lane %0d: lane_fault %b lane_up %b in reset", lane, lane_fault[lane], lane_up[lane]));
        end
        rx_rst_n[lane] = 1'b1;

        // Clock still stopped: the read side must stay empty
        core_cycles(60);
        reg_expect_word({4'(lane), 4'h0}, {24'd0, 4'd0, 1'b0, lane_dead[lane], 1'b0, 1'b0}, 32'h0000_000B);
        faults_before = fault_pulses[lane];

        tx_offset[lane] = new_offset;
        tx_jump[lane]   = 700 + $urandom % 300;
        expect_idle[lane] = 1'b0;
        lane_run[lane]    = 1'b1;
        wait_up(lane, 3000);
        wait_entries(lane, 70);
        check_status(lane);
        if (fault_pulses[lane] != faults_before) begin
            fail($sformatf("lane %0d: fault pulse after its reset", lane));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int unsigned seed;
    logic [31:0] rdata;
    int          faults_before;
    int unsigned prbs_before;
    int          written_before;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $timeformat(-9, 1, " ns", 12);
        build_keystream();

        core_rst_n = 1'b0;
        reg_valid  = 1'b0;
        reg_write  = 1'b0;
        reg_addr   = 8'd0;
        reg_wdata  = 32'd0;
        reg_req    = 1'b0;
        reg_wait   = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            rx_rst_n[lane]    = 1'b0;
            rx_data[lane]     = 16'd0;
            col_ready[lane]   = 1'b0;
            lane_dead[lane]   = 1'b1;
            lane_symerr[lane] = 1'b0;
            lane_run[lane]    = 1'b1;
            tx_beat[lane]     = 5000 + $urandom % 3000;
            tx_offset[lane]   = lane;
        end

        // Both resets at their minimum length
        #40000;
        core_rst_n = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
            rx_rst_n[lane] = 1'b1;
        end
        core_cycles(3);

        // Register defaults and partition registers
        $display("%t step: registers", $realtime);

        // LANE_STATUS is read only, and no lane can be locked yet
        reg_write_word(8'h00, 32'hFFFF_FFFF);
        reg_expect_word(8'h00, 32'h0000_0004, 32'h0000_000F);
        reg_expect_word(8'hF0, 32'd8);
        reg_expect_word(8'hF1, 32'd12);
        reg_write_word(8'hF0, 32'hFFFF_FF21);
        reg_expect_word(8'hF0, 32'h21);
        reg_write_word(8'hF1, 32'h0000_0002);
        reg_expect_word(8'hF1, 32'h2);
        reg_write_word(8'hF1, 32'd12);
        reg_write_word(8'hF0, 32'd8);
        reg_expect_word(8'hF2, 32'd0);
        reg_expect_word(8'hFF, 32'd0);
        reg_expect_word(8'h95, 32'd0);
        reg_expect_word(8'h91, 32'd0);
        reg_expect_word(8'h05, 32'd0);
        reg_expect_word(8'h0F, 32'd0);

        // Lock in training, bit offsets 0 to 8
        $display("%t step: lock in training", $realtime);
        for (int lane = 0; lane < LANES; lane++) begin
            wait_up(lane, 4000);
        end
        for (int lane = 0; lane < LANES; lane++) begin
            wait_entries(lane, 200);
            check_status(lane);
            check_counters(lane);
        end

        // Data mode on four lanes: the receiver stops checking before the switch
        $display("%t step: data mode", $realtime);
        for (int lane = 1; lane < LANES; lane += 2) begin
            lane_dead[lane] = 1'b0;
        end
        core_cycles(20);
        for (int lane = 1; lane < LANES; lane += 2) begin
            tx_mode_req[lane] = 1'b1;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            wait_entries(lane, 300);
        end
        for (int lane = 1; lane < LANES; lane += 2) begin
            if (popped_data[lane] < 200) begin
                fail($sformatf("lane %0d: only %0d data entries", lane, popped_data[lane]));
            end
            check_status(lane);
        end

        // Training errors on lane 4
        $display("%t step: training errors", $realtime);
        inject_prbs[4] = 5;
        wait_entries(4, 100);
        inject_marker[4] = 1;
        wait_entries(4, 100);
        inject_marker[4] = 1;
        wait_entries(4, 100);
        check_counters(4);
        check_counters(0);
        if (model_count[4][0] != 2 || model_count[4][1] != 5) begin
            fail($sformatf("lane 4: model counts %0d marker %0d prbs", model_count[4][0], model_count[4][1]));
        end
        reg_write_word(8'h42, 32'd0);
        check_counters(4);

        // Counter collisions
        $display("%t step: counter collisions", $realtime);
        symbol_burst(0, 3);
        check_counters(0);
        reg_expect_word(8'h03, 32'd3, 32'hFFFF_FFFF, 0);
        reg_expect_word(8'h03, 32'd4);
        reg_write_word(8'h03, 32'd0, 0);
        reg_expect_word(8'h03, 32'd1);

        // Training errors of a dead lane never fault
        $display("%t step: fault threshold", $realtime);
        wait_window_start();
        faults_before = fault_pulses[4];
        inject_prbs[4] = 9;
        wait_entries(4, 60);
        if (fault_pulses[4] != faults_before) begin
            fail($sformatf("lane 4: %0d fault pulses for 9 PRBS errors of a dead lane", fault_pulses[4] - faults_before));
        end
        inject_prbs[4] = 8;
        wait_entries(4, 60);
        if (fault_pulses[4] != faults_before) begin
            fail("lane 4: fault pulse for 17 PRBS errors of a dead lane");
        end
        inject_prbs[4]   = 1;
        inject_marker[4] = 1;
        wait_entries(4, 60);
        if (fault_pulses[4] != faults_before) begin
            fail("lane 4: fault pulse for training errors of a dead lane");
        end
        check_counters(4);

        // Threshold on a live lane's symbol errors
        wait_window_start();
        faults_before = fault_pulses[3];
        symbol_burst(3, 9);
        if (fault_pulses[3] != faults_before + 1) begin
            fail($sformatf("lane 3: %0d fault pulses for 9 symbol errors", fault_pulses[3] - faults_before));
        end
        symbol_burst(3, 8);
        if (fault_pulses[3] != faults_before + 1) begin
            fail("lane 3: fault pulse for 8 symbol errors");
        end
        symbol_burst(3, 1);
        if (fault_pulses[3] != faults_before + 2) begin
            fail("lane 3: no fault pulse on the ninth symbol error");
        end
        check_counters(3);

        // Training flags still in the buffer when the lane is cleared are
        // counted but never fault, even at a threshold of 0. Pops are held
        // from the first flagged entry, and the clear waits until the lane
        // side has checked and written all of them.
        reg_write_word(8'hF0, 32'd0);
        faults_before  = fault_pulses[4];
        prbs_before    = model_count[4][1];
        written_before = prbs_written[4];
        inject_prbs[4] = 3;
        wait (prbs_written[4] == written_before + 1);
        hold_ready[4] = 1'b1;
        wait (prbs_written[4] == written_before + 3);
        @(posedge core_clk);
        lane_dead[4] = 1'b0;
        core_cycles(1);
        hold_ready[4] = 1'b0;
        wait_entries(4, 60);
        lane_dead[4] = 1'b1;
        core_cycles(4);
        if (model_count[4][1] != prbs_before + 3 || fault_pulses[4] != faults_before) begin
            fail($sformatf("lane 4: %0d PRBS errors and %0d fault pulses after its clear",
                           model_count[4][1] - prbs_before, fault_pulses[4] - faults_before));
        end
        check_counters(4);

        // A live lane faults at threshold 0 on one symbol error
        faults_before = fault_pulses[3];
        symbol_burst(3, 1);
        if (fault_pulses[3] != faults_before + 1) begin
            fail("lane 3: no fault pulse for one symbol error at threshold 0");
        end
        reg_write_word(8'hF0, 32'd8);

        // Symbol errors: counted on a live lane only, and per window
        faults_before = fault_pulses[2];
        symbol_burst(2, 12);
        if (fault_pulses[2] != faults_before) begin
            fail("lane 2: symbol errors of a dead lane raised a fault");
        end
        wait_window_start();
        faults_before = fault_pulses[3];
        symbol_burst(3, 9);
        if (fault_pulses[3] != faults_before + 1) begin
            fail($sformatf("lane 3: %0d fault pulses for 9 symbol errors", fault_pulses[3] - faults_before));
        end
        reg_write_word(8'hF1, 32'd4);
        core_cycles(20);
        faults_before = fault_pulses[3];
        for (int window = 0; window < 8; window++) begin
            wait_window_start();
            core_cycles(2);
            symbol_burst(3, 6);
        end
        if (fault_pulses[3] != faults_before) begin
            fail("lane 3: fault pulse although each window held 6 errors");
        end
        reg_write_word(8'hF1, 32'd12);
        check_counters(2);
        check_counters(3);

        // Elastic buffer overflow on a live lane still in training: the lane
        // relocks, and the restart is an alignment error that faults at
        // threshold 0
        $display("%t step: overflow", $realtime);
        reg_write_word(8'hF0, 32'd0);
        lane_dead[2]     = 1'b0;
        core_cycles(4);
        faults_before    = fault_pulses[2];
        allow_restart[2] = 1'b1;
        hold_ready[2]    = 1'b1;
        core_cycles(30);
        hold_ready[2]    = 1'b0;
        wait_entries(2, 250);
        if (restarts[2] != 2 || model_count[2][3] != 1) begin
            fail($sformatf("lane 2: %0d restarts, align count %0d after overflow", restarts[2], model_count[2][3]));
        end
        if (fault_pulses[2] != faults_before + 1) begin
            fail($sformatf("lane 2: %0d fault pulses for one alignment error at threshold 0", fault_pulses[2] - faults_before));
        end
        check_counters(2);
        allow_restart[2] = 1'b0;
        lane_dead[2]     = 1'b1;
        reg_write_word(8'hF0, 32'd8);

        // Four missing markers drop the lock
        $display("%t step: lock loss", $realtime);
        allow_restart[6]  = 1'b1;
        inject_marker[6]  = 4;
        wait_entries(6, 400);
        if (restarts[6] != 2 || model_count[6][0] != 3) begin
            fail($sformatf("lane 6: %0d restarts, marker count %0d after lock loss", restarts[6], model_count[6][0]));
        end
        check_counters(6);
        allow_restart[6] = 1'b0;

        // Lane resets with the clock stopped, bit offsets 9 to 15
        $display("%t step: lane resets", $realtime);
        for (int lane = 1; lane < LANES; lane += 2) begin
            tx_mode_req[lane] = 1'b0;
        end
        core_cycles(200);
        for (int lane = 1; lane < LANES; lane += 2) begin
            lane_dead[lane] = 1'b1;
        end
        for (int lane = 0; lane < 7; lane++) begin
            lane_reset_stopped(lane, 9 + lane);
            check_counters(lane);
        end

        // Lane reset with the clock running
        hold_ready[8] = 1'b1;
        core_cycles(4);
        rx_rst_n[8] = 1'b0;
        core_cycles(4);
        have_base[8]  = 1'b0;
        seen_first[8] = 1'b0;
        min_beat[8]   = tx_beat[8];
        hold_ready[8] = 1'b0;
        #20000;
        rx_rst_n[8] = 1'b1;
        wait_up(8, 3000);
        wait_entries(8, 100);
        check_counters(8);

        // Every lane still delivers
        for (int lane = 0; lane < LANES; lane++) begin
            wait_entries(lane, 50);
        end

        for (int lane = 0; lane < LANES; lane++) begin
            $display("lane %0d: %0d entries, %0d in data mode, %0d locks", lane, popped[lane], popped_data[lane], restarts[lane]);
        end
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #400us;
        $display("UNIT FAIL (time-out)");
        $finish;
    end

endmodule
