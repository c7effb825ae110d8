// ============================================================================
// fecrx_err_counter.v : saturating 16-bit error counter
// ============================================================================

module fecrx_err_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        increment,
    input  wire        clear,
    output reg  [15:0] count
);

    wire saturated = &count;

    // A clear keeps an increment of the same cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 16'd0;
        end else if (clear) begin
            count <= {15'd0, increment};
        end else if (increment & ~saturated) begin
            count <= count + 16'd1;
        end
    end

endmodule
