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
        // Late lanes at link-up
        // ------------------------------------------------------------------------

        localparam logic [LANES-1:0] LATE_LANES = 36'hF_8000_0000;

        // Count of offsets at which a marker between zero words matches, over
        // the beats of a hunt that ends on it
        function int marker_match_count(int lane, longint marker);
            int count;
            count = 0;
            for (longint beat = marker - 16; beat <= marker + 2; beat++) begin
                count += $countones(marker_matches(lane, beat));
            end
            return count;
        endfunction

        // Bit offset at which a quiet lane sees each of these markers alone,
        // or -1. The lane must not be running, because its wire changes.
        function int lone_marker_offset(int lane, longint first, longint second);
            for (int offset = 0; offset < 16; offset++) begin
                lane_offset[lane] = offset;
                if (marker_match_count(lane, first) == 1 && marker_match_count(lane, second) == 1) begin
                    return offset;
                end
            end
            return -1;
        endfunction

        task write_lane_bit(logic [15:0] low_address, int lane, output logic error);
            logic [LANES-1:0] mask;
            mask = lane_mask(lane);
            if (lane < 32) begin
                write(low_address, mask[31:0], error);
            end else begin
                write(low_address + 16'd1, {28'd0, mask[35:32]}, error);
            end
        endtask

        // A late lane has written nothing since the core reset. It is reset
        // with its clock stopped and then hunts on a marker with index 0, so
        // that it locks at index 32 and writes its first entry 32 beats
        // later. It is cleared while four other lanes are dead, about 20
        // beats before that entry: it must not count as written, so the link
        // stays down, and the writer's 8-cycle watchdog marks it dead again.
        task check_late_lane(int lane);
            logic [31:0]      status;
            logic [LANES-1:0] dead;
            logic             error;
            longint           boundary;
            int               first;
            int               cause;

            drive_lane_reset(lane, 1'b0);
            lane_quiet[lane] = 1'b1;
            boundary = next_boundary(tx_front + 48, 64);
            while (lone_marker_offset(lane, boundary, boundary + 32) < 0) begin
                boundary = boundary + 64;
            end
            while (tx_front < boundary - 20) begin
                cycles(1);
            end
            stop_lane_clock(lane, 1'b0);
            while (lane_beat[lane] < boundary - 10) begin
                cycles(1);
            end
            drive_lane_reset(lane, 1'b1);

            while (lane_beat[lane] < boundary + 42) begin
                cycles(1);
            end
            first = events.size();
            write_lane_bit(REG_CLEAR_LO, lane, error);
            if (error) begin
                fail($sformatf("clear of lane %0d refused after its lock", lane));
            end
            wait_events(4'd1, first, 1);
            cause = -1;
            for (int i = first; i < events.size(); i++) begin
                if (events[i].code == 4'd1 && events[i].lane == 6'(lane)) begin
                    cause = int'(events[i].cause);
                end
            end
            if (cause != 2) begin
                fail($sformatf("lane %0d cleared before its first entry: mark cause %0d, expected a stall (2)",
                               lane, cause));
            end

            // Long enough for a scan of the 36 lanes after the clear
            cycles(48);
            read_status(status);
            if (status[0]) begin
                fail($sformatf("link up after the clear of lane %0d, which had written nothing", lane));
            end
            read_pair(REG_DEAD_LO, dead);
            if (dead != LATE_LANES) begin
                fail($sformatf("DEAD %h after the stall of lane %0d, expected %h", dead, lane, LATE_LANES));
            end
            lane_quiet[lane] = 1'b0;
        endtask

        task run_late_lanes();
            logic [31:0]      status;
            logic [LANES-1:0] dead;

            // The late lanes' clocks run through the reset, so that their
            // write pointers see it, and stop before any lane can lock
            setup_lanes(29);
            for (int n = 0; n < LANES; n++) begin
                if (LATE_LANES[n]) begin
                    lane_delay[n] = 0;
                end
            end
            full_reset();
            for (int n = 0; n < LANES; n++) begin
                if (LATE_LANES[n]) begin
                    stop_lane_clock(n, 1'b1);
                end
            end
            wait_core_ready();
            grant(64);
            write_ok(REG_CONTROL, 32'd1);

            // The other lanes are cleared, and five dead lanes keep the link down
            beats(160);
            wait_lanes_up(~LATE_LANES);
            switch_lanes(~LATE_LANES, 1'b1);
            map_changing(LATE_LANES);
            clear_lanes(~LATE_LANES);
            cycles(48);
            read_status(status);
            if (status[0]) begin
                fail("link up with five lanes dead");
            end
            read_pair(REG_DEAD_LO, dead);
            if (dead != LATE_LANES) begin
                fail($sformatf("DEAD %h, expected %h", dead, LATE_LANES));
            end

            for (int n = 0; n < LANES; n++) begin
                if (LATE_LANES[n]) begin
                    check_late_lane(n);
                end
            end

            // All five have written now, and the link comes up at the first clear
            switch_lanes(LATE_LANES, 1'b1);
            map_changing('0);
            link_bound = -1;
            link_watch = 1'b1;
            link_lanes = 36'h0_FFFF_FFFF;
            clear_lanes(LATE_LANES);
            settle_map('0);
            check_first_flit();
            measure(256, 1'b0);
            check_counters();
        endtask

        // ------------------------------------------------------------------------
        // Elastic buffer overflow while markers are missed
        // ------------------------------------------------------------------------

        localparam logic [LANES-1:0] SLOT_LANES = 36'h0_0000_01FF;

        // Zero words on the wire of a lane in data mode
        task quiet_data(int lane, longint first, longint last);
            for (longint beat = first; beat <= last; beat++) begin
                inject_error(beat, lane, data_word(lane, beat) ^ keystream_word(lane, beat));
            end
        endtask

        function longint slot_beat();
            longint slowest;
            slowest = tx_front;
            for (int n = 0; n < LANES; n++) begin
                if (SLOT_LANES[n] && lane_beat[n] < slowest) begin
                    slowest = lane_beat[n];
                end
            end
            return slowest;
        endfunction

        task wait_slot_beat(longint beat);
            while (slot_beat() < beat) begin
                cycles(1);
            end
        endtask

        // The nine lanes of partition 0 lock at index 32 on a boundary and
        // then see zero words, so that they miss markers from 64 beats after
        // it. The core clock stops for 40 ns after the first miss, which no
        // skew within the budget can do, and every elastic buffer overflows
        // before the third miss. The lanes then hunt, relock on the marker
        // 448 beats after the boundary and miss every marker from 512 on.
        // The relock starts its miss count afresh, so each lane must count
        // exactly three marker errors and one alignment error before it
        // loses lock at the fourth miss.
        task run_core_pause();
            logic [31:0] value;
            longint      boundary;
            bit          found;

            setup_lanes(0);
            full_reset();
            wait_core_ready();
            grant(64);
            beats(64);

            for (int n = 0; n < LANES; n++) begin
                if (SLOT_LANES[n]) begin
                    stop_lane_clock(n, 1'b1);
                end
            end
            cycles(8);
            drive_lane_resets(~SLOT_LANES);
            #(20.0);
            for (int n = 0; n < LANES; n++) begin
                if (SLOT_LANES[n]) begin
                    stop_lane_clock(n, 1'b0);
                    lane_quiet[n] = 1'b1;
                end
            end

            // One boundary at which every lane sees both of its markers alone
            boundary = next_boundary(tx_front + 64, 128);
            do begin
                found = 1'b1;
                for (int n = 0; n < LANES && found; n++) begin
                    if (SLOT_LANES[n] && lone_marker_offset(n, boundary, boundary + 448) < 0) begin
                        found = 1'b0;
                    end
                end
                if (!found) begin
                    boundary = boundary + 128;
                end
            end while (!found);
            for (int n = 0; n < LANES; n++) begin
                if (SLOT_LANES[n]) begin
                    void'(lone_marker_offset(n, boundary, boundary + 448));
                    schedule_mode(n, 1'b1, boundary + 64);
                    quiet_data(n, boundary + 64, boundary + 447);
                    quiet_data(n, boundary + 512, boundary + 1023);
                end
            end
            wait_slot_beat(boundary - 10);
            drive_lane_resets('1);

            wait_slot_beat(boundary + 70);
            @(negedge bus.core_clk);
            core_paused = 1'b1;
            #(40.0);
            @(negedge bus.core_clk);
            core_paused = 1'b0;
            rebase_cycles = 1'b1;
            for (int n = 0; n < LANES; n++) begin
                if (SLOT_LANES[n]) begin
                    schedule_mode(n, 1'b0, boundary + 448);
                end
            end

            // The buffered entries are popped by now. An overflow before the
            // third miss leaves one or two marker errors, the fourth miss three.
            cycles(40);
            for (int n = 0; n < LANES; n++) begin
                if (SLOT_LANES[n]) begin
                    read_ok(lane_address(n, LANE_MARKER_ERR), value);
                    if (value < 32'd1 || value > 32'd2) begin
                        fail($sformatf("lane %0d MARKER_ERR %0d, the core pause did not overflow its buffer first",
                                       n, value));
                    end
                    write_ok(lane_address(n, LANE_MARKER_ERR), 32'd1);
                    write_ok(lane_address(n, LANE_ALIGN_ERR), 32'd1);
                end
            end
            if (slot_beat() >= boundary + 500) begin
                fail($sformatf("counter clears ran to beat %0d, past the relock", slot_beat() - boundary));
            end

            wait_slot_beat(boundary + 456);
            for (int n = 0; n < LANES; n++) begin
                if (SLOT_LANES[n]) begin
                    schedule_mode(n, 1'b1, boundary + 512);
                end
            end

            // Misses at 512, 544 and 576, the lock lost at 608
            wait_slot_beat(boundary + 640);
            for (int n = 0; n < LANES; n++) begin
                if (SLOT_LANES[n]) begin
                    read_ok(lane_address(n, LANE_STATUS), value);
                    if (value[3] || value[0]) begin
                        fail($sformatf("lane %0d status %h after four missed markers", n, value));
                    end
                    read_ok(lane_address(n, LANE_MARKER_ERR), value);
                    if (value != 32'd3) begin
                        fail($sformatf("lane %0d MARKER_ERR %0d after its relock, expected 3", n, value));
                    end
                    read_ok(lane_address(n, LANE_ALIGN_ERR), value);
                    if (value != 32'd1) begin
                        fail($sformatf("lane %0d ALIGN_ERR %0d after its relock, expected 1", n, value));
                    end
                end
            end
            if (slot_beat() >= boundary + 1000) begin
                fail($sformatf("final reads ran to beat %0d, past the quiet data", slot_beat() - boundary));
            end

            for (int n = 0; n < LANES; n++) begin
                lane_quiet[n] = 1'b0;
            end
            link_start('0);
            measure(128, 1'b0);
            check_counters();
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

        // ------------------------------------------------------------------------
        // Poisoned flits first after link-up (section 4.8, rule 1)
        // ------------------------------------------------------------------------

        // Where the first framed flit lands: its beat 0 lies between
        // lead_low and lead_high beats past tx_front at the clear that raises
        // the link. Narrowed by every link-up of the run.
        longint lead_low = 1;
        longint lead_high = 64;
        int     poisoned_reached [8];

        // Beat 0 of the flit gets an uncorrectable low codeword with one of
        // its errors on lane 0, so that the flit is poisoned and its sequence
        // number, taken without correction, is wrong. Three unknown errors
        // with no lane erased are detected only by chance, so the model picks
        // a pattern that the decoder cannot correct.
        task poison_header(longint flit);
            longint           beat;
            int               slot;
            logic [7:0]       value [LANES];
            logic [LANES-1:0] used;
            beat_words_t      words;
            int               lane;
            beat_result_t     result;

            beat = 4 * flit;
            ensure_beat(beat);
            slot = int'(beat % RING);
            do begin
                used = '0;
                for (int n = 0; n < LANES; n++) begin
                    value[n] = 8'h00;
                end
                for (int i = 0; i < 3; i++) begin
                    lane = 0;
                    if (i > 0) begin
                        do begin
                            lane = $urandom_range(1, LANES - 1);
                        end while (used[lane]);
                    end
                    used[lane] = 1'b1;
                    value[lane] = 8'($urandom_range(1, 255));
                end
                for (int n = 0; n < LANES; n++) begin
                    words[n] = ring_clean[slot][n] ^ ring_error[slot][n] ^ {8'h00, value[n]};
                end
            end while (!decode_beat(words, '0).uncorrectable);
            for (int n = 0; n < LANES; n++) begin
                if (used[n]) begin
                    inject_error(beat, n, {8'h00, value[n]});
                end
            end
            result = expected_beat(beat);
            if (!result.uncorrectable || result.data[0][7:0] == flit_sequence(flit)) begin
                fail($sformatf("flit %0d: the injection leaves its header or its codeword intact", flit));
            end
        endtask

        // One link-up after a core reset. Lanes 32 to 35 are cleared first,
        // which leaves 32 lanes dead and the link down; the clear of lanes 0
        // to 31 then raises it with no lane dead and the empty map in effect,
        // so that no flit is poisoned but by its own codewords. Before that
        // clear, the flits that should be the first `count` framed ones get a
        // poisoned beat 0 with a corrupted sequence number. Every sent flit
        // of the link-up is then held to the specification, and the number of
        // poisoned flits that led is returned.
        task link_start_poisoned(int count, bit flexible, output int leading);
            logic [LANES-1:0] training;
            logic [31:0]      value;
            longint           clear_front;
            longint           first_beat;
            longint           first;
            longint           last;
            longint           flit;
            bit               started;
            logic [7:0]       expected_number;
            bit               expect_flag;
            int               flags_expected;
            int               poisoned_expected;
            bit               expect_poison;
            logic [7:0]       expect_header;
            beat_result_t     expected [4];
            logic [15:0]      side;
            logic [15:0]      expect_side;
            int               tries;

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
            beats(160);
            wait_lanes_up('1);
            write_partitions(PART_THRESHOLD, 32'd255);
            switch_lanes('1, 1'b1);

            // From link-up on no lane is dead and the active map is empty.
            // Poisoned flits before the first clean one are let through the
            // scoreboard and checked here.
            map_changing('0);
            active_map = '0;
            map_known = 1'b1;
            sent_log.delete();
            sent_log_on = 1'b1;
            write_ok(REG_CLEAR_HI, 32'h0000_000F);
            read_status(value);
            if (value[0]) begin
                fail("link up with lanes 0 to 31 dead");
            end

            // The clear is written where the first framed flit is best known
            tries = 0;
            while (lead_high - lead_low < 3 && ((tx_front + lead_low) & 3) != 1 && tries < 8) begin
                cycles(1);
                tries++;
            end
            clear_front = tx_front;
            if (flexible) begin
                // Unknown lead: every flit that can come first
                first = (clear_front + lead_low + 3) / 4;
                last = (clear_front + lead_high + 3) / 4 + count - 1;
            end else begin
                first = (clear_front + lead_low + 3) / 4;
                last = first + count - 1;
            end
            for (longint f = first; f <= last; f++) begin
                poison_header(f);
            end

            // The number is taken after correction: one error on lane 0 of a
            // clean flit that follows is corrected and raises nothing
            inject_error(4 * (last + 2), 0, {8'h00, 8'($urandom_range(1, 255))});
            write_ok(REG_CLEAR_LO, 32'hFFFF_FFFF);
            cleared_since_reset = '1;
            tries = 0;
            do begin
                read_status(value);
                tries++;
            end while (!value[0] && tries < 40);
            if (!value[0]) begin
                fail("link down after every lane was cleared");
            end
            wait_output(4 * (last + 24));
            sent_log_on = 1'b0;

            // Which flit came first
            leading = 0;
            while (leading < sent_log.size() && sent_log[leading].flit < 0) begin
                leading++;
            end
            if (leading == sent_log.size()) begin
                fail("no clean flit after link-up");
                return;
            end
            first_beat = 4 * (sent_log[leading].flit - leading);
            $display("link-up: %0d poisoned flits first, first framed flit at beat %0d, %0d beats past the clear (poisoned %0d to %0d)",
                     leading, first_beat, first_beat - clear_front, 4 * first, 4 * last);
            if (first_beat - clear_front - 3 > lead_low) begin
                lead_low = first_beat - clear_front - 3;
            end
            if (first_beat - clear_front < lead_high) begin
                lead_high = first_beat - clear_front;
            end

            // The lead moves by a beat with the clock phases: keep the latest
            if (lead_high < lead_low) begin
                lead_low = first_beat - clear_front - 3;
                lead_high = first_beat - clear_front;
            end

            // Each sent flit against the specification: sections 4.8 and the
            // Interface, section 4
            started = 1'b0;
            expected_number = 8'h00;
            flags_expected = 0;
            poisoned_expected = 0;
            foreach (sent_log[i]) begin
                flit = first_beat / 4 + i;
                if (sent_log[i].flit >= 0 && sent_log[i].flit != flit) begin
                    fail($sformatf("sent flit %0d of the link-up is flit %0d, expected %0d", i,
                                   sent_log[i].flit, flit));
                end
                expect_poison = 1'b0;
                for (int k = 0; k < 4; k++) begin
                    expected[k] = expected_beat(4 * flit + k);
                    expect_poison = expect_poison | expected[k].uncorrectable;
                end
                expect_header = expected[0].data[0][7:0];

                // Rules 1 to 3 in order
                expect_flag = 1'b0;
                if (!started) begin
                    if (!expect_poison) begin
                        started = 1'b1;
                        expected_number = expect_header + 8'd1;
                    end
                end else if (expect_poison) begin
                    expected_number = expected_number + 8'd1;
                end else begin
                    expect_flag = (expect_header != expected_number);
                    expected_number = expect_header + 8'd1;
                end
                flags_expected += int'(expect_flag);
                poisoned_expected += int'(expect_poison);

                if (sent_log[i].header != expect_header) begin
                    fail($sformatf("flit %0d: sequence number %h, expected %h", flit, sent_log[i].header,
                                   expect_header));
                end
                for (int k = 0; k < 4; k++) begin
                    side = sent_log[i].side[k];
                    expect_side[1:0] = 2'(k);
                    expect_side[2] = (k == 0);
                    expect_side[3] = (k == 3);
                    expect_side[4] = (k == 3) && expect_poison;
                    expect_side[5] = (k == 3) && expect_flag;
                    expect_side[6] = expected[k].slot_used;
                    expect_side[7] = 1'b0;
                    expect_side[15:8] = expect_header;
                    if (side != expect_side) begin
                        fail($sformatf("flit %0d beat %0d: sideband %h, expected %h", flit, k, side, expect_side));
                    end
                end
            end
            if (flags_expected != 0) begin
                fail($sformatf("%0d sequence errors predicted for clean traffic", flags_expected));
            end

            // Counters of the sent flits, read over the register bus
            read_ok(REG_SEQ_ERRORS, value);
            if (value != 32'(flags_expected)) begin
                fail($sformatf("SEQ_ERRORS %0d after %0d poisoned flits first, expected %0d", value, leading,
                               flags_expected));
            end
            read_ok(REG_FLITS_POISONED, value);
            if (value != 32'(poisoned_expected)) begin
                fail($sformatf("FLITS_POISONED %0d, expected %0d", value, poisoned_expected));
            end
            read_ok(REG_FLITS_DROPPED, value);
            if (value != 32'd0) begin
                fail($sformatf("FLITS_DROPPED %0d with credits to spare", value));
            end
            if (sequence_errors != 0) begin
                fail($sformatf("%0d flits flagged with a sequence error", sequence_errors));
            end
        endtask

        task core_reset_only();
            drive_core_reset(1'b0);
            map_changing('1);
            map_known = 1'b0;
            active_map = '0;
            #(40.0);
            drive_core_reset(1'b1);
            access_after_reset();
        endtask

        // The first one, two and three framed flits after link-up are poisoned
        // and carry a corrupted sequence number, and clean flits follow in
        // order: no sequence error at all. A core reset comes before each
        // link-up. The first link-up poisons every flit that may come first,
        // which places the link-up for the others.
        task run_first_poisoned();
            int leading;
            int attempts;

            // At most eight link-ups of about 1 us each, within the watchdog
            setup_lanes(29);
            full_reset();
            link_start_poisoned(1, 1'b1, leading);
            if (leading >= 1 && leading < 8) begin
                poisoned_reached[leading]++;
            end
            attempts = 0;
            for (int count = 1; count <= 3; count++) begin
                while (poisoned_reached[count] == 0 && attempts < 7) begin
                    core_reset_only();
                    link_start_poisoned(count, 1'b0, leading);
                    if (leading >= 1 && leading < 8) begin
                        poisoned_reached[leading]++;
                    end
                    attempts++;
                end
                if (poisoned_reached[count] == 0) begin
                    fail($sformatf("no link-up with %0d poisoned flits first", count));
                end
            end
            $display("link-ups with 1, 2, 3 poisoned flits first: %0d, %0d, %0d", poisoned_reached[1],
                     poisoned_reached[2], poisoned_reached[3]);
        endtask

        // ------------------------------------------------------------------------
        // Clear of a lane that lies behind the reader
        // ------------------------------------------------------------------------

        localparam int               BEHIND_LANE       = 12;
        localparam logic [LANES-1:0] BEHIND_FOUR       = (36'd1 << 14) | (36'd1 << 21) | (36'd1 << 22) | (36'd1 << 32);
        localparam logic [LANES-1:0] BEHIND_TWO        = (36'd1 << 14) | (36'd1 << 21);
        localparam int               BEHIND_REPEATS    = 6;
        localparam real              BEHIND_PAUSE      = 8.0;
        localparam longint           BEHIND_DEAD_BEATS = 256;

        // Longest pause in the recorded beats and the flit beat after it
        function void find_pause(output int phase, output real pause);
            real previous;
            real gap;
            previous = -1.0;
            phase = -1;
            pause = 0.0;
            foreach (flit_records[i]) begin
                for (int k = 0; k < 4; k++) begin
                    if (previous >= 0.0) begin
                        gap = (flit_records[i].output_ns[k] - previous) / CORE_PERIOD_NS;
                        if (gap > pause) begin
                            pause = gap;
                            phase = k;
                        end
                    end
                    previous = flit_records[i].output_ns[k];
                end
            end
        endfunction

        task read_symbol_counts(output logic [31:0] corrected, output logic [31:0] lane_errors);
            read_ok(REG_SYMBOLS_CORRECTED, corrected);
            read_ok(lane_address(BEHIND_LANE, LANE_SYMBOL_ERR), lane_errors);
        endtask

        // The late lane is marked, trains, returns to data and is cleared a
        // given number of core cycles after a flit has left the beat stream.
        // The reader ran ahead of the lane while it was dead, so at the clear
        // it must wait until the lane has written the next entry. No symbol
        // error is sent, so the symbol counters must not move.
        task clear_behind(int delay, output int phase);
            logic [LANES-1:0] base;
            logic [LANES-1:0] dead;
            logic [31:0]      corrected_before;
            logic [31:0]      corrected_after;
            logic [31:0]      errors_before;
            logic [31:0]      errors_after;
            longint           seen;
            real              pause;
            int               failures_before;

            base = dead_lanes;
            dead = base | lane_mask(BEHIND_LANE);
            map_changing(dead);
            mark_lanes(lane_mask(BEHIND_LANE));
            switch_lanes(lane_mask(BEHIND_LANE), 1'b0);
            if ($countones(dead) > MAX_ERASED) begin
                poison_required = 1'b1;
            end else begin
                settle_map(dead);
            end

            // The reader gains one entry on the late lane in about 16 beats
            beats(BEHIND_DEAD_BEATS);
            read_symbol_counts(corrected_before, errors_before);
            switch_lanes(lane_mask(BEHIND_LANE), 1'b1);

            // Clear at a set distance from a flit at the output
            failures_before = failures;
            map_changing(base);
            flit_records.delete();
            flit_records_on = 1'b1;
            seen = last_beat;
            while (last_beat == seen) begin
                cycles(1);
            end
            if (delay > 0) begin
                cycles(delay);
            end
            clear_lanes(lane_mask(BEHIND_LANE));
            settle_map(base);
            flit_records_on = 1'b0;

            find_pause(phase, pause);
            $display("clear of lane %0d with %0d lanes erased, %0d cycles after a flit: pause of %0.0f cycles before flit beat %0d, %0d checks failed",
                     BEHIND_LANE, $countones(base), delay, pause, phase, failures - failures_before);
            if (pause < BEHIND_PAUSE) begin
                fail($sformatf("no pause at the clear of lane %0d, which lay behind the reader", BEHIND_LANE));
            end

            read_symbol_counts(corrected_after, errors_after);
            if (corrected_after != corrected_before || errors_after != errors_before) begin
                fail($sformatf("clear of lane %0d behind the reader: SYMBOLS_CORRECTED %0d to %0d, SYMBOL_ERR %0d to %0d",
                               BEHIND_LANE, corrected_before, corrected_after, errors_before, errors_after));
            end
        endtask

        // Clears at rising delays until a pause has come before each flit beat
        task sweep_clears();
            int phase;
            int reached [4];
            int delay;

            reached = '{0, 0, 0, 0};
            delay = 0;
            while (delay < BEHIND_REPEATS && (reached[0] == 0 || reached[1] == 0 || reached[2] == 0 || reached[3] == 0)) begin
                clear_behind(delay, phase);
                if (phase >= 0) begin
                    reached[phase]++;
                end
                delay++;
            end
            $display("clears of lane %0d with %0d lanes erased: pauses before flit beats 0 to 3 seen %0d, %0d, %0d, %0d times",
                     BEHIND_LANE, $countones(dead_lanes), reached[0], reached[1], reached[2], reached[3]);
            if (reached[0] == 0 || reached[1] == 0 || reached[2] == 0 || reached[3] == 0) begin
                fail($sformatf("clears of lane %0d did not reach every phase of the flit", BEHIND_LANE));
            end
        endtask

        // Lane 12 arrives 24 to 26 beats after the other lanes. It is marked
        // and cleared repeatedly, first with four lanes erased, so that its
        // mark leaves five dead and every flit poisoned, then with two.
        task run_late_clear();
            setup_lanes(0);
            lane_delay[BEHIND_LANE] = $urandom_range(24, 26);
            full_reset();
            link_start(BEHIND_FOUR);
            measure(128, 1'b0);
            sweep_clears();

            // Lanes 22 and 32 return
            switch_lanes(BEHIND_FOUR & ~BEHIND_TWO, 1'b1);
            map_changing(BEHIND_TWO);
            clear_lanes(BEHIND_FOUR & ~BEHIND_TWO);
            settle_map(BEHIND_TWO);
            sweep_clears();

            measure(128, 1'b0);
            check_counters();
        endtask

        // ------------------------------------------------------------------------
        // One lane leading the other 35 by the whole skew at link-up
        // ------------------------------------------------------------------------

        localparam int               LEAD_STARTS     = 8;
        localparam logic [LANES-1:0] ERASED_REPORTED = (36'd1 << 2) | (36'd1 << 4) | (36'd1 << 25) | (36'd1 << 31);

        // Time at which a lane presents a beat at its pins, projected from
        // its latest edge at the present period
        function real present_ns(int lane, longint beat, real period_ns);
            longint recorded;
            int     slot;

            recorded = lane_beat[lane] - longint'(lane_offset[lane] != 0);
            slot = int'(recorded % RING);
            if (ring_tag[slot] != recorded || ring_arrival[slot][lane] <= 0.0) begin
                fail($sformatf("lane %0d has no edge recorded for beat %0d", lane, recorded));
                return 0.0;
            end
            return ring_arrival[slot][lane] + real'(beat - lane_beat[lane]) * period_ns;
        endfunction

        // The lead lane is moved receive_ns ahead of the latest lane at the
        // pins, and the others are aligned with that lane. Each lane changes
        // its delay by whole beats and slips its clock by the rest, rounded
        // to the 10 fs time step so that the lead can only shrink. The
        // others must share one edge time exactly, because each distinct
        // edge time slows the simulator.
        task place_lanes(int lead, real receive_ns, real period_ns);
            real    present [LANES];
            real    target;
            real    gap;
            longint steps;

            target = -1.0e9;
            for (int n = 0; n < LANES; n++) begin
                present[n] = present_ns(n, tx_front, period_ns);
                if (present[n] > target) begin
                    target = present[n];
                end
            end
            if (present[lead] + receive_ns > target) begin
                target = present[lead] + receive_ns;
            end
            for (int n = 0; n < LANES; n++) begin
                gap = target - present[n];
                if (n == lead) begin
                    gap = gap - receive_ns;
                end
                steps = longint'($floor(gap / period_ns));
                gap = (gap - real'(steps) * period_ns) * 1.0e5;
                lane_delay[n] = lane_delay[n] + steps;
                lane_slip_ns[n] = ((n == lead) ? $ceil(gap - 1.0e-3) : $floor(gap + 1.0e-3)) / 1.0e5;
            end
        endtask

        // Lead on the wire over the latest other lane, and the spread of the
        // others. The pin word of a beat's edge holds its first bit at the
        // lane's bit offset.
        task wire_lead(int lead, real period_ns, output real lead_ns, output real spread_ns);
            real first_bit_ns;
            real lead_first_ns;
            real earliest;
            real latest;

            earliest = 1.0e12;
            latest = -1.0e12;
            lead_first_ns = 0.0;
            for (int n = 0; n < LANES; n++) begin
                first_bit_ns = present_ns(n, tx_front, period_ns) - period_ns
                               + real'(lane_offset[n]) * period_ns / 16.0;
                if (n == lead) begin
                    lead_first_ns = first_bit_ns;
                end else begin
                    earliest = (first_bit_ns < earliest) ? first_bit_ns : earliest;
                    latest = (first_bit_ns > latest) ? first_bit_ns : latest;
                end
            end
            lead_ns = latest - lead_first_ns;
            spread_ns = latest - earliest;
        endtask

        // One link start after a core reset, with the lanes placed while
        // they are held in reset. Where offset_lead is set, the lead lane's
        // beats start at bit offset 15 of its pin words and the others' at
        // 0. The aligner takes a word one edge after its last bit, so the
        // lead there is 15/16 of a beat longer than on the wire.
        task lead_lane_start(int start, real period_ns, real lead_ns, int lead, bit offset_lead,
                             logic [LANES-1:0] erased);
            int               failures_before;
            int               other_offset;
            real              measured_ns;
            real              spread_ns;
            logic [LANES-1:0] dead;

            failures_before = failures;

            // Resets held while the lanes move
            drive_core_reset(1'b0);
            drive_lane_resets('0);
            for (int n = 0; n < LANES; n++) begin
                mode_before[n] = 1'b0;
                mode_after[n] = 1'b0;
                mode_switch[n] = 0;
            end
            map_changing('1);
            active_map = '0;

            // Period and bit offsets, then the lead
            other_offset = offset_lead ? 0 : $urandom_range(0, 15);
            for (int n = 0; n < LANES; n++) begin
                lane_half_ns[n] = period_ns / 2.0;
                lane_offset[n] = (offset_lead && n == lead) ? 15 : other_offset;
            end
            #(5.0);
            place_lanes(lead, lead_ns + real'(lane_offset[lead] - other_offset) * period_ns / 16.0, period_ns);
            #(5.0);
            wire_lead(lead, period_ns, measured_ns, spread_ns);
            if (measured_ns > lead_ns + 1.0e-6 || measured_ns < lead_ns - 1.0e-3 || spread_ns > 1.0e-4) begin
                fail($sformatf("link start %0d: lane %0d leads by %0.4f ns, the others spread over %0.4f ns",
                               start, lead, measured_ns, spread_ns));
            end

            #(40.0 + real'($urandom_range(0, 999)) * 0.001);
            drive_lane_resets('1);
            #(3.0 + real'($urandom_range(0, 99)) * 0.0941);
            drive_core_reset(1'b1);

            // Every flit after link-up against the data sent. With a fifth
            // lane dead every flit is poisoned and none anchors the window,
            // so the window is left out then.
            link_start(erased);
            read_pair(REG_DEAD_LO, dead);
            if (dead == erased) begin
                measure(64, 1'b0);
                read_pair(REG_DEAD_LO, dead);
            end
            if (dead[lead]) begin
                fail($sformatf("link start %0d: lead lane %0d marked dead", start, lead));
            end else if (dead != erased) begin
                fail($sformatf("link start %0d: DEAD %h, expected %h", start, dead, erased));
            end
            $display("link start %0d: lane %0d leads by %0.3f ns, lane clocks at %0.1f ps, bit offsets %0d and %0d, DEAD %h, %0d checks failed",
                     start, lead, measured_ns, period_ns * 1000.0, lane_offset[lead], other_offset, dead,
                     failures - failures_before);
        endtask

        // Lane 18 leads with lanes 2, 4, 25 and 31 erased, at 29.84 ns and
        // at the whole 30 ns, at both ends of the lane clock's range; then
        // other lead lanes with another erased set
        task run_lead_lane();
            real              periods [LEAD_STARTS];
            real              leads [LEAD_STARTS];
            int               lanes [LEAD_STARTS];
            bit               offset_leads [LEAD_STARTS];
            logic [LANES-1:0] erased [LEAD_STARTS];
            int               failures_before;
            string            failed;

            periods      = '{1.0001, 0.9999, 1.0001, 0.9999, 1.0001, 0.9999, 1.0001, 0.9999};
            leads        = '{29.84, 30.0, 30.0, 29.84, 30.0, 30.0, 29.84, 30.0};
            lanes        = '{18, 18, 18, 18, 9, 27, 34, 5};
            offset_leads = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
            erased       = '{ERASED_REPORTED, ERASED_REPORTED, ERASED_REPORTED, ERASED_REPORTED,
                             ERASED_SPREAD, ERASED_SPREAD, ERASED_SPREAD, ERASED_REPORTED};

            setup_lanes(0);
            failed = "";
            for (int start = 0; start < LEAD_STARTS; start++) begin
                failures_before = failures;
                lead_lane_start(start, periods[start], leads[start], lanes[start], offset_leads[start],
                                erased[start]);
                if (failures != failures_before) begin
                    failed = $sformatf("%s %0d", failed, start);
                end
            end
            if (failed != "") begin
                $display("link starts failed:%s", failed);
            end
        endtask

        // ------------------------------------------------------------------------
        // Lanes on either side of the reader
        // ------------------------------------------------------------------------

        localparam int     SIDES_LATE_LANE   = 25;
        localparam int     SIDES_RELOCK_LANE = 17;
        localparam longint SIDES_DEAD_BEATS  = 512;

        // No mark of the lane from event index first on, and the dead set
        // as the bench keeps it
        task check_not_marked(int lane, int first, string label);
            logic [LANES-1:0] dead;
            for (int i = first; i < events.size(); i++) begin
                if (events[i].code == 4'd1 && events[i].lane == 6'(lane)) begin
                    fail($sformatf("lane %0d marked dead again %s, cause %0d", lane, label, events[i].cause));
                end
            end
            read_pair(REG_DEAD_LO, dead);
            if (dead != dead_lanes) begin
                fail($sformatf("DEAD %h %s of lane %0d, expected %h", dead, label, lane, dead_lanes));
            end
        endtask

        // A dead lane behind the reader pops freely, so its elastic buffer
        // never overflows and it keeps its lock with no error counted
        task hold_dead_behind(int lane);
            logic [31:0] value;
            measure(SIDES_DEAD_BEATS, 1'b0);
            read_ok(lane_address(lane, LANE_STATUS), value);
            if (value[3:0] != 4'b1101) begin
                fail($sformatf("lane %0d status %h, dead behind the reader for %0d beats", lane, value,
                               SIDES_DEAD_BEATS));
            end
            expect_lane_counts(lane, 0, 0, 0, 0);
        endtask

        // The lane returns to data and is cleared. A clear poisons nothing,
        // so poison stays an error across it. Only a lane behind the reader
        // may pause the beat stream.
        task clear_side(int lane, bit behind_reader);
            logic [LANES-1:0] base;
            logic [31:0]      value;
            logic [31:0]      corrected_before;
            logic [31:0]      corrected_after;
            logic [31:0]      errors_before;
            logic [31:0]      errors_after;
            int               first;
            int               phase;
            real              pause;
            string            side;

            base = dead_lanes & ~lane_mask(lane);
            switch_lanes(lane_mask(lane), 1'b1);
            read_ok(REG_SYMBOLS_CORRECTED, corrected_before);
            read_ok(lane_address(lane, LANE_SYMBOL_ERR), errors_before);
            map_changing(base);
            poison_allowed = 1'b0;
            first = events.size();
            flit_records.delete();
            flit_records_on = 1'b1;
            clear_lanes(lane_mask(lane));
            settle_map(base);
            measure(256, 1'b0);
            flit_records_on = 1'b0;

            find_pause(phase, pause);
            side = "ahead of";
            if (behind_reader) begin
                side = "behind";
            end
            $display("clear of lane %0d %s the reader: pause of %0.0f cycles before flit beat %0d",
                     lane, side, pause, phase);
            if (behind_reader && pause < BEHIND_PAUSE) begin
                fail($sformatf("no pause at the clear of lane %0d, which lay behind the reader", lane));
            end
            if (!behind_reader && pause >= BEHIND_PAUSE) begin
                fail($sformatf("pause of %0.0f cycles at the clear of lane %0d, which lay ahead of the reader",
                               pause, lane));
            end

            wait_events(4'd2, first, 1);
            if (count_events(4'd2, lane, first) != 1) begin
                fail($sformatf("%0d clear events for lane %0d", count_events(4'd2, lane, first), lane));
            end
            check_not_marked(lane, first, "after its clear");

            // No symbol error is sent, so a corrected one is a misread entry
            read_ok(REG_SYMBOLS_CORRECTED, corrected_after);
            read_ok(lane_address(lane, LANE_SYMBOL_ERR), errors_after);
            if (corrected_after != corrected_before || errors_after != errors_before) begin
                fail($sformatf("clear of lane %0d: SYMBOLS_CORRECTED %0d to %0d, SYMBOL_ERR %0d to %0d", lane,
                               corrected_before, corrected_after, errors_before, errors_after));
            end
            read_ok(lane_address(lane, LANE_ALIGN_ERR), value);
            if (value != 32'd0) begin
                fail($sformatf("lane %0d ALIGN_ERR %0d after its clear", lane, value));
            end
        endtask

        // The lane loses lock on the running link, by a register mark and a
        // lane reset or by a lane reset alone, relocks at a new delay while
        // dead and retrains
        task relock_lane(int lane, longint delay, bit marked);
            logic [LANES-1:0] dead;
            int               first;
            int               marks;

            dead = dead_lanes | lane_mask(lane);
            first = events.size();
            map_changing(dead);
            if (marked) begin
                mark_lanes(lane_mask(lane));
                switch_lanes(lane_mask(lane), 1'b0);
                settle_map(dead);
            end
            drive_lane_reset(lane, 1'b0);
            lane_delay[lane] = delay;
            #(25.0);
            drive_lane_reset(lane, 1'b1);
            if (!marked) begin
                settle_map(dead);
                switch_lanes(lane_mask(lane), 1'b0);
            end
            beats(160);
            wait_lanes_up(lane_mask(lane));

            marks = count_events(4'd1, lane, first);
            for (int i = first; i < events.size(); i++) begin
                if (events[i].code == 4'd1 && events[i].lane == 6'(lane)
                    && events[i].cause != (marked ? 8'd3 : 8'd4)) begin
                    fail($sformatf("lane %0d marked with cause %0d in its relock", lane, events[i].cause));
                end
            end
            if (marks != 1) begin
                fail($sformatf("%0d mark events for lane %0d in its relock", marks, lane));
            end
        endtask

        // Lane 25 arrives 24 to 26 beats after the others and lies behind the
        // reader while dead, first from link-up and then from a mark while
        // the reader follows it. Lane 17 then relocks ahead of the reader,
        // and once level with it, and rejoins.
        task run_lane_sides();
            longint late;

            setup_lanes(0);
            late = $urandom_range(24, 26);
            lane_delay[SIDES_LATE_LANE] = late;
            full_reset();
            link_start(lane_mask(SIDES_LATE_LANE));
            write_ok(REG_CONTROL, 32'd1);

            // Dead from link-up. It took symbol errors before its map.
            write_ok(lane_address(SIDES_LATE_LANE, LANE_SYMBOL_ERR), 32'd1);
            hold_dead_behind(SIDES_LATE_LANE);
            clear_side(SIDES_LATE_LANE, 1'b1);

            // Dead from a mark as the latest live lane
            map_changing(lane_mask(SIDES_LATE_LANE));
            mark_lanes(lane_mask(SIDES_LATE_LANE));
            switch_lanes(lane_mask(SIDES_LATE_LANE), 1'b0);
            settle_map(lane_mask(SIDES_LATE_LANE));
            clear_lane_counts(SIDES_LATE_LANE);
            hold_dead_behind(SIDES_LATE_LANE);
            clear_side(SIDES_LATE_LANE, 1'b1);

            // Relocks of lane 17 against lane 25, the latest live lane
            relock_lane(SIDES_RELOCK_LANE, 8, 1'b1);
            clear_side(SIDES_RELOCK_LANE, 1'b0);
            relock_lane(SIDES_RELOCK_LANE, late - 6, 1'b0);
            clear_side(SIDES_RELOCK_LANE, 1'b0);
            relock_lane(SIDES_RELOCK_LANE, late, 1'b1);
            clear_side(SIDES_RELOCK_LANE, 1'b0);

            measure(128, 1'b0);
            check_align_errors();
            check_counters();
        endtask

        // ------------------------------------------------------------------------
        // Lanes that lose lock while dead and rejoin together
        // ------------------------------------------------------------------------

        localparam logic [LANES-1:0] REJOIN_THREE       = (36'd1 << 2) | (36'd1 << 26) | (36'd1 << 31);
        localparam logic [LANES-1:0] REJOIN_DATA        = 36'h0_FFFF_FFFF;
        localparam int               REJOIN_LANE        = 2;
        localparam int               REJOIN_SKEW        = 27;
        localparam int               REJOIN_ROUNDS      = 4;
        localparam int               REJOIN_DATA_ROUNDS = 3;
        localparam real              REJOIN_CORE_NS     = 0.9412;
        localparam longint           REJOIN_CLEAR_BEATS = 48;
        localparam int               REJOIN_WATCH       = 160;
        localparam int               REJOIN_POISON      = 24;

        // Lane period of 1000.03 ps, whose half periods the 10 fs time step
        // takes to 500.02 ps
        localparam real              REJOIN_LANE_NS     = 1.00004;

        // A mark whose write starts while a lane presents beat b at its pins
        // is first seen by the lane's marker check on about beat
        // b + MARK_LAG_BEATS. Within MARK_MARGIN beats of a marker the lane
        // may count that marker or not, and the round lists it apart.
        localparam longint           MARK_LAG_BEATS     = 3;
        localparam int               MARK_MARGIN        = 3;

        // The fourth miss comes 96 beats after the first, so a lane whose
        // first miss has index 32 loses lock at index 0, or -1 where the
        // first dead check lies too close to a marker to tell
        function int lock_loss_index(longint first_dead);
            longint phase;
            phase = (first_dead - 1) % 64;
            if (phase % 32 < MARK_MARGIN || phase % 32 > 31 - MARK_MARGIN) begin
                return -1;
            end
            return (phase < 32) ? 0 : 32;
        endfunction

        function string lane_list(logic [LANES-1:0] lanes);
            string text;
            text = "";
            for (int n = 0; n < LANES; n++) begin
                if (lanes[n]) begin
                    text = (text == "") ? $sformatf("%0d", n) : $sformatf("%s %0d", text, n);
                end
            end
            return (text == "") ? "none" : text;
        endfunction

        function longint slowest_of(logic [LANES-1:0] lanes);
            longint slowest;
            slowest = tx_front;
            for (int n = 0; n < LANES; n++) begin
                if (lanes[n] && lane_beat[n] < slowest) begin
                    slowest = lane_beat[n];
                end
            end
            return slowest;
        endfunction

        // Dead lanes in data mode miss every marker, so their locked bit falls
        task wait_lanes_lost(logic [LANES-1:0] lanes);
            logic [31:0] status;
            int          tries;
            for (int n = 0; n < LANES; n++) begin
                if (lanes[n]) begin
                    tries = 0;
                    do begin
                        read_ok(lane_address(n, LANE_STATUS), status);
                        if (status[3]) begin
                            cycles(24);
                        end
                        tries++;
                    end while (status[3] && tries < 16);
                    if (status[3]) begin
                        fail($sformatf("lane %0d still locked while dead in data mode, status %h", n, status));
                    end
                end
            end
        endtask

        // First dead marker check of the reference lane at an index at which
        // it loses lock at loss_index, and away from a marker on every lane
        function int pick_first_index(logic [LANES-1:0] lanes, int reference, int loss_index);
            int choices [$];
            bit clear_of_markers;
            for (int index = 0; index < 64; index++) begin
                clear_of_markers = (lock_loss_index(index) == loss_index);
                for (int n = 0; n < LANES; n++) begin
                    if (lanes[n] && lock_loss_index(longint'(index) + lane_beat[n] - lane_beat[reference]) < 0) begin
                        clear_of_markers = 1'b0;
                    end
                end
                if (clear_of_markers) begin
                    choices.push_back(index);
                end
            end
            if (choices.size() == 0) begin
                return (loss_index == 0) ? 16 : 48;
            end
            return choices[$urandom_range(0, choices.size() - 1)];
        endfunction

        // The lanes are marked in data mode, lose lock at their fourth missed
        // marker, relock on training from a beat with b % 64 == 0 and report
        // up. They return to data at such a beat and are cleared by one write
        // 48 beats after it has reached the last of them. No lane may be
        // marked from the clear on.
        task rejoin_round(int round, string label, logic [LANES-1:0] lanes, int reference, int first_index,
                          output bit clean);
            logic [LANES-1:0] at_zero;
            logic [LANES-1:0] at_half;
            logic [LANES-1:0] near_marker;
            logic [LANES-1:0] dead;
            logic [31:0]      status;
            longint           training_beat;
            longint           data_beat;
            real              clear_ns;
            int               first;
            int               clear_first;
            int               seen;
            int               failures_before;
            int               loss;
            int               maps;
            int               marked_after;
            string            marks;

            failures_before = failures;
            first = events.size();

            // Mark at the chosen index of the reference lane
            map_changing(lanes);
            while ((lane_beat[reference] + MARK_LAG_BEATS) % 64 != first_index) begin
                cycles(1);
            end
            at_zero = '0;
            at_half = '0;
            near_marker = '0;
            for (int n = 0; n < LANES; n++) begin
                if (lanes[n]) begin
                    loss = lock_loss_index(lane_beat[n] + MARK_LAG_BEATS);
                    at_zero[n] = (loss == 0);
                    at_half[n] = (loss == 32);
                    near_marker[n] = (loss < 0);
                end
            end
            mark_lanes(lanes);
            if ($countones(lanes) <= MAX_ERASED) begin
                settle_map(lanes);
            end else begin
                cycles(16);
                poison_required = 1'b1;
                read_pair(REG_DEAD_LO, dead);
                if (dead != lanes) begin
                    fail($sformatf("round %0d: DEAD %h after the mark, expected %h", round, dead, lanes));
                end
            end

            // Lock lost, then relock on training
            wait_lanes_lost(lanes);
            switch_lanes(lanes, 1'b0);
            training_beat = mode_switch[reference];
            beats(48);
            wait_lanes_up(lanes);

            // Back to data, one clear 48 beats after the switch reached the last lane
            switch_lanes(lanes, 1'b1);
            data_beat = mode_switch[reference];
            while (slowest_of(lanes) < data_beat + REJOIN_CLEAR_BEATS) begin
                cycles(1);
            end
            check_lane_events(4'd1, first, lanes);
            clear_first = events.size();
            map_changing('0);
            poison_allowed = ($countones(lanes) > MAX_ERASED);
            clear_lanes(lanes);
            clear_ns = request_end_ns + core_period_ns;

            // No mark from the clear on
            seen = clear_first;
            marked_after = 0;
            marks = "";
            for (int c = 0; c < REJOIN_WATCH; c++) begin
                cycles(1);

                // Beats read before a clear of more than four lanes still carry poison
                if (c == REJOIN_POISON) begin
                    poison_allowed = 1'b0;
                end
                while (seen < events.size()) begin
                    if (events[seen].code == 4'd1) begin
                        fail($sformatf("round %0d: lane %0d marked dead, cause %0d, event %0.0f cycles after its clear",
                                       round, events[seen].lane, events[seen].cause,
                                       ($realtime - clear_ns) / core_period_ns));
                        if (marked_after < 6) begin
                            marks = $sformatf("%s %0d (cause %0d, %0.0f cycles)", marks, events[seen].lane,
                                              events[seen].cause, ($realtime - clear_ns) / core_period_ns);
                        end
                        marked_after++;
                    end
                    seen++;
                end
            end
            wait_events(4'd2, clear_first, $countones(lanes));
            check_lane_events(4'd2, clear_first, lanes);
            read_pair(REG_DEAD_LO, dead);
            if (dead != '0) begin
                fail($sformatf("round %0d: DEAD %h after the clear of lanes %s, expected 0", round, dead, label));
            end

            // Traffic on the whole link, then the events of the round
            clean = (failures == failures_before);
            if (clean) begin
                settle_map('0);
                measure(128, 1'b0);
                for (int i = seen; i < events.size(); i++) begin
                    if (events[i].code == 4'd1) begin
                        fail($sformatf("round %0d: lane %0d marked dead after its clear, cause %0d", round,
                                       events[i].lane, events[i].cause));
                    end
                end
                maps = count_events(4'd3, -1, first);
                if (count_events(4'd3, 0, clear_first) != 1
                    || maps != 1 + int'($countones(lanes) <= MAX_ERASED)
                    || ($countones(lanes) <= MAX_ERASED && count_events(4'd3, $countones(lanes), first) != 1)) begin
                    fail($sformatf("round %0d: %0d new-map events, %0d of them after the clear", round, maps,
                                   count_events(4'd3, -1, clear_first)));
                end
                read_status(status);
                if (status[5]) begin
                    fail($sformatf("round %0d: events lost", round));
                end
            end

            if (marked_after > 6) begin
                marks = $sformatf("%s and %0d more", marks, marked_after - 6);
            end else if (marked_after == 0) begin
                marks = " none";
            end
            $display("round %0d: lanes %s marked, seen by lane %0d's marker check from index %0d; lock lost at index 0 (last entry 63) on lanes %s, at index 32 (last entry 31) on lanes %s, near a marker on lanes %s; training from beat %0d, data from beat %0d, cleared %0d beats later; marked after the clear:%s; DEAD %h, %0d checks failed",
                     round, label, reference, first_index, lane_list(at_zero), lane_list(at_half),
                     lane_list(near_marker), training_beat, data_beat, REJOIN_CLEAR_BEATS, marks, dead,
                     failures - failures_before);
        endtask

        // All lanes live over a skew from 0 to 27 beats, with the ends on two
        // random lanes
        task rejoin_start(string label);
            int earliest;
            int latest;

            setup_lanes(REJOIN_SKEW);
            earliest = 0;
            latest = 0;
            for (int n = 0; n < LANES; n++) begin
                lane_half_ns[n] = REJOIN_LANE_NS / 2.0;
                if (lane_delay[n] < lane_delay[earliest]) begin
                    earliest = n;
                end
                if (lane_delay[n] > lane_delay[latest]) begin
                    latest = n;
                end
            end
            lane_delay[earliest] = 0;
            lane_delay[latest] = REJOIN_SKEW;
            full_reset();
            link_start('0);
            write_ok(REG_CONTROL, 32'd1);
            measure(128, 1'b0);
            $display("%s: lane delays from 0 (lane %0d) to %0d beats (lane %0d), lanes 2, 26 and 31 at %0d, %0d and %0d",
                     label, earliest, REJOIN_SKEW, latest, lane_delay[2], lane_delay[26], lane_delay[31]);
        endtask

        // Lanes 2, 26 and 31 relock and rejoin together, with lane 2 losing
        // lock at index 32 and at index 0 in turn; then lanes 0 to 31. A
        // failed round leaves the link broken, so the rest of its part is
        // left out.
        task run_relock_rejoin();
            bit clean;
            int first_index;

            core_period_ns = REJOIN_CORE_NS;
            rejoin_start("three lanes");
            clean = 1'b1;
            for (int round = 0; round < REJOIN_ROUNDS && clean; round++) begin
                first_index = pick_first_index(REJOIN_THREE, REJOIN_LANE, (round % 2 == 0) ? 32 : 0);
                rejoin_round(round, "2, 26 and 31", REJOIN_THREE, REJOIN_LANE, first_index, clean);
                if (!clean && round < REJOIN_ROUNDS - 1) begin
                    $display("rounds %0d to %0d left out after a failed round", round + 1, REJOIN_ROUNDS - 1);
                end
            end

            // Same delays whatever the first part did
            void'($urandom(seed + 1));
            rejoin_start("32 lanes");
            clean = 1'b1;
            for (int round = 0; round < REJOIN_DATA_ROUNDS && clean; round++) begin
                first_index = pick_first_index(lane_mask(REJOIN_LANE), REJOIN_LANE, (round % 2 == 0) ? 32 : 0);
                rejoin_round(REJOIN_ROUNDS + round, "0 to 31", REJOIN_DATA, REJOIN_LANE, first_index, clean);
                if (!clean && round < REJOIN_DATA_ROUNDS - 1) begin
                    $display("rounds %0d to %0d left out after a failed round", REJOIN_ROUNDS + round + 1,
                             REJOIN_ROUNDS + REJOIN_DATA_ROUNDS - 1);
                end
            end
            if (clean) begin
                check_counters();
            end
        endtask

        // ------------------------------------------------------------------------
        // One late lane among 32 cleared together
        // ------------------------------------------------------------------------

        localparam int               CLEARED_LATE_LANE   = 17;
        localparam logic [LANES-1:0] CLEARED_LANES       = 36'h0_FFFF_FFFF;
        localparam real              CLEARED_PERIOD_NS   = 1.00002;
        localparam int               CLEARED_ROUNDS      = 4;
        localparam longint           CLEARED_AFTER_BEATS = 48;
        localparam int               THRESHOLD_AT_RESET  = 8;
        localparam int               WINDOW_AT_RESET     = 12;

        // The late lane is moved late_ns behind the latest other lane at the
        // pins and the others are aligned with that lane, in whole beats of
        // delay and a slip of the clock, as place_lanes does for a lead
        task place_late_lane(int late, real late_ns, real period_ns);
            real    present [LANES];
            real    target;
            real    gap;
            longint steps;

            target = -1.0e9;
            for (int n = 0; n < LANES; n++) begin
                present[n] = present_ns(n, tx_front, period_ns);
                if (n != late && present[n] > target) begin
                    target = present[n];
                end
            end
            if (present[late] - late_ns > target) begin
                target = present[late] - late_ns;
            end
            for (int n = 0; n < LANES; n++) begin
                gap = target - present[n];
                if (n == late) begin
                    gap = gap + late_ns;
                end
                steps = longint'($floor(gap / period_ns));
                gap = (gap - real'(steps) * period_ns) * 1.0e5;
                lane_delay[n] = lane_delay[n] + steps;
                lane_slip_ns[n] = ((n == late) ? $ceil(gap - 1.0e-3) : $floor(gap + 1.0e-3)) / 1.0e5;
            end
        endtask

        // Longest pause in the recorded beats from record first on, and the
        // beat that ends it
        function void pause_from(int first, output longint beat, output real pause);
            real previous;
            real gap;
            previous = -1.0;
            beat = -1;
            pause = 0.0;
            if (first > 0 && first <= flit_records.size()) begin
                previous = flit_records[first - 1].output_ns[3];
            end
            for (int i = first; i < flit_records.size(); i++) begin
                for (int k = 0; k < 4; k++) begin
                    if (previous >= 0.0) begin
                        gap = (flit_records[i].output_ns[k] - previous) / CORE_PERIOD_NS;
                        if (gap > pause) begin
                            pause = gap;
                            beat = 4 * flit_records[i].flit + k;
                        end
                    end
                    previous = flit_records[i].output_ns[k];
                end
            end
        endfunction

        // Recorded beats before the given one that used a correction slot
        function int slot_beats_before(longint beat);
            int total;
            total = 0;
            foreach (flit_records[i]) begin
                for (int k = 0; k < 4; k++) begin
                    if (4 * flit_records[i].flit + k < beat && flit_records[i].slot_used[k]) begin
                        total++;
                    end
                end
            end
            return total;
        endfunction

        // One link start with lane 17 late_ns behind the other 35 lanes.
        // Lanes 0 to 31 are marked by one write, so that the reader follows
        // lanes 32 to 35 and passes lane 17, retrain, return to data and are
        // cleared by one write 48 beats after the switch has reached lane 17.
        // With the map left empty, each beat read before the clear has lane
        // 17's stale word corrected as an unknown error, and those reports
        // lag the clear by the decoder's pipeline.
        task behind_clear_round(int round, real late_ns, int clear_threshold = THRESHOLD_AT_RESET);
            int               failures_before;
            int               offset;
            int               first;
            int               after_marks;
            int               first_clear;
            int               clear_record;
            int               waited;
            int               slot_beats;
            int               new_maps;
            real              measured_ns;
            real              spread_ns;
            real              pause;
            real              clear_ns;
            real              dead_seen_cycles;
            longint           switch_beat;
            longint           clear_beat;
            longint           resumed_beat;
            logic [31:0]      value;
            logic [31:0]      status;
            logic [31:0]      symbol_start;
            logic [31:0]      symbol_switch;
            logic [31:0]      symbol_settled;
            logic [31:0]      symbol_end;
            logic [31:0]      corrected_start;
            logic [31:0]      corrected_settled;
            logic [31:0]      corrected_end;
            logic [31:0]      dead_seen;
            logic [LANES-1:0] dead;
            string            side;

            failures_before = failures;

            // Resets held while the lanes move
            drive_core_reset(1'b0);
            drive_lane_resets('0);
            for (int n = 0; n < LANES; n++) begin
                mode_before[n] = 1'b0;
                mode_after[n] = 1'b0;
                mode_switch[n] = 0;
            end
            map_changing('1);
            active_map = '0;

            offset = $urandom_range(0, 15);
            for (int n = 0; n < LANES; n++) begin
                lane_half_ns[n] = CLEARED_PERIOD_NS / 2.0;
                lane_offset[n] = offset;
            end
            #(5.0);
            place_late_lane(CLEARED_LATE_LANE, late_ns, CLEARED_PERIOD_NS);
            #(5.0);
            wire_lead(CLEARED_LATE_LANE, CLEARED_PERIOD_NS, measured_ns, spread_ns);
            measured_ns = -measured_ns;
            if (measured_ns < late_ns - 1.0e-6 || measured_ns > late_ns + 1.0e-3 || spread_ns > 1.0e-4) begin
                fail($sformatf("round %0d: lane %0d arrives %0.4f ns late, the others spread over %0.4f ns",
                               round, CLEARED_LATE_LANE, measured_ns, spread_ns));
            end

            #(40.0 + real'($urandom_range(0, 999)) * 0.001);
            drive_lane_resets('1);
            #(3.0 + real'($urandom_range(0, 99)) * 0.0941);
            drive_core_reset(1'b1);

            // All 36 lanes live and the map empty. The link start raises the
            // fault threshold, which goes back to its reset value here.
            link_start('0);
            write_partitions(PART_THRESHOLD, THRESHOLD_AT_RESET);
            read_ok(partition_address(CLEARED_LATE_LANE / 9, PART_THRESHOLD), value);
            if (value != THRESHOLD_AT_RESET) begin
                fail($sformatf("round %0d: FAULT_THRESHOLD reads %0d", round, value));
            end
            read_ok(partition_address(CLEARED_LATE_LANE / 9, PART_WINDOW), value);
            if (value != WINDOW_AT_RESET) begin
                fail($sformatf("round %0d: FAULT_WINDOW reads %0d", round, value));
            end
            if (clear_threshold != THRESHOLD_AT_RESET) begin
                set_clear_threshold(round, clear_threshold);
            end
            write_ok(REG_CONTROL, 32'd1);
            measure(128, 1'b0);

            // One mark of 32 lanes; no map is built and every flit is poisoned
            read_ok(lane_address(CLEARED_LATE_LANE, LANE_SYMBOL_ERR), symbol_start);
            read_ok(REG_SYMBOLS_CORRECTED, corrected_start);
            flit_records.delete();
            flit_records_on = 1'b1;
            first = events.size();
            map_changing(CLEARED_LANES);
            mark_lanes(CLEARED_LANES);

            // Training follows at once, because a dead lane in data mode
            // loses lock at its fourth missed marker
            switch_lanes(CLEARED_LANES, 1'b0);
            poison_required = 1'b1;
            wait_events(4'd1, first, $countones(CLEARED_LANES));
            check_lane_events(4'd1, first, CLEARED_LANES);
            after_marks = events.size();
            read_pair(REG_ACTIVE_LO, dead);
            if (dead != '0) begin
                fail($sformatf("round %0d: ACTIVE %h with 32 lanes dead, expected the empty map", round, dead));
            end

            // Data from a beat with b mod 64 = 0
            read_ok(lane_address(CLEARED_LATE_LANE, LANE_SYMBOL_ERR), symbol_switch);
            switch_beat = next_boundary(tx_front + 4, 64);
            for (int n = 0; n < LANES; n++) begin
                if (CLEARED_LANES[n]) begin
                    schedule_mode(n, 1'b1, switch_beat);
                end
            end
            while (slowest_of(CLEARED_LANES) < switch_beat + CLEARED_AFTER_BEATS) begin
                cycles(1);
            end

            // One clear of the 32 lanes, and DEAD right after it
            map_changing('0);
            first_clear = events.size();
            clear_record = flit_records.size();
            clear_lanes(CLEARED_LANES);
            clear_ns = $realtime;
            clear_beat = lane_beat[CLEARED_LATE_LANE];
            dead_seen = '0;
            dead_seen_cycles = -1.0;
            while ($realtime - clear_ns < 48.0 * CORE_PERIOD_NS && dead_seen == '0) begin
                read_ok(REG_DEAD_LO, dead_seen);
                dead_seen_cycles = ($realtime - clear_ns) / CORE_PERIOD_NS;
            end

            // Events of the clear
            waited = 0;
            while (count_events(4'd1, -1, first_clear) + count_events(4'd2, -1, first_clear) < 32 && waited < 400) begin
                cycles(1);
                waited++;
            end
            for (int i = after_marks; i < events.size(); i++) begin
                if (events[i].code == 4'd1) begin
                    side = (i >= first_clear) ? "after" : "before";
                    fail($sformatf("round %0d: lane %0d marked dead with cause %0d %s the clear of lanes 0 to 31 (DEAD_LO %h in a read answered %0d cycles after the clear)",
                                   round, events[i].lane, events[i].cause, side, dead_seen, $rtoi(dead_seen_cycles)));
                end
            end
            if (dead_seen != '0 && count_events(4'd1, -1, after_marks) == 0) begin
                fail($sformatf("round %0d: DEAD_LO %h in a read answered %0d cycles after the clear of lanes 0 to 31, with no mark event",
                               round, dead_seen, $rtoi(dead_seen_cycles)));
            end
            check_lane_events(4'd2, first_clear, CLEARED_LANES);
            settle_map('0);
            read_ok(lane_address(CLEARED_LATE_LANE, LANE_SYMBOL_ERR), symbol_settled);
            read_ok(REG_SYMBOLS_CORRECTED, corrected_settled);

            // Every flit after the clear against the data sent
            measure(256, 1'b0);
            flit_records_on = 1'b0;
            read_status(status);
            if (status[5]) begin
                fail($sformatf("round %0d: STATUS %h, an event was replaced before it was passed on", round, status));
            end
            if (count_events(4'd3, -1, first) != count_events(4'd3, -1, first_clear)) begin
                fail($sformatf("round %0d: new-map event with 32 lanes dead", round));
            end
            new_maps = count_events(4'd3, -1, first_clear);
            for (int i = first_clear; i < events.size(); i++) begin
                if (events[i].code == 4'd3 && events[i].lane != 6'd0) begin
                    fail($sformatf("round %0d: new map with %0d lanes erased after the clear", round, events[i].lane));
                end
            end
            if (new_maps != 1) begin
                fail($sformatf("round %0d: %0d new-map events after the clear, expected one", round, new_maps));
            end

            // Reading followed lanes that lead lane 17 by late_ns, so the
            // beat stream must pause for nearly that long
            pause_from(clear_record, resumed_beat, pause);
            if (pause < (late_ns - CLEARED_PERIOD_NS) / CORE_PERIOD_NS) begin
                fail($sformatf("round %0d: pause of %0.1f cycles at the clear of lane %0d, which lay %0.2f ns behind the reader's lanes",
                               round, pause, CLEARED_LATE_LANE, late_ns));
            end

            // The beat after the pause is the first one that waited on lane
            // 17. Flits read before the clear are poisoned and none read
            // after it, judged two beats clear of the cycle of the clear.
            for (int i = clear_record; i < flit_records.size(); i++) begin
                if (4 * flit_records[i].flit + 3 <= resumed_beat - 3 && !flit_records[i].poisoned) begin
                    fail($sformatf("round %0d: flit %0d read with 32 lanes dead is not poisoned", round,
                                   flit_records[i].flit));
                end
                if (4 * flit_records[i].flit >= resumed_beat && flit_records[i].poisoned) begin
                    fail($sformatf("round %0d: flit %0d read after the clear of lanes 0 to 31 is poisoned", round,
                                   flit_records[i].flit));
                end
            end

            // SYMBOL_ERR counts the decoder's reports of beats read while the
            // lane was dead. With the map empty each such beat shows the
            // correction flag, and none may come once the map has settled.
            read_ok(lane_address(CLEARED_LATE_LANE, LANE_SYMBOL_ERR), symbol_end);
            read_ok(REG_SYMBOLS_CORRECTED, corrected_end);
            slot_beats = slot_beats_before(resumed_beat);
            if (symbol_end == symbol_start) begin
                fail($sformatf("round %0d: lane %0d SYMBOL_ERR did not move, so no beat was read while it lay behind the reader",
                               round, CLEARED_LATE_LANE));
            end
            if (symbol_end - symbol_start > slot_beats) begin
                fail($sformatf("round %0d: lane %0d SYMBOL_ERR rose by %0d over %0d beats read with a correction before the clear",
                               round, CLEARED_LATE_LANE, symbol_end - symbol_start, slot_beats));
            end
            if (corrected_end - corrected_start < slot_beats || corrected_end - corrected_start > 4 * slot_beats
                || corrected_end - corrected_start < symbol_end - symbol_start) begin
                fail($sformatf("round %0d: SYMBOLS_CORRECTED rose by %0d over %0d beats read with a correction before the clear, lane %0d SYMBOL_ERR by %0d",
                               round, corrected_end - corrected_start, slot_beats, CLEARED_LATE_LANE,
                               symbol_end - symbol_start));
            end
            if (symbol_end != symbol_settled || corrected_end != corrected_settled) begin
                fail($sformatf("round %0d: after the clear SYMBOLS_CORRECTED %0d to %0d, lane %0d SYMBOL_ERR %0d to %0d",
                               round, corrected_settled, corrected_end, CLEARED_LATE_LANE, symbol_settled, symbol_end));
            end
            read_ok(lane_address(CLEARED_LATE_LANE, LANE_ALIGN_ERR), value);
            if (value != 32'd0) begin
                fail($sformatf("round %0d: lane %0d ALIGN_ERR %0d", round, CLEARED_LATE_LANE, value));
            end
            check_counters();

            read_pair(REG_DEAD_LO, dead);
            $display("round %0d: lane %0d %0.3f ns late, clear acknowledged %0d beats after the switch reached it, reader at beat %0d and lane %0d at beat %0d at its pins, pause of %0.0f cycles, SYMBOL_ERR of lane %0d +%0d (+%0d from the switch to data), %0d beats corrected before the clear, DEAD %h, %0d checks failed",
                     round, CLEARED_LATE_LANE, measured_ns, clear_beat - switch_beat, resumed_beat,
                     CLEARED_LATE_LANE, clear_beat, pause, CLEARED_LATE_LANE, symbol_end - symbol_start,
                     symbol_end - symbol_switch, slot_beats, dead, failures - failures_before);
        endtask

        // Lane 17 arrives 10.5 ns after the other 35 lanes, then 8 to 12 ns,
        // and lies behind the reader when 32 lanes are cleared together.
        // Two rounds at a fault threshold of 0 follow.
        task run_behind_clear();
            real lateness [CLEARED_ROUNDS];

            lateness = '{10.5, 8.0, 11.75, 9.25};
            setup_lanes(0);
            for (int round = 0; round < CLEARED_ROUNDS; round++) begin
                if (round > 0) begin
                    lateness[round] = lateness[round] + real'($urandom_range(0, 249)) * 0.001;
                end
                behind_clear_round(round, lateness[round]);
            end
            run_strict_clear();
        endtask

        // ------------------------------------------------------------------------
        // Dead lane at an end of the skew at link-up, rejoining later
        // ------------------------------------------------------------------------

        localparam int               END_LANE     = 25;
        localparam int               END_FIFTH    = 27;
        localparam logic [LANES-1:0] END_ERASED   = (36'd1 << 11) | (36'd1 << 19) | (36'd1 << 25) | (36'd1 << 34);
        localparam real              END_PERIOD   = 0.9999;
        localparam real              END_SKEW_NS  = 29.997;
        localparam int               END_STARTS   = 6;
        localparam longint           END_REJOIN   = 48;

        // Distance of a writer at the pointer load and the side it took,
        // where the side probe is compiled
        function string load_side(int lane);
            if (!side_probe_on) begin
                return "not probed";
            end
            if (load_distance[lane] < 0) begin
                return "no load seen";
            end
            return $sformatf("%0d, taken as %s", load_distance[lane], load_behind[lane] ? "behind" : "ahead");
        endfunction

        // One link start with the end lane skew_ns after the others on the
        // wire (late) or before them, left dead with three other lanes. A
        // fifth lane is marked, so every flit is poisoned and the map stays.
        // The end lane then rejoins and the map of the other four takes
        // effect, after which every flit must carry the data sent.
        task end_lane_start(int start, bit late, real skew_ns, int end_offset, int other_offset);
            int               failures_before;
            int               first;
            real              measured_ns;
            real              spread_ns;
            real              lag_ns;
            real              pause;
            int               phase;
            longint           switch_beat;
            logic [31:0]      status;
            logic [LANES-1:0] dead;
            logic [LANES-1:0] value;
            string            where;
            string            result;

            failures_before = failures;

            // Resets held while the lanes move
            drive_core_reset(1'b0);
            drive_lane_resets('0);
            for (int n = 0; n < LANES; n++) begin
                mode_before[n] = 1'b0;
                mode_after[n] = 1'b0;
                mode_switch[n] = 0;
                load_distance[n] = -1;
            end
            map_changing('1);
            active_map = '0;
            poison_required = 1'b0;

            for (int n = 0; n < LANES; n++) begin
                lane_half_ns[n] = END_PERIOD / 2.0;
                lane_offset[n] = (n == END_LANE) ? end_offset : other_offset;
            end
            #(5.0);
            lag_ns = late ? skew_ns : -skew_ns;
            place_lanes(END_LANE, -lag_ns + real'(end_offset - other_offset) * END_PERIOD / 16.0, END_PERIOD);
            #(5.0);
            wire_lead(END_LANE, END_PERIOD, measured_ns, spread_ns);
            if (-measured_ns > lag_ns + 1.0e-4 || -measured_ns < lag_ns - 1.0e-6 || spread_ns > 1.0e-4) begin
                fail($sformatf("link start %0d: lane %0d placed %0.5f ns after the others, which spread over %0.5f ns",
                               start, END_LANE, -measured_ns, spread_ns));
            end

            #(40.0 + real'($urandom_range(0, 999)) * 0.001);
            drive_lane_resets('1);
            #(3.0 + real'($urandom_range(0, 99)) * 0.0941);
            drive_core_reset(1'b1);

            link_start(END_ERASED);
            write_ok(REG_CONTROL, 32'd1);
            first = events.size();
            measure(64, 1'b0);

            // Fifth lane marked: no room left in the map
            dead = END_ERASED | lane_mask(END_FIFTH);
            map_changing(dead);
            mark_lanes(lane_mask(END_FIFTH));
            cycles(16);
            poison_required = 1'b1;
            switch_lanes(lane_mask(END_FIFTH), 1'b0);
            read_status(status);
            if (status[4:3] != 2'b11 || status[10:8] != 3'd4) begin
                fail($sformatf("link start %0d: STATUS %h with five dead lanes", start, status));
            end
            read_pair(REG_DEAD_LO, value);
            if (value != dead) begin
                fail($sformatf("link start %0d: DEAD %h, expected %h", start, value, dead));
            end
            read_pair(REG_ACTIVE_LO, value);
            if (value != END_ERASED) begin
                fail($sformatf("link start %0d: ACTIVE %h changed with five dead lanes", start, value));
            end

            // The end lane returns to data and is cleared 48 beats after the
            // switch beat has reached it
            switch_lanes(lane_mask(END_LANE), 1'b1);
            switch_beat = mode_switch[END_LANE];
            while (lane_beat[END_LANE] < switch_beat + END_REJOIN) begin
                cycles(1);
            end
            dead = dead & ~lane_mask(END_LANE);
            map_changing(dead);
            flit_records.delete();
            flit_records_on = 1'b1;
            clear_lanes(lane_mask(END_LANE));
            settle_map(dead);
            measure(128, 1'b0);
            flit_records_on = 1'b0;

            // A late lane lay behind the reader, so the reader waits for it
            find_pause(phase, pause);
            if (late && pause < BEHIND_PAUSE) begin
                fail($sformatf("link start %0d: no pause at the clear of lane %0d, which lay %0.3f ns behind the others",
                               start, END_LANE, lag_ns));
            end
            if (!late && pause >= BEHIND_PAUSE) begin
                fail($sformatf("link start %0d: pause of %0.0f cycles at the clear of lane %0d, which lay ahead of the reader",
                               start, pause, END_LANE));
            end

            // Mark of the fifth lane, clear of the end lane, its new map
            wait_events(4'd3, first, 1);
            check_lane_events(4'd1, first, lane_mask(END_FIFTH));
            check_lane_events(4'd2, first, lane_mask(END_LANE));
            if (count_events(4'd3, -1, first) != 1) begin
                fail($sformatf("link start %0d: %0d new-map events after the clear of lane %0d", start,
                               count_events(4'd3, -1, first), END_LANE));
            end
            expect_event(4'd3, 8'd0, MAX_ERASED);
            check_not_marked(END_LANE, first, "after its clear");
            check_counters();

            where = late ? "lags" : "leads";
            result = "passed";
            if (failures != failures_before) begin
                result = $sformatf("failed, %0d checks", failures - failures_before);
            end
            $display("link start %0d: lane %0d %s by %0.3f ns on the wire, bit offsets %0d and %0d, distance at the load %s, pause of %0.0f cycles at its clear, %s",
                     start, END_LANE, where, late ? -measured_ns : measured_ns, end_offset, other_offset,
                     load_side(END_LANE), pause, result);
        endtask

        // Lane 25 lies 30 beats after (late) or before the other 35 lanes,
        // which are aligned, over link starts at several bit offsets
        task run_end_lane(bit late);
            int    end_offsets [END_STARTS];
            int    other_offsets [END_STARTS];
            int    failures_before;
            string failed;

            // A bit offset moves a lane's receive edge within its beat. Equal
            // offsets keep the end lane's index distance at the load fixed,
            // and an offset of 8 against 0 lets the core clock's phase pick
            // one of two. Offsets 0 against 15 take the late lane 31 entries
            // behind, and 15 against 0 take the early lane furthest ahead.
            end_offsets   = '{0, 8, 15, 8, 0, 12};
            other_offsets = '{0, 0, 0, 0, 15, 0};

            setup_lanes(0);
            failed = "";
            for (int start = 0; start < END_STARTS; start++) begin
                failures_before = failures;
                end_lane_start(start, late, END_SKEW_NS, end_offsets[start], other_offsets[start]);
                if (failures != failures_before) begin
                    failed = $sformatf("%s %0d", failed, start);
                end
            end
            if (failed != "") begin
                $display("link starts failed:%s", failed);
            end
        endtask

        // ------------------------------------------------------------------------
        // Late lane cleared at a fault threshold of 0
        // ------------------------------------------------------------------------

        localparam int  STRICT_ROUNDS    = 2;
        localparam int  STRICT_THRESHOLD = 0;

        // Only lane 17's partition takes the threshold. Beats read while 32
        // lanes train can be miscorrected onto the live parity lanes, which
        // would then be marked at a threshold of 0.
        task set_clear_threshold(int round, int threshold);
            int          partition;
            logic [31:0] value;

            partition = CLEARED_LATE_LANE / 9;
            write_ok(partition_address(partition, PART_THRESHOLD), threshold);
            read_ok(partition_address(partition, PART_THRESHOLD), value);
            if (value != threshold) begin
                fail($sformatf("round %0d: partition %0d FAULT_THRESHOLD reads %0d, %0d written",
                               round, partition, value, threshold));
            end
            $display("round %0d: FAULT_THRESHOLD %0d in partition %0d (lanes %0d to %0d) until the round ends, %0d in the others",
                     round, threshold, partition, 9 * partition, 9 * partition + 8, THRESHOLD_AT_RESET);
        endtask

        // Rounds of behind_clear at FAULT_THRESHOLD 0 across the clear, so
        // that one counted report of a stale beat of lane 17 marks it
        task run_strict_clear();
            real late_ns;

            for (int round = 0; round < STRICT_ROUNDS; round++) begin
                late_ns = (round == 0) ? 10.5 : 8.0 + real'($urandom_range(0, 3999)) * 0.001;
                behind_clear_round(CLEARED_ROUNDS + round, late_ns, STRICT_THRESHOLD);
            end
        endtask

        // ------------------------------------------------------------------------
        // Relock of an early lane after a reader pause
        // ------------------------------------------------------------------------

        localparam int     PAUSE_LATE_LANE   = 29;
        localparam int     PAUSE_EARLY_LANE  = 6;
        localparam int     PAUSE_ROUNDS      = 6;
        localparam real    PAUSE_LATE_NS     = 29.9;
        localparam int     PAUSE_SPREAD      = 2;
        localparam longint PAUSE_DEAD_BEATS  = 560;
        localparam longint PAUSE_CLEAR_BEATS = 48;
        localparam longint PAUSE_CLEAR_SPAN  = 32;
        localparam int     PAUSE_WATCH       = 160;

        // Lateness of each lane at the pins behind the earliest one, and the
        // extra whole beats of the lanes that follow the reader
        real    pause_lateness [LANES];
        longint pause_extra_beats;

        // Lanes placed by their lateness at the pins, the earliest at one
        // shared edge time, in whole beats of delay and a slip of the clock
        // as place_lanes does
        task place_by_lateness(real period_ns);
            real    present [LANES];
            real    target;
            real    gap;
            longint steps;

            target = -1.0e9;
            for (int n = 0; n < LANES; n++) begin
                present[n] = present_ns(n, tx_front, period_ns);
                if (present[n] - pause_lateness[n] > target) begin
                    target = present[n] - pause_lateness[n];
                end
            end
            for (int n = 0; n < LANES; n++) begin
                gap = target + pause_lateness[n] - present[n];
                steps = longint'($floor(gap / period_ns));
                gap = (gap - real'(steps) * period_ns) * 1.0e5;
                lane_delay[n] = lane_delay[n] + steps;
                lane_slip_ns[n] = $floor(gap + 1.0e-3) / 1.0e5;
            end
        endtask

        // One lane moved to a lateness behind a reference lane while it has
        // no lock, so that its jump in beats is not seen
        task move_lane(int lane, int reference, real lateness_ns, real period_ns);
            real    gap;
            longint steps;

            gap = present_ns(reference, tx_front, period_ns) + lateness_ns - present_ns(lane, tx_front, period_ns);
            steps = longint'($floor(gap / period_ns));
            gap = (gap - real'(steps) * period_ns) * 1.0e5;
            lane_delay[lane] = lane_delay[lane] + steps;
            lane_slip_ns[lane] = $ceil(gap - 1.0e-3) / 1.0e5;
        endtask

        // Lead of one lane over another at the pins, in ns
        function real pin_lead(int lane, int other, real period_ns);
            return present_ns(other, tx_front, period_ns) - present_ns(lane, tx_front, period_ns);
        endfunction

        // Pin time of a beat on a lane, from the edge the lane model recorded
        function real arrival_ns(int lane, longint beat);
            int slot;
            slot = int'(beat % RING);
            if (ring_tag[slot] != beat || ring_arrival[slot][lane] <= 0.0) begin
                return -1.0;
            end
            return ring_arrival[slot][lane];
        endfunction

        // Output edge of a recorded beat
        function real output_ns_of(longint beat);
            foreach (flit_records[i]) begin
                if (4 * flit_records[i].flit == beat - beat % 4) begin
                    return flit_records[i].output_ns[int'(beat % 4)];
                end
            end
            return -1.0;
        endfunction

        // Marks from event index first on are failures of the round
        task watch_marks(int round, int first, real clear_ns, int cycles_to_watch, inout int seen);
            for (int c = 0; c < cycles_to_watch; c++) begin
                cycles(1);
                while (seen < events.size()) begin
                    if (events[seen].code == 4'd1) begin
                        fail($sformatf("round %0d: lane %0d marked dead, cause %0d, %0.0f cycles after the clear of lane %0d",
                                       round, events[seen].lane, events[seen].cause,
                                       ($realtime - clear_ns) / core_period_ns, PAUSE_EARLY_LANE));
                    end
                    seen++;
                end
            end
        endtask

        // The late lane is marked, trains and is cleared once the reader has
        // passed it, so reading pauses until it has caught up. The early lane
        // was marked before, lost lock in data mode and was moved to its
        // lead; it relocks so that its first entry is written delay_beats
        // after the pause. It then returns to data and is cleared, which
        // must not pause reading, and no lane may be marked.
        task pause_round(int round, real lead_ns, int early_offset, longint delay_beats, output bit clean);
            logic [LANES-1:0] both;
            logic [LANES-1:0] dead;
            logic [31:0]      status;
            longint           data_beat;
            longint           clear_beat;
            longint           first_write;
            longint           verify_beat;
            longint           training_beat;
            longint           early_switch;
            longint           resumed_beat;
            longint           lead_beats;
            longint           pause_beats;
            real              measured_lead;
            real              pause;
            real              early_pause;
            real              up_ns;
            real              resumed_ns;
            real              write_ns;
            real              delay_cycles;
            real              clear_ns;
            int               failures_before;
            int               first;
            int               late_clear_first;
            int               early_clear_first;
            int               late_record;
            int               early_record;
            int               seen;
            int               tries;
            string            relock;

            failures_before = failures;
            first = events.size();
            both = lane_mask(PAUSE_EARLY_LANE) | lane_mask(PAUSE_LATE_LANE);

            // Early lane marked in data mode, so it misses its markers
            map_changing(lane_mask(PAUSE_EARLY_LANE));
            mark_lanes(lane_mask(PAUSE_EARLY_LANE));
            settle_map(lane_mask(PAUSE_EARLY_LANE));

            // Late lane marked; it trains and keeps its lock
            map_changing(both);
            mark_lanes(lane_mask(PAUSE_LATE_LANE));
            switch_lanes(lane_mask(PAUSE_LATE_LANE), 1'b0);
            settle_map(both);

            // Early lane moved to its lead once it has lost lock. The
            // aligner takes a word one edge after its last bit, so a bit
            // offset of 15 against 0 adds 15/16 of a beat to the lead at
            // the pins over the lead on the wire.
            wait_lanes_lost(lane_mask(PAUSE_EARLY_LANE));
            lane_offset[PAUSE_EARLY_LANE] = early_offset;
            cycles(4);
            move_lane(PAUSE_EARLY_LANE, PAUSE_LATE_LANE,
                      -lead_ns - real'(early_offset - lane_offset[PAUSE_LATE_LANE]) * LANE_PERIOD_NS / 16.0,
                      LANE_PERIOD_NS);

            // The reader gains one entry on the late lane in about 16 beats
            beats(PAUSE_DEAD_BEATS);
            measured_lead = pin_lead(PAUSE_EARLY_LANE, PAUSE_LATE_LANE, LANE_PERIOD_NS)
                            - real'(lane_offset[PAUSE_EARLY_LANE] - lane_offset[PAUSE_LATE_LANE]) * LANE_PERIOD_NS / 16.0;
            check_lane_events(4'd1, first, both);

            // Late lane back to data and cleared 48 to 96 beats after the
            // switch. The early lane trains from a beat chosen so that it
            // locks at its second marker and writes its first entry about
            // delay_beats after the pause.
            data_beat = next_boundary(tx_front + 8, 64);
            schedule_mode(PAUSE_LATE_LANE, 1'b1, data_beat);
            lead_beats = longint'($floor(measured_lead / LANE_PERIOD_NS + 0.5));
            pause_beats = longint'($floor(PAUSE_LATE_NS / LANE_PERIOD_NS)) - pause_extra_beats - 3;
            clear_beat = data_beat + PAUSE_CLEAR_BEATS + PAUSE_CLEAR_SPAN / 2;
            first_write = next_boundary(clear_beat + pause_beats + delay_beats + lead_beats - 32, 64);
            clear_beat = first_write - lead_beats - pause_beats - delay_beats;
            if (clear_beat < data_beat + PAUSE_CLEAR_BEATS) begin
                clear_beat = data_beat + PAUSE_CLEAR_BEATS;
            end
            if (clear_beat > data_beat + PAUSE_CLEAR_BEATS + PAUSE_CLEAR_SPAN) begin
                clear_beat = data_beat + PAUSE_CLEAR_BEATS + PAUSE_CLEAR_SPAN;
            end
            training_beat = first_write - 64;
            schedule_mode(PAUSE_EARLY_LANE, 1'b0, training_beat);

            while (lane_beat[PAUSE_LATE_LANE] < clear_beat) begin
                cycles(1);
            end
            flit_records.delete();
            flit_records_on = 1'b1;
            late_clear_first = events.size();
            map_changing(lane_mask(PAUSE_EARLY_LANE));
            clear_lanes(lane_mask(PAUSE_LATE_LANE));

            // Locked bit of the early lane; the verifying marker is the last
            // one it had presented by then
            up_ns = -1.0;
            tries = 0;
            do begin
                read_ok(lane_address(PAUSE_EARLY_LANE, LANE_STATUS), status);
                if (status[0]) begin
                    up_ns = $realtime;
                end
                tries++;
            end while (!status[0] && tries < 200);
            if (up_ns < 0.0) begin
                fail($sformatf("round %0d: lane %0d never relocks on training from beat %0d", round,
                               PAUSE_EARLY_LANE, training_beat));
            end
            verify_beat = lane_beat[PAUSE_EARLY_LANE] - lane_beat[PAUSE_EARLY_LANE] % 32;
            first_write = next_boundary(verify_beat, 64);
            relock = (verify_beat == training_beat + 32) ? "second marker" : $sformatf("marker at beat %0d", verify_beat);

            settle_map(lane_mask(PAUSE_EARLY_LANE));
            wait_events(4'd2, late_clear_first, 1);
            check_lane_events(4'd2, late_clear_first, lane_mask(PAUSE_LATE_LANE));
            while (lane_beat[PAUSE_EARLY_LANE] < first_write + 2) begin
                cycles(1);
            end

            // Pause at the late lane's clear, and the early lane's first
            // write against the read that ended it
            pause_from(0, resumed_beat, pause);
            resumed_ns = output_ns_of(resumed_beat) - READ_TO_OUTPUT_CYCLES * core_period_ns;
            write_ns = arrival_ns(PAUSE_EARLY_LANE, first_write);
            delay_cycles = (write_ns - resumed_ns) / core_period_ns;
            if (pause < BEHIND_PAUSE) begin
                fail($sformatf("round %0d: pause of %0.0f cycles at the clear of lane %0d, which lay behind the reader",
                               round, pause, PAUSE_LATE_LANE));
            end

            // Early lane back to data and cleared
            switch_lanes(lane_mask(PAUSE_EARLY_LANE), 1'b1);
            early_switch = mode_switch[PAUSE_EARLY_LANE];
            while (lane_beat[PAUSE_EARLY_LANE] < early_switch + PAUSE_CLEAR_BEATS + longint'($urandom_range(0, PAUSE_CLEAR_SPAN))) begin
                cycles(1);
            end
            early_record = flit_records.size();
            early_clear_first = events.size();
            map_changing('0);
            poison_allowed = 1'b0;
            clear_lanes(lane_mask(PAUSE_EARLY_LANE));
            clear_ns = request_end_ns + core_period_ns;
            seen = early_clear_first;
            watch_marks(round, early_clear_first, clear_ns, PAUSE_WATCH, seen);
            wait_events(4'd2, early_clear_first, 1);
            check_lane_events(4'd2, early_clear_first, lane_mask(PAUSE_EARLY_LANE));
            read_pair(REG_DEAD_LO, dead);
            if (dead != '0) begin
                fail($sformatf("round %0d: DEAD %h after the clear of lane %0d, expected 0", round, dead,
                               PAUSE_EARLY_LANE));
            end

            // Every flit after the clear against the data sent, and no pause
            clean = (failures == failures_before);
            early_pause = 0.0;
            if (clean) begin
                settle_map('0);
                measure(128, 1'b0);
                pause_from(early_record, resumed_beat, early_pause);
                if (early_pause >= BEHIND_PAUSE) begin
                    fail($sformatf("round %0d: pause of %0.0f cycles at the clear of lane %0d, which leads the reader",
                                   round, early_pause, PAUSE_EARLY_LANE));
                end
                watch_marks(round, early_clear_first, clear_ns, 1, seen);
                if (count_events(4'd3, -1, first) != 4 || count_events(4'd3, 0, early_clear_first) != 1) begin
                    fail($sformatf("round %0d: %0d new-map events, %0d of them after the clear of lane %0d", round,
                                   count_events(4'd3, -1, first), count_events(4'd3, -1, early_clear_first),
                                   PAUSE_EARLY_LANE));
                end
                read_status(status);
                if (status[5]) begin
                    fail($sformatf("round %0d: events lost", round));
                end
            end
            flit_records_on = 1'b0;
            clean = (failures == failures_before);

            $display("round %0d: pause of %0.0f cycles at the clear of lane %0d; lane %0d leads it by %0.3f ns, relocks on the %s and writes beat %0d %0.0f cycles after the pause; pause of %0.0f cycles at its clear; %0d checks failed",
                     round, pause, PAUSE_LATE_LANE, PAUSE_EARLY_LANE, measured_lead, relock, first_write,
                     delay_cycles, early_pause, failures - failures_before);
        endtask

        // Lanes within 2 beats of lane 0, lane 29 29.9 ns after lane 0, and
        // lane 6 15.2 to 29.99 ns before lane 29 on the wire, relocking at a
        // new lead in each round at several delays after lane 29's pause
        task run_relock_after_pause();
            real    leads [PAUSE_ROUNDS];
            longint delays [PAUSE_ROUNDS];
            int     offsets [PAUSE_ROUNDS];
            int     extra;
            bit     clean;

            leads   = '{27.5, 15.2, 29.99, 22.4, 28.0, 29.99};
            offsets = '{0, 0, 15, 0, 0, 15};
            delays  = '{8, 40, 16, 300, 120, 60};

            setup_lanes(0);
            drive_core_reset(1'b0);
            drive_lane_resets('0);
            map_changing('1);
            active_map = '0;
            pause_extra_beats = 0;
            for (int n = 0; n < LANES; n++) begin
                lane_offset[n] = 0;
                pause_lateness[n] = 0.0;
                if (n != 0 && n != PAUSE_LATE_LANE && n != PAUSE_EARLY_LANE) begin
                    extra = $urandom_range(0, PAUSE_SPREAD);
                    pause_lateness[n] = real'(extra) * LANE_PERIOD_NS;
                    pause_extra_beats = (extra > pause_extra_beats) ? extra : pause_extra_beats;
                end
            end
            pause_lateness[PAUSE_LATE_LANE] = PAUSE_LATE_NS;
            pause_lateness[PAUSE_EARLY_LANE] = PAUSE_LATE_NS - leads[0];
            #(5.0);
            place_by_lateness(LANE_PERIOD_NS);
            #(40.0 + real'($urandom_range(0, 999)) * 0.001);
            drive_lane_resets('1);
            #(3.0 + real'($urandom_range(0, 99)) * 0.0941);
            drive_core_reset(1'b1);

            link_start('0);
            write_ok(REG_CONTROL, 32'd1);
            measure(128, 1'b0);
            $display("lanes within %0d beats of lane 0, lane %0d %0.3f ns after lane 0",
                     pause_extra_beats, PAUSE_LATE_LANE, -pin_lead(PAUSE_LATE_LANE, 0, LANE_PERIOD_NS));

            clean = 1'b1;
            for (int round = 0; round < PAUSE_ROUNDS && clean; round++) begin
                pause_round(round, leads[round], offsets[round], delays[round], clean);
                if (!clean && round < PAUSE_ROUNDS - 1) begin
                    $display("rounds %0d to %0d left out after a failed round", round + 1, PAUSE_ROUNDS - 1);
                end
            end
            if (clean) begin
                check_counters();
            end
        endtask

        // ------------------------------------------------------------------------
        // Relock of an early lane after a stopped lane clock
        // ------------------------------------------------------------------------

        localparam int     STOP_EARLY_LANE     = 11;
        localparam int     STOP_REFERENCE_LANE = 0;
        localparam int     STOP_ROUNDS         = 6;
        localparam int     STOP_SPREAD         = 2;
        localparam longint STOP_CLEAR_BEATS    = 48;
        localparam longint STOP_CLEAR_SPAN     = 32;
        localparam int     STOP_WATCH          = 160;
        localparam real    STOP_LONGEST_PAUSE  = 32.0;

        // Core cycles from the stop of a lane clock to the reader's drop of
        // the lane, for a lane level with the latest live lane: its elastic
        // buffer drains, then it shows no beat for 8 cycles
        localparam real    STOP_TO_MARK_CYCLES = 15.0;

        // Pin time of the last bit of a beat yet to come on a lane. With a
        // bit offset that bit comes with the edge of the next beat.
        function real coming_arrival_ns(int lane, longint beat, real period_ns);
            return present_ns(lane, beat, period_ns) + ((lane_offset[lane] != 0) ? period_ns : 0.0);
        endfunction

        // Mark events in [first, last): the early lane by register and the
        // stopped lane by its writer, once each
        task check_stop_marks(int round, int first, int last, int stopped);
            int register_marks;
            int stall_marks;
            register_marks = 0;
            stall_marks = 0;
            for (int i = first; i < last; i++) begin
                if (events[i].code == 4'd1) begin
                    if (events[i].lane == 6'(STOP_EARLY_LANE) && events[i].cause == 8'd3) begin
                        register_marks++;
                    end else if (events[i].lane == 6'(stopped) && events[i].cause == 8'd2) begin
                        stall_marks++;
                    end else begin
                        fail($sformatf("round %0d: lane %0d marked dead, cause %0d, before the clear of lane %0d",
                                       round, events[i].lane, events[i].cause, STOP_EARLY_LANE));
                    end
                end
            end
            if (register_marks != 1 || stall_marks != 1) begin
                fail($sformatf("round %0d: %0d register marks of lane %0d and %0d stall marks of lane %0d, expected one each",
                               round, register_marks, STOP_EARLY_LANE, stall_marks, stopped));
            end
        endtask

        // Every mark from event index seen on fails the round
        task watch_clear(int round, int lane, real clear_ns, int cycles_to_watch, inout int seen);
            for (int c = 0; c < cycles_to_watch; c++) begin
                cycles(1);
                while (seen < events.size()) begin
                    if (events[seen].code == 4'd1) begin
                        fail($sformatf("round %0d: lane %0d marked dead, cause %0d, %0.0f cycles after the clear of lane %0d",
                                       round, events[seen].lane, events[seen].cause,
                                       ($realtime - clear_ns) / core_period_ns, lane));
                    end
                    seen++;
                end
            end
        endtask

        // The early lane is marked in data mode, loses lock and is moved to
        // its lead while it hunts. It trains from a beat chosen so that its
        // first entry reaches its pins delay_cycles after the writer drops
        // the stopped lane, whose clock stops while it is level with the
        // latest live lane. The reader waits on that lane until its mark,
        // and makes up the lag it took over the next 100 cycles or so. The
        // early lane returns to data and is cleared, which must not pause
        // reading. The stopped lane then restarts, relocks and is cleared,
        // or stays dead.
        task stop_round(int round, real lead_ns, int early_offset, real delay_cycles, int stopped, bit restart,
                        output bit clean);
            logic [LANES-1:0] base;
            logic [LANES-1:0] dead;
            logic [31:0]      status;
            logic [31:0]      corrected_before;
            logic [31:0]      corrected_after;
            logic [31:0]      errors_before;
            logic [31:0]      errors_after;
            longint           first_write;
            longint           verify_beat;
            longint           training_beat;
            longint           early_switch;
            longint           stopped_switch;
            longint           resumed_beat;
            real              measured_lead;
            real              stop_ns;
            real              resumed_ns;
            real              mark_delay;
            real              stop_pause;
            real              early_pause;
            real              clear_ns;
            int               failures_before;
            int               first;
            int               stop_first;
            int               early_clear_first;
            int               stopped_clear_first;
            int               early_record;
            int               maps;
            int               seen;
            int               tries;
            string            relock;
            string            ending;

            failures_before = failures;
            first = events.size();
            base = dead_lanes;

            // Early lane marked in data mode, so that it misses its markers
            map_changing(base | lane_mask(STOP_EARLY_LANE));
            mark_lanes(lane_mask(STOP_EARLY_LANE));
            settle_map(base | lane_mask(STOP_EARLY_LANE));

            // Moved to its lead once it has lost lock. A bit offset of 15
            // against 0 adds 15/16 of a beat to the lead at the pins.
            wait_lanes_lost(lane_mask(STOP_EARLY_LANE));
            lane_offset[STOP_EARLY_LANE] = early_offset;
            cycles(4);
            move_lane(STOP_EARLY_LANE, STOP_REFERENCE_LANE,
                      -lead_ns - real'(early_offset - lane_offset[STOP_REFERENCE_LANE]) * LANE_PERIOD_NS / 16.0,
                      LANE_PERIOD_NS);
            cycles(24);
            measured_lead = pin_lead(STOP_EARLY_LANE, STOP_REFERENCE_LANE, LANE_PERIOD_NS)
                            - real'(early_offset - lane_offset[STOP_REFERENCE_LANE]) * LANE_PERIOD_NS / 16.0;

            // Training from a beat with b % 64 == 0, so that the lane locks
            // at its second marker and writes from the next such beat. The
            // training words are quiet and both markers match at one offset
            // only, so that a false match in the data before them can cost
            // the first marker alone. The lane then verifies on the second
            // one, whose index is 0, and writes from there as well.
            first_write = next_boundary(tx_front + 80 + longint'($ceil(delay_cycles + STOP_TO_MARK_CYCLES)), 64);
            lane_quiet[STOP_EARLY_LANE] = 1'b1;
            schedule_mode(STOP_EARLY_LANE, 1'b0, first_write - 64);
            while (marker_match_count(STOP_EARLY_LANE, first_write - 64) != 1
                   || marker_match_count(STOP_EARLY_LANE, first_write - 32) != 1) begin
                first_write = first_write + 64;
                mode_switch[STOP_EARLY_LANE] = first_write - 64;
            end
            training_beat = first_write - 64;
            stop_ns = coming_arrival_ns(STOP_EARLY_LANE, first_write, LANE_PERIOD_NS)
                      - (delay_cycles + STOP_TO_MARK_CYCLES) * core_period_ns;

            // Clock of the stopped lane held low at the chosen time
            flit_records.delete();
            flit_records_on = 1'b1;
            if (stop_ns < $realtime + 24.0 * core_period_ns) begin
                fail($sformatf("round %0d: stop of lane %0d's clock at %0.3f ns is too close", round, stopped,
                               stop_ns));
            end else begin
                #(stop_ns - $realtime);
            end
            stop_first = events.size();
            map_changing(base | lane_mask(STOP_EARLY_LANE) | lane_mask(stopped));
            stop_lane_clock(stopped, 1'b1);
            wait_events(4'd1, stop_first, 1);
            settle_map(base | lane_mask(STOP_EARLY_LANE) | lane_mask(stopped));

            // Locked bit of the early lane just after its first entry
            while (lane_beat[STOP_EARLY_LANE] < first_write + 12) begin
                cycles(1);
            end
            read_ok(lane_address(STOP_EARLY_LANE, LANE_STATUS), status);
            relock = $sformatf("by beat %0d", first_write);
            if (!status[0]) begin
                tries = 0;
                do begin
                    read_ok(lane_address(STOP_EARLY_LANE, LANE_STATUS), status);
                    tries++;
                end while (!status[0] && tries < 200);
                if (!status[0]) begin
                    fail($sformatf("round %0d: lane %0d never relocks on training from beat %0d", round,
                                   STOP_EARLY_LANE, training_beat));
                end
                verify_beat = lane_beat[STOP_EARLY_LANE] - lane_beat[STOP_EARLY_LANE] % 32;
                first_write = next_boundary(verify_beat, 64);
                relock = $sformatf("on the marker at beat %0d", verify_beat);
                while (lane_beat[STOP_EARLY_LANE] < first_write + 2) begin
                    cycles(1);
                end
            end

            // Pause at the stop, and the early lane's first entry at its
            // pins against the read that ended the pause
            pause_from(0, resumed_beat, stop_pause);
            resumed_ns = output_ns_of(resumed_beat) - READ_TO_OUTPUT_CYCLES * core_period_ns;
            mark_delay = (arrival_ns(STOP_EARLY_LANE, first_write) - resumed_ns) / core_period_ns;
            if (stop_pause >= STOP_LONGEST_PAUSE) begin
                fail($sformatf("round %0d: reading paused for %0.0f cycles at the stop of lane %0d's clock", round,
                               stop_pause, stopped));
            end
            if (restart) begin
                stop_lane_clock(stopped, 1'b0);
            end

            // Early lane back to data and cleared 48 to 80 beats after the
            // switch. No symbol error is sent, so a corrected one after the
            // clear is a misread entry.
            switch_lanes(lane_mask(STOP_EARLY_LANE), 1'b1);
            lane_quiet[STOP_EARLY_LANE] = 1'b0;
            early_switch = mode_switch[STOP_EARLY_LANE];
            read_ok(REG_SYMBOLS_CORRECTED, corrected_before);
            read_ok(lane_address(STOP_EARLY_LANE, LANE_SYMBOL_ERR), errors_before);
            while (lane_beat[STOP_EARLY_LANE] < early_switch + STOP_CLEAR_BEATS
                                                + longint'($urandom_range(0, STOP_CLEAR_SPAN))) begin
                cycles(1);
            end
            check_stop_marks(round, first, events.size(), stopped);
            early_record = flit_records.size();
            early_clear_first = events.size();
            map_changing(base | lane_mask(stopped));
            poison_allowed = 1'b0;
            clear_lanes(lane_mask(STOP_EARLY_LANE));
            clear_ns = request_end_ns + core_period_ns;
            seen = early_clear_first;
            watch_clear(round, STOP_EARLY_LANE, clear_ns, STOP_WATCH, seen);
            wait_events(4'd2, early_clear_first, 1);
            check_lane_events(4'd2, early_clear_first, lane_mask(STOP_EARLY_LANE));
            read_pair(REG_DEAD_LO, dead);
            if (dead != (base | lane_mask(stopped))) begin
                fail($sformatf("round %0d: DEAD %h after the clear of lane %0d, expected %h", round, dead,
                               STOP_EARLY_LANE, base | lane_mask(stopped)));
            end
            pause_from(early_record, resumed_beat, early_pause);
            if (early_pause >= BEHIND_PAUSE) begin
                fail($sformatf("round %0d: reading paused for %0.0f cycles at the clear of lane %0d, which leads the reader",
                               round, early_pause, STOP_EARLY_LANE));
            end
            read_ok(REG_SYMBOLS_CORRECTED, corrected_after);
            read_ok(lane_address(STOP_EARLY_LANE, LANE_SYMBOL_ERR), errors_after);
            if (corrected_after != corrected_before || errors_after != errors_before) begin
                fail($sformatf("round %0d: clear of lane %0d: SYMBOLS_CORRECTED %0d to %0d, SYMBOL_ERR %0d to %0d",
                               round, STOP_EARLY_LANE, corrected_before, corrected_after, errors_before,
                               errors_after));
            end
            flit_records_on = 1'b0;

            // Stopped lane relocked on training and cleared, or left dead
            clean = (failures == failures_before);
            ending = restart ? "restarts and stays dead" : "stays dead with its clock stopped";
            if (clean && restart) begin
                settle_map(base | lane_mask(stopped));
                wait_lanes_lost(lane_mask(stopped));
                switch_lanes(lane_mask(stopped), 1'b0);
                wait_lanes_up(lane_mask(stopped));
                switch_lanes(lane_mask(stopped), 1'b1);
                stopped_switch = mode_switch[stopped];
                while (lane_beat[stopped] < stopped_switch + STOP_CLEAR_BEATS
                                            + longint'($urandom_range(0, STOP_CLEAR_SPAN))) begin
                    cycles(1);
                end
                stopped_clear_first = events.size();
                map_changing(base);
                poison_allowed = 1'b0;
                clear_lanes(lane_mask(stopped));
                clear_ns = request_end_ns + core_period_ns;
                watch_clear(round, stopped, clear_ns, STOP_WATCH, seen);
                wait_events(4'd2, stopped_clear_first, 1);
                check_lane_events(4'd2, stopped_clear_first, lane_mask(stopped));
                ending = "restarts, relocks and is cleared";
            end

            // Every flit against the data sent, then the events of the round
            clean = (failures == failures_before);
            if (clean) begin
                settle_map(dead_lanes);
                measure(128, 1'b0);
                watch_clear(round, restart ? stopped : STOP_EARLY_LANE, clear_ns, 1, seen);
                maps = count_events(4'd3, -1, first);
                if (maps != 3 + int'(restart)
                    || count_events(4'd3, $countones(base) + 1, early_clear_first) != 1
                    || (restart && count_events(4'd3, $countones(base), early_clear_first) != 1)) begin
                    fail($sformatf("round %0d: %0d new-map events, %0d of them after the clear of lane %0d", round,
                                   maps, count_events(4'd3, -1, early_clear_first), STOP_EARLY_LANE));
                end
                read_status(status);
                if (status[5]) begin
                    fail($sformatf("round %0d: events lost", round));
                end
            end
            clean = (failures == failures_before);

            $display("round %0d: lane %0d leads lane %0d by %0.3f ns at bit offset %0d; lane %0d's clock stops and reading pauses for %0.0f cycles until its mark; lane %0d relocks %s and writes beat %0d %0.0f cycles after the mark; pause of %0.0f cycles at its clear; lane %0d %s; %0d checks failed",
                     round, STOP_EARLY_LANE, STOP_REFERENCE_LANE, measured_lead, early_offset, stopped, stop_pause,
                     STOP_EARLY_LANE, relock, first_write, mark_delay, early_pause, stopped, ending,
                     failures - failures_before);
        endtask

        // Lane 11 relocks 25 to 29.99 ns ahead of lanes aligned within 2
        // beats, 10 to 150 cycles after a stopped lane clock paused the reader
        task run_relock_after_stop();
            real    leads [STOP_ROUNDS];
            real    delays [STOP_ROUNDS];
            int     offsets [STOP_ROUNDS];
            int     stopped [STOP_ROUNDS];
            bit     restarts [STOP_ROUNDS];
            bit     clean;

            leads    = '{29.99, 27.0, 29.99, 25.0, 29.99, 29.99};
            offsets  = '{15, 0, 15, 0, 15, 15};
            delays   = '{20.0, 60.0, 60.0, 10.0, 150.0, 40.0};
            stopped  = '{24, 33, 15, 24, 33, 24};
            restarts = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1};

            setup_lanes(0);
            drive_core_reset(1'b0);
            drive_lane_resets('0);
            map_changing('1);
            active_map = '0;
            for (int n = 0; n < LANES; n++) begin
                lane_offset[n] = 0;
                pause_lateness[n] = real'($urandom_range(0, STOP_SPREAD)) * LANE_PERIOD_NS;
            end
            pause_lateness[STOP_REFERENCE_LANE] = real'(STOP_SPREAD) * LANE_PERIOD_NS;
            foreach (stopped[i]) begin
                pause_lateness[stopped[i]] = real'(STOP_SPREAD) * LANE_PERIOD_NS;
            end
            #(5.0);
            place_by_lateness(LANE_PERIOD_NS);
            #(40.0 + real'($urandom_range(0, 999)) * 0.001);
            drive_lane_resets('1);
            #(3.0 + real'($urandom_range(0, 99)) * 0.0941);
            drive_core_reset(1'b1);

            link_start('0);
            write_ok(REG_CONTROL, 32'd1);
            measure(128, 1'b0);
            $display("lanes within %0d beats of lane %0d, lanes %0d, %0d and %0d level with it",
                     STOP_SPREAD, STOP_REFERENCE_LANE, stopped[0], stopped[1], stopped[2]);

            clean = 1'b1;
            for (int round = 0; round < STOP_ROUNDS && clean; round++) begin
                stop_round(round, leads[round], offsets[round], delays[round], stopped[round], restarts[round],
                           clean);
                if (!clean && round < STOP_ROUNDS - 1) begin
                    $display("rounds %0d to %0d left out after a failed round", round + 1, STOP_ROUNDS - 1);
                end
            end
            if (clean) begin
                check_counters();
            end
        endtask

        // ------------------------------------------------------------------------
        // Symbol faults on every lane
        // ------------------------------------------------------------------------

        localparam int SYMBOL_GROUP     = 4;
        localparam int SYMBOL_THRESHOLD = 8;

        // The group is marked while it carries data and cleared before it can
        // lose lock, so that every lane starts its errors some time after a clear
        task mark_clear_group(int group, logic [LANES-1:0] lanes);
            logic [LANES-1:0] base;
            int               first;
            int               dead_cycles;
            real              clear_ns;

            base = dead_lanes;
            first = events.size();
            dead_cycles = $urandom_range(16, 48);
            map_changing(base | lanes);
            mark_lanes(lanes);
            cycles(dead_cycles);
            map_changing(base);
            clear_ns = $realtime;
            clear_lanes(lanes);
            settle_map(base);
            wait_events(4'd2, first, $countones(lanes));
            check_lane_events(4'd1, first, lanes);
            check_lane_events(4'd2, first, lanes);
            $display("group %0d: lanes %s marked by register, cleared %0d cycles later at %0.1f ns",
                     group, lane_list(lanes), dead_cycles, clear_ns);
        endtask

        // Only the group's own lanes may be marked, each once for its ninth
        // error, and cleared once after its retraining
        task check_group_events(int group, logic [LANES-1:0] lanes, int first);
            int marked;
            marked = 0;
            for (int i = first; i < events.size(); i++) begin
                if (events[i].code == 4'd1 && (int'(events[i].lane) >= LANES || !lanes[events[i].lane])) begin
                    fail($sformatf("lane %0d marked dead with cause %0d during the symbol errors of lanes %s",
                                   events[i].lane, events[i].cause, lane_list(lanes)));
                end
                if (events[i].code == 4'd2 && (int'(events[i].lane) >= LANES || !lanes[events[i].lane])) begin
                    fail($sformatf("lane %0d cleared during the symbol errors of lanes %s", events[i].lane,
                                   lane_list(lanes)));
                end
            end
            for (int n = 0; n < LANES; n++) begin
                if (lanes[n]) begin
                    if (count_events(4'd1, n, first) == 1) begin
                        marked++;
                    end
                    if (count_events(4'd2, n, first) != 1) begin
                        fail($sformatf("lane %0d: %0d clear events after its retraining", n,
                                       count_events(4'd2, n, first)));
                    end
                end
            end
            $display("group %0d: %0d of %0d lanes marked dead (cause 1) at symbol error %0d, none at %0d",
                     group, marked, $countones(lanes), SYMBOL_THRESHOLD + 1, SYMBOL_THRESHOLD);
        endtask

        function logic [LANES-1:0] queue_mask(int lanes [$]);
            logic [LANES-1:0] mask;
            mask = '0;
            foreach (lanes[i]) begin
                mask[lanes[i]] = 1'b1;
            end
            return mask;
        endfunction

        // Symbol errors on live lanes mark them dead with cause 1 once they
        // exceed the threshold, on every lane of the range in random groups
        task run_symbol_faults(int low, int high);
            int               order [$];
            int               pick;
            int               swap;
            int               group;
            int               first;
            int               failures_before;
            logic [LANES-1:0] lanes;
            logic [31:0]      status;

            setup_lanes(29);
            full_reset();
            link_start('0);
            write_ok(REG_CONTROL, 32'd1);

            // No window ends within the run, so each group's count is whole
            write_partitions(PART_WINDOW, 32'd15);
            write_partitions(PART_THRESHOLD, 32'(SYMBOL_THRESHOLD));
            measure(128, 1'b0);

            for (int n = low; n <= high; n++) begin
                order.push_back(n);
            end
            for (int i = order.size() - 1; i > 0; i--) begin
                pick = $urandom_range(0, i);
                swap = order[i];
                order[i] = order[pick];
                order[pick] = swap;
            end

            group = 0;
            failures_before = failures;
            while (order.size() != 0 && failures == failures_before) begin
                lanes = '0;
                for (int i = 0; i < SYMBOL_GROUP && order.size() != 0; i++) begin
                    lanes[order.pop_front()] = 1'b1;
                end
                mark_clear_group(group, lanes);
                first = events.size();
                check_fault_group(lanes, SYMBOL_THRESHOLD);
                wait_events(4'd2, first, $countones(lanes));
                check_group_events(group, lanes, first);
                measure(64, 1'b0);
                group++;
            end
            if (order.size() != 0) begin
                $display("lanes %s left out after a failed group", lane_list(queue_mask(order)));
                return;
            end

            write_partitions(PART_THRESHOLD, 32'd255);
            write_partitions(PART_WINDOW, 32'd12);
            measure(128, 1'b0);
            read_status(status);
            if (status[5]) begin
                fail($sformatf("STATUS %h: an event was lost", status));
            end
            check_counters();
        endtask

        // ------------------------------------------------------------------------
        // Relocks on both sides of the reader
        // ------------------------------------------------------------------------

        localparam logic [LANES-1:0] RELOCK_LOW_LANES   = 36'h0_FFFF_FFFF;
        localparam logic [LANES-1:0] RELOCK_HIGH_LANES  = 36'hF_FFFF_FFF0;
        localparam logic [LANES-1:0] RELOCK_FIRST_FOUR  = 36'h0_0000_000F;
        localparam logic [LANES-1:0] RELOCK_LAST_FOUR   = 36'hF_0000_0000;
        localparam int               RELOCK_LATEST      = 27;
        localparam int               RELOCK_WATCH       = 160;
        localparam int               RELOCK_POISON      = 56;
        localparam longint           RELOCK_CLEAR_BEATS = 48;

        function string delay_span(logic [LANES-1:0] lanes);
            longint low;
            longint high;
            low = 1000;
            high = -1;
            for (int n = 0; n < LANES; n++) begin
                if (lanes[n]) begin
                    low = (lane_delay[n] < low) ? lane_delay[n] : low;
                    high = (lane_delay[n] > high) ? lane_delay[n] : high;
                end
            end
            return (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
        endfunction

        // Link start with all 36 lanes live at the given delays
        task relock_start(string label, longint delays [LANES]);
            setup_lanes(0);
            for (int n = 0; n < LANES; n++) begin
                lane_delay[n] = delays[n];
            end
            full_reset();
            link_start('0);
            write_ok(REG_CONTROL, 32'd1);
            measure(128, 1'b0);
            $display("%s: all lanes live, lanes 0 to 3 at %s beats of delay, 4 to 31 at %s, 32 to 35 at %s",
                     label, delay_span(RELOCK_FIRST_FOUR), delay_span(RELOCK_LOW_LANES & ~RELOCK_FIRST_FOUR),
                     delay_span(RELOCK_LAST_FOUR));
        endtask

        // The lanes are marked in data mode and lose lock, are moved to new
        // delays while they hunt, relock on training and return to data.
        // One write clears them 48 beats after the switch reached the last
        // of them. Each new sequence is judged against the four live lanes,
        // and the pause at the clear shows the side that the lanes took.
        task relock_side_round(int round, string label, logic [LANES-1:0] lanes, longint delays [LANES],
                               bit behind_reader, output bit clean);
            logic [LANES-1:0] dead;
            logic [31:0]      status;
            logic [31:0]      corrected_before;
            logic [31:0]      corrected_after;
            longint           data_beat;
            real              clear_ns;
            real              pause;
            int               phase;
            int               first;
            int               clear_first;
            int               seen;
            int               failures_before;
            int               maps;
            int               marked_after;
            string            marks;
            string            side;

            failures_before = failures;
            first = events.size();

            // Mark, more than four lanes, so every flit is poisoned
            map_changing(lanes);
            mark_lanes(lanes);
            cycles(16);
            poison_required = 1'b1;
            read_pair(REG_DEAD_LO, dead);
            if (dead != lanes) begin
                fail($sformatf("round %0d: DEAD %h after the mark, expected %h", round, dead, lanes));
            end

            // Lock lost, new delays, relock on training
            wait_lanes_lost(lanes);
            for (int n = 0; n < LANES; n++) begin
                if (lanes[n]) begin
                    lane_delay[n] = delays[n];
                end
            end
            switch_lanes(lanes, 1'b0);
            beats(48);
            wait_lanes_up(lanes);

            // Back to data and one clear
            switch_lanes(lanes, 1'b1);
            for (int n = LANES - 1; n >= 0; n--) begin
                if (lanes[n]) begin
                    data_beat = mode_switch[n];
                end
            end
            while (slowest_of(lanes) < data_beat + RELOCK_CLEAR_BEATS) begin
                cycles(1);
            end
            check_lane_events(4'd1, first, lanes);
            clear_first = events.size();
            map_changing('0);
            poison_allowed = 1'b1;
            flit_records.delete();
            flit_records_on = 1'b1;
            clear_lanes(lanes);
            clear_ns = request_end_ns + core_period_ns;

            // No mark from the clear on
            seen = clear_first;
            marked_after = 0;
            marks = "";
            for (int c = 0; c < RELOCK_WATCH; c++) begin
                cycles(1);

                // A flit begun before the clear still carries poison, and a
                // pause for lanes behind the reader can hold its last beats
                // back by up to the skew budget
                if (c == RELOCK_POISON) begin
                    poison_allowed = 1'b0;
                end
                while (seen < events.size()) begin
                    if (events[seen].code == 4'd1) begin
                        fail($sformatf("round %0d: lane %0d marked dead, cause %0d, %0.0f cycles after its clear",
                                       round, events[seen].lane, events[seen].cause,
                                       ($realtime - clear_ns) / core_period_ns));
                        if (marked_after < 6) begin
                            marks = $sformatf("%s %0d (cause %0d)", marks, events[seen].lane, events[seen].cause);
                        end
                        marked_after++;
                    end
                    seen++;
                end
            end
            wait_events(4'd2, clear_first, $countones(lanes));
            check_lane_events(4'd2, clear_first, lanes);
            read_pair(REG_DEAD_LO, dead);
            if (dead != '0) begin
                fail($sformatf("round %0d: DEAD %h after the clear of lanes %s, expected 0", round, dead, label));
            end

            // Traffic on the whole link. No symbol error is sent, so a
            // corrected symbol is a misread entry.
            clean = (failures == failures_before);
            phase = -1;
            pause = 0.0;
            if (clean) begin
                settle_map('0);
                read_ok(REG_SYMBOLS_CORRECTED, corrected_before);
                measure(128, 1'b0);
                read_ok(REG_SYMBOLS_CORRECTED, corrected_after);
                if (corrected_after != corrected_before) begin
                    fail($sformatf("round %0d: SYMBOLS_CORRECTED %0d to %0d after the clear of lanes %s", round,
                                   corrected_before, corrected_after, label));
                end

                // Only lanes behind the reader may pause the beat stream
                find_pause(phase, pause);
                if (behind_reader && pause < BEHIND_PAUSE) begin
                    fail($sformatf("round %0d: longest pause %0.0f cycles at the clear of lanes %s, which lay behind the reader",
                                   round, pause, label));
                end
                if (!behind_reader && pause >= BEHIND_PAUSE) begin
                    fail($sformatf("round %0d: pause of %0.0f cycles at the clear of lanes %s, which lay ahead of the reader",
                                   round, pause, label));
                end

                for (int i = seen; i < events.size(); i++) begin
                    if (events[i].code == 4'd1) begin
                        fail($sformatf("round %0d: lane %0d marked dead after its clear, cause %0d", round,
                                       events[i].lane, events[i].cause));
                    end
                end
                maps = count_events(4'd3, -1, first);
                if (maps != 1 || count_events(4'd3, 0, clear_first) != 1) begin
                    fail($sformatf("round %0d: %0d new-map events, %0d of them after the clear", round, maps,
                                   count_events(4'd3, -1, clear_first)));
                end
                read_status(status);
                if (status[5]) begin
                    fail($sformatf("round %0d: events lost", round));
                end
            end
            flit_records_on = 1'b0;
            clean = (failures == failures_before);

            if (marked_after > 6) begin
                marks = $sformatf("%s and %0d more", marks, marked_after - 6);
            end else if (marked_after == 0) begin
                marks = " none";
            end
            side = behind_reader ? "behind" : "ahead of";
            $display("round %0d: lanes %s relock %s the reader at %s beats of delay against live lanes %s at %s; pause of %0.0f cycles before flit beat %0d at the clear; marked after the clear:%s; %0d checks failed",
                     round, label, side, delay_span(lanes), lane_list(~lanes), delay_span(~lanes), pause, phase,
                     marks, failures - failures_before);
        endtask

        // Lanes 0 to 31 relock behind the reader against lanes 32 to 35 at
        // the earliest delay, then lanes 4 to 35 ahead of it against lanes 0
        // to 3 at the latest. After a second link start the sides swap, and
        // lanes 27 to 31 relock within two entries behind r.
        task run_relock_sides();
            longint delays [LANES];
            bit     clean;

            // Reference lanes 32 to 35 at the earliest delay
            for (int n = 0; n < LANES; n++) begin
                delays[n] = (n >= 32) ? 0 : $urandom_range(0, 3);
            end
            relock_start("first link start", delays);
            for (int n = 0; n < 32; n++) begin
                delays[n] = (n < 4) ? RELOCK_LATEST : $urandom_range(8, RELOCK_LATEST);
            end
            relock_side_round(0, "0 to 31", RELOCK_LOW_LANES, delays, 1'b1, clean);

            // Reference lanes 0 to 3 at the latest delay
            if (clean) begin
                for (int n = 4; n < LANES; n++) begin
                    delays[n] = 0;
                end
                relock_side_round(1, "4 to 35", RELOCK_HIGH_LANES, delays, 1'b0, clean);
            end

            // Reference lanes 32 to 35 at the latest delay
            void'($urandom(seed + 1));
            for (int n = 0; n < LANES; n++) begin
                delays[n] = (n >= 32) ? RELOCK_LATEST : $urandom_range(0, RELOCK_LATEST);
            end
            relock_start("second link start", delays);
            for (int n = 0; n < 32; n++) begin
                delays[n] = (n < 4) ? 0 : $urandom_range(0, RELOCK_LATEST - 6);
            end
            relock_side_round(2, "0 to 31", RELOCK_LOW_LANES, delays, 1'b0, clean);

            // Reference lanes 0 to 3 at the earliest delay
            if (clean) begin
                for (int n = 4; n < LANES; n++) begin
                    delays[n] = (n >= 27 && n < 32) ? $urandom_range(3, 5) : $urandom_range(8, RELOCK_LATEST);
                end
                relock_side_round(3, "4 to 35", RELOCK_HIGH_LANES, delays, 1'b1, clean);
            end
            if (clean) begin
                check_counters();
            end
        endtask

        // ------------------------------------------------------------------------
        // A late lane relocking just after the pointer load
        // ------------------------------------------------------------------------

        localparam int               LOAD_LANE        = 13;
        localparam int               LOAD_STARTS      = 3;
        localparam longint           LOAD_CLEAR_BEATS = 48;
        localparam int               LOAD_PAUSE_WATCH = 56;

        // Link start with lane 13 arriving lateness beats after the latest
        // other lane. It locks and fills its SRAM in training, then loses lock
        // in data mode, and starts training again as the others switch to
        // data. Its first entry is then index 0 of the switch beat plus 64,
        // and the others are cleared clear_lead beats before that beat
        // reaches its pins.
        task load_start(int start, longint lateness, longint clear_lead);
            logic [LANES-1:0] late;
            longint           latest;
            longint           switch_beat;
            longint           relock_beat;
            real              clear_ns;
            real              first_ns;
            real              relock_cycles;

            late = lane_mask(LOAD_LANE);
            setup_lanes(3);
            latest = 0;
            for (int n = 0; n < LANES; n++) begin
                if (n != LOAD_LANE && lane_delay[n] > latest) begin
                    latest = lane_delay[n];
                end
            end
            lane_delay[LOAD_LANE] = latest + lateness;
            full_reset();
            wait_core_ready();
            cleared_since_reset = '0;
            grant(64);
            beats(160);
            wait_lanes_up('1);
            write_partitions(PART_THRESHOLD, 32'd255);

            // Lock lost before link-up. A quiet lane then matches only its
            // markers, so it locks on the first two of its training.
            switch_lanes(late, 1'b1);
            wait_lanes_lost(late);
            lane_quiet[LOAD_LANE] = 1'b1;

            // Data on the others and training on lane 13 from one beat
            switch_beat = next_boundary(tx_front + 4, 64);
            for (int n = 0; n < LANES; n++) begin
                schedule_mode(n, n != LOAD_LANE, switch_beat);
            end
            relock_beat = switch_beat + 64;
            while (lane_beat[LOAD_LANE] < relock_beat - clear_lead) begin
                if (lane_beat[LOAD_LANE] >= switch_beat + 31) begin
                    lane_quiet[LOAD_LANE] = 1'b0;
                end
                cycles(1);
            end

            // Clear of the others
            map_changing(late);
            link_bound = -1;
            link_watch = 1'b1;
            link_lanes = ~late & 36'h0_FFFF_FFFF;
            flit_records.delete();
            flit_records_on = 1'b1;
            clear_lanes(~late);
            clear_ns = request_end_ns;
            while (lane_beat[LOAD_LANE] <= relock_beat || flit_records.size() == 0) begin
                if (lane_beat[LOAD_LANE] >= switch_beat + 31) begin
                    lane_quiet[LOAD_LANE] = 1'b0;
                end
                cycles(1);
            end
            flit_records_on = 1'b0;
            first_ns = flit_records[0].output_ns[0];
            relock_cycles = (first_ns - arrival_ns(LOAD_LANE, relock_beat)) / core_period_ns;
            settle_map(late);
            check_first_flit();
            write_ok(REG_CONTROL, 32'd1);
            $display("link start %0d: lane %0d at %0d beats of delay, the others at %s; first flit out %0.0f cycles after the clear, relock beat %0d at lane %0d's pins %0.0f cycles before it",
                     start, LOAD_LANE, lane_delay[LOAD_LANE], delay_span(~late), (first_ns - clear_ns) / core_period_ns,
                     relock_beat, LOAD_LANE, relock_cycles);
        endtask

        // Lane 13 returns to data and is cleared 48 beats after the switch
        // reached it. It lies behind the reader, which must wait for it.
        task load_rejoin(int start);
            logic [LANES-1:0] late;
            logic [LANES-1:0] dead;
            logic [31:0]      value;
            logic [31:0]      relocks;
            logic [31:0]      corrected_before;
            logic [31:0]      corrected_after;
            longint           data_beat;
            int               first;
            int               phase;
            int               waited;
            real              pause;
            int               failures_before;

            failures_before = failures;
            late = lane_mask(LOAD_LANE);
            first = events.size();

            // Dead behind the reader, the lane pops freely and keeps its lock
            measure(256, 1'b0);
            read_ok(lane_address(LOAD_LANE, LANE_STATUS), value);
            read_ok(lane_address(LOAD_LANE, LANE_ALIGN_ERR), relocks);
            if (value[3:0] != 4'b1101 || relocks != 32'd1) begin
                fail($sformatf("link start %0d: lane %0d status %h and ALIGN_ERR %0d while dead after its relock at the load, expected locked and one relock",
                               start, LOAD_LANE, value, relocks));
            end
            read_ok(REG_SYMBOLS_CORRECTED, corrected_before);
            switch_lanes(late, 1'b1);
            data_beat = mode_switch[LOAD_LANE];
            while (lane_beat[LOAD_LANE] < data_beat + LOAD_CLEAR_BEATS) begin
                cycles(1);
            end

            map_changing('0);
            poison_allowed = 1'b0;
            flit_records.delete();
            flit_records_on = 1'b1;
            clear_lanes(late);

            // The pause leaves the beat stream before the new map takes
            // effect, so a lane read at once shows here first
            waited = 0;
            do begin
                cycles(1);
                waited++;
                find_pause(phase, pause);
            end while (pause < BEHIND_PAUSE && waited < LOAD_PAUSE_WATCH);
            if (pause < BEHIND_PAUSE) begin
                fail($sformatf("link start %0d: no pause within %0d cycles of the clear of lane %0d, which lay behind the reader",
                               start, LOAD_PAUSE_WATCH, LOAD_LANE));
            end
            settle_map('0);
            measure(256, 1'b0);
            flit_records_on = 1'b0;
            find_pause(phase, pause);

            // One clear event and no mark since link-up
            wait_events(4'd2, first, 1);
            check_lane_events(4'd2, first, late);
            for (int i = first; i < events.size(); i++) begin
                if (events[i].code == 4'd1) begin
                    fail($sformatf("link start %0d: lane %0d marked dead, cause %0d, with lane %0d rejoining",
                                   start, events[i].lane, events[i].cause, LOAD_LANE));
                end
            end
            read_pair(REG_DEAD_LO, dead);
            if (dead != '0) begin
                fail($sformatf("link start %0d: DEAD %h after the clear of lane %0d", start, dead, LOAD_LANE));
            end

            // No symbol error is sent, so a corrected one is a misread entry
            read_ok(REG_SYMBOLS_CORRECTED, corrected_after);
            if (corrected_after != corrected_before) begin
                fail($sformatf("link start %0d: SYMBOLS_CORRECTED %0d to %0d across the clear of lane %0d", start,
                               corrected_before, corrected_after, LOAD_LANE));
            end

            // The relock's first entry is the lane's second since the core reset
            read_ok(lane_address(LOAD_LANE, LANE_ALIGN_ERR), value);
            if (value != 32'd1) begin
                fail($sformatf("link start %0d: lane %0d ALIGN_ERR %0d after its clear, expected 1", start, LOAD_LANE,
                               value));
            end
            $display("link start %0d: clear of lane %0d behind the reader, pause of %0.0f cycles before flit beat %0d, seen %0d cycles after the clear, %0d checks failed",
                     start, LOAD_LANE, pause, phase, waited, failures - failures_before);
        endtask

        // Lane 13 relocks while dead after a link start at which it had no
        // lock. Its first entry reaches its writer at a rising distance after
        // the pointer load, while the other lanes still drain their backlog
        // of the load and none can serve as reference. It lies about 8
        // entries behind r then in the first start and about 19 in the others.
        task run_relock_at_load();
            longint lateness [LOAD_STARTS];
            longint leads [LOAD_STARTS];

            lateness[0] = $urandom_range(12, 16);
            lateness[1] = $urandom_range(22, 25);
            lateness[2] = $urandom_range(22, 25);
            leads = '{46, 56, 66};
            for (int start = 0; start < LOAD_STARTS; start++) begin
                load_start(start, lateness[start], leads[start]);
                load_rejoin(start);
                check_counters();
            end
        endtask

        // ------------------------------------------------------------------------
        // Stopped clock on the reference lane of a relock
        // ------------------------------------------------------------------------

        localparam int               REFERENCE_EARLY_LANE   = 25;
        localparam int               REFERENCE_STOPPED_LANE = 0;
        localparam logic [LANES-1:0] REFERENCE_MARKED       = (36'd1 << 16) | (36'd1 << 18) | (36'd1 << 21);
        localparam real              REFERENCE_LANE_NS      = 0.9999;
        localparam real              REFERENCE_CORE_NS      = 0.9412;
        localparam real              REFERENCE_LEAD_NS      = 29.997;
        localparam int               REFERENCE_FIRST_STOP   = -12;
        localparam int               REFERENCE_LAST_STOP    = 12;
        localparam longint           REFERENCE_CLEAR_BEATS  = 48;
        localparam int               REFERENCE_WATCH        = 160;
        localparam real              REFERENCE_ROUND_NS     = 3000.0;

        // Link start with lane 25 leading the other 35 lanes by 30 beats
        // and every lane live
        task reference_start(int start);
            lane_quiet[REFERENCE_EARLY_LANE] = 1'b0;
            lead_lane_start(start, REFERENCE_LANE_NS, REFERENCE_LEAD_NS, REFERENCE_EARLY_LANE, 1'b0, '0);
            write_ok(REG_CONTROL, 32'd1);
            measure(128, 1'b0);
        endtask

        // Mark events from index first on: the early lane and the three
        // lanes by register and the stopped lane by its writer, once each
        task check_reference_marks(int round, int first);
            logic [LANES-1:0] register_lanes;
            logic [LANES-1:0] seen;
            int               stall_marks;

            register_lanes = REFERENCE_MARKED | lane_mask(REFERENCE_EARLY_LANE);
            seen = '0;
            stall_marks = 0;
            for (int i = first; i < events.size(); i++) begin
                if (events[i].code == 4'd1) begin
                    if (int'(events[i].lane) < LANES && register_lanes[events[i].lane] && events[i].cause == 8'd3
                        && !seen[events[i].lane]) begin
                        seen[events[i].lane] = 1'b1;
                    end else if (events[i].lane == 6'(REFERENCE_STOPPED_LANE) && events[i].cause == 8'd2) begin
                        stall_marks++;
                    end else begin
                        fail($sformatf("round %0d: lane %0d marked dead, cause %0d, before the clear of lane %0d",
                                       round, events[i].lane, events[i].cause, REFERENCE_EARLY_LANE));
                    end
                end
            end
            if (seen != register_lanes || stall_marks != 1) begin
                fail($sformatf("round %0d: register marks of lanes %s and %0d stall marks of lane %0d, expected lanes %s and one",
                               round, lane_list(seen), stall_marks, REFERENCE_STOPPED_LANE,
                               lane_list(register_lanes)));
            end
        endtask

        // Every mark from event index seen on fails the round
        task watch_reference(int round, string label, real clear_ns, int cycles_to_watch, inout int seen);
            for (int c = 0; c < cycles_to_watch; c++) begin
                cycles(1);
                while (seen < events.size()) begin
                    if (events[seen].code == 4'd1) begin
                        fail($sformatf("round %0d: lane %0d marked dead, cause %0d, %0.0f cycles after the clear of %s",
                                       round, events[seen].lane, events[seen].cause,
                                       ($realtime - clear_ns) / core_period_ns, label));
                    end
                    seen++;
                end
            end
        endtask

        // Lane 0 restarts, and lanes 0, 16, 18 and 21 relock on training,
        // return to data and are cleared by one write 48 beats after the
        // switch has reached the last of them
        task reference_restore(int round);
            logic [LANES-1:0] lanes;
            logic [31:0]      corrected_before;
            logic [31:0]      corrected_after;
            longint           data_beat;
            real              clear_ns;
            int               relock_first;
            int               first;
            int               seen;

            lanes = REFERENCE_MARKED | lane_mask(REFERENCE_STOPPED_LANE);
            relock_first = events.size();
            stop_lane_clock(REFERENCE_STOPPED_LANE, 1'b0);
            wait_lanes_lost(lanes);
            switch_lanes(lanes, 1'b0);
            wait_lanes_up(lanes);
            switch_lanes(lanes, 1'b1);
            data_beat = mode_switch[REFERENCE_STOPPED_LANE];
            while (slowest_of(lanes) < data_beat + REFERENCE_CLEAR_BEATS) begin
                cycles(1);
            end

            // No symbol error is sent, so a corrected one is a misread entry
            read_ok(REG_SYMBOLS_CORRECTED, corrected_before);
            first = events.size();
            for (int i = relock_first; i < first; i++) begin
                if (events[i].code != 4'd0) begin
                    fail($sformatf("round %0d: event code %0d, cause %0d, lane field %0d while lanes %s relock",
                                   round, events[i].code, events[i].cause, events[i].lane, lane_list(lanes)));
                end
            end
            map_changing('0);
            poison_allowed = 1'b0;
            clear_lanes(lanes);
            clear_ns = request_end_ns + core_period_ns;
            seen = first;
            watch_reference(round, $sformatf("lanes %s", lane_list(lanes)), clear_ns, REFERENCE_WATCH, seen);
            wait_events(4'd2, first, $countones(lanes));
            check_lane_events(4'd2, first, lanes);
            settle_map('0);
            measure(128, 1'b0);
            watch_reference(round, $sformatf("lanes %s", lane_list(lanes)), clear_ns, 1, seen);
            if (count_events(4'd3, -1, first) != 1 || count_events(4'd3, 0, first) != 1) begin
                fail($sformatf("round %0d: %0d new-map events after the clear of lanes %s, expected one of an empty map",
                               round, count_events(4'd3, -1, first), lane_list(lanes)));
            end
            read_ok(REG_SYMBOLS_CORRECTED, corrected_after);
            if (corrected_after != corrected_before) begin
                fail($sformatf("round %0d: SYMBOLS_CORRECTED %0d to %0d across the clear of lanes %s", round,
                               corrected_before, corrected_after, lane_list(lanes)));
            end
        endtask

        // Lane 25 is marked in data mode, loses lock at its fourth missed
        // marker and relocks on training from a beat with b % 64 == 0.
        // Lane 0's clock stops stop_cycles core cycles after the first entry
        // of the new sequence reaches lane 25's pins. Once lane 0 is marked
        // by its writer, lanes 16, 18 and 21 are marked, so that five lanes
        // are dead. Lane 25 returns to data and is cleared 48 beats after
        // the switch has reached it, which erases lanes 0, 16, 18 and 21.
        // It leads the reader, so reading must not pause at its clear, and
        // no lane may be marked from then on.
        task reference_round(int round, int stop_cycles, output bit clean, output string summary);
            logic [LANES-1:0] early;
            logic [LANES-1:0] stopped;
            logic [LANES-1:0] erased;
            logic [LANES-1:0] dead;
            logic [31:0]      status;
            longint           first_write;
            longint           training_beat;
            longint           data_beat;
            longint           last_stopped_beat;
            longint           resumed_beat;
            real              arrival;
            real              stop_ns;
            real              clear_ns;
            real              pause;
            int               failures_before;
            int               first;
            int               stop_first;
            int               clear_first;
            int               seen;
            int               maps;
            bit               paused;
            string            wrong;
            string            marked;
            string            side;

            failures_before = failures;
            first = events.size();
            early = lane_mask(REFERENCE_EARLY_LANE);
            stopped = lane_mask(REFERENCE_STOPPED_LANE);
            erased = stopped | REFERENCE_MARKED;

            // Early lane marked while it carries data, so that it misses its markers
            map_changing(early);
            mark_lanes(early);
            settle_map(early);
            wait_lanes_lost(early);

            // Training from a beat with b % 64 == 0 on quiet words, so that
            // the lane locks at its second marker and writes index 0 from
            // the next such beat
            first_write = next_boundary(tx_front + 80, 64);
            lane_quiet[REFERENCE_EARLY_LANE] = 1'b1;
            schedule_mode(REFERENCE_EARLY_LANE, 1'b0, first_write - 64);
            while (marker_match_count(REFERENCE_EARLY_LANE, first_write - 64) != 1
                   || marker_match_count(REFERENCE_EARLY_LANE, first_write - 32) != 1) begin
                first_write = first_write + 64;
                mode_switch[REFERENCE_EARLY_LANE] = first_write - 64;
            end
            training_beat = first_write - 64;
            stop_ns = coming_arrival_ns(REFERENCE_EARLY_LANE, first_write, REFERENCE_LANE_NS)
                      + real'(stop_cycles) * core_period_ns;

            // Clock of lane 0 held low at the chosen time
            if (stop_ns < $realtime + 8.0 * core_period_ns) begin
                fail($sformatf("round %0d: stop of lane %0d's clock at %0.3f ns is too close", round,
                               REFERENCE_STOPPED_LANE, stop_ns));
            end else begin
                #(stop_ns - $realtime);
            end
            stop_first = events.size();
            map_changing(early | stopped);
            stop_lane_clock(REFERENCE_STOPPED_LANE, 1'b1);
            wait_events(4'd1, stop_first, 1);
            if (count_events(4'd1, -1, stop_first) == 0) begin
                fail($sformatf("round %0d: lane %0d not marked dead after its clock stopped", round,
                               REFERENCE_STOPPED_LANE));
            end
            for (int i = stop_first; i < events.size(); i++) begin
                if (events[i].code == 4'd1 && (events[i].lane != 6'(REFERENCE_STOPPED_LANE) || events[i].cause != 8'd2)) begin
                    fail($sformatf("round %0d: lane %0d marked dead, cause %0d, after the stop of lane %0d's clock",
                                   round, events[i].lane, events[i].cause, REFERENCE_STOPPED_LANE));
                end
            end
            settle_map(early | stopped);
            last_stopped_beat = lane_beat[REFERENCE_STOPPED_LANE];

            // The new sequence starts at index 0 of the planned beat
            while (lane_beat[REFERENCE_EARLY_LANE] < first_write + 12) begin
                cycles(1);
            end
            read_ok(lane_address(REFERENCE_EARLY_LANE, LANE_STATUS), status);
            if (!status[0]) begin
                fail($sformatf("round %0d: lane %0d not up by beat %0d after training from beat %0d, status %h",
                               round, REFERENCE_EARLY_LANE, first_write + 12, training_beat, status));
            end
            arrival = arrival_ns(REFERENCE_EARLY_LANE, first_write);

            // Three more lanes marked, so that the map has no room
            dead = early | erased;
            map_changing(dead);
            mark_lanes(REFERENCE_MARKED);
            cycles(16);
            poison_required = 1'b1;

            // Early lane back to data and cleared 48 beats after the switch
            // reached it, so that the four other dead lanes are erased
            switch_lanes(early, 1'b1);
            lane_quiet[REFERENCE_EARLY_LANE] = 1'b0;
            data_beat = mode_switch[REFERENCE_EARLY_LANE];
            while (lane_beat[REFERENCE_EARLY_LANE] < data_beat + REFERENCE_CLEAR_BEATS) begin
                cycles(1);
            end
            check_reference_marks(round, first);
            read_pair(REG_DEAD_LO, dead);
            if (dead != (early | erased)) begin
                fail($sformatf("round %0d: DEAD %h before the clear of lane %0d, expected %h", round, dead,
                               REFERENCE_EARLY_LANE, early | erased));
            end
            clear_first = events.size();
            map_changing(erased);
            flit_records.delete();
            flit_records_on = 1'b1;
            clear_lanes(early);
            clear_ns = request_end_ns + core_period_ns;

            // The early lane leads the reader, so its clear must not pause
            // reading. A pause shows before the four-lane map takes effect.
            seen = clear_first;
            paused = 1'b0;
            for (int c = 0; c < REFERENCE_WATCH; c++) begin
                watch_reference(round, $sformatf("lane %0d", REFERENCE_EARLY_LANE), clear_ns, 1, seen);
                pause_from(0, resumed_beat, pause);
                if (!paused && pause >= BEHIND_PAUSE) begin
                    paused = 1'b1;
                    fail($sformatf("round %0d: reading paused for %0.0f cycles before beat %0d at the clear of lane %0d, which leads the reader",
                                   round, pause, resumed_beat, REFERENCE_EARLY_LANE));
                end
            end
            wait_events(4'd2, clear_first, 1);
            check_lane_events(4'd2, clear_first, early);
            read_pair(REG_DEAD_LO, dead);
            if (dead != erased) begin
                fail($sformatf("round %0d: DEAD %h after the clear of lane %0d, expected %h", round, dead,
                               REFERENCE_EARLY_LANE, erased));
            end

            // Every flit against the data sent with four lanes erased
            settle_map(erased);
            measure(128, 1'b0);
            watch_reference(round, $sformatf("lane %0d", REFERENCE_EARLY_LANE), clear_ns, 1, seen);
            flit_records_on = 1'b0;

            // Longest pause and first wrong word from the clear on
            pause_from(0, resumed_beat, pause);
            if (!paused && pause >= BEHIND_PAUSE) begin
                fail($sformatf("round %0d: reading paused for %0.0f cycles before beat %0d after the clear of lane %0d, which leads the reader",
                               round, pause, resumed_beat, REFERENCE_EARLY_LANE));
            end
            wrong = "none";
            foreach (flit_records[i]) begin
                if (wrong == "none" && !flit_records[i].poisoned && flit_records[i].mismatch_beat >= 0) begin
                    wrong = $sformatf("beat %0d, lane %0d reads %h where %h was sent",
                                      flit_records[i].mismatch_beat, flit_records[i].mismatch_lane,
                                      flit_records[i].mismatch_word, flit_records[i].mismatch_sent);
                    fail($sformatf("round %0d: flit of beat %0d left unpoisoned with lanes %s erased, %0.0f cycles after the clear of lane %0d: lane %0d reads %h where %h was sent",
                                   round, flit_records[i].mismatch_beat - flit_records[i].mismatch_beat % 4,
                                   lane_list(erased),
                                   (flit_records[i].output_ns[3] - clear_ns) / core_period_ns, REFERENCE_EARLY_LANE,
                                   flit_records[i].mismatch_lane, flit_records[i].mismatch_word,
                                   flit_records[i].mismatch_sent));
                end
            end

            // New maps of lane 25, then lanes 0 and 25, then the four erased lanes
            maps = count_events(4'd3, -1, first);
            if (maps != 3 || count_events(4'd3, 1, first) != 1 || count_events(4'd3, 2, first) != 1
                || count_events(4'd3, 4, clear_first) != 1) begin
                fail($sformatf("round %0d: %0d new-map events, %0d of them after the clear of lane %0d", round, maps,
                               count_events(4'd3, -1, clear_first), REFERENCE_EARLY_LANE));
            end
            read_status(status);
            if (status[5]) begin
                fail($sformatf("round %0d: events lost", round));
            end

            marked = "";
            for (int i = clear_first; i < events.size(); i++) begin
                if (events[i].code == 4'd1) begin
                    marked = $sformatf("%s %0d (cause %0d)", marked, events[i].lane, events[i].cause);
                end
            end
            if (marked == "") begin
                marked = " none";
            end
            clean = (failures == failures_before);
            side = $sformatf("%0d cycles after", stop_cycles);
            if (stop_cycles == 1) begin
                side = "1 cycle after";
            end else if (stop_cycles == -1) begin
                side = "1 cycle before";
            end else if (stop_cycles < 0) begin
                side = $sformatf("%0d cycles before", -stop_cycles);
            end
            summary = $sformatf("lane %0d's clock stops at %0.3f ns, %s lane %0d's first entry (index 0, beat %0d) at its pins at %0.3f ns, after beat %0d; lane %0d trained from beat %0d, data from beat %0d, cleared %0d beats later; pause of %0.0f cycles at its clear; first wrong unpoisoned flit: %s; marked after the clear:%s",
                                REFERENCE_STOPPED_LANE, stop_ns, side, REFERENCE_EARLY_LANE, first_write, arrival,
                                last_stopped_beat, REFERENCE_EARLY_LANE, training_beat, data_beat,
                                REFERENCE_CLEAR_BEATS, pause, wrong, marked);
        endtask

        // Lane 0's clock stops within 12 core cycles of the first entry of a
        // relock of lane 25 30 beats ahead, which then rejoins with four lanes erased
        task run_reference_stop();
            int    failures_before;
            int    start;
            bit    clean;
            string summary;
            string failed;
            string ending;

            core_period_ns = REFERENCE_CORE_NS;
            watchdog_ns = watchdog_ns + real'(REFERENCE_LAST_STOP - REFERENCE_FIRST_STOP + 1) * REFERENCE_ROUND_NS;
            setup_lanes(0);
            start = 0;
            reference_start(start);
            failed = "";
            for (int stop = REFERENCE_FIRST_STOP; stop <= REFERENCE_LAST_STOP; stop++) begin
                failures_before = failures;
                reference_round(stop - REFERENCE_FIRST_STOP, stop, clean, summary);
                ending = "the next round starts from a core reset";
                if (stop == REFERENCE_LAST_STOP) begin
                    ending = "the link is left as it is";
                end
                if (clean) begin
                    reference_restore(stop - REFERENCE_FIRST_STOP);
                    ending = "lanes 0, 16, 18 and 21 relocked and cleared";
                end
                $display("round %0d: %s; %s; %0d checks failed", stop - REFERENCE_FIRST_STOP, summary, ending,
                         failures - failures_before);
                if (failures != failures_before) begin
                    failed = $sformatf("%s %0d", failed, stop);
                end

                // A failed round leaves the link broken, so the next one
                // starts from a core reset
                if (failures != failures_before && stop < REFERENCE_LAST_STOP) begin
                    stop_lane_clock(REFERENCE_STOPPED_LANE, 1'b0);
                    cycles(8);
                    start++;
                    reference_start(start);
                end
            end
            if (failed != "") begin
                $display("stop times failed, in cycles from lane %0d's first entry:%s", REFERENCE_EARLY_LANE, failed);
            end else begin
                check_counters();
            end
        endtask

        // ------------------------------------------------------------------------
        // Latest lane's clock stopped at the pointer load
        // ------------------------------------------------------------------------

        localparam int               FROZEN_LANE        = 0;
        localparam int               FROZEN_LEVEL_LANE  = 1;
        localparam int               FROZEN_EARLY_LANE  = 25;
        localparam logic [LANES-1:0] FROZEN_MARKED      = (36'd1 << 16) | (36'd1 << 18) | (36'd1 << 21);
        localparam real              FROZEN_CORE_NS     = 0.9412;
        localparam real              FROZEN_LANE_NS     = 0.9999;
        localparam real              FROZEN_SKEW_NS     = 29.997;
        localparam int               FROZEN_FIRST_STOP  = -24;
        localparam int               FROZEN_LAST_STOP   = 3;
        localparam longint           FROZEN_RESET_BEATS = 41;
        localparam longint           FROZEN_WINDOW      = 64;
        localparam real              FROZEN_WATCHDOG_NS = 30000.0;

        // The core reset ends this many beats before the level lanes present
        // a marker, which covers its synchronizers and the aligner, so that
        // the hunt takes that marker
        localparam longint           FROZEN_RELEASE_BEATS = 20;

        // The first flit is awaited far longer than one scan takes, since a
        // stopped latest lane may cost the link-up more than one scan
        localparam int               FROZEN_LINK_CYCLES = 2000;

        // From the edge that samples the last beat of the first flit back to
        // the read of its first beat: three beats, the output edge and the
        // read pipeline
        localparam int               FROZEN_SAMPLE_TO_READ = 16;

        // From the pointer load to the read of the first beat out. Entry r is
        // read seven cycles after the load, once the pop pause has ended and
        // the latest lane has written it, and up to three beats are then read
        // and dropped before flit beat 0. The figure takes one of them, so it
        // can be off by two cycles.
        localparam int               FROZEN_LOAD_TO_READ = 8;

        int  frozen_first;
        real frozen_flit_ns;

        // One core cycle, noting the edge that takes the first flit out
        task frozen_cycle();
            cycles(1);
            if (frozen_flit_ns < 0.0 && flits_sent > 0) begin
                frozen_flit_ns = $realtime - DRIVE_DELAY_NS;
            end
        endtask

        // The beat sent whose words lanes 1 to 31 carry in this beat out,
        // leaving out dead lanes and the early lane, or -1
        function longint carried_beat(logic [511:0] data, logic [LANES-1:0] dead);
            bit match;
            for (longint beat = tx_front - 1024; beat <= tx_front; beat++) begin
                match = 1'b1;
                for (int n = 1; n < DATA_LANES && match; n++) begin
                    if (!dead[n] && n != FROZEN_EARLY_LANE && data[16 * n +: 16] != payload_word(beat, n)) begin
                        match = 1'b0;
                    end
                end
                if (match) begin
                    return beat;
                end
            end
            return -1;
        endfunction

        // Unpoisoned flits out against the beats sent. The first wrong beat is
        // placed by its live lanes, and the early lane's word is looked up
        // within a lap of it.
        task check_frozen_flits(int start, logic [LANES-1:0] dead, output string misread);
            beat_result_t expected;
            logic [511:0] data;
            bit           wrong;
            longint       beat;
            longint       early_beat;

            misread = "";
            foreach (flit_records[i]) begin
                for (int k = 0; k < 4 && !flit_records[i].poisoned && misread == ""; k++) begin
                    data = flit_records[i].data[k];
                    expected = expected_beat(4 * flit_records[i].flit + k);
                    wrong = 1'b0;
                    for (int n = 0; n < DATA_LANES; n++) begin
                        wrong = wrong | (data[16 * n +: 16] != expected.data[n]);
                    end
                    if (wrong) begin
                        beat = carried_beat(data, dead);
                        early_beat = -1;
                        for (longint other = beat - 64; other <= beat + 64 && beat >= 0; other++) begin
                            if (data[16 * FROZEN_EARLY_LANE +: 16] == payload_word(other, FROZEN_EARLY_LANE)) begin
                                early_beat = other;
                            end
                        end
                        if (beat < 0) begin
                            misread = "a beat out unpoisoned that matches no beat sent";
                        end else if (early_beat < 0) begin
                            misread = $sformatf("beat %0d out unpoisoned with a word on lane %0d that no beat within a lap carries",
                                                beat, FROZEN_EARLY_LANE);
                        end else begin
                            misread = $sformatf("beat %0d out unpoisoned with lane %0d's word of beat %0d", beat,
                                                FROZEN_EARLY_LANE, early_beat);
                        end
                        fail($sformatf("link start %0d: %s, lanes %s erased", start, misread, lane_list(active_map)));
                    end
                end
            end
        endtask

        // The level lanes see this marker at one bit offset alone, and the
        // early lane the one 32 beats later
        function bit markers_alone(longint marker);
            return marker_match_count(FROZEN_LEVEL_LANE, marker) == 1
                   && marker_match_count(FROZEN_EARLY_LANE, marker + 32) == 1;
        endfunction

        // Events of one link start: a clear of each lane, a register mark of
        // the three marked lanes, a stall mark of the stopped lane, no other
        // mark, and a last new map of the whole dead set
        task check_frozen_events(int start, logic [LANES-1:0] dead, bit stop);
            int clears [LANES];
            int register_marks [LANES];
            int stall_marks;
            int maps;
            int last_map;

            foreach (clears[n]) begin
                clears[n] = 0;
                register_marks[n] = 0;
            end
            stall_marks = 0;
            maps = 0;
            last_map = -1;
            for (int i = frozen_first; i < events.size(); i++) begin
                if (events[i].code == 4'd1 && events[i].cause == 8'd3 && FROZEN_MARKED[events[i].lane]) begin
                    register_marks[events[i].lane]++;
                end else if (events[i].code == 4'd1 && events[i].cause == 8'd2 && stop
                             && events[i].lane == 6'(FROZEN_LANE)) begin
                    stall_marks++;
                end else if (events[i].code == 4'd1) begin
                    fail($sformatf("link start %0d: lane %0d marked dead, cause %0d", start, events[i].lane,
                                   events[i].cause));
                end else if (events[i].code == 4'd2 && events[i].cause == 8'd3 && int'(events[i].lane) < LANES) begin
                    clears[events[i].lane]++;
                end else if (events[i].code == 4'd3) begin
                    maps++;
                    last_map = int'(events[i].lane);
                end else begin
                    fail($sformatf("link start %0d: event code %0d, cause %0d, lane %0d", start, events[i].code,
                                   events[i].cause, events[i].lane));
                end
            end
            for (int n = 0; n < LANES; n++) begin
                if (clears[n] != 1) begin
                    fail($sformatf("link start %0d: %0d clear events for lane %0d", start, clears[n], n));
                end
                if (FROZEN_MARKED[n] && register_marks[n] != 1) begin
                    fail($sformatf("link start %0d: %0d register marks of lane %0d", start, register_marks[n], n));
                end
            end
            if (stall_marks != int'(stop)) begin
                fail($sformatf("link start %0d: %0d stall marks of lane %0d", start, stall_marks, FROZEN_LANE));
            end
            if (last_map != $countones(dead)) begin
                fail($sformatf("link start %0d: %0d new-map events, the last with %0d erased lanes, expected %0d",
                               start, maps, last_map, $countones(dead)));
            end
        endtask

        // One link start after a core reset of the minimum length. The lanes
        // train quietly, and the reset ends shortly before the level lanes
        // present a marker with b % 64 == 32, so that they lock at index 0 on
        // the next one and the early lane at index 32 two beats after them.
        // Lanes 16, 18 and 21 are cleared and marked while they train. The
        // others switch to data 96 beats after that marker and are cleared
        // once the switch has reached every lane, and that clear brings the
        // link up. Where stop is set, lane 0's clock stops stop_cycle core
        // cycles after the edge that took the last word of the clear. The
        // read of the first beat out is returned in the same count.
        task frozen_start(int start, bit stop, int stop_cycle, int load_cycle, output int read_cycle);
            logic [LANES-1:0] dead;
            logic [31:0]      status;
            longint           marker;
            longint           switch_beat;
            real              clear_ns;
            int               failures_before;
            int               waited;
            int               tries;
            string            stop_text;
            string            misread;

            failures_before = failures;

            // Resets held, lane 0's clock running again
            drive_core_reset(1'b0);
            drive_lane_resets('0);
            for (int n = 0; n < LANES; n++) begin
                mode_before[n] = 1'b0;
                mode_after[n] = 1'b0;
                mode_switch[n] = 0;
            end
            map_changing('1);
            active_map = '0;
            stop_lane_clock(FROZEN_LANE, 1'b0);

            // A marker that the level lanes and then the early lane each see
            // at one bit offset alone
            marker = next_boundary(lane_beat[FROZEN_LEVEL_LANE] + FROZEN_RESET_BEATS + FROZEN_RELEASE_BEATS, 64) + 32;
            if (marker - 64 >= lane_beat[FROZEN_LEVEL_LANE] + FROZEN_RESET_BEATS + FROZEN_RELEASE_BEATS) begin
                marker = marker - 64;
            end
            tries = 0;
            while (!markers_alone(marker) && tries < 16) begin
                marker = marker + 64;
                tries++;
            end
            if (!markers_alone(marker)) begin
                fail($sformatf("link start %0d: no marker near beat %0d matches alone at bit offset %0d", start,
                               marker, lane_offset[FROZEN_LEVEL_LANE]));
            end
            switch_beat = marker + 96;
            for (int n = 0; n < LANES; n++) begin
                if (!FROZEN_MARKED[n]) begin
                    schedule_mode(n, 1'b1, switch_beat);
                end
            end
            while (lane_beat[FROZEN_LEVEL_LANE] < marker - FROZEN_RELEASE_BEATS) begin
                cycles(1);
            end
            drive_lane_resets('1);
            drive_core_reset(1'b1);

            // Events on, then the three lanes cleared and marked once up, a
            // few beats after they verify on the marker 32 beats on
            wait_core_ready();
            cleared_since_reset = '0;
            grant(64);
            frozen_first = events.size();
            write_ok(REG_CONTROL, 32'd1);
            while (lane_beat[FROZEN_LEVEL_LANE] < marker + 38) begin
                cycles(1);
            end
            clear_lanes(FROZEN_MARKED);
            mark_lanes(FROZEN_MARKED);

            // The others cleared once the switch has reached every lane
            while (slowest_beat() < switch_beat) begin
                cycles(1);
            end
            dead = stop ? FROZEN_MARKED | lane_mask(FROZEN_LANE) : FROZEN_MARKED;
            map_changing(dead);
            link_watch = 1'b0;
            flit_records.delete();
            flit_records_on = 1'b1;
            frozen_flit_ns = -1.0;
            clear_lanes(~FROZEN_MARKED);
            clear_ns = request_end_ns;

            // Lane 0's clock stopped at its cycle
            stop_text = "no stop";
            if (stop) begin
                if (clear_ns + real'(stop_cycle) * core_period_ns < $realtime) begin
                    fail($sformatf("link start %0d: cycle %0d after the clear has passed", start, stop_cycle));
                end
                while ($realtime < clear_ns + real'(stop_cycle) * core_period_ns) begin
                    frozen_cycle();
                end
                stop_lane_clock(FROZEN_LANE, 1'b1);
                if (stop_cycle < load_cycle) begin
                    stop_text = $sformatf("%0d before", load_cycle - stop_cycle);
                end else if (stop_cycle > load_cycle) begin
                    stop_text = $sformatf("%0d after", stop_cycle - load_cycle);
                end else begin
                    stop_text = "at";
                end
                stop_text = $sformatf("lane %0d's clock stops at cycle %0d, %s the load", FROZEN_LANE, stop_cycle,
                                      stop_text);
            end

            // First flit out
            waited = 0;
            while (frozen_flit_ns < 0.0 && waited < FROZEN_LINK_CYCLES) begin
                frozen_cycle();
                waited++;
            end
            read_cycle = -1;
            if (frozen_flit_ns < 0.0) begin
                fail($sformatf("link start %0d: no flit within %0d cycles of the last clear", start, FROZEN_LINK_CYCLES));
            end else begin
                read_cycle = $rtoi($floor((frozen_flit_ns - clear_ns) / core_period_ns + 0.5)) - FROZEN_SAMPLE_TO_READ;
            end

            // Every flit against the data sent once the map is in effect. The
            // window starts just past the latest lane, not past the early
            // lane, which the reader reaches 30 beats later.
            settle_map(dead);
            open_window(FROZEN_WINDOW);
            window_start = next_boundary(lane_beat[FROZEN_LEVEL_LANE] + 4, 4);
            window_end = window_start + FROZEN_WINDOW;
            close_window(1'b0);
            flit_records_on = 1'b0;
            check_frozen_flits(start, dead, misread);
            check_counters();
            wait_events(4'd3, frozen_first, 1);
            check_frozen_events(start, dead, stop);
            read_status(status);
            if (status[5]) begin
                fail($sformatf("link start %0d: events lost", start));
            end

            if (misread != "") begin
                misread = $sformatf("; %s", misread);
            end
            $display("link start %0d: %s; first beat out read at cycle %0d after the last clear%s; %0d checks failed",
                     start, stop_text, read_cycle, misread, failures - failures_before);
        endtask

        // Lane 0, the latest lane at link-up while lane 25 leads by 30 beats, stops
        // its clock at each core cycle from 24 before the pointer load to 3 after it
        task run_stop_at_load();
            real   measured_ns;
            real   spread_ns;
            int    bit_offset;
            int    load_cycle;
            int    read_cycle;
            int    failures_before;
            string failed;

            watchdog_ns = FROZEN_WATCHDOG_NS;
            core_period_ns = FROZEN_CORE_NS;
            setup_lanes(0);
            drive_core_reset(1'b0);
            drive_lane_resets('0);
            bit_offset = $urandom_range(0, 15);
            for (int n = 0; n < LANES; n++) begin
                lane_half_ns[n] = FROZEN_LANE_NS / 2.0;
                lane_offset[n] = bit_offset;
            end
            #(20.0);
            place_lanes(FROZEN_EARLY_LANE, FROZEN_SKEW_NS, FROZEN_LANE_NS);
            #(5.0);
            wire_lead(FROZEN_EARLY_LANE, FROZEN_LANE_NS, measured_ns, spread_ns);
            if (measured_ns > FROZEN_SKEW_NS + 1.0e-6 || measured_ns < FROZEN_SKEW_NS - 1.0e-3 || spread_ns > 1.0e-4) begin
                fail($sformatf("lane %0d leads by %0.4f ns, the others spread over %0.4f ns", FROZEN_EARLY_LANE,
                               measured_ns, spread_ns));
            end
            for (int n = 0; n < LANES; n++) begin
                lane_quiet[n] = 1'b1;
            end
            $display("lane %0d leads the other lanes by %0.3f ns, which spread over %0.4f ns; bit offset %0d on every lane, lane clocks at %0.1f ps, core clock at %0.1f ps",
                     FROZEN_EARLY_LANE, measured_ns, spread_ns, bit_offset, FROZEN_LANE_NS * 1000.0,
                     core_period_ns * 1000.0);

            // Load placed from a link start without a stop
            frozen_start(0, 1'b0, 0, 0, read_cycle);
            if (read_cycle < 0) begin
                fail("no pointer load seen in the link start without a stop, so the stops are left out");
                return;
            end
            load_cycle = read_cycle - FROZEN_LOAD_TO_READ;
            $display("link start 0: pointer load taken at cycle %0d after the last clear", load_cycle);

            failed = "";
            for (int offset = FROZEN_FIRST_STOP; offset <= FROZEN_LAST_STOP; offset++) begin
                failures_before = failures;
                frozen_start(offset - FROZEN_FIRST_STOP + 1, 1'b1, load_cycle + offset, load_cycle, read_cycle);
                if (failures != failures_before) begin
                    failed = $sformatf("%s %0d", failed, offset);
                end
            end
            if (failed != "") begin
                $display("stops that failed, in cycles against the load:%s", failed);
            end
        endtask

        // ------------------------------------------------------------------------
        // Early dead lane relocking just after the pointer load
        // ------------------------------------------------------------------------

        localparam int     POPS_LANE         = 27;
        localparam int     POPS_STARTS       = 4;
        localparam longint POPS_CLEAR_BEATS  = 48;
        localparam int     POPS_CLEAR_SPAN   = 48;
        localparam int     POPS_WATCH        = 160;

        // Cycles by which the relock beat may reach the early lane's pins
        // ahead of the first flit. An entry reaches its writer about 9 cycles
        // after its pins, and the first flit leaves about 20 cycles after the
        // pointer load, so the first entry is written 9 to 39 cycles after
        // the load. The other lanes share one edge time and drain the
        // backlog of the load's pause together, which takes tens of cycles,
        // and none follows its arrivals until then.
        localparam real    POPS_RELOCK_FIRST = -10.0;
        localparam real    POPS_RELOCK_LAST  = 20.0;

        // Link start with lane 27 leading the other 35 lanes by lead_ns on
        // the wire. Lane 27 loses lock before link-up and relocks on
        // training, and the others are cleared clear_lead beats before its
        // relock beat reaches its pins. Its first entry then reaches its
        // writer after the pointer load, far beyond the pop window ahead of
        // r, while no lane can serve as reference.
        task pops_start(int start, real lead_ns, int lead_offset, longint clear_lead);
            logic [LANES-1:0] early;
            longint           switch_beat;
            longint           training_beat;
            longint           relock_beat;
            real              measured_ns;
            real              spread_ns;
            real              clear_ns;
            real              first_ns;
            real              relock_cycles;

            early = lane_mask(POPS_LANE);

            // Resets held while the lanes move
            drive_core_reset(1'b0);
            drive_lane_resets('0);
            for (int n = 0; n < LANES; n++) begin
                mode_before[n] = 1'b0;
                mode_after[n] = 1'b0;
                mode_switch[n] = 0;
                lane_half_ns[n] = LANE_PERIOD_NS / 2.0;
                lane_offset[n] = (n == POPS_LANE) ? lead_offset : 0;
            end
            lane_quiet[POPS_LANE] = 1'b0;
            map_changing('1);
            active_map = '0;
            #(5.0);
            place_lanes(POPS_LANE, lead_ns + real'(lead_offset) * LANE_PERIOD_NS / 16.0, LANE_PERIOD_NS);
            #(5.0);
            wire_lead(POPS_LANE, LANE_PERIOD_NS, measured_ns, spread_ns);
            if (measured_ns > lead_ns + 1.0e-6 || measured_ns < lead_ns - 1.0e-3 || spread_ns > 1.0e-4) begin
                fail($sformatf("link start %0d: lane %0d leads by %0.4f ns, the others spread over %0.4f ns",
                               start, POPS_LANE, measured_ns, spread_ns));
            end

            #(40.0 + real'($urandom_range(0, 999)) * 0.001);
            drive_lane_resets('1);
            #(3.0 + real'($urandom_range(0, 99)) * 0.0941);
            drive_core_reset(1'b1);

            wait_core_ready();
            cleared_since_reset = '0;
            grant(64);
            beats(160);
            wait_lanes_up('1);
            write_partitions(PART_THRESHOLD, 32'd255);

            // Lock lost before link-up. A quiet lane matches only its
            // markers, so it relocks on the first two of its training.
            switch_lanes(early, 1'b1);
            wait_lanes_lost(early);
            lane_quiet[POPS_LANE] = 1'b1;

            // Data on the others, and training on lane 27 from the next 64-beat boundary
            switch_beat = next_boundary(tx_front + 4, 64);
            for (int n = 0; n < LANES; n++) begin
                if (n != POPS_LANE) begin
                    schedule_mode(n, 1'b1, switch_beat);
                end
            end
            training_beat = switch_beat + 64;
            schedule_mode(POPS_LANE, 1'b0, training_beat);
            relock_beat = training_beat + 64;
            while (lane_beat[POPS_LANE] < relock_beat - clear_lead) begin
                if (lane_beat[POPS_LANE] >= training_beat + 31) begin
                    lane_quiet[POPS_LANE] = 1'b0;
                end
                cycles(1);
            end

            // Clear of the others
            map_changing(early);
            link_bound = -1;
            link_watch = 1'b1;
            link_lanes = ~early & 36'h0_FFFF_FFFF;
            flit_records.delete();
            flit_records_on = 1'b1;
            clear_lanes(~early);
            clear_ns = request_end_ns;
            while (lane_beat[POPS_LANE] <= relock_beat || flit_records.size() == 0) begin
                if (lane_beat[POPS_LANE] >= training_beat + 31) begin
                    lane_quiet[POPS_LANE] = 1'b0;
                end
                cycles(1);
            end
            flit_records_on = 1'b0;
            first_ns = flit_records[0].output_ns[0];
            relock_cycles = (first_ns - arrival_ns(POPS_LANE, relock_beat)) / core_period_ns;
            if (relock_cycles > POPS_RELOCK_LAST || relock_cycles < POPS_RELOCK_FIRST) begin
                fail($sformatf("link start %0d: relock beat %0d at lane %0d's pins %0.0f cycles before the first flit, outside %0.0f to %0.0f, so its first entry misses the time after the load without a reference",
                               start, relock_beat, POPS_LANE, relock_cycles, POPS_RELOCK_FIRST, POPS_RELOCK_LAST));
            end
            settle_map(early);
            check_first_flit();
            write_ok(REG_CONTROL, 32'd1);
            $display("link start %0d: lane %0d leads by %0.3f ns on the wire, bit offsets %0d and 0; first flit out %0.0f cycles after the clear, relock beat %0d at lane %0d's pins %0.0f cycles before it",
                     start, POPS_LANE, measured_ns, lead_offset, (first_ns - clear_ns) / core_period_ns, relock_beat,
                     POPS_LANE, relock_cycles);
        endtask

        // Lane 27 stays dead ahead of the reader, then returns to data and
        // is cleared 48 to 96 beats after the switch reached it. A lane that
        // lay ahead must neither pause reading nor be marked.
        task pops_rejoin(int start);
            logic [LANES-1:0] early;
            logic [LANES-1:0] dead;
            logic [31:0]      value;
            logic [31:0]      relocks;
            logic [31:0]      status;
            logic [31:0]      corrected_before;
            logic [31:0]      corrected_after;
            longint           data_beat;
            longint           clear_beat;
            real              clear_ns;
            real              pause;
            int               phase;
            int               first;
            int               clear_first;
            int               seen;
            int               watched;
            int               failures_before;

            failures_before = failures;
            early = lane_mask(POPS_LANE);
            first = events.size();

            // Dead ahead of the reader, locked since its relock
            measure(256, 1'b0);
            read_ok(lane_address(POPS_LANE, LANE_STATUS), value);
            read_ok(lane_address(POPS_LANE, LANE_ALIGN_ERR), relocks);
            if (value[3:0] != 4'b1101 || relocks != 32'd1) begin
                fail($sformatf("link start %0d: lane %0d status %h and ALIGN_ERR %0d while dead after its relock, expected locked and one relock",
                               start, POPS_LANE, value, relocks));
            end

            // Back to data and cleared
            read_ok(REG_SYMBOLS_CORRECTED, corrected_before);
            switch_lanes(early, 1'b1);
            data_beat = mode_switch[POPS_LANE];
            clear_beat = data_beat + POPS_CLEAR_BEATS + longint'($urandom_range(0, POPS_CLEAR_SPAN));
            while (lane_beat[POPS_LANE] < clear_beat) begin
                cycles(1);
            end
            map_changing('0);
            poison_allowed = 1'b0;
            flit_records.delete();
            flit_records_on = 1'b1;
            clear_first = events.size();
            clear_lanes(early);
            clear_ns = request_end_ns + core_period_ns;

            // No mark from the clear on
            seen = clear_first;
            for (int c = 0; c < POPS_WATCH; c++) begin
                cycles(1);
                while (seen < events.size()) begin
                    if (events[seen].code == 4'd1) begin
                        fail($sformatf("link start %0d: lane %0d marked dead, cause %0d, %0.0f cycles after the clear of lane %0d, which lay ahead of the reader",
                                       start, events[seen].lane, events[seen].cause,
                                       ($realtime - clear_ns) / core_period_ns, POPS_LANE));
                    end
                    seen++;
                end
            end
            watched = seen;
            wait_events(4'd2, clear_first, 1);
            check_lane_events(4'd2, clear_first, early);
            read_pair(REG_DEAD_LO, dead);
            if (dead != '0) begin
                fail($sformatf("link start %0d: DEAD %h after the clear of lane %0d, expected 0", start, dead,
                               POPS_LANE));
            end

            // Every flit against the data sent, with no pause
            settle_map('0);
            measure(256, 1'b0);
            flit_records_on = 1'b0;
            find_pause(phase, pause);
            if (pause >= BEHIND_PAUSE) begin
                fail($sformatf("link start %0d: pause of %0.0f cycles before flit beat %0d at the clear of lane %0d, which lay ahead of the reader",
                               start, pause, phase, POPS_LANE));
            end

            // Events since link-up: the clear and its map only
            for (int i = first; i < events.size(); i++) begin
                if (events[i].code == 4'd1 && (i < clear_first || i >= watched)) begin
                    fail($sformatf("link start %0d: lane %0d marked dead, cause %0d, with lane %0d rejoining",
                                   start, events[i].lane, events[i].cause, POPS_LANE));
                end
            end
            if (count_events(4'd3, -1, first) != 1 || count_events(4'd3, 0, clear_first) != 1) begin
                fail($sformatf("link start %0d: %0d new-map events, %0d of them for an empty map after the clear",
                               start, count_events(4'd3, -1, first), count_events(4'd3, 0, clear_first)));
            end
            read_status(status);
            if (status[5]) begin
                fail($sformatf("link start %0d: events lost", start));
            end

            // No symbol error is sent, so a corrected one is a misread entry
            read_ok(REG_SYMBOLS_CORRECTED, corrected_after);
            if (corrected_after != corrected_before) begin
                fail($sformatf("link start %0d: SYMBOLS_CORRECTED %0d to %0d across the clear of lane %0d", start,
                               corrected_before, corrected_after, POPS_LANE));
            end
            read_ok(lane_address(POPS_LANE, LANE_ALIGN_ERR), value);
            if (value != 32'd1) begin
                fail($sformatf("link start %0d: lane %0d ALIGN_ERR %0d after its clear, expected 1", start, POPS_LANE,
                               value));
            end

            $display("link start %0d: clear of lane %0d ahead of the reader %0d beats after its switch, pause of %0.0f cycles before flit beat %0d, %0d checks failed",
                     start, POPS_LANE, clear_beat - data_beat, pause, phase, failures - failures_before);
        endtask

        // Lane 27 leads by 29.5 ns, by the whole skew with its bit offset
        // adding 15/16 of a beat at the aligner, and by 27 and 25 ns. Each
        // relock lands at a different distance after the pointer load.
        task run_dead_lane_pops();
            real    leads [POPS_STARTS];
            int     offsets [POPS_STARTS];
            longint clear_leads [POPS_STARTS];

            leads       = '{29.5, 29.99, 27.0, 25.0};
            offsets     = '{0, 15, 0, 0};
            clear_leads = '{56, 52, 60, 64};

            setup_lanes(0);
            for (int start = 0; start < POPS_STARTS; start++) begin
                pops_start(start, leads[start], offsets[start], clear_leads[start]);
                pops_rejoin(start);
                check_counters();
            end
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
                "late_lanes":      run_late_lanes();
                "core_pause":      run_core_pause();
                "first_poisoned":  run_first_poisoned();
                "late_clear":      run_late_clear();
                "lead_lane":       run_lead_lane();
                "lane_sides":      run_lane_sides();
                "relock_rejoin":   run_relock_rejoin();
                "behind_clear":    run_behind_clear();
                "dead_late_end":   run_end_lane(1'b1);
                "dead_early_end":  run_end_lane(1'b0);
                "relock_after_pause": run_relock_after_pause();
                "relock_after_stop": run_relock_after_stop();
                "symbol_faults":   run_symbol_faults(0, LANES - 1);
                "relock_sides":    run_relock_sides();
                "relock_at_load":  run_relock_at_load();
                "reference_stop":  run_reference_stop();
                "stop_at_load":    run_stop_at_load();
                "dead_lane_pops":  run_dead_lane_pops();
                default:           fail($sformatf("unknown run %s", test_name));
            endcase
            finish_run();
        endtask

    endclass

endpackage
