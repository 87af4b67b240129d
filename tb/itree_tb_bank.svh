  // BANK CORNERS
  // Sixteen leaves of one level-2 node, each in its own set of the bank, under
  // a fresh root. The eight readers are prepared with random counters and
  // MAC bytes, the eight writers start at zero and are made dirty.
  task automatic queue_leaves(int bank, output logic [29:0] writers [$], output logic [29:0] readers [$]);
    logic [14:0] group;
    int root;
    writers.delete();
    readers.delete();
    root = fresh_root();
    group = 15'(random_range(0, (1 << 15) - 1));
    for (int j = 0; j < 8; j++) begin
      writers.push_back(leaf_node({root[5:0], group, 3'(j), 1'b0, 2'(bank)}));
      readers.push_back(leaf_node({root[5:0], group, 3'(j), 1'b1, 2'(bank)}));
    end
    prepare_tree(root, readers, 56'd1, 56'd1 << 55);
    foreach (writers[j]) begin
      send(OP_INC, offset_in(writers[j], 0));
      send(OP_READ, offset_in(readers[j], 0));
    end
    wait_idle(8);
  endtask

  // A second INC of a line whose entry drains its last word as the INC
  // passes the lookup. INCs of other lines take the lower entries, two READs
  // of the same slot hold the SRAMs, and the gap before the second INC sweeps
  // the drain of each entry. A READ of the line after each trial shows a lost
  // increment before the next trial can claim the same entry.
  task automatic drain_meets_inc(logic [29:0] lines [$], logic [29:0] readers [$]);
    phase("A second INC as its line's entry drains");
    gap_percent = 0;
    for (int ahead = 2; ahead <= 3; ahead++)
      for (int gap = 4; gap < 16; gap++) begin
        for (int j = 0; j < ahead; j++)
          send(OP_INC, offset_in(lines[j], 5));
        send(OP_INC, offset_in(lines[4], 5));
        send(OP_READ, offset_in(readers[gap % 8], 5));
        send(OP_READ, offset_in(readers[(gap + 1) % 8], 5));
        wait_cycles(gap);
        send(OP_INC, offset_in(lines[4], 5));
        wait_idle(6);
        send(OP_READ, offset_in(lines[4], 5));
      end
    wait_idle(8);
  endtask

  // Every word of every write-queue entry. Each round INCs one slot of the
  // eight writers with a READ of that slot between them, so that neither the
  // slot's SRAM nor the check SRAM is free to drain and every entry fills.
  // Every counter is then read back behind a READ of a reader's random word
  // in the same SRAM, first while the entries are still held and then from
  // the SRAMs.
  task automatic queue_every_word(logic [29:0] writers [$], logic [29:0] readers [$]);
    phase("Every word of every write-queue entry");
    gap_percent = 0;
    for (int slot = 0; slot < 8; slot++) begin
      foreach (writers[j]) begin
        send(OP_INC, offset_in(writers[j], slot));
        send(OP_READ, offset_in(readers[(j + slot) % 8], slot));
      end
      foreach (writers[j]) begin
        send(OP_READ, offset_in(readers[j], slot));
        send(OP_READ, offset_in(writers[j], slot));
      end
    end
    wait_idle(8);
    foreach (writers[j])
      for (int slot = 7; slot >= 0; slot--) begin
        send(OP_READ, offset_in(readers[j], slot));
        send(OP_READ, offset_in(writers[j], slot));
      end
    wait_idle(8);
  endtask

  // Both of the above on one bank. The sweep goes first, so that a queue
  // credit returned twice shows as an overflow under the pressure after it.
  task automatic queue_corners(int bank);
    logic [29:0] writers [$];
    logic [29:0] readers [$];
    phase($sformatf("Write-queue corners in bank %0d", bank));
    queue_leaves(bank, writers, readers);
    drain_meets_inc(writers, readers);
    queue_every_word(writers, readers);
  endtask

  // A single error injected into each word of a fill in turn. A READ of the
  // absent leaf is followed by READs of the same word of a present neighbour
  // in the same bank, which keep that word's SRAM busy, so that the word of
  // the fill stays in the write queue and the replayed READ takes it from
  // there. Its error must be corrected like one read from the SRAM.
  task automatic injected_words_in_queue();
    logic [26:0] index;
    logic [29:0] leaf;
    logic [29:0] neighbour;
    phase("A single error in each word of a fill, read from the write queue");
    gap_percent = 0;
    for (int word = 0; word < 8; word++) begin
      index = random_leaf();
      leaf = leaf_node(index);
      neighbour = leaf_node(index ^ 27'd4);
      send(OP_READ, offset_in(neighbour, word));
      wait_idle(8);
      inject_ecc(int'(leaf[1:0]), word, 0);
      send(OP_READ, offset_in(leaf, word));
      for (int i = 0; i < 40; i++)
        send(OP_READ, offset_in(neighbour, word));
      wait_idle(8);
      send(OP_READ, offset_in(leaf, word));
    end
    wait_idle(8);
  endtask

  // A core reset must leave no line present in any way of any set. After a
  // first core reset four rounds of READs, each with one new leaf in every
  // set of the bank, fill the ways of every set. The leaves of the last
  // round are incremented, and after a second core reset every READ of them
  // must see zero again.
  task automatic reset_over_full_sets(int bank);
    logic [29:0] leaves [4][64];
    logic [16:0] group;
    phase($sformatf("Core reset over full sets of bank %0d", bank));
    core_reset();
    wait_ready();
    group = 17'(random_range(0, (1 << 16) - 1));
    gap_percent = 0;
    for (int round = 0; round < 4; round++) begin
      for (int set = 0; set < 64; set++) begin
        leaves[round][set] = leaf_node({group, 2'(round), 6'(set), 2'(bank)});
        send(OP_READ, offset_in(leaves[round][set], 0));
      end
      wait_idle(8);
    end
    for (int set = 0; set < 64; set++)
      send(OP_INC, offset_in(leaves[3][set], 1));
    wait_idle(8);
    core_reset();
    wait_ready();
    for (int set = 0; set < 64; set++)
      send(OP_READ, offset_in(leaves[3][set], 1));
    wait_idle(8);
  endtask

  // LATE LINE FLAGS
  // A clean INC is rejected in B3, and only then are its line's hold and
  // upgrade-wait flags written, through a port of their own. Each trial sends
  // a READ of the INC's counter five cycles after the INC, so that it reaches
  // B1 after the INC has left B3 and the flags alone keep it behind the INC.
  // A lost flag shows at the ports as a READ granted ahead of its INC, with
  // the old counter. Trials start about as often as the upgrade engine
  // finishes one, because a full pending table would hold a READ back past
  // the window.
  localparam int LATE_READ_GAP = 5;
  localparam int LATE_TRIAL_CYCLES = 60;

  task automatic late_flags_every_set(int bank);
    logic [29:0] leaves [64];
    logic [18:0] group;
    phase($sformatf("A READ behind a clean INC in every set of bank %0d, timed to meet the flags written from B3", bank));
    group = {1'b0, 18'(random_range(0, (1 << 18) - 1))};
    gap_percent = 0;
    for (int set = 0; set < 64; set++) begin
      leaves[set] = leaf_node({group, 6'(set), 2'(bank)});
      send(OP_READ, offset_in(leaves[set], 0));
    end
    wait_idle(32);

    foreach (leaves[set]) begin
      send(OP_INC, offset_in(leaves[set], 1));
      wait_cycles(LATE_READ_GAP);
      send(OP_READ, offset_in(leaves[set], 1));
      wait_cycles(LATE_TRIAL_CYCLES - LATE_READ_GAP);
    end
    wait_idle(32);
  endtask
