// ============================================================================
// fecrx_lane_map.v : dead set, lane events and erasure map
// ============================================================================

module fecrx_lane_map (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [35:0]  lane_up,
    input  wire [35:0]  lane_fault,
    input  wire [35:0]  rx_rst_n,
    input  wire [35:0]  stall,
    input  wire [35:0]  index_mark,
    input  wire [35:0]  reg_mark,
    input  wire [35:0]  reg_clear,
    input  wire         event_enable,
    input  wire         event_ready,
    input  wire         read_boundary,
    output reg  [35:0]  dead,
    output wire         clear_refused,
    output wire         read_bank,
    output wire         poison_read,
    output wire         no_detect_read,
    output wire [2:0]   bank0_f,
    output wire [2:0]   bank1_f,
    output wire [23:0]  bank0_pos,
    output wire [23:0]  bank1_pos,
    output wire [39:0]  bank0_lam,
    output wire [39:0]  bank1_lam,
    output wire [127:0] bank0_amat,
    output wire [127:0] bank1_amat,
    output wire [35:0]  bank0_map,
    output wire [35:0]  bank1_map,
    output wire [35:0]  active_map,
    output wire [2:0]   f_active,
    output wire         solver_busy,
    output wire         map_pending,
    output reg          poisoning,
    output reg          event_valid,
    output reg  [1:0]   event_code,
    output reg  [2:0]   event_cause,
    output reg  [5:0]   event_lane,
    output reg          event_overrun
);

    localparam [2:0] CAUSE_FAULT    = 3'd1;
    localparam [2:0] CAUSE_STALL    = 3'd2;
    localparam [2:0] CAUSE_REGISTER = 3'd3;
    localparam [2:0] CAUSE_RESET    = 3'd4;
    localparam [2:0] CAUSE_INDEX    = 3'd5;

    localparam [1:0] CODE_DEAD    = 2'd1;
    localparam [1:0] CODE_CLEARED = 2'd2;
    localparam [1:0] CODE_MAP     = 2'd3;

    // ------------------------------------------------------------------------
    // Partition status registers
    // ------------------------------------------------------------------------

    reg  [35:0] lane_up_q;
    reg  [35:0] lane_fault_q;
    wire [35:0] lane_in_reset;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_up_q    <= 36'd0;
            lane_fault_q <= 36'd0;
        end else begin
            lane_up_q    <= lane_up;
            lane_fault_q <= lane_fault;
        end
    end

    // A lane reset reaches this synchronizer no later than the partition's
    // fault output, so the mark it causes is reported as a lane reset.
    fecrx_sync #(
        .WIDTH  (36),
        .STAGES (2)
    ) u_lane_reset_sync (
        .clk (clk),
        .d   (~rx_rst_n),
        .q   (lane_in_reset)
    );

    // ------------------------------------------------------------------------
    // Marks and clears
    // ------------------------------------------------------------------------

    wire [35:0] mark_fault = lane_fault_q & ~lane_in_reset;
    wire [35:0] mark_reset = lane_fault_q & lane_in_reset;
    wire [35:0] mark_any   = mark_fault | stall | reg_mark | mark_reset | index_mark;
    wire [35:0] clear_ok   = reg_clear & lane_up_q & ~mark_any;

    assign clear_refused = |(reg_clear & ~lane_up_q);

    always @(posedge clk) begin
        if (!rst_n) begin
            dead <= {36{1'b1}};
        end else begin
            dead <= (dead | mark_any) & ~clear_ok;
        end
    end

    // ------------------------------------------------------------------------
    // Lane-map solver
    // ------------------------------------------------------------------------

    wire map_applied;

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
        .busy          (solver_busy),
        .pending       (map_pending),
        .map_applied   (map_applied)
    );

    // ------------------------------------------------------------------------
    // Poison rule at read
    // ------------------------------------------------------------------------

    function poison_rule;
        input [35:0] unmapped;
        input [2:0]  erased;
        reg   [5:0]  count;
        integer      lane;
        begin
            count = 6'd0;
            for (lane = 0; lane < 36; lane = lane + 1) begin
                count = count + {5'd0, unmapped[lane]};
            end
            poison_rule = ({4'd0, erased} + {count, 1'b0}) > 7'd4;
        end
    endfunction

    wire poison_bank0 = poison_rule(dead & ~bank0_map, bank0_f);
    wire poison_bank1 = poison_rule(dead & ~bank1_map, bank1_f);

    assign poison_read    = read_bank ? poison_bank1 : poison_bank0;
    assign no_detect_read = (read_bank ? bank1_f : bank0_f) == 3'd4;
    // Status only, registered from the rule as the read side applies it.
    // The counts and compares are made on each bank's registered map, and
    // the read bank only selects their results, so the bank's flip at a flit
    // boundary passes through one multiplexer and not through the counts.
    // It resets to 1 because every lane is dead and the map is empty.
    always @(posedge clk) begin
        if (!rst_n) begin
            poisoning <= 1'b1;
        end else begin
            poisoning <= poison_read;
        end
    end

    // ------------------------------------------------------------------------
    // Lane events
    // ------------------------------------------------------------------------

    reg [2:0] mark_cause [0:35];

    integer cause_lane;

    always @(*) begin
        for (cause_lane = 0; cause_lane < 36; cause_lane = cause_lane + 1) begin
            if (mark_fault[cause_lane]) begin
                mark_cause[cause_lane] = CAUSE_FAULT;
            end else if (stall[cause_lane]) begin
                mark_cause[cause_lane] = CAUSE_STALL;
            end else if (reg_mark[cause_lane]) begin
                mark_cause[cause_lane] = CAUSE_REGISTER;
            end else if (mark_reset[cause_lane]) begin
                mark_cause[cause_lane] = CAUSE_RESET;
            end else begin
                mark_cause[cause_lane] = CAUSE_INDEX;
            end
        end
    end

    // Only a change of state is reported, so a dead lane that keeps
    // faulting in training raises no further events.
    wire [35:0] mark_event  = mark_any & ~dead;
    wire [35:0] clear_event = clear_ok & dead;
    wire [35:0] new_event   = (mark_event | clear_event) & {36{event_enable}};

    reg  [35:0] pending;
    reg  [35:0] pending_clear;
    reg  [2:0]  pending_cause [0:35];
    reg         pending_map;
    reg  [2:0]  pending_map_f;

    // Lowest pending lane drains first
    // Events wait in their lane while the queue is full
    wire [35:0] drain_onehot = (pending & ~(pending - 36'd1)) & {36{event_ready}};
    wire        drain_lane   = (|pending) & event_ready;

    reg [5:0] drain_number;

    integer drain_search;

    always @(*) begin
        drain_number = 6'd0;
        for (drain_search = 35; drain_search >= 0; drain_search = drain_search - 1) begin
            if (pending[drain_search]) begin
                drain_number = drain_search[5:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pending       <= 36'd0;
            pending_clear <= 36'd0;
        end else begin
            pending       <= new_event | (pending & ~drain_onehot);
            pending_clear <= (clear_event & new_event) | (pending_clear & ~new_event);
        end
    end

    integer store_lane;

    always @(posedge clk) begin
        for (store_lane = 0; store_lane < 36; store_lane = store_lane + 1) begin
            if (new_event[store_lane]) begin
                pending_cause[store_lane] <= clear_event[store_lane] ? CAUSE_REGISTER : mark_cause[store_lane];
            end
        end
    end

    wire new_map_event = map_applied & event_enable;
    wire drain_map     = pending_map & !(|pending) & event_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_map   <= 1'b0;
            pending_map_f <= 3'd0;
        end else if (new_map_event) begin
            pending_map   <= 1'b1;
            pending_map_f <= f_active;
        end else if (drain_map) begin
            pending_map   <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            event_valid   <= 1'b0;
            event_code    <= 2'd0;
            event_cause   <= 3'd0;
            event_lane    <= 6'd0;
            event_overrun <= 1'b0;
        end else begin
            event_valid   <= drain_lane | drain_map;
            event_overrun <= (|(new_event & pending & ~drain_onehot)) | (new_map_event & pending_map & !drain_map);
            if (drain_lane) begin
                event_code  <= pending_clear[drain_number] ? CODE_CLEARED : CODE_DEAD;
                event_cause <= pending_cause[drain_number];
                event_lane  <= drain_number;
            end else begin
                event_code  <= CODE_MAP;
                event_cause <= 3'd0;
                event_lane  <= {3'd0, pending_map_f};
            end
        end
    end

endmodule
