`timescale 1ns / 1ps

module reset_x_tb;

  import itree_tb_pkg::*;

  // SETTINGS
  // +scenario=together holds all three resets for the longest minimum length, then leaves the
  // inputs idle. +scenario=power_on gives por_n and ring_rst_n their own minimum lengths, then
  // runs checks, link and MAC traffic and register accesses.
  string scenario = "together";
  real period_ns = 1.1765;
  real ring_period_ns = 10.0;
  int idle_cycles = 400;
  longint limit_cycles = 20000;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;
  always #(ring_period_ns / 2.0) ring_clk = ~ring_clk;

  // PORTS
  // Every input is unknown until the resets are first asserted, and every register starts
  // unknown in the simulator.
  bit           inputs_known = 0;
  logic         por_n = 1'bx;
  logic         rst_n = 1'bx;
  logic         ring_rst_n = 1'bx;
  logic         chk_valid = 1'b0;
  logic [63:0]  chk_data = 64'd0;
  logic [3:0]   ring_node_id = 4'd9;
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
    .chk_valid      (inputs_known ? chk_valid : 1'bx),
    .chk_ready      (chk_ready),
    .chk_data       (inputs_known ? chk_data : 64'bx),
    .gnt_valid      (gnt_valid),
    .gnt_data       (gnt_data),
    .md_req_valid   (md_req_valid),
    .md_req_write   (md_req_write),
    .md_req_tag     (md_req_tag),
    .md_req_addr    (md_req_addr),
    .md_req_data    (md_req_data),
    .md_req_credit  (inputs_known ? md_req_credit : 1'bx),
    .md_rsp_valid   (inputs_known ? md_rsp_valid : 1'bx),
    .md_rsp_tag     (inputs_known ? md_rsp_tag : 3'bx),
    .md_rsp_data    (inputs_known ? md_rsp_data : 512'bx),
    .md_rsp_credit  (md_rsp_credit),
    .mac_req_valid  (mac_req_valid),
    .mac_req_ready  (inputs_known ? mac_req_ready : 1'bx),
    .mac_req_data   (mac_req_data),
    .mac_req_last   (mac_req_last),
    .mac_rsp_valid  (inputs_known ? mac_rsp_valid : 1'bx),
    .mac_rsp_tag    (inputs_known ? mac_rsp_tag : 3'bx),
    .mac_rsp_data   (inputs_known ? mac_rsp_data : 64'bx),
    .ring_in_valid  (inputs_known ? ring_in_valid : 1'bx),
    .ring_in_data   (inputs_known ? ring_in_data : 32'bx),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (inputs_known ? ring_node_id : 4'bx),
    .scan_en        (inputs_known ? 1'b0 : 1'bx),
    .scan_in        (inputs_known ? 11'd0 : 11'bx),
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

  // UNKNOWN OUTPUTS
  // Outputs are sampled at the falling edge of their clock. The specification has every port
  // quiet from the first edge in reset, so judging starts at the third edge after a reset is
  // asserted (two for the synchronizer and one for the port register) and goes on through the
  // release. A field is judged only in cycles in which its valid is high.
  longint cycle = 0;
  longint ring_cycle = 0;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  bit core_judged = 0;
  bit ring_judged = 0;
  bit released = 0;
  int unknown_count [string];
  longint unknown_first [string];
  string unknown_phase [string];
  longint samples_in_reset = 0;
  longint samples_after = 0;

  function automatic void judge(string name, logic [127:0] value, bit check, bit after);
    if (!check)
      return;
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_first[name] = cycle;
        unknown_phase[name] = after ? "after the release" : "in reset";
      end
      unknown_count[name]++;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    now_cycle = cycle;
    if (inputs_known && (!por_n || !rst_n))
      core_reset_edges++;
    if (core_reset_edges >= 3 && !core_judged) begin
      core_judged = 1;
      u_memory.judging = 1;
      u_mac.judging = 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (inputs_known && !ring_rst_n)
      ring_reset_edges++;
    if (ring_reset_edges >= 3)
      ring_judged = 1;
  end

  always @(negedge clk) begin
    if (core_judged) begin
      if (released)
        samples_after++;
      else
        samples_in_reset++;
      judge("chk_ready", chk_ready, 1, released);
      judge("gnt_valid", gnt_valid, 1, released);
      judge("md_req_valid", md_req_valid, 1, released);
      judge("md_rsp_credit", md_rsp_credit, 1, released);
      judge("mac_req_valid", mac_req_valid, 1, released);
      judge("gnt_data[71:56] (status and id)", gnt_data[71:56], gnt_valid === 1'b1, released);
      judge("md_req_write", md_req_write, md_req_valid === 1'b1, released);
      judge("md_req_tag", md_req_tag, md_req_valid === 1'b1, released);
      judge("md_req_addr", md_req_addr, md_req_valid === 1'b1, released);
      judge("mac_req_last", mac_req_last, mac_req_valid === 1'b1, released);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_judged) begin
      judge("ring_out_valid", ring_out_valid, 1, ring_rst_n === 1'b1);
      judge("ring_out_data", ring_out_data, ring_out_valid === 1'b1, ring_rst_n === 1'b1);
    end
  end

  // TRAFFIC COUNTS
  longint checks_sent = 0;
  longint grants = 0;
  longint link_reads = 0;
  longint link_writes = 0;
  longint mac_frames = 0;
  longint rsp_credits = 0;
  longint ring_frames = 0;

  always @(posedge clk) begin
    if (released) begin
      if (chk_valid && chk_ready === 1'b1)
        checks_sent++;
      if (gnt_valid === 1'b1)
        grants++;
      if (md_req_valid === 1'b1 && md_req_write === 1'b0)
        link_reads++;
      if (md_req_valid === 1'b1 && md_req_write === 1'b1)
        link_writes++;
      if (mac_req_valid === 1'b1 && mac_req_ready && mac_req_last === 1'b1)
        mac_frames++;
      if (md_rsp_credit === 1'b1)
        rsp_credits++;
    end
  end

  always @(posedge ring_clk)
    if (released && ring_out_valid === 1'b1)
      ring_frames++;

  // CHECK DRIVER
  logic [63:0] check_queue [$];
  int next_id = 0;

  always @(posedge clk) begin
    if (!chk_valid || chk_ready === 1'b1) begin
      if (released && check_queue.size() > 0) begin
        chk_valid <= 1'b1;
        chk_data <= check_queue.pop_front();
      end else begin
        chk_valid <= 1'b0;
      end
    end
  end

  logic [47:0] prot_base = 48'h0000_4000_0000;
  logic [47:0] tree_base = 48'h0001_0000_0000;

  function automatic void send(logic [1:0] op, logic [26:0] leaf, int slot);
    check_queue.push_back({op, 14'(next_id), prot_base + {18'd0, leaf, 3'(slot)}});
    next_id++;
  endfunction

  task automatic wait_quiet(int quiet);
    int still = 0;
    while (still < quiet) begin
      @(posedge clk);
      if (check_queue.size() != 0 || chk_valid || grants != checks_sent || md_req_valid !== 1'b0 ||
          mac_req_valid !== 1'b0 || u_memory.pending_reads.size() != 0 || u_mac.open_frames() != 0)
        still = 0;
      else
        still++;
    end
  endtask

  // RESETS
  // Resets are asserted and released between clock edges, as the ports are asynchronous.
  task automatic power_on(int core_cycles, bit with_core);
    #(period_ns * 0.3);
    inputs_known = 1;
    por_n = 1'b0;
    ring_rst_n = 1'b0;
    rst_n = with_core ? 1'b0 : 1'b1;
    fork
      begin
        repeat (RING_RESET_MIN_CYCLES) @(posedge ring_clk);
        #(ring_period_ns * 0.4);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (core_cycles) @(posedge clk);
        #(period_ns * 0.45);
        por_n = 1'b1;
        rst_n = 1'b1;
        released = 1;
        $display("note: core resets released at cycle %0d", cycle);
      end
    join
  endtask

  task automatic wait_ready();
    longint start = cycle;
    while (chk_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > READY_AFTER_RESET_CYCLES) begin
        $display("FAIL reset_x %s: chk_ready not high %0d cycles after the release", scenario,
                 READY_AFTER_RESET_CYCLES);
        return;
      end
    end
    $display("note: chk_ready high %0d cycles after the release", cycle - start);
  endtask

  task automatic traffic();
    logic [26:0] leaf;
    logic [31:0] value;

    // Bases, and a root counter whose tree is then read from the link
    repeat (3) @(posedge ring_clk);
    u_ring.write_register(REG_PROT_BASE_LO, prot_base[31:0]);
    u_ring.write_register(REG_PROT_BASE_HI, {16'd0, prot_base[47:32]});
    u_ring.write_register(REG_TREE_BASE_LO, tree_base[31:0]);
    u_ring.write_register(REG_TREE_BASE_HI, {16'd0, tree_base[47:32]});
    u_ring.write_register(REG_ROOT_INDEX, 32'd40);
    u_ring.write_register(REG_ROOT_VALUE_LO, 32'd7);
    u_ring.write_register(REG_ROOT_VALUE_HI, 32'd0);
    u_ring.confirm_writes();
    u_ring.read_register(REG_PROT_BASE_LO, value);
    u_memory.tree_base = tree_base;
    u_memory.tree_base_known = 1;

    // Dirty leaves in one set of one bank under a zero root
    for (int i = 0; i < 8; i++)
      send(OP_INC, {6'd0, 13'(i), 8'h35}, i);
    wait_quiet(16);

    // Reads of other leaves of that set, which evict the dirty ones and sign them
    for (int i = 0; i < 24; i++)
      send(OP_READ, {6'(1 + i % 3), 13'(100 + i), 8'h35}, i % 8);
    wait_quiet(32);

    // The evicted leaves again, read back from the link and verified
    for (int i = 0; i < 8; i++)
      send(OP_READ, {6'd0, 13'(i), 8'h35}, i);

    // Leaves under the loaded root, whose nodes were never written
    for (int i = 0; i < 6; i++)
      send(OP_READ, {6'd40, 13'(7 * i), 8'(3 * i)}, i);

    // A mixed stream
    for (int i = 0; i < 200; i++) begin
      leaf = {6'(i % 4), 13'(i % 24), 8'(i % 4 == 0 ? 8'h35 : 8'(i))};
      send(i % 3 == 0 ? OP_READ : OP_INC, leaf, i % 8);
    end
    wait_quiet(64);
  endtask

  // RUN
  initial begin
    longint judged_from;

    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));

    case (scenario)
      "together": begin
        power_on(CORE_RESET_MIN_CYCLES, 1);
        wait_ready();
        repeat (idle_cycles) @(posedge clk);
      end
      "power_on": begin
        power_on(POR_MIN_CYCLES, 0);
        wait_ready();
        traffic();
        repeat (idle_cycles) @(posedge clk);
      end
      default:
        $fatal(1, "FAIL reset_x: no scenario %s", scenario);
    endcase
    finish_run();
  end

  initial begin
    wait (cycle > limit_cycles);
    $display("FAIL reset_x %s: not finished within %0d cycles (%0d checks sent, %0d grants)", scenario, limit_cycles,
             checks_sent, grants);
    $fatal(1, "FAIL reset_x %s: time-out", scenario);
  end

  task automatic finish_run();
    int failures = 0;
    $display("note: %0d cycles judged in reset and %0d after the release", samples_in_reset, samples_after);
    $display("note: %0d checks, %0d grants, %0d link reads, %0d link writes, %0d MAC frames, %0d response credits, %0d ring frames",
             checks_sent, grants, link_reads, link_writes, mac_frames, rsp_credits, ring_frames);
    foreach (unknown_count[name]) begin
      failures++;
      $display("FAIL reset_x %s: %s unknown in %0d cycles, first at cycle %0d (%s)", scenario, name,
               unknown_count[name], unknown_first[name], unknown_phase[name]);
    end
    if (samples_after < idle_cycles) begin
      failures++;
      $display("FAIL reset_x %s: only %0d cycles judged after the release", scenario, samples_after);
    end
    if (chk_ready !== 1'b1) begin
      failures++;
      $display("FAIL reset_x %s: chk_ready is %b at the end", scenario, chk_ready);
    end
    if (rsp_credits < 4) begin
      failures++;
      $display("FAIL reset_x %s: %0d response credits returned after the release, expected at least 4", scenario,
               rsp_credits);
    end
    if (scenario == "power_on") begin
      if (grants != checks_sent || checks_sent != next_id) begin
        failures++;
        $display("FAIL reset_x %s: %0d checks queued, %0d taken, %0d granted", scenario, next_id, checks_sent, grants);
      end
      if (link_reads == 0 || link_writes == 0 || mac_frames == 0 || ring_frames == 0) begin
        failures++;
        $display("FAIL reset_x %s: the traffic left a port unused", scenario);
      end
    end
    if (error_count != 0) begin
      failures++;
      $display("FAIL reset_x %s: the partner models reported %0d protocol errors", scenario, error_count);
    end
    if (failures != 0)
      $fatal(1, "FAIL reset_x %s: %0d failures", scenario, failures);
    $display("PASS reset_x %s: no unknown control output in %0d cycles after the release", scenario, samples_after);
    $finish;
  endtask

endmodule
