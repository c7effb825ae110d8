// ============================================================================
// fecrx_lane_rx.v : lane clock side of one lane slice
// ============================================================================

module fecrx_lane_rx #(
    parameter [30:0] SEED       = 31'h12345678,
    parameter        EB_DEPTH   = 16,
    parameter        ADDR_WIDTH = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire [15:0]           rx_data,
    input  wire                  lane_dead,
    input  wire [ADDR_WIDTH:0]   rd_gray,
    output reg  [ADDR_WIDTH:0]   wr_gray,
    input  wire [ADDR_WIDTH-1:0] eb_raddr,
    output wire [19:0]           eb_rdata,
    output wire                  locked,
    output wire [3:0]            offset
);

    wire align_locked;

    // ------------------------------------------------------------------------
    // Crossings from the core clock
    // ------------------------------------------------------------------------

    wire                training;
    wire [ADDR_WIDTH:0] rd_gray_sync;

    fecrx_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_dead_sync (
        .clk (clk),
        .d   (lane_dead),
        .q   (training)
    );

    fecrx_sync #(
        .WIDTH  (ADDR_WIDTH + 1),
        .STAGES (2)
    ) u_rd_gray_sync (
        .clk (clk),
        .d   (rd_gray),
        .q   (rd_gray_sync)
    );

    // ------------------------------------------------------------------------
    // Alignment and lock
    // ------------------------------------------------------------------------

    wire [15:0] beat_data;
    wire        beat_sync;
    wire        beat_locked;
    wire        beat_marker_err;
    wire        beat_prbs_check;
    wire        sync_ahead;
    wire        drop;

    fecrx_lane_align u_align (
        .clk             (clk),
        .rst_n           (rst_n),
        .rx_data         (rx_data),
        .training        (training),
        .restart         (drop),
        .beat_data       (beat_data),
        .beat_sync       (beat_sync),
        .beat_locked     (beat_locked),
        .beat_marker_err (beat_marker_err),
        .beat_prbs_check (beat_prbs_check),
        .sync_ahead      (sync_ahead),
        .locked          (align_locked),
        .offset          (offset)
    );

    // ------------------------------------------------------------------------
    // Descrambler and training checks
    // ------------------------------------------------------------------------

    wire [15:0] keystream;

    fecrx_keystream #(
        .SEED (SEED)
    ) u_keystream (
        .clk  (clk),
        .load (sync_ahead),
        .word (keystream)
    );

    wire [15:0] descrambled = beat_data ^ keystream;
    wire        prbs_err    = beat_prbs_check & (|descrambled);

    // ------------------------------------------------------------------------
    // Elastic buffer write side
    // ------------------------------------------------------------------------

    reg                  writing_q;
    reg [ADDR_WIDTH:0]   wr_bin;

    wire [ADDR_WIDTH:0] wr_bin_next  = wr_bin + 1'b1;
    wire [ADDR_WIDTH:0] wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
    wire [ADDR_WIDTH:0] full_gray    = {~rd_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_sync[ADDR_WIDTH-2:0]};
    wire                full         = (wr_gray == full_gray);
    // The pointers clear as soon as the reset is asserted, while the lock
    // and the write state clear only at the next lane clock edge, so the
    // reset itself blocks writing. A beat written into entry 0 meanwhile
    // could be read under an older index before the core side sees the reset.
    wire                write_req    = beat_locked & (writing_q | beat_sync) & rst_n;
    wire                write_en     = write_req & ~full;
    wire [19:0]         entry        = {~writing_q, beat_sync, beat_marker_err, prbs_err, descrambled};

    assign drop = write_req & full;

    always @(posedge clk) begin
        if (!rst_n) begin
            writing_q <= 1'b0;
        end else if (drop | ~beat_locked) begin
            writing_q <= 1'b0;
        end else if (write_en) begin
            writing_q <= 1'b1;
        end
    end

    // Pointers reset without a clock, so a lane reset with a stopped clock
    // still empties the buffer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_bin  <= {(ADDR_WIDTH + 1){1'b0}};
            wr_gray <= {(ADDR_WIDTH + 1){1'b0}};
        end else if (write_en) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_gray_next;
        end
    end

    // Lock reads as lost from the moment a reset is asserted, also with the
    // lane clock stopped, because the lock state itself resets synchronously
    assign locked = align_locked & rst_n;

    fecrx_eb_store #(
        .DEPTH      (EB_DEPTH),
        .ADDR_WIDTH (ADDR_WIDTH)
    ) u_store (
        .wclk    (clk),
        .scan_en (scan_en),
        .wen     (write_en),
        .waddr   (wr_bin[ADDR_WIDTH-1:0]),
        .wdata   (entry),
        .raddr   (eb_raddr),
        .rdata   (eb_rdata)
    );

endmodule
