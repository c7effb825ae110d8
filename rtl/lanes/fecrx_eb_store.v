// ============================================================================
// fecrx_eb_store.v : elastic buffer entries on gated write clocks
// ============================================================================

module fecrx_eb_store #(
    parameter DEPTH      = 16,
    parameter ADDR_WIDTH = 4
) (
    input  wire                  wclk,
    input  wire                  scan_en,
    input  wire                  wen,
    input  wire [ADDR_WIDTH-1:0] waddr,
    input  wire [19:0]           wdata,
    input  wire [ADDR_WIDTH-1:0] raddr,
    output wire [19:0]           rdata
);

    wire [DEPTH*20-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            localparam [ADDR_WIDTH-1:0] ADDRESS = e;

            wire       gclk;
            reg [19:0] entry_q;

            fecrx_clock_gate u_gate (
                .clk     (wclk),
                .enable  (wen & (waddr == ADDRESS)),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                entry_q <= wdata;
            end

            assign entries[e*20 +: 20] = entry_q;
        end
    endgenerate

    // Read port in the core domain, stable once the pointer shows it
    assign rdata = entries[raddr*20 +: 20];

endmodule
