  // READs below one level-2 node whose fetch the memory answers after the
  // given time, so that they keep the lowest free pending entries meanwhile.
  task automatic park_reads(int root, int count, int cycles);
    logic [20:0] grandparent;
    logic [29:0] leaves [$];
    longint start;
    grandparent = {root[5:0], 15'(random_range(0, (1 << 15) - 1))};
    for (int i = 0; i < count; i++)
      leaves.push_back(leaf_node({grandparent, 3'(i / 8), 3'(i)}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    u_memory.slow_delay[node_address(tree_base, {3'd2, 6'd0, grandparent})] = cycles;
    foreach (leaves[i])
      send(OP_READ, offset_in(leaves[i], i % 4));
    start = cycle;
    while ((check_queue.size() != 0 || u_ref.outstanding.num() < count) && cycle - start < 400)
      @(posedge clk);
    wait_cycles(24);
  endtask

  // FETCHES UNDER LATE WALKS
  // Early READs below a level-1 node F start its fetch. READs of three other
  // leaves of F follow at an offset swept over the trials, so that the fill
  // of F, or with bad set its failed MAC check, meets them in flight, mostly
  // on their probe of the parent of F while F is still reserved. F must be
  // read once, or with bad set every check below F must be granted
  // INTEGRITY. The fetch and MAC answers take fixed times here, so the sweep
  // keeps its place. READs parked under another root for every three trials
  // take the entries below the early ones.
  task automatic late_walks(int root, int trials, int parked, int early, int first_offset, int step, bit bad);
    logic [29:0] parents [$];
    logic [29:0] leaves [$];
    logic [29:0] parent;
    int mac_low;
    int mac_high;
    for (int trial = 0; trial < trials; trial++) begin
      parent = {3'd1, 3'd0, root[5:0], 3'(trial), 15'(random_range(0, (1 << 15) - 1))};
      parents.push_back(parent);
      for (int j = 0; j < 8; j++)
        leaves.push_back(leaf_node({parent[23:0], 3'(j)}));
      leaves.push_back(leaf_node({parent[23:0] ^ 24'd1, 3'd0}));
    end
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    mac_low = u_mac.answer_delay_min;
    mac_high = u_mac.answer_delay_max;
    u_mac.answer_delay_min = 4;
    u_mac.answer_delay_max = 4;
    foreach (parents[i])
      send(OP_READ, offset_in(leaf_node({parents[i][23:0] ^ 24'd1, 3'd0}), 0));
    wait_idle(8);

    for (int trial = 0; trial < trials; trial++) begin
      parent = parents[trial];
      if (parked > 0 && trial % 3 == 0) begin
        wait_idle(8);
        park_reads(fresh_root(), parked, PARK_CYCLES);
      end
      if (bad)
        tamper_node(parent);
      u_memory.slow_delay[node_address(tree_base, parent)] = 24;
      for (int i = 0; i < early; i++)
        send(OP_READ, offset_in(leaf_node({parent[23:0], 3'(i / 2)}), i % 2));
      wait_cycles(first_offset + step * trial);
      for (int j = 5; j < 8; j++)
        send(OP_READ, offset_in(leaf_node({parent[23:0], 3'(j)}), j));
      while (check_queue.size() != 0 || chk_valid || u_ref.outstanding.num() > parked)
        @(posedge clk);
      wait_cycles(40);
      u_memory.slow_delay.delete(node_address(tree_base, parent));
      if (!bad && u_memory.read_count[node_address(tree_base, parent)] != 1)
        bench_error($sformatf("node %h read %0d times for one set of walks", parent,
                              u_memory.read_count[node_address(tree_base, parent)]));
    end
    wait_idle(8);
    u_mac.answer_delay_min = mac_low;
    u_mac.answer_delay_max = mac_high;
  endtask

  // RELEASES OVER A BAD PARENT
  // Two checks of one absent leaf N, whose parent P is absent and fails its
  // MAC check, in the highest pending entries. The first reserves N, finds P
  // missing and releases N as it climbs, while the second's probe of P is in
  // flight. The second must walk again and meet the error of P, since
  // nothing will fetch N now. READs parked under another root for every
  // four trials keep the lower entries, and the gap and the phase of the
  // first check vary over the trials.
  task automatic release_over_bad_parent(int root, int parked, int trials);
    logic [29:0] leaves [$];
    logic [29:0] leaf;
    logic [20:0] grandparent;
    grandparent = {root[5:0], 15'(random_range(0, (1 << 15) - 1))};
    for (int trial = 0; trial < trials; trial++) begin
      leaves.push_back(leaf_node({grandparent ^ 21'(trial), 3'd1, 3'd0}));
      leaves.push_back(leaf_node({grandparent ^ 21'(trial), 3'd0, 3'd0}));
    end
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    for (int trial = 0; trial < trials; trial++)
      send(OP_READ, offset_in(leaves[2 * trial + 1], 0));

    for (int trial = 0; trial < trials; trial++) begin
      if (trial % 4 == 0) begin
        wait_idle(8);
        park_reads(fresh_root(), parked, PARK_CYCLES);
      end
      leaf = leaves[2 * trial];
      tamper_node(parent_of(leaf));
      send(OP_READ, offset_in(leaf, 0));
      wait_cycles(4 + trial % 3);
      send(OP_READ, offset_in(leaf, 1));
      wait_cycles(100 + trial / 3);
    end
    wait_idle();
    u_memory.slow_delay.delete();
  endtask

  // HOLD CLEAR BESIDE ERROR RETIRES
  // Three READs below a level-1 node F whose fetch fails, and one READ of an
  // absent leaf M elsewhere, installed as zeros below a present parent. The
  // READ of M is sent at an offset swept over the trials, so that its grant
  // meets the INTEGRITY retires of the others. M must still clear its hold,
  // so a later READ of M is a hit.
  localparam int SEGMENT_HOLD_CLEARED = 19;

  task automatic hold_beside_error_retires(int root, int trials, int first_offset);
    logic [29:0] parents [$];
    logic [29:0] others [$];
    logic [29:0] leaves [$];
    logic [29:0] parent;
    int mac_low;
    int mac_high;
    int count;
    int worst;
    for (int trial = 0; trial < trials; trial++) begin
      parent = {3'd1, 3'd0, root[5:0], 3'(trial), 15'(random_range(0, (1 << 15) - 1))};
      parents.push_back(parent);
      for (int j = 0; j < 3; j++)
        leaves.push_back(leaf_node({parent[23:0], 3'(j)}));
      leaves.push_back(leaf_node({parent[23:0] ^ 24'd1, 3'd0}));
      others.push_back(leaf_node(random_leaf()));
    end
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    mac_low = u_mac.answer_delay_min;
    mac_high = u_mac.answer_delay_max;
    u_mac.answer_delay_min = 4;
    u_mac.answer_delay_max = 4;
    for (int trial = 0; trial < trials; trial++) begin
      send(OP_READ, offset_in(leaf_node({parents[trial][23:0] ^ 24'd1, 3'd0}), 0));
      send(OP_READ, offset_in(leaf_node(others[trial][26:0] ^ 27'd1), 0));
    end
    wait_idle(8);

    for (int trial = 0; trial < trials; trial++) begin
      parent = parents[trial];
      tamper_node(parent);
      u_memory.slow_delay[node_address(tree_base, parent)] = 24;
      for (int j = 0; j < 3; j++)
        send(OP_READ, offset_in(leaf_node({parent[23:0], 3'(j)}), j));
      wait_cycles(first_offset + trial);
      send(OP_READ, offset_in(others[trial], 0));
      wait_idle(40);
      send(OP_READ, offset_in(others[trial], 1), SEGMENT_HOLD_CLEARED);
      wait_idle(8);
      u_memory.slow_delay.delete();
    end
    u_mac.answer_delay_min = mac_low;
    u_mac.answer_delay_max = mac_high;
    void'(segment_rate(SEGMENT_HOLD_CLEARED, 0, count, worst));
    if (count != trials || worst > 10)
      bench_error($sformatf("READs of leaves whose last check retired beside error retires: %0d of %0d, latency up to %0d cycles, above 10",
                            count, trials, worst));
  endtask
