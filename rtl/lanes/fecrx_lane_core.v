// ============================================================================
// fecrx_lane_core.v : core clock side of one lane slice
// ============================================================================

module fecrx_lane_core #(
    parameter ADDR_WIDTH = 4
) (
    input  wire                  clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire                  rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire                  scan_mode,
    input  wire                  lane_rst_n_in,
    input  wire [ADDR_WIDTH:0]   wr_gray,
    output reg  [ADDR_WIDTH:0]   rd_gray,
    output wire [ADDR_WIDTH-1:0] eb_raddr,
    input  wire [19:0]           eb_rdata,
    input  wire                  locked,
    input  wire [3:0]            offset,
    output reg  [15:0]           col_data,
    output reg  [5:0]            col_index,
    output reg                   col_valid,
    input  wire                  col_ready,
    output reg                   lane_up,
    output reg                   lane_fault,
    input  wire                  lane_dead,
    input  wire                  lane_symerr,
    input  wire                  window_end,
    input  wire [7:0]            threshold,
    input  wire [3:0]            counter_clear,
    output wire [7:0]            status,
    output wire [63:0]           counts
);

    // ------------------------------------------------------------------------
    // Crossings from the lane clock
    // ------------------------------------------------------------------------

    wire                lane_rst_sync;
    wire [ADDR_WIDTH:0] wr_gray_sync;
    wire [4:0]          lock_sync;

    // Plain flops on both edges of the lane reset: the write pointer takes
    // one stage more, so col_valid is blocked before a reset pointer arrives.
    fecrx_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_lane_reset_sync (
        .clk (clk),
        .d   (lane_rst_n_in),
        .q   (lane_rst_sync)
    );

    fecrx_sync #(
        .WIDTH  (ADDR_WIDTH + 1),
        .STAGES (3)
    ) u_wr_gray_sync (
        .clk (clk),
        .d   (wr_gray),
        .q   (wr_gray_sync)
    );

    fecrx_sync #(
        .WIDTH  (5),
        .STAGES (2)
    ) u_lock_sync (
        .clk (clk),
        .d   ({offset, locked}),
        .q   (lock_sync)
    );

    wire lane_rst_n = lane_rst_sync | scan_mode;

    // ------------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------------

    reg [ADDR_WIDTH:0] rd_bin;

    wire                empty       = (rd_gray == wr_gray_sync);
    wire                head_free   = ~col_valid | col_ready;
    wire                pop         = head_free & ~empty & lane_rst_n;
    wire [ADDR_WIDTH:0] rd_bin_next = rd_bin + 1'b1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_bin  <= {(ADDR_WIDTH + 1){1'b0}};
            rd_gray <= {(ADDR_WIDTH + 1){1'b0}};
        end else if (!lane_rst_n) begin
            rd_bin  <= {(ADDR_WIDTH + 1){1'b0}};
            rd_gray <= {(ADDR_WIDTH + 1){1'b0}};
        end else if (pop) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    assign eb_raddr = rd_bin[ADDR_WIDTH-1:0];

    // ------------------------------------------------------------------------
    // Head entry and beat index
    // ------------------------------------------------------------------------

    wire        entry_first      = eb_rdata[19];
    wire        entry_sync       = eb_rdata[18];
    wire        entry_marker_err = eb_rdata[17];
    wire        entry_prbs_err   = eb_rdata[16];
    wire [15:0] entry_data       = eb_rdata[15:0];

    reg       synced_q;
    reg       first_seen_q;
    reg [5:0] next_index_q;
    reg       head_marker_err;
    reg       head_prbs_err;
    reg       head_align_err;

    wire keep    = synced_q | entry_sync;
    wire load    = pop & keep;
    wire discard = pop & ~keep;

    // A sync entry restarts the count, any other must follow index 63
    wire align_err = entry_sync & ((~entry_first & (next_index_q != 6'd0)) | (entry_first & first_seen_q));

    always @(posedge clk) begin
        if (!rst_n | !lane_rst_n) begin
            col_valid       <= 1'b0;
            col_data        <= 16'd0;
            col_index       <= 6'd0;
            head_marker_err <= 1'b0;
            head_prbs_err   <= 1'b0;
            head_align_err  <= 1'b0;
            synced_q        <= 1'b0;
            first_seen_q    <= 1'b0;
            next_index_q    <= 6'd0;
        end else if (load) begin
            col_valid       <= 1'b1;
            col_data        <= entry_data;
            col_index       <= entry_sync ? 6'd0 : next_index_q;
            head_marker_err <= entry_marker_err;
            head_prbs_err   <= entry_prbs_err;
            head_align_err  <= align_err;
            synced_q        <= 1'b1;
            first_seen_q    <= first_seen_q | entry_first;
            next_index_q    <= entry_sync ? 6'd1 : next_index_q + 6'd1;
        end else if (head_free) begin
            col_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Error counters
    // ------------------------------------------------------------------------

    // Increments are registered first, so that col_ready and lane_symerr
    // from the top only reach a flop inside their port budget
    wire transfer = col_valid & col_ready;

    reg marker_inc;
    reg prbs_inc;
    reg symbol_inc;
    reg align_inc;

    always @(posedge clk) begin
        if (!rst_n) begin
            marker_inc <= 1'b0;
            prbs_inc   <= 1'b0;
            symbol_inc <= 1'b0;
            align_inc  <= 1'b0;
        end else begin
            marker_inc <= (transfer & head_marker_err) | (discard & entry_marker_err);
            prbs_inc   <= (transfer & head_prbs_err) | (discard & entry_prbs_err);
            symbol_inc <= lane_symerr;
            align_inc  <= transfer & head_align_err;
        end
    end

    wire [15:0] marker_count;
    wire [15:0] prbs_count;
    wire [15:0] symbol_count;
    wire [15:0] align_count;

    fecrx_err_counter u_marker_count (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (marker_inc),
        .clear     (counter_clear[0]),
        .count     (marker_count)
    );

    fecrx_err_counter u_prbs_count (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (prbs_inc),
        .clear     (counter_clear[1]),
        .count     (prbs_count)
    );

    fecrx_err_counter u_symbol_count (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (symbol_inc),
        .clear     (counter_clear[2]),
        .count     (symbol_count)
    );

    fecrx_err_counter u_align_count (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (align_inc),
        .clear     (counter_clear[3]),
        .count     (align_count)
    );

    assign counts = {align_count, symbol_count, prbs_count, marker_count};

    // ------------------------------------------------------------------------
    // Fault window
    // ------------------------------------------------------------------------

    // Only a live lane's errors count toward a fault. Training flags of a
    // lane still arrive for a few beats after it is cleared and would mark
    // it dead again at once.
    reg [1:0] events_q;
    reg [7:0] fault_count_q;

    // An increment is judged by the dead bit of the entry or beat it
    // reports. An alignment error is registered one cycle after its
    // transfer. A symbol error reaches this point 11 cycles after the top
    // read its beat, so symbol errors count only once the lane has been
    // live for 15 cycles; earlier ones report beats read while it was dead.
    localparam [3:0] SYMBOL_HOLD = 4'd15;

    reg       align_dead_q;
    reg [3:0] symbol_hold_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            align_dead_q  <= 1'b1;
            symbol_hold_q <= SYMBOL_HOLD;
        end else begin
            align_dead_q <= lane_dead;
            if (lane_dead) begin
                symbol_hold_q <= SYMBOL_HOLD;
            end else if (symbol_hold_q != 4'd0) begin
                symbol_hold_q <= symbol_hold_q - 4'd1;
            end
        end
    end

    wire       live_symbol = symbol_inc & ~lane_dead & (symbol_hold_q == 4'd0);
    wire       live_align  = align_inc & ~align_dead_q;
    wire [1:0] events      = {1'b0, live_symbol} + {1'b0, live_align};
    wire [8:0] fault_sum   = {1'b0, fault_count_q} + {7'd0, events_q};
    wire       fault_over  = (fault_sum > {1'b0, threshold});

    always @(posedge clk) begin
        if (!rst_n) begin
            events_q      <= 2'd0;
            fault_count_q <= 8'd0;
            lane_fault    <= 1'b0;
        end else begin
            events_q   <= events;
            lane_fault <= fault_over | ~lane_rst_n;
            if (fault_over | window_end) begin
                fault_count_q <= 8'd0;
            end else begin
                fault_count_q <= fault_sum[7:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane status
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_up <= 1'b0;
        end else begin
            lane_up <= lock_sync[0] & lane_rst_n;
        end
    end

    assign status = {lock_sync[4:1], lock_sync[0], lane_dead, ~lane_rst_n, lane_up};

endmodule
