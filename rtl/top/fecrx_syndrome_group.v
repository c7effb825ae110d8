// ============================================================================
// fecrx_syndrome_group.v : partial syndromes of nine lanes
// ============================================================================

module fecrx_syndrome_group #(
    parameter GROUP = 0
) (
    input  wire         clk,
    input  wire [143:0] data,
    output reg  [63:0]  psyn
);

    // ------------------------------------------------------------------------
    // Weighted symbols
    // ------------------------------------------------------------------------
    // Lane n sits at position 35 - n, so its term in S_j is r_n * alpha^((35-n)*j)

    wire [575:0] weighted;

    genvar lane;
    genvar codeword;
    genvar power;

    generate
        for (lane = 0; lane < 9; lane = lane + 1) begin : g_lane
            for (codeword = 0; codeword < 2; codeword = codeword + 1) begin : g_codeword
                for (power = 0; power < 4; power = power + 1) begin : g_power
                    fecrx_gf_cmul #(
                        .EXPONENT ((35 - 9 * GROUP - lane) * power)
                    ) u_weight (
                        .value   (data[16*lane+8*codeword +: 8]),
                        .product (weighted[64*lane+8*(4*codeword+power) +: 8])
                    );
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sum over the group
    // ------------------------------------------------------------------------

    reg [63:0] partial;

    integer index;

    always @* begin
        partial = 64'd0;
        for (index = 0; index < 9; index = index + 1) begin
            partial = partial ^ weighted[64*index +: 64];
        end
    end

    always @(posedge clk) begin
        psyn <= partial;
    end

endmodule
