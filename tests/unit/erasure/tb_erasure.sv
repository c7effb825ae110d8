// ============================================================================
// tb_erasure.sv : lane map and decoder over every erasure set
// ============================================================================

`timescale 1ns / 1ps

module tb_erasure;

    import fecrx_model_pkg::*;

    // ========================================================================
    // Clock, reset and stimulus
    // ========================================================================

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    logic         rst_n;
    logic [35:0]  reg_mark;
    logic [35:0]  reg_clear;
    logic         read_boundary;
    logic         read_next;
    logic [575:0] word_next;

    // ========================================================================
    // Lane map and solver
    // ========================================================================

    wire [35:0]  dead;
    wire         clear_refused;
    wire         read_bank;
    wire         poison_read;
    wire         no_detect_read;
    wire [2:0]   bank0_f;
    wire [2:0]   bank1_f;
    wire [23:0]  bank0_pos;
    wire [23:0]  bank1_pos;
    wire [39:0]  bank0_lam;
    wire [39:0]  bank1_lam;
    wire [127:0] bank0_amat;
    wire [127:0] bank1_amat;
    wire [35:0]  bank0_map;
    wire [35:0]  bank1_map;
    wire [35:0]  active_map;
    wire [2:0]   f_active;
    wire         solver_busy;
    wire         map_pending;
    wire         poisoning;
    wire         event_valid;
    wire [1:0]   event_code;
    wire [2:0]   event_cause;
    wire [5:0]   event_lane;
    wire         event_overrun;

    fecrx_lane_map u_lane_map (
        .clk            (clk),
        .rst_n          (rst_n),
        .lane_up        ({36{1'b1}}),
        .lane_fault     (36'd0),
        .rx_rst_n       ({36{1'b1}}),
        .stall          (36'd0),
        .index_mark     (36'd0),
        .reg_mark       (reg_mark),
        .reg_clear      (reg_clear),
        .event_enable   (1'b0),
        .event_ready    (1'b1),
        .read_boundary  (read_boundary),
        .dead           (dead),
        .clear_refused  (clear_refused),
        .read_bank      (read_bank),
        .poison_read    (poison_read),
        .no_detect_read (no_detect_read),
        .bank0_f        (bank0_f),
        .bank1_f        (bank1_f),
        .bank0_pos      (bank0_pos),
        .bank1_pos      (bank1_pos),
        .bank0_lam      (bank0_lam),
        .bank1_lam      (bank1_lam),
        .bank0_amat     (bank0_amat),
        .bank1_amat     (bank1_amat),
        .bank0_map      (bank0_map),
        .bank1_map      (bank1_map),
        .active_map     (active_map),
        .f_active       (f_active),
        .solver_busy    (solver_busy),
        .map_pending    (map_pending),
        .poisoning      (poisoning),
        .event_valid    (event_valid),
        .event_code     (event_code),
        .event_cause    (event_cause),
        .event_lane     (event_lane),
        .event_overrun  (event_overrun)
    );

    // ========================================================================
    // Read pipeline, E0 to E2
    // ========================================================================

    // E0 stands for the SRAM read, E1 for the register beside each SRAM
    logic         read_e0;
    logic         read_e1;
    logic         read_e2;
    logic [575:0] word_e0;
    logic [575:0] word_e1;
    logic         bank_e0;
    logic         bank_e1;
    logic         bank_e2;
    logic         poison_e0;
    logic         no_detect_e0;

    always @(posedge clk) begin
        read_e0      <= rst_n & read_next;
        word_e0      <= word_next;
        bank_e0      <= read_bank;
        poison_e0    <= poison_read;
        no_detect_e0 <= no_detect_read;
        read_e1      <= read_e0;
        word_e1      <= word_e0;
        bank_e1      <= bank_e0;
        read_e2      <= read_e1;
        bank_e2      <= bank_e1;
    end

    wire [63:0] partial_syndrome [0:3];

    genvar group;

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            fecrx_syndrome_group #(
                .GROUP (group)
            ) u_syndrome (
                .clk  (clk),
                .data (word_e1[144*group +: 144]),
                .psyn (partial_syndrome[group])
            );
        end
    endgenerate

    // ========================================================================
    // Decoder, E2 to E9
    // ========================================================================

    wire         out_valid;
    wire [7:0]   fix_valid;
    wire [47:0]  fix_lane;
    wire [63:0]  fix_value;
    wire [1:0]   uncorrectable;
    wire [35:0]  symerr;
    wire [2:0]   symerr_count;

    fecrx_decoder u_decoder (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (read_e2),
        .in_bank       (bank_e2),
        .psyn_0        (partial_syndrome[0]),
        .psyn_1        (partial_syndrome[1]),
        .psyn_2        (partial_syndrome[2]),
        .psyn_3        (partial_syndrome[3]),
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

    // ========================================================================
    // Run settings
    // ========================================================================

    localparam int SET_TOTAL      = 66711;
    localparam int DECODE_EDGES   = 9;
    localparam int SOLVE_LIMIT    = 64;
    localparam int HOLD_EDGES     = 13;
    localparam int FLIP_LIMIT     = 40;
    localparam int EMPTY_READS    = 256;
    localparam int SHOWN_FAILURES = 40;

    int          first_set;
    int          set_count;
    int          reads_per_set;
    int          gap_percent;
    longint      seed;

    // Tampered expectations, each naming one codeword or set
    longint      flip_symbol;
    longint      false_poison;
    longint      flip_coefficient;
    logic        false_poison_done;

    // ========================================================================
    // Random numbers
    // ========================================================================

    logic [63:0] random_state;

    function automatic logic [63:0] mix64(logic [63:0] value);
        value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
        value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
        return value ^ (value >> 31);
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        random_state = random_state + 64'h9E3779B97F4A7C15;
        return int'(mix64(random_state) % 64'(limit));
    endfunction

    function automatic symbol_t random_symbol();
        return symbol_t'(random_below(256));
    endfunction

    // ========================================================================
    // Erasure sets, sizes one to four in lexicographic order
    // ========================================================================

    logic [35:0] set_list [0:SET_TOTAL-1];

    task automatic build_set_list();
        int count;
        count = 0;
        for (int a = 0; a < 36; a++) begin
            set_list[count] = 36'd1 << a;
            count++;
        end
        for (int a = 0; a < 36; a++) begin
            for (int b = a + 1; b < 36; b++) begin
                set_list[count] = (36'd1 << a) | (36'd1 << b);
                count++;
            end
        end
        for (int a = 0; a < 36; a++) begin
            for (int b = a + 1; b < 36; b++) begin
                for (int c = b + 1; c < 36; c++) begin
                    set_list[count] = (36'd1 << a) | (36'd1 << b) | (36'd1 << c);
                    count++;
                end
            end
        end
        for (int a = 0; a < 36; a++) begin
            for (int b = a + 1; b < 36; b++) begin
                for (int c = b + 1; c < 36; c++) begin
                    for (int d = c + 1; d < 36; d++) begin
                        set_list[count] = (36'd1 << a) | (36'd1 << b) | (36'd1 << c) | (36'd1 << d);
                        count++;
                    end
                end
            end
        end
    endtask

    // ========================================================================
    // Failures and counts
    // ========================================================================

    longint      edge_count;
    int          failures;
    int          report_set;
    logic [35:0] report_map;
    int          failed_sets;
    int          last_failed_set;

    // Counts by erasures f and unknown symbols e
    longint      sets_checked [0:4];
    longint      codewords_checked [0:4];
    longint      codewords_settled [0:4];
    longint      case_codewords [0:4][0:3];
    longint      case_flagged [0:4][0:3];
    longint      case_wrong [0:4][0:3];
    longint      reads_poisoned [0:4];
    longint      longest_solve;

    task automatic fail(string message);
        failures++;
        if (report_set != last_failed_set) begin
            failed_sets++;
            last_failed_set = report_set;
        end
        if (failures <= SHOWN_FAILURES) begin
            $display("ERROR edge %0d set %0d (lanes %09h): %s", edge_count, report_set, report_map, message);
        end
    endtask

    // ========================================================================
    // Reference coefficients of a map
    // ========================================================================

    int          ref_f;
    int          ref_lane [0:3];
    symbol_t     ref_lam [0:4];
    symbol_t     ref_amat [0:3][0:3];

    // Lambda_e = prod (x + X_i), and row i of A holds the coefficients of the
    // Lagrange basis L_i(x) of erasure i over the erased locators
    task automatic reference_coefficients(logic [35:0] map);
        symbol_t basis [0:3];
        symbol_t scale;
        symbol_t locator_i;
        symbol_t locator_k;

        ref_f = 0;
        for (int lane = 0; lane < 36; lane++) begin
            if (map[lane]) begin
                ref_lane[ref_f] = lane;
                ref_f++;
            end
        end

        ref_lam[0] = 8'h01;
        for (int k = 1; k <= 4; k++) begin
            ref_lam[k] = 8'h00;
        end
        for (int i = 0; i < ref_f; i++) begin
            for (int k = 4; k >= 1; k--) begin
                ref_lam[k] = ref_lam[k - 1] ^ gf_mul(ref_lam[k], lane_locator(ref_lane[i]));
            end
            ref_lam[0] = gf_mul(ref_lam[0], lane_locator(ref_lane[i]));
        end

        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                ref_amat[i][j] = 8'h00;
            end
        end
        for (int i = 0; i < ref_f; i++) begin
            locator_i = lane_locator(ref_lane[i]);
            basis[0] = 8'h01;
            for (int j = 1; j < 4; j++) begin
                basis[j] = 8'h00;
            end
            scale = 8'h01;
            for (int k = 0; k < ref_f; k++) begin
                if (k != i) begin
                    locator_k = lane_locator(ref_lane[k]);
                    for (int j = 3; j >= 1; j--) begin
                        basis[j] = basis[j - 1] ^ gf_mul(basis[j], locator_k);
                    end
                    basis[0] = gf_mul(basis[0], locator_k);
                    scale = gf_mul(scale, locator_i ^ locator_k);
                end
            end
            for (int j = 0; j < 4; j++) begin
                ref_amat[i][j] = gf_div(basis[j], scale);
            end
        end

        // The basis must be one at its own locator and zero at the others
        for (int i = 0; i < ref_f; i++) begin
            for (int k = 0; k < ref_f; k++) begin
                symbol_t sum;
                symbol_t power;
                sum = 8'h00;
                power = 8'h01;
                for (int j = 0; j < 4; j++) begin
                    sum = sum ^ gf_mul(ref_amat[i][j], power);
                    power = gf_mul(power, lane_locator(ref_lane[k]));
                end
                if (sum != ((i == k) ? 8'h01 : 8'h00)) begin
                    fail($sformatf("reference basis %0d is %02h at erasure %0d", i, sum, k));
                end
            end
        end
    endtask

    // A committed bank against the reference of the map it was solved for
    task automatic check_bank(logic bank, logic [35:0] map, longint set_number);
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

        reference_coefficients(map);
        if (set_number == flip_coefficient && ref_f > 0) begin
            ref_amat[0][0] = ref_amat[0][0] ^ 8'h01;
        end

        if (int'(f) != ref_f || stored_map != map) begin
            fail($sformatf("bank %0d holds f %0d map %09h", bank, f, stored_map));
            return;
        end
        for (int i = 0; i < ref_f; i++) begin
            if (int'(pos[6*i +: 6]) != ref_lane[i]) begin
                fail($sformatf("erasure %0d at lane %0d, expected %0d", i, pos[6*i +: 6], ref_lane[i]));
            end
        end
        for (int k = 0; k <= 4; k++) begin
            if (lam[8*k +: 8] != ref_lam[k]) begin
                fail($sformatf("lam_%0d %02h, expected %02h", k, lam[8*k +: 8], ref_lam[k]));
            end
        end
        for (int i = 0; i < ref_f; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (amat[8*(4*i+j) +: 8] != ref_amat[i][j]) begin
                    fail($sformatf("a_(%0d,%0d) %02h, expected %02h", i, j, amat[8*(4*i+j) +: 8], ref_amat[i][j]));
                end
            end
        end
    endtask

    // ========================================================================
    // Beats in flight
    // ========================================================================

    // Unknown-symbol counts per erasure count: the corrected cases of the
    // decoder's limits and the first case beyond them
    function automatic int case_count(int f);
        return (f == 0) ? 4 : (f <= 2) ? 3 : 2;
    endfunction

    localparam int RING = 16;

    longint      ring_edge [0:RING-1];
    int          ring_set [0:RING-1];
    logic [35:0] ring_map [0:RING-1];
    logic        ring_settled [0:RING-1];
    codeword_t   ring_sent [0:RING-1][0:1];
    codeword_t   ring_received [0:RING-1][0:1];
    int          ring_errors [0:RING-1][0:1];
    decode_t     ring_result [0:RING-1][0:1];
    int          ring_head;
    int          ring_size;

    longint      codeword_number;
    int          codeword_in_set;

    // One codeword of random data with the pattern of case e on a map
    task automatic make_codeword(logic [35:0] map, int slot, int c);
        codeword_t message;
        codeword_t sent;
        codeword_t received;
        decode_t   result;
        int        f;
        int        errors;
        int        lane;
        logic [35:0] hit;

        f = $countones(map);
        errors = codeword_in_set % case_count(f);
        codeword_in_set++;

        message = '0;
        for (int n = 0; n < 32; n++) begin
            message[n] = random_symbol();
        end
        sent = rs_encode(message);
        if (rs_syndromes(sent) != '0) begin
            fail("encoder gave a word with non-zero syndromes");
        end

        // An erased lane mostly carries a wrong symbol, sometimes the right one
        received = sent;
        for (int n = 0; n < 36; n++) begin
            if (map[n] && random_below(8) != 0) begin
                received[n] = random_symbol();
            end
        end

        hit = map;
        for (int k = 0; k < errors; k++) begin
            do begin
                lane = random_below(36);
            end while (hit[lane]);
            hit[lane] = 1'b1;
            received[lane] = received[lane] ^ symbol_t'(1 + random_below(255));
        end

        // An uncorrectable codeword leaves every symbol as received
        result = rs_decode(received, map);
        if (result.uncorrectable) begin
            result.corrected = received;
        end

        // The model held to the decoder's limits, against the word sent
        if (2 * errors + f <= 4 && (result.uncorrectable || result.corrected != sent)) begin
            fail($sformatf("reference model fails a correctable codeword (f %0d, e %0d)", f, errors));
        end
        if (((f == 1 && errors == 2) || (f == 3 && errors == 1)) && !result.uncorrectable) begin
            fail($sformatf("reference model misses a detectable codeword (f %0d, e %0d)", f, errors));
        end

        // Tampered expectations for the test of the check
        if (codeword_number == flip_symbol) begin
            result.corrected[codeword_number % 36] = result.corrected[codeword_number % 36] ^ 8'h01;
        end
        if (false_poison >= 0 && codeword_number >= false_poison && !false_poison_done && !result.uncorrectable) begin
            result.uncorrectable = 1'b1;
            false_poison_done = 1'b1;
        end
        codeword_number++;

        ring_sent[slot][c]     = sent;
        ring_received[slot][c] = received;
        ring_errors[slot][c]   = errors;
        ring_result[slot][c]   = result;
    endtask

    // ========================================================================
    // Decoder output against the beat it belongs to
    // ========================================================================

    task automatic check_codeword(int slot, int c, inout logic [35:0] error_lanes, inout int error_symbols);
        codeword_t   sent;
        codeword_t   received;
        codeword_t   corrected;
        decode_t     result;
        logic [35:0] map;
        int          f;
        int          errors;
        int          expected_lane [0:3];
        symbol_t     expected_value [0:3];
        logic        expected_valid [0:3];
        int          used;
        int          lane;
        int          failures_before;

        failures_before = failures;
        sent     = ring_sent[slot][c];
        received = ring_received[slot][c];
        result   = ring_result[slot][c];
        map      = ring_map[slot];
        f        = $countones(map);
        errors   = ring_errors[slot][c];

        codewords_checked[f]++;
        if (ring_settled[slot]) begin
            codewords_settled[f]++;
        end
        case_codewords[f][errors]++;
        if (uncorrectable[c]) begin
            case_flagged[f][errors]++;
        end

        // Slots: erasures in lane order, then a single error at slot f, or
        // two errors at slots 0 and 1 with the lower lane first
        for (int i = 0; i < 4; i++) begin
            expected_valid[i] = 1'b0;
            expected_lane[i]  = 0;
            expected_value[i] = 8'h00;
        end
        used = 0;
        if (!result.uncorrectable) begin
            for (int n = 0; n < 36; n++) begin
                if (map[n]) begin
                    expected_valid[used] = 1'b1;
                    expected_lane[used]  = n;
                    expected_value[used] = received[n] ^ result.corrected[n];
                    used++;
                end
            end
            for (int n = 0; n < 36; n++) begin
                if (result.error_lanes[n]) begin
                    if (used < 4) begin
                        expected_valid[used] = 1'b1;
                        expected_lane[used]  = n;
                        expected_value[used] = received[n] ^ result.corrected[n];
                    end
                    used++;
                end
            end
        end

        // Corrected word as the lane columns would form it
        corrected = received;
        for (int i = 0; i < 4; i++) begin
            lane = int'(fix_lane[6*(4*c+i) +: 6]);
            if (fix_valid[4*c+i]) begin
                if (lane > 35) begin
                    fail($sformatf("codeword %0d slot %0d names lane %0d", c, i, lane));
                end else begin
                    corrected[lane] = corrected[lane] ^ fix_value[8*(4*c+i) +: 8];
                end
            end
            if (fix_valid[4*c+i] != expected_valid[i] ||
                (expected_valid[i] && (lane != expected_lane[i] || fix_value[8*(4*c+i) +: 8] != expected_value[i]))) begin
                fail($sformatf("codeword %0d slot %0d valid %0d lane %0d value %02h, expected valid %0d lane %0d value %02h (f %0d, e %0d)",
                               c, i, fix_valid[4*c+i], lane, fix_value[8*(4*c+i) +: 8],
                               expected_valid[i], expected_lane[i], expected_value[i], f, errors));
            end
        end

        if (uncorrectable[c] && !result.uncorrectable) begin
            fail($sformatf("codeword %0d unexpected poison (f %0d, e %0d)", c, f, errors));
        end
        if (!uncorrectable[c] && result.uncorrectable) begin
            fail($sformatf("codeword %0d missing poison (f %0d, e %0d)", c, f, errors));
        end
        for (int n = 0; n < 36; n++) begin
            if (corrected[n] != result.corrected[n]) begin
                fail($sformatf("codeword %0d lane %0d symbol %02h, expected %02h (f %0d, e %0d)",
                               c, n, corrected[n], result.corrected[n], f, errors));
            end
        end
        if (!result.uncorrectable && corrected != sent) begin
            case_wrong[f][errors]++;
        end
        if (2 * errors + f <= 4 && (uncorrectable[c] || corrected != sent)) begin
            fail($sformatf("codeword %0d within the limits not restored (f %0d, e %0d)", c, f, errors));
        end

        // Failing codeword in full
        if (failures != failures_before && failures_before < SHOWN_FAILURES) begin
            $display("  sent     %h", sent);
            $display("  received %h", received);
            $display("  expected %h", result.corrected);
            $display("  decoded  %h", corrected);
        end

        error_lanes   = error_lanes | result.error_lanes;
        error_symbols = error_symbols + $countones(result.error_lanes);
    endtask

    task automatic check_output();
        int          slot;
        logic [35:0] error_lanes;
        int          error_symbols;

        if (ring_size == 0) begin
            fail("decoder output with no beat in flight");
            return;
        end
        slot = ring_head;
        ring_head = (ring_head + 1) % RING;
        ring_size--;
        report_set = ring_set[slot];
        report_map = ring_map[slot];

        if (edge_count != ring_edge[slot] + DECODE_EDGES) begin
            fail($sformatf("beat read at edge %0d left the decoder at edge %0d", ring_edge[slot], edge_count));
        end

        error_lanes = '0;
        error_symbols = 0;
        check_codeword(slot, 0, error_lanes, error_symbols);
        check_codeword(slot, 1, error_lanes, error_symbols);
        if (symerr != error_lanes || int'(symerr_count) != error_symbols) begin
            fail($sformatf("symbol errors on lanes %09h count %0d, expected %09h count %0d",
                           symerr, symerr_count, error_lanes, error_symbols));
        end
    endtask

    // ========================================================================
    // Lane map model
    // ========================================================================

    logic [35:0] dead_model;
    logic [35:0] bank_map_model [0:1];
    int          bank_set_model [0:1];
    logic        bank_model;
    logic        pending_model;
    logic        pending_seen;
    longint      change_edge;
    longint      flip_edge;
    int          solving_set;

    // Expected outcome of the read at the coming edge
    logic        read_expected;
    logic        bank_expected;
    logic        poison_expected;
    logic        no_detect_expected;
    int          read_map_f;
    int unsigned read_count;

    // ========================================================================
    // One cycle
    // ========================================================================

    // Inputs are driven after the falling edge and taken at the rising one
    task automatic cycle(logic [35:0] mark, logic [35:0] clear, logic allow_read);
        logic        read_now;
        logic        flip;
        int          slot;
        logic [35:0] map;

        // Read decision and the beat
        read_now = allow_read && (random_below(100) >= gap_percent);
        flip = read_now && (read_count % 4 == 0) && pending_model;
        reg_mark  = mark;
        reg_clear = clear;
        read_next = read_now;
        read_boundary = read_now && (read_count % 4 == 0);
        word_next = '0;
        if (read_now) begin
            if (ring_size == RING) begin
                fail("too many beats in flight");
                $finish;
            end
            slot = (ring_head + ring_size) % RING;
            ring_size++;
            bank_expected = bank_model ^ flip;
            map = bank_map_model[bank_expected];
            ring_map[slot] = map;
            ring_set[slot] = bank_set_model[bank_expected];
            ring_settled[slot] = (dead_model == map);
            make_codeword(map, slot, 0);
            make_codeword(map, slot, 1);
            for (int n = 0; n < 36; n++) begin
                word_next[16*n +: 16] = {ring_received[slot][1][n], ring_received[slot][0][n]};
            end
            read_map_f = $countones(map);
            poison_expected = ($countones(map) + 2 * $countones(dead_model & ~map)) > 4;
            no_detect_expected = ($countones(map) == 4);
            read_count++;
        end
        read_expected = read_now;

        @(posedge clk);
        edge_count++;
        if (read_now) begin
            ring_edge[slot] = edge_count;
        end
        if (flip) begin
            bank_model = ~bank_model;
            pending_model = 1'b0;
            flip_edge = edge_count;
        end
        if (((dead_model | mark) & ~clear) != dead_model) begin
            change_edge = edge_count;
            pending_seen = 1'b0;
        end
        dead_model = (dead_model | mark) & ~clear;

        // Inputs fall back to idle before the outputs are judged, since the
        // bank select and the active map follow read_boundary combinationally
        @(negedge clk);
        reg_mark = '0;
        reg_clear = '0;
        read_next = 1'b0;
        read_boundary = 1'b0;
        #0.1;
        observe();
    endtask

    // Outputs of the edge just passed
    task automatic observe();
        if (dead != dead_model) begin
            fail($sformatf("dead set %09h, expected %09h", dead, dead_model));
        end
        if (clear_refused) begin
            fail("clear refused with every lane up");
        end

        if (read_expected) begin
            if (bank_e0 != bank_expected) begin
                fail($sformatf("beat read on bank %0d, expected %0d", bank_e0, bank_expected));
            end
            if (poison_e0 != poison_expected) begin
                fail($sformatf("poison at read %0d, expected %0d", poison_e0, poison_expected));
            end
            if (no_detect_e0 != no_detect_expected) begin
                fail($sformatf("no-detection flag at read %0d, expected %0d", no_detect_e0, no_detect_expected));
            end
            if (poison_e0) begin
                reads_poisoned[read_map_f]++;
            end
        end

        // Commit: the solved map waits in the bank not in use
        if (map_pending && !pending_seen) begin
            pending_seen = 1'b1;
            if (edge_count - change_edge > SOLVE_LIMIT) begin
                fail($sformatf("commit %0d edges after the change", edge_count - change_edge));
            end
            if (edge_count - change_edge > longest_solve) begin
                longest_solve = edge_count - change_edge;
            end
            if (edge_count - flip_edge < HOLD_EDGES) begin
                fail($sformatf("commit %0d edges after the previous flip", edge_count - flip_edge));
            end
            report_set = solving_set;
            report_map = dead_model;
            check_bank(~bank_model, dead_model, solving_set);
            bank_map_model[~bank_model] = dead_model;
            bank_set_model[~bank_model] = solving_set;
            pending_model = 1'b1;
            sets_checked[$countones(dead_model)]++;
        end
        if (map_pending != pending_model) begin
            fail($sformatf("map pending %0d, expected %0d", map_pending, pending_model));
            pending_model = map_pending;
        end
        if (active_map != bank_map_model[bank_model] || int'(f_active) != $countones(bank_map_model[bank_model])) begin
            fail($sformatf("active map %09h f %0d, expected %09h", active_map, f_active, bank_map_model[bank_model]));
        end

        if (out_valid) begin
            check_output();
        end
        if (ring_size != 0 && edge_count > ring_edge[ring_head] + DECODE_EDGES) begin
            fail($sformatf("beat read at edge %0d never left the decoder", ring_edge[ring_head]));
            ring_head = (ring_head + 1) % RING;
            ring_size--;
        end
    endtask

    // ========================================================================
    // One erasure set
    // ========================================================================

    // Change the dead set, read on the old map while the solver runs, then
    // read on the new map once it takes effect at a flit boundary
    task automatic sweep_set(int set_number, logic [35:0] map, int reads);
        int          waited;
        int unsigned reads_before;

        random_state = mix64(64'(seed) ^ (64'(set_number + 2) * 64'hD6E8FEB86659FD93));
        solving_set = set_number;
        report_set = set_number;
        report_map = map;
        cycle(map & ~dead_model, dead_model & ~map, 1'b1);

        // The solve, on the previous set's beats
        waited = 0;
        while (!pending_model) begin
            cycle('0, '0, 1'b1);
            waited++;
            if (waited > 2 * SOLVE_LIMIT) begin
                fail("no commit");
                return;
            end
        end

        // The new set's beats from the flip on
        codeword_in_set = 0;
        waited = 0;
        while (pending_model) begin
            cycle('0, '0, 1'b1);
            waited++;
            if (waited > FLIP_LIMIT) begin
                fail("no flip at a flit boundary");
                return;
            end
        end
        reads_before = read_count;
        while (read_count - reads_before < reads) begin
            cycle('0, '0, 1'b1);
        end
    endtask

    // ========================================================================
    // Sweep
    // ========================================================================

    initial begin
        int last_set;

        if (!$value$plusargs("first=%d", first_set)) first_set = 0;
        if (!$value$plusargs("count=%d", set_count)) set_count = SET_TOTAL;
        if (!$value$plusargs("reads=%d", reads_per_set)) reads_per_set = 8;
        if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 6;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("flip_symbol=%d", flip_symbol)) flip_symbol = -1;
        if (!$value$plusargs("false_poison=%d", false_poison)) false_poison = -1;
        if (!$value$plusargs("flip_coefficient=%d", flip_coefficient)) flip_coefficient = -2;
        false_poison_done = 1'b0;
        last_set = first_set + set_count;
        if (first_set < 0 || set_count < 0 || last_set > SET_TOTAL) begin
            $display("SWEEP FAIL (sets %0d to %0d outside 0 to %0d)", first_set, last_set - 1, SET_TOTAL - 1);
            $finish;
        end

        build_tables();
        build_set_list();

        failures = 0;
        failed_sets = 0;
        last_failed_set = -100;
        edge_count = 0;
        codeword_number = 0;
        codeword_in_set = 0;
        longest_solve = 0;
        for (int f = 0; f <= 4; f++) begin
            sets_checked[f] = 0;
            codewords_checked[f] = 0;
            codewords_settled[f] = 0;
            reads_poisoned[f] = 0;
            for (int e = 0; e < 4; e++) begin
                case_codewords[f][e] = 0;
                case_flagged[f][e] = 0;
                case_wrong[f][e] = 0;
            end
        end

        // Reset, every lane dead, empty map in both banks
        rst_n = 1'b0;
        reg_mark = '0;
        reg_clear = '0;
        read_next = 1'b0;
        read_boundary = 1'b0;
        word_next = '0;
        ring_head = 0;
        ring_size = 0;
        read_count = 0;
        read_expected = 1'b0;
        dead_model = {36{1'b1}};
        bank_map_model[0] = '0;
        bank_map_model[1] = '0;
        bank_set_model[0] = -2;
        bank_set_model[1] = -2;
        bank_model = 1'b0;
        pending_model = 1'b0;
        pending_seen = 1'b1;
        change_edge = 0;
        flip_edge = -100;
        report_set = -2;
        report_map = '0;
        random_state = mix64(64'(seed));
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        for (int k = 0; k < 4; k++) begin
            cycle('0, '0, 1'b0);
        end

        // No erasure, then every set of the range
        sweep_set(-1, '0, EMPTY_READS);
        for (int s = first_set; s < last_set; s++) begin
            sweep_set(s, set_list[s], reads_per_set);
        end

        // The last set's beats leave the decoder
        for (int k = 0; k < DECODE_EDGES + 3; k++) begin
            cycle('0, '0, 1'b0);
        end
        if (ring_size != 0) begin
            fail($sformatf("%0d beats left in the decoder", ring_size));
        end

        $display("range %0d %0d", first_set, last_set);
        for (int f = 0; f <= 4; f++) begin
            $display("erased %0d sets %0d codewords %0d settled %0d poisoned_reads %0d", f, sets_checked[f],
                     codewords_checked[f], codewords_settled[f], reads_poisoned[f]);
        end
        for (int f = 0; f <= 4; f++) begin
            for (int e = 0; e < case_count(f); e++) begin
                $display("case f %0d e %0d codewords %0d flagged %0d miscorrected %0d", f, e,
                         case_codewords[f][e], case_flagged[f][e], case_wrong[f][e]);
            end
        end
        $display("longest solve %0d edges, %0d edges in all", longest_solve, edge_count);
        if (failures == 0) begin
            $display("SWEEP PASS");
        end else begin
            $display("SWEEP FAIL (%0d errors in %0d sets)", failures, failed_sets);
        end
        $finish;
    end

endmodule
