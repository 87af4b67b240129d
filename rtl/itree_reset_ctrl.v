// Reset synchronizers and the core reset sequencer.
module itree_reset_ctrl (
    input  wire       clk,
    input  wire       ring_clk,
    input  wire       por_n,
    input  wire       rst_n,
    input  wire       ring_rst_n,
    input  wire       link_idle,      // no link read outstanding, registered
    input  wire       mac_idle,       // no MAC frame open, no MAC answer outstanding, registered
    output wire       chk_enable,     // checks may be taken; falls asynchronously with por_n or rst_n
    output wire       grant_rst,      // clears the grant register from the first edge of a core reset
    output wire       por,            // power-on reset, active high, from the synchronizer
    output wire       block_rst,      // clear of the top's own logic, from the first edge of a core reset
    output reg        north_rst,      // block_rst a cycle later, for the north band
    output wire       port_por,       // por_n for the link and MAC ports, from their synchronizer
    output wire       port_quiesce,   // send no new link request or MAC frame
    output reg  [3:0] bank_rst,       // partition resets, two registers after the sequencer
    output reg        sched_rst,
    output reg        clear,          // root counter clear, high for 64 cycles
    output reg        ring_core_rst,  // core-domain copy of ring_rst_n, active high
    output wire       ring_rst        // ring node reset, ring_clk domain, from the synchronizer
);

    localparam [1:0] STATE_RUN   = 2'd0;
    localparam [1:0] STATE_DRAIN = 2'd1;
    localparam [1:0] STATE_CLEAR = 2'd2;
    localparam [1:0] STATE_STOP  = 2'd3;

    // The clear phase covers the partition reset pipeline and the 64-cycle
    // sweep of the tag SRAMs and root counters.
    localparam [6:0] CLEAR_LAST  = 7'd71;
    localparam [6:0] SWEEP_FIRST = 7'd2;
    localparam [6:0] SWEEP_LAST  = 7'd65;

    // SYNCHRONIZERS
    // The sequencer, the check port and the link and MAC ports each have their
    // own pair for por_n, and the check port one for rst_n. Ports that must be
    // quiet from the first edge of a reset then clear from a synchronizer next
    // to them, and no reset net crosses the die within a cycle. The sequencer
    // takes rst_n through a plain two-flop synchronizer instead, because the
    // link and MAC records that rst_n does not reset must stop on a registered
    // decision, and an asynchronous term could reach them inside a setup window.
    wire por_sync_n;
    wire rst_sync_n;
    wire por_west_n;
    wire rst_west_n;
    wire por_port_n;
    wire ring_sync_n;
    wire ring_core_sync_n;

    itree_reset_sync u_por_sync (
        .clk         (clk),
        .reset_in_n  (por_n),
        .reset_out_n (por_sync_n)
    );

    itree_sync u_rst_sync (
        .clk      (clk),
        .data_in  (rst_n),
        .data_out (rst_sync_n)
    );

    itree_reset_sync u_por_west_sync (
        .clk         (clk),
        .reset_in_n  (por_n),
        .reset_out_n (por_west_n)
    );

    itree_reset_sync u_rst_west_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (rst_west_n)
    );

    itree_reset_sync u_por_port_sync (
        .clk         (clk),
        .reset_in_n  (por_n),
        .reset_out_n (por_port_n)
    );

    itree_reset_sync u_ring_core_sync (
        .clk         (clk),
        .reset_in_n  (ring_rst_n),
        .reset_out_n (ring_core_sync_n)
    );

    itree_reset_sync u_ring_sync (
        .clk         (ring_clk),
        .reset_in_n  (ring_rst_n),
        .reset_out_n (ring_sync_n)
    );

    // The port valid registers clear from these at the first edge in reset.
    assign por      = !por_sync_n;
    assign ring_rst = !ring_sync_n;

    always @(posedge clk) begin
        ring_core_rst <= !ring_core_sync_n;
    end

    // SEQUENCER
    // The state and count are reset by por_n alone, so a random power-up
    // state can never wait for a response that was not requested. The stop
    // state lasts one edge, so the idle flags that the drain tests already
    // hold every read and frame that started before the ports stopped.
    reg [1:0] state;
    reg [6:0] count;
    reg       running;

    always @(posedge clk) begin
        if (por) begin
            state <= STATE_CLEAR;
            count <= 7'd0;
        end else begin
            case (state)
                STATE_RUN: begin
                    if (!rst_sync_n)
                        state <= STATE_STOP;
                end
                STATE_STOP: begin
                    state <= STATE_DRAIN;
                end
                STATE_DRAIN: begin
                    count <= 7'd0;
                    if (link_idle & mac_idle)
                        state <= STATE_CLEAR;
                end
                default: begin
                    if (!rst_sync_n)
                        count <= 7'd0;
                    else
                        count <= count + 7'd1;
                    if (rst_sync_n & (count == CLEAR_LAST))
                        state <= STATE_RUN;
                end
            endcase
        end
    end

    // OUTPUTS
    reg block_hold;
    reg rst_stage;
    reg quiesce_hold;

    always @(posedge clk) begin
        running    <= !por & (state == STATE_RUN) & rst_sync_n;
        block_hold <= por | (state != STATE_RUN);
        clear      <= !por & (state == STATE_CLEAR) & (count >= SWEEP_FIRST) & (count <= SWEEP_LAST);
        rst_stage  <= por | (state == STATE_CLEAR);
    end

    // The top's logic is held through the drain as well, so checks in flight
    // get no grant and unsent write-backs are dropped.
    wire core_reset = por | !rst_sync_n;
    wire quiesce    = core_reset | (state != STATE_RUN);

    assign block_rst = core_reset | block_hold;

    // RESET TREE
    // One register for the north band and one for each partition. The south
    // band units register block_rst themselves, each in its own place. The
    // copy of block_rst takes over the grant reset from the check port's
    // synchronizers before they release. quiesce_hold is the one register
    // from which the link and MAC ports stop, and it stands in the south band
    // between them.
    reg running_west;

    always @(posedge clk) begin
        north_rst    <= block_rst;
        quiesce_hold <= quiesce;
        running_west <= running;
        bank_rst     <= {4{rst_stage}};
        sched_rst    <= rst_stage;
    end

    assign chk_enable   = por_west_n & rst_west_n & running_west;
    assign grant_rst    = !por_west_n | !rst_west_n | north_rst;
    assign port_por     = !por_port_n;
    assign port_quiesce = quiesce_hold;

endmodule
