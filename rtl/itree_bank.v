// One cache bank of the counter tree: tags, counters and their write queue.
module itree_bank (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,

    // REQUEST (north)
    input  wire         req_valid,
    input  wire [2:0]   req_op,
    input  wire         req_replay,
    input  wire [29:0]  req_node,
    input  wire [2:0]   req_slot,
    input  wire [19:0]  req_tag,
    input  wire [55:0]  req_value,
    input  wire         req_fill_dirty,
    input  wire         req_fill_failed,   // the line failed its MAC check
    input  wire         req_merge,         // INC right behind an INC of its node, no credit spent
    input  wire [511:0] fill_data,
    input  wire         inj_arm,
    input  wire [2:0]   inj_word,
    input  wire         inj_double,

    // RESULT (north)
    output reg          rsp_valid,
    output reg  [2:0]   rsp_kind,
    output reg  [1:0]   rsp_reason,
    output reg  [2:0]   rsp_op,
    output reg  [29:0]  rsp_node,
    output reg  [19:0]  rsp_tag,
    output reg  [55:0]  rsp_counter,
    output reg          rsp_dirty,
    output reg          rsp_saturated,
    output reg          rsp_error,
    output reg          wq_credit,
    output reg          fill_dropped,

    // WRITE-BACK (south)
    output reg          wb_valid,
    output reg  [29:0]  wb_node,
    output reg  [511:0] wb_data,
    output reg          wb_poison
);

    localparam OP_READ  = 3'd0;
    localparam OP_INC   = 3'd1;
    localparam OP_PROBE = 3'd2;
    localparam OP_PINC  = 3'd3;
    localparam OP_DIRTY = 3'd4;
    localparam OP_FILL  = 3'd5;
    localparam OP_HCLR  = 3'd6;
    localparam OP_NOP   = 3'd7;

    localparam KIND_GRANT      = 3'd0;
    localparam KIND_REJECT     = 3'd1;
    localparam KIND_PROBE_HIT  = 3'd2;
    localparam KIND_PROBE_MISS = 3'd3;
    localparam KIND_DONE       = 3'd4;
    localparam KIND_MISS_OP    = 3'd5;

    localparam REASON_MISS   = 2'd0;
    localparam REASON_HELD   = 2'd1;
    localparam REASON_CLEAN  = 2'd2;
    localparam REASON_UPWAIT = 2'd3;

    // Scan chains are stitched in layout.
    assign scan_out = 2'b00;

    genvar i;
    genvar w;

    // B0 REQUEST REGISTER, TAG READ AND EARLY CREDIT

    reg          b0_valid;
    reg  [2:0]   b0_op;
    reg          b0_replay;
    reg  [29:0]  b0_node;
    reg  [2:0]   b0_slot;
    reg  [19:0]  b0_tag;
    reg          b0_fill_dirty;
    reg          b0_fill_failed;
    reg          b0_merge;
    reg  [511:0] b0_payload;        // fill line, or the DIRTY value in [55:0]
    wire [5:0]   b0_set;
    wire         b0_writer;
    wire         b0_match;
    wire         release_b0;
    wire         take_spare;
    wire         b0_holds_credit;

    reg          inject_armed;
    reg  [2:0]   inject_word;
    reg          inject_double;
    wire         inject_used;

    reg          spare_free;
    reg  [2:0]   early_pending;
    reg  [2:0]   drained_pending;
    reg          drained_sent;
    wire [3:0]   early_total;
    wire [3:0]   drained_total;
    wire         send_early;
    wire         send_drained;

    wire [111:0] tag_read;
    wire [3:0]   tag_write;
    wire [23:0]  tag_write_set;
    wire [111:0] tag_write_word;
    wire         wq_lookup_match;
    wire [4:0]   wq_lookup_entry;
    wire [8:0]   wq_covered;
    wire [2:0]   wq_returns;
    wire         spare_return;

    always @(posedge clk) begin
        if (rst)
            b0_valid <= 1'b0;
        else
            b0_valid <= req_valid && (req_op != OP_NOP);
    end

    always @(posedge clk) begin
        b0_op <= req_op;
        b0_replay <= req_replay;
        b0_node <= req_node;
        b0_slot <= req_slot;
        b0_tag <= req_tag;
        b0_fill_dirty <= req_fill_dirty;
        b0_fill_failed <= req_fill_failed;
        b0_merge <= req_merge;
    end

    // The B0 payload loads every cycle. A gate enabled from the request pins would sample
    // them at its own clock pin, which sits far ahead of the register clock that the input
    // budget counts from. The gates start at B1, where the enable comes from B0 registers.
    always @(posedge clk) begin
        b0_payload[511:56] <= fill_data[511:56];
        b0_payload[55:0] <= (req_op == OP_DIRTY) ? req_value : fill_data[55:0];
    end

    // Levels are taken in pairs, and each pair moves its nodes to another bank and set,
    // so that the eight nodes of one path never crowd into a single set.
    function [5:0] set_of;
        input [29:0] node;
        begin
            set_of = node[7:2] ^ {3{node[29:28]}};
        end
    endfunction

    assign b0_set = set_of(b0_node);

    // ECC injection
    always @(posedge clk) begin
        if (rst)
            inject_armed <= 1'b0;
        else if (inj_arm)
            inject_armed <= 1'b1;
        else if (inject_used)
            inject_armed <= 1'b0;
    end

    always @(posedge clk) begin
        if (inj_arm) begin
            inject_word <= inj_word;
            inject_double <= inj_double;
        end
    end

    // Tag SRAMs, one per way
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_tag
            itree_sram_64x28 u_tag (
                .clk        (clk),
                .enable     (b0_valid || tag_write[w]),
                .write      (tag_write[w]),
                .address    (tag_write[w] ? tag_write_set[6 * w +: 6] : b0_set),
                .write_data (tag_write_word[28 * w +: 28]),
                .read_data  (tag_read[28 * w +: 28])
            );
        end
    endgenerate

    // Early credit return
    // An increment, PINC or DIRTY returns its credit here when its line already has an
    // entry (or gets one in B1 this cycle), or when it takes the spare entry. A FILL in B1
    // on the same set may replace that line, so the entry match does not count then.
    wire         b1_fill_same_set;
    wire         claim;
    reg          b1_valid;
    reg  [2:0]   b1_op;
    reg  [29:0]  b1_node;

    assign b0_writer = b0_valid && !b0_merge && ((b0_op == OP_INC) || (b0_op == OP_PINC) || (b0_op == OP_DIRTY));
    assign b1_fill_same_set = b1_valid && (b1_op == OP_FILL) && (set_of(b1_node) == b0_set);
    assign b0_match = (wq_lookup_match && !b1_fill_same_set) || (claim && (b1_node == b0_node));
    assign release_b0 = b0_writer && (b0_match || spare_free);
    assign take_spare = b0_writer && !b0_match && spare_free;
    assign b0_holds_credit = b0_valid && ((b0_op == OP_FILL) || b0_writer) && !release_b0;

    // B1 TAG COMPARE, LINE STATE AND DATA READ

    reg          b1_replay;
    reg  [2:0]   b1_slot;
    reg  [19:0]  b1_tag;
    reg          b1_fill_dirty;
    reg          b1_fill_failed;
    reg          b1_holds_credit;
    reg          b1_spare;
    reg  [4:0]   b1_cover_entry;
    reg  [511:0] b1_payload;
    wire         b1_payload_clk;
    wire [5:0]   b1_set;
    wire [21:0]  b1_line_tag;

    wire [3:0]   line_valid;
    wire [3:0]   line_dirty;
    wire [3:0]   line_hold;
    wire [3:0]   line_upwait;
    wire [2:0]   lru;
    wire [3:0]   override;
    wire [87:0]  override_tag;
    wire [87:0]  way_tag;
    wire [3:0]   usable;
    wire [3:0]   hit_way;
    wire         hit;
    wire         hit_dirty;
    wire         hit_held;
    wire         hit_upwait;
    wire [3:0]   held_ways;
    wire [3:0]   testing_ways;
    wire         late_hold;
    wire         late_upwait;
    wire         testing_line;
    wire [3:0]   invalid;
    wire [3:0]   first_invalid;
    wire [3:0]   lru_way;
    wire [3:0]   victim;
    wire         victim_dirty;
    wire [21:0]  victim_tag;
    wire [3:0]   target;
    wire [1:0]   target_way;

    wire         is_read;
    wire         is_inc;
    wire         is_probe;
    wire         is_pinc;
    wire         is_dirty;
    wire         is_fill;
    wire         is_hclr;
    wire         passes;
    wire         grant_read;
    wire         grant_inc;
    wire         clean_inc;
    wire         go_pinc;
    wire         go_dirty;
    wire         install;
    wire         reject;
    wire [2:0]   b1_kind;
    wire [1:0]   b1_reason;
    wire         slot_op;
    wire         line_op;
    wire [8:0]   need;
    wire [8:0]   sram_need;

    wire [4:0]   claim_entry;
    wire         claim_shared;
    wire         allocate;
    wire         release_b1;
    wire         spare_back;
    wire [575:0] data_read;
    wire [8:0]   drain;
    wire [71:0]  drain_address;
    wire [575:0] drain_word;

    reg          b2_mark_hold;
    reg          b2_mark_upwait;
    reg  [29:0]  b2_node;
    reg  [1:0]   b2_way;
    reg          b3_mark_hold;
    reg          b3_mark_upwait;
    reg  [29:0]  b3_node;
    reg  [1:0]   b3_way;
    wire [5:0]   b2_set;
    wire [5:0]   b3_set;

    always @(posedge clk) begin
        if (rst) begin
            b1_valid <= 1'b0;
            b1_holds_credit <= 1'b0;
            b1_spare <= 1'b0;
        end else begin
            b1_valid <= b0_valid;
            b1_holds_credit <= b0_holds_credit;
            b1_spare <= take_spare;
        end
    end

    // A word that the queue already holds for the line in B1 is taken from the queue
    // in B2, and its SRAM stays free for drains.
    always @(posedge clk) begin
        if (rst)
            b1_cover_entry <= 5'd0;
        else
            b1_cover_entry <= b0_valid ? wq_lookup_entry : 5'd0;
    end

    always @(posedge clk) begin
        b1_op <= b0_op;
        b1_replay <= b0_replay;
        b1_node <= b0_node;
        b1_slot <= b0_slot;
        b1_tag <= b0_tag;
        b1_fill_dirty <= b0_fill_dirty;
        b1_fill_failed <= b0_fill_failed;
    end

    itree_clock_gate u_b1_payload_gate (
        .clk       (clk),
        .enable    (b0_valid && ((b0_op == OP_FILL) || (b0_op == OP_DIRTY))),
        .scan_en   (scan_en),
        .gated_clk (b1_payload_clk)
    );

    always @(posedge b1_payload_clk) begin
        b1_payload <= b0_payload;
    end

    assign b1_set = set_of(b1_node);
    assign b1_line_tag = b1_node[29:8];

    // Tag compare
    // A way whose tag word fails parity or lacks its valid bit is treated as empty, and a
    // tag still waiting in the write queue replaces the SRAM word.
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_compare
            wire [27:0] word;
            wire        word_ok;
            assign word = tag_read[28 * w +: 28];
            assign word_ok = word[27]
                          && (^(word[27:4] & 24'h888888) == word[3])
                          && (^(word[27:4] & 24'h444444) == word[2])
                          && (^(word[27:4] & 24'h222222) == word[1])
                          && (^(word[27:4] & 24'h111111) == word[0]);
            assign way_tag[22 * w +: 22] = override[w] ? override_tag[22 * w +: 22] : word[25:4];
            assign usable[w] = line_valid[w] && (override[w] || word_ok);
            assign hit_way[w] = usable[w] && (way_tag[22 * w +: 22] == b1_line_tag);
        end
    endgenerate

    // Clean INCs under test
    // An INC on a clean line has its word tested in B3 before it is rejected CLEAN, and B3 then
    // sets the line's hold and upgrade-wait flags, so that an INC refused for its word leaves them
    // as a grant does. A check that meets such an INC in B2 or B3 on its line is rejected HELD.
    assign b2_set = set_of(b2_node);
    assign b3_set = set_of(b3_node);
    assign testing_ways = ((b2_mark_hold && (b2_set == b1_set)) ? (4'b0001 << b2_way) : 4'd0)
                      | ((b3_mark_hold && (b3_set == b1_set)) ? (4'b0001 << b3_way) : 4'd0);
    assign held_ways = (b1_replay ? 4'd0 : line_hold) | testing_ways;

    assign hit = |hit_way;
    assign hit_dirty = |(hit_way & line_dirty);
    assign hit_held = |(hit_way & held_ways);
    assign hit_upwait = |(hit_way & line_upwait);

    // Victim selection
    assign invalid = ~usable;
    assign first_invalid = invalid & ~(invalid - 4'd1);
    assign lru_way = lru[0] ? (lru[2] ? 4'b1000 : 4'b0100) : (lru[1] ? 4'b0010 : 4'b0001);
    assign victim = (|invalid) ? first_invalid : lru_way;
    assign victim_dirty = |(victim & usable & line_dirty);
    assign victim_tag = (victim[0] ? way_tag[0 +: 22] : 22'd0)
                      | (victim[1] ? way_tag[22 +: 22] : 22'd0)
                      | (victim[2] ? way_tag[44 +: 22] : 22'd0)
                      | (victim[3] ? way_tag[66 +: 22] : 22'd0);

    // Op decisions
    assign is_read = b1_valid && (b1_op == OP_READ);
    assign is_inc = b1_valid && (b1_op == OP_INC);
    assign is_probe = b1_valid && (b1_op == OP_PROBE);
    assign is_pinc = b1_valid && (b1_op == OP_PINC);
    assign is_dirty = b1_valid && (b1_op == OP_DIRTY);
    assign is_fill = b1_valid && (b1_op == OP_FILL);
    assign is_hclr = b1_valid && (b1_op == OP_HCLR);

    assign passes = !hit_upwait && !hit_held;
    assign grant_read = is_read && hit && passes;
    assign grant_inc = is_inc && hit && passes && hit_dirty;
    assign clean_inc = is_inc && hit && passes && !hit_dirty;
    assign go_pinc = is_pinc && hit && hit_dirty;
    assign go_dirty = is_dirty && hit;
    // A failed FILL of an absent node installs nothing and takes no victim. Where the
    // node is present, it is dropped like any other FILL and the cached copy stands.
    assign install = is_fill && !hit && !b1_fill_failed;
    assign claim = grant_inc || go_pinc || go_dirty || install;
    assign reject = (is_read || is_inc) && !grant_read && !grant_inc;

    assign b1_reason = !hit ? REASON_MISS
                     : hit_upwait ? REASON_UPWAIT
                     : hit_held ? REASON_HELD
                     : REASON_CLEAN;

    assign b1_kind = reject ? KIND_REJECT
                   : (is_read || is_inc) ? KIND_GRANT
                   : is_probe ? (hit ? KIND_PROBE_HIT : KIND_PROBE_MISS)
                   : (is_pinc && !go_pinc) ? KIND_MISS_OP
                   : (is_dirty && !go_dirty) ? KIND_MISS_OP
                   : KIND_DONE;

    assign target = install ? victim : hit_way;
    assign target_way = {target[3] || target[2], target[3] || target[1]};

    // A B1 op that evicts the line of a clean INC in B2, marks it dirty or clears its flags acts
    // after that INC, so the flags that the INC sets from B3 give way to it.
    assign testing_line = (b1_set == b2_set) && (target_way == b2_way);

    // Line flags and pseudo-LRU, updated at the end of B1
    itree_bank_lines u_lines (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .set           (b1_set),
        .valid         (line_valid),
        .dirty         (line_dirty),
        .hold          (line_hold),
        .upwait        (line_upwait),
        .lru           (lru),
        .way           (target),
        .install       (install),
        .install_dirty (b1_fill_dirty),
        .mark_dirty    (go_dirty),
        .set_hold      (((reject && !clean_inc) || is_fill) && hit),
        .clear_flags   (is_hclr && hit),
        .touch         ((b1_valid && hit && (b1_op != OP_HCLR)) || install),
        .late_set      (b3_set),
        .late_way      (4'b0001 << b3_way),
        .late_hold     (late_hold),
        .late_upwait   (late_upwait)
    );

    // Data and check SRAM use
    assign slot_op = is_read || is_inc || is_probe || is_pinc;
    assign line_op = is_dirty || is_fill;
    assign need[7:0] = line_op ? 8'hff : (slot_op ? (8'd1 << b1_slot) : 8'd0);
    assign need[8] = slot_op || line_op;
    assign sram_need = (slot_op || is_dirty) ? (need & ~wq_covered) : need;

    // Word i of every line in SRAM i, the check bytes in SRAM 8
    generate
        for (i = 0; i < 9; i = i + 1) begin : g_data
            itree_sram_256x64 u_data (
                .clk        (clk),
                .enable     (sram_need[i] || drain[i]),
                .write      (drain[i]),
                .address    (drain[i] ? drain_address[8 * i +: 8] : {b1_set, target_way}),
                .write_data (drain_word[64 * i +: 64]),
                .read_data  (data_read[64 * i +: 64])
            );
        end
    endgenerate

    // Credit at B1
    assign allocate = claim && !claim_shared;
    assign release_b1 = b1_holds_credit && !allocate;
    assign spare_back = b1_spare && !allocate;

    // B2 DATA SOURCE, CORRECTION AND BYPASS

    reg          b2_valid;
    reg  [2:0]   b2_op;
    reg  [2:0]   b2_slot;
    reg  [19:0]  b2_tag;
    reg  [2:0]   b2_kind;
    reg  [1:0]   b2_reason;
    reg          b2_dirty;
    reg          b2_use_slot;
    reg          b2_use_line;
    reg          b2_increment;
    reg          b2_write;
    reg  [4:0]   b2_entry;
    reg          b2_install;
    reg          b2_dropped;
    reg          b2_refused;
    reg          b2_writeback;
    reg  [21:0]  b2_victim_tag;
    reg  [8:0]   b2_need;
    reg  [511:0] b2_payload;
    wire         b2_payload_clk;
    wire [8:0]   source_valid;
    wire [575:0] source_word;
    wire [63:0]  raw_check;
    wire         bypass_line;
    wire [511:0] next_word;
    wire [63:0]  next_check;
    wire [7:0]   next_error;
    wire         b3_data_clk;

    always @(posedge clk) begin
        if (rst) begin
            b2_valid <= 1'b0;
            b2_write <= 1'b0;
            b2_mark_hold <= 1'b0;
            b2_mark_upwait <= 1'b0;
        end else begin
            b2_valid <= b1_valid;
            b2_write <= claim;
            b2_mark_hold <= clean_inc;
            b2_mark_upwait <= clean_inc && b1_replay;
        end
    end

    always @(posedge clk) begin
        b2_op <= b1_op;
        b2_node <= b1_node;
        b2_slot <= b1_slot;
        b2_tag <= b1_tag;
        b2_kind <= b1_kind;
        b2_reason <= b1_reason;
        b2_dirty <= hit_dirty;
        b2_use_slot <= grant_read || grant_inc || clean_inc || (is_probe && hit) || go_pinc;
        b2_use_line <= go_dirty;
        b2_increment <= grant_inc || go_pinc;
        b2_entry <= claim_entry;
        b2_way <= target_way;
        b2_install <= install;
        b2_dropped <= is_fill && hit;
        b2_refused <= is_fill && !hit && b1_fill_failed;
        b2_writeback <= install && victim_dirty;
        b2_victim_tag <= victim_tag;
        b2_need <= need;
    end

    itree_clock_gate u_b2_payload_gate (
        .clk       (clk),
        .enable    (is_fill || is_dirty),
        .scan_en   (scan_en),
        .gated_clk (b2_payload_clk)
    );

    always @(posedge b2_payload_clk) begin
        b2_payload <= b1_payload;
    end

    // The newest copy of a word comes from B3, then the write queue, then the SRAM.
    wire         b3_valid_write;
    wire [8:0]   write_mask;
    wire [511:0] clean_word;
    wire [63:0]  check_word;
    wire [7:0]   inject_error;

    assign raw_check = source_valid[8] ? source_word[512 +: 64] : data_read[512 +: 64];
    assign bypass_line = b3_valid_write && (set_of(b3_node) == b2_set) && (b3_way == b2_way);

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_correct
            wire [63:0] raw;
            wire [63:0] corrected;
            wire [7:0]  corrected_check;
            wire        uncorrectable;
            wire        take;

            assign raw = source_valid[i] ? source_word[64 * i +: 64] : data_read[64 * i +: 64];

            itree_bank_secded_decode u_decode (
                .data            (raw),
                .check           (raw_check[8 * i +: 8]),
                .corrected_data  (corrected),
                .corrected_check (corrected_check),
                .uncorrectable   (uncorrectable)
            );

            // A word not read for this op keeps its stored check byte.
            assign take = bypass_line && write_mask[i];
            assign next_word[64 * i +: 64] = take ? clean_word[64 * i +: 64] : corrected;
            assign next_check[8 * i +: 8] = take ? check_word[8 * i +: 8]
                                          : (b2_need[i] ? corrected_check : raw_check[8 * i +: 8]);
            assign next_error[i] = take ? inject_error[i] : uncorrectable;
        end
    endgenerate

    // B3 INCREMENT, CHECK BYTES, QUEUE WRITE AND RESULT

    reg          b3_valid;
    reg  [2:0]   b3_op;
    reg  [2:0]   b3_slot;
    reg  [19:0]  b3_tag;
    reg  [2:0]   b3_kind;
    reg  [1:0]   b3_reason;
    reg          b3_dirty;
    reg          b3_use_slot;
    reg          b3_use_line;
    reg          b3_increment;
    reg          b3_write;
    reg  [4:0]   b3_entry;
    reg          b3_install;
    reg          b3_dropped;
    reg          b3_refused;
    reg          b3_writeback;
    reg  [21:0]  b3_victim_tag;
    reg  [511:0] b3_payload;
    wire         b3_payload_clk;
    reg  [511:0] b3_word;
    reg  [63:0]  b3_check;
    reg  [7:0]   b3_error;

    wire         b3_is_fill;
    wire         b3_is_dirty;
    wire [63:0]  slot_word;
    wire         slot_error;
    wire [55:0]  counter;
    wire         saturated;
    wire         clean_test;
    wire         refused;
    wire [55:0]  new_counter;
    wire [63:0]  increment_word;
    wire [7:0]   increment_check;
    wire [7:0]   slot_select;
    wire [575:0] stored_word;
    wire         result_clk;
    wire         writeback_clk;

    always @(posedge clk) begin
        if (rst) begin
            b3_valid <= 1'b0;
            b3_write <= 1'b0;
            b3_mark_hold <= 1'b0;
            b3_mark_upwait <= 1'b0;
        end else begin
            b3_valid <= b2_valid;
            b3_write <= b2_write;
            b3_mark_hold <= b2_mark_hold && !(testing_line && (install || (is_hclr && hit)));
            b3_mark_upwait <= b2_mark_upwait && !(testing_line && (install || go_dirty || (is_hclr && hit)));
        end
    end

    always @(posedge clk) begin
        b3_op <= b2_op;
        b3_node <= b2_node;
        b3_slot <= b2_slot;
        b3_tag <= b2_tag;
        b3_kind <= b2_kind;
        b3_reason <= b2_reason;
        b3_dirty <= b2_dirty;
        b3_use_slot <= b2_use_slot;
        b3_use_line <= b2_use_line;
        b3_increment <= b2_increment;
        b3_entry <= b2_entry;
        b3_way <= b2_way;
        b3_install <= b2_install;
        b3_dropped <= b2_dropped;
        b3_refused <= b2_refused;
        b3_writeback <= b2_writeback;
        b3_victim_tag <= b2_victim_tag;
    end

    itree_clock_gate u_b3_payload_gate (
        .clk       (clk),
        .enable    (b2_valid && ((b2_op == OP_FILL) || (b2_op == OP_DIRTY))),
        .scan_en   (scan_en),
        .gated_clk (b3_payload_clk)
    );

    always @(posedge b3_payload_clk) begin
        b3_payload <= b2_payload;
    end

    itree_clock_gate u_b3_data_gate (
        .clk       (clk),
        .enable    (b2_valid && b2_need[8]),
        .scan_en   (scan_en),
        .gated_clk (b3_data_clk)
    );

    always @(posedge b3_data_clk) begin
        b3_word <= next_word;
        b3_check <= next_check;
        b3_error <= next_error;
    end

    assign b3_is_fill = b3_op == OP_FILL;
    assign b3_is_dirty = b3_op == OP_DIRTY;
    assign slot_select = 8'd1 << b3_slot;

    // Increment with saturation
    assign slot_word = b3_word[64 * b3_slot +: 64];
    assign slot_error = b3_error[b3_slot];
    assign counter = slot_word[55:0];
    assign saturated = &counter;
    assign new_counter = saturated ? counter : counter + 56'd1;
    assign increment_word = {slot_word[63:56], new_counter};

    // A clean INC is the only rejected op that used its slot. It is granted here when its word is
    // uncorrectable or its counter saturated, and otherwise it sets its line's flags now.
    assign clean_test = b3_use_slot && (b3_kind == KIND_REJECT);
    assign refused = clean_test && (slot_error || saturated);
    assign late_hold = b3_valid && b3_mark_hold && !refused;
    assign late_upwait = b3_valid && b3_mark_upwait && !refused;

    itree_bank_secded_encode u_increment_encode (
        .data  (increment_word),
        .check (increment_check)
    );

    // New words and check bytes
    // DIRTY rewrites the MAC byte of every word and patches its check byte with the change.
    // A word with an uncorrectable error is left as stored, so that the error stays visible.
    assign inject_used = b3_valid && b3_install && inject_armed;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_write
            wire [63:0] fill_word;
            wire [7:0]  fill_check;
            wire [7:0]  value_byte;
            wire [63:0] dirty_word;
            wire [7:0]  delta_check;
            wire [7:0]  dirty_check;
            wire        inject;

            assign fill_word = b3_payload[64 * i +: 64];
            if (i < 7) begin : g_value
                assign value_byte = b3_payload[8 * i +: 8];
            end else begin : g_top
                assign value_byte = 8'h00;
            end
            assign dirty_word = {value_byte, b3_word[64 * i +: 56]};

            itree_bank_secded_encode u_fill_encode (
                .data  (fill_word),
                .check (fill_check)
            );

            itree_bank_secded_encode u_delta_encode (
                .data  ({b3_word[64 * i + 56 +: 8] ^ value_byte, 56'd0}),
                .check (delta_check)
            );

            assign dirty_check = b3_check[8 * i +: 8] ^ delta_check;

            assign clean_word[64 * i +: 64] = b3_is_fill ? fill_word
                                            : b3_is_dirty ? dirty_word
                                            : increment_word;
            assign check_word[8 * i +: 8] = b3_is_fill ? fill_check
                                          : (b3_is_dirty && !b3_error[i]) ? dirty_check
                                          : (!b3_is_dirty && slot_select[i]) ? increment_check
                                          : b3_check[8 * i +: 8];

            // Injection flips bit 0, and bit 1 too for a double error, after encoding.
            assign inject = inject_used && (inject_word == i);
            assign inject_error[i] = inject && inject_double;
            assign stored_word[64 * i +: 64] = clean_word[64 * i +: 64] ^ {62'd0, inject && inject_double, inject};
        end
    endgenerate

    assign stored_word[512 +: 64] = check_word;
    assign b3_valid_write = b3_valid && b3_write;
    assign write_mask = !b3_valid_write ? 9'd0
                      : b3_is_fill ? 9'h1ff
                      : b3_is_dirty ? {1'b1, ~b3_error}
                      : slot_error ? 9'd0
                      : {1'b1, slot_select};

    // Write queue
    itree_bank_write_queue u_queue (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .lookup_valid     (b0_valid),
        .lookup_set       (b0_set),
        .lookup_tag       (b0_node[29:8]),
        .lookup_match     (wq_lookup_match),
        .lookup_entry     (wq_lookup_entry),
        .tag_write        (tag_write),
        .tag_write_set    (tag_write_set),
        .tag_write_word   (tag_write_word),
        .busy_fill        (is_fill),
        .busy_set         (b1_set),
        .override         (override),
        .override_tag     (override_tag),
        .claim            (claim),
        .claim_way        (target_way),
        .claim_tag        (b1_line_tag),
        .claim_unbacked   (b1_spare),
        .claim_fill       (install),
        .claim_fill_dirty (b1_fill_dirty),
        .claim_entry      (claim_entry),
        .claim_shared     (claim_shared),
        .sram_busy        (sram_need),
        .cover_entry      (b1_cover_entry),
        .covered          (wq_covered),
        .source_set       (b2_set),
        .source_way       (b2_way),
        .source_valid     (source_valid),
        .source_word      (source_word),
        .pinned           ((b2_write ? b2_entry : 5'd0) | (b3_write ? b3_entry : 5'd0)),
        .write_entry      (b3_valid_write ? b3_entry : 5'd0),
        .write_mask       (write_mask),
        .write_word       (stored_word),
        .drain            (drain),
        .drain_address    (drain_address),
        .drain_word       (drain_word),
        .credit_returns   (wq_returns),
        .spare_return     (spare_return)
    );

    // Credit return, one pulse a cycle
    // A credit whose op took a queue entry of its own (a drained entry or the spare) is
    // never returned right after another such credit. Each of those ops costs a read and a
    // drain of the check SRAM, and returning them back to back lets the router issue them in
    // bursts that leave the drains queued behind the reads. Other credits fill the cycles between.
    assign early_total = {3'd0, release_b0 && !take_spare} + {3'd0, release_b1} + {1'b0, early_pending};
    assign drained_total = {3'd0, take_spare} + {1'b0, wq_returns} + {1'b0, drained_pending};
    assign send_drained = !drained_sent && (drained_total != 4'd0);
    assign send_early = !send_drained && (early_total != 4'd0);

    always @(posedge clk) begin
        if (rst) begin
            wq_credit <= 1'b0;
            early_pending <= 3'd0;
            drained_pending <= 3'd0;
            drained_sent <= 1'b0;
            spare_free <= 1'b1;
        end else begin
            wq_credit <= send_early || send_drained;
            early_pending <= early_total[2:0] - {2'd0, send_early};
            drained_pending <= drained_total[2:0] - {2'd0, send_drained};
            drained_sent <= send_drained;
            spare_free <= (spare_free && !take_spare) || spare_back || spare_return;
        end
    end

    // Result registers
    // Every result field is zero while rsp_valid is low, so that the top merges the banks'
    // results with a plain OR. The registers load once more after the last result to clear.
    itree_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (b3_valid || rsp_valid || rst),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            rsp_valid <= 1'b0;
            fill_dropped <= 1'b0;
            wb_valid <= 1'b0;
        end else begin
            rsp_valid <= b3_valid;
            fill_dropped <= b3_valid && b3_dropped;
            wb_valid <= b3_valid && b3_writeback;
        end
    end

    always @(posedge result_clk) begin
        if (rst || !b3_valid) begin
            rsp_kind <= 3'd0;
            rsp_reason <= 2'd0;
            rsp_op <= 3'd0;
            rsp_dirty <= 1'b0;
            rsp_saturated <= 1'b0;
            rsp_error <= 1'b0;
            rsp_node <= 30'd0;
            rsp_tag <= 20'd0;
            rsp_counter <= 56'd0;
        end else begin
            rsp_kind <= refused ? KIND_GRANT : b3_kind;
            rsp_reason <= b3_reason;
            rsp_op <= b3_op;
            rsp_dirty <= b3_dirty;
            rsp_saturated <= (b3_increment || clean_test) && saturated;
            rsp_error <= (b3_use_slot && slot_error) || (b3_use_line && (|b3_error)) || b3_refused;
            rsp_node <= b3_node;
            rsp_tag <= b3_tag;
            rsp_counter <= b3_increment ? new_counter : counter;
        end
    end

    // Dirty victim write-back
    // The MAC field of a dirty line already holds its parent counter.
    itree_clock_gate u_writeback_gate (
        .clk       (clk),
        .enable    (b3_valid && b3_writeback),
        .scan_en   (scan_en),
        .gated_clk (writeback_clk)
    );

    // The victim shares the FILL's bank and set, so its index bits 7:0 follow from
    // those and from the two levels.
    wire [1:0] victim_pair = b3_victim_tag[21:20];
    wire [1:0] fill_pair   = b3_node[29:28];
    wire [7:0] victim_low  = {set_of(b3_node) ^ {3{victim_pair}}, b3_node[1:0] ^ fill_pair ^ victim_pair};

    always @(posedge writeback_clk) begin
        wb_node <= {b3_victim_tag, victim_low};
        wb_data <= b3_word;
        wb_poison <= |b3_error;
    end

endmodule
