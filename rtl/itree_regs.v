// Core side of the register handshake and the core-domain registers.
module itree_regs (
    input  wire        clk,
    input  wire        por,
    input  wire        ring_core_rst,
    input  wire        hold,               // core reset in progress: register writes wait
    input  wire        csr_req,            // ring_clk domain, synchronized here
    input  wire [7:0]  csr_register,       // stable while csr_req is high
    input  wire [31:0] csr_data,           // stable while csr_req is high
    output reg         csr_ack,            // to the ring node
    output reg  [47:0] prot_base,          // line address of the protected region
    output reg  [47:0] tree_base,          // line address of the tree metadata
    output reg         inj_arm,            // one-cycle pulse
    output reg  [1:0]  inj_bank,
    output reg  [2:0]  inj_word,
    output reg         inj_double,
    output reg         root_write_valid,   // one-cycle pulse
    output reg  [5:0]  root_write_index,
    output reg  [55:0] root_write_value,
    input  wire        err_valid,          // ERR_NODE latch of the write-back unit
    input  wire [29:0] err_node,
    output reg         err_copy_valid,     // to the ring node
    output reg  [29:0] err_copy_node       // stable while err_copy_valid is high
);

    localparam [7:0] REG_PROT_BASE_LO  = 8'h00;
    localparam [7:0] REG_PROT_BASE_HI  = 8'h01;
    localparam [7:0] REG_TREE_BASE_LO  = 8'h02;
    localparam [7:0] REG_TREE_BASE_HI  = 8'h03;
    localparam [7:0] REG_ECC_INJECT    = 8'h04;
    localparam [7:0] REG_ROOT_INDEX    = 8'h05;
    localparam [7:0] REG_ROOT_VALUE_LO = 8'h06;
    localparam [7:0] REG_ROOT_VALUE_HI = 8'h07;

    // LOCAL RESET
    // The core registers clear and hold one edge late, from local copies that
    // keep the wide reset nets away from the write decode. A write applied at
    // the first edge of a reset is ordered before that reset, which the
    // asynchronous ring allows.
    reg por_local;
    reg hold_local;

    always @(posedge clk) begin
        por_local  <= por;
        hold_local <= hold;
    end

    // HANDSHAKE
    wire req_sync;
    reg  armed;

    itree_sync u_req_sync (
        .clk      (clk),
        .data_in  (csr_req),
        .data_out (req_sync)
    );

    // After a ring reset, a request still high belongs to a transfer from
    // before the reset. It is acknowledged without effect, so the last write
    // is never applied twice. A power-on reset leaves the ring side running
    // and keeps armed, so a write that is crossing is applied after it.
    wire apply = req_sync & armed & !csr_ack & !hold_local;

    always @(posedge clk) begin
        if (ring_core_rst) begin
            csr_ack <= 1'b0;
            armed   <= 1'b0;
        end else if (por_local) begin
            csr_ack <= 1'b0;
        end else if (!req_sync) begin
            csr_ack <= 1'b0;
            armed   <= 1'b1;
        end else if (!armed | apply) begin
            csr_ack <= 1'b1;
        end
    end

    // CORE REGISTERS
    always @(posedge clk) begin
        if (por_local) begin
            prot_base <= 48'd0;
            tree_base <= 48'd0;
        end else if (apply) begin
            if (csr_register == REG_PROT_BASE_LO)
                prot_base[31:0] <= csr_data;
            if (csr_register == REG_PROT_BASE_HI)
                prot_base[47:32] <= csr_data[15:0];
            if (csr_register == REG_TREE_BASE_LO)
                tree_base[31:0] <= csr_data;
            if (csr_register == REG_TREE_BASE_HI)
                tree_base[47:32] <= csr_data[15:0];
        end
    end

    always @(posedge clk) begin
        if (por_local) begin
            inj_arm          <= 1'b0;
            root_write_valid <= 1'b0;
        end else begin
            inj_arm          <= apply & (csr_register == REG_ECC_INJECT) & csr_data[0];
            root_write_valid <= apply & (csr_register == REG_ROOT_VALUE_HI);
        end
    end

    always @(posedge clk) begin
        if (apply & (csr_register == REG_ECC_INJECT)) begin
            inj_bank   <= csr_data[2:1];
            inj_word   <= csr_data[5:3];
            inj_double <= csr_data[6];
        end
        if (apply & (csr_register == REG_ROOT_INDEX))
            root_write_index <= csr_data[5:0];
        if (apply & (csr_register == REG_ROOT_VALUE_LO))
            root_write_value[31:0] <= csr_data;
        if (apply & (csr_register == REG_ROOT_VALUE_HI))
            root_write_value[55:32] <= csr_data[23:0];
    end

    // ERR_NODE COPY
    // The node is taken once with the valid bit and then held, so the ring
    // side may sample it whenever its synchronized valid is high.
    always @(posedge clk) begin
        if (por_local)
            err_copy_valid <= 1'b0;
        else
            err_copy_valid <= err_valid;
    end

    always @(posedge clk) begin
        if (err_valid & !err_copy_valid)
            err_copy_node <= err_node;
    end

endmodule
