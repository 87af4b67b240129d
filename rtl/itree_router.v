// Issue router: one op per cycle into the banks, the root unit or the direct pipe.
module itree_router (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    // NEW CHECKS
    input  wire          check_valid,
    input  wire          check_fresh,
    input  wire          check_clear,
    input  wire          check_direct,
    input  wire [1:0]    check_op,
    input  wire [13:0]   check_id,
    input  wire [29:0]   check_offset,
    output wire          check_take,
    input  wire          chk_block,

    // SCHEDULER
    input  wire          free_valid,
    input  wire [4:0]    free_entry,
    output wire          alloc_valid,
    output wire [4:0]    alloc_entry,
    output wire [45:0]   alloc_payload,

    input  wire          op_valid,
    output wire          op_ready,
    input  wire [2:0]    op_code,
    input  wire          op_replay,
    input  wire [29:0]   op_node,
    input  wire [2:0]    op_slot,
    input  wire [19:0]   op_tag,
    input  wire [55:0]   op_value,
    input  wire          op_walk,
    input  wire [29:0]   op_walk_node,
    input  wire          op_fetch_minus,
    input  wire          err_valid,
    input  wire [13:0]   err_id,

    // FILLS
    input  wire          fill_valid,        // registered request of the fetch unit
    input  wire [29:0]   fill_node,
    input  wire [1:0]    fill_bank,
    input  wire          fill_dirty,
    input  wire          fill_failed,
    input  wire [1:0]    fill_buffer,
    output reg           fill_grant,        // the request was issued
    output reg           fill_refuse,       // the request must be formed again
    input  wire [1:0]    wb_return,         // write-back buffers given back

    // UPGRADE ENGINE
    input  wire          upg_valid,
    input  wire [29:0]   upg_node,
    input  wire          upg_incremented,

    // WALK RESERVATION
    output reg           walk_valid,
    output reg  [29:0]   walk_node,
    output reg           walk_minus,
    output reg  [55:0]   walk_value,
    input  wire          reserve_done,
    input  wire [1:0]    reserve_outcome,
    input  wire [1:0]    reserve_buffer,
    output wire          walk_step,         // the result in this cycle is a walk step's
    output wire [1:0]    walk_outcome,
    output wire [1:0]    walk_buffer,
    output wire          fetch_step,        // the same, a cycle later for the fetch unit
    output wire [1:0]    fetch_outcome,
    output wire [1:0]    fetch_buffer,

    // CREDITS AND INJECTION
    input  wire [3:0]    wq_credit,
    input  wire          inj_arm,
    input  wire [1:0]    inj_bank,

    // BANK TRANSPORT (bank i in slice i)
    output reg  [3:0]    bank_valid,
    output wire [11:0]   bank_op,
    output wire [3:0]    bank_replay,
    output wire [119:0]  bank_node,
    output wire [11:0]   bank_slot,
    output wire [79:0]   bank_tag,
    output wire [223:0]  bank_value,
    output wire [3:0]    bank_fill_dirty,
    output wire [3:0]    bank_fill_failed,
    output wire [3:0]    bank_merge,        // INC that spent no credit
    output wire [3:0]    bank_inj_arm,

    // ROOT TRANSPORT
    output reg           root_valid,
    output reg  [2:0]    root_op,
    output reg  [5:0]    root_index,
    output reg  [29:0]   root_node,
    output reg  [19:0]   root_tag,

    // DIRECT PIPE
    output wire          direct_valid,
    output wire [1:0]    direct_status,
    output wire [13:0]   direct_id
);

    localparam [2:0] OP_INC   = 3'd1;
    localparam [2:0] OP_PINC  = 3'd3;
    localparam [2:0] OP_DIRTY = 3'd4;
    localparam [2:0] OP_FILL  = 3'd5;

    localparam [1:0] STATUS_INTEGRITY = 2'd1;
    localparam [1:0] STATUS_RANGE     = 2'd2;

    localparam [2:0] WQ_CREDITS = 3'd4;

    // WRITE-QUEUE CREDITS
    reg  [11:0] credits;                 // three bits a bank
    wire [3:0]  credit_ok;
    wire [3:0]  spend;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_credit
            assign credit_ok[g] = credits[3*g +: 3] != 3'd0;

            always @(posedge clk) begin
                if (rst)
                    credits[3*g +: 3] <= WQ_CREDITS;
                else
                    credits[3*g +: 3] <= credits[3*g +: 3] - {2'd0, spend[g]} + {2'd0, wq_credit[g]};
            end
        end
    endgenerate

    // REQUESTS
    // A root op names the root counter's pseudo-node: level 7 with index bit 26 set,
    // and the level-7 child's index in bits 5:0.
    wire       op_root   = (op_node[29:27] == 3'd7) & op_node[26];
    wire [1:0] op_bank   = op_node[1:0] ^ op_node[29:28];
    wire       op_writes = (op_code == OP_INC) | (op_code == OP_PINC) | (op_code == OP_DIRTY);
    wire       op_spends = !op_root & op_writes;

    wire [1:0] check_bank   = check_offset[4:3];
    // An INC check right behind an INC check of the same node merges into that
    // one's queue entry, or is rejected like it, so it needs no credit.
    reg        follow_valid;
    reg [26:0] follow_node;

    wire       check_inc    = (check_op == OP_INC[1:0]);
    wire       check_follow = follow_valid & (follow_node == check_offset[29:3]);
    wire       check_spends = check_inc & !check_follow;

    // FILL COPY
    // The fill request is copied here from the fetch unit's registers, and the
    // issue decision uses only this copy and other registers of this band. The
    // copy keeps showing a request for three cycles after it was answered, until
    // the fetch unit has seen the answer, so it is ignored for that long.
    reg        copy_valid;
    reg [29:0] copy_node;
    reg [1:0]  copy_bank;
    reg        copy_dirty;
    reg        copy_failed;
    reg [1:0]  copy_buffer;
    reg [2:0]  copy_stale;

    always @(posedge clk) begin
        if (rst)
            copy_valid <= 1'b0;
        else
            copy_valid <= fill_valid;
    end

    always @(posedge clk) begin
        copy_node   <= fill_node;
        copy_bank   <= fill_bank;
        copy_dirty  <= fill_dirty;
        copy_failed <= fill_failed;
        copy_buffer <= fill_buffer;
    end

    // A fill of the engine's node must not install clean once the engine can
    // have incremented the parent, because the engine's DIRTY would then miss
    // it. While the engine holds the node, or has incremented its parent and
    // the request is clean, the request goes back to be formed again. The
    // engine's state is compared with the request on its way here, so that the
    // compare sits in the crossing cycle and the issue decision starts at a
    // register.
    reg copy_wrong;

    always @(posedge clk) begin
        if (rst)
            copy_wrong <= 1'b0;
        else
            copy_wrong <= upg_valid & (upg_node == fill_node) & (!upg_incremented | !fill_dirty);
    end

    wire copy_open = copy_valid & (copy_stale == 3'd0);

    // WRITE-BACK BUFFERS
    // A FILL reserves a write-back buffer for its victim. The write-back unit
    // gives a buffer back when its write has gone out or when a DONE brought
    // no victim.
    reg [1:0] wb_free;
    reg [1:0] wb_return_q;

    wire wb_ok = (wb_free != 2'd0);

    wire fill_go  = copy_open & !copy_wrong & wb_ok & credit_ok[copy_bank];
    wire op_go    = op_valid & (!op_spends | credit_ok[op_bank]);
    wire check_open = check_clear | (check_fresh & !chk_block);
    wire check_go   = check_valid & (check_direct | (check_open & free_valid & (!check_spends | credit_ok[check_bank])));

    // PRIORITY
    // The scheduler offers either an op or an error retire, and op_ready takes both.
    wire take_fill  = fill_go;
    wire take_error = !take_fill & err_valid;
    wire take_op    = !take_fill & op_go;
    wire take_check = !take_fill & !take_error & !take_op & check_go;

    wire check_bank_op = take_check & !check_direct;

    always @(posedge clk) begin
        if (rst)
            follow_valid <= 1'b0;
        else
            follow_valid <= check_bank_op & check_inc;
    end

    always @(posedge clk) begin
        follow_node <= check_offset[29:3];
    end

    wire refuse_fill = copy_open & copy_wrong;

    always @(posedge clk) begin
        if (rst) begin
            fill_grant  <= 1'b0;
            fill_refuse <= 1'b0;
            copy_stale  <= 3'd0;
            wb_free     <= 2'd2;
            wb_return_q <= 2'd0;
        end else begin
            fill_grant  <= take_fill;
            fill_refuse <= refuse_fill;
            copy_stale  <= {copy_stale[1:0], take_fill | refuse_fill};
            wb_free     <= wb_free - {1'b0, take_fill} + wb_return_q;
            wb_return_q <= wb_return;
        end
    end

    assign op_ready   = take_op | take_error;
    assign check_take = take_check;

    assign alloc_valid   = check_bank_op;
    assign alloc_entry   = free_entry;
    assign alloc_payload = {check_op, check_id, check_offset};

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_spend
            assign spend[g] = (take_fill & (copy_bank == g)) |
                              (take_op & op_spends & (op_bank == g)) |
                              (check_bank_op & check_spends & (check_bank == g));
        end
    endgenerate

    // SELECTED OP
    wire [3:0] to_bank;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_to_bank
            assign to_bank[g] = (take_fill & (copy_bank == g)) |
                                (take_op & !op_root & (op_bank == g)) |
                                (check_bank_op & (check_bank == g));
        end
    endgenerate

    wire [2:0]  issue_op     = take_fill ? OP_FILL : take_op ? op_code : {1'b0, check_op};
    wire        issue_replay = take_op & op_replay;
    wire [29:0] issue_node   = take_fill ? copy_node : take_op ? op_node : {3'd0, check_offset[29:3]};
    wire [2:0]  issue_slot   = take_op ? op_slot : check_offset[2:0];
    // A FILL carries its fill buffer as the tag, so the fetch unit knows whose result it is.
    wire [19:0] issue_tag    = take_fill ? {18'd0, copy_buffer} : take_op ? op_tag : {check_id, 1'b0, free_entry};

    // BANK TRANSPORT REGISTERS
    always @(posedge clk) begin
        if (rst)
            bank_valid <= 4'd0;
        else
            bank_valid <= to_bank;
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_transport
            wire transport_clk;

            itree_clock_gate u_transport_gate (
                .clk       (clk),
                .enable    (to_bank[g]),
                .scan_en   (scan_en),
                .gated_clk (transport_clk)
            );

            reg [2:0]  op;
            reg        replay;
            reg [29:0] node;
            reg [2:0]  slot;
            reg [19:0] tag;
            reg [55:0] value;
            reg        fill_dirty_bit;
            reg        fill_failed_bit;
            reg        merge_bit;

            always @(posedge transport_clk) begin
                op             <= issue_op;
                replay         <= issue_replay;
                node           <= issue_node;
                slot           <= issue_slot;
                tag            <= issue_tag;
                value          <= op_value;
                fill_dirty_bit <= take_fill & copy_dirty;
                fill_failed_bit <= take_fill & copy_failed;
                merge_bit      <= check_bank_op & check_inc & check_follow;
            end

            assign bank_op[3*g +: 3]      = op;
            assign bank_replay[g]         = replay;
            assign bank_node[30*g +: 30]  = node;
            assign bank_slot[3*g +: 3]    = slot;
            assign bank_tag[20*g +: 20]   = tag;
            assign bank_value[56*g +: 56] = value;
            assign bank_fill_dirty[g]     = fill_dirty_bit;
            assign bank_fill_failed[g]    = fill_failed_bit;
            assign bank_merge[g]          = merge_bit;
        end
    endgenerate

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_inject
            assign bank_inj_arm[g] = inj_arm & (inj_bank == g);
        end
    endgenerate

    // ROOT TRANSPORT REGISTER
    wire to_root = take_op & op_root;

    always @(posedge clk) begin
        if (rst)
            root_valid <= 1'b0;
        else
            root_valid <= to_root;
    end

    wire root_clk;

    itree_clock_gate u_root_gate (
        .clk       (clk),
        .enable    (to_root),
        .scan_en   (scan_en),
        .gated_clk (root_clk)
    );

    always @(posedge root_clk) begin
        root_op    <= op_code;
        root_index <= op_node[5:0];
        root_node  <= op_node;
        root_tag   <= op_tag;
    end

    // DIRECT PIPE
    assign direct_valid  = take_error | (take_check & check_direct);
    assign direct_status = take_error ? STATUS_INTEGRITY : STATUS_RANGE;
    assign direct_id     = take_error ? err_id : check_id;

    // WALK RESERVATION
    wire take_walk = take_op & op_walk;

    always @(posedge clk) begin
        if (rst)
            walk_valid <= 1'b0;
        else
            walk_valid <= take_walk;
    end

    wire walk_clk;

    itree_clock_gate u_walk_gate (
        .clk       (clk),
        .enable    (take_walk),
        .scan_en   (scan_en),
        .gated_clk (walk_clk)
    );

    always @(posedge walk_clk) begin
        walk_node  <= op_walk_node;
        walk_minus <= op_fetch_minus;
        walk_value <= op_value;
    end

    // The reservation outcome comes three cycles after walk_valid and is delayed
    // to meet the walk step's result from the bank or the root unit. The fetch unit
    // sees that result a cycle later, through the copies in the channel, and its
    // outcome is delayed once more.
    reg [5:0] walk_pipe;
    reg [5:0] outcome_pipe;
    reg [5:0] buffer_pipe;

    always @(posedge clk) begin
        if (rst)
            walk_pipe <= 6'd0;
        else
            walk_pipe <= {walk_pipe[4:0], walk_valid};
    end

    always @(posedge clk) begin
        if (reserve_done) begin
            outcome_pipe[1:0] <= reserve_outcome;
            buffer_pipe[1:0]  <= reserve_buffer;
        end
        outcome_pipe[5:2] <= outcome_pipe[3:0];
        buffer_pipe[5:2]  <= buffer_pipe[3:0];
    end

    assign walk_step     = walk_pipe[4];
    assign walk_outcome  = outcome_pipe[3:2];
    assign walk_buffer   = buffer_pipe[3:2];
    assign fetch_step    = walk_pipe[5];
    assign fetch_outcome = outcome_pipe[5:4];
    assign fetch_buffer  = buffer_pipe[5:4];

endmodule
