// One pending-table entry: its awaited node, wait state, wake record and hold-clear timer.
module itree_sched_entry (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        alloc,
    input  wire [26:0] alloc_leaf,
    input  wire        alloc_increment,

    input  wire        wake_valid,
    input  wire [1:0]  wake_kind,
    input  wire [2:0]  wake_level,
    input  wire [26:0] wake_pattern,
    input  wire [26:0] wake_mask,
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

    input  wire        picked,
    input  wire        taken,
    input  wire        behind,

    output reg         valid,
    output reg         flagged,
    output wire        request,
    output wire [2:0]  request_kind,
    output wire [2:0]  request_level,
    output reg  [26:0] leaf,
    output reg         increment,
    output wire        waiting,
    output wire        clearing,
    output wire        match,
    output wire        block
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
    reg  [1:0] action;
    reg  [1:0] wait_kind;
    reg  [2:0] level;        // walk level, and the hold-clear countdown while clearing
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
    reg        leave;
    reg        enter_clear;

    // NODE MATCH
    wire wake_ancestor;
    wire wake_here;
    wire wake_parent;
    wire wake_present;
    wire wake_dirty;
    wire wake_released;
    wire wake_error;

    assign wake_ancestor = wake_valid & ~|((leaf ^ wake_pattern) & wake_mask);
    assign wake_here = wake_ancestor & (level == wake_level);
    assign wake_parent = wake_ancestor & (level + 3'd1 == wake_level) & ((wake_kind == WAKE_FILL) | (wake_kind == WAKE_DIRTY));
    assign wake_present = wake_here & ((wake_kind == WAKE_FILL) | (wake_kind == WAKE_DIRTY));
    assign wake_dirty = wake_here & (wake_kind == WAKE_DIRTY);
    assign wake_released = wake_here & (wake_kind == WAKE_RELEASED);
    assign wake_error = wake_here & (wake_kind == WAKE_ERROR);

    assign match = valid & (leaf == compare_leaf);
    assign block = valid & flagged & (leaf == check_leaf);

    // WAKES SINCE ISSUE
    wire now_present;
    wire now_parent;
    wire now_dirty;
    wire now_released;
    wire now_error;
    wire now_buffer;

    assign now_present = seen_present | wake_present;
    assign now_parent = seen_parent | wake_parent;
    assign now_dirty = seen_dirty | wake_dirty;
    assign now_released = seen_released | wake_released;
    assign now_error = seen_error | wake_error;
    assign now_buffer = seen_buffer | buffer_free;

    // A reject for the node means a newer waiter exists, and it takes over the hold clear.
    wire cancel;

    assign cancel = result_reject_leaf & match & (action == HCLR) & (state != FLIGHT);

    // DESCEND
    wire       descend_replay;
    wire [1:0] descend_action;
    wire [2:0] descend_level;

    assign descend_replay = (level == 3'd0) | direct;
    assign descend_action = descend_replay ? REPLAY : WALK;
    assign descend_level = descend_replay ? 3'd0 : level - 3'd1;

    // EVENTS
    always @(*) begin
        next_state = state;
        next_action = action;
        next_wait = wait_kind;
        next_level = level;
        next_direct = direct;
        leave = 1'b0;
        enter_clear = 1'b0;
        case (state)
            FLIGHT: begin
                if (result_here && result_check && action == REPLAY) begin
                    if (result_grant) begin
                        if (flagged && result_alone) begin
                            next_state = CLEAR;
                            next_action = HCLR;
                            enter_clear = 1'b1;
                        end else begin
                            leave = 1'b1;
                        end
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
                        if (now_dirty || !replayed) begin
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
                    if (flagged && retire_alone) begin
                        next_state = CLEAR;
                        next_action = HCLR;
                        enter_clear = 1'b1;
                    end else begin
                        leave = 1'b1;
                    end
                end else if (taken) begin
                    leave = 1'b1;
                end
            end
            WAIT: begin
                if (wake_error) begin
                    next_state = READY;
                    next_action = ERROR;
                end else if (wait_kind == ON_FILL || wait_kind == ON_BUFFER) begin
                    if (wake_present) begin
                        next_state = READY;
                        next_action = descend_action;
                        next_level = descend_level;
                        next_direct = 1'b0;
                    end else if (wake_released || (wait_kind == ON_BUFFER && buffer_free)) begin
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
                if (cancel) begin
                    leave = 1'b1;
                end else if (action == WALK && wake_error) begin
                    next_action = ERROR;
                end else if (action == WALK && wake_present) begin
                    next_action = descend_action;
                    next_level = descend_level;
                    next_direct = 1'b0;
                end
            end
            CLEAR: begin
                if (cancel) begin
                    leave = 1'b1;
                end else if (level == 3'd0) begin
                    next_state = READY;
                end else begin
                    next_level = level - {2'd0, tick};
                end
            end
        endcase
    end

    // LEAF ORDER
    // A replay waits while an older entry of its leaf that it must follow is pending, because that
    // entry's replay can still miss and let this one pass it. The order is taken a cycle late to keep
    // it off the release loop. Its links for this entry are written by the entry's own reject, so a
    // replay waits for the two cycles after a reject until they show.
    wire reject_here;
    reg  behind_late;
    reg  rejected;
    wire order_wait;

    assign reject_here = result_here & result_check & ~result_grant & (state == FLIGHT) & (action == REPLAY);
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
    // Retirement never makes a request, so only the cancel is taken out here. This keeps op_ready and the
    // retire compares off the pick path.
    wire upgrade_request;
    wire ready_request;

    assign upgrade_request = (next_state == WAIT) & (next_wait == ON_UPGRADE) & engine_idle;
    assign ready_request = (next_state == READY) & ~(order_wait & (next_action == REPLAY));
    assign request = valid & ~cancel & (ready_request | upgrade_request);
    assign request_kind = (next_state == WAIT) ? 3'd4 : {1'b0, next_action};
    assign request_level = next_level;

    assign waiting = valid & (state == WAIT);
    assign clearing = (action == HCLR);

    // STATE
    wire issue;

    assign issue = picked & (next_state == READY);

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
            if (issue) begin
                state <= FLIGHT;
            end else begin
                state <= next_state;
            end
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
            action <= next_action;
            if (enter_clear) begin
                level <= 3'd7;
            end else begin
                level <= next_level;
            end
            direct <= next_direct;
            if (issue) begin
                replayed <= (next_action == REPLAY);
            end
            if (reject_here) begin
                flagged <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (picked && !issue) begin
            wait_kind <= ON_DIRTY;
        end else begin
            wait_kind <= next_wait;
        end
    end

    // Wakes are recorded from the pick on, so the record spans the whole issue-to-result time of the op.
    always @(posedge clk) begin
        if (alloc || issue) begin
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

    // LEAF
    itree_clock_gate u_leaf_gate (
        .clk       (clk),
        .enable    (alloc),
        .scan_en   (scan_en),
        .gated_clk (leaf_clk)
    );

    always @(posedge leaf_clk) begin
        leaf <= alloc_leaf;
        increment <= alloc_increment;
    end

endmodule
