// ============================================================================
// fecrx_tb_cfg.sv : configuration packet driver and monitor
// ============================================================================

`timescale 1ns / 10fs

module fecrx_tb_cfg (
    input  logic        clk,
    input  logic        rst_n,
    output logic        in_valid,
    input  logic        in_ready,
    output logic [31:0] in_data,
    input  logic        out_valid,
    output logic        out_ready,
    input  logic [31:0] out_data
);

    import fecrx_tb_pkg::*;

    localparam real DRIVE_DELAY_NS = 0.05;

    longint      cycle = 0;
    longint      in_transfers = 0;
    longint      responses = 0;
    logic [3:0]  response_opcode;
    logic [5:0]  response_tag;
    logic        response_error;
    logic [15:0] response_address;
    logic [31:0] response_data;
    logic [5:0]  next_tag = 6'd0;
    bit          last_timed_out = 1'b0;
    bit          pending = 1'b0;

    // Monitor state
    bit          awaiting_data = 1'b0;
    logic [31:0] held_header;
    longint      reset_low_cycles = 0;
    bit          reset_seen = 1'b0;

    initial begin
        in_valid = 1'b0;
        in_data = 32'h0;
        out_ready = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        cycle = cycle + 1;
        reset_low_cycles = rst_n ? 0 : reset_low_cycles + 1;

        // Outputs are judged only once the core reset has acted
        if (reset_low_cycles > 1) begin
            reset_seen = 1'b1;
        end

        // No transfer while the core is in reset. Scan mode holds the reset
        // synchronizers released.
        if (reset_low_cycles > 1 && !scan_mode_value) begin
            if (in_ready) begin
                fail("cfg_in_ready high during core reset");
            end
            if (out_valid) begin
                fail("cfg_out_valid high during core reset");
            end
            awaiting_data = 1'b0;
            pending = 1'b0;
        end

        // Ready stays low while a request waits for its response
        if (pending && in_ready) begin
            fail("cfg_in_ready high while a request is outstanding");
        end
        if (in_valid && in_ready) begin
            in_transfers = in_transfers + 1;
            request_end_ns = $realtime;
        end

        if (out_valid && out_ready && reset_seen) begin
            if (awaiting_data) begin
                awaiting_data = 1'b0;
                response_opcode = held_header[31:28];
                response_tag = held_header[27:22];
                response_error = held_header[16];
                response_address = held_header[15:0];
                response_data = out_data;
                if (response_error && out_data != 32'h0) begin
                    fail($sformatf("read error response with data %h", out_data));
                end
                responses = responses + 1;
                response_end_ns = $realtime;
                pending = 1'b0;
            end else begin
                packet_order.push_back(out_data[31:28]);
                case (out_data[31:28])
                    OP_READ_RESP: begin
                        held_header = out_data;
                        awaiting_data = 1'b1;
                        if (out_data[21:17] != 5'd0) begin
                            fail($sformatf("read response header %h has reserved bits set", out_data));
                        end
                    end
                    OP_WRITE_ACK: begin
                        response_opcode = out_data[31:28];
                        response_tag = out_data[27:22];
                        response_error = out_data[16];
                        response_address = out_data[15:0];
                        response_data = 32'h0;
                        if (out_data[21:17] != 5'd0) begin
                            fail($sformatf("write ack %h has reserved bits set", out_data));
                        end
                        responses = responses + 1;
                        response_end_ns = $realtime;
                        pending = 1'b0;
                    end
                    OP_EVENT: begin
                        event_t entry;
                        entry.code = out_data[27:24];
                        entry.cause = out_data[23:16];
                        entry.lane = out_data[5:0];
                        entry.cycle = cycle;
                        events.push_back(entry);
                        if (out_data[15:6] != 10'd0) begin
                            fail($sformatf("event %h has reserved bits set", out_data));
                        end
                    end
                    default: begin
                        fail($sformatf("unknown word %h on cfg_out", out_data));
                    end
                endcase
            end
        end

        out_ready <= ($urandom_range(1, 100) <= ready_percent);
    end

    // ------------------------------------------------------------------------
    // Driver
    // ------------------------------------------------------------------------

    // Inputs change shortly after an edge, and the monitor has counted
    // the transfer at that edge before the driver looks at it.
    task automatic next_edge();
        @(posedge clk);
        #(DRIVE_DELAY_NS);
    endtask

    task automatic send_word(input logic [31:0] word);
        longint previous_count;
        previous_count = in_transfers;
        in_valid = 1'b1;
        in_data = word;
        do begin
            next_edge();
        end while (in_transfers == previous_count);
        in_valid = 1'b0;
    endtask

    // One process serves every request

    initial begin : server
        longint     previous_count;
        int         waited;
        logic [5:0] tag;

        forever begin
            while (commands_done == commands_posted) begin
                next_edge();
            end

            tag = next_tag;
            next_tag = next_tag + 6'd1;
            previous_count = responses;
            send_word({command_opcode, tag, 6'd0, command_address});
            if (command_has_data) begin
                repeat (write_gap_cycles) next_edge();
                send_word(command_data);
            end
            pending = (responses == previous_count);

            waited = 0;
            while (responses == previous_count && waited < timeout_cycles) begin
                next_edge();
                waited++;
            end
            last_timed_out = (responses == previous_count);
            result_data = 32'h0;
            result_error = 1'b1;
            if (last_timed_out) begin
                fail($sformatf("no response to opcode %h at address %h", command_opcode, command_address));
            end else begin
                if (response_tag != tag) begin
                    fail($sformatf("response tag %0d, expected %0d", response_tag, tag));
                end
                if (response_address != command_address) begin
                    fail($sformatf("response address %h, expected %h", response_address, command_address));
                end
                if ((command_opcode == OP_READ) != (response_opcode == OP_READ_RESP)) begin
                    fail($sformatf("request %h answered with opcode %h", command_opcode, response_opcode));
                end
                result_data = response_data;
                result_error = response_error;
            end
            commands_done = commands_done + 1;
        end
    end

endmodule
