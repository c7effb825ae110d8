// ============================================================================
// fecrx_tb_lane.sv : lane clock and PHY of one lane
// ============================================================================

`timescale 1ns / 10fs

module fecrx_tb_lane #(
    parameter int LANE = 0
) (
    input  logic        tck,
    output logic        clk,
    output logic [15:0] data
);

    import fecrx_model_pkg::*;
    import fecrx_tb_pkg::*;

    longint      edge_count = 0;
    logic [15:0] previous = 16'h0000;

    // ------------------------------------------------------------------------
    // Recovered clock
    // ------------------------------------------------------------------------

    // A stopped clock is held low. Its beat count runs on, so the lane
    // resumes with the transmitter's current beat. In scan mode the beats
    // follow tck instead.
    initial begin
        clk = 1'b0;

        // The run sets the phases at time 0, so read them a little later
        #(1.0);
        #(lane_phase_ns[LANE]);
        forever begin
            if (scan_clocking) begin
                #(2.0 * lane_half_ns[LANE]);
            end else if (lane_stopped[LANE]) begin
                #(2.0 * lane_half_ns[LANE]);
                edge_count = edge_count + 1;
            end else if (lane_slip_ns[LANE] > 0.0) begin
                #(lane_slip_ns[LANE]);
                lane_slip_ns[LANE] = 0.0;
            end else begin
                #(lane_half_ns[LANE]) clk = 1'b1;
                #(lane_half_ns[LANE]) clk = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word on the wire at each edge
    // ------------------------------------------------------------------------

    always @(posedge clk or posedge tck) begin
        longint      beat;
        logic [15:0] word;
        logic [31:0] window;

        edge_count = edge_count + 1;
        beat = FIRST_BEAT + edge_count - lane_delay[LANE];
        word = lane_word(LANE, beat);
        window = {word, previous} >> (16 - lane_offset[LANE]);
        data <= window[15:0];

        // Last bit of a beat reaches the pin with this edge
        if (lane_offset[LANE] == 0) begin
            record_arrival(beat, LANE, $realtime);
        end else begin
            record_arrival(beat - 1, LANE, $realtime);
        end

        previous = word;
        lane_beat[LANE] = beat;
        if (beat > tx_front) begin
            tx_front = beat;
        end
    end

endmodule
