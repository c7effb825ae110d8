// ============================================================================
// fecrx_tb_test.sv : link procedures and the testbench runs
// ============================================================================

`timescale 1ns / 10fs

package fecrx_tb_test_pkg;

    import fecrx_model_pkg::*;
    import fecrx_tb_pkg::*;

    localparam real CORE_PERIOD_NS = 0.941;
    localparam real LANE_PERIOD_NS = 0.9999;
    localparam real DRIVE_DELAY_NS = 0.05;

    // Lane phases take a few values only. Each distinct edge time costs the
    // simulator a full evaluation, and 36 free phases run 13 times slower.
    localparam int  PHASE_STEPS    = 4;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [15:0] REG_ID                = 16'h0000;
    localparam logic [15:0] REG_CONTROL           = 16'h0001;
    localparam logic [15:0] REG_STATUS            = 16'h0002;
    localparam logic [15:0] REG_DEAD_LO           = 16'h0003;
    localparam logic [15:0] REG_DEAD_HI           = 16'h0004;
    localparam logic [15:0] REG_ACTIVE_LO         = 16'h0005;
    localparam logic [15:0] REG_ACTIVE_HI         = 16'h0006;
    localparam logic [15:0] REG_MARK_LO           = 16'h0007;
    localparam logic [15:0] REG_MARK_HI           = 16'h0008;
    localparam logic [15:0] REG_CLEAR_LO          = 16'h0009;
    localparam logic [15:0] REG_CLEAR_HI          = 16'h000A;
    localparam logic [15:0] REG_CREDITS           = 16'h000B;
    localparam logic [15:0] REG_FLITS_SENT        = 16'h000C;
    localparam logic [15:0] REG_FLITS_DROPPED     = 16'h000D;
    localparam logic [15:0] REG_FLITS_POISONED    = 16'h000E;
    localparam logic [15:0] REG_SEQ_ERRORS        = 16'h000F;
    localparam logic [15:0] REG_SYMBOLS_CORRECTED = 16'h0010;

    localparam int LANE_STATUS     = 0;
    localparam int LANE_MARKER_ERR = 1;
    localparam int LANE_PRBS_ERR   = 2;
    localparam int LANE_SYMBOL_ERR = 3;
    localparam int LANE_ALIGN_ERR  = 4;
    localparam int PART_THRESHOLD  = 0;
    localparam int PART_WINDOW     = 1;

    localparam logic [31:0] ID_VALUE = 32'h4643_5258;
    localparam real         TCK_PERIOD_NS = 10.0;

    localparam logic [3:0]  INVALID_OPCODES [3] = '{4'h0, 4'h3, 4'hF};
    localparam logic [15:0] UNMAPPED [3]        = '{16'h0011, 16'h0800, 16'h1400};

    localparam real READ_TO_OUTPUT_CYCLES = 12.0;
    localparam logic [LANES-1:0] ERASED_SPREAD   = (36'd1 << 3) | (36'd1 << 12) | (36'd1 << 21) | (36'd1 << 30);
    localparam logic [LANES-1:0] ERASED_PARITY   = 36'hF_0000_0000;
    localparam logic [LANES-1:0] ERASED_BOUNDARY = (36'd1 << 8) | (36'd1 << 9) | (36'd1 << 17) | (36'd1 << 18);

    // Erasure sets of the latency runs
    localparam logic [LANES-1:0] ERASED_PARTITION = 36'h0_0000_000F;
    localparam logic [LANES-1:0] ERASED_GROUP     = (36'd1 << 28) | (36'd1 << 31) | (36'd1 << 33) | (36'd1 << 35);
    localparam logic [LANES-1:0] ERASED_ACROSS_01 = 36'h0_0000_0780;
    localparam logic [LANES-1:0] ERASED_ACROSS_12 = 36'h0_000F_0000;
    localparam logic [LANES-1:0] ERASED_ACROSS_23 = 36'h0_1E00_0000;
    localparam logic [LANES-1:0] ERASED_EARLY     = (36'd1 << 4) | (36'd1 << 22);
    localparam logic [LANES-1:0] ERASED_LATE      = (36'd1 << 13) | (36'd1 << 33);
    localparam int               LIVE_EARLY       = 27;
    localparam int               LIVE_LATE        = 9;

    // Skew budget in whole beats, and the longest delay from a write to the
    // flit boundary at which its map takes effect (64 cycles of solve, four
    // reads and one idle cycle)
    localparam int               SKEW_BEATS       = 30;
    localparam real              MAP_FLIP_CYCLES  = 69.0;
    localparam longint           CHANGE_WINDOW    = 4096;

    // One register write of a map change, as seen at cfg_in and cfg_out
    typedef struct {
        bit  mark;
        int  lane;
        int  f_after;
        real sent_ns;
        real acked_ns;
    } map_step_t;

    // ========================================================================
    // Runs and their procedures
    // ========================================================================

    // Methods of a class stay out of line in the simulator, where module
    // tasks would be copied into every call site.
    class fecrx_tb_test;

        virtual fecrx_tb_if bus;

        // ====================================================================
        // Addresses
        // ====================================================================

        function logic [15:0] lane_address(int lane, int register);
            return 16'h1000 + 16'((lane / 9) * 'h100) + 16'(((lane % 9) << 4) | register);
        endfunction

        function logic [15:0] partition_address(int partition, int register);
            return 16'h1000 + 16'(partition * 'h100) + 16'('hF0 | register);
        endfunction

        function logic [LANES-1:0] lane_mask(int lane);
            logic [LANES-1:0] mask;
            mask = '0;
            mask[lane] = 1'b1;
            return mask;
        endfunction

        // ====================================================================
        // Run control
        // ====================================================================

        string  test_name;
        int     seed;
        bit     finished = 1'b0;
        logic [LANES-1:0] cleared_since_reset;

        task finish_run();
            if (finished) begin
                return;
            end
            finished = 1'b1;
            $display("flits sent %0d, poisoned %0d, skipped %0d, sequence errors %0d",
                     flits_sent, flits_poisoned, flits_skipped, sequence_errors);
            if (flits_clean == 0) begin
                fail("no clean flit was delivered");
            end
            if (failures == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("%0d checks failed", failures);
                $display("BENCH FAIL");
            end
            $finish;
        endtask

        // Resets reach the design through a process of the top module
        function void drive_core_reset(logic value);
            core_reset_n = value;
            ->reset_changed;
        endfunction

        function void drive_lane_reset(int lane, logic value);
            lane_reset_n[lane] = value;
            ->reset_changed;
        endfunction

        function void drive_lane_resets(logic [LANES-1:0] value);
            lane_reset_n = value;
            ->reset_changed;
        endfunction

        function void drive_scan_mode(logic value);
            scan_mode_value = value;
            ->reset_changed;
        endfunction

        task cycles(int count);
            repeat (count) @(posedge bus.core_clk);
            #(DRIVE_DELAY_NS);
        endtask

        task beats(longint count);
            longint target;
            target = tx_front + count;
            while (tx_front < target) begin
                cycles(1);
            end
        endtask

        function longint next_boundary(longint beat, longint modulus);
            return ((beat + modulus - 1) / modulus) * modulus;
        endfunction

        // ====================================================================
        // Configuration requests
        // ====================================================================

        task request(input logic [3:0] opcode, input logic [15:0] address, input bit has_data,
                     input logic [31:0] write_data, output logic [31:0] read_data, output logic error);
            command_opcode = opcode;
            command_address = address;
            command_has_data = has_data;
            command_data = write_data;
            commands_posted = commands_posted + 1;
            while (commands_done != commands_posted) begin
                cycles(1);
            end
            read_data = result_data;
            error = result_error;
        endtask

        task read(input logic [15:0] address, output logic [31:0] data, output logic error);
            request(OP_READ, address, 1'b0, 32'h0, data, error);
        endtask

        task write(input logic [15:0] address, input logic [31:0] data, output logic error);
            logic [31:0] unused;
            request(OP_WRITE, address, 1'b1, data, unused, error);
        endtask

        task read_ok(input logic [15:0] address, output logic [31:0] data);
            logic error;
            read(address, data, error);
            if (error) begin
                fail($sformatf("read of %h returned an error", address));
            end
        endtask

        task write_ok(input logic [15:0] address, input logic [31:0] data);
            logic error;
            write(address, data, error);
            if (error) begin
                fail($sformatf("write of %h to %h returned an error", data, address));
            end
        endtask

        // ====================================================================
        // Transmitter and PHY set-up
        // ====================================================================

        task setup_lanes(int max_delay);
            payload_seed = $urandom;
            sequence_base = 8'($urandom);
            for (int n = 0; n < LANES; n++) begin
                lane_half_ns[n] = LANE_PERIOD_NS / 2.0;
                lane_phase_ns[n] = LANE_PERIOD_NS * real'($urandom_range(0, PHASE_STEPS - 1)) / real'(PHASE_STEPS);
                lane_offset[n] = $urandom_range(0, 15);
                lane_delay[n] = $urandom_range(0, max_delay);
                lane_stopped[n] = 1'b0;
                lane_beat[n] = 0;
                mode_before[n] = 1'b0;
                mode_after[n] = 1'b0;
                mode_switch[n] = 0;
            end
            for (int slot = 0; slot < RING; slot++) begin
                ring_tag[slot] = -1;
            end
        endtask

        // Lanes change mode at the next beat with b % 64 == 0 on the wire
        task switch_lanes(logic [LANES-1:0] lanes, bit data_mode);
            longint switch_beat;
            switch_beat = next_boundary(tx_front + 4, 64);
            for (int n = 0; n < LANES; n++) begin
                if (lanes[n]) begin
                    schedule_mode(n, data_mode, switch_beat);
                end
            end
            while (slowest_beat() < switch_beat + 16) begin
                cycles(1);
            end
        endtask

        task stop_lane_clock(int lane, bit stop);
            lane_stopped[lane] = stop;
        endtask

        // ====================================================================
        // Register helpers
        // ====================================================================

        task read_status(output logic [31:0] status);
            read_ok(REG_STATUS, status);
        endtask

        task read_pair(logic [15:0] low_address, output logic [LANES-1:0] value);
            logic [31:0] low;
            logic [31:0] high;
            read_ok(low_address, low);
            read_ok(low_address + 16'd1, high);
            if (high[31:4] != 28'd0) begin
                fail($sformatf("register %h has bits above 3 set: %h", low_address + 16'd1, high));
            end
            value = {high[3:0], low};
        endtask

        task write_partitions(int register, logic [31:0] value);
            for (int p = 0; p < 4; p++) begin
                write_ok(partition_address(p, register), value);
            end
        endtask

        task mark_lanes(logic [LANES-1:0] lanes);
            if (lanes[31:0] != 32'd0) begin
                write_ok(REG_MARK_LO, lanes[31:0]);
            end
            if (lanes[35:32] != 4'd0) begin
                write_ok(REG_MARK_HI, {28'd0, lanes[35:32]});
            end
        endtask

        task clear_lanes(logic [LANES-1:0] lanes);
            if (lanes[31:0] != 32'd0) begin
                write_ok(REG_CLEAR_LO, lanes[31:0]);
            end
            if (lanes[35:32] != 4'd0) begin
                write_ok(REG_CLEAR_HI, {28'd0, lanes[35:32]});
            end
            cleared_since_reset = cleared_since_reset | lanes;
        endtask

        task wait_core_ready();
            int waited;
            waited = 0;
            while (!bus.cfg_in_ready && waited < 200) begin
                cycles(1);
                waited++;
            end
            if (!bus.cfg_in_ready) begin
                fail("bus.cfg_in_ready stays low after core reset");
            end
        endtask

        task wait_lanes_up(logic [LANES-1:0] lanes);
            logic [31:0] status;
            int          tries;
            for (int n = 0; n < LANES; n++) begin
                if (lanes[n]) begin
                    tries = 0;
                    do begin
                        read_ok(lane_address(n, LANE_STATUS), status);
                        if (!status[0]) begin
                            cycles(24);
                        end
                        tries++;
                    end while (!status[0] && tries < 16);
                    if (!status[0]) begin
                        fail($sformatf("lane %0d never reports up, status %h", n, status));
                    end
                end
            end
        endtask

        // Wait until the map for this dead set is in effect and has left the pipeline
        task settle_map(logic [LANES-1:0] dead);
            logic [31:0]      status;
            logic [LANES-1:0] value;
            int               tries;

            dead_lanes = dead;
            tries = 0;
            do begin
                read_status(status);
                if (status[0] && link_watch) begin
                    link_bound = latest_live_beat() + 4;
                    link_watch = 1'b0;
                end
                tries++;
            end while ((!status[0] || status[1] || status[2]) && tries < 40);
            if (!status[0] || status[1] || status[2]) begin
                fail($sformatf("map does not settle, STATUS %h", status));
            end

            read_pair(REG_DEAD_LO, value);
            if (value != dead) begin
                fail($sformatf("DEAD %h, expected %h", value, dead));
            end
            read_pair(REG_ACTIVE_LO, value);
            if ($countones(dead) <= MAX_ERASED && value != dead) begin
                fail($sformatf("ACTIVE %h, expected %h", value, dead));
            end
            active_map = value;
            if (status[10:8] != 3'($countones(value))) begin
                fail($sformatf("STATUS f_active %0d, active map has %0d lanes", status[10:8], $countones(value)));
            end
            if (status[3] != no_detection_left(value)) begin
                fail($sformatf("STATUS no-detection bit %b with %0d erased lanes", status[3], $countones(value)));
            end

            cycles(24);
            map_known = 1'b1;
            poison_required = poison_at_read(dead, value);
            poison_allowed = poison_required;
        endtask

        // The pointer is loaded with the write index of the latest live lane,
        // which cannot pass what that lane has sent, so the first flit can
        // start no later than the beat after it.
        // The bound takes the lanes of the first clear only, because the
        // link may come up before the second.
        longint           link_bound = -1;
        bit               link_watch = 1'b0;
        logic [LANES-1:0] link_lanes;

        function longint latest_live_beat();
            longint latest;
            latest = tx_front;
            for (int n = 0; n < LANES; n++) begin
                if (link_lanes[n] && lane_beat[n] < latest) begin
                    latest = lane_beat[n];
                end
            end
            return latest;
        endfunction

        task check_first_flit();
            if (link_bound >= 0 && first_flit >= 0) begin
                $display("link-up: first flit at beat %0d, bound %0d", 4 * first_flit, link_bound);
            end
            if (link_bound >= 0 && first_flit >= 0 && 4 * first_flit > link_bound) begin
                fail($sformatf("first flit starts at beat %0d, the latest live lane had sent %0d at link-up",
                               4 * first_flit, link_bound - 4));
            end
        endtask

        // The map changes from now on; poison is legal until it settles
        function void map_changing(logic [LANES-1:0] dead);
            dead_lanes = dead;
            map_known = 1'b0;
            poison_allowed = 1'b1;
            poison_required = 1'b0;
        endfunction

        // ====================================================================
        // Link start
        // ====================================================================

        // The fault threshold is raised to 255, so that the symbol errors that
        // the runs inject do not mark lanes dead. The collisions run sets it
        // back to 8 for the counter fault it tests.
        task link_start(logic [LANES-1:0] erased);
            logic [LANES-1:0] training;
            logic [31:0]      data;

            training = '0;
            for (int n = 0; n < LANES; n++) begin
                training[n] = lane_in_data(n, tx_front + 64);
            end
            if (training != '0) begin
                switch_lanes(training, 1'b0);
            end

            wait_core_ready();
            cleared_since_reset = '0;
            grant(64);
            read_ok(REG_ID, data);
            if (data != ID_VALUE) begin
                fail($sformatf("ID reads %h", data));
            end

            beats(160);
            wait_lanes_up('1);
            write_partitions(PART_THRESHOLD, 32'd255);

            switch_lanes(~erased, 1'b1);
            map_changing(erased);
            link_bound = -1;
            link_watch = 1'b1;
            link_lanes = ~erased & 36'h0_FFFF_FFFF;
            clear_lanes(~erased);
            settle_map(erased);
            check_first_flit();
        endtask

        // ====================================================================
        // Error injection and measurement
        // ====================================================================

        // Distinct lanes outside the excluded set, nonzero values, one codeword
        task inject_symbols(longint beat, int codeword, int count, logic [LANES-1:0] exclude,
                                      int first_lane = -1);
            logic [LANES-1:0] used;
            int               lane;
            logic [7:0]       value;
            used = exclude;
            for (int i = 0; i < count; i++) begin
                if (i == 0 && first_lane >= 0) begin
                    lane = first_lane;
                end else begin
                    do begin
                        lane = $urandom_range(0, LANES - 1);
                    end while (used[lane]);
                end
                used[lane] = 1'b1;
                value = 8'($urandom_range(1, 255));
                inject_error(beat, lane, (codeword == 0) ? {8'h00, value} : {value, 8'h00});
            end
        endtask

        function longint injection_start();
            return next_boundary(tx_front + 8, 4);
        endfunction

        task wait_output(longint beat);
            int waited;
            waited = 0;
            while (last_beat < beat && waited < 4000) begin
                cycles(1);
                waited++;
            end
            if (last_beat < beat) begin
                fail($sformatf("beat %0d never delivered, last %0d", beat, last_beat));
            end
        endtask


        real gbps_min = 1.0e9;
        real latency_figure = -1.0;

        task measure(longint length, bit figures);
            open_window(length);
            close_window(figures);
        endtask

        // A window can stay open while the run changes the link
        task open_window(longint length);
            window_start = next_boundary(tx_front + 8, 4);
            window_end = window_start + length;
            window_beats = 0;
            latency_min = 1.0e9;
            latency_max = -1.0e9;
            read_latency_max = -1;
            read_latency_beats = 0;
        endtask

        // The SRAM read is not seen at the ports. A beat read as soon as its
        // latest live lane has written it reaches beat_valid a fixed delay
        // after that lane's pins, within one core cycle of clock phase. The
        // figure is the read pipeline of the specification plus any spread of
        // the port-to-output delay beyond that one cycle.
        task close_window(bit figures);
            longint length;
            real    gbps;
            real    excess;
            length = window_end - window_start;
            wait_output(window_end - 1);
            gbps = 512.0 * real'(window_beats) / real'(length);
            if (window_beats != length) begin
                fail($sformatf("%0d of %0d beats delivered", window_beats, length));
            end
            $display("window of %0d beats: port-to-output delay %0.2f to %0.2f core cycles",
                     length, latency_min, latency_max);
            if (read_probe_on) begin
                $display("LATENCY window %0d beats, %0d measured, maximum %0d read_to_output_cycles",
                         length, read_latency_beats, read_latency_max);
            end
            if (figures) begin
                if (gbps < gbps_min) begin
                    gbps_min = gbps;
                end
                excess = $ceil(latency_max - latency_min - 1.0 - 0.001);
                if (excess < 0.0) begin
                    excess = 0.0;
                end
                if (READ_TO_OUTPUT_CYCLES + excess > latency_figure) begin
                    latency_figure = READ_TO_OUTPUT_CYCLES + excess;
                end
            end
        endtask

        task print_figures();
            $display("FIGURE gbps %0.3f", gbps_min);
            $display("FIGURE latency_cycles %0d", $rtoi($ceil(latency_figure)));
        endtask

        // Counters against the scoreboard; traffic keeps running, so allow a few flits
        task check_counters();
            logic [31:0] value;
            read_ok(REG_FLITS_SENT, value);
            if (longint'(value) > flits_sent + 3 || longint'(value) + 3 < flits_sent) begin
                fail($sformatf("FLITS_SENT %0d, %0d flits seen", value, flits_sent));
            end
            read_ok(REG_FLITS_POISONED, value);
            if (longint'(value) != flits_poisoned) begin
                fail($sformatf("FLITS_POISONED %0d, %0d poisoned flits seen", value, flits_poisoned));
            end
            read_ok(REG_SEQ_ERRORS, value);
            if (longint'(value) != sequence_errors) begin
                fail($sformatf("SEQ_ERRORS %0d, %0d flagged flits seen", value, sequence_errors));
            end
            read_ok(REG_FLITS_DROPPED, value);
            if (flits_skipped == 0 && value != 32'd0) begin
                fail($sformatf("FLITS_DROPPED %0d with credits to spare", value));
            end
        endtask


        // ====================================================================
        // Register block
        // ====================================================================

        // Requests that the block must refuse, and reads without a register
        task check_access_errors();
            logic [31:0]      value;
            logic             error;
            logic [LANES-1:0] dead;

            foreach (INVALID_OPCODES[i]) begin
                request(INVALID_OPCODES[i], REG_CONTROL, 1'b0, 32'h0, value, error);
                if (!error) begin
                    fail($sformatf("opcode %h accepted", INVALID_OPCODES[i]));
                end
            end

            foreach (UNMAPPED[i]) begin
                read(UNMAPPED[i], value, error);
                if (!error) begin
                    fail($sformatf("read of unmapped address %h without error", UNMAPPED[i]));
                end
                write(UNMAPPED[i], 32'hFFFF_FFFF, error);
                if (!error) begin
                    fail($sformatf("write to unmapped address %h without error", UNMAPPED[i]));
                end
            end

            // Read-only registers refuse writes and keep their value
            write(REG_ID, 32'h0, error);
            if (!error) begin
                fail("write to ID without error");
            end
            read_ok(REG_ID, value);
            if (value != ID_VALUE) begin
                fail($sformatf("ID reads %h after a write", value));
            end
            write(REG_DEAD_LO, 32'h0, error);
            if (!error) begin
                fail("write to DEAD_LO without error");
            end
            read_pair(REG_DEAD_LO, dead);
            if (dead != dead_lanes) begin
                fail($sformatf("DEAD %h after a refused write, expected %h", dead, dead_lanes));
            end

            // Write-only registers and empty lane offsets read 0
            read_ok(REG_MARK_LO, value);
            if (value != 32'h0) begin
                fail($sformatf("MARK_LO reads %h", value));
            end
            read_ok(lane_address(4, 7), value);
            if (value != 32'h0) begin
                fail($sformatf("empty lane offset reads %h", value));
            end
            read_ok(partition_address(1, 2), value);
            if (value != 32'h0) begin
                fail($sformatf("empty partition offset reads %h", value));
            end
            write_ok(lane_address(4, LANE_STATUS), 32'hFFFF_FFFF);
        endtask

        // Each partition keeps its own fault settings
        task check_partition_registers();
            logic [31:0] value;

            for (int p = 0; p < 4; p++) begin
                write_ok(partition_address(p, PART_THRESHOLD), 32'(8'hC1 + 8'(16 * p)));
                write_ok(partition_address(p, PART_WINDOW), 32'(12 + p));
            end
            for (int p = 0; p < 4; p++) begin
                read_ok(partition_address(p, PART_THRESHOLD), value);
                if (value != 32'(8'hC1 + 8'(16 * p))) begin
                    fail($sformatf("partition %0d FAULT_THRESHOLD reads %h", p, value));
                end
                read_ok(partition_address(p, PART_WINDOW), value);
                if (value != 32'(12 + p)) begin
                    fail($sformatf("partition %0d FAULT_WINDOW reads %h", p, value));
                end
            end

            // A window below 4 reads back as written
            write_ok(partition_address(2, PART_WINDOW), 32'd2);
            read_ok(partition_address(2, PART_WINDOW), value);
            if (value != 32'd2) begin
                fail($sformatf("FAULT_WINDOW of 2 reads %h", value));
            end

            write_partitions(PART_THRESHOLD, 32'd255);
            write_partitions(PART_WINDOW, 32'd12);
        endtask

        // CONTROL keeps its value across other writes and its own reads
        task check_control(logic [31:0] final_value);
            logic [31:0] value;
            logic [31:0] other;

            for (int round = 0; round < 2; round++) begin
                value = (round == 0) ? ~final_value & 32'd1 : final_value;
                other = ~value;
                write_ok(REG_CONTROL, value);
                write_ok(REG_STATUS, other);
                for (int i = 0; i < 2; i++) begin
                    read_ok(REG_CONTROL, other);
                    if (other != value) begin
                        fail($sformatf("CONTROL reads %h, written %h", other, value));
                    end
                end
            end
        endtask

        // ====================================================================
        // Events
        // ====================================================================

        task wait_events(logic [3:0] code, int first, int count);
            int waited;
            int seen;
            waited = 0;
            do begin
                seen = 0;
                for (int i = first; i < events.size(); i++) begin
                    if (events[i].code == code) begin
                        seen++;
                    end
                end
                if (seen < count) begin
                    cycles(1);
                    waited++;
                end
            end while (seen < count && waited < 1000);
        endtask

        // Events of one code from index first on: each of these lanes once,
        // lowest lane first, with the register cause
        task check_lane_events(logic [3:0] code, int first, logic [LANES-1:0] lanes);
            logic [LANES-1:0] seen;
            int               previous;
            seen = '0;
            previous = -1;
            for (int i = first; i < events.size(); i++) begin
                if (events[i].code == code) begin
                    if (int'(events[i].lane) >= LANES || !lanes[events[i].lane] || seen[events[i].lane]) begin
                        fail($sformatf("event code %0d for lane %0d unexpected", code, events[i].lane));
                    end else begin
                        seen[events[i].lane] = 1'b1;
                    end
                    if (int'(events[i].lane) <= previous) begin
                        fail($sformatf("event code %0d for lane %0d after lane %0d", code, events[i].lane, previous));
                    end
                    previous = int'(events[i].lane);
                    if (events[i].cause != 8'd3) begin
                        fail($sformatf("event code %0d lane %0d has cause %0d", code, events[i].lane, events[i].cause));
                    end
                end
            end
            if (seen != lanes) begin
                fail($sformatf("event code %0d missing for lanes %h", code, lanes & ~seen));
            end
        endtask

        // A mark and then a clear of many lanes at once with events enabled.
        // The lanes train while dead, so that they stay locked for the clear.
        task event_burst(logic [LANES-1:0] lanes);
            logic [LANES-1:0] base;
            logic [31:0]      status;
            int               first;

            base = dead_lanes;
            write_ok(REG_STATUS, 32'h0);
            first = events.size();
            map_changing(base | lanes);
            mark_lanes(lanes);
            switch_lanes(lanes, 1'b0);
            wait_events(4'd1, first, $countones(lanes));
            check_lane_events(4'd1, first, lanes);

            first = events.size();
            switch_lanes(lanes, 1'b1);
            map_changing(base);
            clear_lanes(lanes);
            wait_events(4'd2, first, $countones(lanes));
            check_lane_events(4'd2, first, lanes);
            settle_map(base);

            read_status(status);
            if (status[5]) begin
                fail("events lost in a burst of lane events");
            end
        endtask

        // ====================================================================
        // Scan mode
        // ====================================================================

        // With scan_mode at 1 every clock root takes tck. The functional
        // clocks stop at the pins, the lane models and the configuration
        // driver follow tck, and every lane must still lock and clear.
        task scan_check();
            logic [31:0]      value;
            logic [LANES-1:0] dead;

            drive_core_reset(1'b0);
            drive_lane_resets('0);
            map_changing('1);
            #(50.0);

            // Both clocks are low at each switch, and all resets asserted
            @(negedge bus.core_clk);
            scan_clocking = 1'b1;
            drive_scan_mode(1'b1);
            #(2.0 * TCK_PERIOD_NS);
            drive_lane_resets('1);
            drive_core_reset(1'b1);
            cycles(200);

            read_ok(REG_ID, value);
            if (value != ID_VALUE) begin
                fail($sformatf("ID reads %h in scan mode", value));
            end
            write_ok(REG_CLEAR_LO, 32'hFFFF_FFFF);
            write_ok(REG_CLEAR_HI, 32'hF);
            read_pair(REG_DEAD_LO, dead);
            if (dead != '0) begin
                fail($sformatf("DEAD %h in scan mode after clearing every lane", dead));
            end

            drive_core_reset(1'b0);
            drive_lane_resets('0);
            cycles(4);
            @(negedge bus.core_clk);
            drive_scan_mode(1'b0);
            scan_clocking = 1'b0;
            rebase_cycles = 1'b1;
            #(20.0);
        endtask

        // ====================================================================
        // Lock loss
        // ====================================================================

        // A dead lane that locks right before its transmitter leaves
        // training misses every marker from the next one on. It must lose
        // lock at the fourth miss and not at the third. While it hunts it
        // sends zeros between markers, and its bit offset is chosen so that
        // only the intended marker matches.
        task check_lock_loss(int lane);
            longint      boundary;
            logic [31:0] value;
            bit          found;
            int          match_count;

            map_changing(dead_lanes | lane_mask(lane));
            mark_lanes(lane_mask(lane));
            switch_lanes(lane_mask(lane), 1'b0);
            settle_map(dead_lanes | lane_mask(lane));

            drive_lane_reset(lane, 1'b0);
            lane_quiet[lane] = 1'b1;
            boundary = next_boundary(lane_beat[lane] + 32, 64);
            found = 1'b0;
            for (int offset = 0; offset < 16 && !found; offset++) begin
                lane_offset[lane] = offset;
                match_count = 0;
                for (longint beat = boundary - 16; beat <= boundary + 2; beat++) begin
                    match_count += $countones(marker_matches(lane, beat));
                end
                found = (match_count == 1);
            end
            if (!found) begin
                fail($sformatf("no bit offset of lane %0d shows its marker alone", lane));
            end

            // Hunt from a few beats before the boundary, lock 32 beats later
            while (lane_beat[lane] < boundary - 10) begin
                cycles(1);
            end
            drive_lane_reset(lane, 1'b1);
            schedule_mode(lane, 1'b1, boundary + 64);

            // The third miss comes 128 beats after the boundary and the fourth
            // 160 beats after it, and the status follows some 20 beats later
            while (lane_beat[lane] < boundary + 160) begin
                cycles(1);
            end
            read_ok(lane_address(lane, LANE_STATUS), value);
            if (value[3:0] != 4'b1101) begin
                fail($sformatf("lane %0d status %h after three missed markers", lane, value));
            end
            while (lane_beat[lane] < boundary + 204) begin
                cycles(1);
            end
            read_ok(lane_address(lane, LANE_STATUS), value);
            if (value[3] || value[0]) begin
                fail($sformatf("lane %0d status %h after four missed markers", lane, value));
            end
            lane_quiet[lane] = 1'b0;
        endtask

        // ====================================================================
        // Runs
        // ====================================================================


        // Sustained traffic with four lanes erased, also the activity for power
        task run_workload(logic [LANES-1:0] erased, longint length);
            setup_lanes(29);
            full_reset();
            link_start(erased);
            measure(length, 1'b1);
            check_counters();
            print_figures();
        endtask

        // ------------------------------------------------------------------------
        // Decoder limits
        // ------------------------------------------------------------------------

        // One pattern per beat over a number of flits, in random codewords
        task inject_phase(int flits, int errors, bit both_codewords, string label);
            longint start;
            longint poisoned_before;
            start = injection_start();
            poisoned_before = flits_poisoned;
            for (longint beat = start; beat < start + 4 * flits; beat++) begin
                if (both_codewords) begin
                    inject_symbols(beat, 0, errors, active_map);
                    inject_symbols(beat, 1, errors, active_map);
                end else begin
                    inject_symbols(beat, $urandom_range(0, 1), errors, active_map);
                end
            end
            wait_output(start + 4 * flits + 3);
            $display("%s: %0d flits, %0d poisoned", label, flits, flits_poisoned - poisoned_before);
        endtask

        // Two errors in one beat of each flit, the first on every live lane in turn
        task inject_pairs_every_lane(string label);
            longint start;
            longint flit;
            longint poisoned_before;
            start = injection_start();
            flit = 0;
            poisoned_before = flits_poisoned;
            for (int lane = 0; lane < LANES; lane++) begin
                if (!active_map[lane]) begin
                    inject_symbols(start + 4 * flit + $urandom_range(0, 3), $urandom_range(0, 1), 2, active_map, lane);
                    flit++;
                end
            end
            wait_output(start + 4 * flit + 3);
            if (flits_poisoned - poisoned_before != flit) begin
                fail($sformatf("%s: %0d of %0d flits poisoned", label, flits_poisoned - poisoned_before, flit));
            end
            $display("%s: %0d flits, %0d poisoned", label, flit, flits_poisoned - poisoned_before);
        endtask

        task erase_one_more(int lane);
            logic [LANES-1:0] dead;
            dead = dead_lanes | lane_mask(lane);
            map_changing(dead);
            mark_lanes(lane_mask(lane));
            switch_lanes(lane_mask(lane), 1'b0);
            settle_map(dead);
        endtask

        task run_errors();
            logic [31:0] value;
            int          erased [3];

            setup_lanes(29);
            full_reset();
            link_start('0);
            write_ok(REG_SYMBOLS_CORRECTED, 32'd1);
            symbols_corrected = 0;

            inject_phase(12, 2, 1'b1, "f=0 e=2");
            inject_phase(8, 1, 1'b1, "f=0 e=1");

            for (int i = 0; i < 3; i++) begin
                do begin
                    erased[i] = $urandom_range(0, LANES - 1);
                end while (dead_lanes[erased[i]]);
                erase_one_more(erased[i]);
                case (i)
                    0: begin
                        inject_phase(12, 1, 1'b1, "f=1 e=1");
                        inject_pairs_every_lane("f=1 e=2");
                        inject_phase(4, 2, 1'b1, "f=1 e=2 in both codewords");
                    end
                    1: begin
                        inject_phase(12, 1, 1'b1, "f=2 e=1");
                        inject_phase(8, 2, 1'b0, "f=2 e=2");
                    end
                    default: begin
                        inject_phase(8, 1, 1'b0, "f=3 e=1");
                    end
                endcase
            end

            cycles(8);
            read_ok(REG_SYMBOLS_CORRECTED, value);
            if (longint'(value) != symbols_corrected) begin
                fail($sformatf("SYMBOLS_CORRECTED %0d, %0d expected", value, symbols_corrected));
            end
            check_counters();
        endtask

        // ------------------------------------------------------------------------
        // Lane map changes
        // ------------------------------------------------------------------------

        task expect_event(logic [3:0] code, logic [7:0] cause, int lane);
            bit found;
            found = 1'b0;
            foreach (events[i]) begin
                if (events[i].code == code && events[i].lane == 6'(lane)
                    && (cause == 8'hFF || events[i].cause == cause)) begin
                    found = 1'b1;
                end
            end
            if (!found) begin
                fail($sformatf("no event code %0d cause %0d for lane %0d", code, cause, lane));
            end
        endtask

        task run_fifth_mark();
            logic [31:0]      status;
            logic [LANES-1:0] value;
            logic [LANES-1:0] dead;
            int               fifth;
            int               rejoin;

            setup_lanes(29);
            full_reset();
            link_start(ERASED_SPREAD);
            write_ok(REG_CONTROL, 32'd1);
            measure(128, 1'b0);

            // Fifth lane marked: no room left in the map
            fifth = 7;
            dead = ERASED_SPREAD | lane_mask(fifth);
            map_changing(dead);
            mark_lanes(lane_mask(fifth));
            cycles(16);
            poison_required = 1'b1;
            switch_lanes(lane_mask(fifth), 1'b0);
            measure(128, 1'b0);
            read_status(status);
            if (status[4:3] != 2'b11 || status[10:8] != 3'd4) begin
                fail($sformatf("STATUS %h with five dead lanes", status));
            end
            read_pair(REG_DEAD_LO, value);
            if (value != dead) begin
                fail($sformatf("DEAD %h, expected %h", value, dead));
            end
            read_pair(REG_ACTIVE_LO, value);
            if (value != ERASED_SPREAD) begin
                fail($sformatf("ACTIVE %h changed with five dead lanes", value));
            end
            expect_event(4'd1, 8'd3, fifth);

            // One erased lane returns; poison holds until the new map is in effect
            rejoin = 12;
            switch_lanes(lane_mask(rejoin), 1'b1);
            dead = dead & ~lane_mask(rejoin);
            poison_required = 1'b0;
            map_changing(dead);
            clear_lanes(lane_mask(rejoin));
            settle_map(dead);
            expect_event(4'd2, 8'd3, rejoin);
            expect_event(4'd3, 8'hFF, 4);
            measure(256, 1'b0);
            check_counters();
        endtask

        task run_mark_clear();
            logic [LANES-1:0] base;
            logic [LANES-1:0] dead;

            // Skew over the whole budget, so that some cleared lanes lie
            // behind the reader when the burst of clears comes
            base = lane_mask(5) | lane_mask(23);
            setup_lanes(29);
            full_reset();
            link_start(base);
            check_control(32'd1);
            measure(64, 1'b0);

            // Mark, a second mark during the solve, then clear both while solving
            map_changing(base | lane_mask(10) | lane_mask(28));
            mark_lanes(lane_mask(10));
            mark_lanes(lane_mask(28));
            clear_lanes(lane_mask(10));
            clear_lanes(lane_mask(28));
            settle_map(base);
            measure(128, 1'b0);
            expect_event(4'd1, 8'd3, 10);
            expect_event(4'd1, 8'd3, 28);
            expect_event(4'd2, 8'd3, 10);
            expect_event(4'd2, 8'd3, 28);

            // Two marks a few cycles apart fill the map
            dead = base | lane_mask(14) | lane_mask(33);
            map_changing(dead);
            mark_lanes(lane_mask(14));
            cycles($urandom_range(0, 12));
            mark_lanes(lane_mask(33));
            switch_lanes(lane_mask(14) | lane_mask(33), 1'b0);
            settle_map(dead);
            measure(128, 1'b0);

            // Mark and clear of more lanes than the event queue holds
            event_burst(~dead & 36'hF_FFFF_FFF0);
            measure(128, 1'b0);
            check_counters();
        endtask

        // ------------------------------------------------------------------------
        // Stopped clock, skew and lane resets
        // ------------------------------------------------------------------------

        task read_lane_counters(int lane);
            logic [31:0] value;
            for (int register = LANE_STATUS; register <= LANE_ALIGN_ERR; register++) begin
                read_ok(lane_address(lane, register), value);
            end
        endtask

        task run_clock_stop();
            longint start;
            longint length;
            int     lane;

            setup_lanes(29);
            lane_delay[18] = 29;
            full_reset();
            link_start(lane_mask(3) | lane_mask(12) | lane_mask(21));
            write_ok(REG_CONTROL, 32'd1);

            // Traffic window spans the stop
            length = 512;
            window_start = next_boundary(tx_front + 8, 4);
            window_end = window_start + length;
            window_beats = 0;
            beats(64);
            lane = 18;
            map_changing(dead_lanes | lane_mask(lane));
            #($urandom_range(0, 999) * 0.001);
            longest_gap = 0;
            stop_lane_clock(lane, 1'b1);
            cycles(20);
            read_lane_counters(lane);
            settle_map(dead_lanes);
            expect_event(4'd1, 8'd2, lane);

            // The stopped lane is dropped after 8 cycles without a beat,
            // long before the reader's 48-cycle wait would drop it
            $display("longest pause between beats across the stop: %0d cycles", longest_gap);
            if (longest_gap >= 32) begin
                fail($sformatf("beats paused for %0d cycles across a stopped lane clock", longest_gap));
            end
            wait_output(window_end - 1);
            if (window_beats != length) begin
                fail($sformatf("%0d of %0d beats delivered across the stopped clock", window_beats, length));
            end
            read_lane_counters(lane);
            check_counters();
        endtask

        // Lane dead, reset with its PHY moved, then back in the map
        task rejoin_lane(int lane, longint delay, logic [LANES-1:0] base);
            logic [31:0] value;
            map_changing(base | lane_mask(lane));
            mark_lanes(lane_mask(lane));
            switch_lanes(lane_mask(lane), 1'b0);
            settle_map(base | lane_mask(lane));
            drive_lane_reset(lane, 1'b0);
            lane_delay[lane] = delay;
            #(25.0);
            drive_lane_reset(lane, 1'b1);
            beats(160);
            wait_lanes_up(lane_mask(lane));
            switch_lanes(lane_mask(lane), 1'b1);
            map_changing(base);
            clear_lanes(lane_mask(lane));
            settle_map(base);
            measure(256, 1'b0);
            read_ok(lane_address(lane, LANE_ALIGN_ERR), value);
            if (value != 32'd0) begin
                fail($sformatf("lane %0d ALIGN_ERR %0d after rejoining", lane, value));
            end
        endtask

        task check_align_errors();
            logic [31:0] value;
            for (int n = 0; n < LANES; n++) begin
                read_ok(lane_address(n, LANE_ALIGN_ERR), value);
                if (value != 32'd0) begin
                    fail($sformatf("lane %0d ALIGN_ERR %0d", n, value));
                end
            end
        endtask

        task run_skew();
            // Link start across the whole skew budget, three times at
            // different phases of the core clock. The odd lanes lead, lane
            // 13 first of all, and even lane 20 trails by 30 beats.
            setup_lanes(29);
            for (int n = 1; n < LANES; n += 2) begin
                lane_delay[n] = 0;
            end
            lane_phase_ns[13] = 0.0;
            lane_delay[20] = 30;
            lane_phase_ns[20] = 0.0;
            lane_phase_ns[19] = 0.0;
            lane_phase_ns[21] = 0.0;
            for (int start = 0; start < 3; start++) begin
                full_reset();
                #(real'($urandom_range(0, 99)) * 0.0941);
                link_start('0);
                measure(128, 1'b0);
                check_align_errors();
            end

            // Lanes rejoin 30 ns behind the others one at a time, and then
            // one 2 ns ahead of them
            for (int n = 0; n < LANES; n++) begin
                lane_delay[n] = 3;
            end
            full_reset();
            link_start('0);
            rejoin_lane(19, 33, '0);
            leave_lane(19);
            rejoin_lane(21, 33, lane_mask(19));
            leave_lane(21);
            rejoin_lane(20, 1, lane_mask(19) | lane_mask(21));
            check_counters();
        endtask

        // A lane leaves the map and trains, so that the spread stays within 30 ns
        task leave_lane(int lane);
            map_changing(dead_lanes | lane_mask(lane));
            mark_lanes(lane_mask(lane));
            switch_lanes(lane_mask(lane), 1'b0);
            settle_map(dead_lanes | lane_mask(lane));
        endtask

        task run_lane_reset();
            logic [31:0] value;
            int          stopped;
            int          reset_lane;

            setup_lanes(29);
            full_reset();
            link_start('0);
            write_ok(REG_CONTROL, 32'd1);

            // Reset with the clock stopped, then the clock restarts
            stopped = $urandom_range(0, LANES - 1);
            map_changing(lane_mask(stopped));
            stop_lane_clock(stopped, 1'b1);
            cycles(40);
            drive_lane_reset(stopped, 1'b0);
            #(20.0);
            drive_lane_reset(stopped, 1'b1);
            settle_map(lane_mask(stopped));
            switch_lanes(lane_mask(stopped), 1'b0);
            #(7.3);
            stop_lane_clock(stopped, 1'b0);
            beats(160);
            wait_lanes_up(lane_mask(stopped));
            switch_lanes(lane_mask(stopped), 1'b1);
            map_changing('0);
            clear_lanes(lane_mask(stopped));
            settle_map('0);
            measure(256, 1'b0);

            // Reset in mid-traffic at a random phase, an access as it ends
            do begin
                reset_lane = $urandom_range(0, LANES - 1);
            end while (reset_lane == stopped);
            map_changing(lane_mask(reset_lane));
            #($urandom_range(0, 999) * 0.001);
            drive_lane_reset(reset_lane, 1'b0);
            #(20.0 + $urandom_range(0, 999) * 0.001);
            drive_lane_reset(reset_lane, 1'b1);
            @(posedge bus.core_clk);
            #(DRIVE_DELAY_NS);
            read_ok(lane_address(reset_lane, LANE_STATUS), value);
            settle_map(lane_mask(reset_lane));
            expect_event(4'd1, 8'd4, reset_lane);
            switch_lanes(lane_mask(reset_lane), 1'b0);
            beats(128);
            wait_lanes_up(lane_mask(reset_lane));
            switch_lanes(lane_mask(reset_lane), 1'b1);
            map_changing('0);
            clear_lanes(lane_mask(reset_lane));
            settle_map('0);
            measure(256, 1'b0);
            check_lock_loss(1);
            measure(128, 1'b0);
            check_counters();
        endtask

        // ------------------------------------------------------------------------
        // Resets
        // ------------------------------------------------------------------------

        task full_reset();
            drive_core_reset(1'b0);
            drive_lane_resets('0);
            for (int n = 0; n < LANES; n++) begin
                mode_before[n] = 1'b0;
                mode_after[n] = 1'b0;
                mode_switch[n] = 0;
            end
            map_changing('1);
            map_known = 1'b0;
            active_map = '0;
            #(50.0 + $urandom_range(0, 999) * 0.001);
            drive_lane_resets('1);
            #(3.0 + $urandom_range(0, 999) * 0.001);
            drive_core_reset(1'b1);
        endtask

        // Start at a chosen offset within the core cycle
        task core_phase(int offset);
            @(posedge bus.core_clk);
            #(CORE_PERIOD_NS * real'(offset) / 4.0 + 0.01);
        endtask

        task access_after_reset();
            logic [31:0] value;
            read_ok(REG_ID, value);
            if (value != ID_VALUE) begin
                fail($sformatf("ID reads %h after reset", value));
            end
        endtask

        task run_resets();
            logic [31:0] value;
            int          lane;
            int          offset;

            setup_lanes(29);
            scan_check();
            full_reset();
            link_start(ERASED_SPREAD);
            offset = seed % 4;

            // Core reset alone, minimum length
            core_phase(offset);
            drive_core_reset(1'b0);
            map_changing('1);
            map_known = 1'b0;
            #(40.0);
            drive_core_reset(1'b1);
            access_after_reset();
            link_start(ERASED_SPREAD);
            measure(128, 1'b0);

            // Lane reset alone, minimum length
            lane = (seed * 7) % LANES;
            if (ERASED_SPREAD[lane]) begin
                lane = lane + 1;
            end
            core_phase((offset + 1) % 4);
            map_changing(ERASED_SPREAD | lane_mask(lane));
            drive_lane_reset(lane, 1'b0);
            #(20.0);
            drive_lane_reset(lane, 1'b1);
            @(posedge bus.core_clk);
            #(DRIVE_DELAY_NS);
            read_ok(lane_address(lane, LANE_STATUS), value);
            if (value[0]) begin
                fail($sformatf("lane %0d up right after its reset", lane));
            end
            settle_map(ERASED_SPREAD | lane_mask(lane));
            switch_lanes(lane_mask(lane), 1'b0);
            beats(128);
            wait_lanes_up(lane_mask(lane));
            switch_lanes(lane_mask(lane), 1'b1);
            map_changing(ERASED_SPREAD);
            clear_lanes(lane_mask(lane));
            settle_map(ERASED_SPREAD);
            measure(128, 1'b0);

            // All resets together at minimum length, from a random start
            core_phase((offset + 2) % 4);
            #($urandom_range(0, 999) * 0.0009);
            drive_core_reset(1'b0);
            drive_lane_resets('0);
            map_changing('1);
            map_known = 1'b0;
            #(20.0);
            drive_lane_resets('1);
            #(20.0);
            drive_core_reset(1'b1);
            access_after_reset();
            link_start(ERASED_SPREAD);
            measure(128, 1'b0);
            check_counters();
        endtask

        // ------------------------------------------------------------------------
        // Lane slots of one partition
        // ------------------------------------------------------------------------

        task expect_lane_counts(int lane, int marker, int prbs, int symbol, int align);
            logic [31:0] value;
            int          expected [4];
            expected = '{marker, prbs, symbol, align};
            for (int register = LANE_MARKER_ERR; register <= LANE_ALIGN_ERR; register++) begin
                read_ok(lane_address(lane, register), value);
                if (value != 32'(expected[register - LANE_MARKER_ERR])) begin
                    fail($sformatf("lane %0d counter %0d reads %0d, expected %0d", lane, register, value,
                                   expected[register - LANE_MARKER_ERR]));
                end
            end
        endtask

        task clear_lane_counts(int lane);
            for (int register = LANE_MARKER_ERR; register <= LANE_ALIGN_ERR; register++) begin
                write_ok(lane_address(lane, register), 32'd1);
            end
        endtask

        // A dead lane in training is reset with its clock stopped and then
        // hunts on a marker with sequence bit 1 clear. Its transmitter leaves
        // training 32 beats after the lock, so the lane must hold lock
        // through three missed markers and lose it at the fourth. The first
        // entry after the relock is an alignment error. The counters then
        // hold the three misses, the nonzero data words written between
        // them and that one relock.
        task check_lane_slot(int lane);
            logic [31:0] value;
            longint      boundary;
            longint      wait_start;
            logic [15:0] word;
            bit          found;
            int          match_count;
            int          prbs_expected;
            int          first;

            stop_lane_clock(lane, 1'b1);
            cycles(8);
            drive_lane_reset(lane, 1'b0);
            #(20.0);
            read_ok(lane_address(lane, LANE_STATUS), value);
            if (value[3:0] != 4'b0110) begin
                fail($sformatf("lane %0d status %h in reset with its clock stopped", lane, value));
            end
            stop_lane_clock(lane, 1'b0);
            clear_lane_counts(lane);

            // Boundary, bit offset and misses
            lane_quiet[lane] = 1'b1;
            boundary = next_boundary(lane_beat[lane] + 32, 128);
            found = 1'b0;
            while (!found) begin
                for (int offset = 0; offset < 16 && !found; offset++) begin
                    lane_offset[lane] = offset;
                    match_count = 0;
                    for (longint beat = boundary - 16; beat <= boundary + 2; beat++) begin
                        match_count += $countones(marker_matches(lane, beat));
                    end
                    found = (match_count == 1);
                    match_count = 0;
                    for (longint beat = boundary + 176; beat <= boundary + 194; beat++) begin
                        match_count += $countones(marker_matches(lane, beat));
                    end
                    found = found && (match_count == 1);
                end
                for (longint beat = boundary + 64; beat <= boundary + 160; beat += 32) begin
                    word = data_word(lane, beat) ^ keystream_word(lane, beat);
                    if (word[15:6] == MARKER_PATTERN) begin
                        found = 1'b0;
                    end
                end
                if (!found) begin
                    boundary = boundary + 128;
                end
            end
            schedule_mode(lane, 1'b1, boundary + 64);

            // Zeros on the wire while it hunts after the loss, so that the
            // relock takes the marker at 192 beats, locks at 224 and starts
            // writing at 256
            for (longint beat = boundary + 161; beat < boundary + 192; beat++) begin
                inject_error(beat, lane, data_word(lane, beat) ^ keystream_word(lane, beat));
            end
            prbs_expected = 0;
            for (longint beat = boundary + 64; beat < boundary + 160; beat++) begin
                if ((beat & 31) != 0 && data_word(lane, beat) != 16'h0000) begin
                    prbs_expected++;
                end
            end

            while (lane_beat[lane] < boundary - 10) begin
                cycles(1);
            end
            drive_lane_reset(lane, 1'b1);

            // Misses at 64, 96 and 128 beats after the boundary, the fourth at 160
            while (lane_beat[lane] < boundary + 144) begin
                cycles(1);
            end
            read_ok(lane_address(lane, LANE_STATUS), value);
            if (value[3:0] != 4'b1101) begin
                fail($sformatf("lane %0d status %h after three missed markers", lane, value));
            end
            schedule_mode(lane, 1'b0, boundary + 192);
            while (lane_beat[lane] < boundary + 188) begin
                cycles(1);
            end
            read_ok(lane_address(lane, LANE_STATUS), value);
            if (value[3] || value[0]) begin
                fail($sformatf("lane %0d status %h after four missed markers", lane, value));
            end

            // No entry is left to pop once writing stops
            read_ok(lane_address(lane, LANE_ALIGN_ERR), value);
            if (value != 32'd0) begin
                fail($sformatf("lane %0d ALIGN_ERR %0d after its lock loss", lane, value));
            end

            // Relock at 224 beats
            while (lane_beat[lane] < boundary + 230) begin
                cycles(1);
            end
            lane_quiet[lane] = 1'b0;
            read_ok(lane_address(lane, LANE_STATUS), value);
            if (value[3:0] != 4'b1101) begin
                fail($sformatf("lane %0d status %h after its relock", lane, value));
            end

            // The clear takes effect about four cycles before the first entry
            // at 256 beats is popped, so that the alignment error counts for
            // a live lane and the threshold of 0 marks it dead again. A clear
            // eight cycles earlier would let the writer's watchdog mark the
            // lane for its missing entries instead.
            while (lane_beat[lane] < boundary + 256) begin
                cycles(1);
            end
            first = events.size();
            write_ok(REG_CLEAR_LO, 32'(lane_mask(lane)));
            wait_events(4'd1, first, 1);
            if (count_events(4'd1, lane, first) != 1 || events[events.size() - 1].cause != 8'd1) begin
                fail($sformatf("lane %0d not marked dead for the alignment error of its relock while live", lane));
            end
            beats(40);
            expect_lane_counts(lane, 3, prbs_expected, 0, 1);
        endtask

        // Symbol errors on live lanes of the partition, two to a beat in
        // different codewords: as many as the threshold leave each lane
        // alone, and one more marks it dead for a counter fault
        task check_fault_group(logic [LANES-1:0] lanes, int threshold);
            logic [LANES-1:0] base;
            logic [31:0]      value;
            int               order [$];
            int               first;
            longint           start;

            base = dead_lanes;
            for (int n = 0; n < LANES; n++) begin
                if (lanes[n]) begin
                    order.push_back(n);
                    write_ok(lane_address(n, LANE_SYMBOL_ERR), 32'd1);
                end
            end
            first = events.size();
            start = injection_start();
            for (int i = 0; i < threshold; i++) begin
                foreach (order[j]) begin
                    inject_symbols(start + 2 * i + j / 2, j % 2, 1, active_map, order[j]);
                end
            end
            wait_output(start + 2 * threshold + 3);
            cycles(16);
            foreach (order[j]) begin
                if (count_events(4'd1, order[j], first) != 0) begin
                    fail($sformatf("lane %0d marked dead after %0d symbol errors", order[j], threshold));
                end
                read_ok(lane_address(order[j], LANE_SYMBOL_ERR), value);
                if (value != 32'(threshold)) begin
                    fail($sformatf("lane %0d SYMBOL_ERR %0d, %0d injected", order[j], value, threshold));
                end
            end

            map_changing(base | lanes);
            start = injection_start();
            foreach (order[j]) begin
                inject_symbols(start + j / 2, j % 2, 1, active_map, order[j]);
            end
            wait_events(4'd1, first, order.size());
            switch_lanes(lanes, 1'b0);
            foreach (order[j]) begin
                if (count_events(4'd1, order[j], first) != 1) begin
                    fail($sformatf("lane %0d: %0d mark events after %0d symbol errors", order[j],
                                   count_events(4'd1, order[j], first), threshold + 1));
                end
            end
            for (int i = first; i < events.size(); i++) begin
                if (events[i].code == 4'd1 && events[i].cause != 8'd1) begin
                    fail($sformatf("lane %0d marked dead with cause %0d, expected a counter fault",
                                   events[i].lane, events[i].cause));
                end
            end
            settle_map(base | lanes);

            switch_lanes(lanes, 1'b1);
            map_changing(base);
            clear_lanes(lanes);
            settle_map(base);
        endtask

        // Errors spread wider than the fault window never add up to a fault
        task check_fault_window(int lane, int threshold);
            int     first;
            longint start;

            first = events.size();
            start = injection_start();
            for (int i = 0; i < threshold + 4; i++) begin
                inject_symbols(start + 10 * i, 0, 1, active_map, lane);
            end
            wait_output(start + 10 * (threshold + 4) + 3);
            cycles(16);
            if (count_events(4'd1, lane, first) != 0) begin
                fail($sformatf("lane %0d marked dead with errors spread over fault windows", lane));
            end
        endtask

        // A burst of register marks while cfg_out is stalled leaves most of
        // the events pending on their lanes. A clear of the last marked lane
        // then replaces its pending event, which is the one way to lose an
        // event, and a STATUS write clears the flag. The transmitters of the
        // lanes that stay dead train from a boundary just after the mark.
        task event_overflow(logic [31:0] lanes, int replaced);
            logic [LANES-1:0] base;
            logic [LANES-1:0] marked;
            logic [31:0]      status;
            logic [31:0]      mask;
            longint           switch_beat;
            int               first;
            bit               done;

            base = dead_lanes;
            marked = {4'd0, lanes} & ~lane_mask(replaced);
            switch_beat = next_boundary(tx_front + 48, 64);
            for (int n = 0; n < LANES; n++) begin
                if (marked[n]) begin
                    schedule_mode(n, 1'b0, switch_beat);
                end
            end
            while (tx_front < switch_beat - 28) begin
                cycles(1);
            end

            first = events.size();
            map_changing(base | marked);
            ready_percent = 0;
            done = 1'b0;
            fork
                begin
                    write_ok(REG_MARK_LO, lanes);
                    done = 1'b1;
                end
            join_none
            cycles(24);
            ready_percent = 100;
            while (!done) begin
                cycles(1);
            end

            ready_percent = 0;
            mask = 32'(lane_mask(replaced));
            done = 1'b0;
            fork
                begin
                    write_ok(REG_CLEAR_LO, mask);
                    done = 1'b1;
                end
            join_none
            cycles(24);
            ready_percent = 100;
            while (!done) begin
                cycles(1);
            end
            wait_events(4'd1, first, $countones(marked));
            wait_events(4'd2, first, 1);
            cycles(8);

            for (int n = 0; n < LANES; n++) begin
                if (marked[n] && count_events(4'd1, n, first) != 1) begin
                    fail($sformatf("lane %0d: %0d mark events in a stalled burst", n, count_events(4'd1, n, first)));
                end
            end
            if (count_events(4'd1, replaced, first) != 0 || count_events(4'd2, replaced, first) != 1) begin
                fail($sformatf("lane %0d: %0d mark and %0d clear events, the clear must replace the pending mark",
                               replaced, count_events(4'd1, replaced, first), count_events(4'd2, replaced, first)));
            end
            read_status(status);
            if (!status[5]) begin
                fail($sformatf("STATUS %h: no event loss after a replaced event", status));
            end
            write_ok(REG_STATUS, 32'h0);
            read_status(status);
            if (status[5]) begin
                fail($sformatf("STATUS %h: event loss still set after a STATUS write", status));
            end
            while (slowest_beat() < switch_beat + 16) begin
                cycles(1);
            end
            settle_map(base | marked);

            switch_lanes(marked, 1'b1);
            map_changing(base);
            clear_lanes(marked);
            settle_map(base);
        endtask

        // Flit counters clear on any write and count on from there
        task check_flit_clears();
            logic [31:0] value;
            write_ok(REG_FLITS_SENT, 32'd1);
            read_ok(REG_FLITS_SENT, value);
            if (value > 32'd16) begin
                fail($sformatf("FLITS_SENT %0d right after a clear", value));
            end
            write_ok(REG_FLITS_POISONED, 32'd1);
            write_ok(REG_SEQ_ERRORS, 32'd1);
            read_ok(REG_FLITS_POISONED, value);
            if (value != 32'd0) begin
                fail($sformatf("FLITS_POISONED %0d after a clear with no poison", value));
            end
            read_ok(REG_SEQ_ERRORS, value);
            if (value != 32'd0) begin
                fail($sformatf("SEQ_ERRORS %0d after a clear with no sequence error", value));
            end
        endtask

        // Every lane slot of partition 0: reset, lock and lock loss while
        // the lanes train before link-up, then counter faults, the fault
        // window and a lost event on live lanes
        task run_lane_slots();
            setup_lanes(29);
            full_reset();
            wait_core_ready();
            beats(160);
            wait_lanes_up(36'h0_0000_01FF);
            write_ok(REG_CONTROL, 32'd1);
            write_ok(partition_address(0, PART_THRESHOLD), 32'd0);
            for (int lane = 0; lane < PARTITION; lane++) begin
                check_lane_slot(lane);
            end

            link_start('0);
            write_ok(REG_CONTROL, 32'd1);
            write_gap_cycles = 2;
            write_ok(partition_address(0, PART_WINDOW), 32'd15);
            write_ok(partition_address(0, PART_THRESHOLD), 32'd8);
            write_gap_cycles = 0;
            check_fault_group(36'h0_0000_000F, 8);
            check_fault_group(36'h0_0000_00F0, 8);
            check_fault_group(36'h0_0000_0100, 8);

            // A window written below 4 acts as 4, which is 16 cycles
            write_ok(partition_address(0, PART_WINDOW), 32'd2);
            check_fault_window(5, 8);
            write_partitions(PART_THRESHOLD, 32'd255);
            write_partitions(PART_WINDOW, 32'd12);

            event_overflow(32'hFFFF_FE00, 31);
            measure(128, 1'b0);
            check_counters();
            check_flit_clears();
        endtask

        // ------------------------------------------------------------------------
        // Collisions
        // ------------------------------------------------------------------------

        task run_collisions();
            logic [31:0] value;
            logic [31:0] last_value;
            longint      sent_before;
            longint      returns_before;
            longint      start;
            int          lane;
            logic        error;
            logic [LANES-1:0] mask;
            bit          done;

            setup_lanes(29);
            full_reset();
            return_on_receive = 1'b0;
            link_start('0);
            write_ok(REG_CONTROL, 32'd1);
            write_ok(REG_FLITS_DROPPED, 32'd1);
            drops_allowed = 1'b1;

            // Credits run out, then return every cycle beside the sends
            beats(4 * 80);
            read_ok(REG_CREDITS, value);
            if (value != 32'd0) begin
                fail($sformatf("CREDITS %0d after the credits ran out", value));
            end

            // A sequence jump on a dropped flit raises and counts nothing
            sequence_jumps.push_back((tx_front >> 2) + 6);
            beats(4 * 32);
            sent_before = flits_sent;
            returns_before = returns_issued;
            every_cycle = 1'b1;
            cycles(40);
            every_cycle = 1'b0;
            beats(4 * 60);
            if (flits_sent - sent_before != returns_issued - returns_before) begin
                fail($sformatf("%0d credits returned, %0d flits sent", returns_issued - returns_before,
                               flits_sent - sent_before));
            end
            read_ok(REG_CREDITS, value);
            if (value != 32'd0) begin
                fail($sformatf("CREDITS %0d after the returned credits were used", value));
            end
            return_on_receive = 1'b1;
            grant(32);
            wait_output(last_beat + 64);
            read_ok(REG_FLITS_DROPPED, value);
            if (longint'(value) != flits_skipped) begin
                fail($sformatf("FLITS_DROPPED %0d, %0d flits missing at the output", value, flits_skipped));
            end
            drops_allowed = 1'b0;

            // A sequence jump on a sent flit is flagged and counted once
            start = (tx_front >> 2) + 6;
            sequence_jumps.push_back(start);
            wait_output(4 * start + 16);
            read_ok(REG_SEQ_ERRORS, value);
            if (value != 32'd1 || sequence_errors != 1) begin
                fail($sformatf("SEQ_ERRORS %0d, %0d flagged, after one sequence jump", value, sequence_errors));
            end

            // Counter read while it counts, then a clear beside an increment
            lane = 16;
            write_ok(lane_address(lane, LANE_SYMBOL_ERR), 32'd1);
            start = injection_start();
            for (int i = 0; i < 40; i++) begin
                inject_symbols(start + 2 * i, 0, 1, active_map, lane);
            end
            last_value = 32'd0;
            for (int i = 0; i < 8; i++) begin
                read_ok(lane_address(lane, LANE_SYMBOL_ERR), value);
                if (value < last_value) begin
                    fail($sformatf("SYMBOL_ERR went from %0d to %0d", last_value, value));
                end
                last_value = value;
            end
            wait_output(start + 84);
            cycles(8);
            read_ok(lane_address(lane, LANE_SYMBOL_ERR), value);
            if (value != 32'd40) begin
                fail($sformatf("SYMBOL_ERR %0d after 40 corrected symbols", value));
            end

            // Response and event wait together: the response goes first
            packet_order.delete();
            ready_percent = 0;
            mask = lane_mask(lane);
            done = 1'b0;
            fork
                begin
                    write_ok(REG_MARK_LO, mask[31:0]);
                    done = 1'b1;
                end
            join_none
            map_changing(lane_mask(lane));
            cycles(30);
            ready_percent = 100;
            while (!done) begin
                cycles(1);
            end
            cycles(4);
            if (packet_order.size() < 2 || packet_order[0] != 4'hA || packet_order[1] != 4'hE) begin
                fail("write ack does not lead the event it caused");
            end
            settle_map(lane_mask(lane));

            // Register mark and counter fault of one lane together
            lane = 25;
            write_ok(partition_address(lane / 9, PART_THRESHOLD), 32'd8);
            start = injection_start();
            for (int i = 0; i < 12; i++) begin
                inject_symbols(start + i, 0, 1, active_map, lane);
            end
            map_changing(dead_lanes | lane_mask(lane));
            wait_output(start + 3);
            mask = lane_mask(lane);
            write(REG_MARK_LO, mask[31:0], error);
            settle_map(dead_lanes);
            if (count_events(4'd1, lane) < 1 || count_events(4'd1, lane) > 2) begin
                fail($sformatf("%0d mark events for lane %0d", count_events(4'd1, lane), lane));
            end

            // Lane reset and a clear of the same lane close together
            lane = 2;
            map_changing(dead_lanes | lane_mask(lane));
            mark_lanes(lane_mask(lane));
            mask = lane_mask(lane);
            done = 1'b0;
            fork
                begin
                    write(REG_CLEAR_LO, mask[31:0], error);
                    done = 1'b1;
                end
            join_none
            cycles($urandom_range(0, 3));
            drive_lane_reset(lane, 1'b0);
            #(20.0);
            drive_lane_reset(lane, 1'b1);
            while (!done) begin
                cycles(1);
            end
            settle_map(dead_lanes);
            measure(64, 1'b0);
            check_access_errors();
            check_partition_registers();
            check_counters();
        endtask

        // ------------------------------------------------------------------------
        // Erasure sets at the ends of the skew window and changed in traffic
        // ------------------------------------------------------------------------

        // Two erased lanes lead and two trail by the whole skew budget, and
        // one live lane sits at each end too, so the reader follows a lane
        // 30 beats behind the earliest. The erased lanes keep training and
        // must hold their lock without a relock or a counted error.
        task run_skew_ends();
            logic [31:0]      value;
            logic [LANES-1:0] erased;

            setup_lanes(SKEW_BEATS - 1);
            erased = ERASED_EARLY | ERASED_LATE;
            for (int n = 0; n < LANES; n++) begin
                if (ERASED_EARLY[n] || n == LIVE_EARLY) begin
                    lane_delay[n] = 0;
                    lane_phase_ns[n] = 0.0;
                end
                if (ERASED_LATE[n] || n == LIVE_LATE) begin
                    lane_delay[n] = SKEW_BEATS;
                    lane_phase_ns[n] = 0.0;
                end
            end
            full_reset();
            link_start(erased);
            measure(1024, 1'b1);

            for (int n = 0; n < LANES; n++) begin
                if (erased[n]) begin
                    read_ok(lane_address(n, LANE_STATUS), value);
                    if (value[3:0] != 4'b1101) begin
                        fail($sformatf("erased lane %0d status %h at the end of the skew window", n, value));
                    end
                    expect_lane_counts(n, 0, 0, 0, 0);
                end
            end
            check_align_errors();
            check_counters();
            print_figures();
        endtask

        map_step_t map_steps [$];

        // One lane leaves or joins the dead set. A cleared lane carries data
        // before its clear, and a marked lane trains after its mark.
        task change_lane(int lane, bit mark);
            logic [LANES-1:0] dead;
            map_step_t        step;

            if (mark) begin
                dead = dead_lanes | lane_mask(lane);
                map_changing(dead);
                mark_lanes(lane_mask(lane));
            end else begin
                switch_lanes(lane_mask(lane), 1'b1);
                dead = dead_lanes & ~lane_mask(lane);
                map_changing(dead);
                clear_lanes(lane_mask(lane));
            end
            step.mark = mark;
            step.lane = lane;
            step.f_after = $countones(dead);
            step.sent_ns = request_end_ns;
            step.acked_ns = response_end_ns;
            map_steps.push_back(step);

            if (mark) begin
                switch_lanes(lane_mask(lane), 1'b0);
            end
            settle_map(dead);
        endtask

        // Judges every flit received across the changes. The map of a flit
        // shows in its no-detection flag, because each step moves f_active
        // between 3 and 4. A beat is read 13 core cycles before it is
        // sampled here, the 12 of the read pipeline and the sampling edge.
        // Flits read before a write are judged by the map before it, and
        // those read between its last word and its acknowledge may go
        // either way.
        task check_map_steps(int f_start);
            real    offset;
            real    half;
            real    read_ns [4];
            real    flip_ns [$];
            int     poisoned [$];
            int     step;
            int     f_before;
            bit     new_map;
            bit     must_poison;
            string  action;

            offset = (READ_TO_OUTPUT_CYCLES + 1.0) * CORE_PERIOD_NS;
            half = CORE_PERIOD_NS / 2.0;
            foreach (map_steps[s]) begin
                f_before = (s == 0) ? f_start : map_steps[s - 1].f_after;
                if ((f_before == MAX_ERASED) == (map_steps[s].f_after == MAX_ERASED)) begin
                    fail($sformatf("map change %0d keeps f_active at %0d or below 4", s, f_before));
                end
                flip_ns.push_back(-1.0);
                poisoned.push_back(0);
            end

            foreach (flit_records[i]) begin
                for (int k = 0; k < 4; k++) begin
                    read_ns[k] = flit_records[i].output_ns[k] - offset;
                end
                if (flit_records[i].no_detection != 4'h0 && flit_records[i].no_detection != 4'hF) begin
                    fail($sformatf("flit %0d mixes two maps, no-detection flags %b", flit_records[i].flit,
                                   flit_records[i].no_detection));
                end
                if (!flit_records[i].poisoned && flit_records[i].slot_used != 4'hF) begin
                    fail($sformatf("flit %0d: correction flags %b with lanes erased", flit_records[i].flit,
                                   flit_records[i].slot_used));
                end

                step = -1;
                foreach (map_steps[s]) begin
                    if (read_ns[3] > map_steps[s].sent_ns + half) begin
                        step = s;
                    end
                end
                if (step < 0) begin
                    if (flit_records[i].no_detection[0] != (f_start == MAX_ERASED) || flit_records[i].poisoned) begin
                        fail($sformatf("flit %0d before the first change: poison %b, no-detection flag %b",
                                       flit_records[i].flit, flit_records[i].poisoned,
                                       flit_records[i].no_detection[0]));
                    end
                    continue;
                end

                new_map = (flit_records[i].no_detection[0] == (map_steps[step].f_after == MAX_ERASED));
                if (new_map && flip_ns[step] < 0.0) begin
                    flip_ns[step] = read_ns[0];
                    if (read_ns[0] < map_steps[step].sent_ns + half) begin
                        fail($sformatf("map of change %0d in effect at flit %0d, before the write", step,
                                       flit_records[i].flit));
                    end
                end else if (!new_map && flip_ns[step] >= 0.0) begin
                    fail($sformatf("flit %0d returns to the map before change %0d", flit_records[i].flit, step));
                end

                // A dead lane outside the active map poisons until its map takes effect
                must_poison = !new_map && map_steps[step].mark && read_ns[3] > map_steps[step].acked_ns - half;
                if (must_poison && !flit_records[i].poisoned) begin
                    fail($sformatf("flit %0d not poisoned after the mark of lane %0d, before its map",
                                   flit_records[i].flit, map_steps[step].lane));
                end
                if (flit_records[i].poisoned && new_map) begin
                    fail($sformatf("flit %0d poisoned under the map that follows change %0d", flit_records[i].flit,
                                   step));
                end else if (flit_records[i].poisoned && !map_steps[step].mark) begin
                    fail($sformatf("flit %0d poisoned after the clear of lane %0d", flit_records[i].flit,
                                   map_steps[step].lane));
                end
                if (flit_records[i].poisoned) begin
                    poisoned[step]++;
                end
            end

            foreach (map_steps[s]) begin
                if (flip_ns[s] < 0.0) begin
                    fail($sformatf("map of change %0d never took effect", s));
                    continue;
                end
                if (map_steps[s].mark) begin
                    action = "mark";
                end else begin
                    action = "clear";
                end
                $display("map change %0d: %s lane %0d, f_active %0d, acknowledged after %0.0f cycles, in effect %0.0f cycles later, %0d flits poisoned",
                         s, action, map_steps[s].lane, map_steps[s].f_after,
                         (map_steps[s].acked_ns - map_steps[s].sent_ns) / CORE_PERIOD_NS,
                         (flip_ns[s] - map_steps[s].acked_ns) / CORE_PERIOD_NS, poisoned[s]);
                if (flip_ns[s] - map_steps[s].acked_ns > MAP_FLIP_CYCLES * CORE_PERIOD_NS) begin
                    fail($sformatf("map of change %0d took effect %0.0f cycles after the acknowledge", s,
                                   (flip_ns[s] - map_steps[s].acked_ns) / CORE_PERIOD_NS));
                end
                if (map_steps[s].mark && poisoned[s] == 0) begin
                    fail($sformatf("no flit poisoned between the mark of lane %0d and its map", map_steps[s].lane));
                end
            end
        endtask

        // The erased set moves from the spread lanes to syndrome group 3 one
        // lane at a time while traffic runs. Each clear comes before its mark,
        // so that f_active steps between 4 and 3 and every new map shows at
        // the beat stream.
        task run_erase_change();
            int          cleared [4];
            int          marked [4];
            int          first;
            int          f_seen;

            cleared = '{3, 12, 21, 30};
            marked = '{28, 31, 33, 35};
            setup_lanes(29);
            full_reset();
            link_start(ERASED_SPREAD);
            write_ok(REG_CONTROL, 32'd1);
            first = events.size();

            open_window(CHANGE_WINDOW);
            flit_records.delete();
            flit_records_on = 1'b1;
            map_steps.delete();
            for (int i = 0; i < 4; i++) begin
                change_lane(cleared[i], 1'b0);
                change_lane(marked[i], 1'b1);
            end
            if (dead_lanes != ERASED_GROUP) begin
                fail($sformatf("dead set %h after the changes", dead_lanes));
            end
            if (tx_front + 64 > window_end) begin
                fail($sformatf("changes ran to beat %0d, past the window end %0d less 64", tx_front, window_end));
            end
            // The port-to-output figure takes the latest live lane from the
            // dead set of the bench, which moves ahead of the design's at each
            // mark, so this run gives its throughput alone
            close_window(1'b0);
            gbps_min = 512.0 * real'(window_beats) / real'(window_end - window_start);
            flit_records_on = 1'b0;
            check_map_steps(MAX_ERASED);

            // Events in order, each new map with its f_active
            foreach (map_steps[s]) begin
                expect_event(map_steps[s].mark ? 4'd1 : 4'd2, 8'd3, map_steps[s].lane);
            end
            f_seen = 0;
            for (int i = first; i < events.size(); i++) begin
                if (events[i].code == 4'd3) begin
                    if (f_seen < map_steps.size() && int'(events[i].lane) != map_steps[f_seen].f_after) begin
                        fail($sformatf("new-map event %0d reports f_active %0d, expected %0d", f_seen,
                                       events[i].lane, map_steps[f_seen].f_after));
                    end
                    f_seen++;
                end
            end
            if (f_seen != map_steps.size()) begin
                fail($sformatf("%0d new-map events for %0d map changes", f_seen, map_steps.size()));
            end
            check_counters();
            $display("FIGURE gbps %0.3f", gbps_min);
        endtask

        task run(string name);
            test_name = name;
            case (test_name)
                "workload":        run_workload(ERASED_SPREAD, 1024);
                "erase_parity":    run_workload(ERASED_PARITY, 512);
                "erase_boundary":  run_workload(ERASED_BOUNDARY, 512);
                "erase_partition": run_workload(ERASED_PARTITION, 512);
                "erase_group":     run_workload(ERASED_GROUP, 512);
                "erase_across_01": run_workload(ERASED_ACROSS_01, 512);
                "erase_across_12": run_workload(ERASED_ACROSS_12, 512);
                "erase_across_23": run_workload(ERASED_ACROSS_23, 512);
                "erase_skew_ends": run_skew_ends();
                "erase_change":    run_erase_change();
                "errors":          run_errors();
                "fifth_mark":      run_fifth_mark();
                "mark_clear":      run_mark_clear();
                "clock_stop":      run_clock_stop();
                "skew":            run_skew();
                "lane_reset":      run_lane_reset();
                "resets":          run_resets();
                "collisions":      run_collisions();
                "lane_slots":      run_lane_slots();
                default:           fail($sformatf("unknown run %s", test_name));
            endcase
            finish_run();
        endtask

    endclass

endpackage
