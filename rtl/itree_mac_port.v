// MAC engine port: frame arbitration, beats and answer routing.
module itree_mac_port (
    input  wire         clk,
    input  wire         por,
    input  wire         quiesce,
    input  wire         scan_en,
    input  wire [3:0]   channel,           // ring_node_id

    input  wire         verify_valid,      // fetch unit
    input  wire [1:0]   verify_tag,
    output wire         verify_start,      // frame of verify_tag started
    input  wire [255:0] verify_beat,       // beat frame_beat of fill buffer frame_tag
    input  wire         sign_valid,        // write-back unit
    input  wire         sign_tag,
    output wire         sign_start,
    input  wire [255:0] sign_beat,
    output reg  [2:0]   frame_tag,
    output reg  [1:0]   frame_beat,        // data beat loaded next, 1 to 3

    output reg          answer_valid,
    output reg  [2:0]   answer_tag,
    output reg  [63:0]  answer_mac,
    output reg          mac_idle,

    output reg          mac_req_valid,
    input  wire         mac_req_ready,
    output reg  [255:0] mac_req_data,
    output reg          mac_req_last,
    input  wire         mac_rsp_valid,
    input  wire [2:0]   mac_rsp_tag,
    input  wire [63:0]  mac_rsp_data
);

    localparam [15:0] MESSAGE_BITS = 16'd544;

    // Frame state and tag records are reset by por_n alone: a core reset
    // finishes an open frame and waits for its answers.

    // FRAME CONTROL
    reg frame_open;

    // A header loads only into an empty beat register, so mac_req_ready never
    // reaches the fill and write-back buffer states through the start pulses.
    wire slot_free   = !mac_req_valid | mac_req_ready;
    wire start       = !mac_req_valid & !frame_open & !quiesce & (verify_valid | sign_valid);
    wire start_sign  = !verify_valid;
    wire load_beat   = slot_free & frame_open;
    wire load        = start | load_beat;
    wire final_beat  = (frame_beat == 2'd3);

    assign verify_start = start & !start_sign;
    assign sign_start   = start & start_sign;

    wire [2:0] start_tag = start_sign ? {2'b10, sign_tag} : {1'b0, verify_tag};

    always @(posedge clk) begin
        if (por) begin
            frame_open <= 1'b0;
            frame_beat <= 2'd1;
        end else if (start) begin
            frame_open <= 1'b1;
            frame_beat <= 2'd1;
        end else if (load_beat) begin
            frame_open <= !final_beat;
            frame_beat <= frame_beat + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (start)
            frame_tag <= start_tag;
    end

    // BEAT REGISTER
    wire [255:0] header = {224'd0, channel, 1'b0, start_sign, start_tag, 7'd0, MESSAGE_BITS};

    always @(posedge clk) begin
        if (por) begin
            mac_req_valid <= 1'b0;
            mac_req_last  <= 1'b0;
        end else if (load) begin
            mac_req_valid <= 1'b1;
            mac_req_last  <= load_beat & final_beat;
        end else if (mac_req_ready) begin
            mac_req_valid <= 1'b0;
            mac_req_last  <= 1'b0;
        end
    end

    wire beat_clk;

    itree_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always @(posedge beat_clk) begin
        if (start)
            mac_req_data <= header;
        else if (frame_tag[2])
            mac_req_data <= sign_beat;
        else
            mac_req_data <= verify_beat;
    end

    // ANSWERS
    always @(posedge clk) begin
        if (por)
            answer_valid <= 1'b0;
        else
            answer_valid <= mac_rsp_valid;
    end

    always @(posedge clk) begin
        answer_tag <= mac_rsp_tag;
        answer_mac <= mac_rsp_data;
    end

    // TAG RECORDS
    reg  [5:0] outstanding;
    wire [5:0] started;
    wire [5:0] answered;

    genvar t;
    generate
        for (t = 0; t < 6; t = t + 1) begin : g_tag
            assign started[t]  = start & (start_tag == t);
            assign answered[t] = answer_valid & (answer_tag == t);
        end
    endgenerate

    always @(posedge clk) begin
        if (por)
            outstanding <= 6'd0;
        else
            outstanding <= (outstanding | started) & ~answered;
    end

    always @(posedge clk) begin
        mac_idle <= !frame_open & !mac_req_valid & (outstanding == 6'd0);
    end

endmodule
