// ============================================================================
// tb_decoder.sv : syndrome, decoder and lane-map solver unit testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_decoder;

    // ------------------------------------------------------------------------
    // Clock, reset and design under test
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic         rst_n;
    logic [35:0]  dead;
    logic         read_boundary;

    wire          read_bank;
    wire  [2:0]   bank0_f;
    wire  [2:0]   bank1_f;
    wire  [23:0]  bank0_pos;
    wire  [23:0]  bank1_pos;
    wire  [39:0]  bank0_lam;
    wire  [39:0]  bank1_lam;
    wire  [127:0] bank0_amat;
    wire  [127:0] bank1_amat;
    wire  [35:0]  bank0_map;
    wire  [35:0]  bank1_map;
    wire  [35:0]  active_map;
    wire  [2:0]   f_active;
    wire          busy;
    wire          pending;
    wire          map_applied;

    fecrx_solver u_solver (
        .clk           (clk),
        .rst_n         (rst_n),
        .dead          (dead),
        .read_boundary (read_boundary),
        .read_bank     (read_bank),
        .bank0_f       (bank0_f),
        .bank1_f       (bank1_f),
        .bank0_pos     (bank0_pos),
        .bank1_pos     (bank1_pos),
        .bank0_lam     (bank0_lam),
        .bank1_lam     (bank1_lam),
        .bank0_amat    (bank0_amat),
        .bank1_amat    (bank1_amat),
        .bank0_map     (bank0_map),
        .bank1_map     (bank1_map),
        .active_map    (active_map),
        .f_active      (f_active),
        .busy          (busy),
        .pending       (pending),
        .map_applied   (map_applied)
    );

    // Read pipeline stand-in: E0 read edge, E1 lane data, E2 partials
    logic         next_valid;
    logic [575:0] next_data;
    logic         next_bank;
    logic         valid_e0;
    logic [575:0] data_e0;
    logic         bank_e0;
    logic         valid_e1;
    logic [575:0] data_e1;
    logic         bank_e1;
    logic         valid_e2;
    logic         bank_e2;

    always @(posedge clk) begin
        valid_e0 <= rst_n & next_valid;
        data_e0  <= next_data;
        bank_e0  <= next_bank;
        valid_e1 <= valid_e0;
        data_e1  <= data_e0;
        bank_e1  <= bank_e0;
        valid_e2 <= valid_e1;
        bank_e2  <= bank_e1;
    end

    wire [63:0] psyn [0:3];

    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            fecrx_syndrome_group #(
                .GROUP (g)
            ) u_group (
                .clk  (clk),
                .data (data_e1[144*g +: 144]),
                .psyn (psyn[g])
            );
        end
    endgenerate

    wire          out_valid;
    wire  [7:0]   fix_valid;
    wire  [47:0]  fix_lane;
    wire  [63:0]  fix_value;
    wire  [1:0]   uncorrectable;
    wire  [35:0]  symerr;
    wire  [2:0]   symerr_count;

    fecrx_decoder u_decoder (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (valid_e2),
        .in_bank       (bank_e2),
        .psyn_0        (psyn[0]),
        .psyn_1        (psyn[1]),
        .psyn_2        (psyn[2]),
        .psyn_3        (psyn[3]),
        .bank0_f       (bank0_f),
        .bank1_f       (bank1_f),
        .bank0_pos     (bank0_pos),
        .bank1_pos     (bank1_pos),
        .bank0_lam     (bank0_lam),
        .bank1_lam     (bank1_lam),
        .bank0_amat    (bank0_amat),
        .bank1_amat    (bank1_amat),
        .out_valid     (out_valid),
        .fix_valid     (fix_valid),
        .fix_lane      (fix_lane),
        .fix_value     (fix_value),
        .uncorrectable (uncorrectable),
        .symerr        (symerr),
        .symerr_count  (symerr_count)
    );

    // ------------------------------------------------------------------------
    // Random numbers (xorshift, seeded by +seed=N)
    // ------------------------------------------------------------------------

    int unsigned rng_state;
    int          errors;
    longint      cycle;

    function automatic int unsigned random32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        return random32() % limit;
    endfunction

    task automatic fail(string message);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("ERROR at cycle %0d: %s", cycle, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // GF(256) reference, polynomial 0x11D
    // ------------------------------------------------------------------------

    logic [7:0] exp_table [0:511];
    int         log_table [0:255];
    logic [7:0] generator [0:4];

    function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
        if (a == 8'd0 || b == 8'd0) begin
            return 8'd0;
        end
        return exp_table[log_table[a] + log_table[b]];
    endfunction

    function automatic logic [7:0] gf_inv(logic [7:0] a);
        return exp_table[255 - log_table[a]];
    endfunction

    function automatic logic [7:0] gf_div(logic [7:0] a, logic [7:0] b);
        return gf_mul(a, gf_inv(b));
    endfunction

    function automatic logic [7:0] alpha_power(int exponent);
        return exp_table[exponent % 255];
    endfunction

    function automatic logic [7:0] locator_of(int lane);
        return alpha_power(35 - lane);
    endfunction

    task automatic build_tables();
        logic [7:0] value;
        value = 8'h01;
        for (int k = 0; k < 255; k++) begin
            exp_table[k]       = value;
            exp_table[k + 255] = value;
            log_table[value]   = k;
            value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
        end
        exp_table[510] = exp_table[0];
        exp_table[511] = exp_table[1];
        log_table[0]   = 0;

        // g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3), generator[k] of x^k
        generator[0] = 8'h01;
        for (int k = 1; k <= 4; k++) begin
            generator[k] = 8'h00;
        end
        for (int root = 0; root < 4; root++) begin
            for (int k = 4; k >= 0; k--) begin
                generator[k] = gf_mul(generator[k], alpha_power(root)) ^ ((k > 0) ? generator[k - 1] : 8'h00);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Encoder and syndromes
    // ------------------------------------------------------------------------

    logic [7:0] word [0:35];

    // Data in lanes 0..31, parity of x^3..x^0 in lanes 32..35
    task automatic encode_word();
        logic [7:0] remainder [0:3];
        logic [7:0] feedback;
        for (int k = 0; k < 4; k++) begin
            remainder[k] = 8'h00;
        end
        for (int lane = 0; lane < 32; lane++) begin
            feedback = word[lane] ^ remainder[3];
            for (int k = 3; k > 0; k--) begin
                remainder[k] = remainder[k - 1] ^ gf_mul(feedback, generator[k]);
            end
            remainder[0] = gf_mul(feedback, generator[0]);
        end
        for (int k = 0; k < 4; k++) begin
            word[35 - k] = remainder[k];
        end
    endtask

    function automatic logic [31:0] syndromes_of_word();
        logic [31:0] syndrome;
        syndrome = 32'd0;
        for (int j = 0; j < 4; j++) begin
            for (int lane = 0; lane < 36; lane++) begin
                syndrome[8*j +: 8] = syndrome[8*j +: 8] ^ gf_mul(word[lane], alpha_power((35 - lane) * j));
            end
        end
        return syndrome;
    endfunction

    // ------------------------------------------------------------------------
    // Reference erasure coefficients for a dead set
    // ------------------------------------------------------------------------

    int          ref_f;
    int          ref_pos [0:3];
    logic [7:0]  ref_lam [0:4];
    logic [7:0]  ref_amat [0:3][0:3];

    task automatic reference_map(logic [35:0] map);
        logic [7:0] basis [0:3];
        logic [7:0] scale;
        ref_f = 0;
        for (int i = 0; i < 4; i++) begin
            ref_pos[i] = 0;
        end
        for (int lane = 0; lane < 36; lane++) begin
            if (map[lane]) begin
                if (ref_f < 4) begin
                    ref_pos[ref_f] = lane;
                end
                ref_f = ref_f + 1;
            end
        end
        if (ref_f > 4) begin
            return;
        end

        for (int k = 0; k <= 4; k++) begin
            ref_lam[k] = (k == 0) ? 8'h01 : 8'h00;
        end
        for (int i = 0; i < ref_f; i++) begin
            for (int k = 4; k >= 0; k--) begin
                ref_lam[k] = gf_mul(ref_lam[k], locator_of(ref_pos[i])) ^ ((k > 0) ? ref_lam[k - 1] : 8'h00);
            end
        end

        // Row i is L_i(x), the Lagrange basis polynomial of erasure i
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                ref_amat[i][j] = 8'h00;
            end
        end
        for (int i = 0; i < ref_f; i++) begin
            basis[0] = 8'h01;
            for (int j = 1; j < 4; j++) begin
                basis[j] = 8'h00;
            end
            scale = 8'h01;
            for (int k = 0; k < ref_f; k++) begin
                if (k != i) begin
                    for (int j = 3; j >= 0; j--) begin
                        basis[j] = gf_mul(basis[j], locator_of(ref_pos[k])) ^ ((j > 0) ? basis[j - 1] : 8'h00);
                    end
                    scale = gf_mul(scale, locator_of(ref_pos[i]) ^ locator_of(ref_pos[k]));
                end
            end
            for (int j = 0; j < 4; j++) begin
                ref_amat[i][j] = gf_div(basis[j], scale);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference decoder, one codeword in word[]
    // ------------------------------------------------------------------------

    logic       out_slot_valid [0:3];
    int         out_slot_lane [0:3];
    logic [7:0] out_slot_value [0:3];
    logic       out_fail;
    logic [35:0] out_unknown;
    int         out_unknown_count;

    task automatic reference_decode();
        logic [7:0] syndrome [0:3];
        logic [7:0] forney [0:3];
        logic [7:0] cleaned [0:3];
        logic [7:0] locator;
        logic [7:0] value;
        logic [7:0] lambda_at;
        logic [7:0] det;
        logic [7:0] sigma1;
        logic [7:0] sigma2;
        logic [7:0] first_value;
        logic [7:0] erasure_value;
        logic [31:0] packed_syndrome;
        int         usable;
        int         error_lane [0:1];
        logic [7:0] error_value [0:1];
        int         error_count;
        int         found_lane;
        int         root_count;
        int         roots [0:35];
        logic       all_zero;
        logic       single;
        logic       erased;

        packed_syndrome = syndromes_of_word();
        for (int j = 0; j < 4; j++) begin
            syndrome[j] = packed_syndrome[8*j +: 8];
        end
        for (int k = 0; k < 4; k++) begin
            forney[k] = 8'h00;
            for (int i = 0; i <= 3 - k; i++) begin
                forney[k] = forney[k] ^ gf_mul(ref_lam[i], syndrome[k + i]);
            end
        end

        usable      = 4 - ref_f;
        error_count = 0;
        out_fail    = 1'b0;
        all_zero    = 1'b1;
        for (int k = 0; k < usable; k++) begin
            if (forney[k] != 8'h00) begin
                all_zero = 1'b0;
            end
        end

        if (!all_zero) begin
            single = 1'b0;
            if (usable >= 2 && forney[0] != 8'h00 && forney[1] != 8'h00) begin
                locator    = gf_div(forney[1], forney[0]);
                found_lane = -1;
                for (int lane = 0; lane < 36; lane++) begin
                    if (locator_of(lane) == locator) begin
                        found_lane = lane;
                    end
                end
                erased = 1'b0;
                for (int i = 0; i < ref_f; i++) begin
                    if (ref_pos[i] == found_lane) begin
                        erased = 1'b1;
                    end
                end
                single = (found_lane >= 0) && !erased;
                if (usable >= 3 && forney[2] != gf_mul(locator, forney[1])) begin
                    single = 1'b0;
                end
                if (usable == 4 && forney[3] != gf_mul(locator, forney[2])) begin
                    single = 1'b0;
                end
                if (single) begin
                    lambda_at = 8'h00;
                    for (int k = 4; k >= 0; k--) begin
                        lambda_at = gf_mul(lambda_at, locator) ^ ref_lam[k];
                    end
                    error_lane[0]  = found_lane;
                    error_value[0] = gf_div(forney[0], lambda_at);
                    error_count    = 1;
                end
            end
            if (!single && usable == 4) begin
                det = gf_mul(forney[0], forney[2]) ^ gf_mul(forney[1], forney[1]);
                if (det != 8'h00) begin
                    sigma1 = gf_div(gf_mul(forney[0], forney[3]) ^ gf_mul(forney[1], forney[2]), det);
                    sigma2 = gf_div(gf_mul(forney[1], forney[3]) ^ gf_mul(forney[2], forney[2]), det);
                    root_count = 0;
                    for (int lane = 0; lane < 36; lane++) begin
                        locator = locator_of(lane);
                        if ((gf_mul(locator, locator) ^ gf_mul(sigma1, locator) ^ sigma2) == 8'h00) begin
                            roots[root_count] = lane;
                            root_count = root_count + 1;
                        end
                    end
                    if (root_count == 2) begin
                        first_value = gf_div(forney[1] ^ gf_mul(forney[0], locator_of(roots[1])),
                                             locator_of(roots[0]) ^ locator_of(roots[1]));
                        error_lane[0]  = roots[0];
                        error_value[0] = first_value;
                        error_lane[1]  = roots[1];
                        error_value[1] = forney[0] ^ first_value;
                        error_count    = 2;
                    end
                end
            end
            if (error_count == 0) begin
                out_fail = 1'b1;
            end
        end

        // Syndromes with the unknown errors removed, then erasure values
        for (int j = 0; j < 4; j++) begin
            cleaned[j] = syndrome[j];
            for (int l = 0; l < error_count; l++) begin
                cleaned[j] = cleaned[j] ^ gf_mul(error_value[l], alpha_power((35 - error_lane[l]) * j));
            end
        end

        for (int k = 0; k < 4; k++) begin
            out_slot_valid[k] = 1'b0;
            out_slot_lane[k]  = 0;
            out_slot_value[k] = 8'h00;
        end
        out_unknown       = 36'd0;
        out_unknown_count = 0;
        if (!out_fail) begin
            for (int i = 0; i < ref_f; i++) begin
                erasure_value = 8'h00;
                for (int j = 0; j < 4; j++) begin
                    erasure_value = erasure_value ^ gf_mul(ref_amat[i][j], cleaned[j]);
                end
                out_slot_valid[i] = 1'b1;
                out_slot_lane[i]  = ref_pos[i];
                out_slot_value[i] = erasure_value;
            end
            for (int l = 0; l < error_count; l++) begin
                out_slot_valid[ref_f + l] = 1'b1;
                out_slot_lane[ref_f + l]  = error_lane[l];
                out_slot_value[ref_f + l] = error_value[l];
                out_unknown[error_lane[l]] = 1'b1;
            end
            out_unknown_count = error_count;
        end
    endtask

    // ------------------------------------------------------------------------
    // Beat generation and expected results
    // ------------------------------------------------------------------------

    typedef struct packed {
        longint       edge_number;
        logic [575:0] sent;
        logic [575:0] received;
        logic [7:0]   slot_valid;
        logic [47:0]  slot_lane;
        logic [63:0]  slot_value;
        logic [1:0]   fail;
        logic [35:0]  unknown;
        logic [2:0]   unknown_count;
        logic [2:0]   erasures;
        logic [5:0]   errors_placed;
    } expected_t;

    expected_t expected_queue [$];

    int     error_mode;
    int     class_count [0:4][0:4];
    int     class_detected [0:4][0:4];

    logic [35:0] bank_map_model [0:1];
    logic        active_model;

    // error_mode < 0: random count, else exactly that many unknown errors
    function automatic int pick_error_count(int erasures);
        int pick;
        if (error_mode >= 0) begin
            return error_mode;
        end
        pick = random_below(100);
        if (pick < 30) return 0;
        if (pick < 60) return 1;
        if (pick < 85) return 2;
        if (pick < 95) return 3;
        return 4;
    endfunction

    task automatic make_beat(logic bank, output expected_t expected);
        logic [35:0] map;
        logic [35:0] hit;
        int          error_count;
        int          lane;

        map = bank_map_model[bank];
        reference_map(map);
        expected            = '0;
        expected.erasures   = 3'(ref_f);

        for (int c = 0; c < 2; c++) begin
            for (int n = 0; n < 32; n++) begin
                word[n] = 8'(random32());
            end
            encode_word();
            if (syndromes_of_word() != 32'd0) begin
                fail("reference encoder gives a non-zero syndrome");
            end
            for (int n = 0; n < 36; n++) begin
                expected.sent[16*n + 8*c +: 8] = word[n];
            end

            // Erased lanes carry anything, unknown errors go to other lanes
            for (int n = 0; n < 36; n++) begin
                if (map[n]) begin
                    word[n] = 8'(random32());
                end
            end
            error_count = pick_error_count(ref_f);
            hit = 36'd0;
            for (int l = 0; l < error_count; l++) begin
                do begin
                    lane = random_below(36);
                end while (map[lane] || hit[lane]);
                hit[lane] = 1'b1;
                word[lane] = word[lane] ^ 8'(random_below(255) + 1);
            end
            expected.errors_placed[3*c +: 3] = 3'(error_count);
            for (int n = 0; n < 36; n++) begin
                expected.received[16*n + 8*c +: 8] = word[n];
            end

            reference_decode();
            expected.fail[c]    = out_fail;
            expected.unknown    = expected.unknown | out_unknown;
            expected.unknown_count = expected.unknown_count + 3'(out_unknown_count);
            for (int k = 0; k < 4; k++) begin
                expected.slot_valid[4*c + k]         = out_slot_valid[k];
                expected.slot_lane[6*(4*c + k) +: 6] = 6'(out_slot_lane[k]);
                expected.slot_value[8*(4*c + k) +: 8] = out_slot_value[k];
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    task automatic check_beat(expected_t expected);
        logic [575:0] corrected;
        logic [7:0]   symbol;
        int           erasures;
        int           placed;

        if (cycle != expected.edge_number + 9) begin
            fail($sformatf("beat read at edge %0d came out at edge %0d", expected.edge_number, cycle));
        end
        if (fix_valid != expected.slot_valid) begin
            fail($sformatf("fix_valid %b, expected %b", fix_valid, expected.slot_valid));
        end
        for (int s = 0; s < 8; s++) begin
            if (expected.slot_valid[s] && fix_valid[s]) begin
                if (fix_lane[6*s +: 6] != expected.slot_lane[6*s +: 6] || fix_value[8*s +: 8] != expected.slot_value[8*s +: 8]) begin
                    fail($sformatf("slot %0d lane %0d value %h, expected lane %0d value %h", s,
                                   fix_lane[6*s +: 6], fix_value[8*s +: 8], expected.slot_lane[6*s +: 6], expected.slot_value[8*s +: 8]));
                end
            end
        end
        if (uncorrectable != expected.fail) begin
            fail($sformatf("uncorrectable %b, expected %b (f %0d, errors %0d/%0d)", uncorrectable, expected.fail,
                           expected.erasures, expected.errors_placed[2:0], expected.errors_placed[5:3]));
        end
        if (symerr != expected.unknown || symerr_count != expected.unknown_count) begin
            fail($sformatf("symerr %h count %0d, expected %h count %0d", symerr, symerr_count, expected.unknown, expected.unknown_count));
        end

        // Against what was sent
        corrected = expected.received;
        for (int s = 0; s < 8; s++) begin
            if (fix_valid[s]) begin
                corrected[16*fix_lane[6*s +: 6] + 8*(s / 4) +: 8] ^= fix_value[8*s +: 8];
            end
        end
        erasures = expected.erasures;
        for (int c = 0; c < 2; c++) begin
            placed = expected.errors_placed[3*c +: 3];
            class_count[erasures][placed]++;
            if (uncorrectable[c]) begin
                class_detected[erasures][placed]++;
            end
            for (int n = 0; n < 36; n++) begin
                word[n] = corrected[16*n + 8*c +: 8];
            end
            if (2 * placed + erasures <= 4) begin
                for (int n = 0; n < 36; n++) begin
                    symbol = expected.sent[16*n + 8*c +: 8];
                    if (word[n] != symbol) begin
                        fail($sformatf("codeword %0d lane %0d not corrected (f %0d, e %0d)", c, n, erasures, placed));
                    end
                end
                if (uncorrectable[c]) begin
                    fail($sformatf("codeword %0d flagged within the limit (f %0d, e %0d)", c, erasures, placed));
                end
            end
            if ((erasures == 1 && placed == 2) || (erasures == 3 && placed == 1)) begin
                if (!uncorrectable[c]) begin
                    fail($sformatf("codeword %0d not detected (f %0d, e %0d)", c, erasures, placed));
                end
            end
            if (!uncorrectable[c] && syndromes_of_word() != 32'd0) begin
                fail($sformatf("codeword %0d passed unflagged but is not a codeword", c));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Solver checks
    // ------------------------------------------------------------------------

    logic        pending_before;
    logic [35:0] dead_before;
    longint      last_change_edge;
    longint      last_flip_edge;
    int          commits;
    int          flips;
    longint      longest_solve;

    task automatic check_bank(logic bank, logic [35:0] map);
        logic [2:0]   f;
        logic [23:0]  pos;
        logic [39:0]  lam;
        logic [127:0] amat;
        logic [35:0]  stored_map;

        f          = bank ? bank1_f : bank0_f;
        pos        = bank ? bank1_pos : bank0_pos;
        lam        = bank ? bank1_lam : bank0_lam;
        amat       = bank ? bank1_amat : bank0_amat;
        stored_map = bank ? bank1_map : bank0_map;
        reference_map(map);
        if (ref_f > 4) begin
            fail("a map with more than four dead lanes was committed");
            return;
        end
        if (f != 3'(ref_f) || stored_map != map) begin
            fail($sformatf("bank %0d holds f %0d map %h, expected f %0d map %h", bank, f, stored_map, ref_f, map));
        end
        for (int i = 0; i < 4; i++) begin
            if (pos[6*i +: 6] != ((i < ref_f) ? 6'(ref_pos[i]) : 6'd0)) begin
                fail($sformatf("bank %0d pos[%0d] %0d", bank, i, pos[6*i +: 6]));
            end
        end
        for (int k = 0; k <= 4; k++) begin
            if (lam[8*k +: 8] != ref_lam[k]) begin
                fail($sformatf("bank %0d lam[%0d] %h, expected %h", bank, k, lam[8*k +: 8], ref_lam[k]));
            end
        end
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (amat[8*(4*i+j) +: 8] != ref_amat[i][j]) begin
                    fail($sformatf("bank %0d a[%0d][%0d] %h, expected %h", bank, i, j, amat[8*(4*i+j) +: 8], ref_amat[i][j]));
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // One cycle: check the last edge, then drive the next
    // ------------------------------------------------------------------------

    logic [35:0] dead_next;
    int          read_percent;
    int unsigned read_index;

    always @(negedge clk) begin : per_cycle
        expected_t expected;
        logic      read_now;
        logic      flip;

        if (rst_n) begin
            cycle_work(expected, read_now, flip);
        end
    end

    task automatic cycle_work(inout expected_t expected, inout logic read_now, inout logic flip);

        // Decoder outputs of the edge just passed
        if (out_valid) begin
            if (expected_queue.size() == 0) begin
                fail("output beat with nothing expected");
            end else begin
                check_beat(expected_queue.pop_front());
            end
        end
        if (expected_queue.size() != 0 && cycle > expected_queue[0].edge_number + 9) begin
            fail("beat missing at the output");
            void'(expected_queue.pop_front());
        end

        // Commit seen at the edge just passed
        if (pending && !pending_before) begin
            commits++;
            if (cycle - last_change_edge > longest_solve) begin
                longest_solve = cycle - last_change_edge;
            end
            if (cycle - last_change_edge > 64) begin
                fail($sformatf("commit %0d cycles after the last change", cycle - last_change_edge));
            end
            if (cycle - last_flip_edge < 13) begin
                fail($sformatf("commit %0d cycles after the last flip", cycle - last_flip_edge));
            end
            if (dead_before != dead) begin
                fail("commit in the cycle of a change");
            end
            check_bank(~active_model, dead);
            bank_map_model[~active_model] = dead;
        end
        pending_before = pending;

        // Lane map input
        if (dead_next != dead) begin
            last_change_edge = cycle + 1;
        end
        dead_before = dead;
        dead        = dead_next;

        // Read side
        read_now      = rst_n && (random_below(100) < read_percent);
        read_boundary = read_now && (read_index % 4 == 0);
        #0.1;
        flip = pending & read_boundary;
        if (map_applied != flip) begin
            fail("map_applied differs from a pending map at a boundary");
        end
        if (read_bank != (active_model ^ flip)) begin
            fail("read bank flipped outside a boundary");
        end
        if (active_map != bank_map_model[read_bank] || f_active != 3'($countones(bank_map_model[read_bank]))) begin
            fail("active map differs from the bank in use");
        end
        if (flip) begin
            flips++;
            active_model   = ~active_model;
            last_flip_edge = cycle + 1;
        end

        next_valid = read_now;
        next_bank  = read_bank;
        if (read_now) begin
            make_beat(read_bank, expected);
            expected.edge_number = cycle + 1;
            expected_queue.push_back(expected);
            for (int n = 0; n < 36; n++) begin
                next_data[16*n +: 16] = expected.received[16*n +: 16];
            end
            read_index++;
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic step();
        @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    function automatic logic [35:0] random_map(int size);
        logic [35:0] map;
        int          lane;
        map = 36'd0;
        for (int k = 0; k < size; k++) begin
            do begin
                lane = random_below(36);
            end while (map[lane]);
            map[lane] = 1'b1;
        end
        return map;
    endfunction

    task automatic run(int cycles);
        for (int k = 0; k < cycles; k++) begin
            step();
        end
    endtask

    task automatic wait_commit();
        int waited;
        waited = 0;
        while (!pending || busy) begin
            step();
            waited++;
            if (waited > 100) begin
                fail("no commit within 100 cycles");
                return;
            end
        end
    endtask

    task automatic wait_flip();
        int waited;
        waited = 0;
        while (pending) begin
            step();
            waited++;
            if (waited > 200) begin
                fail("no flip within 200 cycles");
                return;
            end
        end
    endtask

    // New map, solved, in effect, then traffic on it
    task automatic map_and_traffic(logic [35:0] map, int cycles);
        if (map != dead_next || busy || pending) begin
            dead_next = map;
            step();
            wait_commit();
            wait_flip();
        end
        run(cycles);
    endtask

    task automatic drain();
        int saved;
        saved = read_percent;
        read_percent = 0;
        run(12);
        read_percent = saved;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", rng_state)) begin
            rng_state = 1;
        end
        rng_state = rng_state * 32'h9E3779B9 + 32'h1234567;
        if (rng_state == 0) begin
            rng_state = 1;
        end
        errors           = 0;
        cycle            = 0;
        commits          = 0;
        longest_solve    = 0;
        flips            = 0;
        read_index       = 0;
        read_percent     = 0;
        error_mode       = -1;
        last_change_edge = 0;
        last_flip_edge   = -100;
        active_model     = 1'b0;
        bank_map_model[0] = 36'd0;
        bank_map_model[1] = 36'd0;
        for (int f = 0; f <= 4; f++) begin
            for (int e = 0; e <= 4; e++) begin
                class_count[f][e]    = 0;
                class_detected[f][e] = 0;
            end
        end
        build_tables();

        // Reset with every lane dead
        rst_n         = 1'b0;
        dead          = {36{1'b1}};
        dead_next     = {36{1'b1}};
        dead_before   = {36{1'b1}};
        read_boundary = 1'b0;
        next_valid    = 1'b0;
        next_bank     = 1'b0;
        next_data     = '0;
        pending_before = 1'b0;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        run(4);
        if (busy || pending || read_bank || f_active != 3'd0 || active_map != 36'd0) begin
            fail("solver not idle with an empty active map after reset");
        end
        if (bank0_f != 3'd0 || bank0_pos != 24'd0 || bank0_lam != 40'd1 || bank0_amat != 128'd0 || bank0_map != 36'd0 ||
            bank1_f != 3'd0 || bank1_pos != 24'd0 || bank1_lam != 40'd1 || bank1_amat != 128'd0 || bank1_map != 36'd0) begin
            fail("coefficient banks not at their reset values");
        end

        // Traffic on the empty map while every lane is dead
        read_percent = 80;
        run(200);

        // Random maps, random errors
        for (int k = 0; k < 40; k++) begin
            map_and_traffic(random_map(random_below(5)), 150);
        end

        // Directed classes, the guarantees of the code
        read_percent = 100;
        error_mode = 1;
        for (int k = 0; k < 5; k++) map_and_traffic(random_map(2), 150);
        for (int k = 0; k < 5; k++) map_and_traffic(random_map(1), 150);
        error_mode = 2;
        for (int k = 0; k < 5; k++) map_and_traffic(random_map(0), 150);
        for (int k = 0; k < 5; k++) map_and_traffic(random_map(1), 150);
        error_mode = 1;
        for (int k = 0; k < 5; k++) map_and_traffic(random_map(3), 150);
        error_mode = 0;
        for (int k = 0; k < 5; k++) map_and_traffic(random_map(4), 150);
        error_mode = 3;
        for (int k = 0; k < 3; k++) map_and_traffic(random_map(0), 150);
        error_mode = 2;
        for (int k = 0; k < 3; k++) map_and_traffic(random_map(2), 150);
        error_mode = -1;

        // Changes during a solve: only the last set is committed
        read_percent = 70;
        for (int k = 0; k < 20; k++) begin
            for (int change = 0; change < 1 + random_below(4); change++) begin
                dead_next = random_map(random_below(5));
                run(1 + random_below(45));
            end
            map_and_traffic(random_map(random_below(5)), 60);
        end

        // A change cancels a map waiting for its boundary
        read_percent = 0;
        for (int k = 0; k < 5; k++) begin
            dead_next = random_map(1 + random_below(4));
            step();
            wait_commit();
            run(5);
            do begin
                dead_next = random_map(1 + random_below(4));
            end while (dead_next == dead);
            step();
            step();
            step();
            #0.2;
            if (pending) begin
                fail("pending map survived a change");
            end
            wait_commit();
            read_percent = 60;
            wait_flip();
            run(40);
            read_percent = 0;
        end

        // More than four dead lanes: nothing committed, the active map stays
        read_percent = 0;
        for (int k = 0; k < 5; k++) begin
            dead_next = random_map(3);
            step();
            wait_commit();
            dead_next = random_map(5 + random_below(10));
            run(100);
            if (pending || busy) begin
                fail("solver committed or stayed busy with more than four dead lanes");
            end
            read_percent = 70;
            run(100);
            read_percent = 0;
        end
        dead_next = 36'd0;
        run(1);
        wait_commit();
        read_percent = 70;
        wait_flip();
        run(50);

        // Fast solve right after a flip waits out the hold
        for (int k = 0; k < 10; k++) begin
            read_percent = 0;
            dead_next = random_map(1 + random_below(4));
            step();
            wait_commit();
            read_percent = 100;
            wait_flip();
            dead_next = (k % 2 == 0) ? 36'd0 : random_map(1);
            run(40);
        end

        drain();
        if (expected_queue.size() != 0) begin
            fail("beats left in the pipe");
        end

        $display("commits %0d, flips %0d, longest change to commit %0d cycles", commits, flips, longest_solve);
        for (int f = 0; f <= 4; f++) begin
            $display("f %0d: beats by unknown errors 0..4 %0d %0d %0d %0d %0d, detected %0d %0d %0d %0d %0d", f,
                     class_count[f][0], class_count[f][1], class_count[f][2], class_count[f][3], class_count[f][4],
                     class_detected[f][0], class_detected[f][1], class_detected[f][2], class_detected[f][3], class_detected[f][4]);
        end
        if (class_count[2][1] == 0 || class_count[1][1] == 0 || class_count[0][2] == 0 ||
            class_count[1][2] == 0 || class_count[3][1] == 0 || class_count[4][0] == 0) begin
            fail("a directed class was not reached");
        end

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
