// ============================================================================
// fecrx_gf_square.v : GF(256) square, a linear map
// ============================================================================

module fecrx_gf_square (
    input  wire [7:0] value,
    output wire [7:0] square
);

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

    // Bit i is set when value[i] contributes to square bit bit_index
    function [7:0] column_mask;
        input integer bit_index;
        integer i;
        reg [7:0] power;
        begin
            column_mask = 8'd0;
            for (i = 0; i < 8; i = i + 1) begin
                power = power_of_x(2 * i);
                column_mask[i] = power[bit_index];
            end
        end
    endfunction

    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_bit
            localparam [7:0] MASK = column_mask(k);
            assign square[k] = ^(value & MASK);
        end
    endgenerate

endmodule
