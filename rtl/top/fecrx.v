// ============================================================================
// fecrx.v : 36-lane FEC receive path, top level
// ============================================================================

module fecrx (
    input  wire         rxclk_0,
    input  wire         rxclk_1,
    input  wire         rxclk_2,
    input  wire         rxclk_3,
    input  wire         rxclk_4,
    input  wire         rxclk_5,
    input  wire         rxclk_6,
    input  wire         rxclk_7,
    input  wire         rxclk_8,
    input  wire         rxclk_9,
    input  wire         rxclk_10,
    input  wire         rxclk_11,
    input  wire         rxclk_12,
    input  wire         rxclk_13,
    input  wire         rxclk_14,
    input  wire         rxclk_15,
    input  wire         rxclk_16,
    input  wire         rxclk_17,
    input  wire         rxclk_18,
    input  wire         rxclk_19,
    input  wire         rxclk_20,
    input  wire         rxclk_21,
    input  wire         rxclk_22,
    input  wire         rxclk_23,
    input  wire         rxclk_24,
    input  wire         rxclk_25,
    input  wire         rxclk_26,
    input  wire         rxclk_27,
    input  wire         rxclk_28,
    input  wire         rxclk_29,
    input  wire         rxclk_30,
    input  wire         rxclk_31,
    input  wire         rxclk_32,
    input  wire         rxclk_33,
    input  wire         rxclk_34,
    input  wire         rxclk_35,
    input  wire         rx_rst_n_0,
    input  wire         rx_rst_n_1,
    input  wire         rx_rst_n_2,
    input  wire         rx_rst_n_3,
    input  wire         rx_rst_n_4,
    input  wire         rx_rst_n_5,
    input  wire         rx_rst_n_6,
    input  wire         rx_rst_n_7,
    input  wire         rx_rst_n_8,
    input  wire         rx_rst_n_9,
    input  wire         rx_rst_n_10,
    input  wire         rx_rst_n_11,
    input  wire         rx_rst_n_12,
    input  wire         rx_rst_n_13,
    input  wire         rx_rst_n_14,
    input  wire         rx_rst_n_15,
    input  wire         rx_rst_n_16,
    input  wire         rx_rst_n_17,
    input  wire         rx_rst_n_18,
    input  wire         rx_rst_n_19,
    input  wire         rx_rst_n_20,
    input  wire         rx_rst_n_21,
    input  wire         rx_rst_n_22,
    input  wire         rx_rst_n_23,
    input  wire         rx_rst_n_24,
    input  wire         rx_rst_n_25,
    input  wire         rx_rst_n_26,
    input  wire         rx_rst_n_27,
    input  wire         rx_rst_n_28,
    input  wire         rx_rst_n_29,
    input  wire         rx_rst_n_30,
    input  wire         rx_rst_n_31,
    input  wire         rx_rst_n_32,
    input  wire         rx_rst_n_33,
    input  wire         rx_rst_n_34,
    input  wire         rx_rst_n_35,
    input  wire [15:0]  rx_data_0,
    input  wire [15:0]  rx_data_1,
    input  wire [15:0]  rx_data_2,
    input  wire [15:0]  rx_data_3,
    input  wire [15:0]  rx_data_4,
    input  wire [15:0]  rx_data_5,
    input  wire [15:0]  rx_data_6,
    input  wire [15:0]  rx_data_7,
    input  wire [15:0]  rx_data_8,
    input  wire [15:0]  rx_data_9,
    input  wire [15:0]  rx_data_10,
    input  wire [15:0]  rx_data_11,
    input  wire [15:0]  rx_data_12,
    input  wire [15:0]  rx_data_13,
    input  wire [15:0]  rx_data_14,
    input  wire [15:0]  rx_data_15,
    input  wire [15:0]  rx_data_16,
    input  wire [15:0]  rx_data_17,
    input  wire [15:0]  rx_data_18,
    input  wire [15:0]  rx_data_19,
    input  wire [15:0]  rx_data_20,
    input  wire [15:0]  rx_data_21,
    input  wire [15:0]  rx_data_22,
    input  wire [15:0]  rx_data_23,
    input  wire [15:0]  rx_data_24,
    input  wire [15:0]  rx_data_25,
    input  wire [15:0]  rx_data_26,
    input  wire [15:0]  rx_data_27,
    input  wire [15:0]  rx_data_28,
    input  wire [15:0]  rx_data_29,
    input  wire [15:0]  rx_data_30,
    input  wire [15:0]  rx_data_31,
    input  wire [15:0]  rx_data_32,
    input  wire [15:0]  rx_data_33,
    input  wire [15:0]  rx_data_34,
    input  wire [15:0]  rx_data_35,
    input  wire         core_clk,
    input  wire         core_rst_n,
    output wire         beat_valid,
    output wire [511:0] beat_data,
    output wire [15:0]  beat_side,
    input  wire         credit_return,
    input  wire         cfg_in_valid,
    output wire         cfg_in_ready,
    input  wire [31:0]  cfg_in_data,
    output wire         cfg_out_valid,
    input  wire         cfg_out_ready,
    output wire [31:0]  cfg_out_data,
    input  wire         tck,
    input  wire         scan_en,
    input  wire         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         scan_out
);

    // ------------------------------------------------------------------------
    // Core clock root and reset
    // ------------------------------------------------------------------------

    wire clk;
    wire rst_n;

    fecrx_clock_mux u_core_clk_mux (
        .clk       (core_clk),
        .tck       (tck),
        .scan_mode (scan_mode),
        .clk_out   (clk)
    );

    fecrx_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n)
    );

    // ------------------------------------------------------------------------
    // Lane partitions
    // ------------------------------------------------------------------------

    wire [35:0] rx_rst_n = {rx_rst_n_35, rx_rst_n_34, rx_rst_n_33, rx_rst_n_32, rx_rst_n_31, rx_rst_n_30, rx_rst_n_29, rx_rst_n_28, rx_rst_n_27, rx_rst_n_26, rx_rst_n_25, rx_rst_n_24, rx_rst_n_23, rx_rst_n_22, rx_rst_n_21, rx_rst_n_20, rx_rst_n_19, rx_rst_n_18, rx_rst_n_17, rx_rst_n_16, rx_rst_n_15, rx_rst_n_14, rx_rst_n_13, rx_rst_n_12, rx_rst_n_11, rx_rst_n_10, rx_rst_n_9, rx_rst_n_8, rx_rst_n_7, rx_rst_n_6, rx_rst_n_5, rx_rst_n_4, rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0};

    wire [575:0] col_data;
    wire [215:0] col_index;
    wire [35:0]  col_valid;
    wire [35:0]  col_ready;
    wire [35:0]  lane_up;
    wire [35:0]  lane_fault;
    wire [35:0]  lane_symerr;
    wire [35:0]  dead;

    wire [3:0]   reg_valid;
    wire         reg_write;
    wire [7:0]   reg_addr;
    wire [31:0]  reg_wdata;
    wire [127:0] reg_rdata;
    wire [3:0]   reg_ack;

    // The partitions' chains run west to east from scan_in. The flow appends
    // the top's own registers after the last partition.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]   lanes_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]   lanes_scan_in;

    assign lanes_scan_in = {lanes_scan_out[2:0], scan_in};

    fecrx_lanes u_lanes_0 (
        .rxclk_0       (rxclk_0),
        .rxclk_1       (rxclk_1),
        .rxclk_2       (rxclk_2),
        .rxclk_3       (rxclk_3),
        .rxclk_4       (rxclk_4),
        .rxclk_5       (rxclk_5),
        .rxclk_6       (rxclk_6),
        .rxclk_7       (rxclk_7),
        .rxclk_8       (rxclk_8),
        .rx_rst_n_0    (rx_rst_n_0),
        .rx_rst_n_1    (rx_rst_n_1),
        .rx_rst_n_2    (rx_rst_n_2),
        .rx_rst_n_3    (rx_rst_n_3),
        .rx_rst_n_4    (rx_rst_n_4),
        .rx_rst_n_5    (rx_rst_n_5),
        .rx_rst_n_6    (rx_rst_n_6),
        .rx_rst_n_7    (rx_rst_n_7),
        .rx_rst_n_8    (rx_rst_n_8),
        .rx_data_0     (rx_data_0),
        .rx_data_1     (rx_data_1),
        .rx_data_2     (rx_data_2),
        .rx_data_3     (rx_data_3),
        .rx_data_4     (rx_data_4),
        .rx_data_5     (rx_data_5),
        .rx_data_6     (rx_data_6),
        .rx_data_7     (rx_data_7),
        .rx_data_8     (rx_data_8),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .col_data_0    (col_data[15:0]),
        .col_index_0   (col_index[5:0]),
        .col_valid_0   (col_valid[0]),
        .col_ready_0   (col_ready[0]),
        .col_data_1    (col_data[31:16]),
        .col_index_1   (col_index[11:6]),
        .col_valid_1   (col_valid[1]),
        .col_ready_1   (col_ready[1]),
        .col_data_2    (col_data[47:32]),
        .col_index_2   (col_index[17:12]),
        .col_valid_2   (col_valid[2]),
        .col_ready_2   (col_ready[2]),
        .col_data_3    (col_data[63:48]),
        .col_index_3   (col_index[23:18]),
        .col_valid_3   (col_valid[3]),
        .col_ready_3   (col_ready[3]),
        .col_data_4    (col_data[79:64]),
        .col_index_4   (col_index[29:24]),
        .col_valid_4   (col_valid[4]),
        .col_ready_4   (col_ready[4]),
        .col_data_5    (col_data[95:80]),
        .col_index_5   (col_index[35:30]),
        .col_valid_5   (col_valid[5]),
        .col_ready_5   (col_ready[5]),
        .col_data_6    (col_data[111:96]),
        .col_index_6   (col_index[41:36]),
        .col_valid_6   (col_valid[6]),
        .col_ready_6   (col_ready[6]),
        .col_data_7    (col_data[127:112]),
        .col_index_7   (col_index[47:42]),
        .col_valid_7   (col_valid[7]),
        .col_ready_7   (col_ready[7]),
        .col_data_8    (col_data[143:128]),
        .col_index_8   (col_index[53:48]),
        .col_valid_8   (col_valid[8]),
        .col_ready_8   (col_ready[8]),
        .lane_up_0     (lane_up[0]),
        .lane_fault_0  (lane_fault[0]),
        .lane_dead_0   (dead[0]),
        .lane_symerr_0 (lane_symerr[0]),
        .lane_up_1     (lane_up[1]),
        .lane_fault_1  (lane_fault[1]),
        .lane_dead_1   (dead[1]),
        .lane_symerr_1 (lane_symerr[1]),
        .lane_up_2     (lane_up[2]),
        .lane_fault_2  (lane_fault[2]),
        .lane_dead_2   (dead[2]),
        .lane_symerr_2 (lane_symerr[2]),
        .lane_up_3     (lane_up[3]),
        .lane_fault_3  (lane_fault[3]),
        .lane_dead_3   (dead[3]),
        .lane_symerr_3 (lane_symerr[3]),
        .lane_up_4     (lane_up[4]),
        .lane_fault_4  (lane_fault[4]),
        .lane_dead_4   (dead[4]),
        .lane_symerr_4 (lane_symerr[4]),
        .lane_up_5     (lane_up[5]),
        .lane_fault_5  (lane_fault[5]),
        .lane_dead_5   (dead[5]),
        .lane_symerr_5 (lane_symerr[5]),
        .lane_up_6     (lane_up[6]),
        .lane_fault_6  (lane_fault[6]),
        .lane_dead_6   (dead[6]),
        .lane_symerr_6 (lane_symerr[6]),
        .lane_up_7     (lane_up[7]),
        .lane_fault_7  (lane_fault[7]),
        .lane_dead_7   (dead[7]),
        .lane_symerr_7 (lane_symerr[7]),
        .lane_up_8     (lane_up[8]),
        .lane_fault_8  (lane_fault[8]),
        .lane_dead_8   (dead[8]),
        .lane_symerr_8 (lane_symerr[8]),
        .reg_valid     (reg_valid[0]),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata[31:0]),
        .reg_ack       (reg_ack[0]),
        .tck           (tck),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (lanes_scan_in[0]),
        .scan_out      (lanes_scan_out[0])
    );

    fecrx_lanes u_lanes_1 (
        .rxclk_0       (rxclk_9),
        .rxclk_1       (rxclk_10),
        .rxclk_2       (rxclk_11),
        .rxclk_3       (rxclk_12),
        .rxclk_4       (rxclk_13),
        .rxclk_5       (rxclk_14),
        .rxclk_6       (rxclk_15),
        .rxclk_7       (rxclk_16),
        .rxclk_8       (rxclk_17),
        .rx_rst_n_0    (rx_rst_n_9),
        .rx_rst_n_1    (rx_rst_n_10),
        .rx_rst_n_2    (rx_rst_n_11),
        .rx_rst_n_3    (rx_rst_n_12),
        .rx_rst_n_4    (rx_rst_n_13),
        .rx_rst_n_5    (rx_rst_n_14),
        .rx_rst_n_6    (rx_rst_n_15),
        .rx_rst_n_7    (rx_rst_n_16),
        .rx_rst_n_8    (rx_rst_n_17),
        .rx_data_0     (rx_data_9),
        .rx_data_1     (rx_data_10),
        .rx_data_2     (rx_data_11),
        .rx_data_3     (rx_data_12),
        .rx_data_4     (rx_data_13),
        .rx_data_5     (rx_data_14),
        .rx_data_6     (rx_data_15),
        .rx_data_7     (rx_data_16),
        .rx_data_8     (rx_data_17),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .col_data_0    (col_data[159:144]),
        .col_index_0   (col_index[59:54]),
        .col_valid_0   (col_valid[9]),
        .col_ready_0   (col_ready[9]),
        .col_data_1    (col_data[175:160]),
        .col_index_1   (col_index[65:60]),
        .col_valid_1   (col_valid[10]),
        .col_ready_1   (col_ready[10]),
        .col_data_2    (col_data[191:176]),
        .col_index_2   (col_index[71:66]),
        .col_valid_2   (col_valid[11]),
        .col_ready_2   (col_ready[11]),
        .col_data_3    (col_data[207:192]),
        .col_index_3   (col_index[77:72]),
        .col_valid_3   (col_valid[12]),
        .col_ready_3   (col_ready[12]),
        .col_data_4    (col_data[223:208]),
        .col_index_4   (col_index[83:78]),
        .col_valid_4   (col_valid[13]),
        .col_ready_4   (col_ready[13]),
        .col_data_5    (col_data[239:224]),
        .col_index_5   (col_index[89:84]),
        .col_valid_5   (col_valid[14]),
        .col_ready_5   (col_ready[14]),
        .col_data_6    (col_data[255:240]),
        .col_index_6   (col_index[95:90]),
        .col_valid_6   (col_valid[15]),
        .col_ready_6   (col_ready[15]),
        .col_data_7    (col_data[271:256]),
        .col_index_7   (col_index[101:96]),
        .col_valid_7   (col_valid[16]),
        .col_ready_7   (col_ready[16]),
        .col_data_8    (col_data[287:272]),
        .col_index_8   (col_index[107:102]),
        .col_valid_8   (col_valid[17]),
        .col_ready_8   (col_ready[17]),
        .lane_up_0     (lane_up[9]),
        .lane_fault_0  (lane_fault[9]),
        .lane_dead_0   (dead[9]),
        .lane_symerr_0 (lane_symerr[9]),
        .lane_up_1     (lane_up[10]),
        .lane_fault_1  (lane_fault[10]),
        .lane_dead_1   (dead[10]),
        .lane_symerr_1 (lane_symerr[10]),
        .lane_up_2     (lane_up[11]),
        .lane_fault_2  (lane_fault[11]),
        .lane_dead_2   (dead[11]),
        .lane_symerr_2 (lane_symerr[11]),
        .lane_up_3     (lane_up[12]),
        .lane_fault_3  (lane_fault[12]),
        .lane_dead_3   (dead[12]),
        .lane_symerr_3 (lane_symerr[12]),
        .lane_up_4     (lane_up[13]),
        .lane_fault_4  (lane_fault[13]),
        .lane_dead_4   (dead[13]),
        .lane_symerr_4 (lane_symerr[13]),
        .lane_up_5     (lane_up[14]),
        .lane_fault_5  (lane_fault[14]),
        .lane_dead_5   (dead[14]),
        .lane_symerr_5 (lane_symerr[14]),
        .lane_up_6     (lane_up[15]),
        .lane_fault_6  (lane_fault[15]),
        .lane_dead_6   (dead[15]),
        .lane_symerr_6 (lane_symerr[15]),
        .lane_up_7     (lane_up[16]),
        .lane_fault_7  (lane_fault[16]),
        .lane_dead_7   (dead[16]),
        .lane_symerr_7 (lane_symerr[16]),
        .lane_up_8     (lane_up[17]),
        .lane_fault_8  (lane_fault[17]),
        .lane_dead_8   (dead[17]),
        .lane_symerr_8 (lane_symerr[17]),
        .reg_valid     (reg_valid[1]),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata[63:32]),
        .reg_ack       (reg_ack[1]),
        .tck           (tck),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (lanes_scan_in[1]),
        .scan_out      (lanes_scan_out[1])
    );

    fecrx_lanes u_lanes_2 (
        .rxclk_0       (rxclk_18),
        .rxclk_1       (rxclk_19),
        .rxclk_2       (rxclk_20),
        .rxclk_3       (rxclk_21),
        .rxclk_4       (rxclk_22),
        .rxclk_5       (rxclk_23),
        .rxclk_6       (rxclk_24),
        .rxclk_7       (rxclk_25),
        .rxclk_8       (rxclk_26),
        .rx_rst_n_0    (rx_rst_n_18),
        .rx_rst_n_1    (rx_rst_n_19),
        .rx_rst_n_2    (rx_rst_n_20),
        .rx_rst_n_3    (rx_rst_n_21),
        .rx_rst_n_4    (rx_rst_n_22),
        .rx_rst_n_5    (rx_rst_n_23),
        .rx_rst_n_6    (rx_rst_n_24),
        .rx_rst_n_7    (rx_rst_n_25),
        .rx_rst_n_8    (rx_rst_n_26),
        .rx_data_0     (rx_data_18),
        .rx_data_1     (rx_data_19),
        .rx_data_2     (rx_data_20),
        .rx_data_3     (rx_data_21),
        .rx_data_4     (rx_data_22),
        .rx_data_5     (rx_data_23),
        .rx_data_6     (rx_data_24),
        .rx_data_7     (rx_data_25),
        .rx_data_8     (rx_data_26),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .col_data_0    (col_data[303:288]),
        .col_index_0   (col_index[113:108]),
        .col_valid_0   (col_valid[18]),
        .col_ready_0   (col_ready[18]),
        .col_data_1    (col_data[319:304]),
        .col_index_1   (col_index[119:114]),
        .col_valid_1   (col_valid[19]),
        .col_ready_1   (col_ready[19]),
        .col_data_2    (col_data[335:320]),
        .col_index_2   (col_index[125:120]),
        .col_valid_2   (col_valid[20]),
        .col_ready_2   (col_ready[20]),
        .col_data_3    (col_data[351:336]),
        .col_index_3   (col_index[131:126]),
        .col_valid_3   (col_valid[21]),
        .col_ready_3   (col_ready[21]),
        .col_data_4    (col_data[367:352]),
        .col_index_4   (col_index[137:132]),
        .col_valid_4   (col_valid[22]),
        .col_ready_4   (col_ready[22]),
        .col_data_5    (col_data[383:368]),
        .col_index_5   (col_index[143:138]),
        .col_valid_5   (col_valid[23]),
        .col_ready_5   (col_ready[23]),
        .col_data_6    (col_data[399:384]),
        .col_index_6   (col_index[149:144]),
        .col_valid_6   (col_valid[24]),
        .col_ready_6   (col_ready[24]),
        .col_data_7    (col_data[415:400]),
        .col_index_7   (col_index[155:150]),
        .col_valid_7   (col_valid[25]),
        .col_ready_7   (col_ready[25]),
        .col_data_8    (col_data[431:416]),
        .col_index_8   (col_index[161:156]),
        .col_valid_8   (col_valid[26]),
        .col_ready_8   (col_ready[26]),
        .lane_up_0     (lane_up[18]),
        .lane_fault_0  (lane_fault[18]),
        .lane_dead_0   (dead[18]),
        .lane_symerr_0 (lane_symerr[18]),
        .lane_up_1     (lane_up[19]),
        .lane_fault_1  (lane_fault[19]),
        .lane_dead_1   (dead[19]),
        .lane_symerr_1 (lane_symerr[19]),
        .lane_up_2     (lane_up[20]),
        .lane_fault_2  (lane_fault[20]),
        .lane_dead_2   (dead[20]),
        .lane_symerr_2 (lane_symerr[20]),
        .lane_up_3     (lane_up[21]),
        .lane_fault_3  (lane_fault[21]),
        .lane_dead_3   (dead[21]),
        .lane_symerr_3 (lane_symerr[21]),
        .lane_up_4     (lane_up[22]),
        .lane_fault_4  (lane_fault[22]),
        .lane_dead_4   (dead[22]),
        .lane_symerr_4 (lane_symerr[22]),
        .lane_up_5     (lane_up[23]),
        .lane_fault_5  (lane_fault[23]),
        .lane_dead_5   (dead[23]),
        .lane_symerr_5 (lane_symerr[23]),
        .lane_up_6     (lane_up[24]),
        .lane_fault_6  (lane_fault[24]),
        .lane_dead_6   (dead[24]),
        .lane_symerr_6 (lane_symerr[24]),
        .lane_up_7     (lane_up[25]),
        .lane_fault_7  (lane_fault[25]),
        .lane_dead_7   (dead[25]),
        .lane_symerr_7 (lane_symerr[25]),
        .lane_up_8     (lane_up[26]),
        .lane_fault_8  (lane_fault[26]),
        .lane_dead_8   (dead[26]),
        .lane_symerr_8 (lane_symerr[26]),
        .reg_valid     (reg_valid[2]),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata[95:64]),
        .reg_ack       (reg_ack[2]),
        .tck           (tck),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (lanes_scan_in[2]),
        .scan_out      (lanes_scan_out[2])
    );

    fecrx_lanes u_lanes_3 (
        .rxclk_0       (rxclk_27),
        .rxclk_1       (rxclk_28),
        .rxclk_2       (rxclk_29),
        .rxclk_3       (rxclk_30),
        .rxclk_4       (rxclk_31),
        .rxclk_5       (rxclk_32),
        .rxclk_6       (rxclk_33),
        .rxclk_7       (rxclk_34),
        .rxclk_8       (rxclk_35),
        .rx_rst_n_0    (rx_rst_n_27),
        .rx_rst_n_1    (rx_rst_n_28),
        .rx_rst_n_2    (rx_rst_n_29),
        .rx_rst_n_3    (rx_rst_n_30),
        .rx_rst_n_4    (rx_rst_n_31),
        .rx_rst_n_5    (rx_rst_n_32),
        .rx_rst_n_6    (rx_rst_n_33),
        .rx_rst_n_7    (rx_rst_n_34),
        .rx_rst_n_8    (rx_rst_n_35),
        .rx_data_0     (rx_data_27),
        .rx_data_1     (rx_data_28),
        .rx_data_2     (rx_data_29),
        .rx_data_3     (rx_data_30),
        .rx_data_4     (rx_data_31),
        .rx_data_5     (rx_data_32),
        .rx_data_6     (rx_data_33),
        .rx_data_7     (rx_data_34),
        .rx_data_8     (rx_data_35),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .col_data_0    (col_data[447:432]),
        .col_index_0   (col_index[167:162]),
        .col_valid_0   (col_valid[27]),
        .col_ready_0   (col_ready[27]),
        .col_data_1    (col_data[463:448]),
        .col_index_1   (col_index[173:168]),
        .col_valid_1   (col_valid[28]),
        .col_ready_1   (col_ready[28]),
        .col_data_2    (col_data[479:464]),
        .col_index_2   (col_index[179:174]),
        .col_valid_2   (col_valid[29]),
        .col_ready_2   (col_ready[29]),
        .col_data_3    (col_data[495:480]),
        .col_index_3   (col_index[185:180]),
        .col_valid_3   (col_valid[30]),
        .col_ready_3   (col_ready[30]),
        .col_data_4    (col_data[511:496]),
        .col_index_4   (col_index[191:186]),
        .col_valid_4   (col_valid[31]),
        .col_ready_4   (col_ready[31]),
        .col_data_5    (col_data[527:512]),
        .col_index_5   (col_index[197:192]),
        .col_valid_5   (col_valid[32]),
        .col_ready_5   (col_ready[32]),
        .col_data_6    (col_data[543:528]),
        .col_index_6   (col_index[203:198]),
        .col_valid_6   (col_valid[33]),
        .col_ready_6   (col_ready[33]),
        .col_data_7    (col_data[559:544]),
        .col_index_7   (col_index[209:204]),
        .col_valid_7   (col_valid[34]),
        .col_ready_7   (col_ready[34]),
        .col_data_8    (col_data[575:560]),
        .col_index_8   (col_index[215:210]),
        .col_valid_8   (col_valid[35]),
        .col_ready_8   (col_ready[35]),
        .lane_up_0     (lane_up[27]),
        .lane_fault_0  (lane_fault[27]),
        .lane_dead_0   (dead[27]),
        .lane_symerr_0 (lane_symerr[27]),
        .lane_up_1     (lane_up[28]),
        .lane_fault_1  (lane_fault[28]),
        .lane_dead_1   (dead[28]),
        .lane_symerr_1 (lane_symerr[28]),
        .lane_up_2     (lane_up[29]),
        .lane_fault_2  (lane_fault[29]),
        .lane_dead_2   (dead[29]),
        .lane_symerr_2 (lane_symerr[29]),
        .lane_up_3     (lane_up[30]),
        .lane_fault_3  (lane_fault[30]),
        .lane_dead_3   (dead[30]),
        .lane_symerr_3 (lane_symerr[30]),
        .lane_up_4     (lane_up[31]),
        .lane_fault_4  (lane_fault[31]),
        .lane_dead_4   (dead[31]),
        .lane_symerr_4 (lane_symerr[31]),
        .lane_up_5     (lane_up[32]),
        .lane_fault_5  (lane_fault[32]),
        .lane_dead_5   (dead[32]),
        .lane_symerr_5 (lane_symerr[32]),
        .lane_up_6     (lane_up[33]),
        .lane_fault_6  (lane_fault[33]),
        .lane_dead_6   (dead[33]),
        .lane_symerr_6 (lane_symerr[33]),
        .lane_up_7     (lane_up[34]),
        .lane_fault_7  (lane_fault[34]),
        .lane_dead_7   (dead[34]),
        .lane_symerr_7 (lane_symerr[34]),
        .lane_up_8     (lane_up[35]),
        .lane_fault_8  (lane_fault[35]),
        .lane_dead_8   (dead[35]),
        .lane_symerr_8 (lane_symerr[35]),
        .reg_valid     (reg_valid[3]),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata[127:96]),
        .reg_ack       (reg_ack[3]),
        .tck           (tck),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (lanes_scan_in[3]),
        .scan_out      (lanes_scan_out[3])
    );

    // ------------------------------------------------------------------------
    // Read groups of nine lanes
    // ------------------------------------------------------------------------

    wire [35:0]  written;
    wire [215:0] write_index;
    wire [35:0]  waiting;
    wire [35:0]  index_error;
    wire [575:0] sram_words;

    wire [19:0]  group_address;
    wire [23:0]  writer_pointer;
    wire [3:0]   group_enable;
    wire [3:0]   group_ready;
    wire [23:0]  group_index;
    wire [3:0]   group_valid;
    wire [47:0]  stage_clk;
    wire [255:0] partial_syndromes;

    wire         link_up;
    wire         pointer_load;
    wire         pop_pause;
    wire [5:0]   pointer_start;
    wire [35:0]  behind;
    wire [35:0]  following;
    wire [35:0]  judged_behind;
    wire [35:0]  judged_near;
    wire [5:0]   reference_lag;
    wire         reference_valid;
    wire [35:0]  reg_clear;
    wire         enable_next;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            fecrx_read_group u_read (
                .clk            (clk),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .link_up        (link_up),
                .pointer_load   (pointer_load),
                .pointer_start  (pointer_start),
                .enable_next    (enable_next),
                .write_index    (write_index[group*54 +: 54]),
                .dead           (dead[group*9 +: 9]),
                .clearing       (reg_clear[group*9 +: 9]),
                .behind         (behind[group*9 +: 9]),
                .reference_lag  (reference_lag),
                .read_address   (group_address[group*5 +: 5]),
                .writer_pointer (writer_pointer[group*6 +: 6]),
                .read_enable    (group_enable[group]),
                .group_ready    (group_ready[group]),
                .waiting        (waiting[group*9 +: 9]),
                .judged_behind  (judged_behind[group*9 +: 9]),
                .judged_near    (judged_near[group*9 +: 9]),
                .read_index     (group_index[group*6 +: 6]),
                .read_valid     (group_valid[group]),
                .stage_clk      (stage_clk[group*12 +: 12])
            );

            fecrx_syndrome_group #(
                .GROUP (group)
            ) u_syndrome (
                .clk  (clk),
                .data (sram_words[group*144 +: 144]),
                .psyn (partial_syndromes[group*64 +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane slices: deskew writer, SRAM and column
    // ------------------------------------------------------------------------

    wire [35:0]  stall;
    wire [7:0]   fix_valid;
    wire [47:0]  fix_lane;
    wire [63:0]  fix_value;
    wire [35:0]  symerr;

    // Only lane 0's corrected word is read at E10, as the flit header
    /* verilator lint_off UNUSEDSIGNAL */
    wire [511:0] corrected_words;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar lane;
    generate
        for (lane = 0; lane < 36; lane = lane + 1) begin : g_lane
            localparam GROUP = lane / 9;

            wire        ram_wen;
            wire [4:0]  ram_waddr;
            wire [21:0] ram_wdata;
            wire [21:0] ram_rdata;

            fecrx_deskew_writer u_writer (
                .clk             (clk),
                .rst_n           (rst_n),
                .scan_en         (scan_en),
                .col_data        (col_data[lane*16 +: 16]),
                .col_index       (col_index[lane*6 +: 6]),
                .col_valid       (col_valid[lane]),
                .col_ready       (col_ready[lane]),
                .lane_up         (lane_up[lane]),
                .link_up         (link_up),
                .pop_pause       (pop_pause),
                .read_pointer    (writer_pointer[GROUP*6 +: 6]),
                .dead            (dead[lane]),
                .reader_waiting  (waiting[lane]),
                .reference_valid (reference_valid),
                .judged_behind   (judged_behind[lane]),
                .judged_near     (judged_near[lane]),
                .ram_wen         (ram_wen),
                .ram_waddr       (ram_waddr),
                .ram_wdata       (ram_wdata),
                .write_index     (write_index[lane*6 +: 6]),
                .written         (written[lane]),
                .following       (following[lane]),
                .behind          (behind[lane]),
                .stall           (stall[lane])
            );

            deskew_ram u_deskew_ram (
                .clk   (clk),
                .wen   (ram_wen),
                .waddr (ram_waddr),
                .wdata (ram_wdata),
                .ren   (group_enable[GROUP]),
                .raddr (group_address[GROUP*5 +: 5]),
                .rdata (ram_rdata)
            );

            if (lane < 32) begin : g_data
                fecrx_lane_column #(
                    .LANE (lane)
                ) u_column (
                    .clk            (clk),
                    .rst_n          (rst_n),
                    .stage_clk      (stage_clk[GROUP*12 +: 12]),
                    .ram_rdata      (ram_rdata),
                    .read_index     (group_index[GROUP*6 +: 6]),
                    .read_valid     (group_valid[GROUP]),
                    .index_error    (index_error[lane]),
                    .sram_word      (sram_words[lane*16 +: 16]),
                    .fix_valid      (fix_valid),
                    .fix_lane       (fix_lane),
                    .fix_value      (fix_value),
                    .symerr         (symerr[lane]),
                    .lane_symerr    (lane_symerr[lane]),
                    .corrected_word (corrected_words[lane*16 +: 16]),
                    .beat_word      (beat_data[lane*16 +: 16])
                );
            end else begin : g_parity
                fecrx_parity_column u_column (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .stage_clk   (stage_clk[GROUP*12]),
                    .ram_rdata   (ram_rdata),
                    .read_index  (group_index[GROUP*6 +: 6]),
                    .read_valid  (group_valid[GROUP]),
                    .index_error (index_error[lane]),
                    .sram_word   (sram_words[lane*16 +: 16]),
                    .symerr      (symerr[lane]),
                    .lane_symerr (lane_symerr[lane])
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read control and lane map
    // ------------------------------------------------------------------------

    wire         read_boundary;
    wire         read_bank;
    wire         poison_read;
    wire         no_detect_read;
    wire         decode_valid;
    wire         decode_bank;
    wire         decode_done;
    wire [1:0]   uncorrectable;
    wire [2:0]   symerr_count;
    wire [35:0]  index_mark;
    wire         beat_valid_e10;
    wire [1:0]   beat_number_e10;
    wire         beat_poison_e10;
    wire         beat_no_detect_e10;
    wire         beat_corrected_e10;

    wire [2:0]   bank0_f;
    wire [2:0]   bank1_f;
    wire [23:0]  bank0_pos;
    wire [23:0]  bank1_pos;
    wire [39:0]  bank0_lam;
    wire [39:0]  bank1_lam;
    wire [127:0] bank0_amat;
    wire [127:0] bank1_amat;
    wire [35:0]  bank0_map;
    wire [35:0]  bank1_map;
    wire [35:0]  active_map;
    wire [2:0]   f_active;
    wire         solver_busy;
    wire         map_pending;
    wire         poisoning;

    fecrx_read_control u_read_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .dead            (dead),
        .clearing        (reg_clear),
        .written         (written),
        .behind          (behind),
        .following       (following),
        .write_index     (write_index),
        .group_ready     (group_ready),
        .index_error     (index_error),
        .bank0_map       (bank0_map),
        .bank1_map       (bank1_map),
        .read_bank       (read_bank),
        .poison_read     (poison_read),
        .no_detect_read  (no_detect_read),
        .decode_done     (decode_done),
        .uncorrectable   (uncorrectable),
        .fix_valid       (fix_valid),
        .link_up         (link_up),
        .pointer_load    (pointer_load),
        .pop_pause       (pop_pause),
        .pointer_start   (pointer_start),
        .reference_lag   (reference_lag),
        .reference_valid (reference_valid),
        .enable_next     (enable_next),
        .read_boundary   (read_boundary),
        .decode_valid    (decode_valid),
        .decode_bank     (decode_bank),
        .index_mark      (index_mark),
        .beat_valid      (beat_valid_e10),
        .beat_number     (beat_number_e10),
        .beat_poison     (beat_poison_e10),
        .beat_no_detect  (beat_no_detect_e10),
        .beat_corrected  (beat_corrected_e10)
    );

    wire [35:0]  reg_mark;
    wire         clear_refused;
    wire         event_enable;
    wire         event_ready;
    wire         event_valid;
    wire [1:0]   event_code;
    wire [2:0]   event_cause;
    wire [5:0]   event_lane;
    wire         event_overrun;

    fecrx_lane_map u_lane_map (
        .clk            (clk),
        .rst_n          (rst_n),
        .lane_up        (lane_up),
        .lane_fault     (lane_fault),
        .rx_rst_n       (rx_rst_n),
        .stall          (stall),
        .index_mark     (index_mark),
        .reg_mark       (reg_mark),
        .reg_clear      (reg_clear),
        .event_enable   (event_enable),
        .event_ready    (event_ready),
        .read_boundary  (read_boundary),
        .dead           (dead),
        .clear_refused  (clear_refused),
        .read_bank      (read_bank),
        .poison_read    (poison_read),
        .no_detect_read (no_detect_read),
        .bank0_f        (bank0_f),
        .bank1_f        (bank1_f),
        .bank0_pos      (bank0_pos),
        .bank1_pos      (bank1_pos),
        .bank0_lam      (bank0_lam),
        .bank1_lam      (bank1_lam),
        .bank0_amat     (bank0_amat),
        .bank1_amat     (bank1_amat),
        .bank0_map      (bank0_map),
        .bank1_map      (bank1_map),
        .active_map     (active_map),
        .f_active       (f_active),
        .solver_busy    (solver_busy),
        .map_pending    (map_pending),
        .poisoning      (poisoning),
        .event_valid    (event_valid),
        .event_code     (event_code),
        .event_cause    (event_cause),
        .event_lane     (event_lane),
        .event_overrun  (event_overrun)
    );

    // ------------------------------------------------------------------------
    // Decoder, E2 to E9
    // ------------------------------------------------------------------------

    fecrx_decoder u_decoder (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (decode_valid),
        .in_bank       (decode_bank),
        .psyn_0        (partial_syndromes[63:0]),
        .psyn_1        (partial_syndromes[127:64]),
        .psyn_2        (partial_syndromes[191:128]),
        .psyn_3        (partial_syndromes[255:192]),
        .bank0_f       (bank0_f),
        .bank1_f       (bank1_f),
        .bank0_pos     (bank0_pos),
        .bank1_pos     (bank1_pos),
        .bank0_lam     (bank0_lam),
        .bank1_lam     (bank1_lam),
        .bank0_amat    (bank0_amat),
        .bank1_amat    (bank1_amat),
        .out_valid     (decode_done),
        .fix_valid     (fix_valid),
        .fix_lane      (fix_lane),
        .fix_value     (fix_value),
        .uncorrectable (uncorrectable),
        .symerr        (symerr),
        .symerr_count  (symerr_count)
    );

    // ------------------------------------------------------------------------
    // Flit layer, E11 and E12
    // ------------------------------------------------------------------------

    wire [4:0]  counter_clear;
    wire [7:0]  credits;
    wire [31:0] flits_sent;
    wire [31:0] flits_dropped;
    wire [31:0] flits_poisoned;
    wire [31:0] seq_errors;
    wire [31:0] symbols_corrected;

    fecrx_flit u_flit (
        .clk               (clk),
        .rst_n             (rst_n),
        .credit_return     (credit_return),
        .valid             (beat_valid_e10),
        .number            (beat_number_e10),
        .poison            (beat_poison_e10),
        .no_detect         (beat_no_detect_e10),
        .corrected         (beat_corrected_e10),
        .header            (corrected_words[7:0]),
        .decode_done       (decode_done),
        .symerr_count      (symerr_count),
        .counter_clear     (counter_clear),
        .beat_valid        (beat_valid),
        .beat_side         (beat_side),
        .credits           (credits),
        .flits_sent        (flits_sent),
        .flits_dropped     (flits_dropped),
        .flits_poisoned    (flits_poisoned),
        .seq_errors        (seq_errors),
        .symbols_corrected (symbols_corrected)
    );

    // ------------------------------------------------------------------------
    // Register block
    // ------------------------------------------------------------------------

    fecrx_regs u_regs (
        .clk               (clk),
        .rst_n             (rst_n),
        .cfg_in_valid      (cfg_in_valid),
        .cfg_in_ready      (cfg_in_ready),
        .cfg_in_data       (cfg_in_data),
        .cfg_out_valid     (cfg_out_valid),
        .cfg_out_ready     (cfg_out_ready),
        .cfg_out_data      (cfg_out_data),
        .link_up           (link_up),
        .solver_busy       (solver_busy),
        .map_pending       (map_pending),
        .poisoning         (poisoning),
        .f_active          (f_active),
        .dead              (dead),
        .active_map        (active_map),
        .credits           (credits),
        .flits_sent        (flits_sent),
        .flits_dropped     (flits_dropped),
        .flits_poisoned    (flits_poisoned),
        .seq_errors        (seq_errors),
        .symbols_corrected (symbols_corrected),
        .clear_refused     (clear_refused),
        .event_valid       (event_valid),
        .event_code        (event_code),
        .event_cause       (event_cause),
        .event_lane        (event_lane),
        .event_overrun     (event_overrun),
        .event_enable      (event_enable),
        .event_ready       (event_ready),
        .reg_mark          (reg_mark),
        .reg_clear         (reg_clear),
        .counter_clear     (counter_clear),
        .reg_valid         (reg_valid),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .reg_ack           (reg_ack)
    );

    // The flow stitches the chain, so the top's own output is tied off here
    assign scan_out = 1'b0;

endmodule
