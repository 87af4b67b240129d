Whole sign-off from a clean clone
=================================

``make signoff`` ran on a fresh clone of commit 226f5d6, with ``build/`` linked to an empty
folder, alone on the machine: synthesis to GDS of every level, the ECO revision of every level,
the sign-off command on all six, and the project's own checks of both revisions. Its four
partition runs went side by side at three cores each and each top ran alone at twelve, with the
own checks and the revised top's build beside them. The runs recorded nothing, so each one's
record check compared its figures with ``runs/signoff.csv``.

Every rebuilt DEF is byte-identical to the one that the earlier runs signed off (runs 088, 092,
096, 089, 093 and 098)::

    4f92e5ec43c2ad410f8402ffef22d6b7  itree_bank/final.def
    39f2adaf5d0f1ad2eb4045388c93ea46  itree_sched/final.def
    70ca126c6927fa1f52f126b9c6a1164e  itree/final.def
    851ad544c890d007df3e163689142bd1  itree_bank_eco/final.def
    9ac655ed5c7bd5e3a632ebb572c27a07  itree_sched_eco/final.def
    10be0e3b8bdfcffa084d90b2e573d319  itree_eco/final.def

The verdicts::

    SIGNOFF PASS itree_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS itree_sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS itree_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS itree_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS itree: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS itree_eco: 31 passed; not applicable: antenna, rebuilt, faults

The target ended without an error after 170 minutes: 12 for the builds of the base revision and
the partitions' ECO revisions, 40 for the four partition runs side by side, 55 for the base top
and 64 for the revised top, with the own checks and the revised top's build beside them. Each record check passed,
every recorded figure within its 2% of ``runs/signoff.csv``.

=============== ============= ============ =========== ================= =============
level           setup / hold  IR drop      bench runs  mutants, all /    touched
                (ps)                                   control
=============== ============= ============ =========== ================= =============
itree_bank      +10.3 / +11.7 0.77%        29.7 s      27/30, 18/20
itree_sched     +16.4 / +10.9 0.66%        26.4 s      27/30, 15/20
itree           +23.3 / +11.6 1.68%        25.4 s      27/30, 17/20
itree_bank_eco  +10.3 / +6.7  0.77%        26.0 s      27/30, 18/20      0.18%
itree_sched_eco +14.2 / +7.0  0.66%        28.2 s      27/30, 15/20      0.42%
itree_eco       +23.8 / +6.6  1.68%        41.2 s      27/30, 17/20      4.37%
=============== ============= ============ =========== ================= =============

The top's control mutants read 17 of 20 here, with two (base) and three (revision) more proved
equivalent by the command's own proofs, against 14 of 20 with none proved in runs 096 and 098 on
the same RTL and bench; the command's proofs, not the bench, differ between the runs. The revised
top's twelve bench runs took 41.2 s, over the 40 s they may take, with its own checks' scan and
reset simulations running beside it; alone they took 25.4 s in the base top's run.

The own checks passed in both revisions: the floorplan, clock-slew and flat-timing checks (base
+21.6 / +11.8 ps and revision +21.9 / +6.8 ps in ``func``, +467.3 ps of setup in ``shift``), the
touched count (0.18%, 0.42% and 4.37%), the scan shift simulation of every chain and the
four-state reset simulation.
