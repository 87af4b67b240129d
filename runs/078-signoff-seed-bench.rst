Sign-off runs on the bench of commit 50ba812
===========================================

The bench changes of run 077 alter the stimulus of five runs, and the bench drives the sign-off
command's ``bench``, ``gatesim``, ``coverage``, ``mutants`` and ``power`` checks. Every level of
both revisions therefore had a run of the sign-off command again, on commit ac49c0d with the layouts of runs 048,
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

Tops (082 to 085)
-----------------

The top's whole run (082) and the revised top's (083) started side by side. Thirteen minutes in,
the two needed more than the machine's 47 GB, and the kernel ended run 082, whose sign-off
process held 19 GB. Run 083 went on to the end in about two hours::

    OPEN  electrical   7 of 13 items passed, 614 s
            fail slew/func/SS: 1 pins over; worst clkbuf_7_3_0_clk/A 0.0959 ns (at most 0.08)
    PASS  slack        42 of 42 items passed, 617 s
    PASS  lvs          7 of 7 items passed, 1968 s
    PASS  ir           2 of 2 items passed, 2035 s
    OPEN  mutants      1 of 2 items passed, 3954 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 7135 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail itree_sched: build/signoff/itree_sched_eco/report.json says OPEN
    SIGNOFF OPEN itree_eco (not signed off): 27 passed; open: mutants, electrical, levels

Setup +22.1 ps, hold +6.6 ps and 317.6 mW equal run 076's. The drop is 1.68%, lines 96.5% and
branches 97.5%, and the bench catches 26 of 30 mutants and 12 of 20 in control logic. The slew
row stays a ``tool:`` row.

The base top's checks that the bench drives then ran on the same commit in a run of their own
(084, ``--only``), beside the end of run 083::

    PASS  bench        16 of 16 items passed, 410 s
    PASS  gatesim      24 of 24 items passed, 552 s
    OPEN  mutants      1 of 2 items passed, 1431 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  ir           2 of 2 items passed, 1893 s
    OPEN  levels       1 of 2 items passed, 0 s
    SIGNOFF PARTIAL itree (not signed off): 5 passed; open: mutants, levels

Coverage (96.5% and 97.5%) equals run 067's, and power (317.6 mW with the partitions' own runs)
and drop (1.68%) equal run 069's. Run 084 leaves out the layout, timing and deck checks, whose inputs have not
changed since run 067.

Once run 083 had finished, the base top's whole run went again (085, ten cores, about 1 h
35 min)::

    PASS  electrical   13 of 13 items passed, 561 s
    PASS  slack        42 of 42 items passed, 564 s
    OPEN  mutants      1 of 2 items passed, 1540 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  lvs          7 of 7 items passed, 2149 s
    PASS  ir           2 of 2 items passed, 2175 s
    PASS  drc          3 of 3 items passed, 5498 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail itree_sched: build/signoff/itree_sched/report.json says OPEN
    SIGNOFF OPEN itree (not signed off): 27 passed; open: mutants, levels

Setup +23.3 ps and hold +11.6 ps, as in run 067, with 317.6 mW and a drop of 1.68%, now
recorded in ``runs/signoff.csv`` in place of run 067's figures.
