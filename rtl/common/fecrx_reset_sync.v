// ============================================================================
// fecrx_reset_sync.v : asynchronous-assert reset synchronizer
// ============================================================================

module fecrx_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg sync_stage0;
    reg sync_stage1;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            sync_stage0 <= 1'b0;
            sync_stage1 <= 1'b0;
        end else begin
            sync_stage0 <= 1'b1;
            sync_stage1 <= sync_stage0;
        end
    end

    // Held released in scan so that shift never sees a reset
    assign rst_n_out = sync_stage1 | scan_mode;

endmodule
