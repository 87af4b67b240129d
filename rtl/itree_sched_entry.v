// One pending-table entry: its awaited node, wait state, wake record and hold-clear timer.
module itree_sched_entry (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        alloc,
    input  wire [26:0] alloc_leaf,
    input  wire [2:0]  alloc_slot,
    input  wire        alloc_increment,

    input  wire        wake_valid,
    input  wire [1:0]  wake_kind,
    input  wire [2:0]  wake_level,
    input  wire [26:0] wake_pattern,
    input  wire [6:0]  wake_scope,   // slot groups of the leaf that the wake names
    input  wire        buffer_free,

    input  wire        result_here,
    input  wire        result_check,
    input  wire        result_grant,
    input  wire        result_held,
    input  wire        result_miss,
    input  wire        result_clean,
    input  wire        result_probe_miss,
    input  wire        result_error,
    input  wire [1:0]  result_resv,
    input  wire        result_alone,

    input  wire [26:0] compare_leaf,
    input  wire        result_reject_leaf,
    input  wire        retire_here,
    input  wire        retire_alone,
    input  wire [26:0] check_leaf,
    input  wire        tick,

    input  wire        engine_idle,
    input  wire        engine_walk,
    input  wire        engine_error,
    input  wire [2:0]  engine_level,

    input  wire        granted,
    input  wire        pick_went,
    input  wire        taken,
    input  wire        behind,

    output reg         valid,
    output reg         flagged,
    output wire        request,
    output wire        ready,        // the request is a replay or an op, not the upgrade engine
    output reg  [1:0]  action,
    output reg  [2:0]  level,        // walk level, and the hold-clear countdown while clearing
    output reg  [26:0] leaf,
    output reg  [2:0]  slot,         // the line's slot in its leaf
    output reg         increment,
    output wire        waiting,
    output wire        clearing,
    output wire        match,
    output reg  [1:0]  block         // the filter's compare in two parts
);

    // entry states
    localparam [1:0] FLIGHT = 2'd0;
    localparam [1:0] READY  = 2'd1;
    localparam [1:0] WAIT   = 2'd2;
    localparam [1:0] CLEAR  = 2'd3;

    // actions
    localparam [1:0] REPLAY = 2'd0;
    localparam [1:0] WALK   = 2'd1;
    localparam [1:0] ERROR  = 2'd2;
    localparam [1:0] HCLR   = 2'd3;

    // wait kinds
    localparam [1:0] ON_FILL    = 2'd0;
    localparam [1:0] ON_BUFFER  = 2'd1;
    localparam [1:0] ON_DIRTY   = 2'd2;
    localparam [1:0] ON_UPGRADE = 2'd3;

    // wake kinds
    localparam [1:0] WAKE_FILL     = 2'd0;
    localparam [1:0] WAKE_DIRTY    = 2'd1;
    localparam [1:0] WAKE_RELEASED = 2'd2;
    localparam [1:0] WAKE_ERROR    = 2'd3;

    reg  [1:0] state;
    reg  [1:0] wait_kind;
    reg        direct;       // replay on the next fill instead of descending
    reg        replayed;     // the check in flight is a replay

    reg        seen_present;
    reg        seen_parent;      // the parent of the walked node was filled
    reg        seen_dirty;
    reg        seen_released;
    reg        seen_error;
    reg        seen_buffer;

    wire       leaf_clk;

    reg  [1:0] next_state;
    reg  [1:0] next_action;
    reg  [1:0] next_wait;
    reg  [2:0] next_level;
    reg        next_direct;
    reg        retiring;
    reg        retire_by_result;
    reg        quit;

    // LAST PICK
    // The pick of the previous cycle is applied here rather than at its own edge, so that the
    // router's ready reaches one register instead of every entry.
    reg  issue_pending;
    reg  lift_pending;
    wire issued;
    wire lifted;

    wire [1:0] state_now;
    wire       replayed_now;
    wire [1:0] wait_now;

    assign issued = issue_pending & pick_went;
    assign lifted = lift_pending & pick_went;
    assign state_now = issued ? FLIGHT : state;
    assign replayed_now = issued ? (action == REPLAY) : replayed;
    assign wait_now = lifted ? ON_DIRTY : wait_kind;

    // NODE MATCH
    wire [8:0] group_equal;
    wire       wake_ancestor;
    wire       wake_here;
    wire       wake_parent;
    wire       wake_present;
    wire       wake_dirty;
    wire       wake_released;
    wire       wake_error;

    genvar g;
    generate
        for (g = 0; g < 9; g = g + 1) begin : slot_group
            assign group_equal[g] = (leaf[3*g+2:3*g] == wake_pattern[3*g+2:3*g]);
        end
    endgenerate

    assign wake_ancestor = wake_valid & (&(group_equal | {2'b00, ~wake_scope}));
    assign wake_here = wake_ancestor & (level == wake_level);
    assign wake_parent = wake_ancestor & (level + 3'd1 == wake_level) & ((wake_kind == WAKE_FILL) | (wake_kind == WAKE_DIRTY));
    assign wake_present = wake_here & ((wake_kind == WAKE_FILL) | (wake_kind == WAKE_DIRTY));
    assign wake_dirty = wake_here & (wake_kind == WAKE_DIRTY);
    assign wake_released = wake_here & (wake_kind == WAKE_RELEASED);
    assign wake_error = wake_here & (wake_kind == WAKE_ERROR);

    assign match = valid & (leaf == compare_leaf);

    // WAKES SINCE ISSUE
    wire now_present;
    wire now_parent;
    wire now_dirty;
    wire now_released;
    wire now_error;
    wire now_buffer;

    assign now_present = (seen_present & ~issued) | wake_present;
    assign now_parent = (seen_parent & ~issued) | wake_parent;
    assign now_dirty = (seen_dirty & ~issued) | wake_dirty;
    assign now_released = (seen_released & ~issued) | wake_released;
    assign now_error = (seen_error & ~issued) | wake_error;
    assign now_buffer = (seen_buffer & ~issued) | buffer_free;

    // A reject for the node means a newer waiter exists, and it takes over the hold clear.
    wire cancel;

    assign cancel = result_reject_leaf & match & (action == HCLR) & (state_now != FLIGHT);

    // DESCEND
    wire       descend_replay;
    wire [1:0] descend_action;
    wire [2:0] descend_level;

    assign descend_replay = (level == 3'd0) | direct;
    assign descend_action = descend_replay ? REPLAY : WALK;
    assign descend_level = descend_replay ? 3'd0 : level - 3'd1;

    // EVENTS
    // Retirement and the cancel decide only whether the entry leaves, so neither reaches the request.
    always @(*) begin
        next_state = state_now;
        next_action = action;
        next_wait = wait_now;
        next_level = level;
        next_direct = direct;
        retiring = 1'b0;
        retire_by_result = 1'b0;
        quit = 1'b0;
        case (state_now)
            FLIGHT: begin
                if (result_here && result_check && action == REPLAY) begin
                    if (result_grant) begin
                        retiring = 1'b1;
                        retire_by_result = 1'b1;
                    end else if (result_held) begin
                        next_state = READY;
                    end else if (result_miss) begin
                        next_state = READY;
                        if (now_error) begin
                            next_action = ERROR;
                        end else if (!now_present) begin
                            next_action = WALK;
                        end
                    end else if (result_clean) begin
                        // A first issue replays once so that its replay, not a younger check, sets the upgrade wait.
                        if (now_dirty || !replayed_now) begin
                            next_state = READY;
                        end else begin
                            next_state = WAIT;
                            next_wait = ON_UPGRADE;
                        end
                    end
                end else if (result_here && !result_check && action == WALK) begin
                    next_state = READY;
                    if (result_error) begin
                        next_action = ERROR;
                    end else if (result_resv == 2'd0) begin
                        // A parent filled while the probe was in flight is walked through, not fetched again.
                        if (result_probe_miss && !now_parent) begin
                            next_level = level + 3'd1;
                            next_direct = 1'b0;
                        end else if (!result_probe_miss) begin
                            next_state = WAIT;
                            next_wait = ON_FILL;
                        end
                    end else if (now_error) begin
                        next_action = ERROR;
                    end else if (now_present || result_resv == 2'd3) begin
                        // Outcome 3: the node was filled a moment ago and nothing was reserved.
                        next_action = descend_action;
                        next_level = descend_level;
                        next_direct = 1'b0;
                    end else if (now_released) begin
                        next_action = WALK;
                    end else if (result_resv == 2'd1) begin
                        next_state = WAIT;
                        next_wait = ON_FILL;
                    end else if (!now_buffer) begin
                        next_state = WAIT;
                        next_wait = ON_BUFFER;
                    end
                end else if (retire_here) begin
                    retiring = 1'b1;
                end else if (taken) begin
                    quit = 1'b1;
                end
            end
            WAIT: begin
                if (wake_error) begin
                    next_state = READY;
                    next_action = ERROR;
                end else if (wait_now == ON_FILL || wait_now == ON_BUFFER) begin
                    if (wake_present) begin
                        next_state = READY;
                        next_action = descend_action;
                        next_level = descend_level;
                        next_direct = 1'b0;
                    end else if (wake_released || (wait_now == ON_BUFFER && buffer_free)) begin
                        next_state = READY;
                        next_action = WALK;
                    end
                end else if (wake_dirty) begin
                    next_state = READY;
                    next_action = REPLAY;
                end else if (engine_error) begin
                    next_state = READY;
                    next_action = ERROR;
                end else if (engine_walk) begin
                    next_state = READY;
                    next_action = WALK;
                    next_level = engine_level;
                    next_direct = 1'b1;
                end
            end
            READY: begin
                if (action == WALK && wake_error) begin
                    next_action = ERROR;
                end else if (action == WALK && wake_present) begin
                    next_action = descend_action;
                    next_level = descend_level;
                    next_direct = 1'b0;
                end
            end
            default: begin
                if (level == 3'd0) begin
                    next_state = READY;
                end else begin
                    next_level = level - {2'd0, tick};
                end
            end
        endcase
    end

    // RETIREMENT
    // A flagged entry that retires alone keeps its slot and counts down to its hold clear.
    wire alone;
    wire enter_clear;
    wire leave;

    assign alone = retire_by_result ? result_alone : retire_alone;
    assign enter_clear = retiring & flagged & alone;
    assign leave = (retiring & ~(flagged & alone)) | quit | cancel;

    // LEAF ORDER
    // A replay or an error retire waits while an older entry that it must follow is pending, because
    // that entry's replay can still miss, or its walk meet the error later, and let this one pass it.
    // The order is taken a cycle late to keep it off the release loop. Its links for this entry are
    // written by the entry's own reject, so a retire waits for the two cycles after a reject until
    // they show.
    wire reject_here;
    reg  behind_late;
    reg  rejected;
    wire order_wait;

    assign reject_here = result_here & result_check & ~result_grant & (state_now == FLIGHT) & (action == REPLAY);
    assign order_wait = behind_late | rejected | reject_here;

    always @(posedge clk) begin
        if (rst) begin
            behind_late <= 1'b0;
            rejected <= 1'b0;
        end else begin
            behind_late <= behind;
            rejected <= reject_here;
        end
    end

    // PICK REQUEST
    // A cancelled hold clear may still be picked, and the pick is then dropped.
    wire go_ready;
    wire go_upgrade;

    assign go_ready = (next_state == READY);
    assign go_upgrade = (next_state == WAIT) & (next_wait == ON_UPGRADE);
    assign request = valid & ((go_ready & ~(order_wait & ((next_action == REPLAY) | (next_action == ERROR)))) | (go_upgrade & engine_idle));
    assign ready = go_ready;

    assign waiting = valid & (state_now == WAIT);
    assign clearing = (action == HCLR);

    // STATE
    always @(posedge clk) begin
        if (rst) begin
            valid <= 1'b0;
            state <= FLIGHT;
        end else if (alloc) begin
            valid <= 1'b1;
            state <= FLIGHT;
        end else begin
            if (leave) begin
                valid <= 1'b0;
            end
            if (enter_clear) begin
                state <= CLEAR;
            end else begin
                state <= next_state;
            end
        end
    end

    always @(posedge clk) begin
        if (rst || alloc) begin
            issue_pending <= 1'b0;
            lift_pending <= 1'b0;
        end else begin
            issue_pending <= granted & go_ready & ~cancel;
            lift_pending <= granted & ~go_ready;
        end
    end

    always @(posedge clk) begin
        if (alloc) begin
            action <= REPLAY;
            level <= 3'd0;
            direct <= 1'b0;
            replayed <= 1'b0;
            flagged <= 1'b0;
        end else begin
            if (enter_clear) begin
                action <= HCLR;
                level <= 3'd7;
            end else begin
                action <= next_action;
                level <= next_level;
            end
            direct <= next_direct;
            replayed <= replayed_now;
            if (reject_here) begin
                flagged <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        wait_kind <= next_wait;
    end

    // Wakes are recorded from the pick on, so the record spans the whole issue-to-result time of the op.
    always @(posedge clk) begin
        if (alloc) begin
            seen_present <= 1'b0;
            seen_parent <= 1'b0;
            seen_dirty <= 1'b0;
            seen_released <= 1'b0;
            seen_error <= 1'b0;
            seen_buffer <= 1'b0;
        end else begin
            seen_present <= now_present;
            seen_parent <= now_parent;
            seen_dirty <= now_dirty;
            seen_released <= now_released;
            seen_error <= now_error;
            seen_buffer <= now_buffer;
        end
    end

    // NEW-CHECK FILTER
    always @(posedge clk) begin
        block[0] <= valid & flagged & (leaf[8:0] == check_leaf[8:0]);
        block[1] <= (leaf[26:9] == check_leaf[26:9]);
    end

    // LEAF
    itree_clock_gate u_leaf_gate (
        .clk       (clk),
        .enable    (alloc),
        .scan_en   (scan_en),
        .gated_clk (leaf_clk)
    );

    always @(posedge leaf_clk) begin
        leaf <= alloc_leaf;
        slot <= alloc_slot;
        increment <= alloc_increment;
    end

endmodule
