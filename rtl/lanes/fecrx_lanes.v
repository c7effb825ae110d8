// ============================================================================
// fecrx_lanes.v : nine-lane receive partition
// ============================================================================

module fecrx_lanes #(
    parameter EB_DEPTH = 32
) (
    input  wire        rxclk_0,
    input  wire        rxclk_1,
    input  wire        rxclk_2,
    input  wire        rxclk_3,
    input  wire        rxclk_4,
    input  wire        rxclk_5,
    input  wire        rxclk_6,
    input  wire        rxclk_7,
    input  wire        rxclk_8,
    input  wire        rx_rst_n_0,
    input  wire        rx_rst_n_1,
    input  wire        rx_rst_n_2,
    input  wire        rx_rst_n_3,
    input  wire        rx_rst_n_4,
    input  wire        rx_rst_n_5,
    input  wire        rx_rst_n_6,
    input  wire        rx_rst_n_7,
    input  wire        rx_rst_n_8,
    input  wire [15:0] rx_data_0,
    input  wire [15:0] rx_data_1,
    input  wire [15:0] rx_data_2,
    input  wire [15:0] rx_data_3,
    input  wire [15:0] rx_data_4,
    input  wire [15:0] rx_data_5,
    input  wire [15:0] rx_data_6,
    input  wire [15:0] rx_data_7,
    input  wire [15:0] rx_data_8,
    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire [15:0] col_data_0,
    output wire [5:0]  col_index_0,
    output wire        col_valid_0,
    input  wire        col_ready_0,
    output wire [15:0] col_data_1,
    output wire [5:0]  col_index_1,
    output wire        col_valid_1,
    input  wire        col_ready_1,
    output wire [15:0] col_data_2,
    output wire [5:0]  col_index_2,
    output wire        col_valid_2,
    input  wire        col_ready_2,
    output wire [15:0] col_data_3,
    output wire [5:0]  col_index_3,
    output wire        col_valid_3,
    input  wire        col_ready_3,
    output wire [15:0] col_data_4,
    output wire [5:0]  col_index_4,
    output wire        col_valid_4,
    input  wire        col_ready_4,
    output wire [15:0] col_data_5,
    output wire [5:0]  col_index_5,
    output wire        col_valid_5,
    input  wire        col_ready_5,
    output wire [15:0] col_data_6,
    output wire [5:0]  col_index_6,
    output wire        col_valid_6,
    input  wire        col_ready_6,
    output wire [15:0] col_data_7,
    output wire [5:0]  col_index_7,
    output wire        col_valid_7,
    input  wire        col_ready_7,
    output wire [15:0] col_data_8,
    output wire [5:0]  col_index_8,
    output wire        col_valid_8,
    input  wire        col_ready_8,
    output wire        lane_up_0,
    output wire        lane_fault_0,
    input  wire        lane_dead_0,
    input  wire        lane_symerr_0,
    output wire        lane_up_1,
    output wire        lane_fault_1,
    input  wire        lane_dead_1,
    input  wire        lane_symerr_1,
    output wire        lane_up_2,
    output wire        lane_fault_2,
    input  wire        lane_dead_2,
    input  wire        lane_symerr_2,
    output wire        lane_up_3,
    output wire        lane_fault_3,
    input  wire        lane_dead_3,
    input  wire        lane_symerr_3,
    output wire        lane_up_4,
    output wire        lane_fault_4,
    input  wire        lane_dead_4,
    input  wire        lane_symerr_4,
    output wire        lane_up_5,
    output wire        lane_fault_5,
    input  wire        lane_dead_5,
    input  wire        lane_symerr_5,
    output wire        lane_up_6,
    output wire        lane_fault_6,
    input  wire        lane_dead_6,
    input  wire        lane_symerr_6,
    output wire        lane_up_7,
    output wire        lane_fault_7,
    input  wire        lane_dead_7,
    input  wire        lane_symerr_7,
    output wire        lane_up_8,
    output wire        lane_fault_8,
    input  wire        lane_dead_8,
    input  wire        lane_symerr_8,
    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,
    output wire        reg_ack,
    input  wire        tck,
    input  wire        scan_en,
    input  wire        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        scan_out
);

    localparam ADDR_WIDTH = (EB_DEPTH <= 8) ? 3 : (EB_DEPTH <= 16) ? 4 : 5;

    // ------------------------------------------------------------------------
    // Lane ports as vectors
    // ------------------------------------------------------------------------

    wire [8:0]   rxclk       = {rxclk_8, rxclk_7, rxclk_6, rxclk_5, rxclk_4, rxclk_3, rxclk_2, rxclk_1, rxclk_0};
    wire [8:0]   rx_rst_n    = {rx_rst_n_8, rx_rst_n_7, rx_rst_n_6, rx_rst_n_5, rx_rst_n_4, rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0};
    wire [143:0] rx_data     = {rx_data_8, rx_data_7, rx_data_6, rx_data_5, rx_data_4, rx_data_3, rx_data_2, rx_data_1, rx_data_0};
    wire [8:0]   col_ready   = {col_ready_8, col_ready_7, col_ready_6, col_ready_5, col_ready_4, col_ready_3, col_ready_2, col_ready_1, col_ready_0};
    wire [8:0]   lane_dead   = {lane_dead_8, lane_dead_7, lane_dead_6, lane_dead_5, lane_dead_4, lane_dead_3, lane_dead_2, lane_dead_1, lane_dead_0};
    wire [8:0]   lane_symerr = {lane_symerr_8, lane_symerr_7, lane_symerr_6, lane_symerr_5, lane_symerr_4, lane_symerr_3, lane_symerr_2, lane_symerr_1, lane_symerr_0};

    wire [143:0] col_data;
    wire [53:0]  col_index;
    wire [8:0]   col_valid;
    wire [8:0]   lane_up;
    wire [8:0]   lane_fault;

    // ------------------------------------------------------------------------
    // Core clock root and reset
    // ------------------------------------------------------------------------

    wire core_clk_root;
    wire core_rst_sync_n;

    fecrx_clock_mux u_core_clk_mux (
        .clk       (core_clk),
        .tck       (tck),
        .scan_mode (scan_mode),
        .clk_out   (core_clk_root)
    );

    fecrx_reset_sync u_core_reset_sync (
        .clk       (core_clk_root),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_sync_n)
    );

    // ------------------------------------------------------------------------
    // Register block
    // ------------------------------------------------------------------------

    wire [71:0]  lane_status;
    wire [575:0] lane_counts;
    wire [35:0]  counter_clear;
    wire [7:0]   threshold;
    wire         window_end;

    fecrx_lanes_regs u_regs (
        .clk           (core_clk_root),
        .rst_n         (core_rst_sync_n),
        .reg_valid_in  (reg_valid),
        .reg_write_in  (reg_write),
        .reg_addr_in   (reg_addr),
        .reg_wdata_in  (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_ack       (reg_ack),
        .lane_status   (lane_status),
        .lane_counts   (lane_counts),
        .counter_clear (counter_clear),
        .threshold     (threshold),
        .window_end    (window_end)
    );

    // ------------------------------------------------------------------------
    // Lane slices
    // ------------------------------------------------------------------------

    genvar k;
    generate
        for (k = 0; k < 9; k = k + 1) begin : g_lane
            localparam [30:0] SEED = 31'h12345678 + k;

            wire                  rx_clk_root;
            /* verilator lint_off SYNCASYNCNET */
            wire                  rx_rst_sync_n;
            /* verilator lint_on SYNCASYNCNET */
            wire [ADDR_WIDTH:0]   wr_gray;
            wire [ADDR_WIDTH:0]   rd_gray;
            wire [ADDR_WIDTH-1:0] eb_raddr;
            wire [19:0]           eb_rdata;
            wire                  locked;
            wire [3:0]            offset;

            fecrx_clock_mux u_rxclk_mux (
                .clk       (rxclk[k]),
                .tck       (tck),
                .scan_mode (scan_mode),
                .clk_out   (rx_clk_root)
            );

            // Either reset holds the write side
            fecrx_reset_sync u_rx_reset_sync (
                .clk       (rx_clk_root),
                .rst_n_in  (rx_rst_n[k] & core_rst_n),
                .scan_mode (scan_mode),
                .rst_n_out (rx_rst_sync_n)
            );

            fecrx_lane_rx #(
                .SEED       (SEED),
                .EB_DEPTH   (EB_DEPTH),
                .ADDR_WIDTH (ADDR_WIDTH)
            ) u_rx (
                .clk       (rx_clk_root),
                .rst_n     (rx_rst_sync_n),
                .scan_en   (scan_en),
                .rx_data   (rx_data[k*16 +: 16]),
                .lane_dead (lane_dead[k]),
                .rd_gray   (rd_gray),
                .wr_gray   (wr_gray),
                .eb_raddr  (eb_raddr),
                .eb_rdata  (eb_rdata),
                .locked    (locked),
                .offset    (offset)
            );

            fecrx_lane_core #(
                .ADDR_WIDTH (ADDR_WIDTH)
            ) u_core (
                .clk           (core_clk_root),
                .rst_n         (core_rst_sync_n),
                .scan_mode     (scan_mode),
                .lane_rst_n_in (rx_rst_n[k]),
                .wr_gray       (wr_gray),
                .rd_gray       (rd_gray),
                .eb_raddr      (eb_raddr),
                .eb_rdata      (eb_rdata),
                .locked        (locked),
                .offset        (offset),
                .col_data      (col_data[k*16 +: 16]),
                .col_index     (col_index[k*6 +: 6]),
                .col_valid     (col_valid[k]),
                .col_ready     (col_ready[k]),
                .lane_up       (lane_up[k]),
                .lane_fault    (lane_fault[k]),
                .lane_dead     (lane_dead[k]),
                .lane_symerr   (lane_symerr[k]),
                .window_end    (window_end),
                .threshold     (threshold),
                .counter_clear (counter_clear[k*4 +: 4]),
                .status        (lane_status[k*8 +: 8]),
                .counts        (lane_counts[k*64 +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign col_data_0   = col_data[15:0];
    assign col_index_0  = col_index[5:0];
    assign col_valid_0  = col_valid[0];
    assign lane_up_0    = lane_up[0];
    assign lane_fault_0 = lane_fault[0];

    assign col_data_1   = col_data[31:16];
    assign col_index_1  = col_index[11:6];
    assign col_valid_1  = col_valid[1];
    assign lane_up_1    = lane_up[1];
    assign lane_fault_1 = lane_fault[1];

    assign col_data_2   = col_data[47:32];
    assign col_index_2  = col_index[17:12];
    assign col_valid_2  = col_valid[2];
    assign lane_up_2    = lane_up[2];
    assign lane_fault_2 = lane_fault[2];

    assign col_data_3   = col_data[63:48];
    assign col_index_3  = col_index[23:18];
    assign col_valid_3  = col_valid[3];
    assign lane_up_3    = lane_up[3];
    assign lane_fault_3 = lane_fault[3];

    assign col_data_4   = col_data[79:64];
    assign col_index_4  = col_index[29:24];
    assign col_valid_4  = col_valid[4];
    assign lane_up_4    = lane_up[4];
    assign lane_fault_4 = lane_fault[4];

    assign col_data_5   = col_data[95:80];
    assign col_index_5  = col_index[35:30];
    assign col_valid_5  = col_valid[5];
    assign lane_up_5    = lane_up[5];
    assign lane_fault_5 = lane_fault[5];

    assign col_data_6   = col_data[111:96];
    assign col_index_6  = col_index[41:36];
    assign col_valid_6  = col_valid[6];
    assign lane_up_6    = lane_up[6];
    assign lane_fault_6 = lane_fault[6];

    assign col_data_7   = col_data[127:112];
    assign col_index_7  = col_index[47:42];
    assign col_valid_7  = col_valid[7];
    assign lane_up_7    = lane_up[7];
    assign lane_fault_7 = lane_fault[7];

    assign col_data_8   = col_data[143:128];
    assign col_index_8  = col_index[53:48];
    assign col_valid_8  = col_valid[8];
    assign lane_up_8    = lane_up[8];
    assign lane_fault_8 = lane_fault[8];

    // The scan chain is stitched after placement
    assign scan_out = 1'b0;

endmodule
