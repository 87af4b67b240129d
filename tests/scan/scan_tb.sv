`timescale 1ns / 1ps

module scan_tb;

  import scan_setup::*;

  localparam real PERIOD_NS = 10.0;

  // PATTERN
  // Chain c first carries a walking one at shift c, which gives its length, and then an
  // alternating pattern whose phase differs between neighbouring chains, which makes every
  // flop toggle and tells crossed chains apart.
  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[c])
      result = CHAIN_LENGTH[c] > result ? CHAIN_LENGTH[c] : result;
    return result;
  endfunction

  localparam int WALK = longest() + CHAINS;
  localparam int SHIFTS = 2 * WALK;

  function automatic logic pattern(int chain, int shift);
    if (shift < WALK)
      return shift == chain;
    return 1'((shift + chain) % 2);
  endfunction

  // DUT
  logic [CLOCKS-1:0] clocks = '0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clocks   (clocks),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // SHIFT
  // Every clock runs the shift period in phase. Inputs change and outputs are sampled at the
  // falling edge, half a period away from the shifting edge.
  logic seen [CHAINS][SHIFTS+1];

  initial begin
    foreach (scan_in[c])
      scan_in[c] = pattern(c, 0);
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      #(PERIOD_NS / 2.0) clocks = '1;
      #(PERIOD_NS / 2.0) clocks = '0;
      foreach (scan_out[c])
        seen[c][shift] = scan_out[c];
      foreach (scan_in[c])
        scan_in[c] = pattern(c, shift);
    end
    judge();
    $finish;
  end

  // JUDGEMENT
  // After s shifts a chain of n flops shows the bit shifted in at s - n, inverted when n is odd.
  // A failing chain is measured too: its first known bit, and the lone bit of the walking one.
  function automatic int walking_one(int chain, int first);
    int ones = 0;
    int zeros = 0;
    int at_one = -1;
    int at_zero = -1;
    for (int shift = first; shift <= SHIFTS && shift < first + WALK - CHAINS; shift++) begin
      if (seen[chain][shift] === 1'b1) begin
        ones++;
        at_one = shift;
      end else if (seen[chain][shift] === 1'b0) begin
        zeros++;
        at_zero = shift;
      end
    end
    if (ones == 1 && zeros > 1)
      return at_one;
    if (zeros == 1 && ones > 1)
      return at_zero;
    return -1;
  endfunction

  task automatic judge();
    int failures = 0;
    foreach (CHAIN_LENGTH[c]) begin
      int length = CHAIN_LENGTH[c];
      int compared = 0;
      int wrong = 0;
      int first_wrong = -1;
      int first_known = -1;
      int walk;
      logic expected;
      for (int shift = 1; shift <= SHIFTS; shift++) begin
        if (first_known < 0 && !$isunknown(seen[c][shift]))
          first_known = shift;
        if (shift >= length) begin
          expected = pattern(c, shift - length) ^ 1'(length % 2);
          compared++;
          if (seen[c][shift] !== expected) begin
            wrong++;
            if (first_wrong < 0)
              first_wrong = shift;
          end
        end
      end
      if (compared > 0 && wrong == 0) begin
        $display("PASS %s chain %0d on %s: %0d flops, %s, %0d bits compared", LEVEL, c, CLOCK_NAMES[CHAIN_CLOCK[c]],
                 length, length % 2 ? "inverting" : "not inverting", compared);
      end else begin
        failures++;
        walk = first_known < 0 ? -1 : walking_one(c, first_known);
        $display("FAIL %s chain %0d on %s: %0d of %0d bits wrong from shift %0d; expected %0d flops, measured %s",
                 LEVEL, c, CLOCK_NAMES[CHAIN_CLOCK[c]], wrong, compared, first_wrong, length,
                 walk < 0 ? (first_known < 0 ? "no known bit" : $sformatf("first known bit at shift %0d, no walking one", first_known))
                          : $sformatf("%0d flops, %s", walk - c, seen[c][walk] === 1'b1 ? "not inverting" : "inverting"));
      end
    end
    if (failures != 0)
      $fatal(1, "FAIL %s: %0d of %0d chains", LEVEL, failures, CHAINS);
    $display("PASS %s: %0d chains, %0d shifts", LEVEL, CHAINS, SHIFTS);
  endtask

endmodule
