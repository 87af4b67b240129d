// Upgrade engine: makes a clean leaf dirty by incrementing parents from the lowest dirty ancestor down.
module itree_sched_upgrade (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        start,
    input  wire [26:0] start_leaf,
    input  wire [4:0]  start_entry,
    input  wire        load,

    input  wire        result,
    input  wire [2:0]  result_kind,
    input  wire [1:0]  result_resv,
    input  wire [55:0] result_counter,
    input  wire        result_dirty,
    input  wire        result_error,

    input  wire        wake_valid,
    input  wire [1:0]  wake_kind,
    input  wire [29:0] wake_node,
    input  wire        buffer_free,
    input  wire        owner_waiting,
    input  wire        owner_pending,

    output wire        idle,
    output reg         owned,        // kept for the owner until its check leaves the table
    output reg         busy,
    output wire        request,
    output reg  [2:0]  request_code,
    output wire        request_parent,
    output wire        request_walk,
    output wire        request_minus,
    output reg  [29:0] subject,
    output reg  [29:0] node,
    output reg  [55:0] counter,
    output reg         incremented,
    output reg  [4:0]  owner,
    output wire        owner_walk,
    output wire        owner_error,
    output wire [2:0]  owner_level
);

    // engine states
    localparam [3:0] IDLE       = 4'd0;
    localparam [3:0] CLIMB      = 4'd1;
    localparam [3:0] CLIMB_WAIT = 4'd2;
    localparam [3:0] PINC       = 4'd3;
    localparam [3:0] PINC_WAIT  = 4'd4;
    localparam [3:0] DIRTY      = 4'd5;
    localparam [3:0] DIRTY_WAIT = 4'd6;
    localparam [3:0] FETCH      = 4'd7;
    localparam [3:0] FETCH_WAIT = 4'd8;
    localparam [3:0] FETCH_HOLD = 4'd9;
    localparam [3:0] FINISH     = 4'd10;

    // op codes
    localparam [2:0] OP_PROBE = 3'd2;
    localparam [2:0] OP_PINC  = 3'd3;
    localparam [2:0] OP_DIRTY = 3'd4;
    localparam [2:0] OP_NOP   = 3'd7;

    // result kinds
    localparam [2:0] PROBE_MISS = 3'd3;
    localparam [2:0] MISS_OP    = 3'd5;

    // wake kinds
    localparam [1:0] WAKE_FILL     = 2'd0;
    localparam [1:0] WAKE_DIRTY    = 2'd1;
    localparam [1:0] WAKE_RELEASED = 2'd2;
    localparam [1:0] WAKE_ERROR    = 2'd3;

    reg  [3:0]  state;
    reg  [20:0] leaf;         // slots of the leaf below level 7
    reg         owner_valid;
    reg         buffer_wait;

    reg         seen_present;
    reg         seen_parent;
    reg         seen_dirty;
    reg         seen_released;
    reg         seen_error;
    reg         seen_buffer;

    reg  [3:0]  next_state;
    reg  [29:0] next_node;
    reg  [29:0] next_subject;
    reg         next_incremented;
    reg         next_buffer_wait;
    reg         stop_walk;
    reg         stop_error;
    reg         restart;      // the wake record starts again with a new step or subject
    reg         renew;        // so does the made-dirty wake of the node

    wire        start_clk;

    assign idle = ~busy;
    // A fetch step that has already seen its subject filled leaves without loading its walk step.
    assign request = (state == CLIMB) | (state == PINC) | (state == DIRTY) |
                     ((state == FETCH) & ~seen_present & ~seen_dirty & ~seen_error);
    assign request_parent = (state != DIRTY);
    assign request_walk = (state == FETCH);

    always @(*) begin
        case (state)
            CLIMB: request_code = OP_PROBE;
            PINC: request_code = OP_PINC;
            DIRTY: request_code = OP_DIRTY;
            FETCH: request_code = OP_PROBE;
            default: request_code = OP_NOP;
        endcase
    end

    // NODE STEPS
    // The subject is the node itself, except while the engine's own fetch walks for a missing ancestor.
    wire [2:0]  level;
    wire [29:0] parent;
    wire [29:0] child;
    reg  [2:0]  child_slot;
    wire [2:0]  subject_level;
    wire [29:0] subject_parent;
    wire [29:0] subject_child;
    reg  [2:0]  subject_slot;
    wire        at_node;

    assign level = node[29:27];
    assign parent = {level + 3'd1, 3'd0, node[26:3]};
    assign child = {level - 3'd1, node[23:0], child_slot};

    always @(*) begin
        case (level)
            3'd1: child_slot = leaf[2:0];
            3'd2: child_slot = leaf[5:3];
            3'd3: child_slot = leaf[8:6];
            3'd4: child_slot = leaf[11:9];
            3'd5: child_slot = leaf[14:12];
            3'd6: child_slot = leaf[17:15];
            3'd7: child_slot = leaf[20:18];
            default: child_slot = 3'd0;
        endcase
    end

    assign subject_level = subject[29:27];
    assign subject_parent = {subject_level + 3'd1, 3'd0, subject[26:3]};
    assign subject_child = {subject_level - 3'd1, subject[23:0], subject_slot};
    assign at_node = (subject_level == level);
    assign request_minus = at_node;

    always @(*) begin
        case (subject_level)
            3'd1: subject_slot = leaf[2:0];
            3'd2: subject_slot = leaf[5:3];
            3'd3: subject_slot = leaf[8:6];
            3'd4: subject_slot = leaf[11:9];
            3'd5: subject_slot = leaf[14:12];
            3'd6: subject_slot = leaf[17:15];
            3'd7: subject_slot = leaf[20:18];
            default: subject_slot = 3'd0;
        endcase
    end

    // WAKES ON THE SUBJECT AND ITS PARENT
    // A parent filled while a probe or PINC of it was in flight is probed again, so that neither the
    // engine nor its owner fetches a node that is already present.
    wire wake_here;
    wire wake_done;
    wire wake_parent;
    wire now_present;
    wire now_parent;
    wire now_dirty;
    wire now_released;
    wire now_error;
    wire now_buffer;

    assign wake_here = wake_valid & (wake_node == subject);
    assign wake_done = wake_valid & (wake_node == node) & (wake_kind == WAKE_DIRTY);
    assign wake_parent = wake_valid & (wake_node == subject_parent) & ((wake_kind == WAKE_FILL) | (wake_kind == WAKE_DIRTY));
    assign now_present = seen_present | (wake_here & ((wake_kind == WAKE_FILL) | (wake_kind == WAKE_DIRTY)));
    assign now_parent = seen_parent | wake_parent;
    assign now_dirty = seen_dirty | wake_done;
    assign now_released = seen_released | (wake_here & (wake_kind == WAKE_RELEASED));
    assign now_error = seen_error | (wake_here & (wake_kind == WAKE_ERROR));
    assign now_buffer = seen_buffer | buffer_free;

    // The node just became dirty: finish at the leaf, else go one level down toward it. An ancestor
    // fetched for the engine's own fetch sends the walk one level down instead.
    wire [3:0]  advance_state;
    wire [29:0] advance_node;
    wire [3:0]  fetched_state;
    wire [29:0] fetched_node;
    wire [29:0] fetched_subject;

    assign advance_state = (level != 3'd0) ? PINC : (now_dirty ? IDLE : FINISH);
    assign advance_node = (level != 3'd0) ? child : node;
    assign fetched_state = at_node ? advance_state : FETCH;
    assign fetched_node = at_node ? advance_node : node;
    assign fetched_subject = at_node ? advance_node : subject_child;

    // STEPS
    always @(*) begin
        next_state = state;
        next_node = node;
        next_subject = subject;
        next_incremented = incremented;
        next_buffer_wait = buffer_wait;
        stop_walk = 1'b0;
        stop_error = 1'b0;
        restart = (state == IDLE);
        renew = (state == IDLE);
        case (state)
            IDLE: begin
                if (start) begin
                    next_state = CLIMB;
                    next_node = {3'd0, start_leaf};
                    next_subject = {3'd0, start_leaf};
                    next_incremented = 1'b0;
                end
            end
            CLIMB, PINC, DIRTY: begin
                if (load) begin
                    next_state = state + 4'd1;
                end
            end
            FETCH: begin
                // A fill seen before the walk step is loaded ends the step, so that no fetch of a
                // present node starts.
                if (seen_dirty) begin
                    next_state = advance_state;
                    next_node = advance_node;
                    next_subject = advance_node;
                    next_incremented = 1'b0;
                    restart = 1'b1;
                    renew = 1'b1;
                end else if (seen_error) begin
                    next_state = IDLE;
                    next_incremented = 1'b0;
                    stop_error = 1'b1;
                end else if (seen_present) begin
                    next_state = fetched_state;
                    next_node = fetched_node;
                    next_subject = fetched_subject;
                    next_incremented = next_incremented & ~at_node;
                    restart = 1'b1;
                    renew = at_node;
                end else if (load) begin
                    next_state = FETCH_WAIT;
                end
            end
            CLIMB_WAIT: begin
                if (result) begin
                    if (result_error) begin
                        next_state = IDLE;
                        stop_error = 1'b1;
                    end else if (result_kind == PROBE_MISS && now_parent) begin
                        next_state = CLIMB;
                        restart = 1'b1;
                    end else if (result_kind == PROBE_MISS) begin
                        next_state = IDLE;
                        stop_walk = 1'b1;
                    end else if (result_dirty) begin
                        next_state = PINC;
                        restart = 1'b1;
                    end else begin
                        // The root counters are always current, so a level-7 node goes straight to PINC.
                        next_node = parent;
                        next_subject = parent;
                        next_state = (level == 3'd6) ? PINC : CLIMB;
                        restart = 1'b1;
                        renew = 1'b1;
                    end
                end
            end
            PINC_WAIT: begin
                if (result) begin
                    if (result_error) begin
                        next_state = IDLE;
                        stop_error = 1'b1;
                    end else if (result_kind == MISS_OP) begin
                        // The parent is missing or clean. A fresh probe tells which, so the owner
                        // never walks for a node that is present.
                        next_state = CLIMB;
                        restart = 1'b1;
                    end else begin
                        next_state = DIRTY;
                        next_incremented = 1'b1;
                        restart = 1'b1;
                        renew = 1'b1;
                    end
                end
            end
            DIRTY_WAIT: begin
                if (result) begin
                    // A fill of the node since the PINC installed it dirty, and that counts as this step
                    // even when the node has been evicted again.
                    restart = 1'b1;
                    if (result_kind == MISS_OP && !now_dirty) begin
                        next_state = FETCH;
                    end else begin
                        next_state = advance_state;
                        next_node = advance_node;
                        next_subject = advance_node;
                        next_incremented = 1'b0;
                        renew = 1'b1;
                    end
                end
            end
            FETCH_WAIT: begin
                // Outcome 3 says the subject was filled a moment ago. An ancestor is then taken as
                // present, and the node itself is walked for again, since only its own fill ends the step.
                if (result) begin
                    next_buffer_wait = (result_resv == 2'd2);
                    if (now_dirty) begin
                        next_state = advance_state;
                        next_node = advance_node;
                        next_subject = advance_node;
                        next_incremented = 1'b0;
                        restart = 1'b1;
                        renew = 1'b1;
                    end else if (now_error) begin
                        next_state = IDLE;
                        next_incremented = 1'b0;
                        stop_error = 1'b1;
                    end else if (now_present || (result_resv == 2'd3 && !at_node)) begin
                        next_state = fetched_state;
                        next_node = fetched_node;
                        next_subject = fetched_subject;
                        next_incremented = next_incremented & ~at_node;
                        restart = 1'b1;
                        renew = at_node;
                    end else if (result_resv == 2'd0 && result_kind == PROBE_MISS && !now_parent) begin
                        next_state = FETCH;
                        next_subject = subject_parent;
                        restart = 1'b1;
                    end else if (now_released || (result_resv == 2'd2 && now_buffer) || result_resv == 2'd3) begin
                        next_state = FETCH;
                        restart = 1'b1;
                    end else begin
                        next_state = FETCH_HOLD;
                    end
                end
            end
            FETCH_HOLD: begin
                if (now_dirty) begin
                    next_state = advance_state;
                    next_node = advance_node;
                    next_subject = advance_node;
                    next_incremented = 1'b0;
                    restart = 1'b1;
                    renew = 1'b1;
                end else if (now_error) begin
                    next_state = IDLE;
                    next_incremented = 1'b0;
                    stop_error = 1'b1;
                end else if (now_present) begin
                    next_state = fetched_state;
                    next_node = fetched_node;
                    next_subject = fetched_subject;
                    next_incremented = next_incremented & ~at_node;
                    restart = 1'b1;
                    renew = at_node;
                end else if (now_released || (buffer_wait && buffer_free)) begin
                    next_state = FETCH;
                    restart = 1'b1;
                end
            end
            FINISH: begin
                if (now_dirty) begin
                    next_state = IDLE;
                end
            end
            default: begin
                next_state = IDLE;
            end
        endcase
    end

    // The owner acts on these only while it waits, so they need not ask whether it does.
    assign owner_walk = stop_walk & owner_valid;
    assign owner_error = stop_error & owner_valid;
    assign owner_level = level + 3'd1;

    // STATE
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            busy <= 1'b0;
            incremented <= 1'b0;
            owner_valid <= 1'b0;
            owned <= 1'b0;
        end else begin
            state <= next_state;
            busy <= (next_state != IDLE);
            incremented <= next_incremented;
            owner_valid <= (start & idle) | (owner_valid & owner_waiting);
            owned <= (start & idle) | (owned & owner_pending);
        end
    end

    always @(posedge clk) begin
        node <= next_node;
        subject <= next_subject;
        buffer_wait <= next_buffer_wait;
    end

    // The wake record restarts when the engine enters a step or changes its subject, so that it also
    // covers the wait for the router. The made-dirty wake of the node itself is kept from the DIRTY
    // step until the node changes, because a fill by another walker can make the node dirty while the
    // engine's own fetch walks for an ancestor. Neither restart depends on the load, which comes late.

    always @(posedge clk) begin
        if (restart) begin
            seen_present <= 1'b0;
            seen_parent <= 1'b0;
            seen_released <= 1'b0;
            seen_error <= 1'b0;
            seen_buffer <= 1'b0;
        end else begin
            seen_present <= now_present;
            seen_parent <= now_parent;
            seen_released <= now_released;
            seen_error <= now_error;
            seen_buffer <= now_buffer;
        end
    end

    always @(posedge clk) begin
        if (renew) begin
            seen_dirty <= 1'b0;
        end else begin
            seen_dirty <= now_dirty;
        end
    end

    // OWNER AND COUNTER
    itree_clock_gate u_start_gate (
        .clk       (clk),
        .enable    (start & idle),
        .scan_en   (scan_en),
        .gated_clk (start_clk)
    );

    always @(posedge start_clk) begin
        leaf <= start_leaf[20:0];
        owner <= start_entry;
    end

    // The counter is loaded straight from the result pins, a cycle before the PINC result is acted on.
    // It follows the pins while the PINC is outstanding and stops once the PINC's result is registered,
    // so that no pin reaches its enable. The values taken before it are never used, because the engine
    // has only its PINC in flight and upg_incremented stays low until the PINC is done.
    wire counter_load;

    assign counter_load = (state == PINC_WAIT) & ~result;

    always @(posedge clk) begin
        if (counter_load) begin
            counter <= result_counter;
        end
    end

endmodule
