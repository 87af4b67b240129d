Partitions, whole sign-off
==========================

Both partitions had a whole run of the sign-off command on their routed layouts, with the figures
recorded in ``runs/signoff.csv``.

Bank (039)
----------

Commit 160e24e: the outline of 128.52 x 194.94 um, the SRAM straps of run 031 and the result
fields that are zero while ``rsp_valid`` is low. 38 minutes at four cores::

    PASS  lvs          7 of 7 items passed, 173 s
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      ...
    FAIL  mutants      1 of 2 items passed, 2663 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL itree_bank (not signed off): 26 passed; failed: mutants

================================ =================
Figure                           039
================================ =================
setup / hold slack (ns)          0.0269 / 0.0117
clock skew / slew                21.6 ps / 50.3 ps
IR drop (worst rail)             0.77%
utilization                      52.5%
power on the workload            74.0 mW
coverage, lines / branches       99.6% / 99.2%
mutants, all / control           21 of 30 / 18 of 20
router and DRC violations        0 / 0
================================ =================

The surviving mutants sit in data paths that a correct bench reads only through the top: a write
queue entry's clock gate, one check-bit flip of the SEC-DED decode, a constant bit of the queue's
word select and a queue tag bit. Each needs a test that reaches that exact word of the queue or
that check bit, which the bench's ECC injection (data bits 0 and 1) cannot.

Scheduler (040)
---------------

Commit 64afa3b, 30 minutes. The top's RTL and the bench changed while its bench stages ran
(commit 192b4d9), so its bench, coverage and mutant figures come from a mix of the two::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 15 unread inputs not listed under [[allow]] what = "unread_input"
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    FAIL  coverage     2 of 3 items passed
            fail lines: 88.36 % (at least 90), 501 of 567 covered
    FAIL  mutants      0 of 2 items passed
            fail all: 66.667 % (at least 85), 20 of 30 caught
            fail control: 55 % (at least 70), 11 of 20 caught
    SIGNOFF FAIL itree_sched (not signed off): 24 passed; failed: coverage, mutants, structure

Setup slack was 16.4 ps and hold slack 10.9 ps, skew 18.9 ps, IR drop 0.66%, utilization 46.9%
and power 9.9 mW. The unread inputs are the result bus's tag bits 19 to 6 and the saturation
flag, which the scheduler does not need. They are now listed with that reason, and the structure
check passes alone (``--only structure``). The uncovered lines are in the upgrade engine's climb
and in the entries' walk error paths.

A second whole run on commit 547be87, with the unread inputs listed and the bench settled, gave
25 passing checks, the same slacks and the same coverage and mutant figures::

    PASS  structure    7 of 7 items passed
    OPEN  coverage     (lines 88.36 %, in signoff/pending)
    OPEN  mutants      0 of 2 items passed, 1630 s
    SIGNOFF OPEN itree_sched (not signed off): 25 passed; open: coverage, mutants

Top (038)
---------

A trial of the top with a 120 um south band (outline 750.06 x 375.03 um) still overflowed 386,135
tracks after the global router's thirty extra iterations, against 488,861 at 80 um (run 037), so
the band's height alone does not make the top routable.
