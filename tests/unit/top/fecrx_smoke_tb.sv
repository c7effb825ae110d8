// ============================================================================
// fecrx_smoke_tb.sv : aligned-lane link start and clean data through the top
// ============================================================================

`timescale 1ps / 10fs

module fecrx_smoke_tb #(
    parameter int SKEW_SPREAD = 0
);

    import fecrx_model_pkg::*;

    localparam real CORE_HALF   = 470.5;
    localparam real LANE_HALF   = 499.95;
    localparam int  LATENCY     = 12;
    localparam int  GOOD_BEATS  = 2000;

    // ------------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------------

    logic         core_clk = 1'b0;
    logic         lane_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         lane_rst_n = 1'b0;
    logic [575:0] rx_words = '0;

    logic         beat_valid;
    logic [511:0] beat_data;
    logic [15:0]  beat_side;
    logic         credit_return = 1'b0;
    logic         cfg_in_valid = 1'b0;
    logic         cfg_in_ready;
    logic [31:0]  cfg_in_data = '0;
    logic         cfg_out_valid;
    logic         cfg_out_ready = 1'b1;
    logic [31:0]  cfg_out_data;
    logic         scan_out;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(LANE_HALF) lane_clk = ~lane_clk;

    fecrx dut (
        .rxclk_0 (lane_clk), .rxclk_1 (lane_clk), .rxclk_2 (lane_clk), .rxclk_3 (lane_clk),
        .rxclk_4 (lane_clk), .rxclk_5 (lane_clk), .rxclk_6 (lane_clk), .rxclk_7 (lane_clk),
        .rxclk_8 (lane_clk), .rxclk_9 (lane_clk), .rxclk_10 (lane_clk), .rxclk_11 (lane_clk),
        .rxclk_12 (lane_clk), .rxclk_13 (lane_clk), .rxclk_14 (lane_clk), .rxclk_15 (lane_clk),
        .rxclk_16 (lane_clk), .rxclk_17 (lane_clk), .rxclk_18 (lane_clk), .rxclk_19 (lane_clk),
        .rxclk_20 (lane_clk), .rxclk_21 (lane_clk), .rxclk_22 (lane_clk), .rxclk_23 (lane_clk),
        .rxclk_24 (lane_clk), .rxclk_25 (lane_clk), .rxclk_26 (lane_clk), .rxclk_27 (lane_clk),
        .rxclk_28 (lane_clk), .rxclk_29 (lane_clk), .rxclk_30 (lane_clk), .rxclk_31 (lane_clk),
        .rxclk_32 (lane_clk), .rxclk_33 (lane_clk), .rxclk_34 (lane_clk), .rxclk_35 (lane_clk),
        .rx_rst_n_0 (lane_rst_n), .rx_rst_n_1 (lane_rst_n), .rx_rst_n_2 (lane_rst_n), .rx_rst_n_3 (lane_rst_n),
        .rx_rst_n_4 (lane_rst_n), .rx_rst_n_5 (lane_rst_n), .rx_rst_n_6 (lane_rst_n), .rx_rst_n_7 (lane_rst_n),
        .rx_rst_n_8 (lane_rst_n), .rx_rst_n_9 (lane_rst_n), .rx_rst_n_10 (lane_rst_n), .rx_rst_n_11 (lane_rst_n),
        .rx_rst_n_12 (lane_rst_n), .rx_rst_n_13 (lane_rst_n), .rx_rst_n_14 (lane_rst_n), .rx_rst_n_15 (lane_rst_n),
        .rx_rst_n_16 (lane_rst_n), .rx_rst_n_17 (lane_rst_n), .rx_rst_n_18 (lane_rst_n), .rx_rst_n_19 (lane_rst_n),
        .rx_rst_n_20 (lane_rst_n), .rx_rst_n_21 (lane_rst_n), .rx_rst_n_22 (lane_rst_n), .rx_rst_n_23 (lane_rst_n),
        .rx_rst_n_24 (lane_rst_n), .rx_rst_n_25 (lane_rst_n), .rx_rst_n_26 (lane_rst_n), .rx_rst_n_27 (lane_rst_n),
        .rx_rst_n_28 (lane_rst_n), .rx_rst_n_29 (lane_rst_n), .rx_rst_n_30 (lane_rst_n), .rx_rst_n_31 (lane_rst_n),
        .rx_rst_n_32 (lane_rst_n), .rx_rst_n_33 (lane_rst_n), .rx_rst_n_34 (lane_rst_n), .rx_rst_n_35 (lane_rst_n),
        .rx_data_0 (rx_words[15:0]), .rx_data_1 (rx_words[31:16]), .rx_data_2 (rx_words[47:32]),
        .rx_data_3 (rx_words[63:48]), .rx_data_4 (rx_words[79:64]), .rx_data_5 (rx_words[95:80]),
        .rx_data_6 (rx_words[111:96]), .rx_data_7 (rx_words[127:112]), .rx_data_8 (rx_words[143:128]),
        .rx_data_9 (rx_words[159:144]), .rx_data_10 (rx_words[175:160]), .rx_data_11 (rx_words[191:176]),
        .rx_data_12 (rx_words[207:192]), .rx_data_13 (rx_words[223:208]), .rx_data_14 (rx_words[239:224]),
        .rx_data_15 (rx_words[255:240]), .rx_data_16 (rx_words[271:256]), .rx_data_17 (rx_words[287:272]),
        .rx_data_18 (rx_words[303:288]), .rx_data_19 (rx_words[319:304]), .rx_data_20 (rx_words[335:320]),
        .rx_data_21 (rx_words[351:336]), .rx_data_22 (rx_words[367:352]), .rx_data_23 (rx_words[383:368]),
        .rx_data_24 (rx_words[399:384]), .rx_data_25 (rx_words[415:400]), .rx_data_26 (rx_words[431:416]),
        .rx_data_27 (rx_words[447:432]), .rx_data_28 (rx_words[463:448]), .rx_data_29 (rx_words[479:464]),
        .rx_data_30 (rx_words[495:480]), .rx_data_31 (rx_words[511:496]), .rx_data_32 (rx_words[527:512]),
        .rx_data_33 (rx_words[543:528]), .rx_data_34 (rx_words[559:544]), .rx_data_35 (rx_words[575:560]),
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
    // Transmitter, all lanes aligned
    // ------------------------------------------------------------------------

    longint      beat_count = 0;
    bit          data_mode  = 1'b0;
    bit          data_next  = 1'b0;
    logic [35:0] garbled    = '0;

    initial begin
        build_tables();
    end

    // Payload depends on the beat index modulo 1024 only, which the
    // output side recovers from the flit sequence number
    function automatic beat_data_t payload(longint beat);
        beat_data_t  data;
        logic [9:0]  position;
        position = 10'(beat);
        for (int n = 0; n < DATA_LANES; n++) begin
            data[n] = 16'(position * 16'd37 + n * 16'd1237 + 16'h5A3C) ^ {position, 6'(n)};
        end
        if (position[1:0] == 2'd0) begin
            data[0][7:0] = position[9:2];
        end
        return data;
    endfunction

    // Lane n is delayed by a whole number of beats, spread over 0 to
    // SKEW_SPREAD so that the earliest and latest lanes are that far apart
    logic [15:0] sent [0:35][0:63];
    int          skew [0:35];

    initial begin
        for (int n = 0; n < LANES; n++) begin
            skew[n] = SKEW_SPREAD == 0 ? 0 : (n * 7 + 3) % (SKEW_SPREAD + 1);
        end
    end

    always @(posedge lane_clk) begin
        beat_words_t words;
        logic [15:0] word;
        if ((beat_count & 63) == 0) begin
            data_mode <= data_next;
        end
        words = encode_beat(payload(beat_count));
        for (int n = 0; n < LANES; n++) begin
            word = wire_word(n, beat_count, (beat_count & 63) == 0 ? data_next : data_mode, words[n])
                   ^ (garbled[n] ? 16'(beat_count * 16'h9E37 + 16'h1234) : 16'h0000);
            sent[n][beat_count & 63] = word;
            rx_words[n*16 +: 16] <= sent[n][(beat_count - skew[n]) & 63];
        end
        beat_count <= beat_count + 1;
    end

    // ------------------------------------------------------------------------
    // Configuration packets
    // ------------------------------------------------------------------------

    logic [5:0] tag = 6'd0;

    // Every task starts and ends 1 ps after a rising edge, so values read
    // there belong to the cycle that the next edge completes
    task automatic step(input int cycles);
        repeat (cycles) @(posedge core_clk);
        #1;
    endtask

    task automatic cfg_send(input logic [31:0] word);
        bit accepted;
        cfg_in_valid = 1'b1;
        cfg_in_data  = word;
        do begin
            accepted = cfg_in_ready;
            step(1);
        end while (!accepted);
        cfg_in_valid = 1'b0;
    endtask

    task automatic cfg_receive(output logic [31:0] word);
        bit taken;
        do begin
            taken = cfg_out_valid && cfg_out_data[31:28] != 4'hE;
            word  = cfg_out_data;
            step(1);
        end while (!taken);
    endtask

    task automatic cfg_write(input logic [15:0] address, input logic [31:0] value, output bit error);
        logic [31:0] response;
        tag = tag + 6'd1;
        cfg_send({4'h2, tag, 6'd0, address});
        cfg_send(value);
        cfg_receive(response);
        if (response[31:28] != 4'hA || response[27:22] != tag || response[15:0] != address) begin
            $error("write ack %h for address %h", response, address);
        end
        error = response[16];
    endtask

    task automatic cfg_read(input logic [15:0] address, output logic [31:0] value, output bit error);
        logic [31:0] response;
        tag = tag + 6'd1;
        cfg_send({4'h1, tag, 6'd0, address});
        cfg_receive(response);
        if (response[31:28] != 4'h9 || response[27:22] != tag || response[15:0] != address) begin
            $error("read response %h for address %h", response, address);
        end
        error = response[16];
        cfg_receive(value);
    endtask

    // ------------------------------------------------------------------------
    // Beat checker with latency from the read edge
    // ------------------------------------------------------------------------

    longint core_cycle = 0;
    logic [5:0] read_at [longint];
    int good_beats = 0;
    int bad_beats  = 0;
    int late_beats = 0;
    int flagged    = 0;
    longint first_beat_cycle = 0;
    longint last_beat_cycle  = 0;

    always @(negedge core_clk) begin
        core_cycle <= core_cycle + 1;
        if (dut.u_read_control.read_enable) begin
            read_at[core_cycle + 1] = dut.u_read_control.read_pointer;
        end
        if (beat_valid) begin
            longint     position;
            beat_data_t expected;
            position = longint'({beat_side[15:8], beat_side[1:0]});
            expected = payload(position);
            if (!read_at.exists(core_cycle - LATENCY) || read_at[core_cycle - LATENCY] != 6'(position)) begin
                late_beats++;
            end
            if (beat_side[5:4] != 2'b00) begin
                flagged++;
            end
            if (beat_data == expected) begin
                if (good_beats == 0) begin
                    first_beat_cycle = core_cycle;
                end
                last_beat_cycle = core_cycle;
                good_beats++;
            end else begin
                bad_beats++;
                if (bad_beats < 5) begin
                    $display("beat %0d: data mismatch", position);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        #(400_000_000);
        $error("SMOKE FAIL: time-out");
        $finish;
    end

    initial begin
        logic [31:0] value;
        bit          error;
        int          lanes_up;
        logic [31:0] dead_lanes;
        real         rate;

        step(60);
        lane_rst_n = 1'b1;
        core_rst_n = 1'b1;
        step(5);

        cfg_read(16'h0000, value, error);
        if (value != 32'h4643_5258 || error) begin
            $error("ID read %h error %0d", value, error);
        end
        $display("ID read at %0t", $time);
        $fflush;

        cfg_read(16'h0002, value, error);
        if (value != 32'h0000_0010) begin
            $error("STATUS after reset %h", value);
        end

        // Error answers: unmapped read, write to a read-only register, bad opcode
        cfg_read(16'h0020, value, error);
        if (!error || value != 32'd0) begin
            $error("unmapped read gave %h error %0d", value, error);
        end
        cfg_write(16'h0000, 32'd0, error);
        if (!error) begin
            $error("write to ID was not refused");
        end
        tag = tag + 6'd1;
        cfg_send({4'h5, tag, 6'd0, 16'h0001});
        cfg_receive(value);
        if (value != {4'hA, tag, 5'd0, 1'b1, 16'h0001}) begin
            $error("invalid opcode answered %h", value);
        end

        // Training until every lane reports up
        lanes_up = 0;
        for (int attempt = 0; attempt < 40 && lanes_up < LANES; attempt++) begin
            step(50);
            lanes_up = 0;
            for (int n = 0; n < LANES; n++) begin
                cfg_read(16'h1000 + 16'((n / 9) * 256 + (n % 9) * 16), value, error);
                lanes_up += value[0];
            end
        end
        $display("%0d lanes up after training at %0t", lanes_up, $time);
        $fflush;

        // Data from the next 64-beat boundary, then clear every lane
        data_next = 1'b1;
        wait (data_mode);
        step(60);
        credit_return = 1'b1;
        cfg_write(16'h0009, 32'hFFFF_FFFF, error);
        if (error) begin
            $error("CLEAR_LO refused");
        end
        cfg_write(16'h000A, 32'h0000_000F, error);
        if (error) begin
            $error("CLEAR_HI refused");
        end

        for (int cycle = 0; cycle < 9000 && good_beats < GOOD_BEATS; cycle++) begin
            step(1);
        end
        step(20);

        cfg_read(16'h0002, value, error);
        $display("STATUS %h", value);
        if (value[10:0] != 11'h001) begin
            $error("STATUS %h, expected link up with no erasures", value);
        end
        cfg_read(16'h0003, value, error);
        dead_lanes = value;
        cfg_read(16'h0004, value, error);
        dead_lanes = dead_lanes | value;
        if (dead_lanes != 0) begin
            $error("lanes marked dead during clean traffic: DEAD_LO/HI %h", dead_lanes);
        end
        // Lanes deliver one beat per 999.9 ps against a 941 ps core cycle
        rate = real'(good_beats - 1) / real'(last_beat_cycle - first_beat_cycle);
        $display("throughput %0.4f beats per core cycle", rate);

        // Erase data lane 5 and parity lane 33, then garble both on the wire.
        // The decoder handles them as unknown symbols until the map takes
        // effect, so every beat stays correct.
        cfg_write(16'h0007, 32'h0000_0020, error);
        cfg_write(16'h0008, 32'h0000_0002, error);
        step(200);
        garbled[5]  = 1'b1;
        garbled[33] = 1'b1;
        good_beats  = 0;
        for (int cycle = 0; cycle < 4000 && good_beats < GOOD_BEATS / 2; cycle++) begin
            step(1);
        end
        step(20);
        cfg_read(16'h0002, value, error);
        $display("STATUS with two erasures %h", value);
        if (value[10:8] != 3'd2 || value[4] || value[0] != 1'b1) begin
            $error("STATUS %h, expected two erased lanes and no poisoning", value);
        end
        cfg_read(16'h0005, value, error);
        if (value != 32'h0000_0020) begin
            $error("ACTIVE_LO %h", value);
        end
        cfg_read(16'h0006, value, error);
        if (value != 32'h0000_0002) begin
            $error("ACTIVE_HI %h", value);
        end

        cfg_read(16'h000C, value, error);
        $display("FLITS_SENT %0d", value);
        cfg_read(16'h000E, value, error);
        $display("FLITS_POISONED %0d", value);
        cfg_read(16'h000F, value, error);
        $display("SEQ_ERRORS %0d", value);
        $display("beats: %0d good after the erasures, %0d bad, %0d off latency, %0d flagged", good_beats, bad_beats, late_beats, flagged);

        if (good_beats >= GOOD_BEATS / 2 && bad_beats == 0 && late_beats == 0 && flagged == 0 && rate > 0.935) begin
            $display("SMOKE PASS");
        end else begin
            $error("SMOKE FAIL");
        end
        $finish;
    end

endmodule
