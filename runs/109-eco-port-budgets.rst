ECO revision with the port budgets read on extracted wires, and sign-off of both revisions
=========================================================================================

The layouts of run 100 signed off at the bank and the scheduler, but the top's run 108 failed the
mutant check's control draw (13 of 20, at least 14) and its level check (the bank's passing run
107 had not finished when it started). The project's flat timing check of the first ECO revision
(run 101) failed setup by 28.7 ps. This record covers the mends and the runs that followed, on
the commits named below.

Bench (commit 9b547b7)
----------------------

The top's surviving control mutants 110 (bank 0 decides an INC of a clean line in B1 again, as
before the mend of D1) and 102 (bank 0 loses a hold flag written from B3 in set 28) sat in
phases that ran in one random bank. The refused-INC phases (uncorrectable word, saturated
counter) and the late-flag phase (a READ five cycles behind a clean INC in every set) now run in
all four banks. On the mutant model of run 108, rebuilt with the new bench, mutant 110 fails
the upgrades and errors runs (a node written back after a refused INC) and 102 fails the races
run (a READ granted before an older INC of its line); the unmutated RTL passes all three. The
new draws move later phases of the errors and upgrades runs, so every mutant that those runs or
the races run had caught in the bank's run 107 (13) and the scheduler's revised run 106 (4) was
run again on the new bench: all are still caught. The scheduler's nine survivors of run 106
still survive.

The three runs now simulate 105, 100 and 100 us, against 92, 97 and 81 us before.

ECO revision (run 109)
----------------------

The revision stage read its constraints at load time, before extraction, so the port budgets
(which count from the register at the mean clock arrival) took another register as the
reference. In run 101 its hold repair downsized the three buffers ahead of the top's
``chk_ready`` (``output809`` and ``rebuffer23022`` from BUFx12f to BUFx2, ``rebuffer23024`` from
BUFx6f to BUFx2). Timed with the budgets read after the flow's extraction, the revised top then
missed ``chk_ready`` by 28.7 ps at SS, in the flat check and with the partitions' views alike;
the base top meets it by 39.5 ps::

    Startpoint: u_reset_ctrl.u_por_west_sync.second_stage$_DFF_PN0_
    Endpoint: chk_ready (output port clocked by clk)
                   424.4 1600.9   clock network delay (propagated)
                  -765.0  822.0   output external delay
                          -28.7   slack (VIOLATED)

The stage now reads the constraints again after its first extraction (commit 6b41083), as the
top's routed stage already did, and every level's revision was built again:

============== ====================== ====================== ==========================
level          start (setup / hold)   end (setup / hold)     touched
============== ====================== ====================== ==========================
itree_bank     +27.4 / +6.1 ps        +27.5 / +6.1 ps        146 of 41,129 (0.35%)
itree_sched    +2.9 / +4.7 ps         +6.6 / +0.8 ps         3 of 26,726 (0.01%)
itree          +8.3 / +5.6 ps         +8.3 / +5.6 ps         0 of 78,780
============== ====================== ====================== ==========================

The figures are the stage's own, on the flow's extraction with the revision's 10 ps hold
uncertainty. The top started within every target of the stage (setup and hold over their 5 ps
margins, no pin over the slew target), since its routed stage holds slews under 72 ps, and was
left as it was. The scheduler's hold repair inserted 222 buffers for its worst endpoint (the
payload register file's ``ren_in``, +0.8 ps) and took them back, because they lost more total
slack than they won; hold there stays under the stage's 5 ps margin but over zero.

Sign-off (runs 110 to 118)
--------------------------

Runs 110 to 112 ran on 6b41083, runs 113, 115 and 116 on e6d979b, and runs 117 and 118 on
e1d0013; the design's files are the same in all three. Each run recorded its figures in ``runs/signoff.csv``.

