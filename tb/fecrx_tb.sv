// ============================================================================
// fecrx_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 10fs

module fecrx_tb;

    import fecrx_model_pkg::*;
    import fecrx_tb_pkg::*;

    // ========================================================================
    // Clocks, resets and the design
    // ========================================================================

    localparam real TCK_PERIOD_NS  = 10.0;

    logic         core_clk = 1'b0;
    logic         dut_core_clk = 1'b0;
    logic         bench_clk = 1'b0;
    logic         tck = 1'b0;
    logic         scan_mode;
    logic         core_rst_n;
    logic [35:0]  rxclk;
    logic [35:0]  rx_rst_n;
    logic [15:0]  rx_data [36];

    logic         beat_valid;
    logic [511:0] beat_data;
    logic [15:0]  beat_side;
    logic         credit_return;
    logic         cfg_in_valid;
    logic         cfg_in_ready;
    logic [31:0]  cfg_in_data;
    logic         cfg_out_valid;
    logic         cfg_out_ready;
    logic [31:0]  cfg_out_data;
    logic         scan_out;

    always #(core_period_ns / 2.0) core_clk = ~core_clk;

    // Scan mode stops the core clock at the design and moves the bench's
    // own core-clock processes onto tck. The runs switch only while both
    // clocks are low.
    initial begin
        forever begin
            if (scan_clocking) begin
                #(TCK_PERIOD_NS / 2.0) tck = 1'b1;
                #(TCK_PERIOD_NS / 2.0) tck = 1'b0;
            end else begin
                #(1.0);
            end
        end
    end

    always @(core_clk) begin
        dut_core_clk = core_clk & !scan_clocking & !core_paused;
    end

    always @(core_clk or tck) begin
        bench_clk = scan_clocking ? tck : core_clk;
    end

    fecrx_tb_if bus (
        .core_clk (bench_clk)
    );

    // Values written from a class reach the design through this process,
    // because the simulator does not propagate them through an assignment.
    initial begin
        core_rst_n = 1'b0;
        rx_rst_n = '0;
        scan_mode = 1'b0;
        forever begin
            @(reset_changed);
            core_rst_n = core_reset_n;
            rx_rst_n = lane_reset_n;
            scan_mode = scan_mode_value;
        end
    end

    assign bus.cfg_in_ready = cfg_in_ready;

    for (genvar n = 0; n < LANES; n++) begin : g_lane
        fecrx_tb_lane #(
            .LANE (n)
        ) u_lane (
            .tck  (tck),
            .clk  (rxclk[n]),
            .data (rx_data[n])
        );
    end

    fecrx dut (
        .rxclk_0             (rxclk[0]),
        .rxclk_1             (rxclk[1]),
        .rxclk_2             (rxclk[2]),
        .rxclk_3             (rxclk[3]),
        .rxclk_4             (rxclk[4]),
        .rxclk_5             (rxclk[5]),
        .rxclk_6             (rxclk[6]),
        .rxclk_7             (rxclk[7]),
        .rxclk_8             (rxclk[8]),
        .rxclk_9             (rxclk[9]),
        .rxclk_10            (rxclk[10]),
        .rxclk_11            (rxclk[11]),
        .rxclk_12            (rxclk[12]),
        .rxclk_13            (rxclk[13]),
        .rxclk_14            (rxclk[14]),
        .rxclk_15            (rxclk[15]),
        .rxclk_16            (rxclk[16]),
        .rxclk_17            (rxclk[17]),
        .rxclk_18            (rxclk[18]),
        .rxclk_19            (rxclk[19]),
        .rxclk_20            (rxclk[20]),
        .rxclk_21            (rxclk[21]),
        .rxclk_22            (rxclk[22]),
        .rxclk_23            (rxclk[23]),
        .rxclk_24            (rxclk[24]),
        .rxclk_25            (rxclk[25]),
        .rxclk_26            (rxclk[26]),
        .rxclk_27            (rxclk[27]),
        .rxclk_28            (rxclk[28]),
        .rxclk_29            (rxclk[29]),
        .rxclk_30            (rxclk[30]),
        .rxclk_31            (rxclk[31]),
        .rxclk_32            (rxclk[32]),
        .rxclk_33            (rxclk[33]),
        .rxclk_34            (rxclk[34]),
        .rxclk_35            (rxclk[35]),
        .rx_rst_n_0          (rx_rst_n[0]),
        .rx_rst_n_1          (rx_rst_n[1]),
        .rx_rst_n_2          (rx_rst_n[2]),
        .rx_rst_n_3          (rx_rst_n[3]),
        .rx_rst_n_4          (rx_rst_n[4]),
        .rx_rst_n_5          (rx_rst_n[5]),
        .rx_rst_n_6          (rx_rst_n[6]),
        .rx_rst_n_7          (rx_rst_n[7]),
        .rx_rst_n_8          (rx_rst_n[8]),
        .rx_rst_n_9          (rx_rst_n[9]),
        .rx_rst_n_10         (rx_rst_n[10]),
        .rx_rst_n_11         (rx_rst_n[11]),
        .rx_rst_n_12         (rx_rst_n[12]),
        .rx_rst_n_13         (rx_rst_n[13]),
        .rx_rst_n_14         (rx_rst_n[14]),
        .rx_rst_n_15         (rx_rst_n[15]),
        .rx_rst_n_16         (rx_rst_n[16]),
        .rx_rst_n_17         (rx_rst_n[17]),
        .rx_rst_n_18         (rx_rst_n[18]),
        .rx_rst_n_19         (rx_rst_n[19]),
        .rx_rst_n_20         (rx_rst_n[20]),
        .rx_rst_n_21         (rx_rst_n[21]),
        .rx_rst_n_22         (rx_rst_n[22]),
        .rx_rst_n_23         (rx_rst_n[23]),
        .rx_rst_n_24         (rx_rst_n[24]),
        .rx_rst_n_25         (rx_rst_n[25]),
        .rx_rst_n_26         (rx_rst_n[26]),
        .rx_rst_n_27         (rx_rst_n[27]),
        .rx_rst_n_28         (rx_rst_n[28]),
        .rx_rst_n_29         (rx_rst_n[29]),
        .rx_rst_n_30         (rx_rst_n[30]),
        .rx_rst_n_31         (rx_rst_n[31]),
        .rx_rst_n_32         (rx_rst_n[32]),
        .rx_rst_n_33         (rx_rst_n[33]),
        .rx_rst_n_34         (rx_rst_n[34]),
        .rx_rst_n_35         (rx_rst_n[35]),
        .rx_data_0           (rx_data[0]),
        .rx_data_1           (rx_data[1]),
        .rx_data_2           (rx_data[2]),
        .rx_data_3           (rx_data[3]),
        .rx_data_4           (rx_data[4]),
        .rx_data_5           (rx_data[5]),
        .rx_data_6           (rx_data[6]),
        .rx_data_7           (rx_data[7]),
        .rx_data_8           (rx_data[8]),
        .rx_data_9           (rx_data[9]),
        .rx_data_10          (rx_data[10]),
        .rx_data_11          (rx_data[11]),
        .rx_data_12          (rx_data[12]),
        .rx_data_13          (rx_data[13]),
        .rx_data_14          (rx_data[14]),
        .rx_data_15          (rx_data[15]),
        .rx_data_16          (rx_data[16]),
        .rx_data_17          (rx_data[17]),
        .rx_data_18          (rx_data[18]),
        .rx_data_19          (rx_data[19]),
        .rx_data_20          (rx_data[20]),
        .rx_data_21          (rx_data[21]),
        .rx_data_22          (rx_data[22]),
        .rx_data_23          (rx_data[23]),
        .rx_data_24          (rx_data[24]),
        .rx_data_25          (rx_data[25]),
        .rx_data_26          (rx_data[26]),
        .rx_data_27          (rx_data[27]),
        .rx_data_28          (rx_data[28]),
        .rx_data_29          (rx_data[29]),
        .rx_data_30          (rx_data[30]),
        .rx_data_31          (rx_data[31]),
        .rx_data_32          (rx_data[32]),
        .rx_data_33          (rx_data[33]),
        .rx_data_34          (rx_data[34]),
        .rx_data_35          (rx_data[35]),
        .core_clk            (dut_core_clk),
        .core_rst_n          (core_rst_n),
        .beat_valid          (beat_valid),
        .beat_data           (beat_data),
        .beat_side           (beat_side),
        .credit_return       (credit_return),
        .cfg_in_valid        (cfg_in_valid),
        .cfg_in_ready        (cfg_in_ready),
        .cfg_in_data         (cfg_in_data),
        .cfg_out_valid       (cfg_out_valid),
        .cfg_out_ready       (cfg_out_ready),
        .cfg_out_data        (cfg_out_data),
        .tck                 (tck),
        .scan_en             (1'b0),
        .scan_mode           (scan_mode),
        .scan_in             (1'b0),
        .scan_out            (scan_out)
    );

    fecrx_tb_cfg u_cfg (
        .clk       (bench_clk),
        .rst_n     (core_rst_n),
        .in_valid  (cfg_in_valid),
        .in_ready  (cfg_in_ready),
        .in_data   (cfg_in_data),
        .out_valid (cfg_out_valid),
        .out_ready (cfg_out_ready),
        .out_data  (cfg_out_data)
    );

    fecrx_tb_noc u_noc (
        .clk           (dut_core_clk),
        .rst_n         (core_rst_n),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_side     (beat_side),
        .credit_return (credit_return)
    );

    // ========================================================================
    // Runs
    // ========================================================================

    fecrx_tb_test_pkg::fecrx_tb_test test;

    initial begin
        string test_name;
        int    seed;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        build_tables();
        test = new();
        test.bus = bus;
        test.seed = seed;
        test.setup_lanes(0);
        test.run(test_name);
    end

    // The limit is read again when it is reached, since a run may raise it
    initial begin
        while ($realtime < watchdog_ns) begin
            #(watchdog_ns - $realtime);
        end
        fail("watchdog expired");
        test.finish_run();
    end

endmodule
