// ============================================================================
// fecrx_gf_mul.v : GF(256) multiplier, field polynomial 0x11D
// ============================================================================

module fecrx_gf_mul (
    input  wire [7:0] a,
    input  wire [7:0] b,
    output wire [7:0] product
);

    // ------------------------------------------------------------------------
    // Reduction tables
    // ------------------------------------------------------------------------

    function [7:0] power_of_x;
        input integer exponent;
        integer step;
        begin
            power_of_x = 8'h01;
            for (step = 0; step < exponent; step = step + 1) begin
                power_of_x = {power_of_x[6:0], 1'b0} ^ (power_of_x[7] ? 8'h1D : 8'h00);
            end
        end
    endfunction

    // Bit 8i+j is set when a[i]*b[j] contributes to product bit bit_index
    function [63:0] term_mask;
        input integer bit_index;
        integer i;
        integer j;
        reg [7:0] power;
        begin
            term_mask = 64'd0;
            for (i = 0; i < 8; i = i + 1) begin
                for (j = 0; j < 8; j = j + 1) begin
                    power = power_of_x(i + j);
                    term_mask[8*i+j] = power[bit_index];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Partial products and sums
    // ------------------------------------------------------------------------

    wire [63:0] terms;

    genvar i;
    genvar j;
    genvar k;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_row
            for (j = 0; j < 8; j = j + 1) begin : g_column
                assign terms[8*i+j] = a[i] & b[j];
            end
        end

        for (k = 0; k < 8; k = k + 1) begin : g_bit
            localparam [63:0] MASK = term_mask(k);
            assign product[k] = ^(terms & MASK);
        end
    endgenerate

endmodule
