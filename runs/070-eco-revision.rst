ECO revision for 10 ps of hold uncertainty and an 80 ps transition limit
========================================================================

The revision starts from each level's routed base database, rebuilt from the committed base flow
(41,116, 25,762 and 71,720 placed instances without fill and taps). The stage
(``make eco-build-LEVEL``) keeps the clock tree out of the repair, repairs slew, capacitance and
setup on the extracted wires, pads hold only where it misses its 5 ps margin, and routes the
changed nets again. Each level's figures before and after, as the stage
reports them at SS (setup) and FF (hold) with the revision's constraints:

===== ============= ====================== ===================== ================= ==============
Run   level         before: setup / hold   pins over 80 ps       after             touched
===== ============= ====================== ===================== ================= ==============
070   itree_bank    +8.9 / +7.2 ps         27 (worst 88.1 ps)    +8.9 / +7.2 ps    72 (0.18%)
071   itree_sched   +14.2 / +3.9 ps        0                     +14.3 / +4.0 ps   108 (0.42%)
076   itree         +9.7 / +6.8 ps         1,228 (worst 94.2 ps) +9.7 / +6.8 ps    3,161 (4.41%)
===== ============= ====================== ===================== ================= ==============

The bank's 72 are 35 added, 19 resized and 18 moved. The scheduler met the new limit as it
stood, and its 108 are hold buffers; its worst hold endpoint, the payload SRAM's read enable, ends
at +4.0 ps because the repair could not mend it (``RSZ-0064``). At the top the repair found 1,484
slew misses against its 72 ps target and added 1,375 buffers, resized 1,328 cells and moved 458.
Where they are is drawn in ``doc/images/*_eco_touched.png`` (``make eco-map-LEVEL``): the top's lie
in the south band, on the long nets from the banks' south pins to the link port, and in the
channel between ``u_bank2`` and ``u_bank3``. Detailed routing ended with no violations at every
level.

Partitions (070, 071)
---------------------

Whole runs of the sign-off command on commit a760200, at four and three cores::

    PASS  frozen       6 of 6 items passed, 139 s
    PASS  electrical   13 of 13 items passed, 431 s
    PASS  slack        36 of 36 items passed, 432 s
    PASS  drc          3 of 3 items passed, 2126 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS itree_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    OPEN  mutants      0 of 2 items passed, 1981 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    SIGNOFF OPEN itree_sched_eco (not signed off): 28 passed; open: mutants

The revised bank signs off: setup +10.3 ps, hold +6.7 ps with the 10 ps uncertainty, 0.175% of its
instances touched. The revised scheduler passes every check but the mutants, which stand as in the
base revision because the RTL and bench are unchanged: setup +14.2 ps, hold +7.0 ps. Both
partitions rebuilt from commit 251adbe to byte-identical DEFs.

The top's clock net (072 to 075)
--------------------------------

Sign-off's slack check passed on every revised top that it read (072, 074 and 076), and its slew
check failed at one pin, at every corner (here on run 076)::

    fail slew/func/SS: 1 pins over; worst clkbuf_7_3_0_clk/A 0.0959 ns (at most 0.08)

The pin ends ``clknet_6_3_0_clk``, which runs 158 um from a BUFx12f at (500.6, 42.1) to the delay
cell of the next tree level at (658.0, 32.7), on M6 with the tree's double-spacing rule. The flow's
extraction reads 72.4 ps there, and sign-off's reads the same total (2.15 kohm, 23.6 fF) but keeps
the 150 um run as one resistor of about 1.8 kohm with its 11 fF of coupling at the far end. On
sign-off's parasitics of run 072, half the coupling would give 71.4 ps and a halved resistance
69.8 ps, and a BUFx24 at the driver 93.2 ps. Since the tree's buffers may only be resized, three routes of the
net were tried:

===== ====================================== ============== =========== =====================
Run   route of clknet_6_3_0_clk              sign-off slew  flow setup  note
===== ====================================== ============== =========== =====================
072   again, on M6 and M7                    98.0 ps        +9.9 ps     detours, 2.39 kohm
073   rule with 0.16 um spacing on M6, M7                   -5.2 ps     broke onto M4 and M5
074   rule with 0.096 um spacing on M6, M7   95.9 ps        +9.0 ps     coupling 11.06 fF
075   rule 0.16 um wide, 0.072 um spacing                   -17.2 ps    broke onto M4 and M5
===== ====================================== ============== =========== =====================

The base route was already on M6 (072 only lengthened it). Spacing moved little coupling, because
most of it goes to the M5 and M7 wires that cross the net. M6 allows only 0.032 um and then
0.16 um widths, and at 0.16 um (or 0.16 um spacing) the router found no clear M6 track and broke
the net into M4 and M5 pieces, whose later clock arrival cost setup that the repair could not win
back. Runs 073 and 075 were not taken to sign-off. The stage now reports such nets and leaves
them as routed (commit 251adbe).

Sign-off's parasitics of run 076 hold the cause. The 150 um segment is one 1,852 ohm resistor;
its ground capacitance is split between its two nodes (5.6 fF each), but 11.0 fF of the net's
11.1 fF of coupling capacitance sits on the far node alone::

    6 *27518:29 *27518:31 1851.63

Read by the same static timing with the same libraries and constraints, and the same totals of
resistance and capacitance, the slew at ``clkbuf_7_3_0_clk/A`` is 95.9 ps as extracted, 73.5 ps
with the coupling split between both nodes like the ground capacitance, and 74.7 ps with the
segment spread over 20 pieces. The pin is therefore listed as pending with a reason that starts
with ``tool:``, and the project's clock-slew check, which reads the flow's extraction of the same
wires (at most 74.2 ps over every clock pin at SS), stands in for it.

Top (076)
---------

Commit bb16d1d, the top of run 076 with the revised partitions, at eight cores, in 1 h 45 min,
after both partitions' runs had finished::

    PASS  frozen       6 of 6 items passed, 447 s
    OPEN  electrical   7 of 13 items passed, 483 s
            fail slew/func/SS: 1 pins over; worst clkbuf_7_3_0_clk/A 0.0959 ns (at most 0.08)
    PASS  slack        42 of 42 items passed, 488 s
    PASS  ir           2 of 2 items passed, 1722 s
    OPEN  mutants      1 of 2 items passed, 1818 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 6264 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail itree_sched: build/signoff/itree_sched_eco/report.json says OPEN
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN itree_eco (not signed off): 27 passed; open: mutants, electrical, levels

Setup +22.1 ps and hold +6.6 ps with the 10 ps hold uncertainty, 317.6 mW with the partitions'
own power, and 4.39% touched by sign-off's own count (4.41% by ``make eco-touched``). The DRC
deck ran on 463 of the die's 2,312 windows. The mutants and the level check stand as in the base revision, and the
electrical row is the clock pin above.

Own checks
----------

``make eco-checks`` on the revised layouts (commit bb16d1d) passed. The touched count passes at
every level and fails on a moved and on a truncated DEF; clock slew at SS reads 77.9 ps (bank), 66.2 ps
(scheduler) and 74.2 ps (top, at ``channel_clkbuf51664/A``; 64.6 ps at FF on
``clkbuf_7_3_0_clk/A``) on the flow's extraction, so this check passes where sign-off does not.
Hold buffers are 7.8% (bank), 1.8% (scheduler) and 6.3% (top) of the cell area, SLVT cells 11.4%,
17.2% and 10.3%, and the scan chains shift through. Flat timing across the revised top and
partitions gives +21.5 ps setup at SS and +6.8 ps hold at FF in ``func``, and +467.6 / +6.8 ps in
``shift``, with the 10 ps hold uncertainty.

Mutants
-------

The revision keeps the RTL and bench, so the scheduler's mutant rows stand. A probe added the
existing capacity test (a hit under 31 parked READs) to the end of five runs, to catch an entry
that is never freed. ``signoff run --only mutants`` on the scheduler still caught 24 of 30 and 13
of 20: survivors 99 and 109 change only the next action or the hold-clear choice of an entry that
is leaving. The probe was not kept, since it added about 2,600 cycles to each run of a bench that
is already at its time limit.

