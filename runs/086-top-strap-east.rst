Ring node strap at the east end
===============================

Placement of the top with ideal clocks misses the 59 ps allowed by 140.4 ps (run 065). The three
worst paths run from ``ring_node_id``, whose pins the pin placer had put near the middle of the
north edge (x = 306 to 318 um), through the MAC header's beat select to
``u_mac_port.mac_req_data[28:31]`` at the east end of the south band::

    Startpoint: ring_node_id[1] (input port)
    Endpoint: u_mac_port.mac_req_data[29]$_DFF_P_
     1   11.3   40.6   56.8  115.3 v load_slew29922/Y (BUFx3_ASAP7_75t_L)
     ...                         1292.0   data arrival time
                          1176.5 1176.5   max_delay
                                 -140.4   slack (VIOLATED)

In run 086 the four strap pins were held to the last 20 um of the north edge, above the
scheduler (``flow/scripts/top_pins.tcl``, ``ITREE_STRAP_SPAN``), with the synthesized netlist
of run 065 and every other setting unchanged. The strap's paths then keep -12.5 ps at placement,
and the worst placed path is the ``prot_base`` compare into the scheduler's ``chk_node`` pins.

The routed layout is worse. The clock tree built on the new placement puts the mean register
arrival at 778.4 ps against 635.5 ps in run 065, and the intake's ``head_data`` registers at the
west end of the north band 156.8 ps ahead of it (101.2 ps in run 065). The 60 worst endpoints
are all ``chk_valid`` into ``u_intake.head_data``, whose budget counts from the mean arrival::

    Startpoint: chk_valid (input port clocked by clk)
    Endpoint: u_intake.head_data[52]$_DFFE_PP_
                          778.4  778.4   clock network delay (propagated)
                          621.6 1798.1   clock network delay (propagated)
                                  -58.3   slack (VIOLATED)

===== ============================== ============== ============ =========== =======
Run   layout                         placed WNS/TNS routed setup routed hold cells
===== ============================== ============== ============ =========== =======
065   strap pins placed freely       -140.4 / -798.6 +9.4 / 0.0  +11.8       71,714
086   strap pins at the east end     -51.2 / -450.0 -58.3 / -4218.5 +10.1    73,483
===== ============================== ============== ============ =========== =======

Setup and hold are the flow's own reports at SS and FF (``make report-itree``,
``make report-final-itree``), run 086 after the routed ECO stage. The route had no DRC errors.

Run 086 meets the placement target, but the routed result is decided by how far the tree puts
the port registers from the mean arrival. The plan lets a port register stand 58.8 ps from it
(the tree's 30 ps skew bound in ``flow/itree/config.mk``), and both trees put the intake well
beyond that, by an amount that moved by 56 ps with this change of placement. We keep run 065's
layout, which is signed off, and the pin change is not kept in the flow, so the placement item
stays pending. Closing it needs a tree that holds the port registers near the mean arrival, so
that a change of pin placement no longer moves their budget. The sign-off command was not run
on run 086.
