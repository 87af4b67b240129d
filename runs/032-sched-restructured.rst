Scheduler, restructured for its clock
=====================================

The scheduler of commit 80588cc placed at -112.5 ps (TNS -24,789.5 ps) in this run's baseline.
Every failing group started at a port or ended in the release loop:

=============================== ============ ============
Group (slack at SS, ps)         before       after
=============================== ============ ============
``chk_node`` to the node filter -112.5       +19.4
release loop (result to offer)  -75.2        +35.3
``alloc_entry``/``alloc_valid`` -59.5/-57.1  +134.9/+111.9
upgrade engine node             -59.0        +35 or more
``op_ready`` into the entries   -55.0        +19.4
pick to register-file address   -55.6        +35.3
payload to ``op_slot``          -55.4        +61.4 (from a register)
=============================== ============ ============

The changes are described in the plan's scheduler section. In short, the loop ends at the pick
and applies each entry's update from a one-bit record in the next cycle, every input is
registered at its pin, and every op leaves from an offer register fed by a pick stage, since the
register file's clock-to-output (about 240 ps with derate) left no room for a port path. Ops now
reach the router two cycles after their pick. Throughput stays one per cycle and the hit latency
8 cycles. The synthesized cells fell from 22,437 to 20,260 and the placed cells from 27,859 to
24,774.

All twelve bench runs pass, ``make equiv-itree_sched`` proves the placed netlist equal to the RTL,
and the pipeline model, with the pick stage, the later allocation and the later engine start,
passes with and finds the grant-counter error again with the leaf order turned off.

Routed (033)
------------

With the clock tree (142 to 167 ps of latency, 25.3 ps of skew, 68.9 ps of slew) and the routed
repair, the flow's extraction gives setup +14.1 ps and hold +9.0 ps. Utilization is 46.9% in the
routed layout (48% target, within the 2-point tolerance of the layout check), SLVT 17.3% and hold
buffers 1.65% of cell area.

Open
----

- ``chk_node`` has little margin. Its slack moved between -12 and +19 ps from one placement to the
  next, with the wire buffering across the 160 um partition.
- The increment rate to four lines of one set in one bank is 0.401 grants per cycle (the bench's
  ``one_set_inc_rate``), the same before and after this change, under the stated one per two
  cycles.
