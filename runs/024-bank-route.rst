Bank, routed
============

The bank of run 018 was taken through the clock tree, global and detailed routing, fill and
GDS by the stock flow. The figures below come from the flow's own extraction (6_final.spef, one
RC set for both corners), read by ``make report-final-itree_bank``, and from the sign-off
command's layout and timing checks, which extract at the slow and fast RC corners themselves.

First route (024)
-----------------

Setup met by 7.7 ps and hold by 10.6 ps, and sign-off passed placement, grid, routing, macros,
parasitics, slack (36 of 36 items) and corners. Two checks missed:

- electrical: five pins over the 100 ps transition limit, all on one net::

      fail slew/func/SS: 5 pins over; worst _42963_/A 0.1664 ns (at most 0.1), _42962_/Y 0.1661 ns

  An ``OA331x1`` drives a ``CKINVDCx20``. Placement repair had sized that pair on estimated wires,
  and the routed wire's detour put the slew over.
- Hold buffers took 11.1% of the standard-cell area (8,791 cells), over the 10% target. Of the
  chains, 3,706 end on a scan input (``SI``): the shift paths between neighbours in a chain, which
  run flop to flop with nothing between. The half-size delay cells (``HB*xp67``) were barred with
  every other half-size cell, so hold repair could only use full buffers.

Routed repair (025)
-------------------

Three changes went into the next run:

- A stage after detailed routing (``routed_repair.tcl``) repairs slew, capacitance, setup and hold
  on extracted wires and routes the changed nets again. Its first round kept setup at +18.1 ps and
  hold at +12.2 ps with one pin at its limit, and the second cleared that pin.
- The layout may use the delay cells. Hold repair now inserts mostly ``HB1xp67``.
- The hold margin went from 15 ps to 10 ps, as derived in the plan (5 ps for the later revision's
  hold uncertainty and 5 ps for flat timing).

The tree was also bounded at 30 ps of skew and 70 ps of slew. It came out at 262 to 274 ps of
latency, 11.6 ps of skew and 70.0 ps of slew at a register, at the slow corner.

Sign-off's placement, grid, macros, parasitics, electrical (13 of 13), slack (36 of 36), corners and
routing checks then passed. The utilization of the routed layout was 55.7%, over the 53% target,
because the tree, the hold buffers and the routed repair add about 2.7 points to placement.

Outline for 53% (026)
---------------------

The core must grow by 55.7 / 53 - 1 = 5.1%. The height is held by the top, whose north band holds
the scheduler, so the bank became wider. Its width is a multiple of 0.432 um, which keeps its pins
on the top's grid: 134.784 um. The row of four banks is then 574.8 um wide, inside the top's core
of 583.2 um.

=============================== =============== =============== ===============
Figure (flow extraction)        024             025             026
=============================== =============== =============== ===============
outline (um)                    128.52 x 185.49 128.52 x 185.49 134.784 x 185.49
setup WNS at SS (ps)            +7.7            +16.2           +26.8
hold WNS at FF (ps)             +10.6           +12.2           +12.1
max transition (sign-off)       166 ps, 5 pins  met             not run yet
hold buffers, share of area     11.1%           7.6%            6.8%
SLVT share                      9.1%            6.8%            8.7%
utilization (routed)            56.8%           55.7%           52.6%
cells (taps and fill aside)     43,264          41,094          39,994
router DRC count                0               0               0
=============================== =============== =============== ===============

Not checked
-----------

DRC, LVS, power, IR drop, equivalence and gate-level simulation of the routed bank had not run
when this was written; run 026 has had no sign-off check yet.
