// Fetch unit: fill buffers, dedupe, link reads, MAC verify and FILL requests.
module itree_fetch (
    input  wire         clk,
    input  wire         block_rst,         // registered here as rst
    input  wire         scan_en,

    input  wire         walk_valid,        // router issued a walk step
    input  wire [29:0]  walk_node,         // node to reserve (the walked child)
    input  wire         walk_minus,        // op_fetch_minus
    input  wire [55:0]  walk_value,        // op_value with walk_minus
    output reg          reserve_done,      // three cycles after walk_valid
    output reg  [1:0]   reserve_outcome,   // 0 reserved, 1 already reserved, 2 no buffer, 3 filled a moment ago
    output reg  [1:0]   reserve_buffer,    // with outcome 0

    input  wire         probe_valid,       // result of a walk-step PROBE, from the result copies
    input  wire [2:0]   probe_kind,        // 2 PROBE_HIT, 3 PROBE_MISS
    input  wire [1:0]   probe_resv,        // outcome carried with the PROBE
    input  wire [1:0]   probe_buffer,      // buffer carried with the PROBE
    input  wire         probe_error,       // uncorrectable parent word
    input  wire [55:0]  probe_counter,

    input  wire         upg_valid,
    input  wire [29:0]  upg_node,
    input  wire [55:0]  upg_counter,
    input  wire         upg_incremented,

    output reg          fill_valid,        // FILL request to the router
    output reg  [29:0]  fill_node,
    output reg  [1:0]   fill_bank,
    output reg          fill_dirty,
    output reg          fill_failed,       // the node failed its MAC check
    output reg  [1:0]   fill_buffer,       // the FILL's tag
    output reg  [511:0] fill_data,         // to the banks' fill pins
    input  wire         fill_grant,        // from the router, a cycle after its issue
    input  wire         fill_refuse,
    input  wire         result_valid,      // a FILL's DONE, from the result copies
    input  wire [1:0]   result_buffer,
    input  wire         result_error,      // a failed FILL found no cached copy

    output reg          wake_valid,
    output reg  [29:0]  wake_node,
    output reg  [1:0]   wake_kind,         // 0 FILL issued, 1 made dirty, 2 released, 3 error
    output reg          buf_free,

    output wire         read_valid,        // link read
    input  wire         read_ready,
    output wire [1:0]   read_tag,
    output wire [29:0]  read_node,
    output wire [29:0]  held_query,        // to the write-back unit
    input  wire         held_match,
    input  wire [3:0]   link_load,         // response_load of the link
    input  wire [511:0] link_data,         // md_rsp_data
    input  wire         link_valid,        // response_valid of the link
    input  wire [1:0]   link_tag,
    output wire [3:0]   buffer_release,

    output wire         verify_valid,      // MAC verify frame
    output wire [1:0]   verify_tag,
    input  wire         mac_free,          // a frame starts when one is offered
    output wire [447:0] verify_counters,   // message of the last verify frame's buffer
    output wire [55:0]  verify_parent,
    output wire [29:0]  verify_node,
    input  wire         answer_valid,
    input  wire [2:0]   answer_tag,
    input  wire [63:0]  answer_mac
);

    localparam [3:0] STATE_FREE     = 4'd0;
    localparam [3:0] STATE_RESERVED = 4'd1;   // PROBE of the parent in flight
    localparam [3:0] STATE_CHECK    = 4'd2;   // parent counter known
    localparam [3:0] STATE_READ     = 4'd3;
    localparam [3:0] STATE_LINK     = 4'd4;
    localparam [3:0] STATE_VERIFY   = 4'd5;
    localparam [3:0] STATE_ANSWER   = 4'd6;
    localparam [3:0] STATE_FILL     = 4'd7;
    localparam [3:0] STATE_WAKE     = 4'd8;
    localparam [3:0] STATE_RESULT   = 4'd9;   // failed FILL in flight
    localparam [3:0] STATE_SETTLE   = 4'd10;  // wakes sent, FILL still in flight
    localparam [3:0] STATE_LINGER   = 4'd11;  // node kept for late walk steps

    // A walk step picked just before a fill wake reaches its reservation several
    // cycles later, so the node stays reserved for this long after its FILL is done.
    localparam [3:0] LINGER_CYCLES = 4'd11;

    localparam [1:0] WAKE_FILL     = 2'd0;
    localparam [1:0] WAKE_DIRTY    = 2'd1;
    localparam [1:0] WAKE_RELEASED = 2'd2;
    localparam [1:0] WAKE_ERROR    = 2'd3;

    localparam [2:0] KIND_PROBE_HIT  = 3'd2;
    localparam [2:0] KIND_PROBE_MISS = 3'd3;

    // First set bit of mask at or after position first, wrapping.
    function [1:0] pick_from;
        input [3:0] mask;
        input [1:0] first;
        reg   [3:0] rotated;
        begin
            case (first)
                2'd0:    rotated = mask;
                2'd1:    rotated = {mask[0], mask[3:1]};
                2'd2:    rotated = {mask[1:0], mask[3:2]};
                default: rotated = {mask[2:0], mask[3]};
            endcase
            if (rotated[0])
                pick_from = first;
            else if (rotated[1])
                pick_from = first + 2'd1;
            else if (rotated[2])
                pick_from = first + 2'd2;
            else if (rotated[3])
                pick_from = first + 2'd3;
            else
                pick_from = first;
        end
    endfunction

    // BAND RESET
    // The unit takes block_rst through a register of its own, which placement keeps in
    // the south band, so that no reset net of the top crosses the banks within a cycle.
    reg rst;

    always @(posedge clk) begin
        rst <= block_rst;
    end

    // INPUT REGISTERS
    // Bank results come from registered copies in the channel and are registered again
    // here, since the copies sit at the banks' north edges, far from the buffers.
    reg         walk_valid_q;
    reg  [29:0] walk_node_q;
    reg         walk_minus_q;
    reg  [55:0] walk_value_q;
    reg         probe_valid_q;
    reg  [1:0]  probe_buffer_q;
    reg         probe_hit_q;
    reg         probe_error_q;
    reg  [55:0] probe_counter_q;
    reg         result_valid_q;
    reg  [1:0]  result_buffer_q;
    reg         result_error_q;
    reg         upg_valid_q;
    reg  [29:0] upg_node_q;
    reg         upg_incremented_q;
    reg  [55:0] upg_counter_in;
    reg  [55:0] upg_counter_q;
    reg  [55:0] upg_previous_q;   // upg_counter - 1
    reg         upg_previous_zero;

    wire probe_taken = probe_valid & (probe_resv == 2'd0)
                     & ((probe_kind == KIND_PROBE_HIT) | (probe_kind == KIND_PROBE_MISS));

    always @(posedge clk) begin
        if (rst) begin
            walk_valid_q   <= 1'b0;
            probe_valid_q  <= 1'b0;
            result_valid_q <= 1'b0;
        end else begin
            walk_valid_q   <= walk_valid;
            probe_valid_q  <= probe_taken;
            result_valid_q <= result_valid;
        end
    end

    always @(posedge clk) begin
        walk_node_q     <= walk_node;
        walk_minus_q    <= walk_minus;
        walk_value_q    <= walk_value;
        probe_buffer_q  <= probe_buffer;
        probe_hit_q     <= (probe_kind == KIND_PROBE_HIT);
        probe_error_q   <= probe_error;
        probe_counter_q <= probe_counter;
        result_buffer_q <= result_buffer;
        result_error_q  <= result_error;
    end

    // The engine's outputs come from across the die, so they are registered here
    // before any compare. The engine flags of the buffers follow a cycle later.
    always @(posedge clk) begin
        if (rst)
            upg_valid_q <= 1'b0;
        else
            upg_valid_q <= upg_valid;
    end

    always @(posedge clk) begin
        upg_node_q        <= upg_node;
        upg_incremented_q <= upg_incremented;
        upg_counter_in    <= upg_counter;
        upg_counter_q     <= upg_counter_in;
        upg_previous_q    <= upg_counter_in - 56'd1;
        upg_previous_zero <= (upg_counter_in == 56'd1);
    end

    // BUFFER SUMMARY
    wire [15:0]   state_all;
    wire [119:0]  node_all;
    wire [223:0]  verify_parent_all;   // parent counter the node was signed with
    wire [3:0]    verify_zero;         // that counter is zero
    wire [3:0]    minus_all;
    wire [3:0]    failed_all;
    wire [3:0]    zero_all;
    wire [3:0]    engine_dirty_all;
    wire [3:0]    engine_hold_all;
    wire [7:0]    kind_all;
    wire [2047:0] data_all;

    wire [3:0] in_use;
    wire [3:0] is_reserved;
    wire [3:0] is_check;
    wire [3:0] is_read;
    wire [3:0] is_link;
    wire [3:0] is_verify;
    wire [3:0] is_answer;
    wire [3:0] is_fill;
    wire [3:0] is_wake;
    wire [3:0] is_result;
    wire [3:0] is_settle;
    wire [3:0] is_linger;
    wire [3:0] walk_match;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_summary
            assign in_use[b]      = (state_all[4*b+3:4*b] != STATE_FREE);
            assign is_reserved[b] = (state_all[4*b+3:4*b] == STATE_RESERVED);
            assign is_check[b]    = (state_all[4*b+3:4*b] == STATE_CHECK);
            assign is_read[b]     = (state_all[4*b+3:4*b] == STATE_READ);
            assign is_link[b]     = (state_all[4*b+3:4*b] == STATE_LINK);
            assign is_verify[b]   = (state_all[4*b+3:4*b] == STATE_VERIFY);
            assign is_answer[b]   = (state_all[4*b+3:4*b] == STATE_ANSWER);
            assign is_fill[b]     = (state_all[4*b+3:4*b] == STATE_FILL);
            assign is_wake[b]     = (state_all[4*b+3:4*b] == STATE_WAKE);
            assign is_result[b]   = (state_all[4*b+3:4*b] == STATE_RESULT);
            assign is_settle[b]   = (state_all[4*b+3:4*b] == STATE_SETTLE);
            assign is_linger[b]   = (state_all[4*b+3:4*b] == STATE_LINGER);
            assign walk_match[b]  = (node_all[30*b+29:30*b] == walk_node_q);
        end
    endgenerate

    // RESERVATION
    // A node is reserved once, and a later walk step for it waits for its wake.
    // The node compare has a cycle of its own (stage A), and the reservation is
    // made in stage B. A buffer reserved by the step just ahead is caught by
    // repeat_b, and a buffer freed in between drops out through in_use. A free
    // buffer still holds its last node, so it must not match in either stage.
    reg         walk_valid_b;
    reg  [29:0] walk_node_b;
    reg         walk_minus_b;
    reg  [55:0] walk_value_b;
    reg  [55:0] walk_lower_b;     // each 14-bit group of walk_value minus one
    reg  [2:0]  walk_empty_b;     // each lower group of walk_value is zero
    reg         walk_one_b;       // walk_value is one
    reg  [3:0]  match_b;
    reg         repeat_b;
    reg  [55:0] minus_value;      // new parent counter of the engine's own fetch
    reg  [55:0] minus_previous;   // minus_value - 1
    reg         minus_previous_zero;

    // The decrement borrows through whole groups, so its carry chain is 14 bits long.
    wire [3:0]  walk_borrow = {&walk_empty_b[2:0], &walk_empty_b[1:0], walk_empty_b[0], 1'b1};
    wire [55:0] walk_previous;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_walk_group
            assign walk_previous[14*group +: 14] = walk_borrow[group] ? walk_lower_b[14*group +: 14]
                                                                      : walk_value_b[14*group +: 14];
        end
    endgenerate

    wire       any_match  = |(match_b & in_use) | repeat_b;
    wire [3:0] wakes_sent = is_settle | is_linger;
    wire       match_sent = |(match_b & in_use & wakes_sent) & !repeat_b & !(|(match_b & in_use & ~wakes_sent));
    wire       any_free   = ~&in_use;
    wire [1:0] free_pick  = pick_from(~in_use, 2'd0);
    wire       reserve_ok = walk_valid_b & !any_match & any_free;
    wire       repeat_a   = reserve_ok & (walk_node_b == walk_node_q);

    always @(posedge clk) begin
        if (rst) begin
            walk_valid_b <= 1'b0;
            reserve_done <= 1'b0;
        end else begin
            walk_valid_b <= walk_valid_q;
            reserve_done <= walk_valid_b;
        end
    end

    always @(posedge clk) begin
        walk_node_b     <= walk_node_q;
        walk_minus_b    <= walk_minus_q;
        walk_value_b    <= walk_value_q;
        walk_one_b      <= (walk_value_q == 56'd1);
        match_b         <= walk_match & in_use;
        repeat_b        <= repeat_a;
    end

    integer part;

    always @(posedge clk) begin
        for (part = 0; part < 4; part = part + 1)
            walk_lower_b[14*part +: 14] <= walk_value_q[14*part +: 14] - 14'd1;
        for (part = 0; part < 3; part = part + 1)
            walk_empty_b[part] <= (walk_value_q[14*part +: 14] == 14'd0);
    end

    always @(posedge clk) begin
        reserve_buffer <= free_pick;
        // A buffer that has already sent its wakes answers 3, so a walker that
        // comes after the wake descends at once instead of waiting for it.
        if (match_sent)
            reserve_outcome <= 2'd3;
        else if (any_match)
            reserve_outcome <= 2'd1;
        else if (any_free)
            reserve_outcome <= 2'd0;
        else
            reserve_outcome <= 2'd2;
        if (reserve_ok & walk_minus_b) begin
            minus_value         <= walk_value_b;
            minus_previous      <= walk_previous;
            minus_previous_zero <= walk_one_b;
        end
    end

    // LINK READ SLOT
    reg        slot_valid;
    reg  [1:0] slot_buffer;
    reg  [29:0] slot_node;
    reg  [1:0] read_turn;

    wire [3:0] slot_mask   = {4{slot_valid}} & (4'd1 << slot_buffer);
    wire [3:0] read_mask   = is_read & ~slot_mask;
    wire [1:0] read_pick   = pick_from(read_mask, read_turn);
    wire       read_taken  = read_valid & read_ready;
    wire       slot_reload = !slot_valid | read_taken | held_match;

    assign held_query = slot_node;
    assign read_valid = slot_valid & !held_match;
    assign read_tag   = slot_buffer;
    assign read_node  = slot_node;

    always @(posedge clk) begin
        if (rst) begin
            slot_valid <= 1'b0;
            read_turn  <= 2'd0;
        end else if (slot_reload) begin
            slot_valid <= |read_mask;
            read_turn  <= read_pick + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (slot_reload) begin
            slot_buffer <= read_pick;
            slot_node   <= node_all[30*read_pick +: 30];
        end
    end

    // VERIFY FRAME
    // The buffers offering a frame are registered, each from its own next state
    // and next zero flag, so the MAC port's start waits for no buffer logic.
    reg  [3:0] verify_mask;               // is_verify & ~verify_zero
    wire [3:0] verify_mask_next;

    always @(posedge clk) begin
        if (rst)
            verify_mask <= 4'd0;
        else
            verify_mask <= verify_mask_next;
    end

    assign verify_valid = |verify_mask;
    assign verify_tag   = pick_from(verify_mask, 2'd0);

    wire [1791:0] counters_all;
    wire [255:0]  mac_all;

    genvar w;
    generate
        for (w = 0; w < 32; w = w + 1) begin : g_word
            assign counters_all[56*w+55:56*w] = data_all[64*w+55:64*w];
            assign mac_all[8*w+7:8*w]         = data_all[64*w+63:64*w+56];
        end
    endgenerate

    // The MAC port starts a frame whenever it is free and a frame is offered, and
    // verify frames go first, so the start is known here without a trip to the
    // port. The frame's buffer is kept here, and its message goes out whole.
    wire      verify_start = verify_valid & mac_free;
    reg [1:0] frame_buffer;

    always @(posedge clk) begin
        if (verify_start)
            frame_buffer <= verify_tag;
    end

    assign verify_counters = counters_all[448*frame_buffer +: 448];
    assign verify_parent   = verify_parent_all[56*frame_buffer +: 56];
    assign verify_node     = node_all[30*frame_buffer +: 30];

    wire [63:0] answer_expected = mac_all[64*answer_tag[1:0] +: 64];

    wire answer_here  = answer_valid & !answer_tag[2];
    wire answer_equal = (answer_expected == answer_mac);

    // FILL REQUEST
    // The request, its data and its dirty choice are registered here and stay
    // until the router's answer comes back, because the router decides from a
    // copy of these registers. A refused request is formed again from the
    // buffers. Buffers that the engine holds are not picked, since the router
    // would refuse them.
    reg        grant_q;
    reg        refuse_q;
    reg  [1:0] fill_turn;

    always @(posedge clk) begin
        if (rst) begin
            grant_q  <= 1'b0;
            refuse_q <= 1'b0;
        end else begin
            grant_q  <= fill_grant;
            refuse_q <= fill_refuse;
        end
    end

    wire [3:0]  fill_select  = {4{fill_valid}} & (4'd1 << fill_buffer);
    wire [3:0]  fill_mask    = is_fill & ~engine_hold_all & ~fill_select;
    wire [1:0]  fill_pick    = pick_from(fill_mask, fill_turn);
    wire        fill_any     = |fill_mask;
    wire        request_load = !fill_valid | grant_q | refuse_q;
    wire        fill_taken   = grant_q;
    wire [29:0] pick_node    = node_all[30*fill_pick +: 30];
    wire        pick_minus   = minus_all[fill_pick];
    wire        pick_dirty   = pick_minus | engine_dirty_all[fill_pick];

    always @(posedge clk) begin
        if (rst) begin
            fill_valid <= 1'b0;
            fill_turn  <= 2'd0;
        end else if (request_load) begin
            fill_valid <= fill_any;
            if (fill_any)
                fill_turn <= fill_pick + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (request_load) begin
            fill_buffer <= fill_pick;
            fill_node   <= pick_node;
            fill_bank   <= pick_node[1:0] ^ pick_node[29:28];
            fill_failed <= failed_all[fill_pick];
            fill_dirty  <= pick_dirty;
        end
    end

    // A node that fails its MAC check still goes out as a failed FILL, because
    // the memory copy of a cached node can be older than the cached line. The
    // bank drops it if the node is present and refuses it otherwise, and the
    // buffer holds its wake until that result comes back.

    // FILL DATA
    // A zero install reads as 0, and a dirty install stores the new parent
    // counter in the MAC field. The data register loads two edges after the
    // request, from the buffer that the request names, through a select that
    // is registered from the request in between. The router's transport
    // register loads two edges after the request at the earliest, and the bank
    // samples the data one edge later. The next request loads only after the
    // answer. The buffer's data and zero flag stay still while it waits in
    // STATE_FILL, and the dirty value is taken with the request.
    reg  [55:0] fill_value;
    reg  [3:0]  data_select;              // request's buffer, none for a zero install
    reg         data_dirty;               // copy of fill_dirty
    reg         select_load;
    reg         data_load;
    wire        value_clk;

    itree_clock_gate u_value_gate (
        .clk       (clk),
        .enable    (request_load & fill_any),
        .scan_en   (scan_en),
        .gated_clk (value_clk)
    );

    always @(posedge value_clk) begin
        fill_value <= pick_minus ? minus_value : upg_counter_q;
    end

    always @(posedge clk) begin
        if (select_load) begin
            data_select <= (4'd1 << fill_buffer) & ~zero_all;
            data_dirty  <= fill_dirty;
        end
        select_load <= request_load & fill_any;
        data_load   <= select_load;
    end

    reg [511:0] request_data;
    integer     buffer;

    always @(*) begin
        request_data = 512'd0;
        for (buffer = 0; buffer < 4; buffer = buffer + 1)
            request_data = request_data | ({512{data_select[buffer]}} & data_all[512*buffer +: 512]);
    end

    wire [63:0]  dirty_field = {8'd0, fill_value};
    wire [511:0] request_fill;

    generate
        for (w = 0; w < 8; w = w + 1) begin : g_fill_word
            assign request_fill[64*w+55:64*w]    = request_data[64*w+55:64*w];
            assign request_fill[64*w+63:64*w+56] = data_dirty ? dirty_field[8*w+7:8*w] : request_data[64*w+63:64*w+56];
        end
    endgenerate

    wire fill_data_clk;

    itree_clock_gate u_fill_data_gate (
        .clk       (clk),
        .enable    (data_load),
        .scan_en   (scan_en),
        .gated_clk (fill_data_clk)
    );

    always @(posedge fill_data_clk) begin
        fill_data <= request_fill;
    end

    // WAKES
    wire [1:0] wake_pick = pick_from(is_wake, 2'd0);
    wire       wake_any  = |is_wake;
    wire [1:0] pick_kind = kind_all[2*wake_pick +: 2];
    wire [3:0] wake_sent = {4{wake_any}} & (4'd1 << wake_pick);
    wire       wake_last;
    wire [3:0] freed;

    assign buffer_release = freed;

    always @(posedge clk) begin
        if (rst) begin
            wake_valid <= 1'b0;
            buf_free   <= 1'b0;
        end else begin
            wake_valid <= wake_any;
            buf_free   <= |freed;
        end
    end

    always @(posedge clk) begin
        wake_node <= node_all[30*wake_pick +: 30];
        wake_kind <= pick_kind;
    end

    // FILL BUFFERS
    wire [3:0] dirty_wake_all;

    assign wake_last = !(dirty_wake_all[wake_pick] & (pick_kind == WAKE_FILL));

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_buffer
            reg  [3:0]   state;
            reg  [29:0]  node;
            reg  [55:0]  parent;
            reg          parent_zero;
            reg          minus;
            reg          zero;
            reg          failed;
            reg          dirty_wake;
            reg  [1:0]   kind;
            reg          engine_dirty;
            reg          engine_hold;
            reg          issued;       // FILL sent to the router
            reg          done;         // its DONE is back
            reg  [3:0]   linger;
            reg  [511:0] data;
            wire         data_clk;
            wire         parent_clk;

            wire reserve  = reserve_ok & (free_pick == b);
            wire probed   = probe_valid_q & (probe_buffer_q == b) & is_reserved[b];
            wire loaded   = link_valid & (link_tag == b) & is_link[b];
            wire answered = answer_here & (answer_tag[1:0] == b) & is_answer[b];
            wire filled   = fill_taken & fill_select[b];
            wire sent     = wake_sent[b];
            wire started  = verify_start & (verify_tag == b);

            // A buffer is in STATE_VERIFY next when it is loaded from the link now,
            // or stays there without a start or a zero parent counter. Its parent
            // and minus flag do not change in STATE_LINK and STATE_VERIFY.
            wire engine_dirty_next = upg_valid_q & upg_incremented_q & (upg_node_q == node);
            wire previous_zero_next = minus ? ((reserve_ok & walk_minus_b) ? walk_one_b : minus_previous_zero)
                                            : (upg_counter_in == 56'd1);
            wire zero_next   = (minus | engine_dirty_next) ? previous_zero_next : parent_zero;
            wire verify_next = loaded | (is_verify[b] & !verify_zero[b] & !started);

            assign verify_mask_next[b] = verify_next & !zero_next;
            wire read     = read_taken & (slot_buffer == b);
            wire returned = result_valid_q & (result_buffer_q == b) & issued;
            wire last     = sent & wake_last;
            wire settled  = done | returned;

            assign freed[b] = (last & !issued) | (is_linger[b] & (linger == 4'd0));

            // While the engine has incremented this node's parent, the node
            // in memory was signed with the new counter minus one.
            wire        minus_now = minus | engine_dirty;
            wire [55:0] previous  = minus ? minus_previous : upg_previous_q;

            // Each source of the parent counter carries its own zero flag, so
            // the zero test never waits for a 56-bit compare.
            wire previous_zero = minus ? minus_previous_zero : upg_previous_zero;

            assign verify_parent_all[56*b+55:56*b] = minus_now ? previous : parent;
            assign verify_zero[b]                  = minus_now ? previous_zero : parent_zero;

            always @(posedge clk) begin
                if (rst)
                    state <= STATE_FREE;
                else if (reserve)
                    state <= STATE_RESERVED;
                else if (probed & (probe_error_q | !probe_hit_q))
                    state <= STATE_WAKE;
                else if (probed)
                    state <= STATE_CHECK;
                else if (is_check[b] & verify_zero[b])
                    state <= STATE_FILL;
                else if (is_check[b])
                    state <= STATE_READ;
                else if (read)
                    state <= STATE_LINK;
                else if (loaded)
                    state <= STATE_VERIFY;
                else if (is_verify[b] & verify_zero[b])
                    state <= STATE_FILL;
                else if (started)
                    state <= STATE_ANSWER;
                else if (answered)
                    state <= STATE_FILL;
                else if (filled & failed)
                    state <= STATE_RESULT;
                else if (filled)
                    state <= STATE_WAKE;
                else if (is_result[b] & returned)
                    state <= STATE_WAKE;
                else if (last & !issued)
                    state <= STATE_FREE;
                else if (last & settled)
                    state <= STATE_LINGER;
                else if (last)
                    state <= STATE_SETTLE;
                else if (is_settle[b] & returned)
                    state <= STATE_LINGER;
                else if (freed[b])
                    state <= STATE_FREE;
            end

            always @(posedge clk) begin
                if (rst) begin
                    issued <= 1'b0;
                    done   <= 1'b0;
                end else begin
                    if (reserve)
                        issued <= 1'b0;
                    else if (filled)
                        issued <= 1'b1;
                    if (reserve)
                        done <= 1'b0;
                    else if (returned)
                        done <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (!is_linger[b])
                    linger <= LINGER_CYCLES;
                else
                    linger <= linger - 4'd1;
            end

            always @(posedge clk) begin
                if (rst) begin
                    minus      <= 1'b0;
                    zero       <= 1'b0;
                    failed     <= 1'b0;
                    dirty_wake <= 1'b0;
                end else begin
                    if (reserve)
                        minus <= walk_minus_b;
                    if (reserve)
                        zero <= 1'b0;
                    else if ((is_check[b] | is_verify[b]) & verify_zero[b])
                        zero <= 1'b1;
                    if (reserve)
                        failed <= 1'b0;
                    else if (answered)
                        failed <= !answer_equal;
                    if (filled)
                        dirty_wake <= fill_dirty;
                    else if (sent)
                        dirty_wake <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (reserve)
                    node <= walk_node_b;
                if (probed & probe_error_q)
                    kind <= WAKE_ERROR;
                else if (probed)
                    kind <= WAKE_RELEASED;
                else if (filled)
                    kind <= WAKE_FILL;
                else if (returned & result_error_q)
                    kind <= WAKE_ERROR;
                else if (sent)
                    kind <= WAKE_DIRTY;
                engine_dirty <= engine_dirty_next;
                engine_hold  <= upg_valid_q & !upg_incremented_q & (upg_node_q == node);
            end

            itree_clock_gate u_parent_gate (
                .clk       (clk),
                .enable    (probed),
                .scan_en   (scan_en),
                .gated_clk (parent_clk)
            );

            always @(posedge parent_clk) begin
                parent      <= probe_counter_q;
                parent_zero <= (probe_counter_q == 56'd0);
            end

            itree_clock_gate u_data_gate (
                .clk       (clk),
                .enable    (link_load[b]),
                .scan_en   (scan_en),
                .gated_clk (data_clk)
            );

            always @(posedge data_clk) begin
                data <= link_data;
            end

            assign state_all[4*b+3:4*b]      = state;
            assign node_all[30*b+29:30*b]    = node;
            assign minus_all[b]              = minus;
            assign failed_all[b]             = failed;
            assign zero_all[b]               = zero;
            assign dirty_wake_all[b]         = dirty_wake;
            assign kind_all[2*b+1:2*b]       = kind;
            assign engine_dirty_all[b]       = engine_dirty;
            assign engine_hold_all[b]        = engine_hold;
            assign data_all[512*b+511:512*b] = data;
        end
    endgenerate

endmodule
