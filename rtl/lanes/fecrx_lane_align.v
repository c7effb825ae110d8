// ============================================================================
// fecrx_lane_align.v : word aligner and marker lock
// ============================================================================

module fecrx_lane_align (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] rx_data,
    input  wire        training,
    input  wire        restart,
    output reg  [15:0] beat_data,
    output reg         beat_sync,
    output reg         beat_locked,
    output reg         beat_marker_err,
    output reg         beat_prbs_check,
    output wire        sync_ahead,
    output wire        locked,
    output wire [3:0]  offset
);

    localparam [9:0] MARKER = 10'h34E;

    localparam [1:0] HUNT   = 2'b00;
    localparam [1:0] VERIFY = 2'b01;
    localparam [1:0] LOCKED = 2'b10;

    // ------------------------------------------------------------------------
    // Capture and window
    // ------------------------------------------------------------------------

    reg [15:0] data_q;
    reg [15:0] prev_q;
    reg [15:0] prev2_q;

    always @(posedge clk) begin
        data_q  <= rx_data;
        prev_q  <= data_q;
        prev2_q <= prev_q;
    end

    wire [30:6] window_in = {data_q[14:0], prev_q[15:6]};
    wire [30:0] window    = {prev_q[14:0], prev2_q};

    // ------------------------------------------------------------------------
    // Marker search at all sixteen offsets
    // ------------------------------------------------------------------------

    // The match vector is registered beside a one-cycle-later copy of the
    // window, so the compare and the lock decision sit in separate cycles.
    wire [15:0] match_in;
    reg  [15:0] match_q;

    genvar o;
    generate
        for (o = 0; o < 16; o = o + 1) begin : g_match
            assign match_in[o] = (window_in[o+15:o+6] == MARKER);
        end
    endgenerate

    always @(posedge clk) begin
        match_q <= match_in;
    end

    // Word and marker flag at the held offset, one cycle ahead. After a new
    // offset is taken the next beat still uses the old one, which is harmless
    // because the first check comes 32 beats later.
    reg  [3:0]  offset_q;
    reg  [15:0] aligned;
    reg         marker_here;
    wire [30:0] window_ahead = {data_q[14:0], prev_q};

    always @(posedge clk) begin
        aligned     <= window_ahead[{1'b0, offset_q} +: 16];
        marker_here <= match_in[offset_q];
    end

    // Lowest matching offset
    reg [3:0] hunt_offset;
    integer   bit_index;

    always @(*) begin
        hunt_offset = 4'd0;
        for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
            if (match_q[bit_index]) begin
                hunt_offset = bit_index[3:0];
            end
        end
    end

    wire       hunt_found = |match_q;
    wire [5:0] hunt_seq   = window[{1'b0, hunt_offset} +: 6];

    // ------------------------------------------------------------------------
    // Lock state
    // ------------------------------------------------------------------------

    reg [1:0] state_q;
    reg [5:0] seq_q;
    reg [5:0] index_q;
    reg [1:0] misses_q;

    wire        marker_beat   = (index_q[4:0] == 5'd0);
    wire [5:0]  seq_expected  = seq_q + 6'd1;
    wire        verify_pass   = marker_here & (aligned[5:0] == seq_expected);
    wire        marker_ok     = marker_here & (aligned[0] == index_q[5]);

    reg [1:0] state_next;
    reg [3:0] offset_next;
    reg [5:0] seq_next;
    reg [5:0] index_next;
    reg [1:0] misses_next;
    reg       locked_next;
    reg       marker_err_next;

    always @(*) begin
        state_next      = state_q;
        offset_next     = offset_q;
        seq_next        = seq_q;
        index_next      = index_q + 6'd1;
        misses_next     = misses_q;
        locked_next     = 1'b0;
        marker_err_next = 1'b0;

        case (state_q)
            VERIFY: begin
                if (marker_beat & verify_pass) begin
                    state_next  = LOCKED;
                    misses_next = 2'd0;
                    locked_next = 1'b1;
                end else if (marker_beat) begin
                    state_next = HUNT;
                end
            end

            LOCKED: begin
                locked_next = 1'b1;
                if (!training) begin
                    misses_next = 2'd0;
                end else if (marker_beat & marker_ok) begin
                    misses_next = 2'd0;
                end else if (marker_beat) begin
                    marker_err_next = 1'b1;
                    misses_next     = misses_q + 2'd1;
                    if (misses_q == 2'd3) begin
                        state_next  = HUNT;
                        locked_next = 1'b0;
                    end
                end
            end

            default: begin
                if (hunt_found) begin
                    state_next  = VERIFY;
                    offset_next = hunt_offset;
                    seq_next    = hunt_seq;
                    index_next  = {hunt_seq[0], 5'd1};
                end
            end
        endcase

        // Elastic buffer overflow drops the lock
        if (restart) begin
            state_next  = HUNT;
            locked_next = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state_q     <= HUNT;
            offset_q    <= 4'd0;
            seq_q       <= 6'd0;
            index_q     <= 6'd0;
            misses_q    <= 2'd0;
            beat_locked <= 1'b0;
        end else begin
            state_q     <= state_next;
            offset_q    <= offset_next;
            seq_q       <= seq_next;
            index_q     <= index_next;
            misses_q    <= misses_next;
            beat_locked <= locked_next;
        end
    end

    // ------------------------------------------------------------------------
    // Aligned beat to the descrambler
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        beat_data       <= aligned;
        beat_sync       <= sync_ahead;
        beat_marker_err <= marker_err_next;
        beat_prbs_check <= training & ~marker_beat;
    end

    // The keystream register loads its seed with this beat
    assign sync_ahead = (index_q == 6'd0);

    assign locked = state_q[1];
    assign offset = offset_q;

endmodule
