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
    output reg         ram_wen,
    output wire [4:0]  ram_waddr,
    output wire [21:0] ram_wdata,
    output reg  [5:0]  write_index,
    output reg         written,
    output reg         behind,
    output reg         stall
);

    // Four entries of margin cover the ready register, the write register
    // and the next entry popped before the window closes.
    localparam [5:0] POP_LIMIT = 6'd28;

    // A lane lies up to 32 entries ahead of r and 31 behind it, which the
    // 6-bit distance alone cannot tell apart, so the lane's side of r is
    // kept as a state. The splits below judge only a lane's first position
    // after link-up or a relock, from its range at that moment: at the
    // load 31 ahead to 31 behind, and a new sequence's head, while the
    // reader runs, 35 ahead to 28 behind.
    localparam [5:0] HEAD_SPLIT = 6'd36;
    localparam [5:0] LOAD_SPLIT = 6'd32;

    wire pop = col_valid & col_ready;

    // ------------------------------------------------------------------------
    // Pop window
    // ------------------------------------------------------------------------

    // A head that continues the lane's own writes takes the lane's side of
    // r. Any other head, the first after a relock, is judged by itself.
    // written clears while the lane is down, because a relock restarts at
    // index 0, which may follow the last index written before the loss.
    wire [5:0] head_distance  = col_index - read_pointer;
    wire [5:0] write_distance = write_index - read_pointer;
    wire [5:0] head_lead      = col_index - write_index;
    wire       continuing     = written & (head_lead < 6'd2);
    wire       head_behind    = head_distance >= HEAD_SPLIT;
    wire       pop_behind     = continuing ? behind : head_behind;
    wire       pop_window     = (head_distance < POP_LIMIT) | pop_behind;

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
    reg write_behind;

    always @(posedge data_clk) begin
        write_data   <= {col_index, col_data};
        write_jump   <= !continuing;
        write_behind <= head_behind;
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

    always @(posedge clk) begin
        if (!rst_n || !lane_up) begin
            written <= 1'b0;
        end else if (ram_wen) begin
            written <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Side of the reader
    // ------------------------------------------------------------------------

    // w_n and r each step by at most one a cycle, so the reader passes the
    // lane where the distance goes from 0 to 63, and a lane behind catches
    // up where it reaches 0. The first write of a new sequence takes the
    // side its head was popped on, and link-up judges w_n against the
    // loaded r in the first cycle that shows it.
    reg link_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            link_seen <= 1'b0;
        end else begin
            link_seen <= link_up;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            behind <= 1'b0;
        end else if (ram_wen && write_jump) begin
            behind <= write_behind;
        end else if (link_up && !link_seen) begin
            behind <= write_distance >= LOAD_SPLIT;
        end else if (behind) begin
            behind <= write_distance != 6'd0;
        end else begin
            behind <= write_distance == 6'd63;
        end
    end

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
