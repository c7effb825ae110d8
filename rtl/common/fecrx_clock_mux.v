// ============================================================================
// fecrx_clock_mux.v : functional or test clock select
// ============================================================================

module fecrx_clock_mux (
    input  wire clk,
    input  wire tck,
    input  wire scan_mode,
    output wire clk_out
);

    assign clk_out = scan_mode ? tck : clk;

endmodule
