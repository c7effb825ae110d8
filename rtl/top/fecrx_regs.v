// ============================================================================
// fecrx_regs.v : configuration packets, top registers and events
// ============================================================================

module fecrx_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_in_valid,
    output wire         cfg_in_ready,
    input  wire [31:0]  cfg_in_data,
    output wire         cfg_out_valid,
    input  wire         cfg_out_ready,
    output wire [31:0]  cfg_out_data,
    input  wire         link_up,
    input  wire         solver_busy,
    input  wire         map_pending,
    input  wire         poisoning,
    input  wire [2:0]   f_active,
    input  wire [35:0]  dead,
    input  wire [35:0]  active_map,
    input  wire [7:0]   credits,
    input  wire [31:0]  flits_sent,
    input  wire [31:0]  flits_dropped,
    input  wire [31:0]  flits_poisoned,
    input  wire [31:0]  seq_errors,
    input  wire [31:0]  symbols_corrected,
    input  wire         clear_refused,
    input  wire         event_valid,
    input  wire [1:0]   event_code,
    input  wire [2:0]   event_cause,
    input  wire [5:0]   event_lane,
    input  wire         event_overrun,
    output reg          event_enable,
    output wire         event_ready,
    output wire [35:0]  reg_mark,
    output wire [35:0]  reg_clear,
    output wire [4:0]   counter_clear,
    output reg  [3:0]   reg_valid,
    output wire         reg_write,
    output wire [7:0]   reg_addr,
    output wire [31:0]  reg_wdata,
    input  wire [127:0] reg_rdata,
    input  wire [3:0]   reg_ack
);

    localparam [3:0] OP_READ     = 4'h1;
    localparam [3:0] OP_WRITE    = 4'h2;
    localparam [3:0] RSP_READ    = 4'h9;
    localparam [3:0] RSP_WRITE   = 4'hA;
    localparam [3:0] EVENT_WORD  = 4'hE;

    localparam [31:0] ID_VALUE   = 32'h4643_5258;

    localparam [2:0] ST_IDLE     = 3'd0;
    localparam [2:0] ST_HEADER   = 3'd1;
    localparam [2:0] ST_DATA     = 3'd2;
    localparam [2:0] ST_EXECUTE  = 3'd3;
    localparam [2:0] ST_BUS      = 3'd4;
    localparam [2:0] ST_BUS_ACK  = 3'd5;
    localparam [2:0] ST_RESPOND  = 3'd6;

    localparam [4:0] A_ID        = 5'h00;
    localparam [4:0] A_CONTROL   = 5'h01;
    localparam [4:0] A_STATUS    = 5'h02;
    localparam [4:0] A_DEAD_LO   = 5'h03;
    localparam [4:0] A_DEAD_HI   = 5'h04;
    localparam [4:0] A_ACTIVE_LO = 5'h05;
    localparam [4:0] A_ACTIVE_HI = 5'h06;
    localparam [4:0] A_MARK_LO   = 5'h07;
    localparam [4:0] A_MARK_HI   = 5'h08;
    localparam [4:0] A_CLEAR_LO  = 5'h09;
    localparam [4:0] A_CLEAR_HI  = 5'h0A;
    localparam [4:0] A_CREDITS   = 5'h0B;
    localparam [4:0] A_SENT      = 5'h0C;
    localparam [4:0] A_DROPPED   = 5'h0D;
    localparam [4:0] A_POISONED  = 5'h0E;
    localparam [4:0] A_SEQ       = 5'h0F;
    localparam [4:0] A_SYMBOLS   = 5'h10;

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    reg [2:0]  state;
    reg [3:0]  request_opcode;
    reg        request_write;
    reg [5:0]  request_tag;
    reg [15:0] request_addr;
    reg [31:0] request_data;

    wire in_accept = cfg_in_valid & cfg_in_ready;

    assign cfg_in_ready = rst_n & ((state == ST_IDLE) | (state == ST_DATA));

    wire [4:0] top_addr   = request_addr[4:0];
    wire       top_space  = (request_addr[15:5] == 11'd0) & (top_addr <= A_SYMBOLS);
    wire       lane_space = request_addr[15:10] == 6'b000100;
    wire [1:0] partition  = request_addr[9:8];

    wire execute     = state == ST_EXECUTE;
    wire top_write   = execute & request_write & top_space;
    wire top_read = execute & !request_write & top_space;

    // ------------------------------------------------------------------------
    // Write strobes
    // ------------------------------------------------------------------------

    assign reg_mark[31:0]  = (top_write && top_addr == A_MARK_LO) ? request_data : 32'd0;
    assign reg_mark[35:32] = (top_write && top_addr == A_MARK_HI) ? request_data[3:0] : 4'd0;
    // The clear strobes come from registers, because the deskew reader waits
    // on a cleared lane from the cycle in which the clear acts
    reg clear_low;
    reg clear_high;

    wire data_write = in_accept & (state == ST_DATA) & request_write & top_space;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_low  <= 1'b0;
            clear_high <= 1'b0;
        end else begin
            clear_low  <= data_write & (top_addr == A_CLEAR_LO);
            clear_high <= data_write & (top_addr == A_CLEAR_HI);
        end
    end

    assign reg_clear[31:0]  = clear_low ? request_data : 32'd0;
    assign reg_clear[35:32] = clear_high ? request_data[3:0] : 4'd0;

    assign counter_clear[0] = top_write & (top_addr == A_SENT);
    assign counter_clear[1] = top_write & (top_addr == A_DROPPED);
    assign counter_clear[2] = top_write & (top_addr == A_POISONED);
    assign counter_clear[3] = top_write & (top_addr == A_SEQ);
    assign counter_clear[4] = top_write & (top_addr == A_SYMBOLS);

    wire status_write = top_write & (top_addr == A_STATUS);

    always @(posedge clk) begin
        if (!rst_n) begin
            event_enable <= 1'b0;
        end else if (top_write && top_addr == A_CONTROL) begin
            event_enable <= request_data[0];
        end
    end

    // ------------------------------------------------------------------------
    // Read data and access errors
    // ------------------------------------------------------------------------

    reg event_lost;

    wire no_detect = f_active == 3'd4;

    reg [31:0] top_rdata;

    always @(*) begin
        case (top_addr)
            A_ID        : top_rdata = ID_VALUE;
            A_CONTROL   : top_rdata = {31'd0, event_enable};
            A_STATUS    : top_rdata = {21'd0, f_active, 2'd0, event_lost, poisoning, no_detect, map_pending, solver_busy, link_up};
            A_DEAD_LO   : top_rdata = dead[31:0];
            A_DEAD_HI   : top_rdata = {28'd0, dead[35:32]};
            A_ACTIVE_LO : top_rdata = active_map[31:0];
            A_ACTIVE_HI : top_rdata = {28'd0, active_map[35:32]};
            A_CREDITS   : top_rdata = {24'd0, credits};
            A_SENT      : top_rdata = flits_sent;
            A_DROPPED   : top_rdata = flits_dropped;
            A_POISONED  : top_rdata = flits_poisoned;
            A_SEQ       : top_rdata = seq_errors;
            A_SYMBOLS   : top_rdata = symbols_corrected;
            default     : top_rdata = 32'd0;
        endcase
    end

    reg top_write_error;

    always @(*) begin
        case (top_addr)
            A_CONTROL, A_STATUS, A_MARK_LO, A_MARK_HI : top_write_error = 1'b0;
            A_CLEAR_LO, A_CLEAR_HI                    : top_write_error = clear_refused;
            A_SENT, A_DROPPED, A_POISONED, A_SEQ      : top_write_error = 1'b0;
            A_SYMBOLS                                 : top_write_error = 1'b0;
            default                                   : top_write_error = 1'b1;
        endcase
    end

    // ------------------------------------------------------------------------
    // Partition register bus
    // ------------------------------------------------------------------------

    assign reg_write = request_write;
    assign reg_addr  = request_addr[7:0];
    assign reg_wdata = request_data;

    wire [31:0] lane_rdata = reg_ack[partition] ? reg_rdata[partition*32 +: 32] : 32'd0;

    // The answer is taken at the partition's ack, and a partition that has
    // not answered within four cycles gets a zero read, so no access hangs.
    reg [1:0] bus_wait;

    wire bus_answer = reg_ack[partition] | (bus_wait == 2'd3);

    always @(posedge clk) begin
        if (!rst_n || state != ST_BUS_ACK) begin
            bus_wait <= 2'd0;
        end else begin
            bus_wait <= bus_wait + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_valid <= 4'd0;
        end else if (execute && lane_space) begin
            reg_valid <= 4'd1 << partition;
        end else begin
            reg_valid <= 4'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Request sequence
    // ------------------------------------------------------------------------

    reg [1:0]  response_count;
    reg [31:0] response_head;
    reg [31:0] response_data;
    reg        out_valid;
    reg [31:0] out_data;
    reg        out_response;

    // A word is loaded only into an empty output register, so cfg_out_ready,
    // which arrives late in the cycle, reaches nothing but out_valid
    wire out_free     = !out_valid;
    wire response_end = out_valid & out_response & cfg_out_ready & (response_count == 2'd0);

    wire [31:0] read_header  = {RSP_READ, request_tag, 5'd0, 1'b0, request_addr};
    wire [31:0] write_header = {RSP_WRITE, request_tag, 5'd0, 1'b0, request_addr};

    always @(posedge clk) begin
        if (!rst_n) begin
            state          <= ST_IDLE;
            request_opcode <= 4'd0;
            request_write  <= 1'b0;
            request_tag    <= 6'd0;
            request_addr   <= 16'd0;
        end else begin
            case (state)
                // The header is registered before it is decoded, because
                // the stream's input delay leaves too little of the cycle
                ST_IDLE: begin
                    if (in_accept) begin
                        request_opcode <= cfg_in_data[31:28];
                        request_tag    <= cfg_in_data[27:22];
                        request_addr   <= cfg_in_data[15:0];
                        state          <= ST_HEADER;
                    end
                end
                ST_HEADER: begin
                    request_write <= request_opcode == OP_WRITE;
                    if (request_opcode == OP_WRITE) begin
                        state <= ST_DATA;
                    end else if (request_opcode == OP_READ) begin
                        state <= ST_EXECUTE;
                    end else begin
                        state <= ST_RESPOND;
                    end
                end
                ST_DATA: begin
                    if (in_accept) begin
                        state <= ST_EXECUTE;
                    end
                end
                ST_EXECUTE: begin
                    state <= lane_space ? ST_BUS : ST_RESPOND;
                end
                ST_BUS: begin
                    state <= ST_BUS_ACK;
                end
                ST_BUS_ACK: begin
                    if (bus_answer) begin
                        state <= ST_RESPOND;
                    end
                end
                default: begin
                    if (response_end) begin
                        state <= ST_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (in_accept && state == ST_DATA) begin
            request_data <= cfg_in_data;
        end
    end

    // ------------------------------------------------------------------------
    // Response buffer and output register
    // ------------------------------------------------------------------------

    reg  [3:0]  queue_count;
    reg  [10:0] queue_head;
    wire        queue_pop = out_free & (response_count == 2'd0) & (queue_count != 4'd0);

    wire access_error = request_write ? top_write_error : 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            response_count <= 2'd0;
        end else if (state == ST_HEADER && request_opcode != OP_READ && request_opcode != OP_WRITE) begin
            response_count <= 2'd1;
            response_head  <= write_header | 32'h0001_0000;
        end else if (execute && !lane_space) begin
            response_count <= request_write ? 2'd1 : 2'd2;
            if (!top_space) begin
                response_head <= (request_write ? write_header : read_header) | 32'h0001_0000;
                response_data <= 32'd0;
            end else begin
                response_head <= (request_write ? write_header : read_header) | {15'd0, access_error, 16'd0};
                response_data <= top_read ? top_rdata : 32'd0;
            end
        end else if (state == ST_BUS_ACK && bus_answer) begin
            response_count <= request_write ? 2'd1 : 2'd2;
            response_head  <= request_write ? write_header : read_header;
            response_data  <= request_write ? 32'd0 : lane_rdata;
        end else if (out_free && response_count != 2'd0) begin
            response_count <= response_count - 2'd1;
            response_head  <= response_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid    <= 1'b0;
            out_data     <= 32'd0;
            out_response <= 1'b0;
        end else if (out_valid) begin
            if (cfg_out_ready) begin
                out_valid    <= 1'b0;
                out_response <= 1'b0;
            end
        end else begin
            if (response_count != 2'd0) begin
                out_valid    <= 1'b1;
                out_data     <= response_head;
                out_response <= 1'b1;
            end else if (queue_count != 4'd0) begin
                out_valid    <= 1'b1;
                out_data     <= {EVENT_WORD, 2'd0, queue_head[10:9], 5'd0, queue_head[8:6], 10'd0, queue_head[5:0]};
                out_response <= 1'b0;
            end
        end
    end

    assign cfg_out_valid = out_valid & rst_n;
    assign cfg_out_data  = out_data;

    // ------------------------------------------------------------------------
    // Event queue
    // ------------------------------------------------------------------------

    reg [10:0] queue_entry [0:7];
    reg [2:0]  queue_write;
    reg [2:0]  queue_read;

    wire queue_push = event_valid & ((queue_count != 4'd8) | queue_pop);

    // The lane map drains a pending event only with two entries free, one
    // for the event already in its output register and one for the next
    assign event_ready = (queue_count < 4'd7);

    always @(posedge clk) begin
        if (queue_push) begin
            queue_entry[queue_write] <= {event_code, event_cause, event_lane};
        end
    end

    always @(*) begin
        queue_head = queue_entry[queue_read];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 3'd0;
            queue_read  <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 3'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 3'd1;
            end
            if (queue_push && !queue_pop) begin
                queue_count <= queue_count + 4'd1;
            end else if (queue_pop && !queue_push) begin
                queue_count <= queue_count - 4'd1;
            end
        end
    end

    // A loss in the same cycle as a STATUS write stays visible
    always @(posedge clk) begin
        if (!rst_n) begin
            event_lost <= 1'b0;
        end else if ((event_valid && !queue_push) || event_overrun) begin
            event_lost <= 1'b1;
        end else if (status_write) begin
            event_lost <= 1'b0;
        end
    end

endmodule
