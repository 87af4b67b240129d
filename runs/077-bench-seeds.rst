Bench runs over other seeds
===========================

Every run of the bench takes ``+seed=N`` in place of the seed drawn from its name. We ran each
of the twelve runs at seeds 1 to 100 on the RTL of commit 7cf81a5, in the simulator's
two-state build of the bench (``verilator --binary --timing``, the files of ``design.json``).
The design had passed every run at the default seeds only::

    races 1 BENCH ERROR cycle 18758: INCs to distinct nodes of bank 0 run at 0.2794, below one per two cycles
    workload 18 BENCH ERROR cycle 5892: hit stream runs at 0.9868 grants per cycle, below one per cycle
    errors 35 BENCH ERROR cycle 71907: id 1622 READ line 5143087c6ccb offset 12c47ccb accepted at cycle 71880:
        expected OK counter 0, granted INTEGRITY counter 0
    walks 86 BENCH ERROR cycle 7921: node 300001e0 (level 6) fetched 2 times for one set of misses
    ring_transfer 54 BENCH ERROR cycle 17156: chk_ready high while rst_n is asserted

Each failure was traced to the bench, and none to the RTL.

- ``races``: path nodes of the other leaves shared a bank and set with the twelve leaves of the
  distinct-node segment and evicted them, so the segment held misses, walks and upgrades. Over
  the 400 bank segments of the scan, every one without link traffic ran at 0.5029 and every
  failing one had link reads or writes. The leaves are now incremented in rounds until a round
  uses the link no more, and the segment fails if it uses the link.
- ``workload``: all 162 lost cycles of the scan were INCs waiting for a write-queue credit after
  three to six INCs to other lines of one bank within twelve cycles, which is the exception that
  the specification states (one grant every two cycles). The mixed part now draws an INC again
  while its bank's check SRAM is still busy, counting two cycles for an INC and one for a READ.
  The INC share of that part falls from about 50% to 46%.
- ``errors``: the phases that arm an uncorrectable parent word need the clean leaf below it to
  stay cached, so that only an upgrade reads the word. Fills on other paths (the failing
  upgrade's other leaves, the evicting READs and the prewarming READ) could evict the leaf, whose
  next READ then walked onto the bad word and was rightly granted INTEGRITY. Those paths now keep
  out of the leaf's and the parent's bank and set.
- ``walks``: five path nodes of the first phase shared a 4-way set, so one was evicted and
  written back and a later walk fetched it again, which the specification allows. Leaves are
  drawn again when their path would put a fifth node into a set.
- ``ring_transfer``: a core reset started from a ``ring_clk`` edge fell exactly on a ``clk``
  edge, where the monitor saw ``rst_n`` low in the same time step as the edge that lowers
  ``chk_ready``. Those resets now start from the next ``clk`` edge.

=============== ============================== ===============================
run             failing seeds of 1 to 100,      failing seeds of 1 to 300,
                commit 7cf81a5                  commit 50ba812
=============== ============================== ===============================
workload        50                              0
walks           1                               0
races           62                              0
errors          2 (167 on 5e40e90)              0
ring_transfer   1                               0
the other seven 0                               0
=============== ============================== ===============================

Seeds 201 to 300 were run later on the same bench, so the right-hand column covers 3,600 runs.

The two throughput checks were seen to fail on a bad input: with the router's write-queue
credits cut from four to two in a scratch copy of the RTL, ``races`` read 0.2750 in every bank
and the mixed part of ``workload`` 0.9619 (seed 18) and 0.9658 (default seed). The twelve runs
take 35.2 s one after another on an idle machine in the same two-state build.

What this leaves open:

- In 38 of the 79 stall episodes of the ``workload`` scan, the stalled bank's check SRAM had one
  or two idle cycles while queue entries were held. A trace of the same scan on the bench of
  commit 1f58e2b, with the old mixed stream restored in a scratch copy (169 stall cycles in 81
  episodes, 3.30 per 1,000 mixed checks), found no idle cycle with a word that could drain: 36
  of the 47 idle cycles held entries whose INC was still in B2 or B3, 7 held entries already
  retiring, 3 both and 1 a covered entry. The stalls come from the credit loop, in which a
  credit returns nine cycles after its INC at the earliest, so four credits and the spare carry
  just over one INC per two cycles. ``doc/plan.rst`` now states the loop. A cycle model of the
  queue, not the RTL, put the loss at 1.95 per 1,000 with a return path one cycle shorter and
  0.80 with a sixth entry; neither was tried in RTL.
- The changed ``races`` stimulus no longer catches the scheduler's mutant 3 (an age bit of
  entries 0 and 28 stuck, which deadlocks the two when they share a leaf). The old run caught it
  by chance in the table-pairs phase. A directed test that parks the table around a spacer and
  a hit put the older INC and the younger READ in entries 31 and 2, not 28 and 0, because the
  entry on offer depends on the cycle of each check, and it was not kept. Rebuilt mutant benches
  of the new bench gave 27 of 30 and 18 of 20 for the bank, 23 of 30 and 13 of 20 for the
  scheduler, and 26 of 30 (one more proved equivalent) and 12 of 20 for the top.
- A scan of the scheduler's thirteen survivors over seeds 1 to 20 of walks, upgrades, evictions,
  races and errors, on the old bench and counting only seeds at which the unmutated design
  passed (so races only at 8 of the 20), caught only mutant 13, once (walks, seed 16, a READ
  granted the counter from before an older INC). More random traffic of the same kinds does not
  catch the survivors.
