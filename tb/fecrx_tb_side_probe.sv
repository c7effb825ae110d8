// ============================================================================
// fecrx_tb_side_probe.sv : writer distances at the pointer load
// ============================================================================

`timescale 1ns / 10fs

// A second top module beside the testbench. It reaches inside the design, so
// the sign-off bench leaves it out, and the runs print its figures only.
module fecrx_tb_side_probe;

    import fecrx_model_pkg::*;
    import fecrx_tb_pkg::*;

    initial begin
        side_probe_on = 1'b1;
        for (int n = 0; n < LANES; n++) begin
            load_distance[n] = -1;
        end
    end

    // Values from before the edge, which the writer judges at it, and the
    // side it took at that edge
    for (genvar n = 0; n < LANES; n++) begin : g_lane
        bit judged = 1'b0;

        always @(posedge fecrx_tb.dut_core_clk) begin
            if (judged) begin
                load_behind[n] = fecrx_tb.dut.g_lane[n].u_writer.behind;
            end
            judged = fecrx_tb.dut.g_lane[n].u_writer.link_up && !fecrx_tb.dut.g_lane[n].u_writer.link_seen;
            if (judged) begin
                load_distance[n] = int'(6'(fecrx_tb.dut.g_lane[n].u_writer.write_index
                                           - fecrx_tb.dut.g_lane[n].u_writer.read_pointer));
            end
        end
    end

endmodule
