module itree_memory (
    input  logic         clk,
    input  logic         por_n,
    input  logic         md_req_valid,
    input  logic         md_req_write,
    input  logic [2:0]   md_req_tag,
    input  logic [47:0]  md_req_addr,
    input  logic [511:0] md_req_data,
    output logic         md_req_credit,
    output logic         md_rsp_valid,
    output logic [2:0]   md_rsp_tag,
    output logic [511:0] md_rsp_data,
    input  logic         md_rsp_credit
);

  import itree_tb_pkg::*;

  // SETTINGS
  int initial_credits = 6;
  int credit_delay_min = 1;
  int credit_delay_max = 4;
  bit credits_held = 0;              // request credits wait while set
  int answer_delay_min = 4;
  int answer_delay_max = 12;
  bit in_order = 0;
  longint slow_delay [logic [47:0]];  // answer delay of chosen addresses
  bit judging = 0;                   // set once por_n has acted
  bit scrambling = 0;
  bit tree_base_known = 0;
  logic [47:0] tree_base = 48'd0;
  logic [63:0] random_state = 64'd1;

  // CONTENTS
  logic [511:0] lines [logic [47:0]];
  int read_count [logic [47:0]];
  int write_count [logic [47:0]];
  longint reads_total = 0;
  longint writes_total = 0;

  // LINK STATE
  typedef struct {
    logic [2:0]   tag;
    logic [47:0]  address;
    logic [511:0] data;
    longint       due;
    longint       issued;
    bit           reported;
  } read_t;

  read_t pending_reads [$];
  longint credit_release [$];
  int block_credits = 0;             // request credits the block holds
  int response_credits = 0;          // response credits held here
  int credits_due = 0;
  int credit_pulses_seen = 0;        // md_rsp_credit pulses since por_n
  bit tag_busy [4] = '{default: 0};
  int por_edges = 0;
  longint cycle = 0;
  longint last_activity = 0;
  logic [2:0] answered_tag = 3'd0;
  bit answered = 0;

  // Last response taken by the block for each read tag, for the verify check.
  logic [47:0]  delivered_address [4];
  logic [511:0] delivered_data [4];
  int           delivered [4] = '{default: 0};

  initial begin
    md_req_credit = 1'b0;
    md_rsp_valid = 1'b0;
    md_rsp_tag = 3'd0;
    md_rsp_data = 512'd0;
  end

  function automatic int random_range(int low, int high);
    return tree_calc::range(random_state, low, high);
  endfunction

  function automatic logic [511:0] peek(logic [47:0] address);
    return lines.exists(address) ? lines[address] : stale_line(address);
  endfunction

  function automatic int outstanding_reads();
    int count;
    count = 0;
    for (int t = 0; t < 4; t++)
      if (tag_busy[t])
        count++;
    return count;
  endfunction

  // A held-back read of this address is answered at the next chance, and
  // later reads of it take the usual time.
  function automatic void hurry(logic [47:0] address);
    slow_delay.delete(address);
    foreach (pending_reads[i])
      if (pending_reads[i].address == address)
        pending_reads[i].due = cycle;
  endfunction

  function automatic void check_address(logic [47:0] address, string what);
    logic [29:0] node;
    if (!tree_base_known)
      return;
    if (!address_node(tree_base, address, node))
      bench_error($sformatf("link %s address %h is outside the tree at %h", what, address, tree_base));
    else if (!node_id_valid(node))
      bench_error($sformatf("link %s address %h is past the nodes of level %0d", what, address, node_level(node)));
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (scrambling) begin
      md_req_credit <= 1'(random_range(0, 1));
      md_rsp_valid <= random_range(0, 3) == 0;
      md_rsp_tag <= 3'(random_range(0, 7));
      md_rsp_data <= {8{random_step(random_state)}};
    end else if (!por_n) begin
      pending_reads.delete();
      credit_release.delete();
      block_credits = 0;
      response_credits = 0;
      credits_due = initial_credits;
      credit_pulses_seen = 0;
      tag_busy = '{default: 0};
      answered = 0;
      por_edges = 0;
      md_req_credit <= 1'b0;
      md_rsp_valid <= 1'b0;
    end else begin
      if (por_edges < 1000000)
        por_edges = por_edges + 1;

      // REQUESTS
      if (judging && md_req_valid) begin
        last_activity = cycle;
        if (block_credits == 0)
          bench_error($sformatf("md_req %s tag %0d to %h sent without a request credit",
                                md_req_write ? "write" : "read", md_req_tag, md_req_addr));
        else
          block_credits = block_credits - 1;
        credit_release.push_back(cycle + longint'(random_range(credit_delay_min, credit_delay_max)));
        if (md_req_write) begin
          if (md_req_tag != 3'd4 && md_req_tag != 3'd5)
            bench_error($sformatf("link write with tag %0d", md_req_tag));
          check_address(md_req_addr, "write");
          lines[md_req_addr] = md_req_data;
          write_count[md_req_addr] = (write_count.exists(md_req_addr) ? write_count[md_req_addr] : 0) + 1;
          writes_total = writes_total + 1;
        end else begin
          read_t entry;
          if (md_req_tag > 3'd3)
            bench_error($sformatf("link read with tag %0d", md_req_tag));
          else if (tag_busy[md_req_tag] || (answered && answered_tag == md_req_tag))
            bench_error($sformatf("link read tag %0d reused before its response", md_req_tag));
          if (md_req_data != 512'd0)
            bench_error_kind("read data", $sformatf("link read tag %0d of %h with nonzero md_req_data", md_req_tag, md_req_addr));
          check_address(md_req_addr, "read");
          entry.tag = md_req_tag;
          entry.address = md_req_addr;
          entry.data = peek(md_req_addr);
          entry.issued = cycle;
          entry.reported = 0;
          if (slow_delay.exists(md_req_addr))
            entry.due = cycle + slow_delay[md_req_addr];
          else
            entry.due = cycle + longint'(random_range(answer_delay_min, answer_delay_max));
          pending_reads.push_back(entry);
          tag_busy[md_req_tag[1:0]] = 1;
          read_count[md_req_addr] = (read_count.exists(md_req_addr) ? read_count[md_req_addr] : 0) + 1;
          reads_total = reads_total + 1;
        end
      end

      // CREDITS SEEN BY THE BLOCK AT THIS EDGE
      if (md_req_credit)
        block_credits = block_credits + 1;
      if (block_credits > 15)
        bench_error("the block holds more than 15 request credits");

      if (judging && md_rsp_credit) begin
        last_activity = cycle;
        response_credits = response_credits + 1;
        credit_pulses_seen = credit_pulses_seen + 1;
        if (response_credits > 4)
          bench_error($sformatf("md_rsp_credit raised the response credits to %0d, above the four buffers",
                                response_credits));
      end

      // RESPONSE TAKEN AT THIS EDGE
      if (answered) begin
        tag_busy[answered_tag[1:0]] = 0;
        answered = 0;
      end

      // RETURNED REQUEST CREDITS
      while (credit_release.size() > 0 && credit_release[0] <= cycle) begin
        void'(credit_release.pop_front());
        credits_due = credits_due + 1;
      end

      // OUTPUTS FOR THE NEXT EDGE
      // Nothing is sent before the third edge after por_n rises.
      md_req_credit <= 1'b0;
      md_rsp_valid <= 1'b0;
      if (por_edges >= 2 && credits_due > 0 && !credits_held) begin
        md_req_credit <= 1'b1;
        credits_due = credits_due - 1;
      end

      if (por_edges >= 2 && response_credits > 0 && pending_reads.size() > 0) begin
        int pick;
        int ready_count;
        pick = -1;
        ready_count = 0;
        foreach (pending_reads[i]) begin
          if (pending_reads[i].due <= cycle) begin
            ready_count++;
            if (pick < 0 || (!in_order && random_range(1, ready_count) == 1))
              pick = i;
          end
        end
        if (pick >= 0) begin
          read_t entry;
          entry = pending_reads[pick];
          pending_reads.delete(pick);
          md_rsp_valid <= 1'b1;
          md_rsp_tag <= entry.tag;
          md_rsp_data <= entry.data;
          response_credits = response_credits - 1;
          answered = 1;
          answered_tag = entry.tag;
          delivered_address[entry.tag[1:0]] <= entry.address;
          delivered_data[entry.tag[1:0]] <= entry.data;
          delivered[entry.tag[1:0]] <= delivered[entry.tag[1:0]] + 1;
          last_activity = cycle;
        end
      end

      foreach (pending_reads[i])
        if (!pending_reads[i].reported && cycle - pending_reads[i].issued > 2 * LINK_ANSWER_CYCLES) begin
          pending_reads[i].reported = 1;
          bench_error($sformatf("link read tag %0d to %h waits %0d cycles for a response credit",
                                pending_reads[i].tag, pending_reads[i].address, cycle - pending_reads[i].issued));
        end
    end
  end

endmodule
