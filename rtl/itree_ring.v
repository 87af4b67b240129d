// Ring node and the ring side of the register handshake.
module itree_ring (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire [3:0]  ring_node_id,
    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [31:0] ring_out_data,
    output reg         csr_req,            // to the core side
    output reg  [7:0]  csr_register,       // holding register, not reset
    output reg  [31:0] csr_data,           // holding register, not reset
    input  wire        csr_ack,            // clk domain, synchronized here
    input  wire        err_valid,          // clk domain, synchronized here
    input  wire [29:0] err_node            // stable while err_valid is high
);

    localparam [1:0] KIND_REQUEST  = 2'd1;
    localparam [1:0] KIND_RESPONSE = 2'd2;

    localparam [7:0] REG_PROT_BASE_LO  = 8'h00;
    localparam [7:0] REG_PROT_BASE_HI  = 8'h01;
    localparam [7:0] REG_TREE_BASE_LO  = 8'h02;
    localparam [7:0] REG_TREE_BASE_HI  = 8'h03;
    localparam [7:0] REG_ROOT_INDEX    = 8'h05;
    localparam [7:0] REG_ROOT_VALUE_LO = 8'h06;
    localparam [7:0] REG_ROOT_VALUE_HI = 8'h07;
    localparam [7:0] REG_ERR_NODE      = 8'h10;

    // SYNCHRONIZERS
    wire ack_sync;
    wire err_sync;

    itree_sync u_ack_sync (
        .clk      (ring_clk),
        .data_in  (csr_ack),
        .data_out (ack_sync)
    );

    itree_sync u_err_sync (
        .clk      (ring_clk),
        .data_in  (err_valid),
        .data_out (err_sync)
    );

    // INPUT STAGE
    reg        in_valid;
    reg [31:0] in_data;
    reg        expect_data;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            in_valid    <= 1'b0;
            expect_data <= 1'b0;
        end else begin
            in_valid    <= ring_in_valid;
            expect_data <= in_valid & !expect_data;
        end
    end

    always @(posedge ring_clk) begin
        in_data <= ring_in_data;
    end

    // FRAME DECODE
    wire header = in_valid & !expect_data;
    wire beat   = in_valid & expect_data;
    wire busy   = csr_req | ack_sync;

    wire consume = header & (in_data[31:30] == KIND_REQUEST) & (in_data[29:26] == ring_node_id);

    reg       consuming;
    reg       write;
    reg       refused;
    reg [7:0] register;

    always @(posedge ring_clk) begin
        if (ring_rst)
            consuming <= 1'b0;
        else if (header)
            consuming <= consume;
    end

    always @(posedge ring_clk) begin
        if (header) begin
            write    <= in_data[25];
            refused  <= in_data[25] & busy;
            register <= in_data[7:0];
        end
    end

    wire accept = beat & consuming & write & !refused;

    // SHADOW REGISTERS
    // Reads return the last value written over the ring. These registers are
    // not reset, so that a ring reset leaves them equal to the core copies.
    reg [31:0] prot_base_lo;
    reg [15:0] prot_base_hi;
    reg [31:0] tree_base_lo;
    reg [15:0] tree_base_hi;
    reg [5:0]  root_index;
    reg [31:0] root_value_lo;
    reg [23:0] root_value_hi;
    reg        err_seen;
    reg [29:0] err_copy;

    always @(posedge ring_clk) begin
        if (accept & (register == REG_PROT_BASE_LO))
            prot_base_lo <= in_data;
        if (accept & (register == REG_PROT_BASE_HI))
            prot_base_hi <= in_data[15:0];
        if (accept & (register == REG_TREE_BASE_LO))
            tree_base_lo <= in_data;
        if (accept & (register == REG_TREE_BASE_HI))
            tree_base_hi <= in_data[15:0];
        if (accept & (register == REG_ROOT_INDEX))
            root_index <= in_data[5:0];
        if (accept & (register == REG_ROOT_VALUE_LO))
            root_value_lo <= in_data;
        if (accept & (register == REG_ROOT_VALUE_HI))
            root_value_hi <= in_data[23:0];
    end

    always @(posedge ring_clk) begin
        if (ring_rst)
            err_seen <= 1'b0;
        else
            err_seen <= err_sync;
    end

    always @(posedge ring_clk) begin
        if (err_sync)
            err_copy <= err_node;
    end

    reg [31:0] read_value;

    always @(*) begin
        case (register)
            REG_PROT_BASE_LO:  read_value = prot_base_lo;
            REG_PROT_BASE_HI:  read_value = {16'd0, prot_base_hi};
            REG_TREE_BASE_LO:  read_value = tree_base_lo;
            REG_TREE_BASE_HI:  read_value = {16'd0, tree_base_hi};
            REG_ROOT_INDEX:    read_value = {26'd0, root_index};
            REG_ROOT_VALUE_LO: read_value = root_value_lo;
            REG_ROOT_VALUE_HI: read_value = {8'd0, root_value_hi};
            REG_ERR_NODE:      read_value = {err_seen, 1'b0, err_copy};
            default:           read_value = 32'd0;
        endcase
    end

    // HANDSHAKE
    always @(posedge ring_clk) begin
        if (ring_rst)
            csr_req <= 1'b0;
        else if (accept)
            csr_req <= 1'b1;
        else if (ack_sync)
            csr_req <= 1'b0;
    end

    always @(posedge ring_clk) begin
        if (accept) begin
            csr_register <= register;
            csr_data     <= in_data;
        end
    end

    // RESPONSE AND FORWARDING
    reg        middle_valid;
    reg [31:0] middle_data;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            middle_valid   <= 1'b0;
            ring_out_valid <= 1'b0;
        end else begin
            middle_valid   <= in_valid;
            ring_out_valid <= middle_valid;
        end
    end

    always @(posedge ring_clk) begin
        if (consume)
            middle_data <= {KIND_RESPONSE, in_data[29:25], in_data[25] & busy, in_data[23:0]};
        else if (beat & consuming & !write)
            middle_data <= read_value;
        else
            middle_data <= in_data;
        ring_out_data <= middle_data;
    end

endmodule
