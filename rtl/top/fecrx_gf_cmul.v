// ============================================================================
// fecrx_gf_cmul.v : GF(256) multiply by a constant power of alpha
// ============================================================================

module fecrx_gf_cmul #(
    parameter EXPONENT = 0
) (
    input  wire [7:0] value,
    output wire [7:0] product
);

    function [7:0] power_of_alpha;
        input integer exponent;
        integer step;
        begin
            power_of_alpha = 8'h01;
            for (step = 0; step < exponent % 255; step = step + 1) begin
                power_of_alpha = {power_of_alpha[6:0], 1'b0} ^ (power_of_alpha[7] ? 8'h1D : 8'h00);
            end
        end
    endfunction

    // Bit i is set when value[i] contributes to product bit bit_index
    function [7:0] column_mask;
        input integer bit_index;
        integer i;
        reg [7:0] power;
        begin
            column_mask = 8'd0;
            for (i = 0; i < 8; i = i + 1) begin
                power = power_of_alpha(EXPONENT + i);
                column_mask[i] = power[bit_index];
            end
        end
    endfunction

    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_bit
            localparam [7:0] MASK = column_mask(k);
            assign product[k] = ^(value & MASK);
        end
    endgenerate

endmodule