::

    SIGNOFF OPEN itree (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS itree_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS itree_sched_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS itree_sched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN itree_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS itree_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============== ============= ====== ======== ============ ============== ========
level (run)     setup / hold  IR     power    bench runs   mutants, all / touched
                (ps)          drop   (mW)                  control
=============== ============= ====== ======== ============ ============== ========
itree (110)     +21.0 / +11.1 1.68%  318.3    59 s         26/30, 16/20
itree_bank_eco  +30.1 / +6.1  0.77%  74.2     70 s         26/30, 17/20   0.37%
(111)
itree_sched_eco +8.2 / +0.6   0.65%  10.1     67 s         27/30, 14/20   0.01%
(112)
itree_sched     +5.6 / +9.5   0.65%  10.1     51 s         27/30, 14/20
(115)
itree_eco (117) +21.3 / +6.1  1.68%  318.3    56 s         26/30, 17/20   0%
itree_bank      +30.1 / +11.1 0.77%  74.2     46 s         26/30, 17/20
(118)
=============== ============= ====== ======== ============ ============== ========

The verdicts are in the order the runs ended (110, 111, 112, 115, 117, 118). The tops' only open
item is the goal ``bench_hit_grant_rate`` (0.951 against 1.0), which stands
in ``signoff/pending``; every check of runs 110 and 117 passed, their level checks among them (runs 107 and 105 for
run 110; 111 and 112 for run 117). Run 110's worst setup path is ``chk_valid`` into ``u_intake.head_data[55]`` (+21.0 ps at SS),
and ``chk_ready`` reads +78.2 ps of output setup. With both partitions' runs passing, the power
check counted each partition with its own run's power (74.22 and 10.07 mW), and read 318.3 mW,
against 21.37 mW in run 108 on the same layout.

The top's control mutants: 16 of 20, with 94 and 96 set aside by the command's rule; survivors
92, 93, 101 and 106, and 5, 7, 12 and 22 over all modules. The revised bank's survivors: 5, 13, 15
and 28 over all modules, 93, 96 and 103 in control logic (106 set aside). The revised
scheduler's: 10, 15 and 18, and 92, 95, 99, 101, 102 and 109 (control at its bar, 14 of 20). The
revised top's run 117 drew the same mutants as run 110 and read 17 of 20 for its control draw,
with 92 and 96 proved equivalent by its own proofs and 94 set aside; 93, 101 and 106 survived. The base scheduler's run 115 and
the base bank's run 118 left the same survivors as the revised runs 112 and 111.

The revised top has the base top's cells and wires, so its timing differs from run 110 only by
the revised partitions' views and the 10 ps hold uncertainty: setup +21.3 ps on the same
``chk_valid`` path, ``chk_ready`` +77.9 ps, hold +6.1 ps at FF. Its worst slew is 79.5 ps at SS
on ``load_slew47270/A``, under the revision's 80 ps.

Setup of the revised scheduler is decided by ``op_ready`` into ``offer_leave[12]`` (+8.2 ps), its
hold by ``op_ready`` into the payload register file's ``ren_in`` (+0.6 ps at FF). The revised
bank's worst slew is 77.7 ps at SS on a clock buffer's input, the revised scheduler's 68.3 ps, each
under the revision's 80 ps. The bank's comparison with its RTL left 906 of 25,385 compare points
to 64 random runs of 20,000 cycles, with no difference found.

Run 113, the revised top's first run, was ended by the machine's memory limit at 18:58 after 23
checks had passed (a single sign-off process held 31 GB, beside the base partitions' runs 115 and
116). Run 116, the bank's, was stopped to give the revised top's run 117 the memory, and the bank
was run again once run 117 had ended (118).


Hit-stream mix over seeds (run 114)
-----------------------------------

The workload run with ``+mix_checks=100000`` at bench seeds 1 to 7 (``+seed=N``), on the RTL of
c8d94fa: 99,968 grants measured in each, losing 3.52, 3.30, 3.56, 3.51, 3.23, 3.20 and 3.39 grant
cycles per 1,000 checks. Each run kept within the losses that the stated rates allow (5,763 to
5,925 cycles).
