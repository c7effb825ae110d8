// ============================================================================
// fecrx_keystream.v : PRBS-31 keystream, sixteen bits a beat
// ============================================================================

module fecrx_keystream #(
    parameter [30:0] SEED = 31'h12345678
) (
    input  wire        clk,
    input  wire        load,
    output reg  [15:0] word
);

    reg  [30:0] state_q;
    wire [30:0] base = load ? SEED : state_q;
    wire [30:0] state_next;
    wire [15:0] word_next;

    // Sixteen steps of x^31 + x^28 + 1
    genvar step;
    generate
        for (step = 0; step < 16; step = step + 1) begin : g_step
            assign word_next[step]     = base[30-step] ^ base[27-step];
            assign state_next[15-step] = word_next[step];
        end
    endgenerate

    assign state_next[30:16] = base[14:0];

    // Word registered beside the beat it descrambles
    always @(posedge clk) begin
        state_q <= state_next;
        word    <= word_next;
    end

endmodule
