// ============================================================================
// fecrx_lanes_regs.v : partition register bus and fault window
// ============================================================================

module fecrx_lanes_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_valid_in,
    input  wire         reg_write_in,
    input  wire [7:0]   reg_addr_in,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  reg_wdata_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0]  reg_rdata,
    output reg          reg_ack,
    input  wire [71:0]  lane_status,
    input  wire [575:0] lane_counts,
    output wire [35:0]  counter_clear,
    output wire [7:0]   threshold,
    output reg          window_end
);

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    // The request is registered at the pins, so the answer comes two cycles
    // after reg_valid and the whole decode stays inside the partition
    reg        reg_valid;
    reg        reg_write;
    reg [7:0]  reg_addr;
    reg [7:0]  reg_wdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_valid <= 1'b0;
        end else begin
            reg_valid <= reg_valid_in;
        end
    end

    always @(posedge clk) begin
        reg_write <= reg_write_in;
        reg_addr  <= reg_addr_in;
        reg_wdata <= reg_wdata_in[7:0];
    end

    localparam [3:0] PARTITION       = 4'hF;
    localparam [3:0] FAULT_THRESHOLD = 4'h0;
    localparam [3:0] FAULT_WINDOW    = 4'h1;

    wire [3:0] lane_select = reg_addr[7:4];
    wire [3:0] register    = reg_addr[3:0];
    wire       write       = reg_valid & reg_write;
    wire       read        = reg_valid & ~reg_write;

    // ------------------------------------------------------------------------
    // Partition registers
    // ------------------------------------------------------------------------

    reg [7:0]  threshold_q;
    reg [3:0]  window_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            threshold_q <= 8'd8;
            window_q    <= 4'd12;
        end else if (write & (lane_select == PARTITION)) begin
            if (register == FAULT_THRESHOLD) begin
                threshold_q <= reg_wdata[7:0];
            end
            if (register == FAULT_WINDOW) begin
                window_q <= reg_wdata[3:0];
            end
        end
    end

    assign threshold = threshold_q;

    // ------------------------------------------------------------------------
    // Counter clears
    // ------------------------------------------------------------------------

    genvar lane;
    genvar counter;
    generate
        for (lane = 0; lane < 9; lane = lane + 1) begin : g_lane_clear
            for (counter = 0; counter < 4; counter = counter + 1) begin : g_counter_clear
                localparam [3:0] LANE_ADDRESS     = lane;
                localparam [3:0] REGISTER_ADDRESS = counter + 1;

                assign counter_clear[lane*4+counter] = write & (lane_select == LANE_ADDRESS) & (register == REGISTER_ADDRESS);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // The address arrives late, so it is decoded to one-hot selects that
    // gate an AND-OR tree rather than steering a mux chain.
    reg  [31:0] read_value;
    wire [8:0]  lane_hit;
    wire [4:0]  register_hit;
    wire        partition_hit = (lane_select == PARTITION);

    generate
        for (lane = 0; lane < 9; lane = lane + 1) begin : g_lane_hit
            localparam [3:0] LANE_ADDRESS = lane;

            assign lane_hit[lane] = (lane_select == LANE_ADDRESS);
        end
        for (counter = 0; counter < 5; counter = counter + 1) begin : g_register_hit
            localparam [3:0] REGISTER_ADDRESS = counter;

            assign register_hit[counter] = (register == REGISTER_ADDRESS);
        end
    endgenerate

    integer lane_index;
    integer slot;

    always @(*) begin
        read_value = 32'd0;
        for (lane_index = 0; lane_index < 9; lane_index = lane_index + 1) begin
            if (lane_hit[lane_index] & register_hit[0]) begin
                read_value = read_value | {24'd0, lane_status[lane_index*8 +: 8]};
            end
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (lane_hit[lane_index] & register_hit[slot+1]) begin
                    read_value = read_value | {16'd0, lane_counts[lane_index*64+slot*16 +: 16]};
                end
            end
        end
        if (partition_hit & register_hit[0]) begin
            read_value = read_value | {24'd0, threshold_q};
        end
        if (partition_hit & register_hit[1]) begin
            read_value = read_value | {28'd0, window_q};
        end
    end

    // Answer one cycle after the registered request, data only for reads
    always @(posedge clk) begin
        if (!rst_n) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack   <= reg_valid;
            reg_rdata <= read ? read_value : 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Fault window shared by the nine lanes
    // ------------------------------------------------------------------------

    // Settings below 4 read back as written but act as 4
    reg  [14:0] window_count;
    wire [3:0]  window_bits = (window_q < 4'd4) ? 4'd4 : window_q;
    wire [14:0] window_mask = ~(15'h7FFF << window_bits);

    always @(posedge clk) begin
        if (!rst_n) begin
            window_count <= 15'd0;
            window_end   <= 1'b0;
        end else begin
            window_count <= window_count + 15'd1;
            window_end   <= ((window_count & window_mask) == window_mask);
        end
    end

endmodule
