Scheduler, first placement
==========================

The first netlist of ``itree_sched`` was taken through placement with the same settings as the
bank. Synthesis gave 17,974 cells, 2,319 of them registers, and already missed its estimate by
70 ps (the node filter). The first outline, 140.4 x 48.6 um, came out at 45.1%. The RTL then
changed (19,532 cells, 2,352 registers, 83 ps short in synthesis); at 131.98 um wide it came out
at 47.9%, and once the chains were stitched in their final order at 50.4%. At 138.35 um it is
at 48.0% (run 010). The height is that of the north band of the top.

=============================== =============== =============== ===============
Figure                          003             004             010
=============================== =============== =============== ===============
outline (um)                    140.40 x 48.60  131.98 x 48.60  138.35 x 48.60
utilization                     45.1%           47.9%           48.0%
setup WNS at SS (ps)            -117.0          -132.4          -117.8
setup TNS (ps)                  -26,090         -23,584         -46,385
hold WNS at FF, ideal clock     -17.9           -17.9           -17.6
cells (taps aside)              22,514          22,561          23,870
SLVT share                      21.4%           21.2%           20.0%
=============================== =============== =============== ===============

The scheduler is 118 to 132 ps short of its clock, twice the 59 ps that placement may leave to
the later steps, and the layout cannot make that up. Repair already took the SLVT share to 20%.
The failing paths of run 010 fall into five groups, which need changes in the RTL (cells counted
from the start register or port, buffers included):

======================================================== ====== ===== ===================================
Paths                                                    Slack  Cells Kind
======================================================== ====== ===== ===================================
``result_tag[*]``, ``wake_in_node[*]`` to                -118   52    release loop, one cycle
``offer_subject[*]``, ``u_upgrade.node[*]``,
``offer_code``, ``offer_walk``
``chk_node[*]`` to ``chk_block``                         -112   10    node filter on an input
``alloc_entry[*]``, ``op_ready`` to the table entries    -70    11    input decode before the registers
and the age matrix (957 ends)
``result_tag[*]`` to the payload file's ``raddr_in``     -66    44    pick into the SRAM address
and ``ren_in``
``u_payload`` read data to ``op_slot``, ``op_tag``,      -56    4     SRAM output straight to the ports
``err_id``, ``op_payload``
======================================================== ====== ===== ===================================

What would fix them:

- The node filter compares ``chk_node`` with all 32 entries in the cycle it arrives, behind a
  900 ps input budget. Registering ``chk_node`` at the edge and comparing a cycle later fits; so
  would driving ``chk_node`` straight from the intake's decode register with a tighter budget,
  which the top's floorplan (the intake is 150 um west) may not allow.
- The release loop (wake match, ready, oldest pick, entry update) is about 48 cells deep. A
  one-hot copy of the result's entry index and a registered match vector per entry would take
  the decode and the compare out of the loop.
- The payload read address comes out of the same pick. Reading the SRAM from a registered pick
  (a cycle later, as the plan already allows for the replay) removes this path.
- ``op_*`` are driven by the register file's read data. A register after the read, at the west
  edge, makes them edge-registered as the budgets assume.
- ``op_ready`` and ``alloc_entry`` are decoded into every entry in their arrival cycle. A
  registered ready and a registered one-hot allocation would meet the 900 ps budget.

Not checked
-----------

Clock tree, routing and parasitics were not run. Hold is judged with ideal clocks only.
