// ============================================================================
// fecrx_tb_read_probe.sv : deskew read edges for the latency report
// ============================================================================

`timescale 1ns / 10fs

// A second top module beside the testbench. It reaches inside the design, so
// the sign-off bench leaves it out, and only the latency report compiles it.
module fecrx_tb_read_probe;

    import fecrx_tb_pkg::*;

    initial begin
        read_probe_on = 1'b1;
    end

    // Enable and pointer hold their values from before the edge here, which
    // are the ones the SRAMs take at it
    always @(posedge fecrx_tb.dut_core_clk) begin
        if (fecrx_tb.dut.g_group[0].u_read.read_enable) begin
            read_edge_ns[fecrx_tb.dut.g_group[0].u_read.read_pointer] = $realtime;
        end
    end

    // Pointer copies
    always @(posedge fecrx_tb.dut_core_clk) begin
        if (fecrx_tb.dut.g_group[1].u_read.read_enable != fecrx_tb.dut.g_group[0].u_read.read_enable
            || fecrx_tb.dut.g_group[2].u_read.read_enable != fecrx_tb.dut.g_group[0].u_read.read_enable
            || fecrx_tb.dut.g_group[3].u_read.read_enable != fecrx_tb.dut.g_group[0].u_read.read_enable) begin
            fail("read enable copies differ");
        end
        if (fecrx_tb.dut.g_group[0].u_read.read_enable
            && (fecrx_tb.dut.g_group[1].u_read.read_pointer != fecrx_tb.dut.g_group[0].u_read.read_pointer
                || fecrx_tb.dut.g_group[2].u_read.read_pointer != fecrx_tb.dut.g_group[0].u_read.read_pointer
                || fecrx_tb.dut.g_group[3].u_read.read_pointer != fecrx_tb.dut.g_group[0].u_read.read_pointer)) begin
            fail("read pointer copies differ at a read");
        end
    end

endmodule
