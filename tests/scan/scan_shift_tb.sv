// ==============================================================================
// scan_shift_tb.sv : shift test of one level's scan chain
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // --------------------------------------------------------------------------
    // Clocks and pattern
    // --------------------------------------------------------------------------

    localparam real TCK_PERIOD   = 10.0;
    localparam real CORE_PERIOD  = 0.941;
    localparam real LANE_PERIOD  = 0.9999;
    localparam real RESET_LENGTH = 50.0;
    localparam real SAMPLE_LEAD  = 0.5;
    localparam int  MARGIN       = 100;

    logic tck        = 1'b0;
    logic scan_in    = 1'b0;
    logic scan_en    = 1'b0;
    logic scan_mode  = 1'b0;
    logic reset_n    = 1'b0;
    logic core_clock = 1'b0;
    logic lane_clock = 1'b0;
    wire  scan_out;

    // The functional clocks keep running, so a flop that the clock muxes
    // leave on its own clock shifts out of step and shows as a mismatch.
    always #(CORE_PERIOD / 2) core_clock = ~core_clock;
    always #(LANE_PERIOD / 2) lane_clock = ~lane_clock;

    scan_dut u_dut (
        .tck        (tck),
        .scan_in    (scan_in),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .reset_n    (reset_n),
        .core_clock (core_clock),
        .lane_clock (lane_clock),
        .scan_out   (scan_out)
    );

    // PRBS31, x^31 + x^28 + 1
    function automatic logic [30:0] prbs_step(logic [30:0] state);
        return {state[29:0], state[30] ^ state[27]};
    endfunction

    // --------------------------------------------------------------------------
    // Shift and compare
    // --------------------------------------------------------------------------

    string       level;
    int          chain_length;
    int          chain_invert;
    int unsigned seed;
    logic        pattern [];
    logic [30:0] state;
    logic        expected;
    int          bits;
    int          compared;
    int          mismatches;
    int          unknown;
    int          shown;

    initial begin
        if (!$value$plusargs("chain_length=%d", chain_length) || chain_length < 1
                || !$value$plusargs("chain_invert=%d", chain_invert)) begin
            $fatal(1, "SCAN SHIFT FAIL: +chain_length and +chain_invert are required");
        end
        if (!$value$plusargs("chain_level=%s", level)) begin
            level = "level";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        bits = chain_length + MARGIN;
        pattern = new[bits];
        // A plain seed such as 1 would open the pattern with a long run of zeros
        state = 31'h5D3A96C7 ^ 31'(seed);
        if (state == 31'd0) begin
            state = 31'h5D3A96C7;
        end
        foreach (pattern[index]) begin
            state = prbs_step(state);
            pattern[index] = state[0];
        end

        // Shift mode is entered while every reset is asserted
        #(RESET_LENGTH);
        scan_mode = 1'b1;
        scan_en   = 1'b1;
        #(RESET_LENGTH);

        compared   = 0;
        mismatches = 0;
        unknown    = 0;
        shown      = 0;
        for (int cycle = 0; cycle < bits + chain_length; cycle++) begin
            scan_in = cycle < bits ? pattern[cycle] : 1'b0;
            #(TCK_PERIOD / 2 - SAMPLE_LEAD);

            // scan_out now shows the bit that entered chain_length edges ago
            if (cycle >= chain_length) begin
                expected = pattern[cycle - chain_length] ^ chain_invert[0];
                compared++;
                if ($isunknown(scan_out)) begin
                    unknown++;
                end else if (scan_out !== expected) begin
                    mismatches++;
                end
                if (scan_out !== expected && shown < 8) begin
                    $display("bit %0d: scan_out %b, expected %b", cycle - chain_length, scan_out, expected);
                    shown++;
                end
            end

            #(SAMPLE_LEAD);
            tck = 1'b1;
            #(TCK_PERIOD / 2);
            tck = 1'b0;
        end

        if (mismatches == 0 && unknown == 0 && compared == bits) begin
            $display("SCAN SHIFT PASS %s: chain length %0d, inversion %0d, bits compared %0d, mismatches %0d, unknown bits %0d",
                     level, chain_length, chain_invert, compared, mismatches, unknown);
        end else begin
            $error("SCAN SHIFT FAIL %s: chain length %0d, inversion %0d, bits compared %0d, mismatches %0d, unknown bits %0d",
                   level, chain_length, chain_invert, compared, mismatches, unknown);
        end
        $finish;
    end

endmodule
