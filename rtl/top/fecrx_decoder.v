// ============================================================================
// fecrx_decoder.v : RS(36,32) erasure and error decoder
// ============================================================================

module fecrx_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    input  wire         in_bank,
    input  wire [63:0]  psyn_0,
    input  wire [63:0]  psyn_1,
    input  wire [63:0]  psyn_2,
    input  wire [63:0]  psyn_3,
    input  wire [2:0]   bank0_f,
    input  wire [2:0]   bank1_f,
    input  wire [23:0]  bank0_pos,
    input  wire [23:0]  bank1_pos,
    input  wire [39:0]  bank0_lam,
    input  wire [39:0]  bank1_lam,
    input  wire [127:0] bank0_amat,
    input  wire [127:0] bank1_amat,
    output reg          out_valid,
    output reg  [7:0]   fix_valid,
    output reg  [47:0]  fix_lane,
    output reg  [63:0]  fix_value,
    output reg  [1:0]   uncorrectable,
    output reg  [35:0]  symerr,
    output reg  [2:0]   symerr_count
);

    // ------------------------------------------------------------------------
    // Lane locators
    // ------------------------------------------------------------------------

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

    function [5:0] lane_number;
        input [35:0] one_hot;
        reg [5:0] lane;
        begin
            lane_number = 6'd0;
            for (lane = 6'd0; lane < 6'd36; lane = lane + 6'd1) begin
                lane_number = lane_number | (one_hot[lane] ? lane : 6'd0);
            end
        end
    endfunction

    wire [287:0] lane_locator;

    genvar m;

    generate
        for (m = 0; m < 36; m = m + 1) begin : g_locator
            localparam [7:0] LOCATOR = power_of_alpha(35 - m);
            assign lane_locator[8*m +: 8] = LOCATOR;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Beat control, E3 to E8
    // ------------------------------------------------------------------------

    reg valid_e3;
    reg valid_e4;
    reg valid_e5;
    reg valid_e6;
    reg valid_e7;
    reg valid_e8;

    reg bank_e3;
    reg bank_e4;
    reg bank_e5;
    reg bank_e6;
    reg bank_e7;
    reg bank_e8;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_e3 <= 1'b0;
            valid_e4 <= 1'b0;
            valid_e5 <= 1'b0;
            valid_e6 <= 1'b0;
            valid_e7 <= 1'b0;
            valid_e8 <= 1'b0;
            bank_e3  <= 1'b0;
            bank_e4  <= 1'b0;
            bank_e5  <= 1'b0;
            bank_e6  <= 1'b0;
            bank_e7  <= 1'b0;
            bank_e8  <= 1'b0;
        end else begin
            valid_e3 <= in_valid;
            valid_e4 <= valid_e3;
            valid_e5 <= valid_e4;
            valid_e6 <= valid_e5;
            valid_e7 <= valid_e6;
            valid_e8 <= valid_e7;
            bank_e3  <= in_bank;
            bank_e4  <= bank_e3;
            bank_e5  <= bank_e4;
            bank_e6  <= bank_e5;
            bank_e7  <= bank_e6;
            bank_e8  <= bank_e7;
        end
    end

    // Coefficients of the beat's own bank, per stage
    wire [31:0]  lam_e3  = bank_e3 ? bank1_lam[31:0] : bank0_lam[31:0];
    wire [127:0] amat_e3 = bank_e3 ? bank1_amat : bank0_amat;
    wire [23:0]  lam_e4  = bank_e4 ? bank1_lam[23:0] : bank0_lam[23:0];
    wire [2:0]   f_e6    = bank_e6 ? bank1_f : bank0_f;
    wire [15:0]  row0_e6 = bank_e6 ? bank1_amat[15:0] : bank0_amat[15:0];
    wire [15:0]  row1_e6 = bank_e6 ? bank1_amat[47:32] : bank0_amat[47:32];
    wire [2:0]   f_e8    = bank_e8 ? bank1_f : bank0_f;
    wire [23:0]  pos_e8  = bank_e8 ? bank1_pos : bank0_pos;

    // ------------------------------------------------------------------------
    // Per codeword datapath
    // ------------------------------------------------------------------------

    wire [7:0]  slot_valid_next;
    wire [47:0] slot_lane_next;
    wire [63:0] slot_value_next;
    wire [1:0]  fail_next;
    wire [71:0] symerr_next;
    wire [1:0]  single_next;
    wire [1:0]  double_next;

    genvar c;
    genvar i;
    genvar j;
    genvar n;

    generate
        for (c = 0; c < 2; c = c + 1) begin : g_codeword

            // ----------------------------------------------------------------
            // E3: syndromes
            // ----------------------------------------------------------------

            reg [31:0] syndrome_e3;

            always @(posedge clk) begin
                syndrome_e3 <= psyn_0[32*c +: 32] ^ psyn_1[32*c +: 32] ^ psyn_2[32*c +: 32] ^ psyn_3[32*c +: 32];
            end

            // ----------------------------------------------------------------
            // E4: Forney syndromes and raw erasure values
            // ----------------------------------------------------------------

            wire [127:0] forney_terms;
            wire [127:0] raw_terms;

            for (i = 0; i < 4; i = i + 1) begin : g_row
                for (j = 0; j < 4; j = j + 1) begin : g_column
                    if (i + j < 4) begin : g_forney
                        fecrx_gf_mul u_forney (
                            .a       (lam_e3[8*j +: 8]),
                            .b       (syndrome_e3[8*(i+j) +: 8]),
                            .product (forney_terms[8*(4*i+j) +: 8])
                        );
                    end else begin : g_forney_unused
                        assign forney_terms[8*(4*i+j) +: 8] = 8'd0;
                    end

                    fecrx_gf_mul u_raw (
                        .a       (amat_e3[8*(4*i+j) +: 8]),
                        .b       (syndrome_e3[8*j +: 8]),
                        .product (raw_terms[8*(4*i+j) +: 8])
                    );
                end
            end

            reg [31:0] forney_e4;
            reg [31:0] raw_e4;

            integer row;

            always @(posedge clk) begin
                for (row = 0; row < 4; row = row + 1) begin
                    forney_e4[8*row +: 8] <= forney_terms[32*row +: 8] ^ forney_terms[32*row+8 +: 8] ^ forney_terms[32*row+16 +: 8] ^ forney_terms[32*row+24 +: 8];
                    raw_e4[8*row +: 8]    <= raw_terms[32*row +: 8] ^ raw_terms[32*row+8 +: 8] ^ raw_terms[32*row+16 +: 8] ^ raw_terms[32*row+24 +: 8];
                end
            end

            // ----------------------------------------------------------------
            // E5: inverse of T0, PGZ determinant and numerators
            // ----------------------------------------------------------------

            wire [7:0] t0_e4 = forney_e4[7:0];
            wire [7:0] t1_e4 = forney_e4[15:8];
            wire [7:0] t2_e4 = forney_e4[23:16];
            wire [7:0] t3_e4 = forney_e4[31:24];

            wire [7:0] t0_square;
            wire [7:0] t1_square;
            wire [7:0] t2_square;
            wire [7:0] t0_t1;
            wire [7:0] t0_t2;
            wire [7:0] t0_t3;
            wire [7:0] t1_t2;
            wire [7:0] t1_t3;
            wire [7:0] q_term0;
            wire [7:0] q_term1;
            wire [7:0] q_term2;
            wire [7:0] t0_cube;
            wire [7:0] t0_inverse;

            fecrx_gf_square u_t0_square (.value (t0_e4), .square (t0_square));
            fecrx_gf_square u_t1_square (.value (t1_e4), .square (t1_square));
            fecrx_gf_square u_t2_square (.value (t2_e4), .square (t2_square));

            fecrx_gf_mul u_t0_t1 (.a (t0_e4), .b (t1_e4), .product (t0_t1));
            fecrx_gf_mul u_t0_t2 (.a (t0_e4), .b (t2_e4), .product (t0_t2));
            fecrx_gf_mul u_t0_t3 (.a (t0_e4), .b (t3_e4), .product (t0_t3));
            fecrx_gf_mul u_t1_t2 (.a (t1_e4), .b (t2_e4), .product (t1_t2));
            fecrx_gf_mul u_t1_t3 (.a (t1_e4), .b (t3_e4), .product (t1_t3));
            fecrx_gf_mul u_t0_cube (.a (t0_square), .b (t0_e4), .product (t0_cube));

            // Q = T0^2 * Lambda_e(X) with X = T1/T0, known before X itself
            fecrx_gf_mul u_q_term0 (.a (lam_e4[7:0]), .b (t0_square), .product (q_term0));
            fecrx_gf_mul u_q_term1 (.a (lam_e4[15:8]), .b (t0_t1), .product (q_term1));
            fecrx_gf_mul u_q_term2 (.a (lam_e4[23:16]), .b (t1_square), .product (q_term2));

            fecrx_gf_inv u_t0_inverse (.value (t0_e4), .inverse (t0_inverse));

            reg [7:0]  t0_e5;
            reg [7:0]  t1_e5;
            reg [7:0]  t0_inverse_e5;
            reg [7:0]  det_e5;
            reg [7:0]  num1_e5;
            reg [7:0]  num2_e5;
            reg [7:0]  q_e5;
            reg [7:0]  t0_cube_e5;
            reg [3:0]  t_zero_e5;
            reg [31:0] raw_e5;

            always @(posedge clk) begin
                t0_e5         <= t0_e4;
                t1_e5         <= t1_e4;
                t0_inverse_e5 <= t0_inverse;
                det_e5        <= t0_t2 ^ t1_square;
                num1_e5       <= t0_t3 ^ t1_t2;
                num2_e5       <= t1_t3 ^ t2_square;
                q_e5          <= q_term0 ^ q_term1 ^ q_term2;
                t0_cube_e5    <= t0_cube;
                t_zero_e5[0]  <= ~|t0_e4;
                t_zero_e5[1]  <= ~|t1_e4;
                t_zero_e5[2]  <= ~|t2_e4;
                t_zero_e5[3]  <= ~|t3_e4;
                raw_e5        <= raw_e4;
            end

            // ----------------------------------------------------------------
            // E6: single-error locator, Chien search over the lanes
            // ----------------------------------------------------------------

            wire [7:0]  locator;
            wire [7:0]  q_inverse;
            wire [35:0] root;

            fecrx_gf_mul u_locator (.a (t1_e5), .b (t0_inverse_e5), .product (locator));
            fecrx_gf_inv u_q_inverse (.value (q_e5), .inverse (q_inverse));

            // D x^2 + N1 x + N2 has the roots of x^2 + s1 x + s2 whenever D != 0,
            // so the search needs no division.
            for (n = 0; n < 36; n = n + 1) begin : g_lane
                wire [7:0] det_term;
                wire [7:0] num1_term;

                fecrx_gf_cmul #(
                    .EXPONENT (2 * (35 - n))
                ) u_det_term (
                    .value   (det_e5),
                    .product (det_term)
                );

                fecrx_gf_cmul #(
                    .EXPONENT (35 - n)
                ) u_num1_term (
                    .value   (num1_e5),
                    .product (num1_term)
                );

                assign root[n] = ~|(det_term ^ num1_term ^ num2_e5);
            end

            reg [7:0]  t0_e6;
            reg [7:0]  t1_e6;
            reg [7:0]  locator_e6;
            reg [7:0]  q_inverse_e6;
            reg [7:0]  t0_cube_e6;
            reg [3:0]  t_zero_e6;
            reg        det_zero_e6;
            reg        num1_zero_e6;
            reg        q_zero_e6;
            reg [35:0] root_e6;
            reg [31:0] raw_e6;

            always @(posedge clk) begin
                t0_e6        <= t0_e5;
                t1_e6        <= t1_e5;
                locator_e6   <= locator;
                q_inverse_e6 <= q_inverse;
                t0_cube_e6   <= t0_cube_e5;
                t_zero_e6    <= t_zero_e5;
                det_zero_e6  <= ~|det_e5;
                num1_zero_e6 <= ~|num1_e5;
                q_zero_e6    <= ~|q_e5;
                root_e6      <= root;
                raw_e6       <= raw_e5;
            end

            // ----------------------------------------------------------------
            // E7: single-error value and lane, PGZ locators
            // ----------------------------------------------------------------

            wire [7:0]  single_value;
            wire [7:0]  basis0_term;
            wire [7:0]  basis1_term;
            wire [35:0] locator_hit;

            fecrx_gf_mul u_single_value (.a (t0_cube_e6), .b (q_inverse_e6), .product (single_value));
            fecrx_gf_mul u_basis0_term (.a (row0_e6[15:8]), .b (locator_e6), .product (basis0_term));
            fecrx_gf_mul u_basis1_term (.a (row1_e6[15:8]), .b (locator_e6), .product (basis1_term));

            for (n = 0; n < 36; n = n + 1) begin : g_hit
                assign locator_hit[n] = (locator_e6 == lane_locator[8*n +: 8]);
            end

            // Usable Forney syndromes T0..T(3-f) all zero
            reg clean;

            always @* begin
                case (f_e6)
                    3'd0:    clean = &t_zero_e6;
                    3'd1:    clean = &t_zero_e6[2:0];
                    3'd2:    clean = &t_zero_e6[1:0];
                    3'd3:    clean = t_zero_e6[0];
                    default: clean = 1'b1;
                endcase
            end

            // D == 0 and N1 == 0 are T2 == X*T1 and T3 == X*T2 with T0 cleared
            // from both sides. Q == 0 means X is an erased locator.
            wire single_checks = ~t_zero_e6[0] & ~t_zero_e6[1] & (f_e6 >= 3'd2 | det_zero_e6) & (f_e6 >= 3'd1 | num1_zero_e6);
            wire single_found  = ~clean & (f_e6 <= 3'd2) & single_checks & (|locator_hit) & ~q_zero_e6;
            wire double_try    = ~clean & (f_e6 == 3'd0) & ~det_zero_e6;

            // Root below each lane, as a log-depth prefix OR
            reg [35:0] root_below;
            reg [7:0]  first_locator;
            reg [7:0]  last_locator;

            integer span;
            integer lane;

            always @* begin
                root_below = {root_e6[34:0], 1'b0};
                for (span = 1; span < 36; span = span * 2) begin
                    root_below = root_below | (root_below << span);
                end
            end

            wire [35:0] first_root = root_e6 & ~root_below;
            wire [35:0] last_root  = root_e6 & root_below;
            wire        two_roots  = |last_root;

            always @* begin
                first_locator = 8'd0;
                last_locator  = 8'd0;
                for (lane = 0; lane < 36; lane = lane + 1) begin
                    first_locator = first_locator | (first_root[lane] ? lane_locator[8*lane +: 8] : 8'd0);
                    last_locator  = last_locator | (last_root[lane] ? lane_locator[8*lane +: 8] : 8'd0);
                end
            end

            reg [7:0]  t0_e7;
            reg [7:0]  t1_e7;
            reg [7:0]  single_value_e7;
            reg [7:0]  basis0_e7;
            reg [7:0]  basis1_e7;
            reg [5:0]  single_lane_e7;
            reg [7:0]  locator_sum_e7;
            reg [7:0]  last_locator_e7;
            reg [5:0]  first_lane_e7;
            reg [5:0]  last_lane_e7;
            reg        clean_e7;
            reg        single_e7;
            reg        double_e7;
            reg [31:0] raw_e7;

            always @(posedge clk) begin
                t0_e7           <= t0_e6;
                t1_e7           <= t1_e6;
                single_value_e7 <= single_value;
                basis0_e7       <= row0_e6[7:0] ^ basis0_term;
                basis1_e7       <= row1_e6[7:0] ^ basis1_term;
                single_lane_e7  <= lane_number(locator_hit);
                locator_sum_e7  <= first_locator ^ last_locator;
                last_locator_e7 <= last_locator;
                first_lane_e7   <= lane_number(first_root);
                last_lane_e7    <= lane_number(last_root);
                clean_e7        <= clean;
                single_e7       <= single_found;
                double_e7       <= double_try & two_roots;
                raw_e7          <= raw_e6;
            end

            // ----------------------------------------------------------------
            // E8: erasure values with the error removed, PGZ terms
            // ----------------------------------------------------------------

            wire [7:0] correction0;
            wire [7:0] correction1;
            wire [7:0] locator_sum_inverse;
            wire [7:0] t0_last;

            fecrx_gf_mul u_correction0 (.a (single_value_e7), .b (basis0_e7), .product (correction0));
            fecrx_gf_mul u_correction1 (.a (single_value_e7), .b (basis1_e7), .product (correction1));
            fecrx_gf_inv u_locator_sum_inverse (.value (locator_sum_e7), .inverse (locator_sum_inverse));
            fecrx_gf_mul u_t0_last (.a (t0_e7), .b (last_locator_e7), .product (t0_last));

            reg [31:0] erasure_e8;
            reg [7:0]  single_value_e8;
            reg [5:0]  single_lane_e8;
            reg [7:0]  t0_e8;
            reg [7:0]  numerator_e8;
            reg [7:0]  locator_sum_inverse_e8;
            reg [5:0]  first_lane_e8;
            reg [5:0]  last_lane_e8;
            reg        single_e8;
            reg        double_e8;
            reg        fail_e8;

            always @(posedge clk) begin
                erasure_e8[7:0]        <= raw_e7[7:0] ^ (single_e7 ? correction0 : 8'd0);
                erasure_e8[15:8]       <= raw_e7[15:8] ^ (single_e7 ? correction1 : 8'd0);
                erasure_e8[31:16]      <= raw_e7[31:16];
                single_value_e8        <= single_value_e7;
                single_lane_e8         <= single_lane_e7;
                t0_e8                  <= t0_e7;
                numerator_e8           <= t1_e7 ^ t0_last;
                locator_sum_inverse_e8 <= locator_sum_inverse;
                first_lane_e8          <= first_lane_e7;
                last_lane_e8           <= last_lane_e7;
                single_e8              <= single_e7;
                double_e8              <= double_e7;
                fail_e8                <= ~clean_e7 & ~single_e7 & ~double_e7;
            end

            // ----------------------------------------------------------------
            // E9: PGZ values and slot assembly
            // ----------------------------------------------------------------

            wire [7:0] first_value;
            wire [7:0] last_value;

            // Y1 = (T1 + T0*X2) / (X1 + X2), Y2 = T0 + Y1
            fecrx_gf_mul u_first_value (.a (numerator_e8), .b (locator_sum_inverse_e8), .product (first_value));

            assign last_value = first_value ^ t0_e8;

            for (i = 0; i < 4; i = i + 1) begin : g_slot
                wire erasure_slot = (i < f_e8);
                wire single_slot  = single_e8 & (f_e8 == i);
                wire double_slot  = double_e8 & (i < 2);

                assign slot_valid_next[4*c+i] = valid_e8 & ~fail_e8 & (erasure_slot | single_slot | double_slot);

                assign slot_lane_next[6*(4*c+i) +: 6] = erasure_slot ? pos_e8[6*i +: 6] :
                                                        single_slot  ? single_lane_e8 :
                                                        (i == 0)     ? first_lane_e8 :
                                                                       last_lane_e8;

                assign slot_value_next[8*(4*c+i) +: 8] = erasure_slot ? erasure_e8[8*i +: 8] :
                                                         single_slot  ? single_value_e8 :
                                                         (i == 0)     ? first_value :
                                                                        last_value;
            end

            assign fail_next[c]   = valid_e8 & fail_e8;
            assign single_next[c] = valid_e8 & single_e8;
            assign double_next[c] = valid_e8 & double_e8;

            assign symerr_next[36*c +: 36] = ({36{single_next[c]}} & (36'd1 << single_lane_e8)) |
                                             ({36{double_next[c]}} & ((36'd1 << first_lane_e8) | (36'd1 << last_lane_e8)));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        fix_lane  <= slot_lane_next;
        fix_value <= slot_value_next;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid     <= 1'b0;
            fix_valid     <= 8'd0;
            uncorrectable <= 2'd0;
            symerr        <= 36'd0;
            symerr_count  <= 3'd0;
        end else begin
            out_valid     <= valid_e8;
            fix_valid     <= slot_valid_next;
            uncorrectable <= fail_next;
            symerr        <= symerr_next[35:0] | symerr_next[71:36];
            symerr_count  <= {2'b00, single_next[0]} + {2'b00, single_next[1]} + {1'b0, double_next[0], 1'b0} + {1'b0, double_next[1], 1'b0};
        end
    end

endmodule
