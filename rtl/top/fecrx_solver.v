// ============================================================================
// fecrx_solver.v : erasure coefficients for the lane map
// ============================================================================

module fecrx_solver (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [35:0]  dead,
    input  wire         read_boundary,
    output wire         read_bank,
    output reg  [2:0]   bank0_f,
    output reg  [2:0]   bank1_f,
    output reg  [23:0]  bank0_pos,
    output reg  [23:0]  bank1_pos,
    output reg  [39:0]  bank0_lam,
    output reg  [39:0]  bank1_lam,
    output reg  [127:0] bank0_amat,
    output reg  [127:0] bank1_amat,
    output reg  [35:0]  bank0_map,
    output reg  [35:0]  bank1_map,
    output wire [35:0]  active_map,
    output wire [2:0]   f_active,
    output wire         busy,
    output reg          pending,
    output wire         map_applied
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] SCAN    = 3'd1;
    localparam [2:0] LAMBDA  = 3'd2;
    localparam [2:0] DENOM   = 3'd3;
    localparam [2:0] DIVIDE  = 3'd4;
    localparam [2:0] SCALE   = 3'd5;
    localparam [2:0] COMMIT  = 3'd6;

    // Cycles from a flip until the old bank has left the read pipeline
    localparam [3:0] HOLD_CYCLES = 4'd13;

    function [7:0] power_of_alpha;
        input integer exponent;
        integer step;
        begin
            power_of_alpha = 8'h01;
            for (step = 0; step < exponent % 255; step = step + 1) begin
                power_of_alpha = {power_of_alpha[6:0], 1'b0} ^ (power_of_alpha[7] ? 8'h1D : 8'h00);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg [2:0]   state;
    reg         active_bank;
    reg [3:0]   since_flip;
    reg [35:0]  snapshot;

    reg [35:0]  remaining;
    reg [2:0]   count;
    reg [1:0]   row;
    reg [2:0]   term;
    reg [23:0]  work_pos;
    reg [31:0]  work_locator;
    reg [39:0]  work_lam;
    reg [31:0]  quotient;
    reg [7:0]   denominator;
    reg [7:0]   denominator_inverse;
    reg [127:0] work_amat;

    wire changed = (dead != snapshot);
    wire flip    = pending & read_boundary;

    assign read_bank   = active_bank ^ flip;
    assign map_applied = flip;
    assign active_map  = read_bank ? bank1_map : bank0_map;
    assign f_active    = read_bank ? bank1_f : bank0_f;
    assign busy        = (state != IDLE);

    // ------------------------------------------------------------------------
    // Lowest remaining dead lane
    // ------------------------------------------------------------------------

    wire [287:0] lane_locator;

    genvar m;

    generate
        for (m = 0; m < 36; m = m + 1) begin : g_locator
            localparam [7:0] LOCATOR = power_of_alpha(35 - m);
            assign lane_locator[8*m +: 8] = LOCATOR;
        end
    endgenerate

    reg [35:0] below;
    reg [5:0]  lowest_lane;
    reg [7:0]  lowest_locator;
    reg [5:0]  lane;

    integer span;

    always @* begin
        below = {remaining[34:0], 1'b0};
        for (span = 1; span < 36; span = span * 2) begin
            below = below | (below << span);
        end
    end

    wire [35:0] lowest = remaining & ~below;

    always @* begin
        lowest_lane    = 6'd0;
        lowest_locator = 8'd0;
        for (lane = 6'd0; lane < 6'd36; lane = lane + 6'd1) begin
            lowest_lane    = lowest_lane | (lowest[lane] ? lane : 6'd0);
            lowest_locator = lowest_locator | (lowest[lane] ? lane_locator[8*lane +: 8] : 8'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Shared multiplier and inverter
    // ------------------------------------------------------------------------

    wire [7:0]  row_locator   = work_locator[8*row +: 8];
    wire [7:0]  lam_term      = work_lam[8*term +: 8];
    wire [47:0] lam_shifted   = {work_lam, 8'd0};
    wire [7:0]  lam_below     = lam_shifted[8*term +: 8];
    wire [7:0]  quotient_term = quotient[8*term[1:0] +: 8];
    wire [1:0]  term_below    = term[1:0] - 2'd1;
    wire [3:0]  amat_index    = {row, term[1:0]};

    wire [7:0] locator_square;
    wire [7:0] product;
    wire [7:0] inverse;

    reg  [7:0] operand_a;
    reg  [7:0] operand_b;

    fecrx_gf_square u_locator_square (
        .value  (row_locator),
        .square (locator_square)
    );

    always @* begin
        case (state)
            DENOM: begin
                operand_a = work_lam[31:24];
                operand_b = locator_square;
            end
            DIVIDE: begin
                operand_a = row_locator;
                operand_b = quotient_term;
            end
            SCALE: begin
                operand_a = quotient_term;
                operand_b = denominator_inverse;
            end
            default: begin
                operand_a = row_locator;
                operand_b = lam_term;
            end
        endcase
    end

    fecrx_gf_mul u_mul (
        .a       (operand_a),
        .b       (operand_b),
        .product (product)
    );

    fecrx_gf_inv u_inv (
        .value   (denominator),
        .inverse (inverse)
    );

    // ------------------------------------------------------------------------
    // Control: restart, bank flip and hold count
    // ------------------------------------------------------------------------

    wire [2:0] last_index = count - 3'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            state       <= IDLE;
            active_bank <= 1'b0;
            pending     <= 1'b0;
            since_flip  <= HOLD_CYCLES;
            snapshot    <= {36{1'b1}};
        end else begin
            if (flip) begin
                active_bank <= ~active_bank;
                since_flip  <= 4'd1;
                pending     <= 1'b0;
            end else if (since_flip != HOLD_CYCLES) begin
                since_flip <= since_flip + 4'd1;
            end

            if (changed) begin
                snapshot <= dead;
                state    <= SCAN;
                pending  <= 1'b0;
            end else begin
                case (state)
                    SCAN: begin
                        if (remaining == 36'd0) begin
                            state <= (count == 3'd0) ? COMMIT : LAMBDA;
                        end else if (count == 3'd4) begin
                            state <= IDLE;
                        end
                    end
                    LAMBDA: begin
                        if (term == 3'd0 && {1'b0, row} == last_index) begin
                            state <= DENOM;
                        end
                    end
                    DENOM: begin
                        state <= DIVIDE;
                    end
                    DIVIDE: begin
                        if (term <= 3'd1) begin
                            state <= SCALE;
                        end
                    end
                    SCALE: begin
                        if (term == last_index) begin
                            state <= ({1'b0, row} == last_index) ? COMMIT : DENOM;
                        end
                    end
                    COMMIT: begin
                        if (since_flip == HOLD_CYCLES) begin
                            state   <= IDLE;
                            pending <= 1'b1;
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Work registers
    // ------------------------------------------------------------------------

    // Each indexed write is spelled out per slot, because a variable part
    // select on the left was read as a write to slot 0 by one front end
    integer slot;

    always @(posedge clk) begin
        if (changed) begin
            remaining <= dead;
            count     <= 3'd0;
            work_pos  <= 24'd0;
            work_lam  <= 40'd1;
            work_amat <= 128'd0;
        end else begin
            case (state)
                SCAN: begin
                    if (remaining == 36'd0) begin
                        row  <= 2'd0;
                        term <= 3'd1;
                    end else if (count != 3'd4) begin
                        for (slot = 0; slot < 4; slot = slot + 1) begin
                            if (count[1:0] == slot) begin
                                work_pos[6*slot +: 6]     <= lowest_lane;
                                work_locator[8*slot +: 8] <= lowest_locator;
                            end
                        end
                        remaining                       <= remaining & ~lowest;
                        count                           <= count + 3'd1;
                    end
                end

                // Lambda_e times (x + X_row), highest coefficient first
                LAMBDA: begin
                    for (slot = 0; slot < 5; slot = slot + 1) begin
                        if (term == slot) begin
                            work_lam[8*slot +: 8] <= lam_below ^ product;
                        end
                    end
                    if (term == 3'd0) begin
                        row  <= (({1'b0, row} == last_index) ? 2'd0 : row + 2'd1);
                        term <= {1'b0, row} + 3'd2;
                    end else begin
                        term <= term - 3'd1;
                    end
                end

                // Lambda_e'(X_row) = lam1 + lam3 * X_row^2
                DENOM: begin
                    denominator <= work_lam[15:8] ^ product;
                    quotient    <= 32'd1 << (8 * last_index[1:0]);
                    term        <= last_index;
                end

                // Lambda_e / (x + X_row), while the inverter runs
                DIVIDE: begin
                    denominator_inverse <= inverse;
                    if (term != 3'd0) begin
                        for (slot = 0; slot < 4; slot = slot + 1) begin
                            if (term_below == slot) begin
                                quotient[8*slot +: 8] <= lam_term ^ product;
                            end
                        end
                    end
                    term <= (term <= 3'd1) ? 3'd0 : term - 3'd1;
                end

                SCALE: begin
                    for (slot = 0; slot < 16; slot = slot + 1) begin
                        if (amat_index == slot) begin
                            work_amat[8*slot +: 8] <= product;
                        end
                    end
                    if (term == last_index) begin
                        row  <= row + 2'd1;
                        term <= 3'd0;
                    end else begin
                        term <= term + 3'd1;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient banks
    // ------------------------------------------------------------------------

    wire commit = ~changed & (state == COMMIT) & (since_flip == HOLD_CYCLES);

    always @(posedge clk) begin
        if (!rst_n) begin
            bank0_f    <= 3'd0;
            bank0_pos  <= 24'd0;
            bank0_lam  <= 40'd1;
            bank0_amat <= 128'd0;
            bank0_map  <= 36'd0;
            bank1_f    <= 3'd0;
            bank1_pos  <= 24'd0;
            bank1_lam  <= 40'd1;
            bank1_amat <= 128'd0;
            bank1_map  <= 36'd0;
        end else if (commit && active_bank) begin
            bank0_f    <= count;
            bank0_pos  <= work_pos;
            bank0_lam  <= work_lam;
            bank0_amat <= work_amat;
            bank0_map  <= snapshot;
        end else if (commit) begin
            bank1_f    <= count;
            bank1_pos  <= work_pos;
            bank1_lam  <= work_lam;
            bank1_amat <= work_amat;
            bank1_map  <= snapshot;
        end
    end

endmodule
