module itree_ring_driver (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [3:0]  node_id,
    output logic        ring_in_valid,
    output logic [31:0] ring_in_data,
    input  logic        ring_out_valid,
    input  logic [31:0] ring_out_data
);

  import itree_tb_pkg::*;

  localparam int LATENCY = 3;        // ring_out sampled three edges after ring_in

  bit judging = 0;
  bit trace = 0;
  logic [63:0] random_state = 64'd5;

  // PREDICTION
  typedef struct {
    bit          valid;
    logic [31:0] data;
    logic [31:0] care;               // bits that must match
    bit          response_header;
    bit          response_data;
  } beat_t;

  beat_t expected [LATENCY];
  int edges_since_release = 0;
  bit in_reset = 1;
  bit first_reset_edge = 0;
  int phase = 0;
  bit frame_consumed = 0;
  bit frame_write = 0;
  logic [7:0] frame_register = 8'd0;
  longint edges = 0;
  longint forwarded = 0;

  // RESPONSES
  int response_count = 0;
  bit response_busy = 0;
  logic [31:0] response_header = 32'd0;
  logic [31:0] response_data = 32'd0;
  bit pending_busy = 0;

  // RING-SIDE REGISTER COPIES
  logic [31:0] shadow [256];
  bit shadow_known [256] = '{default: 0};
  logic [31:0] err_node_expected = 32'd0;
  bit err_node_known = 0;

  bit sending = 0;
  bit scrambling = 0;
  int reset_edges = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    for (int i = 0; i < LATENCY; i++)
      expected[i] = '{valid: 0, data: 32'd0, care: 32'd0, response_header: 0, response_data: 0};
  end

  function automatic int random_range(int low, int high);
    return tree_calc::range(random_state, low, high);
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] register);
    case (register)
      REG_PROT_BASE_LO, REG_TREE_BASE_LO, REG_ROOT_VALUE_LO: return 32'hFFFF_FFFF;
      REG_PROT_BASE_HI, REG_TREE_BASE_HI: return 32'h0000_FFFF;
      REG_ROOT_INDEX: return 32'h0000_003F;
      REG_ROOT_VALUE_HI: return 32'h00FF_FFFF;
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit register_writable(logic [7:0] register);
    return register <= REG_ROOT_VALUE_HI && register != REG_ECC_INJECT;
  endfunction

  // Value and mask expected from a read of a register.
  function automatic void read_expectation(logic [7:0] register, output logic [31:0] value,
                                           output logic [31:0] care);
    value = 32'd0;
    care = 32'd0;
    if (register == REG_ERR_NODE) begin
      care = err_node_known ? 32'hFFFF_FFFF : 32'h4000_0000;
      value = err_node_known ? err_node_expected : 32'd0;
    end else if (register == REG_ECC_INJECT || register_mask(register) == 32'd0) begin
      care = 32'hFFFF_FFFF;
    end else if (shadow_known[register]) begin
      care = register_mask(register);
      value = shadow[register] & care;
    end
  endfunction

  function automatic beat_t predict(logic valid, logic [31:0] data);
    beat_t beat;
    beat = '{valid: valid, data: data, care: 32'hFFFF_FFFF, response_header: 0, response_data: 0};
    if (!valid) begin
      if (phase == 1 && judging && !scrambling)
        bench_error("ring frame cut after its header beat by the bench");
      phase = 0;
      beat.care = 32'd0;
      return beat;
    end
    if (phase == 0) begin
      frame_consumed = data[31:30] == 2'd1 && data[29:26] == node_id;
      frame_write = data[25];
      frame_register = data[7:0];
      if (frame_consumed) begin
        beat.data = {2'd2, data[29:0]};
        beat.care = 32'hFEFF_FFFF;
        beat.response_header = 1;
      end
      phase = 1;
    end else begin
      if (frame_consumed) begin
        beat.response_data = 1;
        if (!frame_write)
          read_expectation(frame_register, beat.data, beat.care);
      end
      phase = 0;
    end
    return beat;
  endfunction

  always @(posedge ring_clk) begin
    beat_t due;
    edges = edges + 1;
    // Judged from the third edge of the first ring reset, for the same
    // reason as the core ports.
    if (!ring_rst_n && reset_edges < 3)
      reset_edges = reset_edges + 1;
    if (reset_edges >= 3)
      judging = 1;
    due = expected[LATENCY - 1];
    for (int i = LATENCY - 1; i > 0; i--)
      expected[i] = expected[i - 1];

    // OUTPUT CHECK
    if (judging) begin
      if (ring_out_valid !== due.valid) begin
        if (!(first_reset_edge && !ring_out_valid))
          bench_error($sformatf("ring_out_valid %b, expected %b", ring_out_valid, due.valid));
      end else if (due.valid && ((ring_out_data ^ due.data) & due.care) != 32'd0) begin
        bench_error($sformatf("ring_out_data %h, expected %h (mask %h)", ring_out_data, due.data, due.care));
      end
      if (ring_out_valid && due.valid) begin
        if (due.response_header) begin
          pending_busy = ring_out_data[24];
          response_header = ring_out_data;
          if (!frame_write_of(ring_out_data) && ring_out_data[24])
            bench_error("ring read answered with busy set");
        end else if (due.response_data) begin
          response_busy = pending_busy;
          response_data = ring_out_data;
          if (!response_busy && response_header[25] && register_writable(response_header[7:0])) begin
            shadow[response_header[7:0]] = ring_out_data;
            shadow_known[response_header[7:0]] = 1;
          end
          response_count = response_count + 1;
        end else begin
          forwarded = forwarded + 1;
        end
      end
    end
    first_reset_edge = 0;
    if (trace)
      $display("trace ring edge %0d: rst_n %b in %b %h out %b %h", edges, ring_rst_n, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);

    // INPUT
    if (!ring_rst_n) begin
      if (!in_reset)
        first_reset_edge = 1;
      in_reset = 1;
      edges_since_release = 0;
      phase = 0;
      for (int i = 0; i < LATENCY; i++)
        expected[i] = '{valid: 0, data: 32'd0, care: 32'd0, response_header: 0, response_data: 0};
      for (int i = 0; i < 256; i++)
        shadow_known[i] = 0;
    end else begin
      in_reset = 0;
      if (edges_since_release < 1000000)
        edges_since_release = edges_since_release + 1;
      // Frames before the third edge after release are dropped by the node.
      if (edges_since_release >= 3)
        expected[0] = predict(ring_in_valid, ring_in_data);
      else
        expected[0] = '{valid: 0, data: 32'd0, care: 32'd0, response_header: 0, response_data: 0};
    end
  end

  function automatic bit frame_write_of(logic [31:0] header);
    return header[25];
  endfunction

  // FRAME SENDING
  // Tasks queue beats and the always block below drives them, so that the
  // ring inputs change only after the node has sampled them.
  typedef struct {
    logic [31:0] data;
  } queued_beat_t;

  queued_beat_t beat_queue [$];
  longint beats_driven = 0;

  always @(posedge ring_clk) begin
    if (scrambling) begin
      ring_in_valid <= 1'(random_range(0, 1));
      ring_in_data <= 32'(random_range(0, 32'h7FFF_FFFF)) ^ (32'(random_range(0, 1)) << 31);
    end else if (beat_queue.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= beat_queue.pop_front().data;
      beats_driven = beats_driven + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 32'd0;
    end
  end

  // Returns once both beats have been sampled by the node.
  task automatic send_frame(logic [31:0] header, logic [31:0] data);
    longint last;
    while (sending)
      @(posedge ring_clk);
    sending = 1;
    beat_queue.push_back('{data: header});
    beat_queue.push_back('{data: data});
    last = beats_driven + longint'(beat_queue.size());
    while (beats_driven < last)
      @(posedge ring_clk);
    @(posedge ring_clk);
    sending = 0;
  endtask

  // Waits for the response to the frame just sent. Returns 0 when none came.
  task automatic wait_response(int earlier, output bit seen);
    seen = 0;
    for (int i = 0; i < 3 * LATENCY + 4; i++) begin
      if (response_count != earlier) begin
        seen = 1;
        return;
      end
      @(posedge ring_clk);
    end
  endtask

  // REGISTER ACCESS
  // One process serves every register access, so that callers stay small.
  logic [7:0] request_register = 8'd0;
  logic [31:0] request_value = 32'd0;
  bit request_write = 0;
  int request_tries = 0;
  int requests = 0;
  int served = 0;
  logic [31:0] served_value = 32'd0;

  task automatic write_register(logic [7:0] register, logic [31:0] value, int tries = 400);
    while (requests != served)
      @(posedge ring_clk);
    request_register = register;
    request_value = value;
    request_write = 1;
    request_tries = tries;
    requests = requests + 1;
    while (served != requests)
      @(posedge ring_clk);
  endtask

  task automatic read_register(logic [7:0] register, output logic [31:0] value);
    while (requests != served)
      @(posedge ring_clk);
    request_register = register;
    request_write = 0;
    requests = requests + 1;
    while (served != requests)
      @(posedge ring_clk);
    value = served_value;
  endtask

  initial begin
    bit seen;
    int earlier;
    forever begin
      while (served == requests)
        @(posedge ring_clk);
      @(posedge ring_clk);
      if (request_write) begin
        for (int attempt = 0; attempt < request_tries; attempt++) begin
          earlier = response_count;
          send_frame({2'd1, node_id, 1'b1, 1'b0, 16'd0, request_register}, request_value);
          wait_response(earlier, seen);
          if (!seen) begin
            bench_error($sformatf("ring write of register %h got no response", request_register));
            break;
          end
          if (response_data != request_value)
            bench_error($sformatf("ring write response data %h, written %h", response_data, request_value));
          if (!response_busy)
            break;
          if (attempt == request_tries - 1)
            bench_error($sformatf("ring write of register %h refused %0d times", request_register, request_tries));
          repeat (random_range(1, 4))
            @(posedge ring_clk);
        end
      end else begin
        earlier = response_count;
        send_frame({2'd1, node_id, 1'b0, 1'b0, 16'd0, request_register}, 32'd0);
        wait_response(earlier, seen);
        if (!seen)
          bench_error($sformatf("ring read of register %h got no response", request_register));
        served_value = response_data;
      end
      served = served + 1;
    end
  end

  // A later write answered with busy = 0 shows that every earlier write has
  // reached the core. ROOT_INDEX is rewritten with its own value for this.
  task automatic confirm_writes();
    write_register(REG_ROOT_INDEX, shadow_known[REG_ROOT_INDEX] ? shadow[REG_ROOT_INDEX] : 32'd0);
  endtask

  // Frames for other nodes and stray kinds, which must pass unchanged.
  task automatic send_foreign(int count);
    logic [3:0] other;
    logic [1:0] kind;
    for (int i = 0; i < count; i++) begin
      other = 4'(random_range(0, 15));
      kind = 2'(random_range(0, 3));
      if (other == node_id && kind == 2'd1)
        kind = 2'd2;
      send_frame({kind, other, 1'(random_range(0, 1)), 1'(random_range(0, 1)), 16'(random_range(0, 65535)),
                  8'(random_range(0, 255))}, 32'(random_range(0, 32'h7FFF_FFFF)) ^ 32'(random_range(0, 3)) << 30);
      if (random_range(0, 1) == 1)
        @(posedge ring_clk);
    end
  endtask

endmodule
