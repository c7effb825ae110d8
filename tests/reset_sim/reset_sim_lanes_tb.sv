// ============================================================================
// reset_sim_lanes_tb.sv : partition outputs after reset from all-X
// ============================================================================

`timescale 1ns / 1fs

module reset_sim_lanes_tb;

    localparam int  LANES         = 9;
    localparam real CORE_HALF_NS  = 0.4705;
    localparam real CORE_RESET_NS = 40.0;
    localparam real LANE_RESET_NS = 20.0;
    localparam int  CHECK_CYCLES  = 600;
    localparam int  REPORT_LIMIT  = 20;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        core_clk;
    logic        core_rst_n;
    logic        rx_rst_n    [LANES];
    logic        rxclk       [LANES];
    logic [15:0] rx_data     [LANES];
    logic        col_ready   [LANES];
    logic        lane_dead   [LANES];
    logic        lane_symerr [LANES];
    logic        reg_valid;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;

    wire  [15:0] col_data    [LANES];
    wire  [5:0]  col_index   [LANES];
    wire         col_valid   [LANES];
    wire         lane_up     [LANES];
    wire         lane_fault  [LANES];
    wire  [31:0] reg_rdata;
    wire         reg_ack;
    wire         scan_out;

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
    // Clocks and lanes
    // ------------------------------------------------------------------------

    initial begin
        core_clk = 1'b0;
        forever #(CORE_HALF_NS) core_clk = ~core_clk;
    end

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        reset_sim_lane #(
            .LANE (k)
        ) u_lane (
            .clk  (rxclk[k]),
            .data (rx_data[k])
        );
    end

    // ------------------------------------------------------------------------
    // Resets at their minimum lengths, inputs held
    // ------------------------------------------------------------------------

    // Every lane stays dead and pops freely, as the top drives the
    // partition before link-up.
    initial begin
        $timeformat(-9, 3, " ns", 0);
        core_rst_n = 1'b0;
        for (int k = 0; k < LANES; k++) begin
            rx_rst_n[k] = 1'b0;
            col_ready[k] = 1'b1;
            lane_dead[k] = 1'b1;
            lane_symerr[k] = 1'b0;
        end
        reg_valid = 1'b0;
        reg_write = 1'b0;
        reg_addr = 8'h00;
        reg_wdata = 32'h0000_0000;

        #(LANE_RESET_NS);
        for (int k = 0; k < LANES; k++) begin
            rx_rst_n[k] = 1'b1;
        end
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

    for (genvar k = 0; k < LANES; k++) begin : g_release
        always @(posedge rxclk[k]) begin
            if (core_rst_n === 1'b1 && rx_rst_n[k] === 1'b1) begin
                lane_edges[k]++;
            end
        end
    end

    function automatic bit all_released();
        for (int k = 0; k < LANES; k++) begin
            if (lane_edges[k] < 3) begin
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
    // Register reads and one write
    // ------------------------------------------------------------------------

    // The first access starts in the first cycle after the release, then
    // one every four cycles over every lane and partition register. The
    // fourth access writes FAULT_WINDOW with its reset value.
    localparam int REGISTERS = LANES * 5 + 2;

    int access_count = 0;

    function automatic logic [7:0] register_address(int index);
        if (index < LANES * 5) begin
            return {4'(index / 5), 4'(index % 5)};
        end
        return {4'hF, 4'(index - LANES * 5)};
    endfunction

    initial begin
        wait (released);
        forever begin
            #0.1;
            reg_valid = 1'b1;
            reg_write = (access_count == 3);
            reg_addr = (access_count == 3) ? 8'hF1 : register_address(access_count % REGISTERS);
            reg_wdata = (access_count == 3) ? 32'd12 : 32'd0;
            access_count++;
            @(posedge core_clk);
            #0.1;
            reg_valid = 1'b0;
            repeat (3) @(posedge core_clk);
        end
    end

    // ------------------------------------------------------------------------
    // Unknowns at the outputs
    // ------------------------------------------------------------------------

    int start_unknowns = 0;
    int unknowns = 0;
    int data_checks = 0;
    int acks = 0;
    bit was_up [LANES];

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

    initial begin
        string label;
        int lanes_up;

        if (!$value$plusargs("label=%s", label)) begin
            label = "rtl";
        end

        // Unknown control outputs before the first clock edge
        #0.1;
        for (int k = 0; k < LANES; k++) begin
            start_unknowns += $isunknown(col_valid[k]) + $isunknown(lane_up[k]) + $isunknown(lane_fault[k]);
        end
        start_unknowns += $isunknown(reg_ack);

        wait (released);
        $display("fecrx_lanes %s: outputs checked from %t", label, $realtime);

        repeat (CHECK_CYCLES) begin
            for (int k = 0; k < LANES; k++) begin
                if ($isunknown(col_valid[k])) begin
                    flag($sformatf("col_valid_%0d", k), $sformatf("%b", col_valid[k]));
                end else if (col_valid[k]) begin
                    data_checks++;
                    if ($isunknown(col_data[k])) begin
                        flag($sformatf("col_data_%0d", k), $sformatf("%h", col_data[k]));
                    end
                    if ($isunknown(col_index[k])) begin
                        flag($sformatf("col_index_%0d", k), $sformatf("%h", col_index[k]));
                    end
                end
                if ($isunknown(lane_up[k])) begin
                    flag($sformatf("lane_up_%0d", k), $sformatf("%b", lane_up[k]));
                end else if (lane_up[k]) begin
                    was_up[k] = 1'b1;
                end
                if ($isunknown(lane_fault[k])) begin
                    flag($sformatf("lane_fault_%0d", k), $sformatf("%b", lane_fault[k]));
                end
            end
            if ($isunknown(reg_ack)) begin
                flag("reg_ack", $sformatf("%b", reg_ack));
            end else if (reg_ack) begin
                acks++;
                data_checks++;
                if ($isunknown(reg_rdata)) begin
                    flag("reg_rdata", $sformatf("%h", reg_rdata));
                end
            end
            @(negedge core_clk);
        end

        lanes_up = 0;
        for (int k = 0; k < LANES; k++) begin
            lanes_up += was_up[k];
        end
        $display("RESULT fecrx_lanes %s: col_valid, lane_up, lane_fault (9 each) and reg_ack checked for %0d core cycles from %.1f ns (%0d of 28 unknown at 0.1 ns), col_data, col_index and reg_rdata in %0d valid cycles, %0d register acks, %0d of %0d lanes up, %0d unknown ports, %0d unknowns",
                 label, CHECK_CYCLES, check_start_ns, start_unknowns, data_checks, acks, lanes_up, LANES, unknown_samples.num(), unknowns);
        if (unknowns != 0) begin
            $error("fecrx_lanes %s: %0d unknowns at the outputs after reset", label, unknowns);
        end
        $finish;
    end

endmodule
