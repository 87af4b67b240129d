// Result bus merge and the grant register at the west edge.
module itree_result (
    input  wire         clk,
    input  wire         rst,
    input  wire         grant_rst,          // clears gnt_valid from the first edge of a reset
    input  wire         scan_en,

    // BANK RESULTS (bank i in slice i)
    input  wire [3:0]   bank_valid,
    input  wire [11:0]  bank_kind,
    input  wire [7:0]   bank_reason,
    input  wire [11:0]  bank_op,
    input  wire [119:0] bank_node,
    input  wire [79:0]  bank_tag,
    input  wire [223:0] bank_counter,
    input  wire [3:0]   bank_dirty,
    input  wire [3:0]   bank_saturated,
    input  wire [3:0]   bank_error,

    // BANK VICTIMS (south)
    input  wire [3:0]   bank_wb_valid,
    input  wire [119:0] bank_wb_node,
    input  wire [2047:0] bank_wb_data,
    input  wire [3:0]   bank_wb_poison,

    // ROOT RESULT
    input  wire         root_valid,
    input  wire [2:0]   root_kind,
    input  wire [2:0]   root_op,
    input  wire [29:0]  root_node,
    input  wire [19:0]  root_tag,
    input  wire [55:0]  root_counter,
    input  wire         root_saturated,

    // DIRECT PIPE
    input  wire         direct_valid,
    input  wire [1:0]   direct_status,
    input  wire [13:0]  direct_id,

    // WALK STEP
    input  wire         walk_step,          // the result in this cycle is a walk step's
    input  wire [1:0]   walk_outcome,
    input  wire [1:0]   walk_buffer,

    // FETCH WAKES
    input  wire         fetch_wake_valid,
    input  wire [29:0]  fetch_wake_node,
    input  wire [1:0]   fetch_wake_kind,

    // RESULT BUS
    output wire         res_valid,
    output wire [2:0]   res_kind,
    output wire [1:0]   res_reason,
    output wire [2:0]   res_op,
    output wire [29:0]  res_node,
    output wire [19:0]  res_tag,
    output wire [55:0]  res_counter,
    output wire         res_dirty,
    output wire         res_error,
    output wire         res_saturated,
    output wire [1:0]   res_resv,
    output wire         wake_valid,
    output wire [29:0]  wake_node,
    output wire [1:0]   wake_kind,

    // FETCH AND WRITE-BACK
    output wire         probe_valid,
    output wire [1:0]   probe_buffer,
    output wire         wb_valid,
    output wire [29:0]  wb_node,
    output wire [511:0] wb_data,
    output wire         wb_poison,

    // WEST PORT
    output reg          gnt_valid,
    output reg  [71:0]  gnt_data
);

    localparam OP_DIRTY   = 3'd4;
    localparam KIND_GRANT = 3'd0;
    localparam KIND_DONE  = 3'd4;

    localparam [1:0] WAKE_DIRTY = 2'd1;

    localparam STATUS_OK        = 2'd0;
    localparam STATUS_INTEGRITY = 2'd1;
    localparam STATUS_SATURATED = 2'd3;

    // ONE-HOT MERGE
    reg [2:0]  kind_or;
    reg [1:0]  reason_or;
    reg [2:0]  op_or;
    reg [29:0] node_or;
    reg [19:0] tag_or;
    reg [55:0] counter_or;
    reg        dirty_or;
    reg        saturated_or;
    reg        error_or;
    reg [29:0] wb_node_or;
    reg [511:0] wb_data_or;

    integer b;

    always @(*) begin
        kind_or      = {3{root_valid}} & root_kind;
        reason_or    = 2'd0;
        op_or        = {3{root_valid}} & root_op;
        node_or      = {30{root_valid}} & root_node;
        tag_or       = {20{root_valid}} & root_tag;
        counter_or   = {56{root_valid}} & root_counter;
        dirty_or     = root_valid;
        saturated_or = root_valid & root_saturated;
        error_or     = 1'b0;
        wb_node_or   = 30'd0;
        wb_data_or   = 512'd0;
        // A bank's result fields are zero while its valid is low.
        for (b = 0; b < 4; b = b + 1) begin
            kind_or      = kind_or      | bank_kind[3*b +: 3];
            reason_or    = reason_or    | bank_reason[2*b +: 2];
            op_or        = op_or        | bank_op[3*b +: 3];
            node_or      = node_or      | bank_node[30*b +: 30];
            tag_or       = tag_or       | bank_tag[20*b +: 20];
            counter_or   = counter_or   | bank_counter[56*b +: 56];
            dirty_or     = dirty_or     | bank_dirty[b];
            saturated_or = saturated_or | bank_saturated[b];
            error_or     = error_or     | bank_error[b];
            wb_node_or   = wb_node_or   | ({30{bank_wb_valid[b]}}  & bank_wb_node[30*b +: 30]);
            wb_data_or   = wb_data_or   | ({512{bank_wb_valid[b]}} & bank_wb_data[512*b +: 512]);
        end
    end

    assign res_valid        = (|bank_valid) | root_valid;
    assign res_kind         = kind_or;
    assign res_reason       = reason_or;
    assign res_op           = op_or;
    assign res_node         = node_or;
    assign res_tag          = tag_or;
    assign res_counter      = counter_or;
    assign res_dirty        = dirty_or;
    assign res_error        = error_or;
    assign res_saturated    = saturated_or;
    assign res_resv         = walk_outcome;

    assign probe_valid  = res_valid & walk_step;
    assign probe_buffer = walk_buffer;

    // Victims arrive with their FILL's DONE on the south side.
    assign wb_valid  = |bank_wb_valid;
    assign wb_node   = wb_node_or;
    assign wb_data   = wb_data_or;
    assign wb_poison = |(bank_wb_valid & bank_wb_poison);

    // MADE-DIRTY WAKES
    // A finished DIRTY wakes the waiters of its node. The fetch unit cannot wait,
    // so its wakes go first and these queue. Fetch wakes come in short bursts (four
    // buffers, two wakes each at most) and DIRTY results from the one upgrade engine
    // are a result time or more apart, which two entries cover.
    reg [1:0]  dirty_valid;
    reg [29:0] dirty_head;
    reg [29:0] dirty_next;

    wire dirty_done = res_valid & (op_or == OP_DIRTY) & (kind_or == KIND_DONE);
    wire dirty_send = dirty_valid[0] & !fetch_wake_valid;

    wire dirty_first  = dirty_done & (dirty_send ? !dirty_valid[1] : !dirty_valid[0]);
    wire dirty_second = dirty_done & !dirty_first;

    always @(posedge clk) begin
        if (rst) begin
            dirty_valid <= 2'b00;
        end else if (dirty_send) begin
            dirty_valid[0] <= dirty_valid[1] | dirty_done;
            dirty_valid[1] <= dirty_valid[1] & dirty_done;
        end else begin
            dirty_valid[0] <= dirty_valid[0] | dirty_done;
            dirty_valid[1] <= dirty_valid[1] | (dirty_valid[0] & dirty_done);
        end
    end

    always @(posedge clk) begin
        if (dirty_send)
            dirty_head <= dirty_valid[1] ? dirty_next : node_or;
        else if (dirty_first)
            dirty_head <= node_or;
        if (dirty_second)
            dirty_next <= node_or;
    end

    assign wake_valid = fetch_wake_valid | dirty_valid[0];
    assign wake_node  = fetch_wake_valid ? fetch_wake_node : dirty_head;
    assign wake_kind  = fetch_wake_valid ? fetch_wake_kind : WAKE_DIRTY;

    // GRANT REGISTER
    wire check_grant = res_valid & (kind_or == KIND_GRANT);
    wire grant_load  = check_grant | direct_valid;

    wire [1:0] grant_status = direct_valid  ? direct_status :
                              error_or      ? STATUS_INTEGRITY :
                              saturated_or  ? STATUS_SATURATED :
                              STATUS_OK;

    wire grant_zero = direct_valid | error_or;

    wire [13:0] grant_id = direct_valid ? direct_id : tag_or[19:6];

    always @(posedge clk) begin
        if (grant_rst)
            gnt_valid <= 1'b0;
        else
            gnt_valid <= grant_load;
    end

    wire grant_clk;

    itree_clock_gate u_grant_gate (
        .clk       (clk),
        .enable    (grant_load | rst),
        .scan_en   (scan_en),
        .gated_clk (grant_clk)
    );

    always @(posedge grant_clk) begin
        if (rst)
            gnt_data <= 72'd0;
        else
            gnt_data <= {grant_status, grant_id, grant_zero ? 56'd0 : counter_or};
    end

endmodule
