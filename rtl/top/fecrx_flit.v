// ============================================================================
// fecrx_flit.v : flit framing, credits, poison and sequence check
// ============================================================================

module fecrx_flit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        credit_return,
    input  wire        valid,
    input  wire [1:0]  number,
    input  wire        poison,
    input  wire        no_detect,
    input  wire        corrected,
    input  wire [7:0]  header,
    input  wire        decode_done,
    input  wire [2:0]  symerr_count,
    input  wire [4:0]  counter_clear,
    output wire        beat_valid,
    output reg  [15:0] beat_side,
    output reg  [7:0]  credits,
    output reg  [31:0] flits_sent,
    output reg  [31:0] flits_dropped,
    output reg  [31:0] flits_poisoned,
    output reg  [31:0] seq_errors,
    output reg  [31:0] symbols_corrected
);

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    reg framed;

    wire first_beat = valid & (number == 2'd0);
    wire last_beat  = valid & (number == 2'd3);
    wire in_flit    = valid & (framed | first_beat);

    always @(posedge clk) begin
        if (!rst_n) begin
            framed <= 1'b0;
        end else if (first_beat) begin
            framed <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    reg credit_in;
    reg flit_send;

    wire credit_available = (credits != 8'd0) | credit_in;
    wire credit_take      = first_beat & credit_available;
    wire send             = first_beat ? credit_available : flit_send;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_in <= 1'b0;
        end else begin
            credit_in <= credit_return;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 8'd0;
        end else if (credit_in && !credit_take && credits != 8'hFF) begin
            credits <= credits + 8'd1;
        end else if (!credit_in && credit_take) begin
            credits <= credits - 8'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flit_send <= 1'b0;
        end else if (first_beat) begin
            flit_send <= credit_available;
        end
    end

    // ------------------------------------------------------------------------
    // Poison and sequence check
    // ------------------------------------------------------------------------

    reg       flit_poison;
    reg [7:0] flit_header;
    reg       header_mismatch;
    reg       sequence_started;
    reg [7:0] sequence_expected;

    wire poison_total   = flit_poison | poison;
    wire sequence_error = sequence_started & header_mismatch & !poison_total;

    always @(posedge clk) begin
        if (!rst_n) begin
            flit_poison <= 1'b0;
        end else if (first_beat) begin
            flit_poison <= poison;
        end else if (in_flit) begin
            flit_poison <= poison_total;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flit_header     <= 8'd0;
            header_mismatch <= 1'b0;
        end else if (first_beat) begin
            flit_header     <= header;
            header_mismatch <= header != sequence_expected;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sequence_started  <= 1'b0;
            sequence_expected <= 8'd0;
        end else if (in_flit && last_beat && (sequence_started || !poison_total)) begin
            sequence_started <= 1'b1;
            if (sequence_started && poison_total) begin
                sequence_expected <= sequence_expected + 8'd1;
            end else begin
                sequence_expected <= flit_header + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat and sideband registers, E11 and E12
    // ------------------------------------------------------------------------

    reg        valid_e11;
    reg [15:0] side_e11;
    reg        valid_e12;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_e11 <= 1'b0;
            side_e11  <= 16'd0;
            valid_e12 <= 1'b0;
            beat_side <= 16'd0;
        end else begin
            valid_e11      <= in_flit & send;
            side_e11[1:0]  <= number;
            side_e11[2]    <= first_beat;
            side_e11[3]    <= last_beat;
            side_e11[4]    <= last_beat & poison_total;
            side_e11[5]    <= last_beat & sequence_error;
            side_e11[6]    <= corrected;
            side_e11[7]    <= no_detect;
            side_e11[15:8] <= first_beat ? header : flit_header;
            valid_e12      <= valid_e11;
            beat_side      <= side_e11;
        end
    end

    assign beat_valid = valid_e12 & rst_n;

    // ------------------------------------------------------------------------
    // Flit counters
    // ------------------------------------------------------------------------

    // A clear in the same cycle as an increment keeps the increment
    wire sent_step     = credit_take;
    wire dropped_step  = first_beat & !credit_available;
    wire poisoned_step = in_flit & last_beat & flit_send & poison_total;
    wire seq_step      = in_flit & last_beat & flit_send & sequence_error;

    wire [2:0] symbol_step = decode_done ? symerr_count : 3'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            flits_sent <= 32'd0;
        end else if (counter_clear[0]) begin
            flits_sent <= {31'd0, sent_step};
        end else begin
            flits_sent <= flits_sent + {31'd0, sent_step};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flits_dropped <= 32'd0;
        end else if (counter_clear[1]) begin
            flits_dropped <= {31'd0, dropped_step};
        end else begin
            flits_dropped <= flits_dropped + {31'd0, dropped_step};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flits_poisoned <= 32'd0;
        end else if (counter_clear[2]) begin
            flits_poisoned <= {31'd0, poisoned_step};
        end else begin
            flits_poisoned <= flits_poisoned + {31'd0, poisoned_step};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            seq_errors <= 32'd0;
        end else if (counter_clear[3]) begin
            seq_errors <= {31'd0, seq_step};
        end else begin
            seq_errors <= seq_errors + {31'd0, seq_step};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            symbols_corrected <= 32'd0;
        end else if (counter_clear[4]) begin
            symbols_corrected <= {29'd0, symbol_step};
        end else begin
            symbols_corrected <= symbols_corrected + {29'd0, symbol_step};
        end
    end

endmodule
