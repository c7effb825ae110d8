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
    input  wire        link_up,
    input  wire        pointer_load,
    input  wire [5:0]  read_pointer,
    input  wire        dead,
    input  wire        reader_waiting,
    output reg         ram_wen,
    output wire [4:0]  ram_waddr,
    output wire [21:0] ram_wdata,
    output reg  [5:0]  write_index,
    output reg         written,
    output reg         stall
);

    // Four entries of margin cover the ready register, the write register
    // and the next entry popped before the window closes.
    localparam [5:0] POP_LIMIT = 6'd28;

    wire pop = col_valid & col_ready;

    // ------------------------------------------------------------------------
    // Pop window
    // ------------------------------------------------------------------------

    // A lead lane at full skew has its head up to 34 entries past r at
    // link-up, which the 6-bit head index alone would take for a lane
    // behind the reader. A head that continues the lane's own writes is
    // therefore judged by its write index, and only a new sequence after a
    // relock by its head.
    wire [5:0] head_distance  = col_index - read_pointer;
    wire [5:0] write_distance = write_index - read_pointer;
    wire [5:0] head_lead      = col_index - write_index;
    wire       continuing     = written & (head_lead < 6'd2);
    wire       write_behind   = (write_distance > 6'd32) | (write_distance == 6'd0);
    wire       behind         = continuing ? write_behind : head_distance[5];
    wire       pop_window     = (head_distance < POP_LIMIT) | behind;

    // Pops pause for one cycle while the pointer is loaded at link-up, so a
    // lead lane cannot run past the window on a free pop still in flight.
    always @(posedge clk) begin
        if (!rst_n) begin
            col_ready <= 1'b0;
        end else begin
            col_ready <= !pointer_load & (!link_up | pop_window);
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

    always @(posedge data_clk) begin
        write_data <= {col_index, col_data};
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
            written     <= 1'b0;
        end else if (ram_wen) begin
            write_index <= write_data[21:16] + 6'd1;
            written     <= 1'b1;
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
