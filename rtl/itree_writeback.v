// Write-back unit: victim buffers, MAC signing, link writes and ERR_NODE.
module itree_writeback (
    input  wire         clk,
    input  wire         block_rst,         // registered here as rst
    input  wire         por,               // clears ERR_NODE
    input  wire         scan_en,

    output reg  [1:0]   wb_return,         // buffers given back to the router
    input  wire         fill_done,         // DONE of a FILL, from the result copies
    input  wire         wb_valid,          // dirty victim with a FILL's DONE
    input  wire [29:0]  wb_node,
    input  wire [511:0] wb_data,           // MAC field holds the parent counter
    input  wire         wb_poison,

    input  wire [29:0]  held_query,        // node a link read wants
    output wire         held_match,        // a buffer holds it, write not yet sent

    output wire         sign_valid,        // MAC sign frame
    output wire         sign_tag,
    input  wire         verify_valid,      // the fetch unit's frame goes first
    input  wire         mac_free,
    output wire [447:0] sign_counters,     // message of the last sign frame's buffer
    output wire [55:0]  sign_parent,
    output wire [29:0]  sign_node,
    input  wire         answer_valid,
    input  wire [2:0]   answer_tag,
    input  wire [63:0]  answer_mac,

    output wire         write_valid,       // link write
    input  wire         write_ready,
    output wire         write_tag,
    output wire [29:0]  write_node,
    output wire [511:0] write_data,

    output reg          err_valid,         // ERR_NODE
    output reg  [29:0]  err_node
);

    localparam [1:0] STATE_FREE   = 2'd0;
    localparam [1:0] STATE_SIGN   = 2'd1;
    localparam [1:0] STATE_ANSWER = 2'd2;
    localparam [1:0] STATE_WRITE  = 2'd3;

    // BAND RESET
    // A register of its own, kept in the south band, takes block_rst for the unit.
    reg rst;

    always @(posedge clk) begin
        rst <= block_rst;
    end

    // VICTIM SPLIT
    // Counters are kept packed as in the MAC message, and the MAC field
    // separately, because the signed MAC later replaces it.
    wire [447:0] victim_counters;
    wire [63:0]  victim_mac;

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : g_victim_word
            assign victim_counters[56*w+55:56*w] = wb_data[64*w+55:64*w];
            assign victim_mac[8*w+7:8*w]         = wb_data[64*w+63:64*w+56];
        end
    endgenerate

    // BUFFER STATE
    reg  [1:0] state0;
    reg  [1:0] state1;

    wire free0 = (state0 == STATE_FREE);
    wire free1 = (state1 == STATE_FREE);

    // The router reserves a buffer for every FILL, so a victim always finds one.
    wire capture  = wb_valid;
    wire capture0 = capture & free0;
    wire capture1 = capture & !free0;

    wire answer0 = answer_valid & (answer_tag == 3'd4);
    wire answer1 = answer_valid & (answer_tag == 3'd5);

    wire write_pick = (state0 != STATE_WRITE);
    wire written0   = write_ready & !write_pick;
    wire written1   = write_ready & write_pick;

    wire sign_pick  = (state0 != STATE_SIGN);
    wire sign_start = sign_valid & !verify_valid & mac_free;
    wire signed0    = sign_start & !sign_pick;
    wire signed1    = sign_start & sign_pick;

    always @(posedge clk) begin
        if (rst)
            state0 <= STATE_FREE;
        else if (capture0)
            state0 <= STATE_SIGN;
        else if (signed0)
            state0 <= STATE_ANSWER;
        else if (answer0)
            state0 <= STATE_WRITE;
        else if (written0)
            state0 <= STATE_FREE;
    end

    always @(posedge clk) begin
        if (rst)
            state1 <= STATE_FREE;
        else if (capture1)
            state1 <= STATE_SIGN;
        else if (signed1)
            state1 <= STATE_ANSWER;
        else if (answer1)
            state1 <= STATE_WRITE;
        else if (written1)
            state1 <= STATE_FREE;
    end

    // BUFFER RETURNS
    // A FILL's DONE reaches this unit through the result copies two cycles after
    // its victim, so the victim flag is delayed to meet it.
    reg       done_q;
    reg [1:0] victim_pipe;

    wire victimless = done_q & !victim_pipe[1];
    wire written    = written0 | written1;

    always @(posedge clk) begin
        if (rst) begin
            done_q      <= 1'b0;
            victim_pipe <= 2'd0;
            wb_return   <= 2'd0;
        end else begin
            done_q      <= fill_done;
            victim_pipe <= {victim_pipe[0], wb_valid};
            wb_return   <= {1'b0, victimless} + {1'b0, written};
        end
    end

    // BUFFER DATA
    reg  [29:0]  node0;
    reg  [29:0]  node1;
    reg          poison0;
    reg          poison1;
    reg  [447:0] counters0;
    reg  [447:0] counters1;
    reg  [63:0]  mac0;
    reg  [63:0]  mac1;
    wire         counters0_clk;
    wire         counters1_clk;
    wire         mac0_clk;
    wire         mac1_clk;

    itree_clock_gate u_counters0_gate (
        .clk       (clk),
        .enable    (capture0),
        .scan_en   (scan_en),
        .gated_clk (counters0_clk)
    );

    itree_clock_gate u_counters1_gate (
        .clk       (clk),
        .enable    (capture1),
        .scan_en   (scan_en),
        .gated_clk (counters1_clk)
    );

    itree_clock_gate u_mac0_gate (
        .clk       (clk),
        .enable    (capture0 | answer0),
        .scan_en   (scan_en),
        .gated_clk (mac0_clk)
    );

    itree_clock_gate u_mac1_gate (
        .clk       (clk),
        .enable    (capture1 | answer1),
        .scan_en   (scan_en),
        .gated_clk (mac1_clk)
    );

    always @(posedge counters0_clk) begin
        counters0 <= victim_counters;
        node0     <= wb_node;
        poison0   <= wb_poison;
    end

    always @(posedge counters1_clk) begin
        counters1 <= victim_counters;
        node1     <= wb_node;
        poison1   <= wb_poison;
    end

    // A poisoned victim is written with its MAC inverted, so its next fetch fails.
    always @(posedge mac0_clk) begin
        if (capture0)
            mac0 <= victim_mac;
        else
            mac0 <= answer_mac ^ {64{poison0}};
    end

    always @(posedge mac1_clk) begin
        if (capture1)
            mac1 <= victim_mac;
        else
            mac1 <= answer_mac ^ {64{poison1}};
    end

    // HELD NODES
    assign held_match = (!free0 & (node0 == held_query)) | (!free1 & (node1 == held_query));

    // SIGN FRAME
    reg frame_buffer;                      // buffer of the last sign frame

    assign sign_valid = (state0 == STATE_SIGN) | (state1 == STATE_SIGN);
    assign sign_tag   = sign_pick;

    always @(posedge clk) begin
        if (sign_start)
            frame_buffer <= sign_tag;
    end

    assign sign_counters = frame_buffer ? counters1 : counters0;
    assign sign_parent   = frame_buffer ? mac1[55:0] : mac0[55:0];
    assign sign_node     = frame_buffer ? node1 : node0;

    // LINK WRITE
    // The link sends a write only while the offer that it registered a cycle
    // earlier still stands, so the data is picked by last cycle's choice, which
    // is a register here.
    reg data_pick;

    always @(posedge clk) begin
        data_pick <= write_pick;
    end

    assign write_valid = (state0 == STATE_WRITE) | (state1 == STATE_WRITE);
    assign write_tag   = write_pick;
    assign write_node  = write_pick ? node1 : node0;

    wire [447:0] write_counters = data_pick ? counters1 : counters0;
    wire [63:0]  write_mac      = data_pick ? mac1 : mac0;

    generate
        for (w = 0; w < 8; w = w + 1) begin : g_write_word
            assign write_data[64*w+63:64*w] = {write_mac[8*w+7:8*w], write_counters[56*w+55:56*w]};
        end
    endgenerate

    // ERR_NODE
    // The first poisoned victim since por_n is kept across core resets.
    always @(posedge clk) begin
        if (por)
            err_valid <= 1'b0;
        else if (capture & wb_poison)
            err_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (capture & wb_poison & !err_valid)
            err_node <= wb_node;
    end

endmodule
