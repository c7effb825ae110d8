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

    // Increment and clear come late from the ports, so the carry is formed
    // from the register alone and both only gate the last levels
    wire        saturated  = &count;
    wire [15:0] toggle     = count ^ (count + 16'd1);
    wire        step       = increment & ~saturated;
    wire [15:0] count_step = count ^ ({16{step}} & toggle);

    // A clear keeps an increment of the same cycle
    wire [15:0] count_next = ({16{~clear}} & count_step) | {15'd0, clear & increment};

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 16'd0;
        end else begin
            count <= count_next;
        end
    end

endmodule
