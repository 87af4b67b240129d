`timescale 1ns / 1ps

module itree_tb;

  import itree_tb_pkg::*;

  // CLOCKS
  real period_ns = 1.1765;
  real ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // PORTS
  logic         por_n = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         chk_valid = 1'b0;
  wire          chk_ready;
  logic [63:0]  chk_data = 64'd0;
  wire          gnt_valid;
  wire  [71:0]  gnt_data;
  wire          md_req_valid;
  wire          md_req_write;
  wire  [2:0]   md_req_tag;
  wire  [47:0]  md_req_addr;
  wire  [511:0] md_req_data;
  wire          md_req_credit;
  wire          md_rsp_valid;
  wire  [2:0]   md_rsp_tag;
  wire  [511:0] md_rsp_data;
  wire          md_rsp_credit;
  wire          mac_req_valid;
  wire          mac_req_ready;
  wire  [255:0] mac_req_data;
  wire          mac_req_last;
  wire          mac_rsp_valid;
  wire  [2:0]   mac_rsp_tag;
  wire  [63:0]  mac_rsp_data;
  wire          ring_in_valid;
  wire  [31:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  logic [3:0]   ring_node_id = 4'd9;
  logic         scan_en = 1'b0;
  logic [10:0]  scan_in = 11'd0;
  wire  [10:0]  scan_out;

  itree dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .por_n          (por_n),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .chk_valid      (chk_valid),
    .chk_ready      (chk_ready),
    .chk_data       (chk_data),
    .gnt_valid      (gnt_valid),
    .gnt_data       (gnt_data),
    .md_req_valid   (md_req_valid),
    .md_req_write   (md_req_write),
    .md_req_tag     (md_req_tag),
    .md_req_addr    (md_req_addr),
    .md_req_data    (md_req_data),
    .md_req_credit  (md_req_credit),
    .md_rsp_valid   (md_rsp_valid),
    .md_rsp_tag     (md_rsp_tag),
    .md_rsp_data    (md_rsp_data),
    .md_rsp_credit  (md_rsp_credit),
    .mac_req_valid  (mac_req_valid),
    .mac_req_ready  (mac_req_ready),
    .mac_req_data   (mac_req_data),
    .mac_req_last   (mac_req_last),
    .mac_rsp_valid  (mac_rsp_valid),
    .mac_rsp_tag    (mac_rsp_tag),
    .mac_rsp_data   (mac_rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  itree_memory u_memory (
    .clk           (clk),
    .por_n         (por_n),
    .md_req_valid  (md_req_valid),
    .md_req_write  (md_req_write),
    .md_req_tag    (md_req_tag),
    .md_req_addr   (md_req_addr),
    .md_req_data   (md_req_data),
    .md_req_credit (md_req_credit),
    .md_rsp_valid  (md_rsp_valid),
    .md_rsp_tag    (md_rsp_tag),
    .md_rsp_data   (md_rsp_data),
    .md_rsp_credit (md_rsp_credit)
  );

  itree_mac_engine u_mac (
    .clk           (clk),
    .por_n         (por_n),
    .channel       (ring_node_id),
    .mac_req_valid (mac_req_valid),
    .mac_req_ready (mac_req_ready),
    .mac_req_data  (mac_req_data),
    .mac_req_last  (mac_req_last),
    .mac_rsp_valid (mac_rsp_valid),
    .mac_rsp_tag   (mac_rsp_tag),
    .mac_rsp_data  (mac_rsp_data)
  );

  itree_ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  itree_ref u_ref ();

  // RUN SETTINGS
  string test_name = "workload";
  logic [63:0] random_state = 64'd1;
  longint time_limit_cycles = 400000;
  longint check_timeout_cycles = 12000;

  always #(ring_period_ns / 2.0) ring_clk = ~ring_clk;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic logic [63:0] random64();
    return random_step(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return tree_calc::range(random_state, low, high);
  endfunction

  function automatic logic [55:0] random_counter(logic [55:0] low, logic [55:0] spread);
    logic [63:0] value;
    value = random64();
    return low + (spread == 56'd0 ? 56'd0 : value[55:0] % spread);
  endfunction

  // CORE-SIDE STATE
  longint cycle = 0;
  bit judging = 0;                   // por_n has acted at least once
  int por_low_edges = 0;
  int core_low_edges = 0;
  bit reset_window = 0;              // from a core reset until chk_ready rises
  bit reset_window_por = 0;          // por_n was asserted in this window
  int reset_window_edges = 0;
  bit ready_deadline_armed = 0;
  longint release_cycle = 0;
  bit release_seen = 0;
  longint ready_rise_cycle = 0;
  bit rst_n_seen = 1'b0;
  bit mac_valid_before = 1'b0;
  bit por_n_seen = 1'b0;

  logic [47:0] prot_base = 48'd0;
  logic [47:0] tree_base = 48'd0;
  bit bases_known = 0;
  logic [63:0] touched_roots = 64'd0;       // roots with checks since the last core reset
  logic [63:0] prepared_roots = 64'd0;

  // PORT TRACE
  // +trace=FIRST:LAST prints every port transfer in that cycle window.
  longint trace_first = -1;
  longint trace_last = -1;

  always @(posedge clk) begin
    if (cycle >= trace_first && cycle <= trace_last) begin
      u_ring.trace = 1;
      if (!por_n || !rst_n)
        $display("trace %0d: por_n %b rst_n %b ring_rst_n %b chk_ready %b", cycle, por_n, rst_n, ring_rst_n, chk_ready);
      if (chk_valid && chk_ready)
        $display("trace %0d: check id %0d op %0d line %h", cycle, chk_data[61:48], chk_data[63:62], chk_data[47:0]);
      if (gnt_valid)
        $display("trace %0d: grant id %0d status %0d counter %0d", cycle, gnt_data[69:56], gnt_data[71:70], gnt_data[55:0]);
      if (md_req_valid) begin
        logic [29:0] node;
        void'(address_node(tree_base, md_req_addr, node));
        $display("trace %0d: md_req %s tag %0d address %h node %h", cycle, md_req_write ? "write" : "read", md_req_tag,
                 md_req_addr, node);
      end
      if (md_rsp_valid)
        $display("trace %0d: md_rsp tag %0d", cycle, md_rsp_tag);
      if (md_req_credit || md_rsp_credit)
        $display("trace %0d: md_req_credit %b md_rsp_credit %b", cycle, md_req_credit, md_rsp_credit);
      if (mac_req_valid && mac_req_ready)
        $display("trace %0d: mac beat last %b data %h", cycle, mac_req_last, mac_req_data[63:0]);
      if (u_mac.done_valid)
        $display("trace %0d: mac frame kind %0d tag %0d node %h parent counter %0d", cycle, u_mac.done_kind,
                 u_mac.done_tag, u_mac.done_message[541:512], u_mac.done_message[503:448]);
      if (mac_rsp_valid)
        $display("trace %0d: mac result tag %0d", cycle, mac_rsp_tag);
    end else begin
      u_ring.trace = 0;
    end
  end

  // CHECK DRIVER
  typedef struct {
    logic [1:0]  op;
    logic [47:0] line;
    bit          probe;
    int          segment;
  } check_t;

  check_t check_queue [$];
  check_t on_port;
  int port_id = 0;
  int next_id = 0;
  int gap_percent = 0;               // chance of an idle cycle between checks
  int gap_left = 0;
  longint checks_sent = 0;
  int segment_of [int];
  int last_accepted_id = -1;

  typedef struct {
    int     segment;
    longint cycle;
    int     latency;
  } grant_record_t;

  grant_record_t grant_log [$];
  longint last_grant_cycle = 0;
  longint last_progress_cycle = 0;

  // Inputs driven at random while no reset has acted, to leave the block in
  // an arbitrary state before power-on.
  bit scrambling = 0;
  bit port_scrambled = 0;

  // LINK AND MAC CROSS-CHECKS
  int sign_used [2] = '{default: 0};
  int verify_used [4] = '{default: 0};
  bit expect_poison [logic [29:0]];
  logic [29:0] poisoned_nodes [$];
  longint writes_checked = 0;
  longint verifies_checked = 0;

  function automatic bit in_core_reset();
    return !por_n || !rst_n;
  endfunction

  function automatic int allocate_id();
    int id;
    for (int tries = 0; tries < 16384; tries++) begin
      id = next_id;
      next_id = (next_id + 1) & 16'h3FFF;
      if (!u_ref.outstanding.exists(id) && !(chk_valid && id == port_id))
        return id;
    end
    bench_error("no free check id");
    return 0;
  endfunction

  // PER-EDGE MONITOR AND DRIVER
  always @(posedge clk) begin
    bit first_reset_edge;
    cycle = cycle + 1;
    now_cycle = cycle;

    por_low_edges = por_n ? 0 : por_low_edges + 1;
    core_low_edges = (por_n && rst_n) ? 0 : core_low_edges + 1;
    // A reset that is low from time zero gives its synchronizer no falling
    // edge, so the synchronizer clears at the first edge and the port
    // registers at the second. Judging starts at the third.
    if (por_low_edges >= 3 && !judging) begin
      judging = 1;
      u_memory.judging = 1;
      u_mac.judging = 1;
    end

    first_reset_edge = 0;
    if (!por_n || !rst_n) begin
      if (!reset_window) begin
        first_reset_edge = 1;
        reset_window_por = 0;
      end
      if (!por_n)
        reset_window_por = 1;
      reset_window = 1;
      release_seen = 0;
    end
    if (reset_window)
      reset_window_edges = first_reset_edge ? 1 : reset_window_edges + 1;

    if (judging) begin
      // RESET RULES
      if (in_core_reset() && chk_ready !== 1'b0)
        bench_error($sformatf("chk_ready high while %s is asserted", !por_n ? "por_n" : "rst_n"));
      if (por_low_edges >= 2) begin
        if (md_req_valid !== 1'b0)
          bench_error_kind("link in reset", $sformatf("md_req_valid %b while por_n is asserted", md_req_valid));
        if (mac_req_valid !== 1'b0)
          bench_error_kind("MAC in reset", $sformatf("mac_req_valid %b while por_n is asserted", mac_req_valid));
        if (md_rsp_credit !== 1'b0 && por_low_edges >= 3)
          bench_error_kind("link in reset", $sformatf("md_rsp_credit %b while por_n is asserted", md_rsp_credit));
      end
      if (!reset_window && $isunknown({chk_ready, gnt_valid, md_req_valid, md_rsp_credit, mac_req_valid}))
        bench_error_kind("unknown", $sformatf("unknown control output: chk_ready %b gnt_valid %b md_req_valid %b md_rsp_credit %b mac_req_valid %b",
                                              chk_ready, gnt_valid, md_req_valid, md_rsp_credit, mac_req_valid));
      if (reset_window && reset_window_edges >= 2 && gnt_valid !== 1'b0)
        bench_error($sformatf("gnt_valid during a core reset (id %0d)", gnt_data[69:56]));
      // A read or frame started at the fourth edge of rst_n or later shows from the fifth.
      if (reset_window && !reset_window_por && reset_window_edges >= 5) begin
        if (md_req_valid && !md_req_write)
          bench_error_kind("start in reset", $sformatf("link read tag %0d sent at edge %0d of rst_n", md_req_tag,
                                                       reset_window_edges - 1));
        if (mac_req_valid && !mac_valid_before)
          bench_error_kind("start in reset", $sformatf("MAC frame started at edge %0d of rst_n", reset_window_edges - 1));
      end
      mac_valid_before = mac_req_valid;

      if (reset_window && por_n && rst_n && !release_seen) begin
        release_seen = 1;
        release_cycle = cycle;
      end
      if (reset_window && release_seen && ready_deadline_armed &&
          cycle - release_cycle > READY_AFTER_RESET_CYCLES && !chk_ready) begin
        bench_error($sformatf("chk_ready still low %0d cycles after the reset rose", cycle - release_cycle));
        ready_deadline_armed = 0;
      end

      // GRANTS
      if (gnt_valid && !(reset_window && reset_window_edges >= 2)) begin
        int latency;
        int id;
        id = int'(gnt_data[69:56]);
        latency = u_ref.grant(id, gnt_data[71:70], gnt_data[55:0], cycle);
        last_grant_cycle = cycle;
        last_progress_cycle = cycle;
        if (latency >= 0 && segment_of.exists(id)) begin
          // gnt_valid rose at the edge before the one that samples it.
          grant_log.push_back('{segment: segment_of[id], cycle: cycle, latency: latency - 1});
          segment_of.delete(id);
        end
      end

      if (first_reset_edge) begin
        int count;
        touched_roots = 64'd0;
        prepared_roots = 64'd0;
        count = u_ref.dropped();
        segment_of.delete();
        if (count > 0)
          bench_note($sformatf("core reset drops %0d checks in flight", count));
      end

      if (reset_window && release_seen && chk_ready && por_n && rst_n) begin
        // After por_n rises, its synchronizer takes two edges and the tag SRAMs and
        // root counters are then cleared with chk_ready low.
        if (reset_window_por && cycle - release_cycle < 2 + TAG_CLEAR_CYCLES)
          bench_error($sformatf("chk_ready rose %0d cycles after por_n, before the %0d-cycle clear could end",
                                cycle - release_cycle, TAG_CLEAR_CYCLES));
        if (!reset_window_por && partner_work() != "")
          bench_error($sformatf("checks enabled again after rst_n with %s", partner_work()));
        reset_window = 0;
        ready_deadline_armed = 0;
        ready_rise_cycle = cycle;
        sign_used[0] = u_mac.sign_serial[0];
        sign_used[1] = u_mac.sign_serial[1];
      end

      // CHECK TRANSFER
      if (chk_valid && chk_ready && !in_core_reset()) begin
        logic [29:0] offset;
        if (u_ref.in_range(on_port.line, offset))
          touched_roots[offset[29:24]] = 1;
        u_ref.accept(port_id, on_port.op, on_port.line, cycle, on_port.probe);
        if (on_port.segment != 0)
          segment_of[port_id] = on_port.segment;
        last_accepted_id = port_id;
        checks_sent++;
        chk_valid <= 1'b0;
      end

      // LINK WRITES AGAINST THEIR SIGN FRAMES
      if (md_req_valid && md_req_write && md_req_tag >= 3'd4 && md_req_tag <= 3'd5)
        check_write(int'(md_req_tag) - 4);
      if (md_req_valid && !md_req_write)
        check_read_after_write(md_req_addr);

      // VERIFY FRAMES AGAINST THE READ THAT FED THEM
      if (u_mac.done_valid && u_mac.done_kind == 2'd0 && u_mac.done_tag <= 3'd3)
        check_verify(int'(u_mac.done_tag));
    end

    // NEXT CHECK ON THE PORT
    if (scrambling) begin
      chk_valid <= 1'(random_range(0, 1));
      chk_data <= random64();
      port_scrambled = 1;
    end else if (port_scrambled) begin
      chk_valid <= 1'b0;
      port_scrambled = 0;
    end else if (!chk_valid || (chk_valid && chk_ready && !in_core_reset() && judging)) begin
      if (check_queue.size() > 0 && gap_left == 0) begin
        on_port = check_queue.pop_front();
        port_id = allocate_id();
        chk_valid <= 1'b1;
        chk_data <= {on_port.op, port_id[13:0], on_port.line};
        if (gap_percent > 0 && random_range(1, 100) <= gap_percent)
          gap_left = random_range(1, 6);
      end else begin
        chk_valid <= 1'b0;
        if (gap_left > 0)
          gap_left--;
      end
    end
  end

  function automatic void check_write(int buffer);
    logic [543:0] message;
    logic [29:0] node;
    logic [63:0] mac;
    bit poisoned;
    writes_checked++;
    if (u_mac.sign_serial[buffer] == sign_used[buffer] || u_mac.sign_state[buffer] != 2) begin
      bench_error($sformatf("link write tag %0d to %h before its sign result", buffer + 4, md_req_addr));
      return;
    end
    sign_used[buffer] = u_mac.sign_serial[buffer];
    message = u_mac.sign_message[buffer];
    node = message[541:512];
    mac = line_mac(md_req_data);
    if (bases_known && md_req_addr != node_address(tree_base, node))
      bench_error($sformatf("write-back of node %h to %h, expected %h", node, md_req_addr,
                            node_address(tree_base, node)));
    if (line_counters(md_req_data) != message[447:0])
      bench_error($sformatf("write-back of node %h carries counters other than those signed", node));
    poisoned = mac == ~u_mac.sign_mac[buffer];
    if (mac != u_mac.sign_mac[buffer] && !poisoned)
      bench_error($sformatf("write-back of node %h carries MAC %h, the engine gave %h", node, mac,
                            u_mac.sign_mac[buffer]));
    if (poisoned) begin
      poisoned_nodes.push_back(node);
      if (!expect_poison.exists(node))
        bench_error($sformatf("write-back of node %h is poisoned", node));
    end else if (expect_poison.exists(node)) begin
      bench_error($sformatf("write-back of node %h with a bad word is not poisoned", node));
    end
  endfunction

  function automatic void check_read_after_write(logic [47:0] address);
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (u_mac.sign_serial[buffer] != sign_used[buffer] && bases_known &&
          node_address(tree_base, u_mac.sign_message[buffer][541:512]) == address)
        bench_error($sformatf("link read of %h while write-back buffer %0d still holds that node",
                              address, buffer));
    end
  endfunction

  function automatic void check_verify(int tag);
    logic [543:0] message;
    logic [47:0] address;
    verifies_checked++;
    message = u_mac.done_message;
    if (u_memory.delivered[tag] == verify_used[tag]) begin
      bench_error($sformatf("verify frame tag %0d without a link response for that tag", tag));
      return;
    end
    verify_used[tag] = u_memory.delivered[tag];
    address = u_memory.delivered_address[tag];
    if (bases_known && address != node_address(tree_base, message[541:512]))
      bench_error($sformatf("verify frame tag %0d names node %h, but the read was of %h", tag,
                            message[541:512], address));
    if (message[447:0] != line_counters(u_memory.delivered_data[tag]))
      bench_error($sformatf("verify frame tag %0d counters differ from the line read", tag));
  endfunction

  // WATCHDOG
  always @(posedge clk) begin
    int oldest_id;
    longint age;
    if (cycle > time_limit_cycles) begin
      bench_error($sformatf("watchdog: run %s exceeded %0d cycles", test_name, time_limit_cycles));
      finish_run();
    end
    if (judging && (cycle & 255) == 0) begin
      age = u_ref.oldest_age(cycle, oldest_id);
      if (age > check_timeout_cycles) begin
        bench_error($sformatf("watchdog: id %0d %s line %h accepted at cycle %0d has no grant after %0d cycles",
                              oldest_id, u_ref.op_name(u_ref.outstanding[oldest_id].op),
                              u_ref.outstanding[oldest_id].line, u_ref.outstanding[oldest_id].accepted, age));
        report_state();
        report_outstanding();
        finish_run();
      end
    end
  end

  function automatic void report_outstanding();
    int shown;
    logic [29:0] offset;
    shown = 0;
    foreach (u_ref.outstanding[id]) begin
      if (shown == 12)
        break;
      shown++;
      void'(u_ref.in_range(u_ref.outstanding[id].line, offset));
      $display("  outstanding id %0d %s line %h offset %h accepted at cycle %0d, expects %s %0d", id,
               u_ref.op_name(u_ref.outstanding[id].op), u_ref.outstanding[id].line, offset,
               u_ref.outstanding[id].accepted, u_ref.status_name(u_ref.outstanding[id].status),
               u_ref.outstanding[id].counter);
    end
  endfunction

  function automatic void report_state();
    $display("state: outstanding checks %0d, queued %0d, chk_ready %b, link reads out %0d, response credits %0d, block request credits %0d, MAC frames open %0d",
             u_ref.outstanding.num(), check_queue.size(), chk_ready, u_memory.outstanding_reads(),
             u_memory.response_credits, u_memory.block_credits, u_mac.open_frames());
  endfunction

  // CHECK HELPERS
  function automatic logic [47:0] line_of(logic [29:0] offset);
    return prot_base + {18'd0, offset};
  endfunction

  function automatic logic [29:0] offset_in(logic [29:0] leaf, int slot);
    return {leaf[26:0], slot[2:0]};
  endfunction

  function automatic logic [29:0] leaf_node(logic [26:0] index);
    return {3'd0, index};
  endfunction

  function automatic void send_line(logic [1:0] op, logic [47:0] line, int segment = 0);
    check_queue.push_back('{op: op, line: line, probe: 0, segment: segment});
  endfunction

  function automatic void send(logic [1:0] op, logic [29:0] offset, int segment = 0);
    send_line(op, line_of(offset), segment);
  endfunction

  function automatic void send_probe(logic [47:0] line);
    check_queue.push_back('{op: OP_READ, line: line, probe: 1, segment: 0});
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Waits until every check is granted and the link and MAC ports are quiet.
  // One process does the waiting for every caller.
  int idle_quiet = 32;
  longint idle_limit = 60000;
  int idle_requests = 0;
  int idle_served = 0;

  task automatic wait_idle(int quiet = 32, longint limit = 60000);
    idle_quiet = quiet;
    idle_limit = limit;
    idle_requests = idle_requests + 1;
    while (idle_served != idle_requests)
      @(posedge clk);
  endtask

  initial begin
    longint start;
    longint quiet_since;
    forever begin
      while (idle_served == idle_requests)
        @(posedge clk);
      start = cycle;
      quiet_since = cycle;
      forever begin
        @(posedge clk);
        if (check_queue.size() != 0 || chk_valid || u_ref.outstanding.num() != 0 ||
            u_memory.pending_reads.size() != 0 || u_memory.outstanding_reads() != 0 ||
            u_mac.open_frames() != 0 || md_req_valid || mac_req_valid || gnt_valid || reset_window)
          quiet_since = cycle;
        if (cycle - quiet_since >= idle_quiet)
          break;
        if (cycle - start > idle_limit) begin
          bench_error($sformatf("no quiet period within %0d cycles", idle_limit));
          report_state();
          break;
        end
      end
      idle_served = idle_requests;
    end
  end

  // Every response buffer is free once the block is idle.
  task automatic check_credits_idle(string where);
    wait_idle(48);
    if (u_memory.response_credits != 4)
      bench_error($sformatf("%s: the data path holds %0d response credits with the link idle, expected 4",
                            where, u_memory.response_credits));
  endtask

  // PARTNER STATE
  // Reads and MAC frames that the partners still have to answer, or "" when none
  function automatic string partner_work();
    int reads;
    int frames;
    reads = u_memory.outstanding_reads();
    frames = u_mac.open_frames();
    if (reads < u_memory.pending_reads.size())
      reads = u_memory.pending_reads.size();
    if (frames < u_mac.answers.size())
      frames = u_mac.answers.size();
    if (reads == 0 && frames == 0)
      return "";
    return $sformatf("%0d link reads and %0d MAC frames unanswered", reads, frames);
  endfunction

  // RESETS
  // Resets are asserted and released between clock edges, as the ports are asynchronous.
  // Call power_on and core_reset at a clk edge. From a ring_clk edge the delay below can
  // land on a clk edge, where the monitor sees the reset before chk_ready has fallen.
  task automatic power_on(int core_cycles = POR_MIN_CYCLES, bit with_ring = 1, bit with_core = 1);
    #(period_ns * (0.1 + 0.8 * real'(random_range(0, 99)) / 100.0));
    por_n = 1'b0;
    if (with_core)
      rst_n = 1'b0;
    if (with_ring)
      ring_rst_n = 1'b0;
    u_ref.reset_tree();
    bases_known = 0;
    u_memory.tree_base_known = 0;
    expect_poison.delete();
    if (with_ring) begin
      fork
        begin
          repeat (RING_RESET_MIN_CYCLES) @(posedge ring_clk);
          #(ring_period_ns * 0.37);
          ring_rst_n = 1'b1;
        end
        begin
          wait_cycles(core_cycles);
          #(period_ns * 0.45);
          ready_deadline_armed = 1;
          por_n = 1'b1;
          rst_n = 1'b1;
        end
      join
    end else begin
      wait_cycles(core_cycles);
      #(period_ns * 0.45);
      ready_deadline_armed = 1;
      por_n = 1'b1;
      rst_n = 1'b1;
    end
    u_mac.epoch[ring_node_id] = u_mac.epoch[ring_node_id] + 1;
    u_ref.prot_base = 48'd0;
    prot_base = 48'd0;
    tree_base = 48'd0;
  endtask

  task automatic core_reset(int core_cycles = CORE_RESET_MIN_CYCLES);
    #(period_ns * (0.1 + 0.8 * real'(random_range(0, 99)) / 100.0));
    hold_core_reset(core_cycles);
  endtask

  // rst_n from now, for core_cycles clk edges.
  task automatic hold_core_reset(int core_cycles);
    rst_n = 1'b0;
    u_ref.reset_tree();
    expect_poison.delete();
    wait_cycles(core_cycles);
    #(period_ns * 0.3);
    ready_deadline_armed = core_cycles >= CORE_RESET_MIN_CYCLES;
    rst_n = 1'b1;
    // System software gives the channel a new key before its next check.
    u_mac.epoch[ring_node_id] = u_mac.epoch[ring_node_id] + 1;
  endtask

  task automatic ring_reset(int ring_cycles = RING_RESET_MIN_CYCLES);
    #(ring_period_ns * (0.1 + 0.8 * real'(random_range(0, 99)) / 100.0));
    ring_rst_n = 1'b0;
    repeat (ring_cycles) @(posedge ring_clk);
    #(ring_period_ns * 0.4);
    ring_rst_n = 1'b1;
  endtask

  // The first ring frame may start at the third ring edge after release.
  task automatic wait_ring_ready();
    while (!ring_rst_n)
      @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!(chk_ready && por_n && rst_n)) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        bench_error("chk_ready never rose");
        return;
      end
    end
  endtask

  // REGISTERS
  task automatic program_bases(logic [47:0] protected_base, logic [47:0] metadata_base);
    wait_ring_ready();
    u_ring.write_register(REG_PROT_BASE_LO, protected_base[31:0]);
    u_ring.write_register(REG_PROT_BASE_HI, {16'd0, protected_base[47:32]});
    u_ring.write_register(REG_TREE_BASE_LO, metadata_base[31:0]);
    u_ring.write_register(REG_TREE_BASE_HI, {16'd0, metadata_base[47:32]});
    u_ring.confirm_writes();
    prot_base = protected_base;
    tree_base = metadata_base;
    u_ref.prot_base = protected_base;
    u_memory.tree_base = metadata_base;
    u_memory.tree_base_known = 1;
    bases_known = 1;
  endtask

  task automatic load_root(int root, logic [55:0] value);
    u_ring.write_register(REG_ROOT_INDEX, root);
    u_ring.write_register(REG_ROOT_VALUE_LO, value[31:0]);
    u_ring.write_register(REG_ROOT_VALUE_HI, {8'd0, value[55:32]});
    u_ring.confirm_writes();
  endtask

  // Reads return the values last written, which the ring driver compares.
  task automatic read_root_registers();
    logic [31:0] value;
    u_ring.read_register(REG_ROOT_INDEX, value);
    u_ring.read_register(REG_ROOT_VALUE_LO, value);
    u_ring.read_register(REG_ROOT_VALUE_HI, value);
  endtask

  task automatic inject_ecc(int bank, int word, bit double_error);
    u_ring.write_register(REG_ECC_INJECT, {25'd0, double_error, word[2:0], bank[1:0], 1'b1});
    u_ring.confirm_writes();
  endtask

  function automatic logic [47:0] random_base(logic [47:0] top);
    logic [63:0] value;
    value = random64();
    return (value[47:0] % top) & ~48'hFFF;
  endfunction

  // Power-on, bases and an empty tree.
  task automatic start_up();
    power_on(POR_MIN_CYCLES + random_range(0, 4));
    wait_ready();
    prot_base = random_base(48'hFFFF_0000_0000);
    tree_base = random_base(48'hFFF0_0000_0000);
    program_bases(prot_base, tree_base);
  endtask

  // PREPARED TREES
  // Nodes of a prepared tree, with the parent counter each was signed with.
  logic [447:0] image_counters [logic [29:0]];
  logic [55:0] image_parent [logic [29:0]];
  logic [447:0] preset_counters [logic [29:0]];   // leaf counters chosen by the test

  function automatic void store_node(logic [29:0] node, int channel, int epoch);
    logic [543:0] message;
    logic [63:0] mac;
    message = mac_message(node, image_parent[node], image_counters[node]);
    mac = mac_compute(mac_key(channel, epoch), message);
    u_memory.lines[node_address(tree_base, node)] = node_line(image_counters[node], mac);
  endfunction

  // Builds the nodes above the given leaves under one root, signs them with
  // the channel's current key and loads the root counter.
  logic [55:0] last_root_value = 56'd0;

  task automatic build_tree(int root, logic [29:0] leaves [$], logic [55:0] leaf_low, logic [55:0] leaf_spread);
    logic [447:0] fresh [logic [29:0]];
    logic [29:0] current [$];
    logic [29:0] next [$];
    logic [29:0] parent;
    logic [55:0] root_value;
    logic [447:0] counters;
    int slot;
    if (touched_roots[root] || prepared_roots[root])
      bench_error($sformatf("bench: root %0d already has nodes since the last core reset", root));
    prepared_roots[root] = 1;
    foreach (leaves[i]) begin
      if (int'(leaves[i][26:21]) != root)
        bench_error($sformatf("prepared leaf %h is not under root %0d", leaves[i], root));
      for (int s = 0; s < 8; s++) begin
        if (preset_counters.exists(leaves[i]))
          counters[56 * s +: 56] = preset_counters[leaves[i]][56 * s +: 56];
        else
          counters[56 * s +: 56] = random_counter(leaf_low, leaf_spread);
        u_ref.preload(offset_in(leaves[i], s), counters[56 * s +: 56]);
      end
      if (!fresh.exists(leaves[i]))
        current.push_back(leaves[i]);
      fresh[leaves[i]] = counters;
    end
    for (int level = 1; level <= 7; level++) begin
      next.delete();
      foreach (current[i]) begin
        parent = parent_of(current[i]);
        slot = int'(current[i][2:0]);
        if (!fresh.exists(parent)) begin
          fresh[parent] = '0;
          next.push_back(parent);
        end
        counters = fresh[parent];
        counters[56 * slot +: 56] = random_counter(56'd1, 56'd1 << 24);
        fresh[parent] = counters;
      end
      current = next;
    end
    root_value = random_counter(56'd1 << 32, 56'd1 << 54);
    last_root_value = root_value;
    foreach (fresh[node]) begin
      image_counters[node] = fresh[node];
      if (node_level(node) == 7)
        image_parent[node] = root_value;
      else
        image_parent[node] = counter_of(fresh[parent_of(node)], int'(node[2:0]));
    end
    foreach (fresh[node])
      store_node(node, int'(ring_node_id), u_mac.epoch[ring_node_id]);
  endtask

  int prepare_root = 0;
  logic [29:0] prepare_leaves [$];
  logic [55:0] prepare_low = 56'd0;
  logic [55:0] prepare_spread = 56'd0;
  int prepare_requests = 0;
  int prepare_served = 0;

  task automatic prepare_tree(int root, logic [29:0] leaves [$], logic [55:0] leaf_low, logic [55:0] leaf_spread);
    prepare_root = root;
    prepare_leaves = leaves;
    prepare_low = leaf_low;
    prepare_spread = leaf_spread;
    prepare_requests = prepare_requests + 1;
    while (prepare_served != prepare_requests)
      @(posedge clk);
    load_root(root, last_root_value);
    read_root_registers();
  endtask

  initial begin
    forever begin
      while (prepare_served == prepare_requests)
        @(posedge clk);
      build_tree(prepare_root, prepare_leaves, prepare_low, prepare_spread);
      prepare_served = prepare_requests;
    end
  end

  function automatic void forget_image();
    image_counters.delete();
    image_parent.delete();
    preset_counters.delete();
  endfunction

  // A counter bit flipped in memory, so the node fails its MAC check.
  function automatic void tamper_node(logic [29:0] node);
    logic [47:0] address;
    address = node_address(tree_base, node);
    u_memory.lines[address] = u_memory.peek(address) ^ 512'd1;
    u_ref.break_node(node, 8'hFF);
  endfunction

  // The node as another channel would have signed it: same id, counters and parent counter.
  function automatic void sign_for_other_channel(logic [29:0] node);
    int other;
    other = int'(ring_node_id ^ 4'd5);
    store_node(node, other, u_mac.epoch[other]);
    u_ref.break_node(node, 8'hFF);
  endfunction

  // A bit flipped in the memory copy of a leaf that the bank holds. Whether
  // its checks fail depends on when the leaf is next fetched.
  function automatic void tamper_cached_leaf(logic [29:0] leaf);
    logic [47:0] address;
    address = node_address(tree_base, leaf);
    u_memory.lines[address] = u_memory.peek(address) ^ 512'd1;
    u_ref.stale_leaf(leaf);
  endfunction

  function automatic void restore_node(logic [29:0] node);
    store_node(node, int'(ring_node_id), u_mac.epoch[ring_node_id]);
    u_ref.mend_node(node);
  endfunction

  // READs of leaves that share the bank and set of the node but sit on other
  // paths, under roots with a zero counter, so the node is evicted.
  // With keep set, no node on an evicting path lies in that bank and set.
  task automatic evict(logic [29:0] node, int avoid_root, int count = 12, int keep = -1);
    logic [26:0] index;
    int level;
    bit crosses;
    level = node_level(node);
    for (int i = 0; i < count; i++) begin
      forever begin
        index = {1'b0, 18'(random_range(1, (1 << 18) - 1)), node[7:0]};
        if (int'(index >> 21) == avoid_root)
          continue;
        if (level == 0 ? index == node[26:0] : (index >> (3 * level)) == node[26:0])
          continue;
        crosses = 0;
        if (keep >= 0)
          for (int up = 0; up < 8; up++)
            if (int'(node_place(node_of({index, 3'd0}, up))) == keep)
              crosses = 1;
        if (crosses)
          continue;
        break;
      end
      send(OP_READ, offset_in(leaf_node(index), random_range(0, 7)));
    end
    wait_idle();
  endtask

  // Measures grants of one segment: count and the cycles they span.
  function automatic real segment_rate(int segment, int skip, output int count, output int worst_latency,
                                       input int last_segment = -1);
    longint first;
    longint last;
    int seen;
    count = 0;
    worst_latency = 0;
    seen = 0;
    first = 0;
    last = 0;
    if (last_segment < segment)
      last_segment = segment;
    foreach (grant_log[i]) begin
      if (grant_log[i].segment < segment || grant_log[i].segment > last_segment)
        continue;
      seen++;
      if (seen <= skip)
        continue;
      if (count == 0)
        first = grant_log[i].cycle;
      last = grant_log[i].cycle;
      count++;
      if (grant_log[i].latency > worst_latency)
        worst_latency = grant_log[i].latency;
    end
    if (count == 0)
      return 0.0;
    return real'(count) / real'(last - first + 1);
  endfunction

  // RESULT
  task automatic finish_run();
    $display("summary: run %s, %0d cycles, %0d checks, %0d grants (OK %0d, INTEGRITY %0d, RANGE %0d, SATURATED %0d)",
             test_name, cycle, u_ref.accepted_count, u_ref.granted_count, u_ref.status_count[0],
             u_ref.status_count[1], u_ref.status_count[2], u_ref.status_count[3]);
    $display("summary: link reads %0d, writes %0d, verify frames %0d, sign frames %0d, ring frames forwarded %0d",
             u_memory.reads_total, u_memory.writes_total, u_mac.frames_verify, u_mac.frames_sign, u_ring.forwarded);
    if (error_count == 0 && u_ref.granted_count == 0)
      bench_error("the run granted no check");
    foreach (error_kind_count[kind])
      $display("summary: %0d errors of kind '%s'", error_kind_count[kind], kind);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // SEGMENTS OF MEASURED CHECKS
  localparam int SEGMENT_LATENCY = 1;
  localparam int SEGMENT_STREAM = 20;     // 20 to 25, one for each kind of hit stream
  localparam int STREAM_SKIP = 32;        // grants left out at the start of a stream
  localparam int SEGMENT_SPREAD = 3;
  localparam int SEGMENT_HOT_MISS = 4;
  localparam int SEGMENT_RANGE = 5;
  localparam int SEGMENT_HOT_HELD = 6;
  localparam int SEGMENT_REPLACEMENT = 8;   // 8 to 11, one for each bank
  localparam int SEGMENT_BANK_DISTINCT = 12;  // 12 to 15, one for each bank
  localparam int SEGMENT_ONE_SET = 7;
  localparam int SEGMENT_AFTER_MISS = 16;
  localparam int SEGMENT_AFTER_ERROR = 17;

  task automatic phase(string text);
    $display("phase cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [1:0] random_op();
    return random_range(0, 1) == 1 ? OP_INC : OP_READ;
  endfunction

  // Random traffic stays under roots 0 to 31. Prepared trees take roots 32
  // to 62, each at most once between core resets, because a root counter
  // may only be loaded while no node under it is cached.
  function automatic logic [26:0] random_leaf(int unused_a = -1, int unused_b = -1);
    return 27'(random_range(0, (1 << 26) - 1));
  endfunction

  function automatic int fresh_root();
    int root;
    for (int tries = 0; tries < 200; tries++) begin
      root = random_range(32, 62);
      if (!touched_roots[root] && !prepared_roots[root])
        return root;
    end
    for (root = 32; root <= 62; root++)
      if (!touched_roots[root] && !prepared_roots[root])
        return root;
    bench_error("bench: no untouched root left for a prepared tree");
    return 62;
  endfunction

  // Bank and set of a node, as {set, bank}.
  function automatic logic [7:0] node_place(logic [29:0] node);
    logic [1:0] pair;
    pair = node[29:28];
    return {node[7:2] ^ {3{pair}}, node[1:0] ^ pair};
  endfunction

  // Leaves whose paths part below level 6, so no two walks share a node under it.
  function automatic void disjoint_leaves(int root, int count, output logic [29:0] leaves [$]);
    logic [26:0] index;
    leaves.delete();
    for (int i = 0; i < count; i++) begin
      index = {root[5:0], 3'(i), 18'(random_range(0, (1 << 18) - 1))};
      leaves.push_back(leaf_node(index));
    end
  endfunction

  // Four leaves of one bank and set whose ancestors all lie elsewhere, under roots 0 to 31.
  function automatic void one_set_leaves(int bank, output logic [29:0] leaves [$]);
    logic [7:0] place;
    logic [26:0] index;
    bit clash;
    leaves.delete();
    place = {6'(random_range(0, 63)), 2'(bank)};
    while (leaves.size() < 4) begin
      index = {1'b0, 18'(random_range(0, (1 << 18) - 1)), place};
      clash = 0;
      for (int level = 1; level < 8; level++)
        if (node_place(node_of({index, 3'd0}, level)) == place)
          clash = 1;
      foreach (leaves[j])
        if (leaves[j][26:0] == index)
          clash = 1;
      if (!clash)
        leaves.push_back(leaf_node(index));
    end
  endfunction

  // WORKLOAD
  task automatic test_workload();
    logic [29:0] set_leaves [$];
    logic [26:0] first;
    logic [26:0] hot;
    int bank;
    int count;
    int worst;
    int latency_worst;
    int pick;
    int last_node [4];
    int last_inc [4];
    int busy_until [4];
    int bound_cycles;
    int bound_start;
    int part_checks [6];
    int lost;
    int allowed;
    int mix_checks;
    logic [1:0] op;
    real rate;

    // +mix_checks=N sets the length of the random mix.
    mix_checks = 2048;
    void'($value$plusargs("mix_checks=%d", mix_checks));
    start_up();

    // Warm-up: 64 dirty leaves, 16 in each bank, then every line read once.
    phase("Warm-up");
    first = {random_leaf() >> 6, 6'd0};
    for (int i = 0; i < 64; i++)
      send(OP_INC, offset_in(leaf_node(first + 27'(i)), 0));
    wait_idle();
    for (int i = 0; i < 64; i++)
      for (int s = 0; s < 8; s++)
        send(OP_READ, offset_in(leaf_node(first + 27'(i)), s));
    wait_idle(200);

    phase("Latency of lone hits");
    for (int i = 0; i < 24; i++) begin
      send(random_op(), offset_in(leaf_node(first + 27'(random_range(0, 63))), random_range(0, 7)), SEGMENT_LATENCY);
      wait_idle(12);
    end
    void'(segment_rate(SEGMENT_LATENCY, 0, count, latency_worst));
    if (count != 24)
      bench_error($sformatf("%0d of 24 lone hits were measured", count));

    // Sustained hits: a random mix over all banks, sequential INCs in one
    // bank, a hot counter, READs of any lines, sequential INCs and INCs that
    // each touch another node of one bank, back to back.
    phase("Sustained hits");
    bank = random_range(0, 3);
    hot = first + 27'(random_range(0, 63));

    // The mix is held to the stated rates, taken as a bank that starts an INC
    // of another node than its last INC's at most every second cycle and any
    // other hit in one cycle. bound_cycles follows that schedule.
    last_node = '{default: -1};
    last_inc = '{default: -2};
    bound_cycles = 0;
    bound_start = 0;
    for (int i = 0; i < mix_checks; i++) begin
      op = random_op();
      pick = random_range(0, 63);
      bound_cycles++;
      if (op == OP_INC) begin
        if (last_node[pick % 4] != pick && bound_cycles - last_inc[pick % 4] < 2)
          bound_cycles = last_inc[pick % 4] + 2;
        last_inc[pick % 4] = bound_cycles;
        last_node[pick % 4] = pick;
      end
      if (i == STREAM_SKIP)
        bound_start = bound_cycles;
      send(op, offset_in(leaf_node(first + 27'(pick)), random_range(0, 7)), SEGMENT_STREAM);
    end
    for (int j = 0; j < 16; j++)
      for (int s = 0; s < 8; s++)
        send(OP_INC, offset_in(leaf_node(first + 27'(4 * j + bank)), s), SEGMENT_STREAM + 1);
    for (int i = 0; i < 192; i++)
      send(OP_INC, offset_in(leaf_node(hot), 3), SEGMENT_STREAM + 2);
    for (int i = 0; i < 192; i++)
      send(OP_READ, offset_in(leaf_node(first + 27'(random_range(0, 63))), random_range(0, 7)), SEGMENT_STREAM + 3);
    for (int i = 0; i < 128; i++)
      send(OP_INC, offset_in(leaf_node(first + 27'(i / 8)), i % 8), SEGMENT_STREAM + 4);
    for (int s = 0; s < 8; s++)
      for (int j = 0; j < 16; j++)
        send(OP_INC, offset_in(leaf_node(first + 27'(4 * j + bank)), s), SEGMENT_STREAM + 5);
    wait_idle(200, 60000 + 4 * longint'(mix_checks));

    // Rate of each part
    // The first INCs to distinct nodes run on the bank's write-queue credits
    // and then wait for their return, so that part is timed from its ninth grant.
    part_checks = '{mix_checks - STREAM_SKIP, 128, 192, 192, 128, 120};
    for (int part = 0; part < 6; part++) begin
      rate = segment_rate(SEGMENT_STREAM + part, part == 0 ? STREAM_SKIP : part == 5 ? 8 : 0, count, worst);
      lost = count == 0 ? 0 : int'(real'(count) / rate) - count;
      bench_note($sformatf("hit stream part %0d (%s): %0d grants at %0.4f, %0d cycles lost, worst latency %0d", part,
                           part == 0 ? "random mix, all banks" : part == 1 ? "sequential INCs, one bank" :
                           part == 2 ? "hot counter" : part == 3 ? "READs" : part == 4 ? "sequential INCs" :
                           $sformatf("distinct-node INCs, bank %0d", bank), count, rate, lost, worst));
      if (count != part_checks[part])
        bench_error($sformatf("%0d of %0d grants of hit stream part %0d were measured", count, part_checks[part], part));
      if (part == 0) begin
        allowed = bound_cycles - bound_start + 1 - count;
        bench_note($sformatf("random mix: %0d checks, %0.2f lost grant cycles per 1,000 checks, %0d allowed by the stated rates",
                             count, 1000.0 * real'(lost) / real'(count), allowed));
        if (lost > allowed)
          bench_error($sformatf("random mix lost %0d grant cycles, more than the %0d of the stated rates", lost, allowed));
      end else if (part == 5) begin
        if (rate < 0.5)
          bench_error($sformatf("INCs to distinct nodes of bank %0d run at %0.4f, below one per two cycles", bank, rate));
      end else if (lost > 0) begin
        bench_error($sformatf("hit stream part %0d lost %0d grant cycles, below one grant per cycle", part, lost));
      end
    end

    // The figure is the grants over the cycles from the first measured grant
    // of the stream to its last.
    rate = segment_rate(SEGMENT_STREAM, STREAM_SKIP, count, worst, SEGMENT_STREAM + 5);
    $display("FIGURE hit_grant_rate %0.3f", rate);
    $display("FIGURE hit_latency_cycles %0d", latency_worst);
    bench_note($sformatf("hit stream: %0d grants measured after %0d, rate %0.4f, worst latency %0d", count, STREAM_SKIP,
                         rate, worst));
    if (latency_worst > 10)
      bench_error($sformatf("lone hit latency %0d cycles, above 10", latency_worst));

    // An INC is drawn again while its bank's check SRAM is still busy,
    // counting two cycles for an INC and one for a READ. No bank then takes
    // INCs of distinct nodes faster than one per two cycles.
    phase("Hits spread so that every bank keeps its INC rate");
    busy_until = '{default: 0};
    for (int i = 0; i < 512; i++) begin
      do begin
        op = random_op();
        pick = random_range(0, 63);
      end while (op == OP_INC && busy_until[pick % 4] > i);
      busy_until[pick % 4] = (busy_until[pick % 4] > i ? busy_until[pick % 4] : i) + (op == OP_INC ? 2 : 1);
      send(op, offset_in(leaf_node(first + 27'(pick)), random_range(0, 7)), SEGMENT_SPREAD);
    end
    wait_idle(200);
    rate = segment_rate(SEGMENT_SPREAD, STREAM_SKIP, count, worst);
    lost = count == 0 ? 0 : int'(real'(count) / rate) - count;
    bench_note($sformatf("spread hits: %0d grants at %0.4f, %0d cycles lost, worst latency %0d", count, rate, lost, worst));
    if (count != 512 - STREAM_SKIP || lost > 0)
      bench_error($sformatf("spread hits: %0d of %0d grants measured, %0d cycles lost", count, 512 - STREAM_SKIP, lost));

    // Four dirty leaves that fill the ways of one set, no ancestor of theirs in that set.
    phase("INCs that each touch another line of one set");
    one_set_leaves(bank, set_leaves);
    foreach (set_leaves[j])
      send(OP_INC, offset_in(set_leaves[j], 0));
    wait_idle(200);
    for (int round = 0; round < 4; round++)
      for (int s = 0; s < 8; s++)
        foreach (set_leaves[j])
          send(OP_INC, offset_in(set_leaves[j], s), SEGMENT_ONE_SET);
    wait_idle(200);
    rate = segment_rate(SEGMENT_ONE_SET, 8, count, worst);
    $display("FIGURE one_set_inc_rate %0.3f", rate);
    bench_note($sformatf("INCs over the four ways of one set in bank %0d: %0d grants at %0.4f, worst latency %0d",
                         bank, count, rate, worst));
    if (count != 120)
      bench_error($sformatf("%0d of 120 INCs over the ways of one set were measured", count));
    if (rate < 0.5)
      bench_error($sformatf("INCs over the ways of one set run at %0.4f, below one per two cycles", rate));

    // A hot counter that starts with a miss: once its waiters drain, hits run at full rate.
    phase("A hot counter that starts with a miss");
    hot = random_leaf(int'(first >> 21));
    for (int i = 0; i < 320; i++)
      send(i % 4 == 3 ? OP_READ : OP_INC, offset_in(leaf_node(hot), 5), SEGMENT_HOT_MISS);
    wait_idle(100);
    rate = segment_rate(SEGMENT_HOT_MISS, 160, count, worst);
    bench_note($sformatf("hot counter after a miss: last %0d grants at %0.4f, worst latency %0d", count, rate, worst));
    if (rate < 1.0 || worst > 10)
      bench_error($sformatf("hot counter after a miss runs at %0.4f with latency up to %0d", rate, worst));

    // Forty leaves of five level-1 nodes, each in its own bank and set, so
    // that none evicts another. Their ancestors are filled first. Once every
    // miss has drained, each node's hold has cleared and a READ is a hit.
    phase("Hits on leaves whose misses have drained, over every pending entry");
    hot = random_leaf() & ~27'h3F;
    for (int k = 0; k < 5; k++)
      send(OP_READ, offset_in(leaf_node(hot + 27'(8 * k)), 0));
    wait_idle(100);
    for (int k = 0; k < 5; k++)
      for (int j = 1; j < 8; j++)
        send(j % 2 == 0 ? OP_INC : OP_READ, offset_in(leaf_node(hot + 27'(8 * k + j)), j));
    wait_idle(100);
    for (int k = 0; k < 5; k++)
      for (int j = 0; j < 8; j++)
        send(OP_READ, offset_in(leaf_node(hot + 27'(8 * k + j)), 7 - j), SEGMENT_AFTER_MISS);
    wait_idle(100);
    void'(segment_rate(SEGMENT_AFTER_MISS, 0, count, worst));
    bench_note($sformatf("READs of leaves after their misses drained: %0d grants, worst latency %0d", count, worst));
    if (count != 40 || worst > 10)
      bench_error($sformatf("READs of leaves after their misses drained: %0d of 40 granted, latency up to %0d",
                            count, worst));

    check_credits_idle("workload");
  endtask

  // WALK STORMS
  // All eight leaves of one level-1 node and of its neighbour, with several
  // checks on some lines, so that many walks wait on one reserved node while
  // others climb. With tamper set the first level-1 node fails its check, and
  // every check below it is granted INTEGRITY while its neighbour's proceed.
  task automatic walk_storm(int root, bit tamper, int rounds = 3);
    logic [29:0] leaves [$];
    logic [23:0] parent;
    logic [29:0] leaf;
    parent = {root[5:0], 18'(random_range(0, (1 << 18) - 1))};
    for (int j = 0; j < 16; j++)
      leaves.push_back(leaf_node({parent ^ 24'(j / 8), 3'(j)}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 50);
    if (tamper)
      tamper_node(parent_of(leaves[0]));
    for (int round = 0; round < rounds; round++) begin
      gap_percent = round == 0 ? 0 : 40;
      for (int i = 0; i < 40; i++) begin
        leaf = leaves[random_range(0, 15)];
        case (random_range(0, 3))
          0: begin
            send(OP_INC, offset_in(leaf, 3));
            send(OP_READ, offset_in(leaf, 3));
          end
          1: begin
            send(OP_READ, offset_in(leaf, 3));
            send(OP_INC, offset_in(leaf, 3));
            send(OP_INC, offset_in(leaf, 4));
          end
          default: send(random_op(), offset_in(leaf, random_range(0, 7)));
        endcase
      end
      wait_idle();
      if (round == rounds - 1)
        break;
      // Evict the leaves and their parents so the next round walks again.
      foreach (leaves[j])
        if (j % 8 == 0)
          evict(parent_of(leaves[j]), root, 12);
      for (int j = 0; j < 16; j += 3)
        evict(leaves[j], root, 6);
    end
    gap_percent = 0;
  endtask

  // PENDING TABLE
  // The parked READs, one for each leaf, wait below one level-2 node whose fetch the memory answers
  // late, so they hold the lowest pending entries. One READ per leaf, because the new-check filter
  // keeps a second check of a leaf back while the first one is pending.
  localparam int PARK_CYCLES = 960;
  localparam int PENDING_ENTRIES = 32;
  localparam int SEGMENT_TABLE_FULL = 18;

  task automatic park_entries(logic [20:0] grandparent, int count);
    longint start;
    u_memory.slow_delay[node_address(tree_base, {3'd2, 6'd0, grandparent})] = PARK_CYCLES;
    for (int i = 0; i < count; i++)
      send(OP_READ, offset_in(leaf_node({grandparent, 3'(i / 8), 3'(i)}), i % 4));
    start = cycle;
    while ((check_queue.size() != 0 || u_ref.outstanding.num() < count) && cycle - start < 400)
      @(posedge clk);
    wait_cycles(24);
  endtask

  // Every entry is freed on its check's grant, so with 31 READs parked a hit still finds the last
  // one. It may wait behind their walk steps, but never for their fills.
  task automatic table_capacity(int root);
    logic [20:0] grandparent;
    logic [29:0] leaves [$];
    logic [29:0] leaf;
    int count;
    int worst;
    grandparent = {root[5:0], 15'(random_range(0, (1 << 15) - 1))};
    for (int i = 0; i < 32; i++)
      leaves.push_back(leaf_node({grandparent, 3'(i / 8), 3'(i)}));
    leaf = leaf_node({grandparent ^ 21'd8, 6'd0});
    leaves.push_back(leaf);
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    send(OP_READ, offset_in(leaf, 0));
    wait_idle();
    park_entries(grandparent, PENDING_ENTRIES - 1);
    send(OP_READ, offset_in(leaf, 1), SEGMENT_TABLE_FULL);
    wait_idle();
    u_memory.slow_delay.delete();
    void'(segment_rate(SEGMENT_TABLE_FULL, 0, count, worst));
    bench_note($sformatf("hit below %0d parked READs: latency %0d", PENDING_ENTRIES - 1, worst));
    if (worst > PARK_CYCLES / 2)
      bench_error($sformatf("a hit took %0d cycles with %0d READs parked, so a pending entry was never freed",
                            worst, PENDING_ENTRIES - 1));
  endtask

  // A READ and an INC of one absent leaf rejected into two far-apart entries. Parked READs and a
  // spacer in entry first fill the entries below second. Once the spacer has left, after its hold
  // clear, the READ takes entry first and the INC one at or just above second. The INC replays
  // behind the READ and needs an upgrade after it, and nothing else is sent, so it must go on
  // without a new allocation.
  task automatic order_across(int root, int first, int second, int gap);
    logic [20:0] grandparent;
    logic [29:0] leaves [$];
    logic [29:0] spacer;
    logic [29:0] leaf;
    longint start;
    grandparent = {root[5:0], 15'(random_range(0, (1 << 15) - 1))};
    for (int i = 0; i < second - 1; i++)
      leaves.push_back(leaf_node({grandparent, 3'(i / 8), 3'(i)}));
    spacer = leaf_node({grandparent ^ 21'd8, 3'd0, 3'd1});
    leaf = leaf_node({grandparent ^ 21'd8, 3'd1, 3'd2});
    leaves.push_back(leaf_node({grandparent ^ 21'd8, 3'd0, 3'd0}));
    leaves.push_back(spacer);
    leaves.push_back(leaf);
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    send(OP_READ, offset_in(leaves[second - 1], 0));
    wait_idle();

    // parked READs around a spacer that leaves once they are all in
    u_memory.slow_delay[node_address(tree_base, {3'd2, 6'd0, grandparent})] = PARK_CYCLES;
    u_memory.slow_delay[node_address(tree_base, spacer)] = PARK_CYCLES / 3;
    for (int i = 0; i < second - 1; i++) begin
      if (i == first)
        send(OP_READ, offset_in(spacer, 0));
      send(OP_READ, offset_in(leaves[i], i % 4));
    end
    start = cycle;
    while ((check_queue.size() != 0 || chk_valid || u_ref.outstanding.num() != second - 1) && cycle - start < 600)
      @(posedge clk);
    wait_cycles(48);

    send(OP_READ, offset_in(leaf, 5));
    wait_cycles(gap);
    send(OP_INC, offset_in(leaf, 5));
    wait_idle();
    u_memory.slow_delay.delete();
  endtask

  // WALKS
  // A leaf is drawn again when its path would put a fifth node into one set,
  // because an eviction there makes a later walk fetch the node a second time.
  function automatic bit path_fits(logic [29:0] leaves [$], logic [29:0] leaf);
    bit seen [logic [29:0]];
    int used [logic [7:0]];
    logic [29:0] node;
    foreach (leaves[i])
      for (int level = 0; level < 8; level++) begin
        node = node_of({leaves[i][26:0], 3'd0}, level);
        if (!seen.exists(node)) begin
          seen[node] = 1;
          used[node_place(node)] = used.exists(node_place(node)) ? used[node_place(node)] + 1 : 1;
        end
      end
    for (int level = 0; level < 8; level++) begin
      node = node_of({leaf[26:0], 3'd0}, level);
      if (!seen.exists(node)) begin
        seen[node] = 1;
        used[node_place(node)] = used.exists(node_place(node)) ? used[node_place(node)] + 1 : 1;
        if (used[node_place(node)] > 4)
          return 0;
      end
    end
    return 1;
  endfunction

  task automatic test_walks();
    logic [29:0] leaves [$];
    logic [29:0] leaf;
    logic [29:0] written [$];
    int root;
    longint reads_before;
    longint writes_before;
    int counts [logic [47:0]];
    logic [26:0] index;
    start_up();
    root = fresh_root();
    disjoint_leaves(root, 8, leaves);
    while (leaves.size() < 24) begin
      leaf = leaf_node({root[5:0], 21'(random_range(0, (1 << 21) - 1))});
      if (path_fits(leaves, leaf))
        leaves.push_back(leaf);
    end
    prepare_tree(root, leaves, 56'd1000, 56'd1 << 40);

    // Every node of these walks is fetched once, on a cache with room to spare.
    phase("Real fetches of a prepared tree, with later checks racing each fill");
    counts = u_memory.read_count;
    for (int g = 0; g < 8; g++) begin
      send(OP_READ, offset_in(leaves[g], 0));
      wait_cycles(4 * g);
      send(OP_READ, offset_in(leaves[g], 1));
      send(OP_INC, offset_in(leaves[g], 2));
      send(OP_READ, offset_in(leaves[g], 0));
      send(OP_READ, offset_in(leaves[g], 2));
      wait_cycles(random_range(0, 40));
      send(OP_INC, offset_in(leaves[g], 0));
    end
    wait_idle();
    gap_percent = 0;
    for (int i = 8; i < 24; i++)
      send(random_op(), offset_in(leaves[i], random_range(0, 7)));
    wait_idle();
    foreach (u_memory.read_count[address]) begin
      int earlier;
      earlier = counts.exists(address) ? counts[address] : 0;
      if (u_memory.read_count[address] - earlier > 1) begin
        logic [29:0] node;
        void'(address_node(tree_base, address, node));
        bench_error($sformatf("node %h (level %0d) fetched %0d times for one set of misses", node, node_level(node),
                              u_memory.read_count[address] - earlier));
      end
    end
    foreach (leaves[i])
      if (!u_memory.read_count.exists(node_address(tree_base, leaves[i])))
        bench_error($sformatf("prepared leaf %h was never read over the link", leaves[i]));

    // Zero installs: no link read for a node whose parent counter is 0.
    phase("Zero installs");
    reads_before = u_memory.reads_total;
    for (int i = 0; i < 160; i++) begin
      index = random_leaf();
      send(OP_READ, offset_in(leaf_node(index), random_range(0, 7)));
      if (i % 5 == 0)
        send(OP_READ, offset_in(leaf_node(index), random_range(0, 7)));
    end
    wait_idle();
    if (u_memory.reads_total != reads_before)
      bench_error($sformatf("%0d link reads for nodes whose parent counter is 0", u_memory.reads_total - reads_before));

    phase("Many walks at once, more than the fill buffers and the pending table");
    for (int i = 0; i < 48; i++)
      send(random_op(), offset_in(leaf_node(random_leaf()), random_range(0, 7)));
    wait_idle();

    phase("Walk storms on the leaves of two neighbouring nodes");
    walk_storm(fresh_root(), 0);
    walk_storm(fresh_root(), 0);

    phase("First and last nodes of the region");
    for (int s = 0; s < 8; s++) begin
      send(s % 2 == 0 ? OP_INC : OP_READ, 30'(s));
      send(s % 3 == 0 ? OP_INC : OP_READ, 30'h3FFF_FFFF - 30'(s));
    end
    send(OP_READ, 30'd4);
    send(OP_READ, 30'h3FFF_FFFC);
    wait_idle();

    phase("Dirty nodes written back, then fetched again and verified");
    writes_before = u_memory.writes_total;
    for (int i = 0; i < 12; i++) begin
      index = random_leaf(root);
      written.push_back(leaf_node(index));
      send(OP_INC, offset_in(leaf_node(index), random_range(0, 7)));
      send(OP_INC, offset_in(leaf_node(index), random_range(0, 7)));
    end
    wait_idle();
    foreach (written[i])
      evict(written[i], root, 10);
    if (u_memory.writes_total == writes_before)
      bench_error("dirty leaves were evicted without a link write");
    reads_before = u_memory.reads_total;
    foreach (written[i])
      for (int s = 0; s < 8; s++)
        send(s % 3 == 0 ? OP_INC : OP_READ, offset_in(written[i], s));
    wait_idle();
    if (u_memory.reads_total == reads_before)
      bench_error("written-back leaves came back without a link read");

    phase("A hit with all but one pending entry parked");
    table_capacity(fresh_root());
    phase("Replays of one leaf ordered across far-apart pending entries");
    root = fresh_root();
    order_across(root, 8, 28, 2);
    phase("Replays of one leaf ordered from the top pending entries down to the lowest");
    order_down_table(fresh_root());
    phase("A READ that retires while an INC of its line waits leaves the hold in place");
    hold_clear_order(fresh_root(), 6);

    check_credits_idle("walks");
    late_walks(fresh_root(), 7, 0, 3, 50, 2, 1);
    late_walks(fresh_root(), 6, 7, 3, 42, 2, 0);
    parent_fill_behind_walkers(fresh_root(), 7, 75);
    release_over_bad_parent(fresh_root(), 28, 9);
    hold_beside_error_retires(fresh_root(), 12, 46);
  endtask

  // UPGRADES UNDER EVICTION
  // Leaves that share one bank and set with the given node, under roots with
  // a zero counter and off the node's path.
  function automatic void set_neighbours(logic [29:0] node, int count, output logic [29:0] neighbours [$]);
    logic [26:0] index;
    neighbours.delete();
    for (int i = 0; i < count; i++) begin
      do
        index = {1'b0, 18'(random_range(0, (1 << 18) - 1)), node_place(node)};
      while (index >> 3 == node[26:0] || index == node[26:0] || index >> 6 == node[26:0] >> 3);
      neighbours.push_back(leaf_node(index));
    end
  endfunction

  // READs of the given leaves, then of leaves that share the bank and set of
  // the node, so that it is the oldest line of its set and is evicted.
  task automatic push_out(logic [29:0] node, logic [29:0] first [$]);
    logic [29:0] crowd [$];
    foreach (first[i])
      send(OP_READ, offset_in(first[i], 0));
    wait_idle(4);
    set_neighbours(node, 6, crowd);
    foreach (crowd[i])
      send(OP_READ, offset_in(crowd[i], 1));
    wait_idle(4);
  endtask

  // An INC of a clean leaf L whose parent P has just been evicted, with a
  // READ of a sibling of L that walks through P. The sibling goes first in
  // the early trials, so that its fill of P lands around the upgrade's probe
  // of P, and later at a growing offset, so that it meets the INC's own walk.
  task automatic upgrade_meets_parent_fill(int trials);
    logic [23:0] parent;
    logic [29:0] leaf;
    logic [29:0] sibling;
    logic [29:0] first [$];
    int offset;
    int root;
    root = fresh_root();
    for (int trial = 0; trial < trials; trial++) begin
      parent = {root[5:0], 18'(random_range(0, (1 << 18) - 1))};
      leaf = leaf_node({parent, 3'(random_range(0, 7))});
      sibling = leaf_node({parent, leaf[2:0] ^ 3'(random_range(1, 7))});
      first = '{leaf};
      push_out(parent_of(leaf), first);
      offset = trial < 9 ? -6 - trial % 3 : 8 * (trial - 9);
      if (offset < 0) begin
        send(OP_READ, offset_in(sibling, 2));
        wait_cycles(-offset);
        send(OP_INC, offset_in(leaf, 3));
      end else begin
        send(OP_INC, offset_in(leaf, 3));
        wait_cycles(offset);
        send(OP_READ, offset_in(sibling, 2));
      end
      wait_idle(4);
      send(OP_READ, offset_in(leaf, 3));
      send(OP_INC, offset_in(sibling, 2));
      wait_idle(4);
    end
  endtask

  // An INC of a clean leaf L whose parent P is dirty, with eight fills in the
  // set of P from an offset that sweeps the upgrade's probe and PINC of P, so
  // that P is evicted before, during or after the upgrade.
  task automatic upgrade_loses_parent(int trials);
    logic [23:0] parent;
    logic [29:0] leaf;
    logic [29:0] crowd [$];
    logic [29:0] first [$];
    int offset;
    for (int trial = 0; trial < trials; trial++) begin
      parent = 24'(random_range(0, (1 << 23) - 1));
      leaf = leaf_node({parent, 3'(random_range(0, 7))});
      send(OP_INC, offset_in(leaf_node({parent, leaf[2:0] ^ 3'd1}), 0));
      wait_idle(4);
      set_neighbours(parent_of(leaf), 11, crowd);
      send(OP_READ, offset_in(leaf, 0));
      for (int i = 0; i < 3; i++)
        send(OP_READ, offset_in(crowd[i], 1));
      for (int i = 3; i < 11; i++)
        send(OP_READ, offset_in(leaf_node(crowd[i][26:0] ^ 27'd1), 1));
      wait_idle(4);
      offset = trial;
      send(OP_INC, offset_in(leaf, 4));
      wait_cycles(offset);
      for (int i = 3; i < 11; i++)
        send(OP_READ, offset_in(crowd[i], 2));
      wait_idle(4);
      send(OP_READ, offset_in(leaf, 4));
      wait_idle(4);
    end
  endtask

  // A level-5 node under a fresh root that shares its bank and set with its
  // parent but not with the level-7 node. It is not in slot 0 of its parent,
  // so the way back down from the parent must take the leaf's own slot.
  function automatic logic [29:0] shared_set_pair();
    logic [29:0] lower;
    int root;
    int first;
    first = random_range(0, 30);
    for (int i = 0; i < 31; i++) begin
      root = 32 + (first + i) % 31;
      if (touched_roots[root] || prepared_roots[root])
        continue;
      for (int index = 0; index < 64; index++) begin
        lower = {3'd5, 15'd0, 6'(root), 6'(index)};
        if (lower[2:0] != 3'd0 && node_place(lower) == node_place(parent_of(lower)) &&
            node_place(lower) != node_place(parent_of(parent_of(lower))))
          return lower;
      end
    end
    bench_error("bench: no fresh root has a level-5 node in the set of its parent");
    return {3'd5, 27'd0};
  endfunction

  // INCs of clean leaves below a level-5 node N that shares its bank and set
  // with its parent M, each under its own level-4 node. Four fills into that
  // set push N and M out before each trial, so that the READ of the leaf
  // fetches them again and N is clean. Six more from a swept offset evict N
  // and, after the upgrade's PINC of M, M as well, so the DIRTY of N misses
  // and the upgrade's own fetch of N climbs to M and comes back down to N.
  // The fills are leaves under an empty root whose parents are read first,
  // so each is one fetch without a link read, and the link and MAC answers
  // take fixed times, so the sweep keeps its place.
  task automatic upgrade_fetch_climbs_two(int trials, int first_offset, int step);
    logic [29:0] lower;
    logic [29:0] leaves [$];
    logic [29:0] crowd [$];
    logic [26:0] index;
    bit clash;
    int root;
    int slot;
    int memory_low;
    int memory_high;
    int mac_low;
    int mac_high;
    lower = shared_set_pair();
    for (int child = 0; child < 8 && leaves.size() < trials; child++) begin
      if (node_place({3'd4, 12'd0, lower[11:0], 3'(child)}) == node_place(lower))
        continue;
      do begin
        index = {lower[11:0], 3'(child), 12'(random_range(0, 4095))};
        clash = 0;
        for (int level = 0; level < 4; level++)
          if (node_place(node_of({index, 3'd0}, level)) == node_place(lower))
            clash = 1;
      end while (clash);
      leaves.push_back(leaf_node(index));
    end
    prepare_tree(int'(lower[11:6]), leaves, 56'd1, 56'd1 << 40);

    // The level-7 node of the fills stays out of the set as well.
    root = fresh_root();
    for (int tries = 0; tries < 100; tries++)
      if (node_place({3'd7, 21'd0, 6'(root)}) == node_place(lower))
        root = fresh_root();
    while (crowd.size() < 10) begin
      index = {root[5:0], 13'(random_range(0, (1 << 13) - 1)), node_place(lower)};
      clash = 0;
      for (int level = 1; level < 7; level++)
        if (node_place(node_of({index, 3'd0}, level)) == node_place(lower))
          clash = 1;
      foreach (crowd[i])
        if (crowd[i][26:0] == index)
          clash = 1;
      if (!clash)
        crowd.push_back(leaf_node(index));
    end

    memory_low = u_memory.answer_delay_min;
    memory_high = u_memory.answer_delay_max;
    mac_low = u_mac.answer_delay_min;
    mac_high = u_mac.answer_delay_max;
    u_memory.answer_delay_min = 4;
    u_memory.answer_delay_max = 4;
    u_mac.answer_delay_min = 2;
    u_mac.answer_delay_max = 2;
    foreach (crowd[i])
      send(OP_READ, offset_in(leaf_node(crowd[i][26:0] ^ 27'd1), 0));
    wait_idle(4);

    for (int trial = 0; trial < trials; trial++) begin
      for (int i = 0; i < 4; i++)
        send(OP_READ, offset_in(crowd[i], trial % 8));
      wait_idle(4);
      slot = random_range(0, 7);
      send(OP_READ, offset_in(leaves[trial], slot));
      // Past the hold clear of the READ, so that the INC issues at once.
      wait_idle(24);

      // The first upgrade under the root also increments the root counter
      // and makes the level-7 node dirty, two steps that take 20 cycles.
      send(OP_INC, offset_in(leaves[trial], slot));
      wait_cycles(first_offset + step * trial + (trial == 0 ? 20 : 0));
      for (int i = 4; i < 10; i++)
        send(OP_READ, offset_in(crowd[i], trial % 8));
      wait_idle(4);
      send(OP_READ, offset_in(leaves[trial], slot));
      wait_idle(4);
    end
    u_memory.answer_delay_min = memory_low;
    u_memory.answer_delay_max = memory_high;
    u_mac.answer_delay_min = mac_low;
    u_mac.answer_delay_max = mac_high;
  endtask

  // A leaf whose parent lies in the same bank and set, under the given root.
  function automatic logic [26:0] shared_set_leaf(int root);
    logic [1:0] bank;
    logic low;
    bank = 2'(random_range(0, 3));
    low = 1'(random_range(0, 1));
    return {root[5:0], 10'(random_range(0, 1023)), bank, low, bank, low, bank, low, bank};
  endfunction

  // INCs of clean leaves L that share their bank and set with their dirty
  // parent P, each with five fills into that set from a swept offset, so
  // that L, and in some trials P as well, is evicted between the upgrade's
  // PINC and DIRTY and the upgrade fetches it itself. A READ of a sibling of
  // L races the fetch of P. The memory copy of L is made bad while L is
  // cached, so the upgrade's own fetch of L fails.
  task automatic upgrade_fetch_meets_bad_copy(int root, int trials);
    logic [29:0] leaves [$];
    logic [29:0] leaf;
    logic [29:0] sibling;
    logic [29:0] crowd [$];
    int slot;
    // Every leaf is drawn once, because a second tamper of its memory copy would mend it.
    while (leaves.size() < trials) begin
      leaf = leaf_node(shared_set_leaf(root));
      if (!(leaf inside {leaves}))
        leaves.push_back(leaf);
    end
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    for (int trial = 0; trial < trials; trial++) begin
      leaf = leaves[trial];
      sibling = leaf_node(leaf[26:0] ^ 27'd1);
      set_neighbours(leaf, 7, crowd);
      foreach (crowd[i])
        send(OP_READ, offset_in(leaf_node(crowd[i][26:0] ^ 27'd1), 0));
      send(OP_READ, offset_in(leaf, 0));
      send(OP_INC, offset_in(sibling, 0));
      wait_idle(4);
      send(OP_READ, offset_in(crowd[0], 0));
      send(OP_READ, offset_in(crowd[1], 0));
      wait_idle(4);
      tamper_cached_leaf(leaf);

      slot = random_range(1, 7);
      send(OP_INC, offset_in(leaf, slot));
      wait_cycles(4 + trial % 6);
      for (int i = 2; i < 7; i++)
        send(OP_READ, offset_in(crowd[i], 0));
      if (random_range(0, 1) == 0)
        send(OP_READ, offset_in(sibling, 1));
      wait_idle(4);
      send(OP_READ, offset_in(leaf, slot));
      wait_idle(4);
    end
  endtask

  // UPGRADES THAT SHARE A SET
  // Waits a bounded time for every check sent to be granted. Checks that are
  // still open then fail the phase, and a core reset drops them.
  task automatic wait_granted(string what, int limit);
    longint start;
    start = cycle;
    while ((check_queue.size() != 0 || chk_valid || u_ref.outstanding.num() != 0) && cycle - start < limit)
      @(posedge clk);
    if (check_queue.size() != 0 || chk_valid || u_ref.outstanding.num() != 0) begin
      bench_error($sformatf("%s: %0d checks without a grant and %0d not sent after %0d cycles", what,
                            u_ref.outstanding.num(), check_queue.size(), limit));
      report_state();
      report_outstanding();
      check_queue.delete();
      core_reset();
      wait_ready();
    end
  endtask

  function automatic void expect_place(logic [29:0] node, logic [7:0] place);
    if (node_place(node) != place)
      bench_error($sformatf("bench: node %h is not in bank %0d, set %0d", node, place[1:0], place[7:2]));
  endfunction

  // Two INCs from an empty tree. Their leaves, their level-2 nodes and the
  // level-5 node they share all lie in bank 0, set 28, five nodes for four
  // ways. A READ of the first leaf follows once both are granted.
  task automatic upgrades_over_one_set();
    logic [29:0] first;
    logic [29:0] second;
    int shared [3];
    first = 30'h3684b82;
    second = 30'h36a4b83;
    shared = '{0, 2, 5};
    foreach (shared[i]) begin
      expect_place(node_of(first, shared[i]), {6'd28, 2'd0});
      expect_place(node_of(second, shared[i]), {6'd28, 2'd0});
    end
    core_reset();
    wait_ready();
    send(OP_INC, first);
    send(OP_INC, second);
    wait_granted("two INCs whose paths share bank 0, set 28", 3000);
    send(OP_READ, first | 30'd7);
    wait_granted("a READ after two INCs whose paths share bank 0, set 28", 3000);
    wait_idle();
  endtask

  // Two INCs of one counter on each of four lines under root 0. Each line
  // puts its leaf and level-1 node in bank 3, set 63, where the level-6 and
  // level-7 nodes of the root lie too, ten nodes for four ways. Link reads
  // take 40 cycles and MAC results 5.
  task automatic upgrades_over_top_set();
    logic [29:0] lines [$];
    int shared [4];
    int memory_low;
    int memory_high;
    int mac_low;
    int mac_high;
    lines = '{30'h000bff8, 30'h0087ff8, 30'h0187ff8, 30'h006bff8};
    shared = '{0, 1, 6, 7};
    foreach (lines[i])
      foreach (shared[j])
        expect_place(node_of(lines[i], shared[j]), {6'd63, 2'd3});
    core_reset();
    wait_ready();
    memory_low = u_memory.answer_delay_min;
    memory_high = u_memory.answer_delay_max;
    mac_low = u_mac.answer_delay_min;
    mac_high = u_mac.answer_delay_max;
    u_memory.answer_delay_min = 40;
    u_memory.answer_delay_max = 40;
    u_mac.answer_delay_min = 5;
    u_mac.answer_delay_max = 5;
    foreach (lines[i]) begin
      lines[i] = lines[i] | 30'(random_range(0, 7));
      send(OP_INC, lines[i]);
      send(OP_INC, lines[i]);
    end
    wait_granted("INCs on four lines that share bank 3, set 63 with the top of their tree", 6000);
    wait_idle();
    u_memory.answer_delay_min = memory_low;
    u_memory.answer_delay_max = memory_high;
    u_mac.answer_delay_min = mac_low;
    u_mac.answer_delay_max = mac_high;
  endtask

  // UPGRADES
  task automatic test_upgrades();
    logic [29:0] saturating [$];
    logic [29:0] siblings [$];
    logic [26:0] parent;
    int root;
    start_up();
    root = fresh_root();
    disjoint_leaves(root, 4, saturating);
    prepare_tree(root, saturating, COUNTER_MAX - 56'd3, 56'd3);

    for (int round = 0; round < 3; round++) begin
      // First INCs on the eight children of one clean parent, all present.
      parent = random_leaf(root) >> 3;
      siblings.delete();
      for (int j = 0; j < 8; j++)
        siblings.push_back(leaf_node({parent[23:0], 3'(j)}));
      foreach (siblings[j])
        send(OP_READ, offset_in(siblings[j], 0));
      wait_idle(100);
      foreach (siblings[j])
        send(OP_INC, offset_in(siblings[j], j));
      foreach (siblings[j])
        send(OP_INC, offset_in(siblings[j], j));
      wait_idle();

      // The same on absent children, and across two parents under one grandparent.
      parent = random_leaf(root) >> 3;
      for (int j = 0; j < 8; j++)
        send(OP_INC, offset_in(leaf_node({parent[23:0], 3'(j)}), 7 - j));
      for (int j = 0; j < 8; j++)
        send(OP_INC, offset_in(leaf_node({parent[23:0] ^ 24'd1, 3'(j)}), j));
      for (int j = 0; j < 8; j++)
        send(OP_READ, offset_in(leaf_node({parent[23:0], 3'(j)}), 7 - j));
      wait_idle();

      // Evict the leaves and their parents, then check through fresh fetches.
      foreach (siblings[j])
        evict(siblings[j], root, 8);
      evict(parent_of(siblings[0]), root, 12);
      evict(parent_of(parent_of(siblings[0])), root, 12);
      foreach (siblings[j]) begin
        send(OP_READ, offset_in(siblings[j], j));
        send(OP_INC, offset_in(siblings[j], (j + 1) % 8));
      end
      for (int j = 0; j < 8; j++)
        send(OP_INC, offset_in(leaf_node({parent[23:0], 3'(j)}), 7 - j));
      wait_idle();
    end

    phase("A fetch of a node while an upgrade makes it dirty");
    for (int trial = 0; trial < 6; trial++) begin
      logic [29:0] leaf;
      logic [26:0] conflict;
      leaf = leaf_node(random_leaf(root));
      send(OP_READ, offset_in(leaf, 0));
      wait_idle(100);
      send(OP_INC, offset_in(leaf, 1));
      for (int i = 0; i < 10; i++) begin
        conflict = {1'b0, 18'(random_range(1, (1 << 18) - 1)), leaf[7:0]};
        if (int'(conflict >> 21) != root && conflict != leaf[26:0])
          send(OP_READ, offset_in(leaf_node(conflict), 0));
        if (i == trial)
          send(OP_INC, offset_in(leaf, 2));
      end
      send(OP_READ, offset_in(leaf, 1));
      send(OP_INC, offset_in(leaf, 1));
      wait_idle();
    end

    phase("Upgrades of leaves whose parent was evicted, with a sibling's walk refilling it");
    upgrade_meets_parent_fill(12);
    phase("Upgrades of leaves whose dirty parent is evicted around the upgrade");
    upgrade_loses_parent(12);
    phase("Upgrades whose own fetch of a level-5 node finds its parent evicted too");
    upgrade_fetch_climbs_two(5, 73, 1);

    phase("Saturation on the prepared tree");
    foreach (saturating[i])
      for (int s = 0; s < 8; s++) begin
        send(OP_INC, offset_in(saturating[i], s));
        send(OP_INC, offset_in(saturating[i], s));
        send(OP_INC, offset_in(saturating[i], s));
        send(OP_INC, offset_in(saturating[i], s));
        send(OP_READ, offset_in(saturating[i], s));
      end
    wait_idle();
    if (u_ref.status_count[STATUS_SATURATED] == 0)
      bench_error("no INC reached a saturated counter");

    phase("An INC of a saturated counter on a clean leaf writes nothing, in each bank");
    for (int bank = 0; bank < 4; bank++)
      refused_inc_on_clean_leaf(1, bank);

    phase("Upgrades whose two paths need more nodes of one set than its ways");
    upgrades_over_one_set();
    phase("Upgrades of four lines whose paths share one set with the top of the tree");
    upgrades_over_top_set();

    check_credits_idle("upgrades");
  endtask

  // EVICTIONS
  // Five leaves of one empty set per bank. After the touches B, A, C, D the
  // pseudo-LRU victim of the fifth is B, so A must still hit. The set must
  // be empty at the start, and no other node of these paths may use it.
  task automatic check_replacement();
    logic [29:0] leaves [4][5];
    logic [7:0] places [4];
    logic [26:0] index;
    int order [4] = '{1, 0, 2, 3};
    int count;
    int worst;
    bit clash;
    for (int bank = 0; bank < 4; bank++)
      places[bank] = {6'(random_range(0, 63)), 2'(bank)};
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 5; i++) begin
        do begin
          index = {6'(random_range(0, 31)), 13'(random_range(0, 8191)), places[bank]};
          clash = 0;
          for (int level = 1; level < 8; level++)
            foreach (places[other])
              if (node_place(node_of({index, 3'd0}, level)) == places[other])
                clash = 1;
          for (int j = 0; j < i; j++)
            if (leaves[bank][j][26:0] == index)
              clash = 1;
        end while (clash);
        leaves[bank][i] = leaf_node(index);
      end

    for (int bank = 0; bank < 4; bank++) begin
      for (int i = 0; i < 4; i++) begin
        send(OP_READ, offset_in(leaves[bank][i], 0));
        wait_idle();
      end
      foreach (order[k])
        send(OP_READ, offset_in(leaves[bank][order[k]], 1));
      wait_idle();
      send(OP_READ, offset_in(leaves[bank][4], 0));
      wait_idle();
      send(OP_READ, offset_in(leaves[bank][0], 2), SEGMENT_REPLACEMENT + bank);
      send(OP_READ, offset_in(leaves[bank][2], 2), SEGMENT_REPLACEMENT + bank);
      send(OP_READ, offset_in(leaves[bank][3], 2), SEGMENT_REPLACEMENT + bank);
      wait_idle();
      void'(segment_rate(SEGMENT_REPLACEMENT + bank, 0, count, worst));
      if (count != 3 || worst > 10)
        bench_error($sformatf("bank %0d set %0d: a line more recent than the pseudo-LRU victim missed (%0d grants, latency up to %0d)",
                              bank, places[bank][7:2], count, worst));
    end
  endtask

  // A node that shares its bank and set with no other node on these paths is
  // never evicted by them. Once fetched it is not read again, however often its
  // leaves are evicted and fetched again.
  function automatic void check_no_reads(logic [29:0] leaves [$], int earlier [logic [47:0]]);
    int crowd [logic [7:0]];
    bit path [logic [29:0]];
    logic [47:0] address;
    int reads;
    foreach (leaves[i])
      for (int level = 0; level < 8; level++)
        path[node_of(offset_in(leaves[i], 0), level)] = 1;
    foreach (path[node])
      crowd[node_place(node)] = (crowd.exists(node_place(node)) ? crowd[node_place(node)] : 0) + 1;
    foreach (path[node]) begin
      if (crowd[node_place(node)] != 1)
        continue;
      address = node_address(tree_base, node);
      reads = (u_memory.read_count.exists(address) ? u_memory.read_count[address] : 0) -
              (earlier.exists(address) ? earlier[address] : 0);
      if (reads != 0)
        bench_error($sformatf("node %h (level %0d), alone in its set and present, was read %0d more times", node,
                              node_level(node), reads));
    end
  endfunction

  task automatic test_evictions();
    logic [29:0] crowd [$];
    logic [29:0] leaves [$];
    logic [7:0] low;
    logic [10:0] low_parent;
    int root;
    longint writes_before;
    longint reads_before;
    longint timeout;
    int counts [logic [47:0]];
    start_up();
    root = fresh_root();

    phase("Pseudo-LRU victim in an empty set of each bank");
    check_replacement();

    phase("Dirty leaves in one set, more than its ways");
    low = 8'(random_range(0, 255));
    for (int i = 0; i < 12; i++) begin
      logic [26:0] index;
      do
        index = {1'b0, 18'(random_range(1, (1 << 18) - 1)), low};
      while (int'(index >> 21) == root);
      crowd.push_back(leaf_node(index));
    end
    writes_before = u_memory.writes_total;
    for (int round = 0; round < 4; round++) begin
      foreach (crowd[i]) begin
        send(OP_INC, offset_in(crowd[i], random_range(0, 7)));
        send(random_op(), offset_in(crowd[i], random_range(0, 7)));
      end
      wait_idle();
    end
    if (u_memory.writes_total == writes_before)
      bench_error("twelve dirty leaves in one set caused no write-back");

    // Dirty parents in one set: leaves whose level-1 nodes share bank and set.
    phase("Dirty parents in one set");
    low_parent = 11'(random_range(0, 2047));
    crowd.delete();
    for (int i = 0; i < 12; i++) begin
      logic [26:0] index;
      do
        index = {1'b0, 15'(random_range(1, (1 << 15) - 1)), low_parent};
      while (int'(index >> 21) == root);
      crowd.push_back(leaf_node(index));
    end
    for (int round = 0; round < 3; round++) begin
      foreach (crowd[i])
        send(OP_INC, offset_in(crowd[i], random_range(0, 7)));
      wait_idle();
      foreach (crowd[i])
        send(OP_READ, offset_in(crowd[i], random_range(0, 7)));
      wait_idle();
    end

    phase("More walks than ways into one set at once, on a prepared tree");
    leaves.delete();
    low = 8'(random_range(0, 255));
    for (int i = 0; i < 10; i++)
      leaves.push_back(leaf_node({root[5:0], 13'(random_range(0, 8191)), low}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 48);
    reads_before = u_memory.reads_total;
    gap_percent = 0;
    for (int round = 0; round < 4; round++) begin
      // Reads are counted over the READ rounds after the upgrades, in which
      // no walk races an upgrade of its path.
      if (round == 2)
        counts = u_memory.read_count;
      foreach (leaves[i])
        send(round == 1 ? OP_INC : OP_READ, offset_in(leaves[i], random_range(0, 7)));
      wait_idle();
    end
    if (u_memory.reads_total == reads_before)
      bench_error("prepared leaves came in without link reads");
    check_no_reads(leaves, counts);

    // Upgrades are served one at a time, and here the table fills with INCs that
    // each climb to a fresh root, so the last of them waits for about 30 upgrades.
    phase("Mixed traffic over few sets");
    timeout = check_timeout_cycles;
    check_timeout_cycles = 20000;
    gap_percent = 20;
    for (int i = 0; i < 200; i++) begin
      logic [26:0] index;
      index = {random_leaf(root) >> 8, 6'(random_range(0, 1)), 2'(random_range(0, 3))};
      if (int'(index >> 21) != root)
        send(random_op(), offset_in(leaf_node(index), random_range(0, 7)));
    end
    wait_idle();
    check_timeout_cycles = timeout;
    check_credits_idle("evictions");
    reset_over_full_sets(random_range(0, 3));
  endtask

  // Dirty leaves of every bank: sixteen nodes, four of them the ways of one
  // set. INCs and READs mix over the ways of that set with gaps, then INCs
  // that each touch another node run at the stated bound in every bank. The
  // bound is measured on the twelve nodes in distinct sets, because nodes
  // that share a set keep their queue entries longer.
  task automatic bank_streams();
    logic [29:0] leaves [4][16];
    logic [29:0] leaf;
    logic [5:0] set;
    int count;
    int worst;
    longint reads_before;
    longint writes_before;
    real rate;
    for (int bank = 0; bank < 4; bank++) begin
      set = 6'(random_range(0, 63));
      for (int j = 0; j < 16; j++)
        leaves[bank][j] = leaf_node({6'(random_range(0, 31)), 13'(random_range(0, 8191)),
                                     j < 4 ? set : 6'(set + 6'(j)), 2'(bank)});
      for (int j = 0; j < 16; j++)
        send(OP_INC, offset_in(leaves[bank][j], 0));
    end
    wait_idle(200);
    for (int bank = 0; bank < 4; bank++) begin
      gap_percent = 30;
      for (int i = 0; i < 96; i++) begin
        leaf = leaves[bank][random_range(0, 3)];
        send(random_range(0, 2) == 0 ? OP_READ : OP_INC, offset_in(leaf, random_range(0, 3)));
      end
      wait_idle();
      gap_percent = 0;

      // Measured leaves present and dirty
      // Path nodes of the other leaves can share a set with a measured leaf
      // and evict it. The INCs are repeated until a round passes without a
      // link read or write.
      for (int round = 0; round < 8; round++) begin
        reads_before = u_memory.reads_total;
        writes_before = u_memory.writes_total;
        for (int j = 4; j < 16; j++)
          send(OP_INC, offset_in(leaves[bank][j], random_range(0, 7)));
        wait_idle();
        if (u_memory.reads_total == reads_before && u_memory.writes_total == writes_before)
          break;
        if (round == 7)
          bench_error($sformatf("leaves of bank %0d still miss after eight rounds of INCs", bank));
      end

      reads_before = u_memory.reads_total;
      writes_before = u_memory.writes_total;
      for (int slot = 0; slot < 8; slot++)
        for (int j = 4; j < 16; j++)
          send(OP_INC, offset_in(leaves[bank][j], slot), SEGMENT_BANK_DISTINCT + bank);
      wait_idle(100);
      if (u_memory.reads_total != reads_before || u_memory.writes_total != writes_before)
        bench_error($sformatf("INCs to distinct dirty nodes of bank %0d used the link", bank));
      rate = segment_rate(SEGMENT_BANK_DISTINCT + bank, 8, count, worst);
      if (rate < 0.5)
        bench_error($sformatf("INCs to distinct nodes of bank %0d run at %0.4f, below one per two cycles", bank, rate));
    end
  endtask

  // INCs that each open a queue entry, between READs of other present lines of
  // the same bank. The READs keep the check SRAM busy, so the entries drain late
  // and the write queue fills. Two INCs of every counter show a lost increment.
  // A queue credit returned twice earlier in the run shows here as an overflow.
  task automatic queue_pressure();
    logic [29:0] writers [$];
    logic [29:0] readers [$];
    logic [20:0] group;
    for (int bank = 0; bank < 4; bank++) begin
      // Sixteen leaves of one level-2 node, each in its own set of the bank,
      // so that the upgrades of the writers share most of their path.
      writers.delete();
      readers.delete();
      group = {1'b0, 20'(random_range(0, (1 << 20) - 1))};
      for (int j = 0; j < 8; j++) begin
        writers.push_back(leaf_node({group, 3'(j), 1'b0, 2'(bank)}));
        readers.push_back(leaf_node({group, 3'(j), 1'b1, 2'(bank)}));
      end
      foreach (writers[j]) begin
        send(OP_INC, offset_in(writers[j], 7));
        send(OP_READ, offset_in(readers[j], 7));
      end
      wait_idle(100);

      // Three INCs hold queue entries while a fourth line is incremented twice.
      // The spacing of its two INCs sweeps seven cycles for each count of READs
      // between them, so that the second INC meets the line's entry at each
      // point of its drain.
      gap_percent = 0;
      for (int trial = 0; trial < 28; trial++) begin
        for (int j = 1; j < 4; j++)
          send(OP_INC, offset_in(writers[j], 0));
        send(OP_INC, offset_in(writers[0], 7));
        repeat (trial % 4)
          send(OP_READ, offset_in(readers[random_range(0, 7)], random_range(1, 6)));
        wait_cycles(trial % 4 + 6 + trial / 4);
        send(OP_INC, offset_in(writers[0], 7));
        wait_idle(8);
      end

      // Full queue
      for (int round = 0; round < 4; round++)
        foreach (writers[j]) begin
          send(OP_INC, offset_in(writers[j], round % 2));
          send(OP_READ, offset_in(readers[random_range(0, 7)], random_range(0, 7)));
          send(OP_READ, offset_in(readers[random_range(0, 7)], random_range(0, 7)));
        end
      foreach (writers[j])
        for (int s = 0; s < 2; s++)
          send(OP_READ, offset_in(writers[j], s));
      wait_idle();
    end
  endtask

  // An INC and a READ of one line on each of many absent leaves, more than the
  // pending table holds, so that the pairs spread over every entry.
  task automatic table_pairs(int count);
    logic [29:0] leaf;
    int slot;
    gap_percent = 0;
    for (int i = 0; i < count; i++) begin
      leaf = leaf_node(random_leaf());
      slot = random_range(0, 7);
      send(OP_INC, offset_in(leaf, slot));
      send(OP_READ, offset_in(leaf, slot));
    end
    wait_idle();
  endtask

  // RACES
  task automatic test_races();
    logic [26:0] warm;
    logic [26:0] index;
    logic [29:0] leaves [$];
    int root;
    int count;
    int worst;
    real rate;
    start_up();
    root = fresh_root();
    disjoint_leaves(root, 8, leaves);
    prepare_tree(root, leaves, 56'd5, 56'd1 << 20);

    phase("Back-to-back checks on one line and on neighbouring lines of a dirty node");
    warm = random_leaf(root);
    for (int s = 0; s < 8; s++)
      send(OP_INC, offset_in(leaf_node(warm), s));
    wait_idle(100);
    gap_percent = 0;
    for (int burst = 0; burst < 8; burst++) begin
      int line;
      line = random_range(0, 6);
      for (int i = 0; i < 40; i++)
        send(random_range(0, 2) == 0 ? OP_READ : OP_INC, offset_in(leaf_node(warm), line + random_range(0, 1)));
      for (int i = 0; i < 24; i++)
        send(random_op(), offset_in(leaf_node(warm), random_range(0, 7)));
      wait_idle();
    end

    phase("Same-set mixes and distinct-node INCs in every bank");
    bank_streams();

    phase("Write-queue pressure from READs between INCs in every bank");
    queue_pressure();

    phase("An INC and a READ of one line on each of more absent leaves than the pending table holds");
    table_pairs(20);

    phase("Checks of one absent line parked together and released by one fill");
    for (int pattern = 0; pattern < 10; pattern++) begin
      logic [29:0] leaf;
      leaf = pattern < 5 ? leaf_node(random_leaf()) : leaves[pattern - 5];
      case (pattern % 5)
        0: begin send(OP_INC, offset_in(leaf, 4)); send(OP_READ, offset_in(leaf, 4)); end
        1: begin send(OP_READ, offset_in(leaf, 4)); send(OP_INC, offset_in(leaf, 4)); send(OP_READ, offset_in(leaf, 4)); end
        2: begin send(OP_INC, offset_in(leaf, 4)); send(OP_INC, offset_in(leaf, 4)); send(OP_READ, offset_in(leaf, 4)); end
        3: begin send(OP_INC, offset_in(leaf, 4)); send(OP_READ, offset_in(leaf, 5)); send(OP_READ, offset_in(leaf, 4)); end
        default: begin
          send(OP_INC, offset_in(leaf, 4)); send(OP_INC, offset_in(leaf, 5));
          send(OP_READ, offset_in(leaf, 4)); send(OP_READ, offset_in(leaf, 5)); send(OP_INC, offset_in(leaf, 4));
        end
      endcase
      wait_idle();
    end

    phase("Checks on one line with gaps that straddle the fill and the hold clear");
    for (int trial = 0; trial < 6; trial++) begin
      index = random_leaf(root);
      for (int i = 0; i < 14; i++) begin
        send(random_op(), offset_in(leaf_node(index), 6));
        wait_cycles(random_range(0, 14));
      end
      wait_idle();
    end
    foreach (leaves[i])
      if (i < 2)
        for (int k = 0; k < 12; k++) begin
          send(random_op(), offset_in(leaves[i], k % 2));
          wait_cycles(random_range(0, 30));
        end
    wait_idle();

    phase("A hot counter on a node held after its fill");
    index = random_leaf(root);
    for (int i = 0; i < 400; i++)
      send(i % 5 == 4 ? OP_READ : OP_INC, offset_in(leaf_node(index), 2), SEGMENT_HOT_HELD);
    wait_idle(100);
    rate = segment_rate(SEGMENT_HOT_HELD, 250, count, worst);
    bench_note($sformatf("hot counter on a held node: last %0d grants at %0.4f, worst latency %0d", count, rate, worst));
    if (rate < 1.0 || worst > 10)
      bench_error($sformatf("hot counter on a held node runs at %0.4f with latency up to %0d", rate, worst));

    check_credits_idle("races");
    queue_corners(0);

    phase("A READ that reaches its line just as the upgrade for an older INC ends");
    order_at_upgrade_end(fresh_root(), 14, 29);
    order_at_upgrade_end(fresh_root(), 14, 23);
    order_at_upgrade_end(fresh_root(), 8, 12);

    phase("READs of one line whose first walk step finds no fill buffer free");
    reads_behind_buffer_race(fresh_root(), 10, 15);

    for (int bank = 0; bank < 4; bank++)
      late_flags_every_set(bank);
  endtask

  // ERRORS
  // Installs the ancestors above a level-1 node through its cousin, so that
  // the node's own fill is the next one in its bank.
  // With keep set, the cousin and its leaf stay out of that bank and set.
  task automatic prewarm_above(logic [29:0] node, int keep = -1);
    logic [26:0] cousin;
    logic [29:0] below;
    for (int k = 1; k < 8; k++) begin
      cousin = node[26:0] ^ 27'(k);
      below = leaf_node({cousin[23:0], 3'd0});
      if (keep < 0 || (int'(node_place({node[29:27], cousin})) != keep && int'(node_place(below)) != keep))
        break;
    end
    send(OP_READ, offset_in(below, 0));
    wait_idle(40);
  endtask

  // One leaf per bank is armed and filled in each round, each bank with its
  // own word, so an arming that leaks into another bank shows as well.
  // Single errors go into every word of every bank twice, the second time in a
  // leaf whose counters are the complements of the first one's, so that every
  // counter bit of each word is stored both as 0 and as 1 under an injection.
  task automatic inject_every_bank(int root, int singles, int doubles);
    logic [29:0] targets [$];
    logic [26:0] index;
    logic [29:0] leaf;
    logic [447:0] counters;
    int rounds;
    int word;
    bit double_error;
    rounds = 2 * singles + doubles;
    for (int i = 0; i < 4 * rounds; i++) begin
      index = {root[5:0], 19'(random_range(0, (1 << 19) - 1)), 2'(i % 4)};
      targets.push_back(leaf_node(index));
      if (i < 4 * singles) begin
        for (int s = 0; s < 8; s++)
          counters[56 * s +: 56] = random_counter(56'd1, 56'd1 << 55);
        preset_counters[targets[i]] = counters;
      end else if (i < 8 * singles) begin
        for (int s = 0; s < 8; s++)
          counters[56 * s +: 56] = ~preset_counters[targets[i - 4 * singles]][56 * s +: 56];
        preset_counters[targets[i]] = counters;
      end
    end
    prepare_tree(root, targets, 56'd1, 56'd1 << 55);
    for (int round = 0; round < rounds; round++) begin
      double_error = round >= 2 * singles;
      for (int bank = 0; bank < 4; bank++)
        send(OP_READ, offset_in(leaf_node(targets[4 * round + bank][26:0] ^ 27'd1), 0));
      wait_idle(40);
      for (int bank = 0; bank < 4; bank++) begin
        word = (round % singles + 3 * bank) % 8;
        u_ring.write_register(REG_ECC_INJECT, {25'd0, double_error, word[2:0], bank[1:0], 1'b1});
        if (double_error)
          u_ref.break_node(targets[4 * round + bank], 8'd1 << word);
      end
      u_ring.confirm_writes();
      for (int bank = 0; bank < 4; bank++)
        send(OP_READ, offset_in(targets[4 * round + bank], (round % singles + 3 * bank) % 8));
      wait_idle();
      for (int bank = 0; bank < 4; bank++) begin
        leaf = targets[4 * round + bank];
        word = (round % singles + 3 * bank) % 8;
        for (int slot = 0; slot < 8; slot++)
          send(OP_READ, offset_in(leaf, slot));
        // A dirty line with a bad word would be written back poisoned, so
        // only corrected lines take an INC.
        if (!double_error) begin
          send(OP_INC, offset_in(leaf, word));
          send(OP_READ, offset_in(leaf, word));
        end
      end
      wait_idle();
    end
  endtask

  // Once every check of a leaf has retired and its hold clear window has
  // passed, a READ of the leaf is a hit.
  task automatic expect_hit(logic [29:0] leaf, int slot);
    int count;
    int worst;
    send(OP_READ, offset_in(leaf, slot), SEGMENT_AFTER_ERROR);
    wait_idle();
    void'(segment_rate(SEGMENT_AFTER_ERROR, 0, count, worst));
    if (worst > 10)
      bench_error($sformatf("READ of leaf %h after its checks retired took %0d cycles, so the leaf was still held",
                            leaf, worst));
  endtask

  // A clean cached leaf whose parent comes back with a double error in the
  // leaf's word. READs need no parent, but an INC's upgrade probes that word.
  task automatic bad_parent_word(int root, output logic [29:0] leaf);
    logic [26:0] index;
    logic [29:0] parent;
    int word;
    do begin
      index = random_leaf(root);
      leaf = leaf_node(index);
      parent = parent_of(leaf);
      word = int'(index[2:0]);
    end while (node_place(parent) == node_place(leaf) || word[1:0] == parent[1:0]);
    send(OP_READ, offset_in(leaf, 0));
    wait_idle(40);
    // The leaf must stay cached, so that only an upgrade reads the bad word.
    evict(parent, root, 12, int'(node_place(leaf)));
    prewarm_above(parent, int'(node_place(leaf)));
    inject_ecc(int'(parent[1:0]), word, 1);
    send(OP_READ, offset_in(leaf_node(index ^ 27'd1), 2));
    wait_idle(40);
    u_ref.break_above(parent, 8'd1 << word);
  endtask

  // An INC refused on a clean leaf, for an uncorrectable word or a saturated
  // counter, changes nothing. The leaf L and its sibling are prepared, the
  // sibling's READ caches the path above L, and a READ fills L. An INC of the
  // same line follows at the next transfer edge, and another once L is idle.
  // The second is granted without a reject, so no hold clear follows it, and
  // a READ of L must then hit. L's eviction must write nothing, and its
  // refetch from the intact memory copy must grant all eight lines OK.
  // L lies in the given bank.
  task automatic refused_inc_on_clean_leaf(bit saturated, int bank);
    logic [29:0] leaf;
    logic [29:0] sibling;
    logic [29:0] leaves [$];
    logic [47:0] address;
    int writes [logic [47:0]];
    int reads;
    int poisoned;
    int root;
    int word;
    root = fresh_root();
    leaf = leaf_node({root[5:0], 19'(random_range(0, (1 << 19) - 1)), 2'(bank)});
    sibling = leaf_node(leaf[26:0] ^ 27'd1);
    if (saturated)
      preset_counters[leaf] = {8{COUNTER_MAX}};
    leaves.push_back(leaf);
    leaves.push_back(sibling);
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    word = random_range(0, 7);
    send(OP_READ, offset_in(sibling, random_range(0, 7)));
    wait_idle(40);
    if (!saturated) begin
      inject_ecc(int'(leaf[1:0]), word, 1);
      u_ref.break_node(leaf, 8'd1 << word);
    end

    for (int level = 0; level < 8; level++) begin
      address = node_address(tree_base, node_of(offset_in(leaf, 0), level));
      writes[address] = u_memory.write_count.exists(address) ? u_memory.write_count[address] : 0;
    end
    address = node_address(tree_base, leaf);
    poisoned = poisoned_nodes.size();
    send(OP_READ, offset_in(leaf, word));
    send(OP_INC, offset_in(leaf, word));
    wait_idle();
    send(OP_INC, offset_in(leaf, word));
    wait_idle();
    expect_hit(leaf, (word + 1) % 8);
    evict(leaf, root, 12);
    wait_cycles(40);
    foreach (writes[written]) begin
      logic [29:0] node;
      void'(address_node(tree_base, written, node));
      if ((u_memory.write_count.exists(written) ? u_memory.write_count[written] : 0) != writes[written])
        bench_error($sformatf("node %h (level %0d) was written back after a refused INC of clean leaf %h", node,
                              node_level(node), leaf));
    end
    if (poisoned_nodes.size() != poisoned)
      bench_error($sformatf("clean leaf %h was written back poisoned", leaf));

    reads = u_memory.read_count[address];
    u_ref.mend_node(leaf);
    for (int slot = 0; slot < 8; slot++)
      send(OP_READ, offset_in(leaf, slot));
    wait_idle();
    if (u_memory.read_count[address] != reads + 1)
      bench_error($sformatf("leaf %h was read %0d times after its eviction, expected once", leaf,
                            u_memory.read_count[address] - reads));
  endtask

  // True when no node on the path of the leaf index lies in either place.
  function automatic bit path_avoids(logic [26:0] index, logic [7:0] first_place, logic [7:0] second_place);
    logic [7:0] place;
    for (int level = 0; level < 8; level++) begin
      place = node_place(node_of({index, 3'd0}, level));
      if (place == first_place || place == second_place)
        return 0;
    end
    return 1;
  endfunction

  // An upgrade that fails on a bad parent word while INCs of other clean
  // leaves wait for the engine. A first upgrade climbs a whole empty path,
  // and the failing INC and then eighteen others park behind it, so
  // that the waiters fill most of the pending table when the failure comes.
  // Only the failing leaf's INC gets INTEGRITY.
  task automatic upgrade_error_among_waiters(int root);
    logic [29:0] leaf;
    logic [29:0] first;
    logic [29:0] others [$];
    logic [26:0] index;
    logic [7:0] leaf_place;
    logic [7:0] parent_place;
    int empty_root;
    bad_parent_word(root, leaf);
    leaf_place = node_place(leaf);
    parent_place = node_place(parent_of(leaf));

    // The other paths stay out of the sets of the bad leaf and its parent.
    // A fill there can evict the leaf, whose next fetch then fails on the bad
    // parent word, or the parent, whose good copy is fetched again.
    do begin
      empty_root = fresh_root();
      index = {empty_root[5:0], 21'(random_range(0, (1 << 21) - 1))};
    end while (!path_avoids(index, leaf_place, parent_place));
    first = leaf_node(index);
    for (int i = 0; i < 18; i++) begin
      do
        index = {empty_root[5:0], 21'(random_range(0, (1 << 21) - 1))};
      while (!path_avoids(index, leaf_place, parent_place));
      others.push_back(leaf_node(index));
    end

    send(OP_READ, offset_in(first, 0));
    foreach (others[i])
      send(OP_READ, offset_in(others[i], 0));
    wait_idle();
    send(OP_INC, offset_in(first, 1));
    send(OP_INC, offset_in(leaf, 2));
    foreach (others[i])
      send(OP_INC, offset_in(others[i], 1));
    wait_idle();
    expect_hit(leaf, 3);
  endtask

  task automatic test_errors();
    logic [29:0] leaves [$];
    logic [29:0] node;
    logic [29:0] leaf;
    logic [29:0] parent;
    logic [26:0] index;
    logic [31:0] value;
    int root;
    int word;
    int slot;
    start_up();
    root = fresh_root();
    disjoint_leaves(root, 8, leaves);
    prepare_tree(root, leaves, 56'd7, 56'd1 << 36);

    phase("A tampered leaf fails every time it is fetched, and recovers once mended");
    tamper_node(leaves[0]);
    for (int i = 0; i < 6; i++) begin
      send(random_op(), offset_in(leaves[0], random_range(0, 7)));
      send(random_op(), offset_in(leaves[1], random_range(0, 7)));
    end
    wait_idle();
    for (int i = 0; i < 4; i++)
      send(random_op(), offset_in(leaves[0], i));
    wait_idle();
    restore_node(leaves[0]);
    for (int i = 0; i < 8; i++)
      send(random_op(), offset_in(leaves[0], i));
    wait_idle();

    phase("A node as another channel signed it fails here");
    node = node_of(offset_in(leaves[2], 0), 2);
    sign_for_other_channel(node);
    for (int i = 0; i < 5; i++) begin
      send(random_op(), offset_in(leaves[2], random_range(0, 7)));
      send(random_op(), offset_in(leaves[3], random_range(0, 7)));
    end
    wait_idle();
    restore_node(node);
    send(OP_INC, offset_in(leaves[2], 1));
    send(OP_READ, offset_in(leaves[2], 1));
    wait_idle();

    phase("A failed parent reaches the checks that wait on its child's walk");
    parent = parent_of(leaves[4]);
    tamper_node(parent);
    send(OP_READ, offset_in(leaves[4], 0));
    send(OP_READ, offset_in(leaves[4], 1));
    send(OP_INC, offset_in(leaves[4], 2));
    send(OP_READ, offset_in(leaves[4], 2));
    for (int i = 5; i < 8; i++)
      send(OP_READ, offset_in(leaves[i], 3));
    wait_idle();
    restore_node(parent);
    for (int s = 0; s < 4; s++)
      send(random_op(), offset_in(leaves[4], s));
    wait_idle();

    // ECC injection on a parent word: a single bit is corrected, a double fails its child.
    phase("ECC injection on a parent word");
    for (int double_error = 0; double_error < 2; double_error++) begin
      do begin
        index = random_leaf(root);
        parent = parent_of(leaf_node(index));
        word = int'(index[2:0]);
      end while (word[1:0] == parent[1:0]);
      prewarm_above(parent);
      inject_ecc(int'(parent[1:0]), word, double_error[0]);
      if (double_error)
        u_ref.break_node(parent, 8'd1 << word);
      send(OP_READ, offset_in(leaf_node(index), 3));
      wait_idle();
      send(OP_INC, offset_in(leaf_node(index), 3));
      send(OP_READ, offset_in(leaf_node(index ^ 27'd1), 3));
      send(OP_READ, offset_in(leaf_node(index), 4));
      wait_idle();
    end

    phase("An upgrade that finds an uncorrectable parent word");
    bad_parent_word(root, leaf);
    send(OP_INC, offset_in(leaf, 1));
    send(OP_INC, offset_in(leaf, 1));
    send(OP_INC, offset_in(leaf, 6));
    wait_idle();
    expect_hit(leaf, 1);

    phase("Walk storms under a node that fails its check");
    walk_storm(fresh_root(), 1, 2);
    walk_storm(fresh_root(), 1, 2);

    phase("Upgrades whose own fetch of the leaf meets a bad copy in memory");
    upgrade_fetch_meets_bad_copy(fresh_root(), 12);

    phase("ECC injection in every bank and word");
    inject_every_bank(fresh_root(), 8, 2);

    // ECC injection on a leaf that then goes dirty: written back poisoned and logged.
    phase("ECC injection on a leaf that then goes dirty");
    index = random_leaf(root);
    leaf = leaf_node(index);
    word = random_range(0, 7);
    slot = (word + random_range(1, 7)) % 8;
    send(OP_READ, offset_in(leaf_node(index ^ 27'd1), 0));
    wait_idle(40);
    inject_ecc(int'(leaf[1:0]), word, 1);
    send(OP_READ, offset_in(leaf, slot));
    wait_idle();
    u_ref.break_node(leaf, 8'd1 << word);
    send(OP_READ, offset_in(leaf, word));
    send(OP_INC, offset_in(leaf, slot));
    wait_idle();
    send(OP_INC, offset_in(leaf, slot));
    send(OP_INC, offset_in(leaf, word));
    send(OP_READ, offset_in(leaf, word));
    send(OP_READ, offset_in(leaf, slot));
    wait_idle(60);
    expect_poison[leaf] = 1;
    evict(leaf, root, 12);
    wait_cycles(40);
    if (poisoned_nodes.size() == 0 || poisoned_nodes[0] != leaf) begin
      bench_error($sformatf("dirty leaf %h with a bad word was not written back poisoned", leaf));
    end else begin
      u_ref.break_node(leaf, 8'hFF);
      u_ring.err_node_expected = {1'b1, 1'b0, leaf};
      u_ring.err_node_known = 1;
      u_ring.read_register(REG_ERR_NODE, value);
      send(OP_READ, offset_in(leaf, slot));
      send(OP_INC, offset_in(leaf, (slot + 1) % 8));
      wait_idle();
    end

    phase("An upgrade that fails while INCs of other leaves wait for the engine");
    upgrade_error_among_waiters(root);

    phase("An INC of an uncorrectable word on a clean leaf writes nothing, in each bank");
    for (int bank = 0; bank < 4; bank++)
      refused_inc_on_clean_leaf(0, bank);

    phase("READs and INCs of one line that fail their walks at a node above the leaf");
    for (int level = 4; level <= 6; level++)
      errors_in_line_order(fresh_root(), level);

    check_credits_idle("errors");
    injected_words_in_queue();
  endtask

  // MALFORMED CHECKS
  task automatic test_malformed();
    logic [47:0] line;
    logic [26:0] index;
    int count;
    int worst;
    start_up();
    gap_percent = 30;
    for (int i = 0; i < 400; i++) begin
      index = random_leaf();
      case (random_range(0, 7))
        0: send_line(random_op(), prot_base - 48'(random_range(1, 1000)));
        1: send_line(random_op(), prot_base + 48'h4000_0000 + 48'(random_range(0, 1000)));
        2: send_line(random_op(), 48'(random_range(0, 32'h7FFF_FFFF)) << 16);
        3: send(2'(random_range(2, 3)), offset_in(leaf_node(index), random_range(0, 7)));
        4: send_line(2'(random_range(2, 3)), prot_base - 48'd1);
        5: send(random_op(), 30'h3FFF_FFFF - 30'(random_range(0, 7)));
        default: send(random_op(), offset_in(leaf_node(index & 27'h3F), random_range(0, 7)));
      endcase
    end
    wait_idle();
    gap_percent = 0;
    for (int i = 0; i < 64; i++)
      send_line(2'(random_range(0, 3)), prot_base + 48'h4000_0000 + 48'(i), SEGMENT_RANGE);
    wait_idle();
    for (int i = 0; i < 8; i++) begin
      send_line(2'd3, prot_base - 48'd1, SEGMENT_RANGE);
      wait_idle(12);
    end
    void'(segment_rate(SEGMENT_RANGE, 0, count, worst));
    if (worst > 10)
      bench_error($sformatf("RANGE grants took up to %0d cycles", worst));

    phase("A region that ends at the top of the line address space does not wrap");
    core_reset();
    wait_ready();
    program_bases(48'hFFFF_FFFF_FFFF - 48'h1FFF_FFFF + 48'd1, random_base(48'hFFF0_0000_0000));
    for (int i = 0; i < 200; i++) begin
      case (random_range(0, 3))
        0: send_line(random_op(), 48'(random_range(0, 4095)));
        1: send_line(random_op(), 48'hFFFF_FFFF_FFFF - 48'(random_range(0, 4095)));
        2: send_line(random_op(), prot_base - 48'(random_range(1, 64)));
        default: send(random_op(), 30'(random_range(0, (1 << 29) - 1)));
      endcase
    end
    wait_idle();
    check_credits_idle("malformed");
  endtask

  // BACK-PRESSURE
  task automatic backpressure_traffic(int root, logic [29:0] leaves [$], int checks);
    logic [26:0] index;
    logic [7:0] low;
    low = 8'(random_range(0, 255));
    for (int i = 0; i < checks; i++) begin
      case (random_range(0, 9))
        0, 1, 2, 3: send(random_op(), offset_in(leaves[random_range(0, leaves.size() - 1)], random_range(0, 7)));
        4, 5, 6: begin
          do
            index = {1'b0, 18'(random_range(1, (1 << 18) - 1)), low};
          while (int'(index >> 21) == root);
          send(random_op(), offset_in(leaf_node(index), random_range(0, 7)));
        end
        default: send(random_op(), offset_in(leaves[0], random_range(0, 1)));
      endcase
    end
  endtask

  task automatic test_backpressure();
    logic [29:0] leaves [$];
    int root;
    u_memory.initial_credits = 2;
    u_memory.answer_delay_min = 20;
    u_memory.answer_delay_max = 700;
    u_memory.credit_delay_min = 3;
    u_memory.credit_delay_max = 90;
    u_mac.ready_percent = 30;
    u_mac.answer_delay_min = 10;
    u_mac.answer_delay_max = 220;
    check_timeout_cycles = 60000;
    start_up();
    root = fresh_root();
    for (int i = 0; i < 16; i++)
      leaves.push_back(leaf_node({root[5:0], 21'(random_range(0, (1 << 21) - 1))}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 44);
    gap_percent = 30;
    backpressure_traffic(root, leaves, 260);
    wait_idle(64, 300000);
    check_credits_idle("back-pressure, two request credits");

    phase("One request credit, after a new power-on");
    u_memory.initial_credits = 1;
    u_memory.answer_delay_max = 300;
    u_mac.ready_percent = 60;
    forget_image();
    start_up();
    root = fresh_root();
    leaves.delete();
    for (int i = 0; i < 8; i++)
      leaves.push_back(leaf_node({root[5:0], 21'(random_range(0, (1 << 21) - 1))}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 44);
    backpressure_traffic(root, leaves, 140);
    wait_idle(64, 300000);
    check_credits_idle("back-pressure, one request credit");
  endtask

  // RESETS
  task automatic traffic_on(int root, logic [29:0] leaves [$], int checks);
    for (int i = 0; i < checks; i++) begin
      if (random_range(0, 2) == 0)
        send(random_op(), offset_in(leaves[random_range(0, leaves.size() - 1)], random_range(0, 7)));
      else
        send(random_op(), offset_in(leaf_node(random_leaf(root)), random_range(0, 7)));
    end
  endtask

  task automatic wait_for_link_and_frame(longint limit);
    longint start;
    start = cycle;
    while (!(u_memory.outstanding_reads() >= 2 && u_mac.beat != 0) && cycle - start < limit)
      @(posedge clk);
    if (!(u_memory.outstanding_reads() >= 2 && u_mac.beat != 0))
      bench_note("reset taken without two reads and an open MAC frame outstanding");
  endtask

  // HELD REQUESTS
  // The data path can hold back request credits and answers, so that a lone link read or MAC
  // frame starts at an edge that the bench chooses.
  real clk_period = 1.1765;          // measured between two edges

  // With request credits held, waits until the block has stopped for want of one: checks are
  // outstanding, the partners have nothing to answer and both request ports have been quiet for
  // 160 cycles, longer than any step of a walk. The block then holds no credit, so the data
  // path must have given it none that it has not used.
  task automatic wait_starved(string where, output bit found);
    longint start;
    longint quiet_since;
    real last_edge;
    start = cycle;
    found = 0;
    @(posedge clk);
    last_edge = $realtime;
    quiet_since = cycle;
    while (!found && cycle - start < 20000) begin
      @(posedge clk);
      clk_period = $realtime - last_edge;
      last_edge = $realtime;
      if (md_req_valid || mac_req_valid || partner_work() != "")
        quiet_since = cycle;
      if (u_ref.outstanding.num() == 0 && check_queue.size() == 0 && cycle - quiet_since >= 160)
        break;
      found = u_ref.outstanding.num() > 0 && cycle - quiet_since >= 160;
    end
    if (!found)
      bench_error($sformatf("%s: the block never waited for a request credit", where));
    else if (u_memory.block_credits != 0)
      bench_error($sformatf("%s: the block stopped sending with %0d request credits unused", where,
                            u_memory.block_credits));
  endtask

  // Edges from t0 to the first one after which a request port shows valid, or -1 within 400
  task automatic edges_to_start(real t0, bit frame, output int edges);
    edges = -1;
    for (int k = 1; k <= 400 && edges < 0; k++) begin
      #(t0 + real'(k) * clk_period + 0.1 - $realtime);
      if (frame ? mac_req_valid : (md_req_valid && !md_req_write))
        edges = k;
    end
  endtask

  // From a starved block, one credit starts a lone read and, with its answer held until then,
  // the read's answer starts a lone verify frame. Each starts a fixed number of edges after the
  // bench lets it go, which a first pass without a reset measures. Later passes let rst_n fall
  // early cycles and lead ns before the edge at which the chosen request would start, and hold
  // it for 20 cycles. The request is answered 150 to 220 cycles after it starts, after the
  // clear.
  int read_edges = -1;
  int frame_edges = -1;
  int planned_starts = 0;

  task automatic reset_around_start(bit frame, int early, real lead);
    real t0;
    int edges;
    logic [47:0] address;
    bit measure;
    measure = read_edges < 0 || frame_edges < 0;
    u_memory.answer_delay_min = frame || measure ? 100000 : 150;
    u_memory.answer_delay_max = frame || measure ? 100000 : 220;
    u_mac.answer_delay_min = 150;
    u_mac.answer_delay_max = 220;
    @(posedge clk);
    t0 = $realtime;
    #(0.01);
    u_memory.credits_held = 0;
    fork
      begin
        #(t0 + clk_period + 0.01 - $realtime);
        u_memory.credits_held = 1;
      end
      if (!frame && !measure) begin
        #(t0 + real'(read_edges - early) * clk_period - lead - $realtime);
        hold_core_reset(20);
      end
      begin
        edges_to_start(t0, 0, edges);
        if (measure)
          read_edges = edges;
        else if (!frame && edges == read_edges)
          planned_starts++;
      end
    join
    for (int wait_edges = 0; wait_edges < 2000 && (frame || measure); wait_edges++) begin
      if (u_memory.pending_reads.size() == 1 && u_mac.open_frames() == 0)
        break;
      @(posedge clk);
    end
    if ((frame || measure) && u_memory.pending_reads.size() != 1) begin
      bench_error("the released credit started no lone read");
    end else if (frame || measure) begin
      address = u_memory.pending_reads[0].address;
      @(posedge clk);
      t0 = $realtime;
      #(0.01);
      u_memory.hurry(address);
      fork
        if (!measure) begin
          #(t0 + real'(frame_edges - early) * clk_period - lead - $realtime);
          hold_core_reset(20);
        end
        begin
          edges_to_start(t0, 1, edges);
          if (measure)
            frame_edges = edges;
          else if (edges == frame_edges)
            planned_starts++;
        end
      join
    end
    if (measure && (read_edges < 1 || frame_edges < 1))
      bench_error("no lone read or frame started within 400 edges of its release");
    else if (measure)
      bench_note($sformatf("a released credit starts a read %0d edges later, a released answer a frame %0d edges later",
                           read_edges, frame_edges));
    u_memory.answer_delay_min = 20;
    u_memory.answer_delay_max = 60;
    u_mac.answer_delay_min = 20;
    u_mac.answer_delay_max = 60;
    u_memory.credits_held = 0;
  endtask

  task automatic test_resets_alone();
    logic [29:0] leaves [$];
    logic [31:0] value;
    int root;
    int earlier;
    bit seen;
    bit found;
    u_memory.answer_delay_min = 30;
    u_memory.answer_delay_max = 180;
    u_mac.ready_percent = 25;
    u_mac.answer_delay_min = 20;
    u_mac.answer_delay_max = 200;
    start_up();

    for (int trial = 0; trial < 3; trial++) begin
      // Core reset with link reads and a MAC frame outstanding.
      root = fresh_root();
      forget_image();
      leaves.delete();
      for (int i = 0; i < 12; i++)
        leaves.push_back(leaf_node({root[5:0], 21'(random_range(0, (1 << 21) - 1))}));
      prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
      gap_percent = 10;
      traffic_on(root, leaves, 36);
      wait_for_link_and_frame(6000);
      core_reset(CORE_RESET_MIN_CYCLES + (trial == 2 ? 40 : 0));
      wait_ready();
      wait_idle();
      check_credits_idle("after rst_n alone");

      // Traffic resumes, with link reads under the new key.
      root = fresh_root();
      forget_image();
      leaves.delete();
      for (int i = 0; i < 8; i++)
        leaves.push_back(leaf_node({root[5:0], 21'(random_range(0, (1 << 21) - 1))}));
      prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
      traffic_on(root, leaves, 24);
      wait_idle();
    end

    // Core reset on an idle link: the credits must not be granted twice.
    phase("Core reset on an idle link");
    check_credits_idle("before an idle rst_n");
    send(OP_READ, offset_in(leaf_node(random_leaf()), 0));
    core_reset();
    send(OP_INC, offset_in(leaf_node(random_leaf()), 1));
    wait_ready();
    check_credits_idle("after an idle rst_n");

    // Ring reset in mid-traffic: checks go on, registers stay.
    phase("Ring reset in mid-traffic");
    u_memory.answer_delay_max = 60;
    gap_percent = 20;
    traffic_on(root, leaves, 90);
    for (int trial = 0; trial < 3; trial++) begin
      wait_cycles(random_range(20, 200));
      ring_reset();
      // A read whose header reaches the node at the third ring edge after
      // release. The beats are queued just after the first edge, so that the
      // driver takes them at the second.
      @(posedge ring_clk);
      #(1);
      earlier = u_ring.response_count;
      u_ring.send_frame({2'd1, ring_node_id, 1'b0, 1'b0, 16'd0, REG_ECC_INJECT}, 32'd0);
      u_ring.wait_response(earlier, seen);
      if (!seen)
        bench_error("no response to a ring read that arrived at the third ring edge after ring_rst_n");
      u_ring.write_register(REG_ROOT_INDEX, 32'(trial));
      u_ring.err_node_known = 0;
      u_ring.read_register(REG_ERR_NODE, value);
      if (value[31:30] != 2'b00)
        bench_error($sformatf("ERR_NODE reads %h with no poisoned write-back", value));
    end
    send_line(OP_READ, prot_base - 48'd1);
    send_line(OP_READ, prot_base);
    send_line(OP_READ, prot_base + 48'h3FFF_FFFF);
    send_line(OP_READ, prot_base + 48'h4000_0000);
    wait_idle();
    u_ring.send_foreign(12);
    wait_idle();

    // Power-on reset alone in mid-traffic: the bases clear, a check waits on the port.
    phase("Power-on reset alone in mid-traffic");
    traffic_on(root, leaves, 50);
    wait_cycles(random_range(30, 120));
    power_on(POR_MIN_CYCLES, 0, 0);
    wait_ready();
    wait_idle();
    check_credits_idle("after por_n alone");
    program_bases(random_base(48'hFFFF_0000_0000), random_base(48'hFFF0_0000_0000));
    root = fresh_root();
    forget_image();
    leaves.delete();
    for (int i = 0; i < 8; i++)
      leaves.push_back(leaf_node({root[5:0], 21'(random_range(0, (1 << 21) - 1))}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    traffic_on(root, leaves, 60);
    wait_idle();
    check_credits_idle("after por_n alone");

    // Short core resets around the edge at which a lone link read or MAC frame starts. The
    // first pass measures when they start, and each later one lets rst_n fall 0 to 3 cycles
    // and a fraction before that edge.
    phase("Core resets around the start of a lone link read or MAC frame");
    u_memory.answer_delay_min = 20;
    u_memory.answer_delay_max = 60;
    u_mac.answer_delay_min = 20;
    u_mac.answer_delay_max = 60;
    u_mac.ready_percent = 60;
    gap_percent = 0;
    planned_starts = 0;
    for (int trial = -1; trial < 8; trial++) begin
      bit frame;
      bit found;
      int early;
      real lead;
      frame = trial >= 4;
      early = trial < 0 ? 0 : trial % 4;
      lead = trial % 2 == 0 ? 0.08 : 0.02 + 0.001 * real'(random_range(0, 1100));
      root = fresh_root();
      forget_image();
      leaves.delete();
      for (int i = 0; i < 6; i++)
        leaves.push_back(leaf_node({root[5:0], 21'(random_range(0, (1 << 21) - 1))}));
      prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
      u_memory.credits_held = 1;
      foreach (leaves[i])
        send(random_op(), offset_in(leaves[i], random_range(0, 7)));
      wait_starved($sformatf("trial %0d", trial), found);
      if (found)
        reset_around_start(frame, early, lead);
      u_memory.credits_held = 0;
      if (trial >= 0)
        wait_ready();
      wait_idle();
      check_credits_idle($sformatf("rst_n %0d cycles and %0.3f ns before a %s start", early, lead,
                                   frame ? "MAC frame" : "link read"));
    end
    bench_note($sformatf("%0d of 8 requests started at the edge they were due", planned_starts));

    // Traffic after the last of them, and the credit count once more
    root = fresh_root();
    forget_image();
    leaves.delete();
    for (int i = 0; i < 6; i++)
      leaves.push_back(leaf_node({root[5:0], 21'(random_range(0, (1 << 21) - 1))}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    u_memory.credits_held = 1;
    traffic_on(root, leaves, 30);
    wait_starved("after the last reset", found);
    u_memory.credits_held = 0;
    wait_idle();
    check_credits_idle("resets alone");
  endtask

  task automatic test_resets_together();
    logic [29:0] leaves [$];
    logic [29:0] kept [$];
    logic [55:0] old_root_value;
    longint reads_before;
    int root;
    int old_root;
    u_memory.answer_delay_max = 200;
    u_mac.ready_percent = 50;
    start_up();
    old_root = fresh_root();
    disjoint_leaves(old_root, 6, kept);
    prepare_tree(old_root, kept, 56'd1, 56'd1 << 40);
    old_root_value = last_root_value;
    root = fresh_root();
    for (int i = 0; i < 10; i++)
      leaves.push_back(leaf_node({root[5:0], 21'(random_range(0, (1 << 21) - 1))}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);

    phase("Core and ring resets together in mid-traffic");
    gap_percent = 10;
    traffic_on(root, leaves, 60);
    wait_for_link_and_frame(4000);
    fork
      core_reset();
      begin
        wait_cycles(random_range(0, 20));
        ring_reset();
      end
    join
    wait_ready();
    wait_idle();
    check_credits_idle("after rst_n with ring_rst_n");

    // The prepared tree under old_root was never used, so none of its nodes is cached.
    phase("Nodes signed before the core reset fail under the new key");
    load_root(old_root, old_root_value);
    u_ref.break_node({3'd7, 21'd0, 6'(old_root)}, 8'hFF);
    foreach (kept[i])
      send(random_op(), offset_in(kept[i], random_range(0, 7)));
    wait_idle();

    phase("Ring reset inside a core reset");
    traffic_on(root, leaves, 40);
    wait_cycles(random_range(10, 80));
    fork
      core_reset(CORE_RESET_MIN_CYCLES + 7);
      begin
        wait_cycles(random_range(100, 900));
        ring_reset(RING_RESET_MIN_CYCLES + 1);
      end
    join
    wait_ready();
    wait_idle();

    phase("Power-on reset with both others in mid-traffic");
    forget_image();
    root = fresh_root();
    leaves.delete();
    for (int i = 0; i < 8; i++)
      leaves.push_back(leaf_node({root[5:0], 21'(random_range(0, (1 << 21) - 1))}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    traffic_on(root, leaves, 50);
    wait_for_link_and_frame(4000);
    power_on(POR_MIN_CYCLES);
    wait_ready();
    wait_idle();
    check_credits_idle("after por_n with all");
    program_bases(random_base(48'hFFFF_0000_0000), random_base(48'hFFF0_0000_0000));

    phase("Power-on reset with the core reset only, the ring left running");
    traffic_on(root, leaves, 30);
    wait_cycles(random_range(5, 60));
    power_on(POR_MIN_CYCLES + 2, 0, 1);
    wait_ready();
    wait_idle();
    program_bases(random_base(48'hFFFF_0000_0000), random_base(48'hFFF0_0000_0000));
    forget_image();
    root = fresh_root();
    leaves.delete();
    for (int i = 0; i < 8; i++)
      leaves.push_back(leaf_node({root[5:0], 21'(random_range(0, (1 << 21) - 1))}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    traffic_on(root, leaves, 50);
    wait_idle();

    // Dirty leaves in the last two sets of every bank and loads of the last
    // two root counters, then a core reset. Afterwards every counter reads 0
    // and nothing is read over the link.
    phase("A core reset clears the last sets and root counters");
    core_reset();
    wait_ready();
    load_root(62, random_counter(56'd1 << 40, 56'd1 << 54));
    load_root(63, random_counter(56'd1 << 40, 56'd1 << 54));
    read_root_registers();
    kept.delete();
    for (int set = 62; set < 64; set++)
      for (int bank = 0; bank < 4; bank++)
        kept.push_back(leaf_node({6'(random_range(0, 31)), 13'(random_range(0, 8191)), 6'(set), 2'(bank)}));
    foreach (kept[i]) begin
      send(OP_INC, offset_in(kept[i], i % 8));
      send(OP_INC, offset_in(kept[i], i % 8));
    end
    wait_idle();
    core_reset();
    wait_ready();
    reads_before = u_memory.reads_total;
    foreach (kept[i]) begin
      send(OP_READ, offset_in(kept[i], i % 8));
      send(OP_INC, offset_in(kept[i], i % 8));
    end
    for (int i = 0; i < 8; i++)
      send(i % 2 == 0 ? OP_READ : OP_INC, 30'(62 + i / 4) << 24 | 30'(random_range(0, (1 << 24) - 1)));
    wait_idle();
    if (u_memory.reads_total != reads_before)
      bench_error($sformatf("%0d link reads after a core reset, where every root counter is 0",
                            u_memory.reads_total - reads_before));
    check_credits_idle("resets together");
  endtask

  task automatic test_resets_random();
    logic [29:0] leaves [$];
    int root;
    int choice;
    por_n = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scrambling = 1;
    u_memory.scrambling = 1;
    u_mac.scrambling = 1;
    u_ring.scrambling = 1;
    wait_cycles(300);
    scrambling = 0;
    u_memory.scrambling = 0;
    u_mac.scrambling = 0;
    u_ring.scrambling = 0;
    start_up();

    phase("A core reset right after power-on must drain without waiting for any tag");
    core_reset();
    wait_ready();
    check_credits_idle("core reset after power-on from a random state");

    for (int trial = 0; trial < 6; trial++) begin
      root = fresh_root();
      forget_image();
      leaves.delete();
      for (int i = 0; i < 8; i++)
        leaves.push_back(leaf_node({root[5:0], 21'(random_range(0, (1 << 21) - 1))}));
      prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
      gap_percent = 15;
      traffic_on(root, leaves, 40);
      wait_cycles(random_range(10, 300));
      choice = random_range(0, 4);
      case (choice)
        0: core_reset(CORE_RESET_MIN_CYCLES + random_range(0, 3));
        1: begin
          ring_reset(RING_RESET_MIN_CYCLES + random_range(0, 1));
          wait_ring_ready();
        end
        2: power_on(POR_MIN_CYCLES + random_range(0, 3), 0, 0);
        3: fork
             core_reset(CORE_RESET_MIN_CYCLES + random_range(0, 3));
             begin
               wait_cycles(random_range(0, 1000));
               ring_reset(RING_RESET_MIN_CYCLES + random_range(0, 1));
             end
           join
        default: power_on(POR_MIN_CYCLES + random_range(0, 30), 1, 1);
      endcase
      wait_ready();
      wait_idle();
      if (choice == 2 || choice == 4)
        program_bases(random_base(48'hFFFF_0000_0000), random_base(48'hFFF0_0000_0000));
      check_credits_idle($sformatf("random reset %0d", choice));
    end
    root = fresh_root();
    forget_image();
    leaves.delete();
    for (int i = 0; i < 8; i++)
      leaves.push_back(leaf_node({root[5:0], 21'(random_range(0, (1 << 21) - 1))}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    traffic_on(root, leaves, 40);
    wait_idle();
    check_credits_idle("resets random");
  endtask

  // RING TRANSFERS
  // Probes tell the core's PROT_BASE apart without installing a node: a
  // line in range lies under a root counter whose level-7 node fails.
  localparam int PROBE_ROOT = 63;

  task automatic probe_base(logic [47:0] old_base, logic [47:0] new_base, output int which);
    int old_id;
    int new_id;
    logic [1:0] old_status;
    logic [1:0] new_status;
    send_probe(old_base + (48'(PROBE_ROOT) << 24));
    wait_idle(8);
    old_id = last_accepted_id;
    send_probe(new_base + (48'(PROBE_ROOT) << 24));
    wait_idle(8);
    new_id = last_accepted_id;
    old_status = u_ref.probe_result[old_id];
    new_status = u_ref.probe_result[new_id];
    which = -1;
    if (old_status == STATUS_INTEGRITY && new_status == STATUS_RANGE)
      which = 0;
    else if (old_status == STATUS_RANGE && new_status == STATUS_INTEGRITY)
      which = 1;
  endtask

  // A PROT_BASE_LO write that is answered busy = 0, with por_n asserted delay clk cycles after
  // the ring edge at which the node takes the header and held for length cycles.
  task automatic power_on_in_write(logic [31:0] value, int delay, int length);
    longint driven;
    int earlier;
    bit seen;
    driven = u_ring.beats_driven;
    earlier = u_ring.response_count;
    fork
      u_ring.send_frame({2'd1, ring_node_id, 1'b1, 1'b0, 16'd0, REG_PROT_BASE_LO}, value);
      begin
        wait (u_ring.beats_driven != driven);
        @(posedge ring_clk);
        wait_cycles(delay);
        power_on(length, 0, 0);
      end
    join
    u_ring.wait_response(earlier, seen);
    if (!seen || u_ring.response_busy)
      bench_error($sformatf("PROT_BASE_LO write before a power-on reset %s", seen ? "answered busy" : "not answered"));
  endtask

  task automatic test_ring_transfer();
    logic [47:0] base_a;
    logic [47:0] base_b;
    logic [47:0] current;
    logic [47:0] wanted;
    logic [29:0] leaves [$];
    int which;
    int applied;
    int lost;
    int root;
    start_up();
    base_a = {prot_base[47:32], 2'b00, prot_base[29:0]};
    base_b = base_a + 48'h4000_0000;
    program_bases(base_a, tree_base);
    load_root(PROBE_ROOT, 56'd1);
    u_ref.break_node({3'd7, 21'd0, 6'(PROBE_ROOT)}, 8'hFF);
    current = base_a;
    applied = 0;
    lost = 0;

    phase("Ring reset in each ring cycle of a PROT_BASE_LO transfer");
    for (int k = 0; k < 12; k++) begin
      wanted = current == base_a ? base_b : base_a;
      repeat (4) @(posedge ring_clk);
      fork
        u_ring.send_frame({2'd1, ring_node_id, 1'b1, 1'b0, 16'd0, REG_PROT_BASE_LO}, wanted[31:0]);
        begin
          repeat (k) @(posedge ring_clk);
          ring_reset(RING_RESET_MIN_CYCLES + (k % 2));
        end
      join
      wait_ring_ready();
      wait_cycles(40);
      probe_base(current, wanted, which);
      if (which < 0) begin
        bench_error($sformatf("ring reset %0d ring cycles into a write left PROT_BASE neither %h nor %h", k,
                              current, wanted));
      end else if (which == 1) begin
        applied++;
        current = wanted;
        prot_base = current;
        u_ref.prot_base = current;
      end else begin
        lost++;
      end
      // A later write still works and is applied once.
      u_ring.write_register(REG_ROOT_INDEX, 32'(k));
      u_ring.confirm_writes();
      probe_base(current, current == base_a ? base_b : base_a, which);
      if (which != 0)
        bench_error($sformatf("PROT_BASE changed after the transfer cut at ring cycle %0d settled", k));
    end
    bench_note($sformatf("writes cut by a ring reset: %0d applied, %0d lost", applied, lost));

    // TREE_BASE and the root load survived: a prepared tree walks from the right addresses.
    phase("TREE_BASE and the root load survived");
    root = fresh_root();
    for (int i = 0; i < 6; i++)
      leaves.push_back(leaf_node({root[5:0], 21'(random_range(0, (1 << 21) - 1))}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    foreach (leaves[i])
      send(random_op(), offset_in(leaves[i], random_range(0, 7)));
    wait_idle();

    // Core reset in each ring cycle of a transfer: the write is applied after it.
    phase("Core reset in each ring cycle of a transfer");
    for (int k = 0; k < 14; k++) begin
      wanted = current == base_a ? base_b : base_a;
      repeat (4) @(posedge ring_clk);
      fork
        u_ring.write_register(REG_PROT_BASE_LO, wanted[31:0]);
        begin
          repeat (k) @(posedge ring_clk);
          @(posedge clk);
          core_reset();
        end
      join
      wait_ready();
      load_root(PROBE_ROOT, 56'd1);
      u_ref.break_node({3'd7, 21'd0, 6'(PROBE_ROOT)}, 8'hFF);
      probe_base(current, wanted, which);
      if (which != 1) begin
        bench_error($sformatf("core reset %0d ring cycles into a write: PROT_BASE is not the written %h", k, wanted));
      end else begin
        current = wanted;
        prot_base = current;
        u_ref.prot_base = current;
      end
    end

    phase("No replay of the last write after a core reset or a power-on reset");
    u_ring.write_register(REG_ROOT_INDEX, PROBE_ROOT);
    u_ring.write_register(REG_ROOT_VALUE_LO, 32'd1);
    u_ring.write_register(REG_ROOT_VALUE_HI, 32'd0);
    repeat (30) @(posedge ring_clk);
    @(posedge clk);
    core_reset();
    wait_ready();
    send_line(OP_READ, current + (48'(PROBE_ROOT) << 24));
    wait_idle();
    repeat (30) @(posedge ring_clk);
    @(posedge clk);
    power_on(POR_MIN_CYCLES, 0, 0);
    wait_ready();
    send_line(OP_READ, 48'(PROBE_ROOT) << 24);
    send_line(OP_READ, current + (48'(PROBE_ROOT) << 24));
    wait_idle();

    // The 8-cycle resets start up to 20 cycles after the header, while the ring node still waits
    // for the acknowledge. After the reset a later write is answered busy = 0, and checks at the edges
    // of the region that starts at the written value, and of the one at 0, show the core's
    // PROT_BASE.
    phase("Power-on reset while a PROT_BASE_LO write crosses into the core");
    for (int trial = 0; trial < 25; trial++) begin
      int delay;
      int length;
      int errors_before;
      delay = trial < 12 ? 4 + trial : trial - 4;
      length = trial < 12 ? 40 : POR_MIN_CYCLES;
      wanted = {18'd1, 18'(random_range(0, (1 << 18) - 1)), 12'd0};
      u_ring.confirm_writes();
      repeat (8)
        @(posedge ring_clk);
      power_on_in_write(wanted[31:0], delay, length);
      wait_ready();
      u_ring.confirm_writes();
      prot_base = wanted;
      u_ref.prot_base = wanted;
      errors_before = error_count;
      send_line(OP_READ, 48'd0);
      send_line(OP_READ, 48'h3FFF_FFFF);
      send_line(OP_READ, wanted - 48'd1);
      send_line(OP_READ, wanted);
      send_line(OP_READ, wanted + 48'h3FFF_FFFF);
      send_line(OP_READ, wanted + 48'h4000_0000);
      wait_idle();
      if (error_count != errors_before)
        bench_error($sformatf("%0d-cycle por_n %0d cycles after the header of a PROT_BASE_LO write: PROT_BASE is not %h",
                              length, delay, wanted));
    end
    check_credits_idle("ring transfer");
  endtask

  task automatic test_single();
    string text;
    logic [29:0] offset;
    int op;
    int count;
    start_up();
    count = 0;
    while ($value$plusargs($sformatf("c%0d=%%s", count), text)) begin
      void'($sscanf(text, "%d:%h", op, offset));
      send(2'(op), offset);
      count++;
    end
    wait_idle();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "walks": test_walks();
      "upgrades": test_upgrades();
      "evictions": test_evictions();
      "races": test_races();
      "errors": test_errors();
      "malformed": test_malformed();
      "backpressure": test_backpressure();
      "resets_alone": test_resets_alone();
      "resets_together": test_resets_together();
      "resets_random": test_resets_random();
      "ring_transfer": test_ring_transfer();
      "single": test_single();
      default: bench_error($sformatf("unknown test %s", name));
    endcase
  endtask

  `include "itree_tb_bank.svh"
  `include "itree_tb_sched.svh"

  // RUN SELECTION
  initial begin
    string text;
    longint seed;
    seed = 0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("trace=%s", text))
      void'($sscanf(text, "%d:%d", trace_first, trace_last));
    foreach (test_name[i])
      seed = seed * 31 + longint'(test_name[i]);
    if ($value$plusargs("seed=%d", seed))
      ;
    random_state = 64'(seed) ^ 64'h6A09_E667_F3BC_C908;
    void'(random64());
    u_memory.random_state = random64() | 64'd1;
    u_mac.random_state = random64() | 64'd1;
    u_ring.random_state = random64() | 64'd1;
    ring_node_id = 4'(random_range(1, 14));
    $display("run %s seed %0d ring_node_id %0d clk %0.4f ns", test_name, seed, ring_node_id, period_ns);
    run_test(test_name);
    finish_run();
  end

endmodule
