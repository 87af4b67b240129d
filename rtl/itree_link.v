// Metadata link port: request arbitration, credits and response routing.
module itree_link (
    input  wire         clk,
    input  wire         por,
    input  wire         block_rst,         // frees every fill buffer, a cycle later
    input  wire         quiesce,
    input  wire         scan_en,
    input  wire [47:0]  tree_base,

    input  wire         read_valid,        // fetch unit
    output wire         read_ready,
    input  wire [1:0]   read_tag,
    input  wire [29:0]  read_node,

    input  wire         write_valid,       // write-back unit
    output wire         write_ready,
    input  wire         write_tag,
    input  wire [29:0]  write_node,
    input  wire [511:0] write_data,

    output wire [3:0]   response_load,     // load md_rsp_data into fill buffer i
    output reg          response_valid,    // a fill buffer was loaded at the last edge
    output reg  [1:0]   response_tag,
    input  wire [3:0]   buffer_release,    // fill buffer i is free again
    output reg          link_idle,

    output reg          md_req_valid,
    output reg          md_req_write,
    output reg  [2:0]   md_req_tag,
    output reg  [47:0]  md_req_addr,
    output reg  [511:0] md_req_data,
    input  wire         md_req_credit,
    input  wire         md_rsp_valid,
    input  wire [2:0]   md_rsp_tag,
    output reg          md_rsp_credit
);

    // The credits and the tag records are reset by por_n alone, because a
    // core reset drains through them.

    // BAND RESET
    // block_rst takes a register of its own here, kept in the south band.
    reg rst;

    always @(posedge clk) begin
        rst <= block_rst;
    end

    // REQUEST CREDITS
    reg       credit_in;
    reg [3:0] request_credits;
    reg       offer_valid;
    reg       offer_tag;

    // A write goes out only once its offer has been registered here, and only
    // while the write-back unit still offers the same buffer. The address is
    // then computed from the registered copy, so the write-back buffer state
    // never reaches the adder.
    wire can_send   = !quiesce & (request_credits != 4'd0);
    wire send_write = can_send & offer_valid & write_valid & (write_tag == offer_tag);
    wire send_read  = can_send & !offer_valid & !write_valid & read_valid;
    wire send       = send_write | send_read;

    assign write_ready = send_write;
    assign read_ready  = send_read;

    always @(posedge clk) begin
        if (por) begin
            credit_in       <= 1'b0;
            request_credits <= 4'd0;
        end else begin
            credit_in       <= md_req_credit;
            request_credits <= request_credits + {3'd0, credit_in} - {3'd0, send};
        end
    end

    // WRITE OFFER
    reg [29:0] offer_node;
    reg        data_write;                // copy of offer_valid for the data register

    always @(posedge clk) begin
        if (por) begin
            offer_valid <= 1'b0;
            data_write  <= 1'b0;
        end else begin
            offer_valid <= write_valid & !send_write;
            data_write  <= write_valid & !send_write;
        end
    end

    always @(posedge clk) begin
        offer_tag  <= write_tag;
        offer_node <= write_node;
    end

    // ADDRESS
    // Level k starts at the sum of 2^(27-3j) for j < k. The index of a
    // level-k node is below 2^(27-3k), so offset and index never overlap.
    // TREE_BASE comes from the register block in the north band and is taken
    // here a cycle later, which is safe because it only changes while no node
    // is held.
    reg [47:0] base;

    always @(posedge clk) begin
        base <= tree_base;
    end

    wire [29:0] node = offer_valid ? offer_node : read_node;
    wire [2:0]  level = node[29:27];

    wire [27:0] level_start;

    assign level_start[27]    = (level >= 3'd1);
    assign level_start[26:25] = 2'd0;
    assign level_start[24]    = (level >= 3'd2);
    assign level_start[23:22] = 2'd0;
    assign level_start[21]    = (level >= 3'd3);
    assign level_start[20:19] = 2'd0;
    assign level_start[18]    = (level >= 3'd4);
    assign level_start[17:16] = 2'd0;
    assign level_start[15]    = (level >= 3'd5);
    assign level_start[14:13] = 2'd0;
    assign level_start[12]    = (level >= 3'd6);
    assign level_start[11:10] = 2'd0;
    assign level_start[9]     = (level == 3'd7);
    assign level_start[8:0]   = 9'd0;

    wire [47:0] node_address = base + {20'd0, level_start | {1'b0, node[26:0]}};

    // REQUEST REGISTER
    // Address, tag and kind load in every cycle and are only looked at with
    // md_req_valid, which keeps the send decision off their inputs.
    always @(posedge clk) begin
        if (por)
            md_req_valid <= 1'b0;
        else
            md_req_valid <= send;
    end

    always @(posedge clk) begin
        md_req_write <= offer_valid;
        md_req_tag   <= offer_valid ? {2'b10, offer_tag} : {1'b0, read_tag};
        md_req_addr  <= node_address;
    end

    // Reads carry zero data, and a read is only sent without an offer.
    wire data_clk;

    itree_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (send),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        md_req_data <= write_data & {512{data_write}};
    end

    // RESPONSES
    // The fill buffers take md_rsp_data straight from the pins.
    assign response_load[0] = md_rsp_valid & (md_rsp_tag == 3'd0);
    assign response_load[1] = md_rsp_valid & (md_rsp_tag == 3'd1);
    assign response_load[2] = md_rsp_valid & (md_rsp_tag == 3'd2);
    assign response_load[3] = md_rsp_valid & (md_rsp_tag == 3'd3);

    always @(posedge clk) begin
        if (por)
            response_valid <= 1'b0;
        else
            response_valid <= md_rsp_valid & !md_rsp_tag[2];
    end

    always @(posedge clk) begin
        response_tag <= md_rsp_tag[1:0];
    end

    // TAG RECORDS
    reg  [3:0] outstanding;
    reg  [3:0] held;
    wire [3:0] read_sent;
    wire [3:0] response_seen;
    wire [3:0] freed;

    assign read_sent[0] = send_read & (read_tag == 2'd0);
    assign read_sent[1] = send_read & (read_tag == 2'd1);
    assign read_sent[2] = send_read & (read_tag == 2'd2);
    assign read_sent[3] = send_read & (read_tag == 2'd3);

    assign response_seen[0] = response_valid & (response_tag == 2'd0);
    assign response_seen[1] = response_valid & (response_tag == 2'd1);
    assign response_seen[2] = response_valid & (response_tag == 2'd2);
    assign response_seen[3] = response_valid & (response_tag == 2'd3);

    // A buffer still holding a response at a block reset returns its credit.
    assign freed = held & (buffer_release | {4{rst}});

    always @(posedge clk) begin
        if (por) begin
            outstanding <= 4'd0;
            held        <= 4'd0;
        end else begin
            outstanding <= (outstanding | read_sent) & ~response_seen;
            held        <= (held | response_seen) & ~freed;
        end
    end

    always @(posedge clk) begin
        link_idle <= (outstanding == 4'd0);
    end

    // RESPONSE CREDITS
    // After por_n the four initial credits go out one per cycle.
    reg  [2:0] credits_owed;
    wire [2:0] freed_count = {2'd0, freed[0]} + {2'd0, freed[1]} + {2'd0, freed[2]} + {2'd0, freed[3]};
    wire       credit_out  = (credits_owed != 3'd0);

    always @(posedge clk) begin
        if (por) begin
            credits_owed  <= 3'd4;
            md_rsp_credit <= 1'b0;
        end else begin
            credits_owed  <= credits_owed + freed_count - {2'd0, credit_out};
            md_rsp_credit <= credit_out;
        end
    end

endmodule
