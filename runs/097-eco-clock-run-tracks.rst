Cleared tracks beside the revised top's long clock runs
=======================================================

The revised top was open on one pin of sign-off's slew check, listed against the sign-off
command. Run again alone on commit 9ddea52 with the layout of run 076, the check read the same::

    fail slew/func/SS: 1 pins over; worst clkbuf_7_3_0_clk/A 0.0959 ns (at most 0.08)

The pin ends ``clknet_6_3_0_clk``, a 156 um run of M6 at y = 32.848 um between two buffers of the
frozen tree. Sign-off's parasitics keep the run as one resistor of 1,852 ohm with 11.0 of the
net's 11.1 fF of coupling capacitance on its far node. Most of that coupling is not to the M5 and
M7 wires that cross the run, as run 070's record assumed, but to seven signal nets on M6 two and
three tracks away (y = 32.720, 32.976 and 32.656 um), long buffered wires of the south band that
run beside it for 20 to 45 um each::

    18 *27518:31 *41080:30 0.00123551      net28098, y = 32.976
    19 *27518:31 *41086:22 0.00185421      net28104, y = 32.976
    28 *27518:31 *46841:20 0.00180921      net34544, y = 32.720
    33 *27518:31 *52605:22 0.00180854      net42793, y = 32.720

The clock tree's double-spacing rule keeps only the next track free, and run 074's wider rule
applied to the clock net itself, which the router then had to move. The neighbours can move
instead, since the revision may reroute any signal wire.

Fix
---

The ECO stage (``flow/scripts/eco_revision.tcl``, section CLOCK RUN NEIGHBOURS) now lays routing
obstructions from 0.112 to 0.24 um off the centre line on both sides of every straight clock run
over 100 um (``itree_ECO_CLEAR_LENGTH`` in ``scripts/eco.mk``, top only), routes the signal nets
that had metal there again, keeps the obstructions through the repair and removes them before
fill. At the top there are five such runs, on ``clknet_2_0_0_clk``, ``clknet_3_0__f_clk``,
``clknet_6_3_0_clk`` and two on ``clknet_9_8_0_clk``.

The first version (commit e067aa4) passed sign-off's electrical check, but the band below
``clknet_2_0_0_clk`` ended exactly on the edge of ``clknet_6_1_0_clk``'s parallel M6 run 0.256 um
away, and the router moved that clock net onto a detour of 21 M4 and M5 pieces. The project's
clock-slew check then failed on it::

    FAIL clock slew slow func: worst 81.3 ps at clkbuf_7_1__f_clk/A, limit 80 ps, 1 of 9858 pins over

Since commit 24c364e a band is split around every clock wire within 0.08 um of it. The clock nets
that differ from the base revision's are then leaf nets only, as before the change.

======== ====================== ============ ====================== =============== ============ ========
Layout   obstructions, nets     coupling on  sign-off slew at       worst slew at   sign-off     touched
         routed again           the run      clkbuf_7_3_0_clk/A     SS, own check   setup / hold
======== ====================== ============ ====================== =============== ============ ========
076      none                   11.07 fF     95.9 ps SS, 91.0 TT    74.2 ps         +22.1 / +6.6 4.41%
e067aa4  11, 133                0.06 fF      69.2 ps TT             81.3 ps (fails) +21.1 / +6.6 4.41%
24c364e  10, 127                0.06 fF      72.3 ps TT, 69.8 FF    74.8 ps         +23.8 / +6.6 4.37%
======== ====================== ============ ====================== =============== ============ ========

Sign-off's figures for the two new layouts are from ``signoff run --only electrical,slack``; the
worst pin at SS is then a data pin, ``load_slew47596/A`` at 78.95 ps, on both. The coupling is
read from sign-off's SS parasitics, and the own check reads the flow's extraction at every clock
pin. Detailed routing of the moved nets ended with no violation, and the stage rebuilt the layout
of commit e067aa4 to a byte-identical DEF.

Sign-off (098)
--------------

The whole run of the revised top on commit 24c364e, at twelve cores, with the partitions' reports
of runs 089 and 093, took 66 minutes with the project's own checks running beside it::

    PASS  bench        16 of 16 items passed, 205 s
    PASS  electrical   13 of 13 items passed, 394 s
    PASS  slack        42 of 42 items passed, 397 s
    PASS  frozen       6 of 6 items passed, 422 s
    PASS  mutants      2 of 2 items passed, 1214 s
    PASS  ir           2 of 2 items passed, 1461 s
    PASS  lvs          7 of 7 items passed, 1845 s
    PASS  routing      6 of 6 items passed, 2704 s
    SIGNOFF PASS itree_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup is +23.8 ps (``chk_valid`` into the intake) and hold +6.6 ps at FF with the 10 ps hold
uncertainty, the drop 1.68% on VSS, 317.6 mW, and 4.36% of instances touched by sign-off's own
count (1,365 added, 1,322 resized, 497 moved). The twelve bench runs took 35.5 s, coverage is
96.5% of lines and 97.5% of branches, and the mutants 27 of 30 (one more proved equivalent) and
14 of 20. The figures are recorded in ``runs/signoff.csv``.

The project's checks on the revised layouts (``make eco-checks``, same commit) pass: touched
instances 0.18%, 0.42% and 4.37%; clock slew at SS at most 74.8 ps at the top; hold buffers 6.3%
and SLVT cells 10.3% of the top; flat timing +21.9 / +6.8 ps in ``func`` and +467.3 / +6.8 ps in
``shift``; every scan chain shifts through, and no control output is unknown after reset.

The pending row of the clock pin was removed (commit b371c6a), since a row with nothing failing
under it fails the run. With this run every level of both revisions has a whole run that gives
SIGNOFF PASS.
