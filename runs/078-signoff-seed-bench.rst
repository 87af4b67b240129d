Whole sign-off runs on the bench of commit 50ba812
==================================================

The bench changes of run 077 alter the stimulus of five runs, and the bench drives the sign-off
command's ``bench``, ``gatesim``, ``coverage``, ``mutants`` and ``power`` checks. Every level of
both revisions therefore had a whole run again, on commit ac49c0d with the layouts of runs 048,
033 (layout of commit 64afa3b) and 065 and the ECO revision of runs 070, 071 and 076. The
partitions ran four at a time (four, four, three and three cores), and the two tops side by
side (eight and seven cores) once their partitions had finished.

Partitions (078 to 081)
-----------------------

::

    itree_bank       PASS  mutants      2 of 2 items passed, 2345 s
                     SIGNOFF PASS itree_bank: 27 passed
    itree_sched      OPEN  mutants      0 of 2 items passed, 1702 s
                       fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
                       fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
                       note: survivor 3 (all): rtl/itree_sched_age.v:67: u_age.older[28] stuck at 1 ...
                     SIGNOFF OPEN itree_sched (not signed off): 26 passed; open: mutants
    itree_bank_eco   SIGNOFF PASS itree_bank_eco: 29 passed
    itree_sched_eco  SIGNOFF OPEN itree_sched_eco (not signed off): 28 passed; open: mutants

====================== ============= =============== ============== ===================
figure                 bank (078)    scheduler (079) bank ECO (080) scheduler ECO (081)
====================== ============= =============== ============== ===================
setup / hold (ps)      +10.3 / +11.7 +16.4 / +10.9   +10.3 / +6.7   +14.2 / +7.0
lines / branches       99.6% / 99.2% 90.3% / 94.3%   99.6% / 99.2%  90.3% / 94.3%
mutants, all / control 27/30, 18/20  23/30, 13/20    27/30, 18/20   23/30, 13/20
bench runs, RTL        40.7 s        36.9 s          40.5 s         36.7 s
power on the workload  74.1 mW       9.93 mW         74.1 mW        9.93 mW
====================== ============= =============== ============== ===================

Setup and hold equal those of runs 066, 068, 070 and 071, as the layouts and the RTL are the
same, and so does the coverage. The bench's run time is the sign-off command's own figure, taken while
four runs shared the machine. The scheduler loses mutant 3, which run 068 caught in the races
run's table-pairs phase (a watchdog hang); run 077 gives the cause.
