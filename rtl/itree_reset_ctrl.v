// Reset synchronizers and the core reset sequencer.
module itree_reset_ctrl (
    input  wire       clk,
    input  wire       ring_clk,
    input  wire       por_n,
    input  wire       rst_n,
    input  wire       ring_rst_n,
    input  wire       link_idle,      // no link read outstanding
    input  wire       mac_idle,       // no MAC frame open, no MAC answer outstanding
    output wire       chk_enable,     // checks may be taken; falls asynchronously with por_n or rst_n
    output wire       quiesce,        // send no new link request or MAC frame
    output wire       por,            // power-on reset, active high, from the synchronizer
    output wire       block_rst,      // clear of the top's own logic, from the first edge of a core reset
    output wire       rst,            // partition reset, two registers after the sequencer
    output reg        clear,          // root counter clear, high for 64 cycles
    output reg        ring_core_rst,  // core-domain copy of ring_rst_n, active high
    output wire       ring_rst        // ring node reset, ring_clk domain, from the synchronizer
);

    localparam [1:0] STATE_RUN   = 2'd0;
    localparam [1:0] STATE_DRAIN = 2'd1;
    localparam [1:0] STATE_CLEAR = 2'd2;

    // The clear phase covers the partition reset pipeline and the 64-cycle
    // sweep of the tag SRAMs and root counters.
    localparam [6:0] CLEAR_LAST  = 7'd71;
    localparam [6:0] SWEEP_FIRST = 7'd2;
    localparam [6:0] SWEEP_LAST  = 7'd65;

    // SYNCHRONIZERS
    wire por_sync_n;
    wire rst_sync_n;
    wire ring_sync_n;
    wire ring_core_sync_n;

    itree_reset_sync u_por_sync (
        .clk         (clk),
        .reset_in_n  (por_n),
        .reset_out_n (por_sync_n)
    );

    itree_reset_sync u_rst_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (rst_sync_n)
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
    // state can never wait for a response that was not requested.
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
    reg rst_out;

    always @(posedge clk) begin
        running    <= !por & (state == STATE_RUN) & rst_sync_n;
        block_hold <= por | (state != STATE_RUN);
        clear      <= !por & (state == STATE_CLEAR) & (count >= SWEEP_FIRST) & (count <= SWEEP_LAST);
        rst_stage  <= por | (state == STATE_CLEAR);
        rst_out    <= rst_stage;
    end

    // The top's logic is held through the drain as well, so checks in flight
    // get no grant and unsent write-backs are dropped.
    wire core_reset = por | !rst_sync_n;

    assign quiesce    = core_reset | (state != STATE_RUN);
    assign block_rst  = core_reset | block_hold;
    assign rst        = rst_out;
    assign chk_enable = por_sync_n & rst_sync_n & running;

endmodule
