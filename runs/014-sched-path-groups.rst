Scheduler, path groups at placement
===================================

The scheduler was synthesized and placed again on the RTL as it stands, which has not changed
since run 010. Only comments of its constraints changed, and the run gave exactly the figures of
run 010. It is still 118 ps short, twice the 59 ps (5% of the period) that placement may leave.

=============================== =============== ===============
Figure                          010             014
=============================== =============== ===============
outline (um)                    138.35 x 48.60  138.35 x 48.60
synthesized cells (registers)   19,532 (2,352)  19,532 (2,352)
utilization                     48.0%           48.0%
setup WNS at SS (ps)            -117.8          -117.8
setup TNS (ps)                  -46,385         -46,385
hold WNS at FF, ideal clock     -17.6           -17.6
cells (taps aside)              23,870          23,870
SLVT share                      20.0%           20.0%
overflow after placement        0.0996          0.0996
=============================== =============== ===============

Path groups
-----------

1,199 endpoints fail. The table takes the worst path of each group. Cells are counted from the
start register or port to the end, with buffers, and logic cells are those that are not buffers
or inverters. Every group lies inside the scheduler's own outline, so its length comes from logic,
not from wires.

================================================= ====== ===== ===== ====== =====================
Start to end                                      Slack  Cells Logic Ends   Kind
================================================= ====== ===== ===== ====== =====================
``result_tag`` to ``offer_subject``               -117.8 53    37    30     release loop
``chk_node`` to ``chk_block``                     -112.0 11    7     1      node filter on an
                                                                            input
``result_tag`` to ``u_upgrade.node``              -85.0  49    34    30     release loop into the
                                                                            upgrade engine
``alloc_entry`` to the entries' ``valid``,        -69.8  12    4     960    input decode into
flags, ``state``, ``level`` and the age matrix                              every entry
``result_tag`` to ``offer_code``                  -69.0  46    33    1      release loop
``result_tag`` to ``u_payload`` ``raddr_in``,     -66.0  45    30    5      pick into the
``ren_in``                                                                  register file address
``u_payload`` read data to ``op_slot``,           -56.0  4     3     77     register file output
``op_payload``, ``op_tag``, ``err_id``                                      to the ports
``op_ready`` to the entries' ``valid``,           -55.0  12    5     61     input decode into
``wait_kind``, ``replayed``                                                 every entry
``wake_in_node`` to ``offer_code``,               -45.7  41    31    3      release loop
``offer_error``
================================================= ====== ===== ===== ====== =====================

The release loop from ``result_tag`` holds 30 to 37 logic cells in one cycle: the wake match
against 32 entries, then the oldest-ready pick through the age matrix. Of the worst path's
1,241 ps, the 37 logic cells take 835 ps and the buffers and inverters that drive the fanout of
the match and the pick take 362 ps. The fixes of run 003 still apply, in this order of gain:

- Release loop: a registered one-hot entry index of the result and a registered match vector per
  entry take the compare out of the loop, so that it starts at the ready bits.
- ``chk_node``: register it at the west edge and compare one cycle later.
- ``alloc_entry`` and ``op_ready``: register a one-hot allocation and the ready bit before they
  reach the 32 entries (960 and 61 endpoints).
- Payload read: address the register file from the registered pick.
- ``op_*`` and ``err_id``: add a register after the register file read, at the west edge.

The early sign-off run on the placed DEF passed (lock, placement, sdc, constrained and
exceptions).

Not checked
-----------

Clock tree, routing and parasitics were not run. Hold is judged with ideal clocks only.
