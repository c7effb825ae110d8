// ============================================================================
// reset_sim_lane.sv : recovered clock and training words of one lane
// ============================================================================

`timescale 1ns / 1fs

module reset_sim_lane #(
    parameter int LANE = 0
) (
    output logic        clk,
    output logic [15:0] data
);

    import fecrx_model_pkg::*;

    localparam real    HALF_NS    = 0.49995;
    localparam longint FIRST_BEAT = 13;

    longint beat = FIRST_BEAT;
    int     phase_ps;

    // ------------------------------------------------------------------------
    // Clock with a phase of its own
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        data = 16'h0000;

        // Every instance starts from the same random state, so lane n takes
        // the n-th draw to get a phase unlike its neighbours'.
        for (int draw = 0; draw <= LANE; draw++) begin
            phase_ps = $urandom_range(999, 0);
        end
        #(phase_ps * 1.0e-3);
        forever begin
            #(HALF_NS) clk = 1'b1;
            #(HALF_NS) clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Training words
    // ------------------------------------------------------------------------

    // Every lane trains throughout, a live one included, because only the
    // reset and the control outputs are under test here.
    always @(posedge clk) begin
        build_tables();
        data <= #0.1 wire_word(LANE, beat, 1'b0, 16'h0000);
        beat = beat + 1;
    end

endmodule
