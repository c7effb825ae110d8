// ============================================================================
// deskew_ram.v : one lane's 32-entry deskew store
// ============================================================================

module deskew_ram (
    input  wire        clk,
    input  wire        wen,
    input  wire [4:0]  waddr,
    input  wire [21:0] wdata,
    input  wire        ren,
    input  wire [4:0]  raddr,
    output wire [21:0] rdata
);

    // Bits 45:22 are not stored
    localparam [45:0] WRITE_MASK = {24'd0, {22{1'b1}}};

    wire [45:0] rdata_full;

    fakeregfile_32x46 u_ram (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata_full),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  ({24'd0, wdata}),
        .wmask_in  (WRITE_MASK)
    );

    assign rdata = rdata_full[21:0];

endmodule
