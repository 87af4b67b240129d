New layout for the port-level defects
======================================

Six defects were found by cases run at the block's ports on the signed-off RTL (review table,
findings D1 to D6): a refused INC of a clean leaf still upgraded it, two upgrades whose paths
overflow one set took turns at the engine for good, ``por_n`` dropped a crossing register write,
grants of one line left out of transfer order, ``rst_n`` reached link and MAC records through an
asynchronous term, and the top's LEF and Liberty were never built. The hit-stream rate is now
measured over every kind of hit stream and listed as a miss (0.951 against 1.0). The RTL fixes
went into one new layout of every level in both revisions.

RTL and bench
-------------

- The bank decides a clean INC in B3, after its word is tested, and writes the line's hold and
  upgrade-wait flags from there through a second port of the line flags (4 flops, 64 clock gates).
- The upgrade engine is kept for its owner until the owner's check leaves the table (1 flop).
- The leaf order links every pair of entries of one line, and error retires wait on it (96 flops).
- Only the ring reset disarms the core side of the register handshake.
- ``rst_n`` reaches the sequencer through one plain synchronizer, the link and MAC records stop
  on the registered ``quiesce_hold``, and a one-edge stop state precedes the drain; the ports'
  ``rst_n`` synchronizer is gone.

Each fix has a bench phase that failed on the RTL of f33c312 and passes now, and ``make
reset-skew`` runs 28 ``rst_n`` and 32 ``por_n`` resets with every reset synchronizer's wire
between 0 and one core period (11 failures on the old RTL, none now). The twelve runs passed on
e66227c (summed wall time 64 s with four runs at a time on a loaded machine). The simulated
cycles rose from 568,494 to 654,762.

Layouts (runs 100 and 101)
--------------------------

============= ============================= ============== =========================
level         base, flow's final report     revision       touched by the revision
              (setup / hold)                (setup / hold)
============= ============================= ============== =========================
itree_bank    +20.7 / +11.1 ps              +20.8 / +6.1   146 of 41,129 (0.35%)
itree_sched   +3.3 / +9.3 ps                +7.0 / +0.3    185 of 26,726 (0.69%)
itree         +0.1 / +8.7 ps                +0.1 / +5.6    1,155 of 78,780 (1.47%)
============= ============================= ============== =========================

The revision's figures are its own repair's, with the 10 ps hold uncertainty. Three problems of
the new layout were found on the way and mended in the flow:

- Sign-off failed the scheduler's port-buffer item: repair at placement had hung an AND-OR gate
  on ``op_ready`` beside its buffer. The routed stage that gives every input port a buffer now
  runs on the scheduler too (5 ports given one). A rebuild in a second build folder gave a
  byte-identical DEF after the stage's later changes.
- The top's revision touched 6.56% of its instances against 5%: on the new top's routed wires
  1,471 pins read over 80 ps at SS. The top's routed stage now runs the routed repair with the
  limit held at 72 ps, where the revision's repair aims; a first version that legalized new
  buffers with every other cell held left 91 pins over 100 ps in sign-off and was replaced.
  The revision then touched 1.47%.
- The routed stage read its constraints before the clock tree was propagated, so the port
  budgets, which count from the mean clock arrival, took an arbitrary register as reference. The
  final report then showed hold misses of up to 2.6 ps at MAC outputs that the stage had not
  seen. It now reads the constraints again on the propagated tree and extracted wires.

The top's worst setup path in the flow's report is ``chk_valid`` into ``u_intake.head_data``
(+0.1 ps): the intake's registers sit about 240 um from the west pins and their clock arrives
some 120 ps before the mean arrival that the port budget counts from. Sign-off read the same
path 8 ps better than the flow on an earlier layout of this session (-9.3 against -17.2 ps).

Sign-off (runs 102 to 108)
--------------------------

::

    SIGNOFF PASS itree_sched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS itree_sched_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The scheduler's runs (105, 106) on the tree of dd26ecc: setup +5.6 / +7.3 ps, hold +9.5 / +0.7
ps, IR drop 0.65%, mutants 90% and 70%, 0.69% touched. The first run on the scheduler (104)
failed only its port-buffer item, as above.

The bank's first runs (102, 103) on the bench of dd26ecc failed only the mutant check's control
draw, 13 of 20 (at least 14)::

    fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent, 1 set aside)

The survivors were in the new late flag writes. A races phase that sends a READ five cycles
behind a clean INC in every set of one bank catches mutants 95 and 101 at the ports (the READ is
granted before the INC, with counter 0), and the refused-INC phases catch 90 (the next READ of
the leaf takes 19 cycles). 93, 98 and 103 make a set take other sets' late flags, which at the
ports only adds latency and an upgrade; 96 inverts ``fill_dropped``, which the top leaves
unconnected. Checks on the banks' result ports caught those too, but the bench may not reach
inside the design, so they were taken out again (e66227c).

The bank's run 107 on e66227c then passed::

    SIGNOFF PASS itree_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +30.1 ps, hold +11.1 ps, IR drop 0.77%, coverage 99.6% / 99.3% and mutants 26 of 30
and 16 of 20.

The top's run 108 on 62d6542 (bench of dd26ecc) failed two checks::

    SIGNOFF FAIL itree (not signed off): 26 passed; failed: mutants, levels; open: goals; ...

Its control draw caught 13 of 20 (survivors 92, 93, 96, 101, 102, 106 and 110), and its level
check found no passing run of the bank, since run 107 had not finished when it started. Every
other check passed: setup +21.0 ps (``chk_valid`` into ``u_intake.head_data[55]``), hold
+11.1 ps, IR drop 1.66%, DRC and routing clean. Its power check gave 21.37 mW, against
318.3 mW in run 110 on the same layout, where the check counted each partition with its own
run's power; run 108's report folder was emptied by run 110 before the difference was traced. The open goal is the
hit-stream rate (0.951 against 1.0), listed in ``signoff/pending``.

The bench's twelve runs took 63 to 68 s inside these sign-off runs, with other runs sharing the
machine. The mends after run 108 are in ``runs/109-eco-port-budgets.rst``.
