// Root unit: the 64 root counters, answering probes and increments like a bank.
module itree_root (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    // REQUEST
    input  wire        req_valid,
    input  wire [2:0]  req_op,
    input  wire [5:0]  req_index,
    input  wire [29:0] req_node,
    input  wire [19:0] req_tag,

    // REGISTER WRITE AND CLEAR
    input  wire        write_valid,     // one-cycle pulse
    input  wire [5:0]  write_index,
    input  wire [55:0] write_value,
    input  wire        clear,

    // COUNTER FILE
    output wire        file_read_enable,
    output wire [5:0]  file_read_address,
    input  wire [63:0] file_read_data,
    output wire        file_write_enable,
    output wire [5:0]  file_write_address,
    output wire [63:0] file_write_data,

    // RESULT
    output reg         rsp_valid,
    output reg  [2:0]  rsp_kind,
    output reg  [2:0]  rsp_op,
    output reg  [29:0] rsp_node,
    output reg  [19:0] rsp_tag,
    output reg  [55:0] rsp_counter,
    output reg         rsp_saturated
);

    localparam OP_PROBE = 3'd2;
    localparam OP_PINC  = 3'd3;
    localparam OP_NOP   = 3'd7;

    localparam KIND_PROBE_HIT = 3'd2;
    localparam KIND_DONE      = 3'd4;

    localparam [55:0] COUNTER_MAX = {56{1'b1}};

    // COUNTER FILE
    reg         write_stage_valid;
    reg  [5:0]  write_stage_index;
    reg  [55:0] write_stage_value;

    wire [55:0] read_data = file_read_data[55:0];

    assign file_read_enable   = req_valid & ((req_op == OP_PROBE) | (req_op == OP_PINC));
    assign file_read_address  = req_index;
    assign file_write_enable  = write_stage_valid;
    assign file_write_address = write_stage_index;
    assign file_write_data    = {8'd0, write_stage_value};

    // STAGE A
    reg        a_valid;
    reg [2:0]  a_op;
    reg [5:0]  a_index;
    reg [29:0] a_node;
    reg [19:0] a_tag;

    // Like a bank, the unit answers every op but NOP.
    always @(posedge clk) begin
        if (rst)
            a_valid <= 1'b0;
        else
            a_valid <= req_valid & (req_op != OP_NOP);
    end

    wire a_clk;

    itree_clock_gate u_a_gate (
        .clk       (clk),
        .enable    (req_valid),
        .scan_en   (scan_en),
        .gated_clk (a_clk)
    );

    always @(posedge a_clk) begin
        a_op    <= req_op;
        a_index <= req_index;
        a_node  <= req_node;
        a_tag   <= req_tag;
    end

    // The file is written two cycles after its read, so the last two writes are forwarded.
    reg        last_write_valid;
    reg [5:0]  last_write_index;
    reg [55:0] last_write_value;

    wire forward_b = write_stage_valid & (write_stage_index == a_index);
    wire forward_c = last_write_valid & (last_write_index == a_index);

    wire [55:0] current = forward_b ? write_stage_value :
                          forward_c ? last_write_value :
                          read_data;

    wire        saturated   = current == COUNTER_MAX;
    wire [55:0] incremented = saturated ? current : current + 56'd1;
    wire        a_pinc      = a_valid & (a_op == OP_PINC);

    // WRITE STAGE
    reg        pending_valid;
    reg [5:0]  pending_index;
    reg [55:0] pending_value;
    reg [5:0]  clear_index;

    // A register write waits for a cycle in which no increment writes back.
    wire pending_take = pending_valid & !clear & !a_pinc;

    always @(posedge clk) begin
        if (!clear)
            clear_index <= 6'd0;
        else
            clear_index <= clear_index + 6'd1;
    end

    always @(posedge clk) begin
        if (rst)
            pending_valid <= 1'b0;
        else if (write_valid)
            pending_valid <= 1'b1;
        else if (pending_take)
            pending_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (write_valid) begin
            pending_index <= write_index;
            pending_value <= write_value;
        end
    end

    // The clear may run while rst is still asserted, so it bypasses the reset.
    wire write_load = clear | (!rst & (a_pinc | pending_take));

    always @(posedge clk) begin
        write_stage_valid <= write_load;
        last_write_valid  <= clear | (!rst & write_stage_valid);
    end

    wire write_clk;
    wire last_write_clk;

    itree_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_load),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    itree_clock_gate u_last_write_gate (
        .clk       (clk),
        .enable    (write_stage_valid),
        .scan_en   (scan_en),
        .gated_clk (last_write_clk)
    );

    always @(posedge write_clk) begin
        if (clear) begin
            write_stage_index <= clear_index;
            write_stage_value <= 56'd0;
        end else if (a_pinc) begin
            write_stage_index <= a_index;
            write_stage_value <= incremented;
        end else begin
            write_stage_index <= pending_index;
            write_stage_value <= pending_value;
        end
    end

    always @(posedge last_write_clk) begin
        last_write_index <= write_stage_index;
        last_write_value <= write_stage_value;
    end

    // STAGE B
    reg        b_valid;
    reg [2:0]  b_kind;
    reg [2:0]  b_op;
    reg [29:0] b_node;
    reg [19:0] b_tag;
    reg [55:0] b_counter;
    reg        b_saturated;

    always @(posedge clk) begin
        if (rst)
            b_valid <= 1'b0;
        else
            b_valid <= a_valid;
    end

    wire b_clk;

    itree_clock_gate u_b_gate (
        .clk       (clk),
        .enable    (a_valid),
        .scan_en   (scan_en),
        .gated_clk (b_clk)
    );

    always @(posedge b_clk) begin
        b_kind      <= (a_op == OP_PROBE) ? KIND_PROBE_HIT : KIND_DONE;
        b_op        <= a_op;
        b_node      <= a_node;
        b_tag       <= a_tag;
        b_counter   <= (a_op == OP_PINC) ? incremented : current;
        b_saturated <= (a_op == OP_PINC) & saturated;
    end

    // STAGE C
    reg        c_valid;
    reg [2:0]  c_kind;
    reg [2:0]  c_op;
    reg [29:0] c_node;
    reg [19:0] c_tag;
    reg [55:0] c_counter;
    reg        c_saturated;

    always @(posedge clk) begin
        if (rst)
            c_valid <= 1'b0;
        else
            c_valid <= b_valid;
    end

    wire c_clk;

    itree_clock_gate u_c_gate (
        .clk       (clk),
        .enable    (b_valid),
        .scan_en   (scan_en),
        .gated_clk (c_clk)
    );

    always @(posedge c_clk) begin
        c_kind      <= b_kind;
        c_op        <= b_op;
        c_node      <= b_node;
        c_tag       <= b_tag;
        c_counter   <= b_counter;
        c_saturated <= b_saturated;
    end

    // STAGE D
    reg        d_valid;
    reg [2:0]  d_kind;
    reg [2:0]  d_op;
    reg [29:0] d_node;
    reg [19:0] d_tag;
    reg [55:0] d_counter;
    reg        d_saturated;

    always @(posedge clk) begin
        if (rst)
            d_valid <= 1'b0;
        else
            d_valid <= c_valid;
    end

    wire d_clk;

    itree_clock_gate u_d_gate (
        .clk       (clk),
        .enable    (c_valid),
        .scan_en   (scan_en),
        .gated_clk (d_clk)
    );

    always @(posedge d_clk) begin
        d_kind      <= c_kind;
        d_op        <= c_op;
        d_node      <= c_node;
        d_tag       <= c_tag;
        d_counter   <= c_counter;
        d_saturated <= c_saturated;
    end

    // RESULT REGISTER
    always @(posedge clk) begin
        if (rst)
            rsp_valid <= 1'b0;
        else
            rsp_valid <= d_valid;
    end

    wire result_clk;

    itree_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (d_valid),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        rsp_kind      <= d_kind;
        rsp_op        <= d_op;
        rsp_node      <= d_node;
        rsp_tag       <= d_tag;
        rsp_counter   <= d_counter;
        rsp_saturated <= d_saturated;
    end

endmodule
