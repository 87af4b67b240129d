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

  // PARENT FILL BEHIND THE WALKERS IT WAKES
  // Fourteen READs below a level-2 node N wait for its slow fetch. Three READs below other
  // children of N follow at a time swept over the trials, so that the walk step of one of them
  // probes N just before the FILL of N and the fill wake reaches its entry before the PROBE_MISS.
  // That walker must walk through N again and not climb to N. The fourteen woken walkers are
  // older and are picked first, so a climbing step would reach the fetch unit after the buffer
  // of N is freed and fetch N a second time. N must be read once. The fourteen leave two entries
  // below entry 16 free, and the three late READs take these and entry 16. Each trial waits for
  // the hold clears of the one before, so that its READs find the table empty. The link read of
  // N and the MAC answers take fixed times, and the late READs are timed from that read. Only one
  // leaf below each N is in memory, so the other nodes below N are installed as zeros.
  task automatic parent_fill_behind_walkers(int root, int trials, int first_delay);
    logic [20:0] base;
    logic [20:0] grandparent;
    logic [29:0] leaves [$];
    logic [47:0] address;
    longint start;
    int mac_low;
    int mac_high;
    phase("A parent fill overtaking a walk step, behind the walkers it wakes");
    base = {root[5:0], 15'(random_range(0, (1 << 15) - 1))};
    for (int g = 0; g < 8; g++)
      leaves.push_back(leaf_node({base[20:3], 3'(g), 6'o77}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    mac_low = u_mac.answer_delay_min;
    mac_high = u_mac.answer_delay_max;
    u_mac.answer_delay_min = 4;
    u_mac.answer_delay_max = 4;
    send(OP_READ, offset_in(leaves[7], 0));
    wait_idle(8);

    for (int trial = 0; trial < trials; trial++) begin
      grandparent = {base[20:3], 3'(trial)};
      address = node_address(tree_base, {3'd2, 6'd0, grandparent});
      u_memory.slow_delay[address] = 80;
      for (int i = 0; i < 14; i++)
        send(OP_READ, offset_in(leaf_node({grandparent, 3'(i / 8), 3'(i)}), i % 4));
      start = cycle;
      while (!(md_req_valid && !md_req_write && md_req_addr == address) && cycle - start < 400)
        @(posedge clk);
      wait_cycles(first_delay - trial);
      for (int j = 0; j < 3; j++)
        send(OP_READ, offset_in(leaf_node({grandparent, 3'(2 + j), 3'(j)}), 0));
      wait_idle(24);
      u_memory.slow_delay.delete(address);
      if (u_memory.read_count[address] != 1)
        bench_error($sformatf("node %h read %0d times, with a walk step overtaken by its fill",
                              {3'd2, 6'd0, grandparent}, u_memory.read_count[address]));
    end
    u_mac.answer_delay_min = mac_low;
    u_mac.answer_delay_max = mac_high;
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

  // LEAF ORDER DOWN THE TABLE
  // READs of one absent leaf fill every free pending entry, the top ones
  // included, and an INC of that leaf follows them. With the table full the
  // INC waits at the router, cleared by the filter before the READs were
  // rejected, and takes the first entry that frees, so it is younger than
  // READs in higher entries. READs parked below a held-back level-2 node keep
  // the middle of the table, and three spacers among the first checks hold
  // the lowest entries. One spacer is answered in each trial, so the INC
  // lands once in each of those entries. The leaf's own fetch is held back
  // until the INC has been rejected, and the READs must then replay first.
  localparam int ORDER_PARKED = 23;
  localparam int ORDER_SPACERS = 3;
  localparam int HELD_BACK_CYCLES = 2000;   // ended early by hurry, under the memory's report limit

  task automatic order_down_table(int root);
    logic [20:0] grandparent;
    logic [29:0] leaves [$];
    logic [29:0] warm;
    logic [29:0] spacers [ORDER_SPACERS];
    logic [29:0] leaf;
    logic [47:0] held;
    longint start;
    int left;
    int free;
    grandparent = {root[5:0], 15'(random_range(0, (1 << 15) - 1))};
    warm = leaf_node({grandparent ^ 21'd1, 6'd0});
    for (int i = 0; i < ORDER_PARKED; i++)
      leaves.push_back(leaf_node({grandparent, 3'(i / 8), 3'(i)}));
    leaves.push_back(warm);
    for (int i = 0; i < 2 * ORDER_SPACERS; i++)
      leaves.push_back(leaf_node({grandparent ^ 21'd1, 3'd0, 3'(1 + i)}));
    for (int i = 0; i < ORDER_SPACERS; i++)
      spacers[i] = leaves[ORDER_PARKED + 1 + i];
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    send(OP_READ, offset_in(warm, 0));
    wait_idle();

    // spacers first, then the parked READs
    held = node_address(tree_base, {3'd2, 6'd0, grandparent});
    u_memory.slow_delay[held] = HELD_BACK_CYCLES;
    foreach (spacers[i]) begin
      u_memory.slow_delay[node_address(tree_base, spacers[i])] = HELD_BACK_CYCLES;
      send(OP_READ, offset_in(spacers[i], 0));
    end
    for (int i = 0; i < ORDER_PARKED; i++)
      send(OP_READ, offset_in(leaves[i], i % 4));
    start = cycle;
    while ((check_queue.size() != 0 || chk_valid || u_ref.outstanding.num() != ORDER_PARKED + ORDER_SPACERS) &&
           cycle - start < 600)
      @(posedge clk);
    // The park's walk steps settle first, so that each group below issues
    // back to back and its last check still passes the filter.
    wait_cycles(100);

    // The last group has nine checks, as many as the filter lets through
    // before the first reject, and it waits for the spacer sent first,
    // which the offer rotation seldom puts in entry 0.
    free = PENDING_ENTRIES - ORDER_PARKED - ORDER_SPACERS;
    for (int trial = 0; trial < ORDER_SPACERS; trial++) begin
      leaf = leaves[ORDER_PARKED + 1 + ORDER_SPACERS + trial];
      left = ORDER_PARKED + ORDER_SPACERS - trial - 1;
      u_memory.slow_delay[node_address(tree_base, leaf)] = HELD_BACK_CYCLES;
      for (int i = 0; i < free + trial; i++)
        send(OP_READ, offset_in(leaf, 5));
      send(OP_INC, offset_in(leaf, 5));
      wait_cycles(40);
      u_memory.hurry(node_address(tree_base, spacers[(trial + 1) % ORDER_SPACERS]));
      start = cycle;
      while (u_ref.outstanding.num() > left + free + trial + 1 && cycle - start < 400)
        @(posedge clk);
      wait_cycles(60);
      u_memory.hurry(node_address(tree_base, leaf));
      while (u_ref.outstanding.num() > left && cycle - start < 1000)
        @(posedge clk);
      wait_cycles(30);
    end
    u_memory.hurry(held);
    wait_idle();
    u_memory.slow_delay.delete();
  endtask

  // HOLD CLEAR WITH A WAITER LEFT
  // A READ and an INC of one absent line take the only two free pending
  // entries, and a second READ of the line, cleared by the filter before
  // either was rejected, waits at the router for an entry. When the line is
  // filled the first READ retires while the INC still waits behind it, so it
  // must leave without a hold clear. The second READ then takes its entry,
  // must be rejected HELD and must read the count after the INC. Entry 9 is
  // one of the two free entries, held by a spacer until the trials start,
  // and the trials step the phase of the offer rotation over the two.
  // The spacer is sent twelfth, because the first walk steps delay the tenth
  // check and the offer rotation then leaves entry 9 to the twelfth.
  localparam int HOLD_SPACER = 11;

  task automatic hold_clear_order(int root, int trials);
    logic [20:0] grandparent;
    logic [29:0] leaves [$];
    logic [29:0] warm;
    logic [29:0] spacer;
    logic [29:0] leaf;
    logic [47:0] held;
    longint start;
    int parked;
    grandparent = {root[5:0], 15'(random_range(0, (1 << 15) - 1))};
    warm = leaf_node({grandparent ^ 21'd1, 6'd0});
    spacer = leaf_node({grandparent ^ 21'd1, 3'd0, 3'd1});
    parked = PENDING_ENTRIES - 2;
    for (int i = 0; i < parked; i++)
      leaves.push_back(leaf_node({grandparent, 3'(i / 8), 3'(i)}));
    leaves.push_back(warm);
    leaves.push_back(spacer);
    for (int trial = 0; trial < trials; trial++)
      leaves.push_back(leaf_node({grandparent ^ 21'd1, 3'((trial + 2) / 8), 3'(trial + 2)}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    send(OP_READ, offset_in(warm, 0));
    wait_idle();

    // every entry but one taken, the spacer in entry 9
    held = node_address(tree_base, {3'd2, 6'd0, grandparent});
    u_memory.slow_delay[held] = HELD_BACK_CYCLES;
    u_memory.slow_delay[node_address(tree_base, spacer)] = HELD_BACK_CYCLES;
    for (int i = 0; i < parked; i++) begin
      if (i == HOLD_SPACER)
        send(OP_READ, offset_in(spacer, 0));
      send(OP_READ, offset_in(leaves[i], i % 4));
    end
    start = cycle;
    while ((check_queue.size() != 0 || chk_valid || u_ref.outstanding.num() != parked + 1) && cycle - start < 600)
      @(posedge clk);
    wait_cycles(100);

    // entry 9 freed, then the trials
    u_memory.hurry(node_address(tree_base, spacer));
    while (u_ref.outstanding.num() > parked && cycle - start < 1000)
      @(posedge clk);
    wait_cycles(30);
    for (int trial = 0; trial < trials; trial++) begin
      leaf = leaves[parked + 2 + trial];
      u_memory.slow_delay[node_address(tree_base, leaf)] = HELD_BACK_CYCLES;
      send(OP_READ, offset_in(leaf, 3));
      send(OP_INC, offset_in(leaf, 3));
      send(OP_READ, offset_in(leaf, 3));
      wait_cycles(40);
      u_memory.hurry(node_address(tree_base, leaf));
      start = cycle;
      while (u_ref.outstanding.num() > parked && cycle - start < 600)
        @(posedge clk);
      wait_cycles(30 + trial);
    end
    u_memory.hurry(held);
    wait_idle();
    u_memory.slow_delay.delete();
  endtask

  // LEAF ORDER AT THE END OF AN UPGRADE
  // An INC of a present clean line takes the only free pending entry,
  // second, and waits for its upgrade. A READ of the line sent right behind
  // it passes the new-check filter but finds the table full, and issues when
  // a spacer has left entry first. The spacer's fetch is timed so that the
  // READ is rejected UPWAIT a few cycles before the upgrade's DIRTY. Its
  // replay then finds the line dirty and open, and it must still wait for
  // the INC's. READs parked below a slow level-2 node hold the other
  // entries. They go in bursts into an idle router, so that each takes the
  // next entry, and a burst starts with three checks of one kind, since the
  // free-entry offer turns over the three lowest entries.
  localparam int BURST_PERIOD = 64;
  localparam int SPACER_CYCLES = 540;
  localparam int UPGRADE_PARK_CYCLES = 800;
  // The INC is sent this long after the spacer, so that the READ issues
  // about six cycles ahead of the DIRTY. Leads of 392 to 398 all put the
  // READ's replay between the DIRTY and the INC's replay.
  localparam int UPGRADE_LEAD = 395;

  task automatic order_at_upgrade_end(int root, int first, int second);
    logic [20:0] grandparent;
    logic [20:0] near;
    logic [29:0] leaves [$];
    logic [29:0] parked [$];
    logic [29:0] line;
    logic [29:0] spacer;
    logic [29:0] hole;
    longint start;
    longint spacer_sent;
    int mac_low;
    int mac_high;
    int burst;
    int entry;

    // Only the first leaf is in memory below the grandparent, so the parked READs install as zeros.
    grandparent = {root[5:0], 15'(random_range(0, (1 << 15) - 1))};
    near = grandparent ^ 21'd1;
    line = offset_in(leaf_node({near, 3'd1, 3'd2}), 5);
    spacer = leaf_node({near, 3'd0, 3'd1});
    hole = leaf_node({near, 3'd3, 3'd5});
    leaves.push_back(leaf_node({grandparent, 3'd7, 3'd0}));
    leaves.push_back(leaf_node(line[29:3]));
    leaves.push_back(leaf_node({near, 3'd0, 3'd0}));
    leaves.push_back(leaf_node({near, 3'd3, 3'd4}));
    leaves.push_back(spacer);
    leaves.push_back(hole);
    // one level-1 node for each READ of a burst, so that no two share a walk
    for (int i = 0; i < PENDING_ENTRIES - 2; i++)
      parked.push_back(leaf_node({grandparent, 3'(i), 3'(i / 8 + 1)}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    for (int i = 1; i < 4; i++)
      send(OP_READ, offset_in(leaves[i], 0));
    wait_idle();

    mac_low = u_mac.answer_delay_min;
    mac_high = u_mac.answer_delay_max;
    u_mac.answer_delay_min = 4;
    u_mac.answer_delay_max = 4;
    u_memory.slow_delay[node_address(tree_base, {3'd2, 6'd0, grandparent})] = UPGRADE_PARK_CYCLES;
    u_memory.slow_delay[node_address(tree_base, spacer)] = SPACER_CYCLES;

    // PARKED ENTRIES
    start = cycle;
    burst = 0;
    entry = 0;
    while (entry < PENDING_ENTRIES) begin
      while (cycle < start + BURST_PERIOD * burst)
        @(posedge clk);
      for (int k = 0; k < 6 && entry < PENDING_ENTRIES; k++) begin
        if (entry == first) begin
          send(OP_READ, offset_in(spacer, 0));
          spacer_sent = cycle;
        end else if (entry == second) begin
          // The hole's READ outlasts the bursts still to come.
          u_memory.slow_delay[node_address(tree_base, hole)] = 20 + BURST_PERIOD * ((PENDING_ENTRIES - entry + 2) / 6);
          send(OP_READ, offset_in(hole, 0));
        end else begin
          send(OP_READ, offset_in(parked.pop_front(), 0));
        end
        entry++;
        if (entry == first - 3 || entry == second - 3)
          break;
      end
      burst++;
    end

    // INC AND LATE READ
    while (cycle < spacer_sent + UPGRADE_LEAD)
      @(posedge clk);
    send(OP_INC, line);
    send(OP_READ, line);
    wait_idle();
    u_memory.slow_delay.delete();
    u_mac.answer_delay_min = mac_low;
    u_mac.answer_delay_max = mac_high;
  endtask

  // GRANT ORDER OF ONE LINE
  // A level-k node N whose fill leaves the slot of line o's path uncorrectable,
  // and no node above N in N's bank, so that N's fill is the first one there
  // after the arming. A READ through another slot of N fills it. Then READ,
  // INC, READ and INC of o, three or four cycles apart, fail their walks at N
  // and must be granted INTEGRITY in transfer order.
  task automatic errors_in_line_order(int root, int level);
    logic [29:0] leaves [$];
    logic [29:0] line;
    logic [29:0] other;
    logic [29:0] node;
    bit clash;
    int word;
    do begin
      line = {root[5:0], 24'(random_range(0, (1 << 24) - 1))};
      node = node_of(line, level);
      clash = 0;
      for (int above = level + 1; above < 8; above++)
        if (node_place(node_of(line, above)) % 4 == node_place(node) % 4)
          clash = 1;
    end while (clash);
    word = slot_of(line, level);
    other = line ^ (30'(random_range(1, 7)) << (3 * level));
    leaves.push_back(node_of(line, 0));
    leaves.push_back(node_of(other, 0));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    inject_ecc(int'(node_place(node) % 4), word, 1);
    send(OP_READ, other);
    wait_idle(40);
    u_ref.break_node(node, 8'd1 << word);
    for (int i = 0; i < 4; i++) begin
      send(i % 2 == 0 ? OP_READ : OP_INC, line);
      wait_cycles(random_range(3, 4));
    end
    wait_idle();
  endtask

  // Four blocker READs take every fill buffer, the first one for a short
  // time, and ten READs of other leaves park behind them, waiting for a
  // buffer. Three READs of one line follow at an offset from the first
  // blocker's link response, swept over the trials, so that its buffer comes
  // free between the walk steps of the first and the third READ. The first
  // READ steps again only after the older parked READs have stepped, and the
  // line's leaf, under a zero root counter, is installed without a link read,
  // so its fill comes while that step is out. The other leaves' level-1 nodes
  // are cached first, so that each of those READs fetches its leaf only.
  task automatic reads_behind_buffer_race(int root, int trials, int first_offset);
    logic [29:0] leaves [$];
    logic [23:0] parents [$];
    logic [23:0] zero_parent;
    logic [29:0] line;
    logic [47:0] first;
    int mac_low;
    int mac_high;
    int seen [4];
    bit answered;
    longint start;
    for (int i = 0; i < 2 * trials; i++)
      parents.push_back({root[5:0], 18'(random_range(0, (1 << 18) - 1))});
    foreach (parents[i])
      for (int j = 0; j < 8; j++)
        leaves.push_back(leaf_node({parents[i], 3'(j)}));
    prepare_tree(root, leaves, 56'd1, 56'd1 << 40);
    mac_low = u_mac.answer_delay_min;
    mac_high = u_mac.answer_delay_max;
    u_mac.answer_delay_min = 4;
    u_mac.answer_delay_max = 4;
    for (int trial = 0; trial < trials; trial++) begin
      zero_parent = {1'b0, 23'(random_range(0, (1 << 23) - 1))};
      send(OP_READ, offset_in(leaf_node({parents[2 * trial], 3'd0}), 0));
      send(OP_READ, offset_in(leaf_node({parents[2 * trial + 1], 3'd0}), 0));
      send(OP_READ, offset_in(leaf_node({zero_parent, 3'd0}), 0));
      wait_idle(8);
      first = node_address(tree_base, leaf_node({parents[2 * trial], 3'd1}));
      for (int j = 1; j < 5; j++) begin
        u_memory.slow_delay[node_address(tree_base, leaf_node({parents[2 * trial], 3'(j)}))] = j == 1 ? 40 : 100;
        send(OP_READ, offset_in(leaf_node({parents[2 * trial], 3'(j)}), 0));
      end
      wait_cycles(20);
      for (int j = 5; j < 8; j++)
        send(OP_READ, offset_in(leaf_node({parents[2 * trial], 3'(j)}), 0));
      for (int j = 1; j < 8; j++)
        send(OP_READ, offset_in(leaf_node({parents[2 * trial + 1], 3'(j)}), 0));
      seen = u_memory.delivered;
      answered = 0;
      start = cycle;
      while (!answered && cycle - start < 400) begin
        @(posedge clk);
        for (int tag = 0; tag < 4; tag++)
          if (u_memory.delivered[tag] != seen[tag] && u_memory.delivered_address[tag] == first)
            answered = 1;
      end
      if (!answered)
        bench_error($sformatf("the first blocker's read of %h was not answered", first));
      wait_cycles(first_offset + trial);
      line = offset_in(leaf_node({zero_parent, 3'(random_range(1, 7))}), random_range(0, 7));
      for (int i = 0; i < 3; i++) begin
        send(OP_READ, line);
        wait_cycles(1);
      end
      wait_idle();
    end
    u_memory.slow_delay.delete();
    u_mac.answer_delay_min = mac_low;
    u_mac.answer_delay_max = mac_high;
  endtask
