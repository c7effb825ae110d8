// ============================================================================
// fecrx_parity_column.v : parity lane SRAM register and index check
// ============================================================================

module fecrx_parity_column (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        stage_clk,
    input  wire [21:0] ram_rdata,
    input  wire [5:0]  read_index,
    input  wire        read_valid,
    output reg         index_error,
    output wire [15:0] sram_word,
    input  wire        symerr,
    output reg         lane_symerr
);

    reg [15:0] word_e1;

    always @(posedge stage_clk) begin
        word_e1 <= ram_rdata[15:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            index_error <= 1'b0;
            lane_symerr <= 1'b0;
        end else begin
            index_error <= read_valid & (ram_rdata[21:16] != read_index);
            lane_symerr <= symerr;
        end
    end

    assign sram_word = word_e1;

endmodule
