module itree_mac_engine (
    input  logic         clk,
    input  logic         por_n,
    input  logic [3:0]   channel,
    input  logic         mac_req_valid,
    output logic         mac_req_ready,
    input  logic [255:0] mac_req_data,
    input  logic         mac_req_last,
    output logic         mac_rsp_valid,
    output logic [2:0]   mac_rsp_tag,
    output logic [63:0]  mac_rsp_data
);

  import itree_tb_pkg::*;

  // SETTINGS
  int ready_percent = 100;
  int answer_delay_min = 2;
  int answer_delay_max = 8;
  bit in_order = 0;
  bit judging = 0;
  logic [63:0] random_state = 64'd3;
  int epoch [16] = '{default: 0};

  // FRAME STATE
  int beat = 0;                      // beats taken of the open frame
  logic [1:0] frame_kind = 2'd0;
  logic [2:0] frame_tag = 3'd0;
  logic [3:0] frame_channel = 4'd0;
  logic [543:0] message = '0;
  int waiting = 0;                   // cycles valid has waited for ready
  bit tag_busy [8] = '{default: 0};
  int por_edges = 0;
  longint cycle = 0;
  longint last_activity = 0;
  longint frames_verify = 0;
  longint frames_sign = 0;

  typedef struct {
    logic [2:0]  tag;
    logic [63:0] mac;
    longint      due;
  } answer_t;

  answer_t answers [$];
  bit answering = 0;
  logic [2:0] answering_tag = 3'd0;

  // RECORDS FOR THE BENCH
  // Updated with nonblocking assignments, so the bench reads them a cycle later.
  bit done_valid = 0;
  logic [1:0] done_kind = 2'd0;
  logic [2:0] done_tag = 3'd0;
  logic [543:0] done_message = '0;
  logic [543:0] sign_message [2];
  logic [63:0] sign_mac [2];
  int sign_state [2] = '{default: 0};  // 0 none, 1 taken, 2 answered
  int sign_serial [2] = '{default: 0};
  bit scrambling = 0;

  initial begin
    mac_req_ready = 1'b0;
    mac_rsp_valid = 1'b0;
    mac_rsp_tag = 3'd0;
    mac_rsp_data = 64'd0;
  end

  function automatic int random_range(int low, int high);
    return tree_calc::range(random_state, low, high);
  endfunction

  function automatic logic [63:0] key_of(int channel_number);
    return mac_key(channel_number, epoch[channel_number]);
  endfunction

  function automatic int open_frames();
    int count;
    count = (beat != 0) ? 1 : 0;
    for (int t = 0; t < 8; t++)
      if (tag_busy[t])
        count++;
    return count;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    done_valid <= 0;
    if (scrambling) begin
      mac_req_ready <= 1'(random_range(0, 1));
      mac_rsp_valid <= random_range(0, 3) == 0;
      mac_rsp_tag <= 3'(random_range(0, 7));
      mac_rsp_data <= random_step(random_state);
    end else if (!por_n) begin
      beat = 0;
      waiting = 0;
      answers.delete();
      tag_busy = '{default: 0};
      answering = 0;
      por_edges = 0;
      sign_state <= '{default: 0};
      mac_req_ready <= 1'b0;
      mac_rsp_valid <= 1'b0;
    end else begin
      if (por_edges < 1000000)
        por_edges = por_edges + 1;

      // RESULT TAKEN AT THIS EDGE
      if (answering) begin
        tag_busy[answering_tag] = 0;
        if (answering_tag >= 3'd4 && answering_tag <= 3'd5)
          sign_state[answering_tag - 3'd4] <= 2;
        answering = 0;
      end

      // BEATS
      if (judging && beat != 0 && !mac_req_valid)
        bench_error($sformatf("MAC frame tag %0d paused after %0d beats", frame_tag, beat));

      if (judging && mac_req_valid && mac_req_ready) begin
        last_activity = cycle;
        case (beat)
          0: begin
            logic [255:0] header;
            header = mac_req_data;
            frame_kind = header[27:26];
            frame_tag = header[25:23];
            frame_channel = header[31:28];
            if (header[15:0] != 16'd544 || header[22:16] != 7'd0 || header[255:32] != '0)
              bench_error($sformatf("MAC header %h is malformed", header[63:0]));
            if (mac_req_last)
              bench_error("mac_req_last on a header beat");
            if (frame_channel != channel)
              bench_error($sformatf("MAC header channel %0d, ring_node_id is %0d", frame_channel, channel));
            if (frame_kind == 2'd0 && frame_tag > 3'd3)
              bench_error($sformatf("verify frame with tag %0d", frame_tag));
            if (frame_kind == 2'd1 && (frame_tag < 3'd4 || frame_tag > 3'd5))
              bench_error($sformatf("sign frame with tag %0d", frame_tag));
            if (frame_kind > 2'd1)
              bench_error($sformatf("MAC frame of kind %0d", frame_kind));
            if (tag_busy[frame_tag] || (answering && answering_tag == frame_tag))
              bench_error($sformatf("MAC tag %0d reused before its result", frame_tag));
            beat = 1;
          end
          1: begin
            message[255:0] = mac_req_data;
            if (mac_req_last)
              bench_error("mac_req_last on the first message beat");
            beat = 2;
          end
          2: begin
            message[511:256] = mac_req_data;
            if (mac_req_last)
              bench_error("mac_req_last on the second message beat");
            beat = 3;
          end
          default: begin
            answer_t entry;
            message[543:512] = mac_req_data[31:0];
            if (!mac_req_last)
              bench_error("third message beat without mac_req_last");
            if (mac_req_data[255:32] != '0 || message[511:504] != 8'd0 || message[543:542] != 2'd0)
              bench_error("MAC message has nonzero padding");
            if (!node_id_valid(message[541:512]))
              bench_error($sformatf("MAC message names node %h, which does not exist", message[541:512]));
            entry.tag = frame_tag;
            entry.mac = mac_compute(key_of(int'(frame_channel)), message);
            entry.due = cycle + longint'(random_range(answer_delay_min, answer_delay_max));
            answers.push_back(entry);
            tag_busy[frame_tag] = 1;
            done_valid <= 1;
            done_kind <= frame_kind;
            done_tag <= frame_tag;
            done_message <= message;
            if (frame_kind == 2'd1 && frame_tag >= 3'd4 && frame_tag <= 3'd5) begin
              sign_message[frame_tag - 3'd4] <= message;
              sign_mac[frame_tag - 3'd4] <= entry.mac;
              sign_state[frame_tag - 3'd4] <= 1;
              sign_serial[frame_tag - 3'd4] <= sign_serial[frame_tag - 3'd4] + 1;
              frames_sign = frames_sign + 1;
            end else begin
              frames_verify = frames_verify + 1;
            end
            beat = 0;
          end
        endcase
      end

      // READY FOR THE NEXT EDGE
      if (mac_req_valid && !mac_req_ready)
        waiting = waiting + 1;
      else
        waiting = 0;
      mac_req_ready <= (waiting >= MAC_TAKE_CYCLES - 8) || (random_range(1, 100) <= ready_percent);

      // RESULTS
      mac_rsp_valid <= 1'b0;
      if (por_edges >= 2 && answers.size() > 0) begin
        int pick;
        int ready_count;
        pick = -1;
        ready_count = 0;
        foreach (answers[i]) begin
          if (answers[i].due <= cycle) begin
            ready_count++;
            if (pick < 0 || (!in_order && random_range(1, ready_count) == 1))
              pick = i;
          end
        end
        if (pick >= 0) begin
          mac_rsp_valid <= 1'b1;
          mac_rsp_tag <= answers[pick].tag;
          mac_rsp_data <= answers[pick].mac;
          answering = 1;
          answering_tag = answers[pick].tag;
          answers.delete(pick);
          last_activity = cycle;
        end
      end
    end
  end

endmodule
