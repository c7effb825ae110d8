// ============================================================================
// fecrx_sync.v : multi-stage flop synchronizer
// ============================================================================

module fecrx_sync #(
    parameter WIDTH  = 1,
    parameter STAGES = 2
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_stage0;
    reg [WIDTH-1:0] sync_stage [1:STAGES-1];

    integer stage;

    always @(posedge clk) begin
        sync_stage0 <= d;
        sync_stage[1] <= sync_stage0;
        for (stage = 2; stage < STAGES; stage = stage + 1) begin
            sync_stage[stage] <= sync_stage[stage-1];
        end
    end

    assign q = sync_stage[STAGES-1];

endmodule
