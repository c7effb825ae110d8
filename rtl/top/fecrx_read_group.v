// ============================================================================
// fecrx_read_group.v : read pointer copy for nine deskew SRAMs
// ============================================================================

module fecrx_read_group (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        link_up,
    input  wire        pointer_load,
    input  wire [5:0]  pointer_start,
    input  wire        enable_next,
    input  wire [53:0] write_index,
    input  wire [8:0]  dead,
    input  wire [8:0]  clearing,
    input  wire [8:0]  behind,
    input  wire [5:0]  reference_lag,
    output wire [4:0]  read_address,
    output reg  [5:0]  writer_pointer,
    output reg         read_enable,
    output wire        group_ready,
    output wire [8:0]  waiting,
    output wire [8:0]  judged_behind,
    output wire [8:0]  judged_near,
    output reg  [5:0]  read_index,
    output wire        read_valid,
    output wire [11:0] stage_clk
);

    // ------------------------------------------------------------------------
    // Pointer and look-ahead enable
    // ------------------------------------------------------------------------

    reg [5:0] read_pointer;

    // The writers' window checks take their own copy of the pointer, which
    // halves the load on the copy that addresses the SRAMs
    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer   <= 6'd0;
            writer_pointer <= 6'd0;
            read_enable    <= 1'b0;
        end else if (pointer_load) begin
            read_pointer   <= pointer_start;
            writer_pointer <= pointer_start;
            read_enable    <= 1'b0;
        end else begin
            read_pointer   <= read_pointer + {5'd0, read_enable};
            writer_pointer <= writer_pointer + {5'd0, read_enable};
            read_enable    <= enable_next;
        end
    end

    // ------------------------------------------------------------------------
    // Entry after the next one written
    // ------------------------------------------------------------------------

    // w - r is registered a cycle early to keep the subtractor off the
    // enable path. The pointer has since moved by the last enable, and the
    // stale w can only be low, so the test stays on the safe side. The
    // first cycle after a pointer load is blocked by the caller. A lane
    // that its writer holds behind the reader is never ready, and any
    // other lies 0 to 33 entries ahead, so its distance compares unsigned.
    reg read_enable_last;

    always @(posedge clk) begin
        if (!rst_n || pointer_load) begin
            read_enable_last <= 1'b0;
        end else begin
            read_enable_last <= read_enable;
        end
    end

    wire [1:0] pointer_step = {1'b0, read_enable_last} + {1'b0, read_enable};

    genvar lane;
    generate
        for (lane = 0; lane < 9; lane = lane + 1) begin : g_lane
            reg  [5:0] distance;
            wire       ahead_one   = distance != 6'd0;
            wire       ahead_two   = distance[5:1] != 5'd0;
            wire       ahead_three = distance > 6'd2;
            reg        entry_ready;

            always @(posedge clk) begin
                if (!rst_n) begin
                    distance <= 6'd0;
                end else begin
                    distance <= write_index[lane*6 +: 6] - read_pointer;
                end
            end

            always @(*) begin
                case (pointer_step)
                    2'd0    : entry_ready = ahead_one;
                    2'd1    : entry_ready = ahead_two;
                    default : entry_ready = ahead_three;
                endcase
            end

            // A lane being cleared is waited on from the enable formed in
            // the cycle of its clear, since that enable reads in the first
            // cycle in which the lane is live.
            assign waiting[lane] = link_up & (!dead[lane] | clearing[lane]) & (behind[lane] | !entry_ready);

            // Side of a new sequence. The reference lane and this one both
            // follow their arrivals, so this one lies within 31 of it (lead
            // 0 to 31 is ahead); the reference is not behind r, so a lane
            // behind it lies within 31 of r as well.
            wire [5:0] lead = distance - reference_lag;

            assign judged_behind[lane] = lead[5] & distance[5];
            assign judged_near[lane]   = (distance < 6'd3) | (lead[5] & (distance > 6'd61));
        end
    endgenerate

    assign group_ready  = ~|waiting;
    assign read_address = read_pointer[4:0];

    // ------------------------------------------------------------------------
    // Read index and valid pipe
    // ------------------------------------------------------------------------

    reg [11:0] valid_pipe;

    always @(posedge clk) begin
        if (read_enable) begin
            read_index <= read_pointer;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= 12'd0;
        end else begin
            valid_pipe <= {valid_pipe[10:0], read_enable};
        end
    end

    assign read_valid = valid_pipe[0];

    // ------------------------------------------------------------------------
    // Column stage clocks
    // ------------------------------------------------------------------------

    genvar stage;
    generate
        for (stage = 0; stage < 12; stage = stage + 1) begin : g_stage
            fecrx_clock_gate u_gate (
                .clk     (clk),
                .enable  (valid_pipe[stage]),
                .scan_en (scan_en),
                .gclk    (stage_clk[stage])
            );
        end
    endgenerate

endmodule
