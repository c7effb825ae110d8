// ============================================================================
// fecrx_tb_if.sv : core clock and status seen by the runs
// ============================================================================

`timescale 1ns / 10fs

interface fecrx_tb_if (
    input logic core_clk
);

    logic        cfg_in_ready;

endinterface
