// ============================================================================
// fecrx_model_pkg.sv : bit-exact reference model of the receive path
// ============================================================================

package fecrx_model_pkg;

    // ========================================================================
    // Sizes and constants
    // ========================================================================

    localparam int LANES        = 36;
    localparam int DATA_LANES   = 32;
    localparam int PARTITION    = 9;
    localparam int MAX_ERASED   = 4;

    localparam logic [9:0]  MARKER_PATTERN = 10'h34E;
    localparam logic [30:0] SEED_BASE      = 31'h12345678;
    localparam logic [8:0]  FIELD_POLY     = 9'h11D;

    typedef logic [7:0]                   symbol_t;
    typedef logic [LANES-1:0][7:0]        codeword_t;
    typedef logic [LANES-1:0][15:0]       beat_words_t;
    typedef logic [DATA_LANES-1:0][15:0]  beat_data_t;

    typedef struct packed {
        logic             uncorrectable;
        logic             slot_used;
        logic [LANES-1:0] error_lanes;
        logic [LANES-1:0] changed_lanes;
        codeword_t        corrected;
    } decode_t;

    typedef struct packed {
        logic             uncorrectable;
        logic             slot_used;
        logic             corrected_any;
        logic [LANES-1:0] error_lanes;
        logic [7:0]       error_symbols;
        beat_data_t       data;
    } beat_result_t;

    // ========================================================================
    // Tables, filled on first use
    // ========================================================================

    bit          tables_ready = 1'b0;
    symbol_t     gf_exp [0:511];
    int          gf_log [0:255];
    symbol_t     gf_product [0:65535];
    symbol_t     gf_inverse [0:255];
    symbol_t     locator_power [0:LANES-1][0:3];
    int          lane_of_locator [0:255];
    symbol_t     generator [0:3];
    logic [15:0] keystream [0:PARTITION-1][0:63];

    function automatic void build_tables();
        int      value;
        symbol_t poly [0:4];
        logic [30:0] state;
        logic        bit_new;

        if (tables_ready) begin
            return;
        end

        // Exponent and logarithm
        value = 1;
        for (int i = 0; i < 255; i++) begin
            gf_exp[i] = symbol_t'(value);
            gf_exp[i + 255] = symbol_t'(value);
            gf_log[value] = i;
            value = value << 1;
            if (value & 'h100) begin
                value = value ^ int'(FIELD_POLY);
            end
        end
        gf_exp[510] = gf_exp[0];
        gf_exp[511] = gf_exp[1];
        gf_log[0] = -1;

        // Product and inverse
        for (int a = 0; a < 256; a++) begin
            for (int b = 0; b < 256; b++) begin
                if (a == 0 || b == 0) begin
                    gf_product[a * 256 + b] = 8'h00;
                end else begin
                    gf_product[a * 256 + b] = gf_exp[gf_log[a] + gf_log[b]];
                end
            end
            gf_inverse[a] = (a == 0) ? 8'h00 : gf_exp[(255 - gf_log[a]) % 255];
        end

        // Lane locators X_n = alpha^(35-n) and their powers
        for (int v = 0; v < 256; v++) begin
            lane_of_locator[v] = -1;
        end
        for (int n = 0; n < LANES; n++) begin
            for (int j = 0; j < 4; j++) begin
                locator_power[n][j] = gf_exp[((LANES - 1 - n) * j) % 255];
            end
            lane_of_locator[gf_exp[LANES - 1 - n]] = n;
        end

        // Generator (x+1)(x+a)(x+a^2)(x+a^3), kept without its leading one
        poly[0] = 8'h01;
        for (int k = 1; k <= 4; k++) begin
            poly[k] = 8'h00;
        end
        for (int root = 0; root < 4; root++) begin
            for (int k = 4; k >= 1; k--) begin
                poly[k] = poly[k - 1] ^ gf_product[int'(gf_exp[root]) * 256 + int'(poly[k])];
            end
            poly[0] = gf_product[int'(gf_exp[root]) * 256 + int'(poly[0])];
        end
        for (int k = 0; k < 4; k++) begin
            generator[k] = poly[k];
        end

        // Keystream words per lane slot and beat (PRBS-31, x^31 + x^28 + 1)
        for (int slot = 0; slot < PARTITION; slot++) begin
            state = SEED_BASE + 31'(slot);
            for (int beat = 0; beat < 64; beat++) begin
                for (int b = 0; b < 16; b++) begin
                    bit_new = state[30] ^ state[27];
                    state = {state[29:0], bit_new};
                    keystream[slot][beat][b] = bit_new;
                end
            end
        end

        tables_ready = 1'b1;
    endfunction

    // ========================================================================
    // Field arithmetic
    // ========================================================================

    function automatic symbol_t gf_mul(symbol_t a, symbol_t b);
        return gf_product[{a, b}];
    endfunction

    function automatic symbol_t gf_div(symbol_t a, symbol_t b);
        return gf_product[{a, gf_inverse[b]}];
    endfunction

    function automatic symbol_t lane_locator(int lane);
        return gf_exp[LANES - 1 - lane];
    endfunction

    // ========================================================================
    // Lane format
    // ========================================================================

    function automatic logic [15:0] keystream_word(int lane, longint beat);
        return keystream[lane % PARTITION][int'(beat & 63)];
    endfunction

    function automatic logic [15:0] marker_word(longint beat);
        logic [63:0] position;
        position = 64'(beat);
        return {MARKER_PATTERN, position[10:5]};
    endfunction

    // Word on the wire for one lane and beat, before the bit offset
    function automatic logic [15:0] wire_word(int lane, longint beat, bit data_mode, logic [15:0] data);
        if (data_mode) begin
            return data ^ keystream_word(lane, beat);
        end
        if ((beat & 31) == 0) begin
            return marker_word(beat);
        end
        return keystream_word(lane, beat);
    endfunction

    // ========================================================================
    // RS(36,32) encoder and syndromes
    // ========================================================================

    function automatic codeword_t rs_encode(codeword_t message);
        codeword_t codeword;
        symbol_t   remainder [0:3];
        symbol_t   feedback;

        codeword = message;
        for (int k = 0; k < 4; k++) begin
            remainder[k] = 8'h00;
        end
        for (int n = 0; n < DATA_LANES; n++) begin
            feedback = message[n] ^ remainder[3];
            remainder[3] = remainder[2] ^ gf_mul(feedback, generator[3]);
            remainder[2] = remainder[1] ^ gf_mul(feedback, generator[2]);
            remainder[1] = remainder[0] ^ gf_mul(feedback, generator[1]);
            remainder[0] = gf_mul(feedback, generator[0]);
        end
        for (int k = 0; k < 4; k++) begin
            codeword[DATA_LANES + k] = remainder[3 - k];
        end
        return codeword;
    endfunction

    function automatic logic [3:0][7:0] rs_syndromes(codeword_t received);
        logic [3:0][7:0] syndrome;
        syndrome = '0;
        for (int n = 0; n < LANES; n++) begin
            if (received[n] != 8'h00) begin
                for (int j = 0; j < 4; j++) begin
                    syndrome[j] = syndrome[j] ^ gf_mul(received[n], locator_power[n][j]);
                end
            end
        end
        return syndrome;
    endfunction

    // Encode one beat: data lanes 0..31 in, all 36 lane words out
    function automatic beat_words_t encode_beat(beat_data_t data);
        beat_words_t words;
        codeword_t   low;
        codeword_t   high;
        low = '0;
        high = '0;
        for (int n = 0; n < DATA_LANES; n++) begin
            low[n] = data[n][7:0];
            high[n] = data[n][15:8];
        end
        low = rs_encode(low);
        high = rs_encode(high);
        for (int n = 0; n < LANES; n++) begin
            words[n] = {high[n], low[n]};
        end
        return words;
    endfunction

    // ========================================================================
    // Erasure and error decoder
    // ========================================================================

    // Lowest lanes first, at most four; the caller keeps the map legal
    function automatic decode_t rs_decode(codeword_t received, logic [LANES-1:0] erased);
        decode_t         result;
        logic [3:0][7:0] syndrome;
        symbol_t         forney [0:3];
        symbol_t         lambda [0:4];
        symbol_t         erased_locator [0:3];
        int              erased_lane [0:3];
        symbol_t         error_locator [0:1];
        symbol_t         error_value [0:1];
        int              error_lane [0:1];
        int              erasures;
        int              usable;
        int              errors;
        bit              all_zero;
        bit              single_ok;
        symbol_t         x;
        symbol_t         y;
        symbol_t         lambda_at_x;
        symbol_t         power;
        int              lane;
        symbol_t         det;
        symbol_t         sigma1;
        symbol_t         sigma2;
        int              roots;
        symbol_t         cleaned [0:3];
        symbol_t         row [0:3];
        symbol_t         scale;
        symbol_t         value;

        result.uncorrectable = 1'b0;
        result.error_lanes = '0;
        result.changed_lanes = '0;
        result.corrected = received;

        // Erasure locators and Lambda_e
        erasures = 0;
        for (int n = 0; n < LANES; n++) begin
            if (erased[n] && erasures < MAX_ERASED) begin
                erased_lane[erasures] = n;
                erased_locator[erasures] = lane_locator(n);
                erasures++;
            end
        end
        lambda[0] = 8'h01;
        for (int k = 1; k <= 4; k++) begin
            lambda[k] = 8'h00;
        end
        for (int i = 0; i < erasures; i++) begin
            for (int k = 4; k >= 1; k--) begin
                lambda[k] = lambda[k - 1] ^ gf_mul(erased_locator[i], lambda[k]);
            end
            lambda[0] = gf_mul(erased_locator[i], lambda[0]);
        end

        // Syndromes and Forney syndromes
        syndrome = rs_syndromes(received);
        usable = 4 - erasures;
        all_zero = 1'b1;
        for (int k = 0; k < 4; k++) begin
            forney[k] = 8'h00;
            if (k < usable) begin
                for (int i = 0; i <= 3 - k; i++) begin
                    forney[k] = forney[k] ^ gf_mul(lambda[i], syndrome[k + i]);
                end
                if (forney[k] != 8'h00) begin
                    all_zero = 1'b0;
                end
            end
        end

        // Unknown errors
        errors = 0;
        if (usable > 0 && !all_zero) begin
            if (usable == 1) begin
                result.uncorrectable = 1'b1;
            end else begin
                single_ok = 1'b0;
                if (forney[0] != 8'h00 && forney[1] != 8'h00) begin
                    x = gf_div(forney[1], forney[0]);
                    lane = lane_of_locator[x];
                    if (lane >= 0 && !erased[lane]) begin
                        single_ok = 1'b1;
                        if (usable >= 3 && forney[2] != gf_mul(x, forney[1])) begin
                            single_ok = 1'b0;
                        end
                        if (usable == 4 && forney[3] != gf_mul(x, forney[2])) begin
                            single_ok = 1'b0;
                        end
                    end
                    if (single_ok) begin
                        lambda_at_x = 8'h00;
                        power = 8'h01;
                        for (int k = 0; k <= 4; k++) begin
                            lambda_at_x = lambda_at_x ^ gf_mul(lambda[k], power);
                            power = gf_mul(power, x);
                        end
                        error_locator[0] = x;
                        error_value[0] = gf_div(forney[0], lambda_at_x);
                        error_lane[0] = lane;
                        errors = 1;
                    end
                end
                if (!single_ok) begin
                    if (usable == 4) begin
                        det = gf_mul(forney[0], forney[2]) ^ gf_mul(forney[1], forney[1]);
                        if (det == 8'h00) begin
                            result.uncorrectable = 1'b1;
                        end else begin
                            sigma1 = gf_div(gf_mul(forney[0], forney[3]) ^ gf_mul(forney[1], forney[2]), det);
                            sigma2 = gf_div(gf_mul(forney[1], forney[3]) ^ gf_mul(forney[2], forney[2]), det);
                            roots = 0;
                            for (int n = 0; n < LANES; n++) begin
                                x = lane_locator(n);
                                if ((gf_mul(x, x) ^ gf_mul(sigma1, x) ^ sigma2) == 8'h00) begin
                                    if (roots < 2) begin
                                        error_locator[roots] = x;
                                        error_lane[roots] = n;
                                    end
                                    roots++;
                                end
                            end
                            if (roots != 2) begin
                                result.uncorrectable = 1'b1;
                            end else begin
                                error_value[0] = gf_div(forney[1] ^ gf_mul(forney[0], error_locator[1]),
                                                        error_locator[0] ^ error_locator[1]);
                                error_value[1] = forney[0] ^ error_value[0];
                                errors = 2;
                            end
                        end
                    end else begin
                        result.uncorrectable = 1'b1;
                    end
                end
            end
        end

        // Syndromes with the unknown errors removed
        for (int j = 0; j < 4; j++) begin
            cleaned[j] = syndrome[j];
            for (int l = 0; l < errors; l++) begin
                cleaned[j] = cleaned[j] ^ gf_mul(error_value[l], locator_power[error_lane[l]][j]);
            end
        end

        // Erasure values from the rows of A
        for (int i = 0; i < erasures; i++) begin
            for (int j = 0; j < 4; j++) begin
                row[j] = (j == 0) ? 8'h01 : 8'h00;
            end
            scale = 8'h01;
            for (int k = 0; k < erasures; k++) begin
                if (k != i) begin
                    for (int j = 3; j >= 1; j--) begin
                        row[j] = row[j - 1] ^ gf_mul(erased_locator[k], row[j]);
                    end
                    row[0] = gf_mul(erased_locator[k], row[0]);
                    scale = gf_mul(scale, erased_locator[i] ^ erased_locator[k]);
                end
            end
            value = 8'h00;
            for (int j = 0; j < erasures; j++) begin
                value = value ^ gf_mul(gf_div(row[j], scale), cleaned[j]);
            end
            result.corrected[erased_lane[i]] = result.corrected[erased_lane[i]] ^ value;
        end

        // Unknown error values
        for (int l = 0; l < errors; l++) begin
            result.corrected[error_lane[l]] = result.corrected[error_lane[l]] ^ error_value[l];
            result.error_lanes[error_lane[l]] = 1'b1;
        end

        for (int n = 0; n < LANES; n++) begin
            result.changed_lanes[n] = (result.corrected[n] != received[n]);
        end

        // An uncorrectable codeword broadcasts no slot at all
        result.slot_used = !result.uncorrectable && (erasures > 0 || errors > 0);
        return result;
    endfunction

    // Both codewords of a beat, lane n's word in words[n]
    function automatic beat_result_t decode_beat(beat_words_t words, logic [LANES-1:0] erased);
        beat_result_t result;
        codeword_t    low;
        codeword_t    high;
        decode_t      low_result;
        decode_t      high_result;

        for (int n = 0; n < LANES; n++) begin
            low[n] = words[n][7:0];
            high[n] = words[n][15:8];
        end
        low_result = rs_decode(low, erased);
        high_result = rs_decode(high, erased);

        result.uncorrectable = low_result.uncorrectable | high_result.uncorrectable;
        result.slot_used = low_result.slot_used | high_result.slot_used;
        result.corrected_any = (|low_result.changed_lanes) | (|high_result.changed_lanes);
        result.error_lanes = low_result.error_lanes | high_result.error_lanes;
        result.error_symbols = 8'($countones(low_result.error_lanes) + $countones(high_result.error_lanes));
        for (int n = 0; n < DATA_LANES; n++) begin
            result.data[n] = {high_result.corrected[n], low_result.corrected[n]};
        end
        return result;
    endfunction

    // ========================================================================
    // Lane map rules
    // ========================================================================

    // A beat read under this condition poisons its flit
    function automatic bit poison_at_read(logic [LANES-1:0] dead, logic [LANES-1:0] active);
        return ($countones(active) + 2 * $countones(dead & ~active)) > MAX_ERASED;
    endfunction

    function automatic bit no_detection_left(logic [LANES-1:0] active);
        return $countones(active) == MAX_ERASED;
    endfunction

endpackage
