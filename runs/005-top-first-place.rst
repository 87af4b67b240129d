Top, first placement
====================

The top was synthesized with the placed views of its partitions and taken through placement as a
flat layout of its own logic, with the four banks and the scheduler as hardened blocks.

Floorplan
---------

The die is 585.36 x 292.68 um, exactly 2:1 with the long edge south. The banks stand in a row on
a south band of 38.34 um, 11.88 um apart, so that their origins fall on the 0.432 um grid where the
site and the M3 and M5 track pitches meet. The scheduler stands 11.88 um above bank1 and bank2,
on a multiple of 8.64 um for its M4 and M6 pins. The root counter file is at the west end of the
north band.

======================= ======================================
Instance                Placed at (um)
======================= ======================================
u_bank0 to u_bank3      x 17.712, 158.112, 298.512, 438.912; y 39.42
u_sched                 226.800, 241.920 (223.344 once 138.35 um wide, run 011)
u_root_counters         1.080, 252.240 (MY)
======================= ======================================

The floorplan check passes: outline ratio 2.000, channels 11.88 um, pins on their edges (the 327
MAC pins on 23.7 um of the east edge, room for 431), ten clk chains of 4,148 to 4,150 flops and
one ring_clk chain of 346.

Results
-------

=============================== =============== ===============
Figure                          005             011
=============================== =============== ===============
setup WNS at SS (ps)            -568.6          -1,153.7
setup TNS (ps)                  -130,568        -147,587
hold WNS at FF, ideal clock     +3.0            +2.6
cells of the top (taps aside)   58,683          59,026
synthesized cells               22,174          22,331
SLVT share                      10.2%           9.8%
=============================== =============== ===============

Run 011 took a later RTL of the top (fill failures added to the fetch unit and router) and of the
bank. Placement repair added about 35,000 buffers to the synthesized cells in both runs, mostly
on long and late nets. The paths that fail need changes in the top's RTL. In run 005:

=============================================================== ====== ===== ============================
Paths                                                           Slack  Cells Kind
=============================================================== ====== ===== ============================
``u_fetch.g_buffer[*].state`` to ``u_router.credits``,          -569   48-62 fill buffer state, south band,
``u_router.g_transport[*].node``, ``tag``, ``bank_valid``                    decides the router's issue in
                                                                             the north band in one cycle
``u_fetch.minus_value[*]`` to ``u_mac_port.mac_req_data[*]``    -435   48    verify value into the MAC beat
``u_sched/upg_counter`` to ``u_fetch.upg_previous_q``           -403   35    scheduler output, 200 um from the
                                                                             fetch unit, with logic
``u_fetch.walk_node_q`` to ``u_fetch.minus_value``              -343   38    fetch unit, inside one cycle
``u_reset_ctrl.por`` to ``u_regs.tree_base``                    -158   39    reset fan-out with logic
``u_bank3/rsp_valid`` to ``u_fetch.probe_counter_q``            -144   32    bank result across the die
``u_writeback.state0`` to ``u_link.md_req_addr``                -130   34    write-back into the link
=============================================================== ====== ===== ============================

In run 011 the same fill path got deeper (85 cells) and now also reaches the intake and the
scheduler's handshake:

=============================================================== ====== ===== ============================
Paths                                                           Slack  Cells Kind
=============================================================== ====== ===== ============================
``u_fetch.g_buffer[*].state`` to ``u_router.g_transport[*]``    -1154  85    fill buffer state to the
(240 ends), ``credits``, ``bank_valid``                                      router's transport registers
``u_fetch.g_buffer[*].state`` to itself, ``kind``,              -343   59    fill buffer update
``dirty_wake``
``u_bank3/rsp_valid`` to ``u_fetch.g_buffer[*].state``          -227   33    bank result across the die
``u_fetch.g_buffer[*].state`` to ``u_intake.ready_q``,          -197   44    fill decides ``chk_ready``
``skid_valid`` and the skid clock gate
``u_fetch.g_buffer[*].state`` to ``u_sched/alloc_valid``,       -136   37    fill decides the scheduler's
``op_ready``                                                                 handshake
``u_fetch.minus_value[*]`` to ``u_mac_port.mac_req_data[*]``    -139   35    verify value into the MAC beat
=============================================================== ====== ===== ============================

What would fix them: register the fill buffer's request to the router at the north band (the
fill has the highest priority, so a registered request costs a cycle of fill latency only);
register ``minus_value`` before the MAC framing; register ``upg_*`` at the scheduler's south
edge and again near the fetch unit; register bank results once in the channel before the fetch
unit uses them; give the reset fan-out a register tree.

Not checked
-----------

The partitions are timed by views of their placements with ideal clocks, so the figures are
estimates. Clock tree, routing and flat timing were not run.
