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
    output reg         chk_block,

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
    localparam [2:0] KIND_DONE       = 3'd4;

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
    reg        result_valid;
    reg [2:0]  result_kind;
    reg [1:0]  result_reason;
    reg [2:0]  result_op;
    reg [29:0] result_node;
    reg [5:0]  result_tag;
    reg        result_dirty;
    reg        result_error;
    reg [1:0]  result_resv;

    reg        wake_in_valid;
    reg [1:0]  wake_in_kind;
    reg [29:0] wake_in_node;
    reg        buffer_free;

    reg        write_valid;
    reg [4:0]  write_entry;
    reg [45:0] write_payload;

    wire       result_clk;
    wire       wake_clk;
    wire       write_clk;

    always @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            wake_in_valid <= 1'b0;
            buffer_free <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            result_valid <= res_valid;
            wake_in_valid <= wake_valid;
            buffer_free <= buf_free;
            write_valid <= alloc_valid;
        end
    end

    itree_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (res_valid),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        result_kind <= res_kind;
        result_reason <= res_reason;
        result_op <= res_op;
        result_node <= res_node;
        result_tag <= res_tag[5:0];
        result_dirty <= res_dirty;
        result_error <= res_error;
        result_resv <= res_resv;
    end

    itree_clock_gate u_wake_gate (
        .clk       (clk),
        .enable    (wake_valid),
        .scan_en   (scan_en),
        .gated_clk (wake_clk)
    );

    always @(posedge wake_clk) begin
        wake_in_kind <= wake_kind;
        wake_in_node <= wake_node;
    end

    itree_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (alloc_valid),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk) begin
        write_entry <= alloc_entry;
        write_payload <= alloc_payload;
    end

    // WAKE ALIGNMENT
    // The wake index is shifted to leaf position once, so that every entry compares its leaf under a mask.
    wire [2:0]  wake_level;
    reg  [26:0] wake_pattern;
    reg  [26:0] wake_mask;

    assign wake_level = wake_in_node[29:27];

    always @(*) begin
        case (wake_level)
            3'd0: begin
                wake_pattern = wake_in_node[26:0];
                wake_mask = {27{1'b1}};
            end
            3'd1: begin
                wake_pattern = {wake_in_node[23:0], 3'd0};
                wake_mask = {{24{1'b1}}, 3'd0};
            end
            3'd2: begin
                wake_pattern = {wake_in_node[20:0], 6'd0};
                wake_mask = {{21{1'b1}}, 6'd0};
            end
            3'd3: begin
                wake_pattern = {wake_in_node[17:0], 9'd0};
                wake_mask = {{18{1'b1}}, 9'd0};
            end
            3'd4: begin
                wake_pattern = {wake_in_node[14:0], 12'd0};
                wake_mask = {{15{1'b1}}, 12'd0};
            end
            3'd5: begin
                wake_pattern = {wake_in_node[11:0], 15'd0};
                wake_mask = {{12{1'b1}}, 15'd0};
            end
            3'd6: begin
                wake_pattern = {wake_in_node[8:0], 18'd0};
                wake_mask = {{9{1'b1}}, 18'd0};
            end
            default: begin
                wake_pattern = {wake_in_node[5:0], 21'd0};
                wake_mask = {{6{1'b1}}, 21'd0};
            end
        endcase
    end

    // RESULT DECODE
    wire result_check;
    wire result_probe;
    wire entry_result;
    wire engine_result;
    wire result_grant;
    wire result_reject;
    wire result_held;
    wire result_miss;
    wire result_clean;
    wire result_probe_miss;
    wire leaf_result;
    wire result_reject_leaf;
    wire result_retire;

    assign result_check = (result_op == OP_READ) | (result_op == OP_INC);
    assign result_probe = (result_op == OP_PROBE);
    assign entry_result = result_valid & ~result_tag[5] & (result_check | result_probe);
    assign engine_result = result_valid & result_tag[5] & (result_probe | (result_op == OP_PINC) | (result_op == OP_DIRTY));
    assign result_grant = (result_kind == KIND_GRANT);
    assign result_reject = (result_kind == KIND_REJECT);
    assign result_held = result_reject & (result_reason == REASON_HELD);
    assign result_miss = result_reject & (result_reason == REASON_MISS);
    assign result_clean = result_reject & result_reason[1];
    assign result_probe_miss = (result_kind == KIND_PROBE_MISS);
    assign leaf_result = entry_result & result_check & (result_node[29:27] == 3'd0);
    assign result_reject_leaf = leaf_result & result_reject;
    assign result_retire = leaf_result & result_grant;

    // PENDING TABLE
    wire [PENDING_ENTRIES-1:0]    valid;
    wire [PENDING_ENTRIES-1:0]    flagged;
    wire [PENDING_ENTRIES-1:0]    request;
    wire [3*PENDING_ENTRIES-1:0]  request_kind;
    wire [3*PENDING_ENTRIES-1:0]  request_level;
    wire [27*PENDING_ENTRIES-1:0] leaf;
    wire [PENDING_ENTRIES-1:0]    increment;
    wire [PENDING_ENTRIES-1:0]    waiting;
    wire [PENDING_ENTRIES-1:0]    clearing;
    wire [PENDING_ENTRIES-1:0]    match;
    wire [PENDING_ENTRIES-1:0]    block;
    wire [PENDING_ENTRIES-1:0]    grant;
    wire [PENDING_ENTRIES-1:0]    related;
    wire [PENDING_ENTRIES-1:0]    behind;

    wire [PENDING_ENTRIES-1:0]    alloc_select;
    wire [PENDING_ENTRIES-1:0]    result_select;
    wire [PENDING_ENTRIES-1:0]    result_retire_select;
    wire [PENDING_ENTRIES-1:0]    offer_select;
    wire [PENDING_ENTRIES-1:0]    retire_select;
    wire [PENDING_ENTRIES-1:0]    retire_entry_select;
    wire [PENDING_ENTRIES-1:0]    owner_select;

    wire        engine_idle;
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

    wire        pick_enable;
    wire        taken;
    wire        taken_leave;
    wire        taken_error;
    wire        result_alone;
    wire        retire_alone;
    wire        result_retire_flagged;
    wire        retire_go;
    wire [26:0] compare_leaf;
    reg         hold_tick;

    reg         retire_valid;
    reg  [4:0]  retire_entry;
    reg  [26:0] retire_leaf;

    reg         offer_op;
    reg         offer_error;
    reg  [2:0]  offer_code;
    reg         offer_replay;
    reg  [29:0] offer_subject;
    reg         offer_parent;
    reg         offer_walk;
    reg         offer_minus;
    reg         offer_upgrade;
    reg  [4:0]  offer_entry;
    reg         offer_leaves;

    generate
        for (e = 0; e < PENDING_ENTRIES; e = e + 1) begin : table_entry
            assign alloc_select[e] = alloc_valid & (alloc_entry == e);
            assign result_select[e] = (result_tag[4:0] == e);
            assign offer_select[e] = (offer_entry == e);
            assign owner_select[e] = (engine_owner == e);
            assign retire_entry_select[e] = (retire_entry == e);

            itree_sched_entry u_entry (
                .clk                   (clk),
                .rst                   (rst),
                .scan_en               (scan_en),
                .alloc                 (alloc_select[e]),
                .alloc_leaf            (alloc_payload[29:3]),
                .alloc_increment       (alloc_payload[44]),
                .wake_valid            (wake_in_valid),
                .wake_kind             (wake_in_kind),
                .wake_level            (wake_level),
                .wake_pattern          (wake_pattern),
                .wake_mask             (wake_mask),
                .buffer_free           (buffer_free),
                .result_here           (entry_result & result_select[e]),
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
                .engine_idle           (engine_idle),
                .engine_walk           (owner_walk & owner_select[e]),
                .engine_error          (owner_error & owner_select[e]),
                .engine_level          (owner_level),
                .picked                (pick_enable & grant[e]),
                .taken                 (taken_leave & offer_select[e]),
                .behind                (behind[e]),
                .valid                 (valid[e]),
                .flagged               (flagged[e]),
                .request               (request[e]),
                .request_kind          (request_kind[3*e+2:3*e]),
                .request_level         (request_level[3*e+2:3*e]),
                .leaf                  (leaf[27*e+26:27*e]),
                .increment             (increment[e]),
                .waiting               (waiting[e]),
                .clearing              (clearing[e]),
                .match                 (match[e]),
                .block                 (block[e])
            );
        end
    endgenerate

    // LEAF ORDER
    // A check rejected for a leaf records which entries share that leaf, from the compare that the
    // result makes anyway. A replay then waits behind the older ones of these when either of the two
    // is an INC. Every entry older than the rejected one was allocated before its result, so the
    // record is complete whenever the entry next replays.
    wire [PENDING_ENTRIES-1:0] reject_select;
    wire                       result_increment;

    assign reject_select = result_select & {PENDING_ENTRIES{result_reject_leaf}};
    assign result_increment = result_op[0];
    assign related = match & (increment | {PENDING_ENTRIES{result_increment}});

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
    assign taken = op_ready & (offer_op | err_valid);
    assign taken_leave = taken & offer_leaves & ~offer_error;
    assign taken_error = taken & offer_error;
    assign result_retire_select = result_select & {PENDING_ENTRIES{result_retire}};
    assign result_retire_flagged = result_retire & |(flagged & result_select);
    assign retire_go = retire_valid & ~result_reject_leaf & ~result_retire_flagged;
    assign retire_select = retire_entry_select & {PENDING_ENTRIES{retire_go}};
    assign compare_leaf = retire_go ? retire_leaf : result_node[26:0];
    assign result_alone = ~|(match & ~clearing & ~result_retire_select);
    assign retire_alone = ~|(match & ~clearing & ~retire_select & ~result_retire_select);

    always @(posedge clk) begin
        if (rst) begin
            retire_valid <= 1'b0;
        end else if (taken_error) begin
            retire_valid <= 1'b1;
        end else if (retire_go) begin
            retire_valid <= 1'b0;
        end
    end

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
    reg  [2:0]  pick_kind;
    reg  [2:0]  pick_level;
    reg  [26:0] pick_leaf;
    reg         pick_increment;
    reg  [4:0]  pick_entry;
    wire        pick_any;
    wire        pick_upgrade;
    wire        pick_op;
    wire        engine_load;
    wire        offer_free;
    wire        offer_load;

    always @(*) begin
        pick_kind = 3'd0;
        pick_level = 3'd0;
        pick_leaf = 27'd0;
        pick_increment = 1'b0;
        pick_entry = 5'd0;
        for (k = 0; k < PENDING_ENTRIES; k = k + 1) begin
            pick_kind = pick_kind | (request_kind[3*k+:3] & {3{grant[k]}});
            pick_level = pick_level | (request_level[3*k+:3] & {3{grant[k]}});
            pick_leaf = pick_leaf | (leaf[27*k+:27] & {27{grant[k]}});
            pick_increment = pick_increment | (increment[k] & grant[k]);
            pick_entry = pick_entry | (k[4:0] & {5{grant[k]}});
        end
    end

    assign offer_free = ~(offer_op | offer_error) | taken;
    assign engine_load = offer_free & engine_request;
    assign pick_enable = offer_free & ~engine_request;
    assign pick_any = |request;
    assign pick_upgrade = pick_enable & pick_any & pick_kind[2];
    assign pick_op = pick_enable & pick_any & ~pick_kind[2];
    assign offer_load = engine_load | pick_op;

    // Only a walk step names a node above the leaf.
    wire [2:0]  subject_level;
    reg  [26:0] subject_index;

    assign subject_level = (pick_kind == DO_WALK) ? pick_level : 3'd0;

    always @(*) begin
        case (subject_level)
            3'd0: subject_index = pick_leaf;
            3'd1: subject_index = {3'd0, pick_leaf[26:3]};
            3'd2: subject_index = {6'd0, pick_leaf[26:6]};
            3'd3: subject_index = {9'd0, pick_leaf[26:9]};
            3'd4: subject_index = {12'd0, pick_leaf[26:12]};
            3'd5: subject_index = {15'd0, pick_leaf[26:15]};
            3'd6: subject_index = {18'd0, pick_leaf[26:18]};
            default: subject_index = {21'd0, pick_leaf[26:21]};
        endcase
    end

    reg [2:0] entry_code;

    always @(*) begin
        case (pick_kind)
            DO_REPLAY: entry_code = {2'b00, pick_increment};
            DO_WALK: entry_code = OP_PROBE;
            DO_HCLR: entry_code = OP_HCLR;
            default: entry_code = OP_NOP;
        endcase
    end

    // OFFER REGISTER
    wire offer_clk;

    always @(posedge clk) begin
        if (rst) begin
            offer_op <= 1'b0;
            offer_error <= 1'b0;
        end else if (engine_load) begin
            offer_op <= 1'b1;
            offer_error <= 1'b0;
        end else if (pick_op) begin
            offer_op <= (pick_kind != DO_ERROR);
            offer_error <= (pick_kind == DO_ERROR);
        end else if (taken) begin
            offer_op <= 1'b0;
            offer_error <= 1'b0;
        end
    end

    // The control fields are reset too, so that no op port is unknown after reset.
    itree_clock_gate u_offer_gate (
        .clk       (clk),
        .enable    (offer_load | rst),
        .scan_en   (scan_en),
        .gated_clk (offer_clk)
    );

    always @(posedge offer_clk) begin
        if (rst) begin
            offer_code <= OP_NOP;
            offer_replay <= 1'b0;
            offer_parent <= 1'b0;
            offer_walk <= 1'b0;
            offer_minus <= 1'b0;
            offer_upgrade <= 1'b0;
            offer_leaves <= 1'b0;
        end else if (engine_request) begin
            offer_code <= engine_code;
            offer_replay <= 1'b0;
            offer_subject <= engine_subject;
            offer_parent <= engine_parent;
            offer_walk <= engine_walk;
            offer_minus <= engine_walk & engine_minus;
            offer_upgrade <= 1'b1;
            offer_entry <= engine_owner;
            offer_leaves <= 1'b0;
        end else begin
            offer_code <= entry_code;
            offer_replay <= (pick_kind == DO_REPLAY);
            offer_subject <= {subject_level, subject_index};
            offer_parent <= (pick_kind == DO_WALK);
            offer_walk <= (pick_kind == DO_WALK);
            offer_minus <= 1'b0;
            offer_upgrade <= 1'b0;
            offer_entry <= pick_entry;
            offer_leaves <= (pick_kind == DO_ERROR) | (pick_kind == DO_HCLR);
        end
    end

    // PAYLOAD
    wire [45:0] payload;

    itree_rf_32x46 u_payload (
        .clk           (clk),
        .read_enable   (offer_load),
        .read_address  (engine_load ? engine_owner : pick_entry),
        .read_data     (payload),
        .write_enable  (write_valid),
        .write_address (write_entry),
        .write_data    (write_payload)
    );

    // OP PORT
    // The root counters are addressed as level 7 with index bit 26 set, which no tree node uses.
    wire [2:0]  offer_level;
    wire [29:0] offer_parent_node;

    assign offer_level = offer_subject[29:27];
    assign offer_parent_node = (offer_level == 3'd7) ? {3'd7, 1'b1, 20'd0, offer_subject[5:0]} : {offer_level + 3'd1, 3'd0, offer_subject[26:3]};

    assign op_valid = offer_op;
    assign err_valid = offer_error & ~retire_valid;
    assign op_code = offer_code;
    assign op_replay = offer_replay;
    assign op_node = offer_parent ? offer_parent_node : offer_subject;
    assign op_slot = offer_replay ? payload[2:0] : offer_subject[2:0];
    assign op_tag = {payload[43:30], offer_upgrade, offer_entry};
    assign op_value = engine_counter;
    assign op_walk = offer_walk;
    assign op_walk_node = offer_subject;
    assign op_fetch_minus = offer_minus;
    assign op_payload = payload;
    assign err_id = payload[43:30];

    // UPGRADE ENGINE
    wire owner_waiting;
    wire counter_capture;

    assign owner_waiting = |(waiting & owner_select);
    assign counter_capture = res_valid & res_tag[5] & (res_op == OP_PINC) & (res_kind == KIND_DONE);

    itree_sched_upgrade u_upgrade (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .start           (pick_upgrade),
        .start_leaf      (pick_leaf),
        .start_entry     (pick_entry),
        .load            (engine_load),
        .result          (engine_result),
        .result_kind     (result_kind),
        .result_resv     (result_resv),
        .counter_capture (counter_capture),
        .result_counter  (res_counter),
        .result_dirty    (result_dirty),
        .result_error    (result_error),
        .wake_valid      (wake_in_valid),
        .wake_kind       (wake_in_kind),
        .wake_node       (wake_in_node),
        .buffer_free     (buffer_free),
        .owner_waiting   (owner_waiting),
        .idle            (engine_idle),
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
    always @(posedge clk) begin
        if (rst) begin
            chk_block <= 1'b0;
        end else begin
            chk_block <= (chk_node[29:27] == 3'd0) & |block;
        end
    end

endmodule
