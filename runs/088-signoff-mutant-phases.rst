Sign-off runs on the bench with the pending-table phases
========================================================

The scheduler's whole runs (079, 081) and the top's (085, 083) stayed open on mutants. Most
survivors sat in the logic of one pending-table entry or one pair of entries, in states that the
bench reached only in the lowest entries. Commit 097ed51 adds bench phases that steer checks into
chosen entries (the offer of a free entry rotates over three entries while the lower ones are
busy, so the phases fill the table under a held-back fetch, hold entries with spacers and sweep
their send times), and commit a2cff10 fixes the errors run's bad-copy phase, which drew one leaf
twice at seed 365 and so mended the copy it meant to break. The layouts are those of runs 048,
033 and 065 and the ECO revision of runs 070, 071 and 076.

============================================== ====================== ======== ===========
phase (run)                                    catches                extra    window
============================================== ====================== ======== ===========
leaf order from the top entries down (walks)   scheduler 3            2,774    entries 0-2
hold clear with a waiter left (walks)          scheduler 4            3,217    entry 9
parent fill behind older walkers (walks)       top 109, scheduler 106 3,461    entry 16
leaf order at the end of an upgrade (races)    top 106, scheduler 96  6,629    9 cycles
                                               and 13
upgrade's own fetch up to level 6 (upgrades)   top 18, scheduler 23   5,085    4 to 6
                                                                               cycles
============================================== ====================== ======== ===========

The extra cycles are each phase's own, at the run's default seed. Before the sign-off runs, each
changed run passed at seeds 1 to 100 (and the errors run at 1 to 400, after the fix), later at
seeds 101 to 300 as well, and every mutant of both
lists ran against the twelve runs in our own build of the sign-off command's mutant bench: 27 of
30 and 15 of 20 at the scheduler, 27 of 30 and 14 of 20 at the top, with every mutant caught
before still caught.

Partitions (088 to 093)
-----------------------

