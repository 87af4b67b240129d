Whole sign-off runs on the bench of commit 748bdba and the top of run 065
=========================================================================

The bench gained tests for the bank's write queue, for ECC errors replayed from the queue and for
resets over full sets (commit 4b480d9), and directed walk tests that place checks in chosen
pending-table entries (commit 748bdba). Each level then had a whole run of the sign-off command.

Bank (066)
----------

Commit a3f3e46, the bank's layout of run 048, at six cores::

    PASS  mutants      2 of 2 items passed, 1848 s
    PASS  ir           2 of 2 items passed, 1382 s
    PASS  drc          3 of 3 items passed, 1547 s
    SIGNOFF PASS itree_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bench catches 27 of the bank's 30 mutants and 18 of 20 in control logic. Setup +10.3 ps,
hold +11.7 ps, drop 0.77%, 74.1 mW on the workload.

Scheduler (068)
---------------

Commit 748bdba, the scheduler's layout of commit 64afa3b, at four cores::

    OPEN  mutants      0 of 2 items passed, 1960 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    SIGNOFF OPEN itree_sched (not signed off): 26 passed; open: mutants

The four walk tests catch three more mutants and one more in control logic than run 057. Of the
survivors, entry 9's flag in the retire test and a cancel during a hold clear change no port that
the bench found, a stale direct flag and a lingering owner flag only add latency, for which the
specification gives no bound, and an age link and the upgrade engine's own climb to level 6
need an eviction between two back-to-back replays. Entries are offered as the lowest free one
other than the two offered just before, so a directed test cannot pin an entry index without
controlling the cycle of each check. Setup +16.4 ps, hold +10.9 ps, drop 0.66%, lines 90.3%.

Top (067)
---------

Commit c846d68, the routed top of run 065 after its ECO stage, at eight cores, in 2 h 25 min::

    PASS  slack        42 of 42 items passed, 706 s
    OPEN  mutants      1 of 2 items passed, 1898 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  lvs          7 of 7 items passed, 2582 s
    PASS  drc          3 of 3 items passed, 8700 s
    OPEN  levels       0 of 2 items passed, 0 s
            fail itree_bank: no run of its own has judged this GDS
            fail itree_sched: build/signoff/itree_sched/report.json says OPEN, but changed since: rtl/itree_mac_port.v
    SIGNOFF OPEN itree (not signed off): 27 passed; open: mutants, levels

Setup +23.3 ps and hold +11.6 ps; the top catches 26 of its 30 mutants. The level check and the
power check ran at the start, while the bank's run 066 was still going, so the banks counted
only with their Liberty power: the run's 21.2 mW and its drop of 1.32% (VDD) and 1.66% (VSS) leave
out the banks' 74 mW each. A top's run must start after its partitions' runs have finished.
The power, IR and level checks ran again on the same commit once both partitions' runs had
finished (069)::

    PASS  power        4 of 4 items passed, 381 s
            note: each itree_bank counts with the 74.11 mW of its own run
            note: each itree_sched counts with the 9.914 mW of its own run
    PASS  ir           2 of 2 items passed, 1944 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail itree_sched: build/signoff/itree_sched/report.json says OPEN

With the banks' own power the top draws 317.6 mW on the workload and drops 1.68% on VDD (at
``u_bank1``) and 1.68% on VSS (at the root counter file), within its 2%. The bank's run counts as
passed at the top; the scheduler's is open on its mutants. No whole run of the top has yet
followed both partition runs.
