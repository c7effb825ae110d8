// ============================================================================
// fecrx_gf_inv.v : GF(256) inverse by table, zero maps to zero
// ============================================================================

module fecrx_gf_inv (
    input  wire [7:0] value,
    output wire [7:0] inverse
);

    // Walks alpha^k up and alpha^-k down together, alpha^-1 being 0x8E
    function [2047:0] inverse_table;
        input integer unused;
        integer step;
        reg [7:0] power;
        reg [7:0] reciprocal;
        begin
            inverse_table = {2048{1'b0}};
            power = 8'h01;
            reciprocal = 8'h01;
            for (step = 0; step < 255; step = step + 1) begin
                inverse_table[power*8 +: 8] = reciprocal;
                power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
                reciprocal = {1'b0, reciprocal[7:1]} ^ (reciprocal[0] ? 8'h8E : 8'h00);
            end
        end
    endfunction

    localparam [2047:0] TABLE = inverse_table(0);

    assign inverse = TABLE[{value, 3'b000} +: 8];

endmodule
