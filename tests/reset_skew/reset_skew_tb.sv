`timescale 1ns / 1ps

module reset_skew_tb;

  import itree_tb_pkg::*;

  // SETTINGS
  real period_ns = 1.1765;
  real ring_period_ns = 10.0;
  real wire_bound_ns = 1.1765;       // reset input wires, RESETS in the functional constraints
  real corner_lead_ns = 0.08;
  real mid_lead_ns = 0.5;
  int short_reset_cycles = 20;
  int credit_edge = 5;               // edge after por_n rises at which the first request credit arrives
  longint limit_cycles = 1000000;
  logic [63:0] random_state = 64'd17;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;
  always #(ring_period_ns / 2.0) ring_clk = ~ring_clk;

  // PORTS
  logic         por_n = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         chk_valid = 1'b0;
  logic [63:0]  chk_data = 64'd0;
  logic [3:0]   ring_node_id = 4'd6;
  wire          chk_ready;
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
    .scan_en        (1'b0),
    .scan_in        (11'd0),
    .scan_out       (scan_out)
  );

  // PARTNERS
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

  // The data path holds its request credits through por_n and lets the first one reach the block at
  // edge credit_edge after the rise. Its responses and the MAC engine's results cannot come sooner,
  // because por_n clears every read and frame on both sides.
  initial
    u_memory.credits_held = 1;

  always @(negedge por_n)
    u_memory.credits_held = 1;

  always @(posedge por_n) begin
    repeat (credit_edge - 2)
      @(posedge clk);
    @(negedge clk);
    u_memory.credits_held = !por_n;
  end

  function automatic int random_range(int low, int high);
    return tree_calc::range(random_state, low, high);
  endfunction

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'(random_range(0, 10000)) / 10000.0;
  endfunction

  // RESET WIRES
  // Each listed synchronizer takes its reset input through a wire of its own delay. The simulator
  // joins a port to the net above it, so the delay is modelled at the synchronizer's two flops:
  // they keep the values sampled at the last falling clk edge until the delayed input arrives.
  // There an ASYNC pair clears at once and stays clear until the delayed rise, and a SAMPLED pair
  // is let go, to take the new level from the next clk edge.
  localparam bit ASYNC = 1'b1;
  localparam bit SAMPLED = 1'b0;
  localparam int WIRES_MAX = 16;

  bit skewing = 0;
  real wire_ns [WIRES_MAX] = '{default: 0.0};
  string wire_source [WIRES_MAX];
  string wire_path [WIRES_MAX];
  logic held_first [WIRES_MAX];
  logic held_second [WIRES_MAX];
  bit wire_forced [WIRES_MAX] = '{default: 0};
  int wire_delayed [WIRES_MAX] = '{default: 0};    // input changes that took a delay
  int wire_faults = 0;

  // Stage values just after the edge that follows an input change, against the wire delays
  event probe_wires;
  string probe_source = "";
  logic probe_level = 1'b0;
  real probe_lead = 0.0;
  int probes_checked = 0;

  function automatic void wire_fault(string text);
    wire_faults++;
    $display("FAIL reset_skew: %s", text);
  endfunction

  function automatic void probe_wire(int number, logic first_stage);
    real arrival;
    if (wire_source[number] != probe_source)
      return;
    arrival = wire_ns[number] - probe_lead;
    if (arrival > -0.02 && arrival < 0.02)
      return;
    probes_checked++;
    if (first_stage !== (arrival > 0.0 ? !probe_level : probe_level))
      wire_fault($sformatf("%s: first stage %b after the edge with its wire at %0.3f ns and %s %s %0.3f ns before the edge",
                           wire_path[number], first_stage, wire_ns[number], probe_source,
                           probe_level ? "rising" : "falling", probe_lead));
  endfunction

  `define RESET_WIRE(number, sync, source, kind) \
    initial begin \
      wire_source[number] = `"source`"; \
      wire_path[number] = `"sync`"; \
    end \
    always @(negedge clk) \
      if (!wire_forced[number]) begin \
        held_first[number] = sync.first_stage; \
        held_second[number] = sync.second_stage; \
      end \
    always @(probe_wires) \
      probe_wire(number, sync.first_stage); \
    always @(source) \
      if (skewing && wire_ns[number] > 0.0) begin \
        logic level; \
        level = source; \
        wire_delayed[number]++; \
        if (!wire_forced[number]) begin \
          if (held_first[number] !== !level || held_second[number] !== !level) \
            wire_fault($sformatf("%s holds %b%b when %s changes to %b", `"sync`", held_first[number], \
                                 held_second[number], `"source`", level)); \
          force sync.first_stage = held_first[number]; \
          force sync.second_stage = held_second[number]; \
          wire_forced[number] = 1; \
        end \
        #(wire_ns[number]); \
        if (source !== level) \
          wire_fault($sformatf("%s changed again within the wire delay of %s", `"source`", `"sync`")); \
        if (kind == ASYNC && !level) begin \
          force sync.first_stage = 1'b0; \
          force sync.second_stage = 1'b0; \
        end else begin \
          release sync.first_stage; \
          release sync.second_stage; \
          wire_forced[number] = 0; \
        end \
      end

  `include "reset_wires.svh"

  function automatic bit wires_settled();
    for (int i = 0; i < RESET_WIRES; i++)
      if (wire_forced[i])
        return 0;
    return 1;
  endfunction

  function automatic bit wires_zero(string source);
    for (int i = 0; i < RESET_WIRES; i++)
      if (wire_source[i] == source && wire_ns[i] > 0.0)
        return 0;
    return 1;
  endfunction

  function automatic string wire_text(string source = "rst_n");
    string text;
    text = "";
    for (int i = 0; i < RESET_WIRES; i++)
      if (wire_source[i] == source)
        text = {text, $sformatf(" %0.4f", wire_ns[i])};
    return text;
  endfunction

  function automatic int wire_count(string source);
    int count;
    count = 0;
    for (int i = 0; i < RESET_WIRES; i++)
      if (wire_source[i] == source)
        count++;
    return count;
  endfunction

  // Wire delays of one trial: every wire of the source at 0 or at the bound from a pattern, or
  // drawn, and the wires of the other source drawn
  function automatic void set_wires(int pattern, string source = "rst_n");
    int rank;
    int count;
    count = wire_count(source);
    rank = 0;
    for (int i = 0; i < RESET_WIRES; i++) begin
      if (pattern < 0 || wire_source[i] != source)
        wire_ns[i] = random_ns(0.0, wire_bound_ns);
      else if (pattern == 0)
        wire_ns[i] = 0.0;
      else if (pattern == 1)
        wire_ns[i] = wire_bound_ns;
      else if (pattern < 2 + count)
        wire_ns[i] = rank == pattern - 2 ? 0.0 : wire_bound_ns;
      else
        wire_ns[i] = rank == pattern - 2 - count ? wire_bound_ns : 0.0;
      if (wire_source[i] == source)
        rank++;
    end
  endfunction

  // All at 0, all at the bound, then each wire alone at 0 and each alone at the bound. With one
  // wire the last two kinds repeat the first two, and with two wires they repeat each other.
  function automatic int corner_patterns(string source = "rst_n");
    int count;
    count = wire_count(source);
    if (count < 2)
      return 2;
    if (count == 2)
      return 4;
    return 2 + 2 * count;
  endfunction

  // MONITOR
  // Rules of the interface's reset table, each allowed one edge more while a wire is delayed.
  longint cycle = 0;
  bit judging = 0;
  bit reset_window = 0;
  bit window_por = 0;
  bit window_skewed = 0;
  int window_edges = 0;
  int low_edges = 0;                 // edges with a core reset asserted in this window
  bit ready_late = 0;
  bit drain_over = 0;
  bit release_seen = 0;
  longint release_cycle = 0;
  int dropped_checks = 0;
  bit por_skewed = 0;
  int por_window_edges = 0;          // edges of this window from the first one with por_n low
  int por_high_edges = 0;            // edges since por_n rose
  int take_edge = 0;                 // first of them at which the link port takes its inputs
  bit credit_seen = 0;
  int rsp_credits_seen = 0;          // of the four that the block returns after por_n
  int por_releases = 0;
  int credits_on_edge = 0;           // por_n releases with the first request credit at credit_edge
  bit frame_open = 0;
  bit header_shown = 0;
  int rule_errors = 0;

  function automatic void rule_error(string text);
    rule_errors++;
    if (rule_errors <= 20)
      $display("FAIL reset_skew: cycle %0d: %s", cycle, text);
  endfunction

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

  // CHECK DRIVER
  typedef struct {
    logic [1:0]  op;
    logic [47:0] line;
  } check_t;

  check_t check_queue [$];
  check_t on_port;
  int port_id = 0;
  int next_id = 0;
  longint checks_accepted = 0;
  longint grants_judged = 0;

  logic [47:0] prot_base = 48'd0;
  logic [47:0] tree_base = 48'd0;

  always @(posedge clk) begin
    int grant_edges;
    bit frame_start_seen;
    cycle++;
    now_cycle = cycle;

    if (cycle == 3) begin
      judging = 1;
      u_memory.judging = 1;
      u_mac.judging = 1;
    end

    if (!por_n || !rst_n) begin
      if (!reset_window) begin
        reset_window = 1;
        window_por = 0;
        window_edges = 0;
        drain_over = 0;
        release_seen = 0;
        low_edges = 0;
        ready_late = 0;
        window_skewed = skewing && !wires_zero(!por_n ? "por_n" : "rst_n");
      end
      if (!por_n && !window_por) begin
        window_por = 1;
        por_window_edges = 0;
        por_skewed = skewing && !wires_zero("por_n");
      end
      low_edges++;
    end
    if (reset_window)
      window_edges++;
    if (reset_window && window_por)
      por_window_edges++;
    grant_edges = window_skewed ? 2 : 1;

    if (!por_n) begin
      por_high_edges = 0;
      take_edge = 0;
      credit_seen = 0;
      rsp_credits_seen = 0;
    end else if (por_high_edges < 1000000) begin
      por_high_edges++;
    end

    // MAC frame boundaries at the port
    frame_start_seen = 0;
    if (!por_n) begin
      frame_open = 0;
      header_shown = 0;
    end else if (mac_req_valid === 1'b1) begin
      frame_start_seen = !frame_open && !header_shown;
      if (!frame_open)
        header_shown = 1;
      if (mac_req_ready === 1'b1) begin
        if (!frame_open)
          frame_open = 1;
        else if (mac_req_last === 1'b1)
          frame_open = 0;
        header_shown = 0;
      end
    end

    if (judging) begin
      // Port rules in reset
      if ((!por_n || !rst_n) && window_edges >= grant_edges && chk_ready !== 1'b0)
        rule_error($sformatf("chk_ready %b at edge %0d of a core reset", chk_ready, window_edges));
      if (reset_window && window_edges > grant_edges && gnt_valid !== 1'b0)
        rule_error($sformatf("gnt_valid %b at edge %0d of a core reset", gnt_valid, window_edges));
      if (reset_window && window_por && por_window_edges > (por_skewed ? 2 : 1) &&
          (md_req_valid !== 1'b0 || mac_req_valid !== 1'b0))
        rule_error($sformatf("link or MAC request at edge %0d of por_n", por_window_edges));

      // Starts in an rst_n window: a read or frame that starts at the fourth edge shows from the fifth
      if (reset_window && !window_por && window_edges >= 4 + grant_edges) begin
        if (md_req_valid === 1'b1 && md_req_write === 1'b0)
          rule_error($sformatf("link read tag %0d sent at edge %0d of rst_n", md_req_tag, window_edges - 1));
        if (frame_start_seen)
          rule_error($sformatf("MAC frame started at edge %0d of rst_n", window_edges - 1));
      end

      // Answers after the drain
      if (reset_window && !window_por && dut.u_reset_ctrl.state == dut.u_reset_ctrl.STATE_CLEAR)
        drain_over = 1;
      if (reset_window && !window_por && drain_over && (md_rsp_valid === 1'b1 || mac_rsp_valid === 1'b1))
        rule_error($sformatf("%s answer taken after the drain ended", md_rsp_valid ? "link" : "MAC"));

      // Grants, judged up to the edge from which the reset must hold them
      if (gnt_valid === 1'b1 && (!reset_window || window_edges <= grant_edges)) begin
        void'(u_ref.grant(int'(gnt_data[69:56]), gnt_data[71:70], gnt_data[55:0], cycle));
        grants_judged++;
      end
      if (reset_window && window_edges == grant_edges)
        dropped_checks += u_ref.dropped();

      // Release
      if (reset_window && por_n && rst_n && !release_seen) begin
        release_seen = 1;
        release_cycle = cycle;
      end
      if (reset_window && release_seen && chk_ready === 1'b1) begin
        if (!window_por && !drain_over)
          rule_error("checks enabled again after rst_n without the sequencer's clear state");
        if (!window_por && partner_work() != "")
          rule_error($sformatf("checks enabled again after rst_n with %s", partner_work()));
        reset_window = 0;
      end
      // The bound holds for resets of the minimum length, which leave the drain time to end.
      if (reset_window && release_seen && !ready_late && low_edges >= (window_por ? POR_MIN_CYCLES : CORE_RESET_MIN_CYCLES) &&
          cycle - release_cycle > READY_AFTER_RESET_CYCLES + 1 && chk_ready !== 1'b1) begin
        rule_error($sformatf("chk_ready still low %0d cycles after the release", cycle - release_cycle));
        ready_late = 1;
      end

      // Link port after por_n
      // The port takes its inputs again from the third edge after the rise, the fifth at the latest,
      // and returns the four response credits in the cycles that follow.
      if (por_n && por_high_edges == 1)
        por_releases++;
      if (por_n && take_edge == 0 && dut.port_por === 1'b0) begin
        take_edge = por_high_edges;
        if (take_edge < 3)
          rule_error($sformatf("the link port takes its inputs again at edge %0d after por_n rose", take_edge));
      end
      if (por_n && take_edge == 0 && por_high_edges == 6) begin
        rule_error("the link port is still in reset at edge 6 after por_n rose");
        take_edge = 6;
      end
      if (por_n && !credit_seen && md_req_credit === 1'b1) begin
        credit_seen = 1;
        if (por_high_edges == credit_edge)
          credits_on_edge++;
        else
          rule_error($sformatf("first request credit at edge %0d after por_n rose, planned for edge %0d",
                               por_high_edges, credit_edge));
      end
      if (por_n && take_edge != 0 && rsp_credits_seen < 4 && por_high_edges > take_edge) begin
        if (md_rsp_credit === 1'b1) begin
          rsp_credits_seen++;
        end else begin
          rule_error($sformatf("md_rsp_credit %b at edge %0d after por_n rose, after %0d of the four response credits from edge %0d",
                               md_rsp_credit, por_high_edges, rsp_credits_seen, take_edge + 1));
          rsp_credits_seen = 4;
        end
      end
      if (por_n && (take_edge == 0 || por_high_edges <= take_edge) && md_rsp_credit === 1'b1)
        rule_error($sformatf("md_rsp_credit at edge %0d after por_n rose, before the link port takes its inputs",
                             por_high_edges));
    end

    // Check transfer and the next check
    if (chk_valid && chk_ready === 1'b1 && por_n && rst_n && !reset_window) begin
      u_ref.accept(port_id, on_port.op, on_port.line, cycle, 0);
      checks_accepted++;
      chk_valid <= 1'b0;
    end
    if (reset_window) begin
      check_queue.delete();
      chk_valid <= 1'b0;
    end else if (!chk_valid || chk_ready === 1'b1) begin
      if (check_queue.size() > 0) begin
        on_port = check_queue.pop_front();
        port_id = next_id;
        next_id = (next_id + 1) & 16'h3FFF;
        chk_valid <= 1'b1;
        chk_data <= {on_port.op, port_id[13:0], on_port.line};
      end else begin
        chk_valid <= 1'b0;
      end
    end
  end

  // WAITING
  task automatic wait_idle(int quiet = 24, longint limit = 20000);
    longint start;
    longint quiet_since;
    start = cycle;
    quiet_since = cycle;
    while (cycle - quiet_since < quiet) begin
      @(posedge clk);
      if (check_queue.size() != 0 || chk_valid || u_ref.outstanding.num() != 0 || partner_work() != "" ||
          md_req_valid !== 1'b0 || mac_req_valid !== 1'b0 || gnt_valid !== 1'b0 || reset_window)
        quiet_since = cycle;
      if (cycle - start > limit) begin
        rule_error($sformatf("no quiet period within %0d cycles (%0d checks outstanding, partners: %s)", limit,
                             u_ref.outstanding.num(), partner_work()));
        return;
      end
    end
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!(chk_ready === 1'b1 && por_n && rst_n && !reset_window)) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        rule_error("chk_ready never rose");
        return;
      end
    end
  endtask

  // Both credit counts and the MAC port once the block is idle
  task automatic check_idle(string where);
    int block_credits;
    wait_idle();
    block_credits = int'(dut.u_link.request_credits) + int'(dut.u_link.credit_in);
    if (u_memory.response_credits != 4)
      rule_error($sformatf("%s: the data path holds %0d response credits with the link idle, expected 4", where,
                           u_memory.response_credits));
    if (block_credits != u_memory.block_credits)
      rule_error($sformatf("%s: the block counts %0d request credits, the data path has given it %0d", where,
                           block_credits, u_memory.block_credits));
    if (frame_open || u_mac.beat != 0)
      rule_error($sformatf("%s: a MAC frame is left open after %0d beats", where, u_mac.beat));
  endtask

  // REGISTERS
  task automatic program_bases();
    prot_base = 48'h0000_8000_0000;
    tree_base = 48'h0002_0000_0000;
    u_ring.write_register(REG_PROT_BASE_LO, prot_base[31:0]);
    u_ring.write_register(REG_PROT_BASE_HI, {16'd0, prot_base[47:32]});
    u_ring.write_register(REG_TREE_BASE_LO, tree_base[31:0]);
    u_ring.write_register(REG_TREE_BASE_HI, {16'd0, tree_base[47:32]});
    u_ring.confirm_writes();
    u_ref.prot_base = prot_base;
    u_memory.tree_base = tree_base;
    u_memory.tree_base_known = 1;
  endtask

  task automatic load_root(int root, logic [55:0] value);
    u_ring.write_register(REG_ROOT_INDEX, root);
    u_ring.write_register(REG_ROOT_VALUE_LO, value[31:0]);
    u_ring.write_register(REG_ROOT_VALUE_HI, {8'd0, value[55:32]});
    u_ring.confirm_writes();
  endtask

  // PREPARED TREE
  // The nodes above the leaves are signed with the channel's present key, and the leaf counters
  // go to the reference model.
  task automatic build_tree(int root, logic [29:0] leaves [$]);
    logic [447:0] image [logic [29:0]];
    logic [29:0] current [$];
    logic [29:0] next [$];
    logic [29:0] parent;
    logic [447:0] counters;
    logic [55:0] root_value;
    logic [55:0] parent_counter;
    logic [63:0] mac;

    foreach (leaves[i]) begin
      for (int s = 0; s < 8; s++) begin
        counters[56 * s +: 56] = 56'(random_range(1, 1 << 30)) << 8;
        u_ref.preload({leaves[i][26:0], 3'(s)}, counters[56 * s +: 56]);
      end
      if (!image.exists(leaves[i]))
        current.push_back(leaves[i]);
      image[leaves[i]] = counters;
    end
    for (int level = 1; level <= 7; level++) begin
      next.delete();
      foreach (current[i]) begin
        parent = parent_of(current[i]);
        if (!image.exists(parent)) begin
          image[parent] = '0;
          next.push_back(parent);
        end
        counters = image[parent];
        counters[56 * int'(current[i][2:0]) +: 56] = 56'(random_range(1, 1 << 24));
        image[parent] = counters;
      end
      current = next;
    end

    root_value = 56'(random_range(1, 1 << 30)) << 20;
    foreach (image[node]) begin
      parent_counter = node_level(node) == 7 ? root_value : counter_of(image[parent_of(node)], int'(node[2:0]));
      mac = mac_compute(mac_key(int'(ring_node_id), u_mac.epoch[ring_node_id]),
                        mac_message(node, parent_counter, image[node]));
      u_memory.lines[node_address(tree_base, node)] = node_line(image[node], mac);
    end
    load_root(root, root_value);
  endtask

  function automatic void send(logic [1:0] op, logic [29:0] leaf, int slot);
    check_queue.push_back('{op: op, line: prot_base + {18'd0, leaf[26:0], 3'(slot)}});
  endfunction

  // RESETS
  // Resets are asserted and released between clock edges. After rst_n the channel takes a new key
  // before its next check.
  task automatic hold_core_reset(int length);
    rst_n = 1'b0;
    u_ref.reset_tree();
    repeat (length)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    u_mac.epoch[ring_node_id] = u_mac.epoch[ring_node_id] + 1;
  endtask

  // Waits for a clk edge at which a link read or a MAC frame starts while the partners have
  // nothing else to answer, and returns lead ns before that edge.
  task automatic wait_for_lone_start(bit frame, real lead, longint limit, output bit found);
    real last_edge;
    real clk_period;
    longint start;
    start = cycle;
    found = 0;
    @(posedge clk);
    last_edge = $realtime;
    while (!found && cycle - start < limit) begin
      @(posedge clk);
      clk_period = $realtime - last_edge;
      last_edge = $realtime;
      #(clk_period - lead);
      found = (frame ? dut.u_mac_port.start : dut.u_link.send_read) && !md_req_valid && !mac_req_valid &&
              partner_work() == "";
    end
  endtask

  // TRIALS
  // Each trial starts on a fresh tree after the last reset. Four leaves are checked and granted
  // first, then their siblings are read one at a time, so that each read and its verify frame
  // start alone, and rst_n falls lead ns before the start of one of them.
  int trials = 0;
  int planned_starts = 0;
  int lone_trials = 0;
  int lone_attempts = 0;

  task automatic fresh_leaves(int root, output logic [29:0] leaves [$], output logic [29:0] siblings [$]);
    logic [26:0] index;
    leaves.delete();
    siblings.delete();
    for (int i = 0; i < 4; i++) begin
      index = {root[5:0], 3'(i), 15'(random_range(0, (1 << 15) - 1)), 3'd0};
      leaves.push_back({3'd0, index | 27'(random_range(0, 3))});
      siblings.push_back({3'd0, index | 27'(random_range(4, 7))});
    end
  endtask

  task automatic known_checks(logic [29:0] leaves [$]);
    foreach (leaves[i]) begin
      int slot;
      slot = random_range(0, 7);
      send(OP_READ, leaves[i], slot);
      send(OP_INC, leaves[i], slot);
      send(OP_INC, leaves[i], (slot + 3) % 8);
      send(OP_READ, leaves[i], slot);
    end
    wait_idle();
  endtask

  task automatic start_trial(logic [29:0] leaves [$], logic [29:0] siblings [$]);
    logic [29:0] all [$];
    int root;
    wait_ready();
    root = int'(leaves[0][26:21]);
    all = leaves;
    foreach (siblings[i])
      all.push_back(siblings[i]);
    build_tree(root, all);
    known_checks(leaves);
  endtask

  task automatic finish_trial(string what);
    wait_ready();
    wait_idle();
    while (!wires_settled())
      @(posedge clk);
    skewing = 0;
    check_idle(what);
  endtask

  task automatic lone_start_trial(bit frame, int pattern, real lead, int length, bit slow);
    logic [29:0] leaves [$];
    logic [29:0] siblings [$];
    string what;
    bit found;
    real edge_time;
    trials++;
    lone_attempts++;
    fresh_leaves(32 + trials % 30, leaves, siblings);
    start_trial(leaves, siblings);

    u_memory.answer_delay_min = slow ? 150 : 4;
    u_memory.answer_delay_max = slow ? 220 : 12;
    u_mac.answer_delay_min = slow ? 150 : 2;
    u_mac.answer_delay_max = slow ? 220 : 8;
    set_wires(pattern);
    what = $sformatf("trial %0d: rst_n %0.3f ns before a %s start, rst_n wires%s ns", trials, lead,
                     frame ? "MAC frame" : "link read", wire_text());

    found = 0;
    foreach (siblings[i]) begin
      if (found)
        break;
      send(OP_READ, siblings[i], random_range(0, 7));
      skewing = 1;
      wait_for_lone_start(frame, lead, 3000, found);
      if (!found) begin
        skewing = 0;
        wait_idle();
      end
    end
    if (!found) begin
      rule_error($sformatf("%s: no lone start to reset against", what));
    end else begin
      lone_trials++;
      edge_time = $realtime + lead;
      probe_source = "rst_n";
      probe_level = 1'b0;
      probe_lead = lead;
      fork
        hold_core_reset(length);
        begin
          #(edge_time + 0.01 - $realtime);
          -> probe_wires;
          #(0.09);
          if (frame ? mac_req_valid === 1'b1 : md_req_valid === 1'b1 && md_req_write === 1'b0)
            planned_starts++;
        end
      join
    end
    finish_trial(what);
    $display("note: %s, %0d cycles", what, length);
  endtask

  // Checks on many leaves at once, and rst_n at a drawn moment within them
  task automatic traffic_trial(int length);
    logic [29:0] leaves [$];
    logic [29:0] siblings [$];
    string what;
    trials++;
    fresh_leaves(32 + trials % 30, leaves, siblings);
    start_trial(leaves, siblings);

    u_memory.answer_delay_min = 4;
    u_memory.answer_delay_max = 220;
    u_mac.answer_delay_min = 2;
    u_mac.answer_delay_max = 120;
    set_wires(-1);
    what = $sformatf("trial %0d: rst_n in traffic, rst_n wires%s ns", trials, wire_text());
    for (int i = 0; i < 40; i++) begin
      logic [29:0] leaf;
      leaf = random_range(0, 1) == 1 ? leaves[random_range(0, 3)] : siblings[random_range(0, 3)];
      send(random_range(0, 2) == 0 ? OP_INC : OP_READ, leaf, random_range(0, 7));
    end
    skewing = 1;
    repeat (random_range(20, 400))
      @(posedge clk);
    #(random_ns(0.02, period_ns - 0.02));
    hold_core_reset(length);
    finish_trial(what);
    $display("note: %s, %0d cycles", what, length);
  endtask

  // POWER-ON TRIALS
  // por_n falls at a drawn moment, with the partners idle or busy, and rises lead ns before an
  // edge. rst_n may overlap it in three ways: rst_n first with por_n inside it, por_n first with
  // rst_n falling inside it and rising later, or rst_n first with por_n rising after it.
  localparam int POR_ALONE = 0;
  localparam int POR_IN_RST = 1;
  localparam int RST_IN_POR = 2;
  localparam int POR_PAST_RST = 3;

  real clk_period_ns = 0.0;
  int power_on_trials = 0;

  task automatic hold_power_on(int length, real lead);
    por_n = 1'b0;
    repeat (length)
      @(posedge clk);
    #(clk_period_ns - lead);
    por_n = 1'b1;
    probe_source = "por_n";
    probe_level = 1'b1;
    probe_lead = lead;
    #(lead + 0.01);
    -> probe_wires;
  endtask

  task automatic hold_rst(int length);
    rst_n = 1'b0;
    repeat (length)
      @(posedge clk);
    #(random_ns(0.02, clk_period_ns - 0.02));
    rst_n = 1'b1;
  endtask

  task automatic power_on_trial(int pattern, real lead, int length, int overlap, bit busy);
    logic [29:0] leaves [$];
    logic [29:0] siblings [$];
    string what;
    int offset;
    trials++;
    power_on_trials++;
    fresh_leaves(32 + trials % 30, leaves, siblings);
    start_trial(leaves, siblings);

    u_memory.answer_delay_min = 4;
    u_memory.answer_delay_max = 220;
    u_mac.answer_delay_min = 2;
    u_mac.answer_delay_max = 120;
    set_wires(pattern, "por_n");
    what = $sformatf("trial %0d: por_n %0d cycles %s%s, released %0.3f ns before an edge, por_n wires%s ns", trials,
                     length, busy ? "in traffic" : "from idle",
                     overlap == POR_IN_RST ? " within rst_n" : overlap == RST_IN_POR ? " with rst_n released later" :
                     overlap == POR_PAST_RST ? " past the end of rst_n" : "", lead, wire_text("por_n"));
    if (overlap != POR_ALONE)
      what = {what, ", rst_n wires", wire_text("rst_n"), " ns"};
    if (busy)
      for (int i = 0; i < 40; i++) begin
        logic [29:0] leaf;
        leaf = random_range(0, 1) == 1 ? leaves[random_range(0, 3)] : siblings[random_range(0, 3)];
        send(random_range(0, 2) == 0 ? OP_INC : OP_READ, leaf, random_range(0, 7));
      end
    skewing = 1;
    repeat (busy ? random_range(20, 400) : random_range(1, 20))
      @(posedge clk);
    #(random_ns(0.02, clk_period_ns - 0.02));
    u_ref.reset_tree();

    case (overlap)
      POR_ALONE:
        hold_power_on(length, lead);
      POR_IN_RST: begin
        offset = random_range(2, 300);
        fork
          hold_rst(CORE_RESET_MIN_CYCLES);
          begin
            repeat (offset)
              @(posedge clk);
            #(random_ns(0.02, clk_period_ns - 0.02));
            hold_power_on(length, lead);
          end
        join
      end
      RST_IN_POR: begin
        offset = random_range(1, length - 1);
        fork
          hold_power_on(length, lead);
          begin
            repeat (offset)
              @(posedge clk);
            #(random_ns(0.02, clk_period_ns - 0.02));
            hold_rst(CORE_RESET_MIN_CYCLES);
          end
        join
      end
      default: begin
        offset = CORE_RESET_MIN_CYCLES - random_range(1, length - 1);
        fork
          hold_rst(CORE_RESET_MIN_CYCLES);
          begin
            repeat (offset)
              @(posedge clk);
            #(random_ns(0.02, clk_period_ns - 0.02));
            hold_power_on(length, lead);
          end
        join
      end
    endcase
    u_mac.epoch[ring_node_id] = u_mac.epoch[ring_node_id] + 1;

    // The core lost its registers and root counters, and a fresh tree is checked. Its root differs
    // from that of the next tree, which is built without a reset in between.
    wait_ready();
    program_bases();
    fresh_leaves(32 + (trials + 15) % 30, leaves, siblings);
    start_trial(leaves, siblings);
    finish_trial(what);
    $display("note: %s", what);
  endtask

  // RUN
  initial begin
    logic [29:0] leaves [$];
    logic [29:0] siblings [$];
    int corners;

    void'($value$plusargs("seed=%d", random_state));
    void'($value$plusargs("credit_edge=%d", credit_edge));
    if (credit_edge < 3)
      $fatal(1, "FAIL reset_skew: the data path model sends its first credit at the third edge at the earliest");
    if (RESET_WIRES > WIRES_MAX)
      $fatal(1, "FAIL reset_skew: %0d reset wires listed, room for %0d", RESET_WIRES, WIRES_MAX);
    u_mac.ready_percent = 70;

    // Power-on, with no wire delay
    fork
      begin
        repeat (RING_RESET_MIN_CYCLES + 1)
          @(posedge ring_clk);
        #(ring_period_ns * 0.4);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (POR_MIN_CYCLES + 4)
          @(posedge clk);
        #(period_ns * 0.4);
        por_n = 1'b1;
        rst_n = 1'b1;
      end
    join
    wait_ready();
    repeat (3)
      @(posedge ring_clk);
    program_bases();
    @(posedge clk);
    clk_period_ns = $realtime;
    @(posedge clk);
    clk_period_ns = $realtime - clk_period_ns;

    // Each rst_n wire at 0 or at the bound, rst_n 80 ps before the start. Slow answers are still
    // outstanding when a short reset ends, and quick ones come back within it.
    corners = corner_patterns();
    for (int pattern = 0; pattern < corners; pattern++)
      for (int kind = 0; kind < 4; kind++)
        lone_start_trial(kind % 2, pattern, corner_lead_ns, short_reset_cycles, kind < 2);

    // Drawn wires and leads, short and full-length resets
    for (int i = 0; i < 8; i++)
      lone_start_trial(i % 2, -1, random_ns(0.02, period_ns - 0.02),
                       i % 4 < 2 ? short_reset_cycles : CORE_RESET_MIN_CYCLES, i % 3 != 2);

    for (int i = 0; i < 4; i++)
      traffic_trial(i % 2 == 0 ? short_reset_cycles : CORE_RESET_MIN_CYCLES);

    // Each por_n wire at 0 or at the bound: por_n alone from idle released 80 ps before an edge,
    // alone in traffic released 500 ps before, and with rst_n at a drawn lead
    corners = corner_patterns("por_n");
    for (int pattern = 0; pattern < corners; pattern++) begin
      power_on_trial(pattern, corner_lead_ns, POR_MIN_CYCLES, POR_ALONE, 0);
      power_on_trial(pattern, mid_lead_ns, POR_MIN_CYCLES + random_range(0, 24), POR_ALONE, 1);
      power_on_trial(pattern, random_ns(0.02, clk_period_ns - 0.02), POR_MIN_CYCLES + random_range(0, 24),
                     1 + pattern % 3, pattern % 2);
    end

    // Drawn wires and leads
    for (int i = 0; i < 8; i++)
      power_on_trial(-1, i % 3 == 0 ? corner_lead_ns : i % 3 == 1 ? mid_lead_ns : random_ns(0.02, clk_period_ns - 0.02),
                     POR_MIN_CYCLES + random_range(0, 40), i % 4, i % 2);

    // Checks after the last reset
    fresh_leaves(32 + trials % 30, leaves, siblings);
    start_trial(leaves, siblings);
    foreach (siblings[i])
      send(OP_INC, siblings[i], i);
    check_idle("after the last trial");
    finish_run();
  end

  initial begin
    wait (cycle > limit_cycles);
    $display("FAIL reset_skew: not finished within %0d cycles", limit_cycles);
    $fatal(1, "FAIL reset_skew: time-out");
  end

  task automatic finish_run();
    int failures;
    int unskewed;
    failures = 0;
    unskewed = 0;
    $display("note: %0d trials, %0d with a lone start, %0d of them started at the planned edge, %0d with por_n", trials,
             lone_trials, planned_starts, power_on_trials);
    $display("note: %0d por_n releases, %0d with the first request credit at edge %0d", por_releases, credits_on_edge,
             credit_edge);
    $display("note: %0d synchronizer first stages checked against their wire delays", probes_checked);
    $display("note: %0d checks accepted, %0d grants judged, %0d dropped by resets, %0d link reads, %0d MAC frames",
             checks_accepted, grants_judged, dropped_checks, u_memory.reads_total, u_mac.frames_verify + u_mac.frames_sign);
    for (int i = 0; i < RESET_WIRES; i++) begin
      $display("note: %s (%s) took %0d delayed input changes", wire_path[i], wire_source[i], wire_delayed[i]);
      if (wire_delayed[i] == 0)
        unskewed++;
    end
    if (unskewed != 0) begin
      failures++;
      $display("FAIL reset_skew: %0d reset wires never took a delay", unskewed);
    end
    if (credits_on_edge != por_releases || power_on_trials == 0) begin
      failures++;
      $display("FAIL reset_skew: %0d of %0d por_n releases with the first request credit at edge %0d",
               credits_on_edge, por_releases, credit_edge);
    end
    if (probes_checked == 0) begin
      failures++;
      $display("FAIL reset_skew: no synchronizer stage was checked against its wire delay");
    end
    if (lone_trials != lone_attempts || grants_judged == 0) begin
      failures++;
      $display("FAIL reset_skew: %0d trials without their reset, %0d grants judged", lone_attempts - lone_trials,
               grants_judged);
    end
    failures += wire_faults + rule_errors;
    if (error_count != 0) begin
      failures++;
      $display("FAIL reset_skew: the partner and reference models reported %0d errors", error_count);
    end
    if (failures != 0)
      $fatal(1, "FAIL reset_skew: %0d failures", failures);
    $display("PASS reset_skew: %0d rst_n and %0d por_n resets on wires of 0 to %0.4f ns, first request credit at edge %0d, %0d grants judged",
             trials - power_on_trials, power_on_trials, wire_bound_ns, credit_edge, grants_judged);
    $finish;
  endtask

endmodule
