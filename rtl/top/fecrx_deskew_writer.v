// ============================================================================
// fecrx_deskew_writer.v : one lane's pop, SRAM write and watchdog
// ============================================================================

module fecrx_deskew_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [15:0] col_data,
    input  wire [5:0]  col_index,
    input  wire        col_valid,
    output reg         col_ready,
    input  wire        lane_up,
    input  wire        link_up,
    input  wire        pop_pause,
    input  wire [5:0]  read_pointer,
    input  wire        dead,
    input  wire        reader_waiting,
    input  wire        reference_valid,
    input  wire        judged_behind,
    input  wire        judged_near,
    output reg         ram_wen,
    output wire [4:0]  ram_waddr,
    output wire [21:0] ram_wdata,
    output reg  [5:0]  write_index,
    output reg         written,
    output wire        following,
    output wire        behind,
    output reg         stall
);

    // Four entries of margin cover the ready register, the write register
    // and the next entry popped before the window closes.
    localparam [5:0] POP_LIMIT = 6'd28;

    // A live lane lies 0 to 32 entries ahead of r, and a dead one up to 31
    // behind it or further ahead, which the 6-bit distance alone cannot
    // tell apart, so the lane's side of r is kept as a state. It is set
    // where the lane's range is known: at the pointer load, when every w_n
    // is frozen and r equals the latest live lane's w_n, so that a lane
    // lies from 31 behind to 31 ahead, and for a new sequence against a
    // reference lane.
    localparam [5:0] LOAD_SPLIT = 6'd32;

    wire pop = col_valid & col_ready;

    // ------------------------------------------------------------------------
    // Pop window
    // ------------------------------------------------------------------------

    // A head that continues the lane's own writes is popped by the lane's
    // side of r. A dead lane with a new sequence pops freely until it is
    // judged, so that its w_n follows its arrival; its words are not read.
    // With no head the lane stays ready, so the watchdog sees it starve.
    wire [5:0] head_distance  = col_index - read_pointer;
    wire [5:0] write_distance = write_index - read_pointer;
    wire [5:0] head_lead      = col_index - write_index;
    wire       continuing     = written & (head_lead < 6'd2);

    reg side_behind;
    reg judged;

    wire pop_free   = (judged & continuing) ? side_behind : dead;
    wire pop_window = !col_valid | (head_distance < POP_LIMIT) | pop_free;

    // Pops pause from two cycles before the pointer load to the cycle after
    // it, so that w_n holds every popped entry when r is loaded and the
    // window is first judged on the loaded r and the lane's side of it.
    always @(posedge clk) begin
        if (!rst_n) begin
            col_ready <= 1'b0;
        end else begin
            col_ready <= !pop_pause & (!link_up | pop_window);
        end
    end

    // ------------------------------------------------------------------------
    // SRAM write register
    // ------------------------------------------------------------------------

    wire       data_clk;
    reg [21:0] write_data;

    fecrx_clock_gate u_data_gate (
        .clk     (clk),
        .enable  (pop),
        .scan_en (scan_en),
        .gclk    (data_clk)
    );

    reg write_jump;

    always @(posedge data_clk) begin
        write_data <= {col_index, col_data};
        write_jump <= !continuing;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ram_wen <= 1'b0;
        end else begin
            ram_wen <= pop;
        end
    end

    assign ram_waddr = write_data[20:16];
    assign ram_wdata = write_data;

    // ------------------------------------------------------------------------
    // Write index after the SRAM edge
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            write_index <= 6'd0;
        end else if (ram_wen) begin
            write_index <= write_data[21:16] + 6'd1;
        end
    end

    // written clears while the lane is down, because a relock restarts at
    // index 0, which may follow the last index written before the loss
    always @(posedge clk) begin
        if (!rst_n || !lane_up) begin
            written <= 1'b0;
        end else if (ram_wen) begin
            written <= 1'b1;
        end
    end

    // The lane has run empty while it could be popped and has not been held
    // since, so it shows at most one new head a cycle and pops it at once
    reg drained;

    always @(posedge clk) begin
        if (!rst_n) begin
            drained <= 1'b0;
        end else if (col_ready & !col_valid) begin
            drained <= 1'b1;
        end else if (col_valid & !col_ready) begin
            drained <= 1'b0;
        end
    end

    // A drained lane that writes in this cycle has popped its latest
    // arrival, so w_n on the next edge is that arrival's index plus one.
    // A lane whose entries have stopped stays drained but never writes, and
    // so never counts as following, however long it takes to be dropped.
    assign following = drained & ram_wen;

    // ------------------------------------------------------------------------
    // Side of the reader
    // ------------------------------------------------------------------------

    reg link_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            link_seen <= 1'b0;
        end else begin
            link_seen <= link_up;
        end
    end

    // A new sequence is judged from the group's registered distances against
    // a reference lane, taken on an edge at which both lanes had just written
    // while following, as reference_valid says of the reference in the same
    // cycle. Those distances are a cycle old, so a lane found within two
    // entries of r takes its side from the present distance instead, which
    // the tracking below then follows step by step.
    reg following_last;
    reg judge_ready;

    wire judge = link_up & judge_ready & reference_valid & !judged;

    always @(posedge clk) begin
        if (!rst_n) begin
            following_last <= 1'b0;
            judge_ready    <= 1'b0;
        end else begin
            following_last <= following;
            judge_ready    <= written & following_last & !judged & lane_up;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || !lane_up) begin
            judged <= 1'b0;
        end else if (ram_wen && write_jump) begin
            judged <= 1'b0;
        end else if (link_up && !link_seen) begin
            judged <= written;
        end else if (judge) begin
            judged <= 1'b1;
        end
    end

    // w_n and r each step by at most one a cycle, so the reader has passed
    // the lane where the distance goes from 0 to 63, and a lane behind has
    // caught up where it reaches 0.
    always @(posedge clk) begin
        if (!rst_n) begin
            side_behind <= 1'b0;
        end else if (link_up && !link_seen) begin
            side_behind <= write_distance >= LOAD_SPLIT;
        end else if (!judged) begin
            side_behind <= judged_near ? write_distance[5] : judged_behind;
        end else if (side_behind) begin
            side_behind <= write_distance != 6'd0;
        end else begin
            side_behind <= write_distance == 6'd63;
        end
    end

    // The reader never takes a lane that is behind it or not yet judged
    assign behind = side_behind | !judged;

    // ------------------------------------------------------------------------
    // Stall watchdog
    // ------------------------------------------------------------------------

    reg [2:0] starve_count;
    reg [5:0] wait_count;

    wire starving = !dead & col_ready & !col_valid;

    always @(posedge clk) begin
        if (!rst_n || !starving) begin
            starve_count <= 3'd0;
        end else begin
            starve_count <= starve_count + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || !reader_waiting || wait_count == 6'd47) begin
            wait_count <= 6'd0;
        end else begin
            wait_count <= wait_count + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stall <= 1'b0;
        end else begin
            stall <= (starving & (starve_count == 3'd7)) | (reader_waiting & (wait_count == 6'd47));
        end
    end

endmodule