The four partition runs on 097ed51 ran side by side at four cores each::

    itree_bank       SIGNOFF PASS itree_bank: 27 passed
    itree_bank_eco   SIGNOFF PASS itree_bank_eco: 29 passed
    itree_sched      FAIL  mutants      2 of 3 items passed, 1712 s
                       fail pending/*: nothing fails under the pending row itree_sched:mutants: remove the row
    itree_sched_eco  FAIL  mutants      2 of 3 items passed, 1773 s
                       fail pending/*: nothing fails under the pending row itree_sched_eco:mutants: remove the row

Both scheduler runs caught 27 of 30 and 15 of 20 and failed only on the pending rows that still
listed their mutants. Commit 2e80a08 takes out those rows and the top's mutant and level rows,
and the scheduler's runs were repeated on it::

    itree_sched      PASS  mutants      2 of 2 items passed, 1944 s
                     SIGNOFF PASS itree_sched: 27 passed
    itree_sched_eco  SIGNOFF PASS itree_sched_eco: 29 passed

====================== ============= =============== ============== ===================
figure                 bank (088)    scheduler (092) bank ECO (089) scheduler ECO (093)
====================== ============= =============== ============== ===================
setup / hold (ps)      +10.3 / +11.7 +16.4 / +10.9   +10.3 / +6.7   +14.2 / +7.0
lines / branches       99.6% / 99.2% 90.3% / 94.3%   99.6% / 99.2%  90.3% / 94.3%
mutants, all / control 27/30, 18/20  27/30, 15/20    27/30, 18/20   27/30, 15/20
bench runs, RTL        36.5 s        34.2 s          37.1 s         36.4 s
====================== ============= =============== ============== ===================

Setup, hold and coverage equal those of runs 078 to 081. The bench's run time is the sign-off
command's own figure, with other runs sharing the machine.

The scheduler's survivors are 10, 15 and 18 over all modules and 92, 99, 101, 102 and 109 in
control logic. From the RTL, 10 (a stale ``direct`` that no later state reads), 99 (the grant
branch, where the other result flags are zero) and 109 (``alone`` is the same either way for a
granted replay) change no port; 15 could show only if entry 25 were reused while the engine
still ran for it, which the filter and the leaf order prevent; 102 lets entry 20 walk again at
once on a stale released record, which only adds walk steps; 92 needs a parent evicted around
an upgrade of entry 10, which no run reaches; 18 and 101 were not analysed. None of these was
proved by the sign-off command's equivalence step.

Top (094 to 096)
----------------

The top's whole run (094) started on 2e80a08 in the same minute as the scheduler's runs 092 and
093, at eight cores::

    PASS  bench        16 of 16 items passed, 682 s
    PASS  slack        42 of 42 items passed, 1145 s
    PASS  lvs          7 of 7 items passed, 2362 s
    PASS  ir           2 of 2 items passed, 2469 s
    PASS  mutants      2 of 2 items passed, 2725 s
    PASS  drc          3 of 3 items passed, 6251 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail itree_sched: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL itree (not signed off): 28 passed; failed: levels

The scheduler's GDS is the one that run 092 judged (the same SHA-256 in both reports), and the
revised top's level check, run later, passes. A sign-off run first empties its report folder,
and run 094 read the scheduler's folder while run 092 had just emptied it. Its power figure,
307.7 mW, lacks the scheduler's 9.9 mW for the same reason (317.6 mW in run 085). Setup +23.3 ps,
hold +11.6 ps, the drop of 1.68% and coverage of 96.5% and 97.5% equal run 085's. The mutants:
27 of 30 and 14 of 20, with survivors 5, 7 and 12 over all modules and 93, 94, 96, 101, 105 and
107 in control logic. From the RTL, 93, 94, 96 and 105 change a wait kind or level only in
states that never read it; 101 needs a leaf reject while a hold clear is in flight, which the
new-check filter prevents for new checks; and 107 drops bank 1's upgrade-wait flag, where every case that
the twelve runs reach is also covered by the hold or the leaf order, with no difference at the
ports. Survivors 5, 7 and 12 were not analysed.

The revised top's bench, coverage, mutant and level checks ran on 2e80a08 once the revised
partitions' runs had finished (095)::

    PASS  bench        16 of 16 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 1357 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PARTIAL itree_eco (not signed off): 4 passed

Its other checks stand as in run 083, on the same layout and RTL, with the clock pin's slew in
sign-off's extraction still open.

The top's whole run was repeated on 2e80a08 with the partitions' reports in place (096), at
twelve cores, with a seed scan of three processes beside it for its first quarter hour, in 62
minutes::

    PASS  mutants      2 of 2 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 3650 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS itree: 29 passed

====================== ===============
figure                 top (096)
====================== ===============
setup / hold (ps)      +23.3 / +11.6
lines / branches       96.5% / 97.5%
mutants, all / control 27/30, 14/20
bench runs, RTL        37.4 s
power on the workload  317.6 mW
IR drop                1.68%
====================== ===============

The DRC deck ran on 463 of the die's 2,312 windows, as in run 085.

Survivors analysed after the runs
---------------------------------

The top's survivors 5, 7 and 12 and the scheduler's 18 and 101 were analysed from the RTL on
commit 24c364e, and the states that each changes were traced with temporary prints in a copy of
the plain RTL bench over the twelve runs at their default seeds:

- Top 7 (``seen_buffer`` of entry 1 stuck at 1): a walk step that finds no free buffer walks
  again at once instead of waiting for a free buffer. The original takes the same path whenever
  a buffer was freed since the pick, a repeat that still finds none gets the same outcome, and
  the fetch unit's reservation prevents a second fetch. Only extra probes and latency on other
  lines follow, whose order the specification leaves free. The path was taken 2 to 193 times a run.
- Top 12 (one bit of the compare constant for data bit 34 in bank 1's word 0 decoder): the
  compare matches syndrome 0xAA instead of 0xA2, so a single-bit error in bit 34 would be
  reported uncorrectable and one double-error syndrome corrected. Neither syndrome can arise: the
  ECC-inject register flips data bit 0, or bits 0 and 1 (syndromes 0x07 and 0x0C), and every other
  write stores a freshly encoded or patched word.
- Scheduler 18 (the ``state_now != FLIGHT`` term of entry 17's cancel stuck at 1, the same
  change as the top's control survivor 101 in entry 0): a reject of the leaf also cancels the
  entry while its hold clear is in flight. A dropped hold clear is repeated by the newer rejected
  check, which the new-check filter covers, and a stale operation cannot outlive the entry's
  reuse, since operations go ahead of new checks. No run reached the state.
- Scheduler 101 (the upgrade engine's ``buffer_wait`` stuck at 1): any freed buffer sends the
  waiting engine back to probe, which finds the node still reserved, or present and filled as the
  fill would have left it. The path was taken up to 27 times a run.
- Top 5 (entry 8's ``valid`` inverted in the age matrix's hold-back of entry 28): entry 28 may
  replay while an older linked entry 8 is pending, and is held back after it has left. With a
  READ, an INC and a second READ of one absent line in entries 8 and 28 (the INC in 8), the second
  READ replays beside the first and is granted the count from before the INC. The walks run's
  only pair in entries 8 and 28 replays them back to back, with 8 first.

A stage at the end of the walks run's cross-entry phase, with three trials of a READ, an INC and a
READ of one line, caught top 5 at the default seed and at seeds 1, 2, 3, 5 and 6 (not 4), cost
1,022 cycles (96,203 to 97,225) and passed at seeds 1 to 40. It moves the draws of the run's
later phases, and the scheduler's control mutant 95 (``~issued`` stuck at 0 in entry 29's
release), which that run caught, then survived all twelve runs. The stage was therefore not taken
into the bench, and top 5 stays a survivor with a known test.
