// Release scheduler for rejected checks, with their walks, the upgrade engine and hold clears.
module itree_sched (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,

    input  wire        alloc_valid,
    input  wire [4:0]  alloc_entry,
    input  wire [45:0] alloc_payload,
    output reg         free_valid,
    output reg  [4:0]  free_entry,

    input  wire [29:0] chk_node,
    output wire        chk_block,

    input  wire        res_valid,
    input  wire [2:0]  res_kind,
    input  wire [1:0]  res_reason,
    input  wire [2:0]  res_op,
    input  wire [29:0] res_node,
    input  wire [19:0] res_tag,
    input  wire [55:0] res_counter,
    input  wire        res_dirty,
    input  wire        res_error,
    input  wire        res_saturated,
    input  wire [1:0]  res_resv,

    input  wire        wake_valid,
    input  wire [29:0] wake_node,
    input  wire [1:0]  wake_kind,
    input  wire        buf_free,

    output wire        op_valid,
    input  wire        op_ready,
    output wire [2:0]  op_code,
    output wire        op_replay,
    output wire [29:0] op_node,
    output wire [2:0]  op_slot,
    output wire [19:0] op_tag,
    output wire [55:0] op_value,
    output wire        op_walk,
    output wire [29:0] op_walk_node,
    output wire        op_fetch_minus,
    output wire [45:0] op_payload,
    output wire        err_valid,
    output wire [13:0] err_id,

    output wire        upg_valid,
    output wire [29:0] upg_node,
    output wire [55:0] upg_counter,
    output wire        upg_incremented
);

    localparam PENDING_ENTRIES = 32;

    // op codes
    localparam [2:0] OP_READ  = 3'd0;
    localparam [2:0] OP_INC   = 3'd1;
    localparam [2:0] OP_PROBE = 3'd2;
    localparam [2:0] OP_PINC  = 3'd3;
    localparam [2:0] OP_DIRTY = 3'd4;
    localparam [2:0] OP_HCLR  = 3'd6;
    localparam [2:0] OP_NOP   = 3'd7;

    // result kinds
    localparam [2:0] KIND_GRANT      = 3'd0;
    localparam [2:0] KIND_REJECT     = 3'd1;
    localparam [2:0] KIND_PROBE_MISS = 3'd3;

    // reject reasons
    localparam [1:0] REASON_MISS = 2'd0;
    localparam [1:0] REASON_HELD = 2'd1;

    // request kinds from the entries
    localparam [2:0] DO_REPLAY  = 3'd0;
    localparam [2:0] DO_WALK    = 3'd1;
    localparam [2:0] DO_ERROR   = 3'd2;
    localparam [2:0] DO_HCLR    = 3'd3;

    integer k;
    genvar  e;

    assign scan_out = 2'b00;

    // INPUT REGISTERS
    // Each input reaches its register through at most a small decode. None of them gates a clock,
    // because a clock gate enabled from a pin fails its check once the clock tree is built.
    wire res_check;
    wire res_probe;
    wire res_entry;
    wire res_leaf;

    assign res_check = (res_op == OP_READ) | (res_op == OP_INC);
    assign res_probe = (res_op == OP_PROBE);
    assign res_entry = res_valid & ~res_tag[5] & (res_check | res_probe);
    assign res_leaf = res_entry & res_check & (res_node[29:27] == 3'd0);

    reg                       engine_result;
    reg  [PENDING_ENTRIES-1:0] result_entry;    // one-hot entry of an entry's result
    reg                       result_reject_leaf;
    reg                       result_retire;
    reg                       result_check;
    reg                       result_grant;
    reg                       result_held;
    reg                       result_miss;
    reg                       result_clean;
    reg                       result_probe_miss;
    reg  [2:0]                result_kind;
    reg                       result_increment;
    reg  [26:0]               result_leaf;
    reg                       result_dirty;
    reg                       result_error;
    reg  [1:0]                result_resv;

    always @(posedge clk) begin
        if (rst) begin
            engine_result <= 1'b0;
            result_entry <= {PENDING_ENTRIES{1'b0}};
            result_reject_leaf <= 1'b0;
            result_retire <= 1'b0;
        end else begin
            engine_result <= res_valid & res_tag[5] & (res_probe | (res_op == OP_PINC) | (res_op == OP_DIRTY));
            for (k = 0; k < PENDING_ENTRIES; k = k + 1) begin
                result_entry[k] <= res_entry & (res_tag[4:0] == k[4:0]);
            end
            result_reject_leaf <= res_leaf & (res_kind == KIND_REJECT);
            result_retire <= res_leaf & (res_kind == KIND_GRANT);
        end
    end

    always @(posedge clk) begin
        result_check <= res_check;
        result_grant <= (res_kind == KIND_GRANT);
        result_held <= (res_kind == KIND_REJECT) & (res_reason == REASON_HELD);
        result_miss <= (res_kind == KIND_REJECT) & (res_reason == REASON_MISS);
        result_clean <= (res_kind == KIND_REJECT) & res_reason[1];
        result_probe_miss <= (res_kind == KIND_PROBE_MISS);
        result_kind <= res_kind;
        result_increment <= res_op[0];
        result_leaf <= res_node[26:0];
        result_dirty <= res_dirty;
        result_error <= res_error;
        result_resv <= res_resv;
    end

    // The wake is shifted to leaf position at the edge, so that every entry compares its leaf with it
    // group by group, skipping the slot groups below the wake's level.
    reg        wake_in_valid;
    reg [1:0]  wake_in_kind;
    reg [29:0] wake_in_node;
    reg [26:0] wake_pattern;
    reg [6:0]  wake_scope;
    reg        buffer_free;
    wire [2:0] wake_level;

    always @(posedge clk) begin
        if (rst) begin
            wake_in_valid <= 1'b0;
            buffer_free <= 1'b0;
        end else begin
            wake_in_valid <= wake_valid;
            buffer_free <= buf_free;
        end
    end

    always @(posedge clk) begin
        wake_in_kind <= wake_kind;
        wake_in_node <= wake_node;
        wake_pattern <= wake_node[26:0] << (3 * wake_node[29:27]);
        for (k = 0; k < 7; k = k + 1) begin
            wake_scope[k] <= (wake_node[29:27] <= k[2:0]);
        end
    end

    assign wake_level = wake_in_node[29:27];

    // The allocation takes effect a cycle after the router's issue, together with the payload write.
    // The free-entry offer already keeps the entry offered a cycle earlier out, which covers the gap.
    reg                        write_valid;
    reg  [4:0]                 write_entry;
    reg  [45:0]                write_payload;
    wire [PENDING_ENTRIES-1:0] alloc_select;

    always @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= alloc_valid;
        end
    end

    always @(posedge clk) begin
        write_entry <= alloc_entry;
        write_payload <= alloc_payload;
    end

    // The filter's leaf compare is registered in every entry, and its level check here. The level
    // check's reset also keeps chk_block low in reset, so the compares need none.
    reg check_here;

    always @(posedge clk) begin
        if (rst) begin
            check_here <= 1'b0;
        end else begin
            check_here <= (chk_node[29:27] == 3'd0);
        end
    end

    // PENDING TABLE
    wire [PENDING_ENTRIES-1:0]    valid;
    wire [PENDING_ENTRIES-1:0]    flagged;
    wire [PENDING_ENTRIES-1:0]    request;
    wire [PENDING_ENTRIES-1:0]    ready;
    wire [2*PENDING_ENTRIES-1:0]  action;
    wire [3*PENDING_ENTRIES-1:0]  level;
    wire [27*PENDING_ENTRIES-1:0] leaf;
    wire [3*PENDING_ENTRIES-1:0]  slot;
    wire [PENDING_ENTRIES-1:0]    increment;
    wire [PENDING_ENTRIES-1:0]    waiting;
    wire [PENDING_ENTRIES-1:0]    clearing;
    wire [PENDING_ENTRIES-1:0]    match;
    wire [2*PENDING_ENTRIES-1:0]  block;
    wire [PENDING_ENTRIES-1:0]    blocked;
    wire [PENDING_ENTRIES-1:0]    grant;
    wire [PENDING_ENTRIES-1:0]    related;
    wire [PENDING_ENTRIES-1:0]    behind;

    wire [PENDING_ENTRIES-1:0]    result_retire_select;
    wire [PENDING_ENTRIES-1:0]    retire_select;
    wire [PENDING_ENTRIES-1:0]    retire_entry_select;
    wire [PENDING_ENTRIES-1:0]    owner_select;

    wire        engine_idle;
    wire        engine_ready;
    wire        engine_owned;
    wire [PENDING_ENTRIES-1:0] engine_free;
    wire        engine_busy;
    wire        engine_request;
    wire [2:0]  engine_code;
    wire        engine_parent;
    wire        engine_walk;
    wire        engine_minus;
    wire [29:0] engine_subject;
    wire [29:0] engine_node;
    wire [55:0] engine_counter;
    wire        engine_incremented;
    wire [4:0]  engine_owner;
    wire        owner_walk;
    wire        owner_error;
    wire [2:0]  owner_level;

    wire        pick_went_next;
    wire        taken;
    wire        taken_leave;
    wire        taken_error;
    wire        result_alone;
    wire        retire_alone;
    wire        result_retire_flagged;
    wire        retire_go;
    wire [26:0] compare_leaf;
    reg         hold_tick;
    reg         pick_went;

    reg         retire_valid;
    reg  [4:0]  retire_entry;
    reg  [26:0] retire_leaf;

    reg         stage_valid;
    reg         offer_op;
    reg         offer_error;
    reg         error_out;
    reg  [29:0] offer_subject;
    reg  [4:0]  offer_entry;
    reg  [PENDING_ENTRIES-1:0] offer_leave;     // one-hot entry of a hold clear on offer

    generate
        for (e = 0; e < PENDING_ENTRIES; e = e + 1) begin : table_entry
            assign owner_select[e] = (engine_owner == e);
            assign retire_entry_select[e] = (retire_entry == e);
            assign alloc_select[e] = write_valid & (write_entry == e);
            assign blocked[e] = &block[2*e+1:2*e];

            itree_sched_entry u_entry (
                .clk                   (clk),
                .rst                   (rst),
                .scan_en               (scan_en),
                .alloc                 (alloc_select[e]),
                .alloc_leaf            (write_payload[29:3]),
                .alloc_slot            (write_payload[2:0]),
                .alloc_increment       (write_payload[44]),
                .wake_valid            (wake_in_valid),
                .wake_kind             (wake_in_kind),
                .wake_level            (wake_level),
                .wake_pattern          (wake_pattern),
                .wake_scope            (wake_scope),
                .buffer_free           (buffer_free),
                .result_here           (result_entry[e]),
                .result_check          (result_check),
                .result_grant          (result_grant),
                .result_held           (result_held),
                .result_miss           (result_miss),
                .result_clean          (result_clean),
                .result_probe_miss     (result_probe_miss),
                .result_error          (result_error),
                .result_resv           (result_resv),
                .result_alone          (result_alone),
                .compare_leaf          (compare_leaf),
                .result_reject_leaf    (result_reject_leaf),
                .retire_here           (retire_select[e]),
                .retire_alone          (retire_alone),
                .check_leaf            (chk_node[26:0]),
                .tick                  (hold_tick),
                .engine_idle           (engine_free[e]),
                .engine_walk           (owner_walk & owner_select[e]),
                .engine_error          (owner_error & owner_select[e]),
                .engine_level          (owner_level),
                .granted               (grant[e]),
                .pick_went             (pick_went),
                .taken                 (taken_leave & offer_leave[e]),
                .behind                (behind[e]),
                .valid                 (valid[e]),
                .flagged               (flagged[e]),
                .request               (request[e]),
                .ready                 (ready[e]),
                .action                (action[2*e+1:2*e]),
                .level                 (level[3*e+2:3*e]),
                .leaf                  (leaf[27*e+26:27*e]),
                .slot                  (slot[3*e+2:3*e]),
                .increment             (increment[e]),
                .waiting               (waiting[e]),
                .clearing              (clearing[e]),
                .match                 (match[e]),
                .block                 (block[2*e+1:2*e])
            );
        end
    endgenerate

    // LEAF ORDER
    // A check rejected for a leaf records which entries it must be ordered with, from the leaf
    // compare that the result makes anyway: those of its own line, and those of its leaf when either
    // of the two is an INC. A replay or an error retire then waits behind the older ones of these.
    // Every entry older than the rejected one was allocated before its result, so the record is
    // complete whenever the entry next retires. The result's slot is taken from the entries' own
    // slots, and its compare runs beside the leaf compare, so the record keeps its depth.
    wire [PENDING_ENTRIES-1:0] reject_select;
    wire [PENDING_ENTRIES-1:0] same_slot;
    reg  [2:0]                 result_slot;

    always @(*) begin
        result_slot = 3'd0;
        for (k = 0; k < PENDING_ENTRIES; k = k + 1) begin
            result_slot = result_slot | (slot[3*k+:3] & {3{result_entry[k]}});
        end
    end

    generate
        for (e = 0; e < PENDING_ENTRIES; e = e + 1) begin : line_order
            assign same_slot[e] = (slot[3*e+:3] == result_slot);
        end
    endgenerate

    assign reject_select = result_entry & {PENDING_ENTRIES{result_reject_leaf}};
    assign related = match & (same_slot | increment | {PENDING_ENTRIES{result_increment}});

    // AGE ORDER
    itree_sched_age #(
        .ENTRIES (PENDING_ENTRIES)
    ) u_age (
        .clk     (clk),
        .alloc   (alloc_select),
        .reject  (reject_select),
        .related (related),
        .valid   (valid),
        .request (request),
        .grant   (grant),
        .behind  (behind)
    );

    // RETIREMENT
    // A flagged entry that retires while no other live entry shares its leaf keeps its slot for the hold
    // clear. One leaf compare serves both a check result and an error retire. The result has it when it
    // needs it, and an error retire waits in its register for a cycle in which the compare is free.
    assign taken = op_ready & (offer_op | error_out);
    assign taken_leave = op_ready & offer_op;
    assign taken_error = taken & offer_error;
    assign result_retire_select = result_entry & {PENDING_ENTRIES{result_retire}};
    assign result_retire_flagged = result_retire & |(flagged & result_entry);
    assign retire_go = retire_valid & ~result_reject_leaf & ~result_retire_flagged;
    assign retire_select = retire_entry_select & {PENDING_ENTRIES{retire_go}};
    assign compare_leaf = retire_go ? retire_leaf : result_leaf;
    assign result_alone = ~|(match & ~clearing & ~result_retire_select);
    assign retire_alone = ~|(match & ~clearing & ~retire_select & ~result_retire_select);

    wire retire_valid_next;

    assign retire_valid_next = taken_error | (retire_valid & ~retire_go);

    always @(posedge clk) begin
        if (rst) begin
            retire_valid <= 1'b0;
        end else begin
            retire_valid <= retire_valid_next;
        end
    end

    // The retire record is written from the offer that the router takes.
    always @(posedge clk) begin
        if (taken_error) begin
            retire_entry <= offer_entry;
            retire_leaf <= offer_subject[26:0];
        end
    end

    // The hold-clear countdown steps every other cycle, so seven steps cover the issue-to-reject time.
    always @(posedge clk) begin
        if (rst) begin
            hold_tick <= 1'b0;
        end else begin
            hold_tick <= ~hold_tick;
        end
    end

    // PICK
    // The loop ends at the grant. Which entry was picked is registered, and its fields are read out of
    // the entry in the next cycle, where they stay until the op leaves the pick stage.
    reg  [4:0]  pick_entry;
    wire        pick_ready;
    wire        pick_lift;
    wire        pick_enable;
    wire        pick_fire;
    wire        engine_load;
    wire        offer_free;
    wire        offer_load;
    wire        stage_live;

    always @(*) begin
        pick_entry = 5'd0;
        for (k = 0; k < PENDING_ENTRIES; k = k + 1) begin
            pick_entry = pick_entry | (k[4:0] & {5{grant[k]}});
        end
    end

    // The pick stage takes a new op when it is empty or hands its op on to the offer in this cycle.
    assign offer_free = ~(offer_op | offer_error) | taken;
    assign pick_enable = ~stage_live | offer_free;
    assign offer_load = stage_live & offer_free;
    assign engine_load = pick_enable & engine_request;
    assign pick_fire = pick_enable & ~engine_request;
    assign pick_ready = |(grant & ready);
    assign pick_lift = |(grant & ~ready);
    assign pick_went_next = pick_fire;

    // PICK STAGE
    reg                        stage_engine;
    reg  [PENDING_ENTRIES-1:0] stage_grant;
    reg  [29:0]                stage_subject;     // the engine's
    reg  [4:0]                 stage_owner;
    reg  [2:0]                 stage_code;
    reg                        stage_parent;
    reg                        stage_walk;
    reg                        stage_minus;
    reg                        start_pending;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
            start_pending <= 1'b0;
            pick_went <= 1'b0;
        end else begin
            if (pick_enable) begin
                stage_valid <= engine_request | pick_ready;
            end
            start_pending <= pick_fire & pick_lift;
            pick_went <= pick_went_next;
        end
    end

    always @(posedge clk) begin
        if (pick_enable) begin
            stage_engine <= engine_request;
            stage_grant <= grant;
            stage_subject <= engine_subject;
            stage_owner <= engine_owner;
            stage_code <= engine_code;
            stage_parent <= engine_parent;
            stage_walk <= engine_walk;
            stage_minus <= engine_walk & engine_minus;
        end
    end

    reg  [1:0]  stage_action;
    reg  [2:0]  stage_level;
    reg  [26:0] stage_leaf;
    reg         stage_increment;
    reg  [4:0]  stage_pick;

    always @(*) begin
        stage_action = 2'd0;
        stage_level = 3'd0;
        stage_leaf = 27'd0;
        stage_increment = 1'b0;
        stage_pick = 5'd0;
        for (k = 0; k < PENDING_ENTRIES; k = k + 1) begin
            stage_action = stage_action | (action[2*k+:2] & {2{stage_grant[k]}});
            stage_level = stage_level | (level[3*k+:3] & {3{stage_grant[k]}});
            stage_leaf = stage_leaf | (leaf[27*k+:27] & {27{stage_grant[k]}});
            stage_increment = stage_increment | (increment[k] & stage_grant[k]);
            stage_pick = stage_pick | (k[4:0] & {5{stage_grant[k]}});
        end
    end

    // A hold clear cancelled in the cycle of its pick has left the table, and its op is dropped here.
    assign stage_live = stage_valid & (stage_engine | |(stage_grant & valid));

    // Only a walk step names a node above the leaf.
    wire        stage_walk_step;
    wire        stage_replay;
    wire        stage_error;
    wire [2:0]  stage_shift;
    wire [26:0] stage_index;
    wire [2:0]  subject_level;
    reg  [26:0] subject_index;
    wire [29:0] subject;
    wire        subject_parent;
    wire [29:0] parent_node;

    assign stage_walk_step = ~stage_engine & (stage_action == DO_WALK[1:0]);
    assign stage_replay = ~stage_engine & (stage_action == DO_REPLAY[1:0]);
    assign stage_error = ~stage_engine & (stage_action == DO_ERROR[1:0]);
    assign stage_index = stage_engine ? stage_subject[26:0] : stage_leaf;
    assign stage_shift = stage_walk_step ? stage_level : 3'd0;
    assign subject_level = stage_engine ? stage_subject[29:27] : stage_shift;

    always @(*) begin
        case (stage_shift)
            3'd0: subject_index = stage_index[26:0];
            3'd1: subject_index = {3'd0, stage_index[26:3]};
            3'd2: subject_index = {6'd0, stage_index[26:6]};
            3'd3: subject_index = {9'd0, stage_index[26:9]};
            3'd4: subject_index = {12'd0, stage_index[26:12]};
            3'd5: subject_index = {15'd0, stage_index[26:15]};
            3'd6: subject_index = {18'd0, stage_index[26:18]};
            default: subject_index = {21'd0, stage_index[26:21]};
        endcase
    end

    // The root counters are addressed as level 7 with index bit 26 set, which no tree node uses.
    assign subject = {subject_level, subject_index};
    assign subject_parent = stage_engine ? stage_parent : stage_walk_step;
    assign parent_node = (subject_level == 3'd7) ? {3'd7, 1'b1, 20'd0, subject_index[5:0]} : {subject_level + 3'd1, 3'd0, subject_index[26:3]};

    reg [2:0] entry_code;

    always @(*) begin
        case (stage_action)
            DO_REPLAY[1:0]: entry_code = {2'b00, stage_increment};
            DO_WALK[1:0]: entry_code = OP_PROBE;
            DO_HCLR[1:0]: entry_code = OP_HCLR;
            default: entry_code = OP_NOP;
        endcase
    end

    // PAYLOAD
    // The payload is read while the op waits in the pick stage, and the read data is held there
    // until the offer takes it, since no read is made in between.
    wire [45:0] payload;

    itree_rf_32x46 u_payload (
        .clk           (clk),
        .read_enable   (pick_enable),
        .read_address  (engine_request ? engine_owner : pick_entry),
        .read_data     (payload),
        .write_enable  (write_valid),
        .write_address (write_entry),
        .write_data    (write_payload)
    );

    // OFFER
    // Every op port is driven by a register of the offer.
    reg         offer_replay;
    reg  [2:0]  offer_code;
    reg  [29:0] offer_node;
    reg  [2:0]  offer_slot;
    reg         offer_walk;
    reg         offer_minus;
    reg         offer_upgrade;
    reg  [45:0] offer_payload;
    wire        offer_error_next;

    assign offer_error_next = offer_load ? stage_error : (offer_error & ~taken);

    always @(posedge clk) begin
        if (rst) begin
            offer_op <= 1'b0;
            offer_error <= 1'b0;
            error_out <= 1'b0;
        end else begin
            if (offer_load) begin
                offer_op <= ~stage_error;
            end else if (taken) begin
                offer_op <= 1'b0;
            end
            offer_error <= offer_error_next;
            error_out <= offer_error_next & ~retire_valid_next;
        end
    end

    // The control fields are reset too, so that no op port is unknown after reset.
    always @(posedge clk) begin
        if (rst) begin
            offer_code <= OP_NOP;
            offer_replay <= 1'b0;
            offer_walk <= 1'b0;
            offer_minus <= 1'b0;
            offer_upgrade <= 1'b0;
        end else if (offer_load) begin
            offer_code <= stage_engine ? stage_code : entry_code;
            offer_replay <= stage_replay;
            offer_walk <= stage_engine ? stage_walk : stage_walk_step;
            offer_minus <= stage_engine & stage_minus;
            offer_upgrade <= stage_engine;
        end
    end

    always @(posedge clk) begin
        if (offer_load) begin
            offer_subject <= subject;
            offer_node <= subject_parent ? parent_node : subject;
            offer_slot <= stage_replay ? payload[2:0] : subject[2:0];
            offer_entry <= stage_engine ? stage_owner : stage_pick;
            offer_leave <= (~stage_engine & (stage_action == DO_HCLR[1:0])) ? stage_grant : {PENDING_ENTRIES{1'b0}};
            offer_payload <= payload;
        end
    end

    assign op_valid = offer_op;
    assign err_valid = error_out;
    assign op_code = offer_code;
    assign op_replay = offer_replay;
    assign op_node = offer_node;
    assign op_slot = offer_slot;
    assign op_tag = {offer_payload[43:30], offer_upgrade, offer_entry};
    assign op_value = engine_counter;
    assign op_walk = offer_walk;
    assign op_walk_node = offer_subject;
    assign op_fetch_minus = offer_minus;
    assign op_payload = offer_payload;
    assign err_id = offer_payload[43:30];

    // UPGRADE ENGINE
    // The engine starts a cycle after its pick, from the pick stage, and no entry asks for it meanwhile.
    // Only the owner may start it again until the owner's check is granted or retires. Two upgrades
    // that took turns while their owners walked would evict each other's path nodes in a shared set.
    wire owner_waiting;
    wire owner_pending;

    assign owner_waiting = |(waiting & owner_select);
    assign owner_pending = |(valid & ~clearing & owner_select);
    assign engine_ready = engine_idle & ~start_pending;
    assign engine_free = {PENDING_ENTRIES{engine_ready}} & (owner_select | {PENDING_ENTRIES{~engine_owned}});

    itree_sched_upgrade u_upgrade (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .start           (start_pending),
        .start_leaf      (stage_leaf),
        .start_entry     (stage_pick),
        .load            (engine_load),
        .result          (engine_result),
        .result_kind     (result_kind),
        .result_resv     (result_resv),
        .result_counter  (res_counter),
        .result_dirty    (result_dirty),
        .result_error    (result_error),
        .wake_valid      (wake_in_valid),
        .wake_kind       (wake_in_kind),
        .wake_node       (wake_in_node),
        .buffer_free     (buffer_free),
        .owner_waiting   (owner_waiting),
        .owner_pending   (owner_pending),
        .idle            (engine_idle),
        .owned           (engine_owned),
        .busy            (engine_busy),
        .request         (engine_request),
        .request_code    (engine_code),
        .request_parent  (engine_parent),
        .request_walk    (engine_walk),
        .request_minus   (engine_minus),
        .subject         (engine_subject),
        .node            (engine_node),
        .counter         (engine_counter),
        .incremented     (engine_incremented),
        .owner           (engine_owner),
        .owner_walk      (owner_walk),
        .owner_error     (owner_error),
        .owner_level     (owner_level)
    );

    assign upg_valid = engine_busy;
    assign upg_node = engine_node;
    assign upg_counter = engine_counter;
    assign upg_incremented = engine_incremented;

    // FREE ENTRY
    // The router allocates the entry offered a cycle earlier, so both the entry on offer and the one
    // offered before it are kept out of the next offer.
    reg                        free_previous_valid;
    reg  [4:0]                 free_previous;
    wire [PENDING_ENTRIES-1:0] free_candidate;
    reg  [4:0]                 free_first;

    generate
        for (e = 0; e < PENDING_ENTRIES; e = e + 1) begin : free_slot
            assign free_candidate[e] = ~valid[e] & ~(free_valid & (free_entry == e)) & ~(free_previous_valid & (free_previous == e));
        end
    endgenerate

    always @(*) begin
        free_first = 5'd0;
        for (k = PENDING_ENTRIES - 1; k >= 0; k = k - 1) begin
            if (free_candidate[k]) begin
                free_first = k[4:0];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            free_valid <= 1'b0;
            free_entry <= 5'd0;
            free_previous_valid <= 1'b0;
            free_previous <= 5'd0;
        end else begin
            free_valid <= |free_candidate;
            free_entry <= free_first;
            free_previous_valid <= free_valid;
            free_previous <= free_entry;
        end
    end

    // NEW-CHECK FILTER
    // Each entry registers its compare with chk_node in two parts, and only the reduction follows
    // the registers.
    assign chk_block = check_here & |blocked;

endmodule
