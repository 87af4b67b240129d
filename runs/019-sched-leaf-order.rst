Scheduler, leaf ordering
========================

The scheduler RTL gained the ordering of replays on one leaf. Each pair of entries now has a link
bit beside its age bit, written when either entry is rejected, and an entry waits while an older
linked entry is pending (``behind``). The upgrade engine gained its own record of what it has
seen. Synthesis, at the longest search of run 016, gave 22,097 cells, 2,879 of them registers
(527 more), and estimated a miss of 362 ps, from ``op_ready`` to ``offer_subject``.

Outline
-------

In the outline of run 016 the new netlist placed at 56.6% (run 019). For 48% the core needs
3,578 um2 / 0.48 = 7,454 um2. At the core height of 46.44 um that is 160.52 um, which we rounded
up to 2,973 sites (160.542 um). The die is 162.702 x 48.6 um, and run 020 came out at 48.1%.
The top centres the wider scheduler over the bank row, and its floorplan check passes.

=============================== =============== =============== ===============
Figure                          016             019             020
=============================== =============== =============== ===============
outline (um)                    138.35 x 48.60  138.35 x 48.60  162.70 x 48.60
synthesized cells               19,108          22,097          22,097
utilization                     48.4%           56.6%           48.1%
setup WNS at SS (ps)            -100.4          -543.1          -569.8
setup TNS (ps)                  -15,876         -249,313        -241,670
failing endpoints               877             1,419           1,389
hold WNS at FF, ideal clock     -17.2           -17.4           -17.5
cells (taps aside)              23,718          28,000          27,959
SLVT share                      17.7%           17.0%           17.0%
overflow after placement        0.0996          0.0990          0.0983
=============================== =============== =============== ===============

Path groups
-----------

Columns are as in run 014. The release loop now runs from the entries' own state through the
``behind`` reduction, the ready bits and the oldest pick, into the upgrade engine's new records.

================================================= ====== ===== ===== ====== =====================
Start to end                                      Slack  Cells Logic Ends   Kind
================================================= ====== ===== ===== ====== =====================
``table_entry[*].u_entry.flagged`` to             -569.8 57    38    6      release loop into the
``u_upgrade.seen_*``                                                        engine's records
``table_entry[*].u_entry.flagged`` to             -544.5 54    36    30     release loop
``offer_subject``
``table_entry[*].u_entry.flagged`` to             -506.9 53    35    60     release loop into the
``u_upgrade.node``, ``u_upgrade.subject``                                   upgrade engine
``table_entry[*].u_entry.flagged`` to             -498.9 54    35    6      pick into the
``u_payload`` ``ren_in``, ``raddr_in``                                      register file
``chk_node`` to ``chk_block``                     -282.7 14    10    1      node filter on an
                                                                            input
``op_ready`` to the entries' ``level``,           -212.8 17    10    162    input decode into
``state``, ``valid`` and the retire registers                               every entry
``alloc_entry`` to the age matrix                 -102.4 13    5     616    input decode into
                                                                            every entry
``u_payload`` read data to ``op_slot``            -63.2  3     2     77     register file output
                                                                            to the ports
================================================= ====== ===== ===== ====== =====================

The loop is 38 logic cells deep again, as deep as in run 014, and it now also feeds the upgrade
engine's records. What would bring it back:

- Register ``behind``. The link and age bits change only on a reject or an allocation, so the
  reduction can be computed a cycle ahead and held per entry, and the loop starts at the ready
  bits as before.
- Load the upgrade engine's records from a registered copy of the pick, one cycle later, as the
  payload read already is.
- ``op_ready`` now reaches 162 endpoints through 10 logic cells behind a 900 ps budget. It must be
  registered before it reaches the entries, together with ``alloc_entry`` (run 014).
- ``chk_node`` still needs its register at the west edge (run 014).

The early sign-off run on the placed DEF of run 020 passed (lock, placement, sdc, constrained and
exceptions).

Not checked
-----------

This RTL was taken from the working tree while it was being changed, before it was committed.
Clock tree, routing and parasitics were not run. Hold is judged with ideal clocks only.
