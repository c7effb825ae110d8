// ============================================================================
// reset_sim_top_tb.sv : top outputs after reset from all-X
// ============================================================================

`timescale 1ns / 1fs

module reset_sim_top_tb;

    localparam int  LANES          = 36;
    localparam real CORE_HALF_NS   = 0.4705;
    localparam real CORE_RESET_NS  = 40.0;
    localparam real LANE_RESET_NS  = 20.0;
    localparam int  CHECK_CYCLES   = 1200;
    localparam int  REPORT_LIMIT   = 20;
    localparam int  REQUEST_CYCLES = 300;

    localparam logic [3:0] OP_READ  = 4'h1;
    localparam logic [3:0] OP_WRITE = 4'h2;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         core_clk;
    logic         core_rst_n;
    logic [35:0]  rx_rst_n;
    wire  [35:0]  rxclk;
    wire  [15:0]  rx_data [LANES];
    logic         credit_return;
    logic         cfg_in_valid;
    logic [31:0]  cfg_in_data;
    logic         cfg_out_ready;

    wire          beat_valid;
    wire  [511:0] beat_data;
    wire  [15:0]  beat_side;
    wire          cfg_in_ready;
    wire          cfg_out_valid;
    wire  [31:0]  cfg_out_data;
    wire          scan_out;

    fecrx dut (
        .rxclk_0       (rxclk[0]),
        .rxclk_1       (rxclk[1]),
        .rxclk_2       (rxclk[2]),
        .rxclk_3       (rxclk[3]),
        .rxclk_4       (rxclk[4]),
        .rxclk_5       (rxclk[5]),
        .rxclk_6       (rxclk[6]),
        .rxclk_7       (rxclk[7]),
        .rxclk_8       (rxclk[8]),
        .rxclk_9       (rxclk[9]),
        .rxclk_10      (rxclk[10]),
        .rxclk_11      (rxclk[11]),
        .rxclk_12      (rxclk[12]),
        .rxclk_13      (rxclk[13]),
        .rxclk_14      (rxclk[14]),
        .rxclk_15      (rxclk[15]),
        .rxclk_16      (rxclk[16]),
        .rxclk_17      (rxclk[17]),
        .rxclk_18      (rxclk[18]),
        .rxclk_19      (rxclk[19]),
        .rxclk_20      (rxclk[20]),
        .rxclk_21      (rxclk[21]),
        .rxclk_22      (rxclk[22]),
        .rxclk_23      (rxclk[23]),
        .rxclk_24      (rxclk[24]),
        .rxclk_25      (rxclk[25]),
        .rxclk_26      (rxclk[26]),
        .rxclk_27      (rxclk[27]),
        .rxclk_28      (rxclk[28]),
        .rxclk_29      (rxclk[29]),
        .rxclk_30      (rxclk[30]),
        .rxclk_31      (rxclk[31]),
        .rxclk_32      (rxclk[32]),
        .rxclk_33      (rxclk[33]),
        .rxclk_34      (rxclk[34]),
        .rxclk_35      (rxclk[35]),
        .rx_rst_n_0    (rx_rst_n[0]),
        .rx_rst_n_1    (rx_rst_n[1]),
        .rx_rst_n_2    (rx_rst_n[2]),
        .rx_rst_n_3    (rx_rst_n[3]),
        .rx_rst_n_4    (rx_rst_n[4]),
        .rx_rst_n_5    (rx_rst_n[5]),
        .rx_rst_n_6    (rx_rst_n[6]),
        .rx_rst_n_7    (rx_rst_n[7]),
        .rx_rst_n_8    (rx_rst_n[8]),
        .rx_rst_n_9    (rx_rst_n[9]),
        .rx_rst_n_10   (rx_rst_n[10]),
        .rx_rst_n_11   (rx_rst_n[11]),
        .rx_rst_n_12   (rx_rst_n[12]),
        .rx_rst_n_13   (rx_rst_n[13]),
        .rx_rst_n_14   (rx_rst_n[14]),
        .rx_rst_n_15   (rx_rst_n[15]),
        .rx_rst_n_16   (rx_rst_n[16]),
        .rx_rst_n_17   (rx_rst_n[17]),
        .rx_rst_n_18   (rx_rst_n[18]),
        .rx_rst_n_19   (rx_rst_n[19]),
        .rx_rst_n_20   (rx_rst_n[20]),
        .rx_rst_n_21   (rx_rst_n[21]),
        .rx_rst_n_22   (rx_rst_n[22]),
        .rx_rst_n_23   (rx_rst_n[23]),
        .rx_rst_n_24   (rx_rst_n[24]),
        .rx_rst_n_25   (rx_rst_n[25]),
        .rx_rst_n_26   (rx_rst_n[26]),
        .rx_rst_n_27   (rx_rst_n[27]),
        .rx_rst_n_28   (rx_rst_n[28]),
        .rx_rst_n_29   (rx_rst_n[29]),
        .rx_rst_n_30   (rx_rst_n[30]),
        .rx_rst_n_31   (rx_rst_n[31]),
        .rx_rst_n_32   (rx_rst_n[32]),
        .rx_rst_n_33   (rx_rst_n[33]),
        .rx_rst_n_34   (rx_rst_n[34]),
        .rx_rst_n_35   (rx_rst_n[35]),
        .rx_data_0     (rx_data[0]),
        .rx_data_1     (rx_data[1]),
        .rx_data_2     (rx_data[2]),
        .rx_data_3     (rx_data[3]),
        .rx_data_4     (rx_data[4]),
        .rx_data_5     (rx_data[5]),
        .rx_data_6     (rx_data[6]),
        .rx_data_7     (rx_data[7]),
        .rx_data_8     (rx_data[8]),
        .rx_data_9     (rx_data[9]),
        .rx_data_10    (rx_data[10]),
        .rx_data_11    (rx_data[11]),
        .rx_data_12    (rx_data[12]),
        .rx_data_13    (rx_data[13]),
        .rx_data_14    (rx_data[14]),
        .rx_data_15    (rx_data[15]),
        .rx_data_16    (rx_data[16]),
        .rx_data_17    (rx_data[17]),
        .rx_data_18    (rx_data[18]),
        .rx_data_19    (rx_data[19]),
        .rx_data_20    (rx_data[20]),
        .rx_data_21    (rx_data[21]),
        .rx_data_22    (rx_data[22]),
        .rx_data_23    (rx_data[23]),
        .rx_data_24    (rx_data[24]),
        .rx_data_25    (rx_data[25]),
        .rx_data_26    (rx_data[26]),
        .rx_data_27    (rx_data[27]),
        .rx_data_28    (rx_data[28]),
        .rx_data_29    (rx_data[29]),
        .rx_data_30    (rx_data[30]),
        .rx_data_31    (rx_data[31]),
        .rx_data_32    (rx_data[32]),
        .rx_data_33    (rx_data[33]),
        .rx_data_34    (rx_data[34]),
        .rx_data_35    (rx_data[35]),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_side     (beat_side),
        .credit_return (credit_return),
        .cfg_in_valid  (cfg_in_valid),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_in_data   (cfg_in_data),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (cfg_out_ready),
        .cfg_out_data  (cfg_out_data),
        .tck           (1'b0),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (1'b0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks and lanes
    // ------------------------------------------------------------------------

    initial begin
        core_clk = 1'b0;
        forever #(CORE_HALF_NS) core_clk = ~core_clk;
    end

    for (genvar n = 0; n < LANES; n++) begin : g_lane
        reset_sim_lane #(
            .LANE (n)
        ) u_lane (
            .clk  (rxclk[n]),
            .data (rx_data[n])
        );
    end

    // ------------------------------------------------------------------------
    // Resets at their minimum lengths
    // ------------------------------------------------------------------------

    initial begin
        $timeformat(-9, 3, " ns", 0);
        core_rst_n = 1'b0;
        rx_rst_n = '0;
        #(LANE_RESET_NS);
        rx_rst_n = '1;
        #(CORE_RESET_NS - LANE_RESET_NS);
        core_rst_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Release of every synchronizer
    // ------------------------------------------------------------------------

    // The window opens once the core reset synchronizer and each lane's
    // write-side synchronizer have released, with one more edge for the
    // registered outputs.
    bit  released = 1'b0;
    real check_start_ns;
    int  core_edges = 0;
    int  lane_edges [LANES];

    always @(posedge core_clk) begin
        if (core_rst_n === 1'b1) begin
            core_edges++;
        end
    end

    for (genvar n = 0; n < LANES; n++) begin : g_release
        always @(posedge rxclk[n]) begin
            if (core_rst_n === 1'b1 && rx_rst_n[n] === 1'b1) begin
                lane_edges[n]++;
            end
        end
    end

    function automatic bit all_released();
        for (int n = 0; n < LANES; n++) begin
            if (lane_edges[n] < 3) begin
                return 1'b0;
            end
        end
        return core_edges >= 3;
    endfunction

    initial begin
        do begin
            @(negedge core_clk);
        end while (!all_released());
        check_start_ns = $realtime;
        released = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Configuration words out
    // ------------------------------------------------------------------------

    // cfg_out is always ready, and a word is counted at the sample before
    // the edge that takes it.
    int          words_out = 0;
    int          responses = 0;
    int          events = 0;
    bit          expect_data = 1'b0;
    bit          last_error = 1'b0;
    logic [31:0] last_read_data = 32'h0000_0000;

    always @(negedge core_clk) begin
        if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) begin
            words_out++;
            if ($isunknown(cfg_out_data)) begin
                expect_data = 1'b0;
            end else if (expect_data) begin
                expect_data = 1'b0;
                last_read_data = cfg_out_data;
                responses++;
            end else begin
                case (cfg_out_data[31:28])
                    4'h9: begin
                        expect_data = 1'b1;
                        last_error = cfg_out_data[16];
                    end
                    4'hA: begin
                        last_error = cfg_out_data[16];
                        responses++;
                    end
                    4'hE: begin
                        events++;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration requests
    // ------------------------------------------------------------------------

    int         requests = 0;
    int         timeouts = 0;
    logic [5:0] tag = 6'd0;

    // Called just after a rising edge; valid is held until ready
    task automatic send_word(logic [31:0] word);
        int waited;
        cfg_in_valid = 1'b1;
        cfg_in_data = word;
        waited = 0;
        do begin
            @(negedge core_clk);
            waited++;
        end while (cfg_in_ready !== 1'b1 && waited < REQUEST_CYCLES);
        if (cfg_in_ready !== 1'b1) begin
            timeouts++;
        end
        @(posedge core_clk);
        #0.1;
        cfg_in_valid = 1'b0;
        cfg_in_data = 32'h0000_0000;
    endtask

    task automatic request(logic [3:0] opcode, logic [15:0] address, logic [31:0] data,
                           output bit error, output logic [31:0] read_data);
        int answered;
        int waited;
        answered = responses;
        tag++;
        requests++;
        send_word({opcode, tag, 6'd0, address});
        if (opcode == OP_WRITE) begin
            send_word(data);
        end
        waited = 0;
        while (responses == answered && waited < REQUEST_CYCLES) begin
            @(posedge core_clk);
            waited++;
        end
        #0.1;
        if (responses == answered) begin
            timeouts++;
        end
        error = last_error;
        read_data = last_read_data;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) @(posedge core_clk);
        #0.1;
    endtask

    // ------------------------------------------------------------------------
    // Short burst after reset
    // ------------------------------------------------------------------------

    // The first request waits at cfg_in from the edge after the core reset
    // is released, so it is taken in the first cycle that cfg_in_ready
    // allows. Lanes are cleared once they are up, which brings the link up,
    // and 32 credits let that many flits out.
    bit          link_up = 1'b0;
    logic [31:0] block_id = 32'h0000_0000;

    initial begin
        bit          error;
        bit          error_high;
        logic [31:0] value;

        credit_return = 1'b0;
        cfg_in_valid = 1'b0;
        cfg_in_data = 32'h0000_0000;
        cfg_out_ready = 1'b1;

        wait (core_rst_n === 1'b1);
        @(posedge core_clk);
        #0.1;
        request(OP_READ, 16'h0000, 32'd0, error, block_id);
        request(OP_WRITE, 16'h0001, 32'd1, error, value);
        request(OP_READ, 16'h1000, 32'd0, error, value);

        for (int attempt = 0; attempt < 12; attempt++) begin
            request(OP_WRITE, 16'h0009, 32'hFFFF_FFFF, error, value);
            request(OP_WRITE, 16'h000A, 32'h0000_000F, error_high, value);
            if (!error && !error_high) begin
                break;
            end
            idle(40);
        end

        credit_return = 1'b1;
        idle(32);
        credit_return = 1'b0;

        forever begin
            request(OP_READ, 16'h0002, 32'd0, error, value);
            if (!error && value[0] === 1'b1) begin
                link_up = 1'b1;
            end
            idle(60);
        end
    end

    // ------------------------------------------------------------------------
    // Unknowns at the outputs
    // ------------------------------------------------------------------------

    // The three gated outputs are checked from the first sample, because the
    // core reset synchronizer forces them to 0 from the assertion on. The
    // sideband is held to the same rule as beat_valid once the reset has
    // released, although the interface only defines it with a beat.
    int start_unknowns = 0;
    int unknowns = 0;
    int data_checks = 0;
    int beats = 0;

    // Each port is reported at its first unknown sample, and every
    // unknown sample is counted.
    int unknown_samples [string];

    function automatic void flag(string port, string value);
        unknowns++;
        if (!unknown_samples.exists(port)) begin
            unknown_samples[port] = 0;
            if (unknown_samples.num() <= REPORT_LIMIT) begin
                $display("UNKNOWN %s = %s from %t", port, value, $realtime);
            end
        end
        unknown_samples[port]++;
    endfunction

    function automatic void check_gated();
        if ($isunknown(beat_valid)) begin
            flag("beat_valid", $sformatf("%b", beat_valid));
        end
        if ($isunknown(cfg_in_ready)) begin
            flag("cfg_in_ready", $sformatf("%b", cfg_in_ready));
        end
        if ($isunknown(cfg_out_valid)) begin
            flag("cfg_out_valid", $sformatf("%b", cfg_out_valid));
        end
    endfunction

    initial begin
        string label;

        if (!$value$plusargs("label=%s", label)) begin
            label = "rtl";
        end

        // Unknown control outputs before the first clock edge
        #0.1;
        start_unknowns = $isunknown(beat_valid) + $isunknown(cfg_in_ready) + $isunknown(cfg_out_valid);

        @(negedge core_clk);
        while (!released) begin
            check_gated();
            @(negedge core_clk);
        end
        $display("fecrx %s: outputs checked from %t", label, $realtime);

        repeat (CHECK_CYCLES) begin
            check_gated();
            if ($isunknown(beat_side)) begin
                flag("beat_side", $sformatf("%h", beat_side));
            end
            if (beat_valid === 1'b1) begin
                beats++;
                data_checks++;
                if ($isunknown(beat_data)) begin
                    flag("beat_data", $sformatf("%h", beat_data));
                end
            end
            if (cfg_out_valid === 1'b1) begin
                data_checks++;
                if ($isunknown(cfg_out_data)) begin
                    flag("cfg_out_data", $sformatf("%h", cfg_out_data));
                end
            end
            @(negedge core_clk);
        end

        $display("fecrx %s: ID %h, %0d requests, %0d timed out, %0d words on cfg_out, %0d events, link %s",
                 label, block_id, requests, timeouts, words_out, events, link_up ? "up" : "down");
        $display("RESULT fecrx %s: beat_valid, cfg_in_ready and cfg_out_valid checked through reset and with beat_side for %0d core cycles from %.1f ns (%0d of 3 unknown at 0.1 ns), beat_data and cfg_out_data in %0d valid cycles, %0d beats, %0d unknown ports, %0d unknowns",
                 label, CHECK_CYCLES, check_start_ns, start_unknowns, data_checks, beats, unknown_samples.num(), unknowns);
        if (unknowns != 0) begin
            $error("fecrx %s: %0d unknowns at the outputs after reset", label, unknowns);
        end
        $finish;
    end

endmodule
