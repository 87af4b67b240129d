module itree_ref;

  import itree_tb_pkg::*;

  // Counters in transfer order, by offset, and the node slots whose use fails
  // because the node or the word is bad in memory or in a bank.
  logic [47:0] prot_base = 48'd0;
  logic [55:0] counters [logic [29:0]];
  logic [7:0] broken [logic [29:0]];
  logic [7:0] broken_above [logic [29:0]];    // read only by an upgrade while the leaf is cached, so only INCs fail
  bit stale_copy [logic [29:0]];              // leaf nodes whose memory copy is bad while cached

  typedef struct {
    logic [1:0]  op;
    logic [47:0] line;
    logic [1:0]  status;
    logic [55:0] counter;
    longint      accepted;
    bit          probe;
    bit          either;     // OK or INTEGRITY, settled at the grant
  } expect_t;

  expect_t outstanding [int];
  int line_order [logic [29:0]][$];           // ids outstanding on each protected line, in transfer order
  string history [logic [29:0]][$];
  logic [1:0] probe_result [int];
  longint accepted_count = 0;
  longint granted_count = 0;
  longint status_count [4] = '{default: 0};
  longint last_grant = 0;

  function automatic string op_name(logic [1:0] op);
    case (op)
      OP_READ: return "READ";
      OP_INC: return "INC";
      default: return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_INTEGRITY: return "INTEGRITY";
      STATUS_RANGE: return "RANGE";
      default: return "SATURATED";
    endcase
  endfunction

  function automatic bit in_range(logic [47:0] line, output logic [29:0] offset);
    logic [47:0] difference;
    difference = line - prot_base;
    offset = difference[29:0];
    return line >= prot_base && difference < 48'h4000_0000;
  endfunction

  function automatic bit path_broken(logic [29:0] offset, logic [1:0] op);
    logic [29:0] node;
    for (int k = 0; k < 8; k++) begin
      node = node_of(offset, k);
      if (broken.exists(node) && broken[node][slot_of(offset, k)])
        return 1;
      if (op == OP_INC && broken_above.exists(node) && broken_above[node][slot_of(offset, k)])
        return 1;
    end
    return 0;
  endfunction

  function automatic logic [55:0] counter_now(logic [29:0] offset);
    return counters.exists(offset) ? counters[offset] : 56'd0;
  endfunction

  function automatic void preload(logic [29:0] offset, logic [55:0] value);
    counters[offset] = value;
  endfunction

  // The tree restarts from zero at a core reset.
  function automatic void reset_tree();
    counters.delete();
    broken.delete();
    broken_above.delete();
    stale_copy.delete();
  endfunction

  function automatic int dropped();
    int count;
    count = outstanding.num();
    outstanding.delete();
    line_order.delete();
    return count;
  endfunction

  function automatic void break_node(logic [29:0] node, logic [7:0] slots);
    broken[node] = slots;
  endfunction

  function automatic void break_above(logic [29:0] node, logic [7:0] slots);
    broken_above[node] = slots;
  endfunction

  // A leaf whose memory copy fails its MAC check while the bank holds a good
  // one. Its checks pass while the leaf stays cached and fail once it is
  // fetched, which depends on evictions that the ports do not show. Their
  // grants are therefore taken in line order and applied as they come. After
  // its first INTEGRITY grant the leaf is absent for good, so every later
  // check below it must fail.
  function automatic void stale_leaf(logic [29:0] node);
    stale_copy[node] = 1;
  endfunction

  function automatic void mend_node(logic [29:0] node);
    if (broken.exists(node))
      broken.delete(node);
  endfunction

  function automatic void accept(int id, logic [1:0] op, logic [47:0] line, longint cycle, bit probe);
    expect_t entry;
    logic [29:0] offset;
    logic [55:0] value;
    if (outstanding.exists(id))
      bench_error($sformatf("bench reused check id %0d", id));
    entry.op = op;
    entry.line = line;
    entry.accepted = cycle;
    entry.probe = probe;
    entry.counter = 56'd0;
    entry.either = 0;
    if (op > OP_INC || !in_range(line, offset)) begin
      entry.status = STATUS_RANGE;
    end else if (path_broken(offset, op)) begin
      entry.status = STATUS_INTEGRITY;
    end else if (stale_copy.exists(node_of(offset, 0))) begin
      entry.either = 1;
      entry.status = STATUS_INTEGRITY;
    end else begin
      value = counter_now(offset);
      entry.status = STATUS_OK;
      if (op == OP_INC) begin
        if (value == COUNTER_MAX) begin
          entry.status = STATUS_SATURATED;
        end else begin
          value = value + 56'd1;
          counters[offset] = value;
        end
      end
      entry.counter = value;
    end
    outstanding[id] = entry;
    accepted_count++;
    if (entry.status != STATUS_RANGE) begin
      line_order[offset].push_back(id);
      history[offset].push_back($sformatf("id %0d %s at cycle %0d expects %s %0d", id, op_name(op), cycle,
                                          status_name(entry.status), entry.counter));
      if (history[offset].size() > 8)
        void'(history[offset].pop_front());
    end
  endfunction

  // Returns the latency in cycles, or -1 for a grant that matches nothing.
  function automatic int grant(int id, logic [1:0] status, logic [55:0] counter, longint cycle);
    expect_t entry;
    logic [29:0] offset;
    if (!outstanding.exists(id)) begin
      bench_error($sformatf("grant for id %0d, which has no check outstanding (status %s counter %0d)",
                            id, status_name(status), counter));
      return -1;
    end
    entry = outstanding[id];
    outstanding.delete(id);
    granted_count++;
    status_count[status]++;
    last_grant = cycle;
    void'(in_range(entry.line, offset));
    if (entry.status != STATUS_RANGE)
      check_order(id, entry, offset, cycle);
    if (entry.either && status == STATUS_INTEGRITY)
      broken[node_of(offset, 0)] = 8'hFF;
    if (entry.either && status != STATUS_INTEGRITY) begin
      entry.status = STATUS_OK;
      entry.counter = counter_now(offset);
      if (entry.op == OP_INC && entry.counter == COUNTER_MAX) begin
        entry.status = STATUS_SATURATED;
      end else if (entry.op == OP_INC) begin
        entry.counter = entry.counter + 56'd1;
        if (status == entry.status && counter == entry.counter)
          counters[offset] = entry.counter;
      end
    end
    if (entry.probe) begin
      probe_result[id] = status;
      if ((status != STATUS_INTEGRITY && status != STATUS_RANGE) || counter != 56'd0)
        bench_error($sformatf("probe id %0d line %h granted %s counter %0d, expected INTEGRITY or RANGE with 0",
                              id, entry.line, status_name(status), counter));
    end else if (status != entry.status || counter != entry.counter) begin
      bench_error($sformatf("id %0d %s line %h offset %h accepted at cycle %0d: expected %s counter %0d, granted %s counter %0d",
                            id, op_name(entry.op), entry.line, offset, entry.accepted,
                            status_name(entry.status), entry.counter, status_name(status), counter));
      if (history.exists(offset))
        foreach (history[offset][i])
          $display("  line history: %s", history[offset][i]);
    end
    return int'(cycle - entry.accepted);
  endfunction

  // Checks on one protected line are granted in transfer order.
  function automatic void check_order(int id, expect_t entry, logic [29:0] offset, longint cycle);
    int position;
    position = -1;
    for (int i = 0; i < line_order[offset].size(); i++)
      if (line_order[offset][i] == id)
        position = i;
    if (position > 0) begin
      bench_error($sformatf("id %0d %s line %h accepted at cycle %0d is granted at cycle %0d before id %0d %s accepted at cycle %0d",
                            id, op_name(entry.op), entry.line, entry.accepted, cycle, line_order[offset][0],
                            op_name(outstanding[line_order[offset][0]].op), outstanding[line_order[offset][0]].accepted));
    end
    if (position >= 0)
      line_order[offset].delete(position);
    if (line_order[offset].size() == 0)
      line_order.delete(offset);
  endfunction

  function automatic longint oldest_age(longint cycle, output int oldest_id);
    longint age;
    age = 0;
    oldest_id = -1;
    foreach (outstanding[id])
      if (cycle - outstanding[id].accepted > age) begin
        age = cycle - outstanding[id].accepted;
        oldest_id = id;
      end
    return age;
  endfunction

endmodule
