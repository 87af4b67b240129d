Scheduler, longest synthesis search
===================================

In run 014 the scheduler's worst path had 37 logic cells, nearly all of them SLVT already, so
placement repair had little left to gain. We tried two stronger settings of synthesis on the
same RTL, each placed in a scratch folder with the level's own settings: the speed goal, and the
longest search on the sized cells. The speed goal gave a WNS of -124.2 ps and a TNS of
-19,049 ps. The longest search gave -100.4 ps and -15,876 ps, for 313 s of synthesis against
119 s. The flow now takes the longest search for the scheduler only (``tools/tools.mk``), and
run 016 is the flow's own run with it.

=============================== =============== ===============
Figure                          014             016
=============================== =============== ===============
synthesized cells               19,532          19,108
synthesis estimate (ps)         -83             -71
utilization                     48.0%           48.4%
setup WNS at SS (ps)            -117.8          -100.4
setup TNS (ps)                  -46,385         -15,876
failing endpoints               1,199           877
hold WNS at FF, ideal clock     -17.6           -17.2
cells (taps aside)              23,870          23,718
SLVT share                      20.0%           17.7%
overflow after placement        0.0996          0.0996
=============================== =============== ===============

The outline stays, since 48.4% is within half a point of the target.

Path groups
-----------

The release loop lost 8 of its 37 logic cells, and the node filter on ``chk_node`` is now the worst
group. Columns are as in run 014.

================================================= ====== ===== ===== ====== =====================
Start to end                                      Slack  Cells Logic Ends   Kind
================================================= ====== ===== ===== ====== =====================
``chk_node`` to ``chk_block``                     -100.4 12    8     1      node filter on an
                                                                            input
``wake_in_node`` to ``offer_subject``             -84.1  37    29    30     release loop
``u_payload`` read data to ``op_slot``,           -56.0  4     3     77     register file output
``op_payload``, ``op_tag``, ``err_id``                                      to the ports
``wake_in_node`` to ``u_upgrade.node``            -54.4  36    26    27     release loop into the
                                                                            upgrade engine
``wake_in_node`` to ``u_payload`` ``ren_in``      -49.2  36    27    1      pick into the
                                                                            register file
``alloc_entry`` to the age matrix and the         -46.4  12    4     691    input decode into
entries' flags, ``state`` and ``level``                                     every entry
``op_ready`` to ``u_payload`` ``raddr_in`` and    -46.4  9     4     45     input decode into
the entries' ``valid`` and ``wait_kind``                                    every entry
================================================= ====== ===== ===== ====== =====================

Each group still needs its change in the RTL, as listed in run 014. The node filter and the
release loop must gain 41 ps and 25 ps to reach the 59 ps target. The groups from ``alloc_entry``,
``op_ready`` and the register file already lie within it, at 46 to 56 ps.

The early sign-off run on the placed DEF passed (lock, placement, sdc, constrained and
exceptions).

Not checked
-----------

Clock tree, routing and parasitics were not run. Hold is judged with ideal clocks only. The speed
goal was tried once, with one seed.
