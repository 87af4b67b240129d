package itree_tb_pkg;

  // ENCODINGS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_INC = 2'd1;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_INTEGRITY = 2'd1;
  localparam logic [1:0] STATUS_RANGE = 2'd2;
  localparam logic [1:0] STATUS_SATURATED = 2'd3;

  localparam logic [55:0] COUNTER_MAX = {56{1'b1}};
  localparam int MESSAGE_BITS = 544;

  // REGISTERS
  localparam logic [7:0] REG_PROT_BASE_LO = 8'h00;
  localparam logic [7:0] REG_PROT_BASE_HI = 8'h01;
  localparam logic [7:0] REG_TREE_BASE_LO = 8'h02;
  localparam logic [7:0] REG_TREE_BASE_HI = 8'h03;
  localparam logic [7:0] REG_ECC_INJECT = 8'h04;
  localparam logic [7:0] REG_ROOT_INDEX = 8'h05;
  localparam logic [7:0] REG_ROOT_VALUE_LO = 8'h06;
  localparam logic [7:0] REG_ROOT_VALUE_HI = 8'h07;
  localparam logic [7:0] REG_ERR_NODE = 8'h10;

  // RESET LENGTHS
  localparam int POR_MIN_CYCLES = 8;
  localparam int CORE_RESET_MIN_CYCLES = 1030;
  localparam int RING_RESET_MIN_CYCLES = 4;
  localparam int READY_AFTER_RESET_CYCLES = 80;
  localparam int TAG_CLEAR_CYCLES = 64;

  // PARTNER BOUNDS
  localparam int LINK_ANSWER_CYCLES = 1024;
  localparam int MAC_TAKE_CYCLES = 64;
  localparam int MAC_ANSWER_CYCLES = 256;

  // ERROR LOG
  int error_count = 0;
  longint now_cycle = 0;

  function automatic void bench_error(string text);
    error_count++;
    if (error_count <= 150)
      $display("BENCH ERROR cycle %0d: %s", now_cycle, text);
  endfunction

  // Repeated faults of one kind are counted, and only the first few printed.
  int error_kind_count [string];

  function automatic void bench_error_kind(string kind, string text);
    error_kind_count[kind] = (error_kind_count.exists(kind) ? error_kind_count[kind] : 0) + 1;
    if (error_kind_count[kind] <= 3)
      bench_error(text);
    else
      error_count++;
  endfunction

  function automatic void bench_note(string text);
    $display("note cycle %0d: %s", now_cycle, text);
  endfunction

  // RANDOM NUMBERS
  // Each model keeps its own state, so the runs do not depend on the
  // simulator's seeding of $urandom.
  // Heavy helpers sit in a class, whose methods the simulator compiles once
  // instead of expanding them at every call.
  class tree_calc;

    static function logic [63:0] step(inout logic [63:0] state);
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    static function int range(inout logic [63:0] state, input int low, input int high);
      logic [63:0] value;
      value = step(state);
      if (high <= low)
        return low;
      return low + int'(value[31:0] % 32'(high - low + 1));
    endfunction

    static function logic [47:0] level_offset(int level);
      logic [47:0] sum;
      sum = 48'd0;
      for (int j = 0; j < level; j++)
        sum = sum + (48'd1 << (27 - 3 * j));
      return sum;
    endfunction

    static function bit address_node(logic [47:0] tree_base, logic [47:0] address, output logic [29:0] node);
      logic [47:0] relative;
      logic [47:0] index;
      relative = address - tree_base;
      node = 30'd0;
      if (address < tree_base || relative >= level_offset(8))
        return 0;
      for (int k = 7; k >= 0; k--) begin
        if (relative >= level_offset(k)) begin
          index = relative - level_offset(k);
          node = {k[2:0], index[26:0]};
          return 1;
        end
      end
      return 0;
    endfunction

    static function logic [511:0] line(logic [447:0] counters, logic [63:0] mac);
      logic [511:0] result;
      for (int i = 0; i < 8; i++)
        result[64 * i +: 64] = {mac[8 * i +: 8], counters[56 * i +: 56]};
      return result;
    endfunction

    static function logic [447:0] counters(logic [511:0] line);
      logic [447:0] result;
      for (int i = 0; i < 8; i++)
        result[56 * i +: 56] = line[64 * i +: 56];
      return result;
    endfunction

    static function logic [63:0] mac_field(logic [511:0] line);
      logic [63:0] result;
      for (int i = 0; i < 8; i++)
        result[8 * i +: 8] = line[64 * i + 56 +: 8];
      return result;
    endfunction

    static function logic [63:0] mix(logic [63:0] value);
      value = value ^ (value >> 31);
      value = value * 64'h5A3C_91E7_2D4B_8F61;
      value = value ^ (value >> 29);
      value = value * 64'hC2B7_4E19_A83D_6F05;
      value = value ^ (value >> 32);
      return value;
    endfunction

    static function logic [63:0] mac(logic [63:0] key, logic [543:0] message);
      logic [63:0] state;
      logic [63:0] word;
      state = key;
      for (int i = 0; i < 9; i++) begin
        word = (i < 8) ? message[64 * i +: 64] : {32'd0, message[543:512]};
        state = mix(state ^ word ^ {key[31:0], key[63:32]}) + 64'(i + 1);
      end
      return mix(state ^ key ^ 64'(MESSAGE_BITS));
    endfunction

    static function logic [511:0] stale(logic [47:0] address);
      logic [511:0] result;
      logic [63:0] state;
      state = {16'h5EED, address} ^ 64'h9B1F_33C7_0A4D_6E25;
      for (int i = 0; i < 8; i++)
        result[64 * i +: 64] = mix(state + 64'(i));
      return result;
    endfunction

  endclass

  function automatic logic [63:0] random_step(inout logic [63:0] state);
    return tree_calc::step(state);
  endfunction

  // TREE GEOMETRY
  function automatic logic [47:0] level_offset(int level);
    return tree_calc::level_offset(level);
  endfunction

  function automatic logic [29:0] node_of(logic [29:0] offset, int level);
    logic [29:0] index;
    index = offset >> (3 * (level + 1));
    return {level[2:0], index[26:0]};
  endfunction

  function automatic int slot_of(logic [29:0] offset, int level);
    return int'((offset >> (3 * level)) & 30'd7);
  endfunction

  function automatic int node_level(logic [29:0] node);
    return int'(node[29:27]);
  endfunction

  function automatic logic [29:0] parent_of(logic [29:0] node);
    logic [26:0] index;
    index = node[26:0] >> 3;
    return {node[29:27] + 3'd1, index};
  endfunction

  function automatic logic [47:0] node_address(logic [47:0] tree_base, logic [29:0] node);
    return tree_base + level_offset(node_level(node)) + {21'd0, node[26:0]};
  endfunction

  // Returns 1 and the node id when the address is a node of the tree.
  function automatic bit address_node(logic [47:0] tree_base, logic [47:0] address, output logic [29:0] node);
    return tree_calc::address_node(tree_base, address, node);
  endfunction

  function automatic bit node_id_valid(logic [29:0] node);
    int level;
    level = node_level(node);
    return (node[26:0] >> (27 - 3 * level)) == 27'd0;
  endfunction

  // NODE LINES
  function automatic logic [55:0] counter_of(logic [447:0] counters, int slot);
    return counters[56 * slot +: 56];
  endfunction

  function automatic logic [511:0] node_line(logic [447:0] counters, logic [63:0] mac);
    return tree_calc::line(counters, mac);
  endfunction

  function automatic logic [447:0] line_counters(logic [511:0] line);
    return tree_calc::counters(line);
  endfunction

  function automatic logic [63:0] line_mac(logic [511:0] line);
    return tree_calc::mac_field(line);
  endfunction

  function automatic logic [543:0] mac_message(logic [29:0] node, logic [55:0] parent,
                                               logic [447:0] counters);
    return {2'b00, node, 8'h00, parent, counters};
  endfunction

  // MAC STAND-IN
  // A keyed mixing function of our own. It only has to make every field of
  // the message, the channel and the key epoch matter.
  function automatic logic [63:0] mac_key(int channel, int epoch);
    return tree_calc::mix(64'h7D1A_0C53_E6B2_94F7 ^ (64'(channel) << 44) ^ (64'(epoch) * 64'h0000_0001_9E37_0003));
  endfunction

  function automatic logic [63:0] mac_compute(logic [63:0] key, logic [543:0] message);
    return tree_calc::mac(key, message);
  endfunction

  // Contents of memory that was never written.
  function automatic logic [511:0] stale_line(logic [47:0] address);
    return tree_calc::stale(address);
  endfunction

endpackage
