// ============================================================================
// fecrx_read_control.v : link-up, read enable and beat control pipe
// ============================================================================

module fecrx_read_control (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [35:0]  dead,
    input  wire [35:0]  clearing,
    input  wire [35:0]  written,
    input  wire [35:0]  behind,
    input  wire [35:0]  following,
    input  wire [215:0] write_index,
    input  wire [3:0]   group_ready,
    input  wire [35:0]  index_error,
    input  wire [35:0]  bank0_map,
    input  wire [35:0]  bank1_map,
    input  wire         read_bank,
    input  wire         poison_read,
    input  wire         no_detect_read,
    input  wire         decode_done,
    input  wire [1:0]   uncorrectable,
    input  wire [7:0]   fix_valid,
    output reg          link_up,
    output reg          pointer_load,
    output reg          pop_pause,
    output wire [5:0]   pointer_start,
    output reg  [5:0]   reference_lag,
    output reg          reference_valid,
    output wire         enable_next,
    output wire         read_boundary,
    output wire         decode_valid,
    output wire         decode_bank,
    output reg  [35:0]  index_mark,
    output wire         beat_valid,
    output wire [1:0]   beat_number,
    output wire         beat_poison,
    output wire         beat_no_detect,
    output reg          beat_corrected
);

    // ------------------------------------------------------------------------
    // Link-up condition
    // ------------------------------------------------------------------------

    reg [5:0] dead_count;
    reg       link_ready;

    integer lane;

    always @(*) begin
        dead_count = 6'd0;
        for (lane = 0; lane < 36; lane = lane + 1) begin
            dead_count = dead_count + {5'd0, dead[lane]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            link_ready <= 1'b0;
        end else begin
            link_ready <= (dead_count <= 6'd4) & (&(dead | written));
        end
    end

    // ------------------------------------------------------------------------
    // Scan for the latest live lane
    // ------------------------------------------------------------------------

    // The lane being scanned and the latest live lane so far are one-hot, so
    // that each lane's write index is gated by a register of its own beside
    // it and only an OR of the 36 gated indices crosses the die. A binary
    // select fanned out to all 216 index bits through a chain of buffers,
    // which set the flat functional setup at SS (+4.5 ps on release 1.3).
    // After lane 35 the scan register is empty until the next scan starts.
    reg        scanning;
    reg        found;
    reg [35:0] scan_hot;
    reg [35:0] candidate_hot;

    reg [5:0] scan_write;
    reg [5:0] candidate_write;

    integer index_lane;

    always @(*) begin
        scan_write      = 6'd0;
        candidate_write = 6'd0;
        for (index_lane = 0; index_lane < 36; index_lane = index_lane + 1) begin
            scan_write      = scan_write      | (write_index[index_lane*6 +: 6] & {6{scan_hot[index_lane]}});
            candidate_write = candidate_write | (write_index[index_lane*6 +: 6] & {6{candidate_hot[index_lane]}});
        end
    end

    // Every lane's w_n is taken on the same core clock edges, so lanes that
    // follow their arrivals differ by the skew in whole beats, at most 31,
    // and a lead below 32 tells the later of two lanes. A lane whose entries
    // have stopped keeps its last w_n and would seem later than it is, so
    // two lanes are compared only where both followed their arrivals in the
    // cycle before. A lane passed over in a gap may lie behind r after the
    // load, where the writers' split finds it.
    reg [35:0] following_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            following_last <= 36'd0;
        end else begin
            following_last <= following;
        end
    end

    wire [5:0] candidate_lead  = candidate_write - scan_write;
    wire       scan_later      = (candidate_lead != 6'd0) & !candidate_lead[5];
    wire       scan_exact      = |(following_last & scan_hot);
    wire       candidate_exact = |(following_last & candidate_hot);
    wire       scan_take       = !(|(dead & scan_hot)) & scan_exact & (!found | (scan_later & candidate_exact));

    // r is loaded from the candidate only if it wrote, while following, the
    // entry it popped in the last cycle before the pause, so that its w_n
    // holds its latest arrival. Without that write the scan starts again.
    wire candidate_following = scan_take ? following[35] : |(candidate_hot & following & ~dead);

    wire scan_load   = scanning & scan_hot[35] & (found | scan_take) & candidate_following;
    wire scan_missed = scanning & scan_hot[35] & !scan_load;

    // The pause of a missed load leaves up to two entries in each lane's
    // buffer, and the core's 6.25% lead over the lanes takes up to about 51
    // cycles to drain them and show a gap, so the next scan starts 48 cycles
    // later and loads about 85 cycles after the pause.
    reg [5:0] rescan_wait;

    always @(posedge clk) begin
        if (!rst_n) begin
            rescan_wait <= 6'd0;
        end else if (scan_missed) begin
            rescan_wait <= 6'd47;
        end else if (rescan_wait != 6'd0) begin
            rescan_wait <= rescan_wait - 6'd1;
        end
    end

    // After link-up the candidate register holds a reference lane for the
    // writers' new sequences: a live lane, not behind r, that follows its
    // arrivals and has just written. The lowest such lane is taken.
    wire [35:0] reference_lanes = ~dead & ~behind & following;
    wire [35:0] reference_first = reference_lanes & (~reference_lanes + 36'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            link_up       <= 1'b0;
            scanning      <= 1'b0;
            found         <= 1'b0;
            scan_hot      <= 36'd1;
            candidate_hot <= 36'd1;
            pointer_load  <= 1'b0;
        end else begin
            pointer_load <= scan_load;
            if (pointer_load) begin
                link_up <= 1'b1;
            end else if (!link_up && !scanning && link_ready && rescan_wait == 6'd0) begin
                scanning <= 1'b1;
                found    <= 1'b0;
                scan_hot <= 36'd1;
            end else if (scanning) begin
                if (scan_take) begin
                    candidate_hot <= scan_hot;
                    found         <= 1'b1;
                end
                if (scan_hot[35]) begin
                    scanning <= 1'b0;
                end
                scan_hot <= {scan_hot[34:0], 1'b0};
            end else if (link_up) begin
                candidate_hot <= reference_first;
            end
        end
    end

    // The writers pop nothing from two cycles before the load to one cycle
    // after it. An entry popped later than that could not reach w_n by the
    // load, and would take a lead lane past its window.
    always @(posedge clk) begin
        if (!rst_n) begin
            pop_pause <= 1'b0;
        end else begin
            pop_pause <= (scanning & (scan_hot[33] | scan_hot[34])) | scan_load | pointer_load;
        end
    end

    // The candidate's write index is taken live, so the lanes' progress
    // during the scan does not leave the leading lane beyond the window.
    assign pointer_start = candidate_write;

    // The groups' distances refer to the old pointer for one cycle after
    // the load, so reading starts a cycle later
    reg link_settled;

    always @(posedge clk) begin
        if (!rst_n) begin
            link_settled <= 1'b0;
        end else begin
            link_settled <= link_up;
        end
    end

    assign enable_next = link_settled & (&group_ready);

    // ------------------------------------------------------------------------
    // Central pointer copy
    // ------------------------------------------------------------------------

    reg [5:0] read_pointer;
    reg       read_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 6'd0;
            read_enable  <= 1'b0;
        end else if (pointer_load) begin
            read_pointer <= pointer_start;
            read_enable  <= 1'b0;
        end else begin
            read_pointer <= read_pointer + {5'd0, read_enable};
            read_enable  <= enable_next;
        end
    end

    assign read_boundary = read_enable & (read_pointer[1:0] == 2'd0);

    // ------------------------------------------------------------------------
    // Reference lane's distance
    // ------------------------------------------------------------------------

    // Registered on the same edge as the groups' distances
    reg reference_found;

    always @(posedge clk) begin
        if (!rst_n) begin
            reference_found <= 1'b0;
            reference_lag   <= 6'd0;
            reference_valid <= 1'b0;
        end else begin
            reference_found <= link_up & (|reference_lanes);
            reference_lag   <= candidate_write - read_pointer;
            reference_valid <= reference_found;
        end
    end

    // ------------------------------------------------------------------------
    // Beat control pipe, E0 to E10
    // ------------------------------------------------------------------------

    reg [10:0] valid_pipe;
    reg [10:0] poison_pipe;
    reg [10:0] no_detect_pipe;
    reg [21:0] number_pipe;
    reg [2:0]  bank_pipe;

    wire [35:0] erased_e1 = bank_pipe[1] ? bank1_map : bank0_map;

    // Lanes that the enable waited on, for the index check three cycles
    // later. A lane cleared after its enable was formed is not judged on
    // that read, nor one that has died since.
    reg [35:0] waited [1:3];

    always @(posedge clk) begin
        waited[1] <= ~dead | clearing;
        waited[2] <= waited[1];
        waited[3] <= waited[2];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe     <= 11'd0;
            poison_pipe    <= 11'd0;
            no_detect_pipe <= 11'd0;
            number_pipe    <= 22'd0;
            bank_pipe      <= 3'd0;
            index_mark     <= 36'd0;
            beat_corrected <= 1'b0;
        end else begin
            valid_pipe     <= {valid_pipe[9:0], read_enable};
            no_detect_pipe <= {no_detect_pipe[9:0], no_detect_read};
            number_pipe    <= {number_pipe[19:0], read_pointer[1:0]};
            bank_pipe      <= {bank_pipe[1:0], read_bank};

            poison_pipe[0]    <= poison_read;
            poison_pipe[2:1]  <= poison_pipe[1:0];
            poison_pipe[3]    <= poison_pipe[2] | (|index_mark);
            poison_pipe[9:4]  <= poison_pipe[8:3];
            poison_pipe[10]   <= poison_pipe[9] | (decode_done & (|uncorrectable));

            index_mark     <= index_error & waited[3] & ~dead & ~erased_e1;
            beat_corrected <= decode_done & (|fix_valid);
        end
    end

    assign decode_valid   = valid_pipe[2];
    assign decode_bank    = bank_pipe[2];
    assign beat_valid     = valid_pipe[10];
    assign beat_number    = number_pipe[21:20];
    assign beat_poison    = poison_pipe[10];
    assign beat_no_detect = no_detect_pipe[10];

endmodule
