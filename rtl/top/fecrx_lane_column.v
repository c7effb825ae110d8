// ============================================================================
// fecrx_lane_column.v : data lane delay, correction and beat register
// ============================================================================

module fecrx_lane_column #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [11:0] stage_clk,
    input  wire [21:0] ram_rdata,
    input  wire [5:0]  read_index,
    input  wire        read_valid,
    output reg         index_error,
    output wire [15:0] sram_word,
    input  wire [7:0]  fix_valid,
    input  wire [47:0] fix_lane,
    input  wire [63:0] fix_value,
    input  wire        symerr,
    output reg         lane_symerr,
    output wire [15:0] corrected_word,
    output wire [15:0] beat_word
);

    localparam [5:0] LANE_NUMBER = LANE;

    // ------------------------------------------------------------------------
    // SRAM data register and index check
    // ------------------------------------------------------------------------

    reg [15:0] word_e1;

    always @(posedge stage_clk[0]) begin
        word_e1 <= ram_rdata[15:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            index_error <= 1'b0;
        end else begin
            index_error <= read_valid & (ram_rdata[21:16] != read_index);
        end
    end

    assign sram_word = word_e1;

    // ------------------------------------------------------------------------
    // Delay to the decoder output
    // ------------------------------------------------------------------------

    reg [15:0] word_e2;
    reg [15:0] word_e3;
    reg [15:0] word_e4;
    reg [15:0] word_e5;
    reg [15:0] word_e6;
    reg [15:0] word_e7;
    reg [15:0] word_e8;
    reg [15:0] word_e9;

    always @(posedge stage_clk[1]) begin
        word_e2 <= word_e1;
    end

    always @(posedge stage_clk[2]) begin
        word_e3 <= word_e2;
    end

    always @(posedge stage_clk[3]) begin
        word_e4 <= word_e3;
    end

    always @(posedge stage_clk[4]) begin
        word_e5 <= word_e4;
    end

    always @(posedge stage_clk[5]) begin
        word_e6 <= word_e5;
    end

    always @(posedge stage_clk[6]) begin
        word_e7 <= word_e6;
    end

    always @(posedge stage_clk[7]) begin
        word_e8 <= word_e7;
    end

    always @(posedge stage_clk[8]) begin
        word_e9 <= word_e8;
    end

    // ------------------------------------------------------------------------
    // Correction from the fix broadcast
    // ------------------------------------------------------------------------

    reg [15:0] fix_word;

    integer slot;

    always @(*) begin
        fix_word = 16'd0;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            if (fix_valid[slot] && fix_lane[slot*6 +: 6] == LANE_NUMBER) begin
                fix_word[(slot/4)*8 +: 8] = fix_word[(slot/4)*8 +: 8] | fix_value[slot*8 +: 8];
            end
        end
    end

    reg [15:0] word_e10;
    reg [15:0] word_e11;
    reg [15:0] word_e12;

    always @(posedge stage_clk[9]) begin
        word_e10 <= word_e9 ^ fix_word;
    end

    always @(posedge stage_clk[10]) begin
        word_e11 <= word_e10;
    end

    always @(posedge stage_clk[11]) begin
        word_e12 <= word_e11;
    end

    assign corrected_word = word_e10;
    assign beat_word      = word_e12;

    // ------------------------------------------------------------------------
    // Symbol error report to the partition
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_symerr <= 1'b0;
        end else begin
            lane_symerr <= symerr;
        end
    end

endmodule
