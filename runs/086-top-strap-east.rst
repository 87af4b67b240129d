Ring node strap and clock pin placement
=======================================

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

The routed layout is worse. The clock tree built on the new placement spreads the clock
arrival at the top's own registers (ring node aside) over 689 to 836 ps, mean 763.6 ps, against
578 to 638 ps, mean 622.7 ps, in run 065 (arrivals at SS with the routed parasitics). The
intake's ``head_data`` registers at the west end of the north band arrive early in that spread,
and the 60 worst endpoints are all ``chk_valid`` into them, whose budget counts from the mean
arrival. In the report below the capture clock carries the early derate as well::

    Startpoint: chk_valid (input port clocked by clk)
    Endpoint: u_intake.head_data[52]$_DFFE_PP_
                          778.4  778.4   clock network delay (propagated)
                          621.6 1798.1   clock network delay (propagated)
                                  -58.3   slack (VIOLATED)

=== ================================== ================ ================== =========== ======
Run layout                             placed WNS / TNS routed setup / TNS routed hold cells
=== ================================== ================ ================== =========== ======
065 strap and clock pins placed freely -140.4 / -798.6  +9.4 / 0.0         +11.8       71,714
086 strap pins at the east end         -51.2 / -450.0   -58.3 / -4218.5    +10.1       73,483
087 086, clock pin at the middle       -108.2 / -528.0  -25.5 / -1137.0    +12.2       71,950
=== ================================== ================ ================== =========== ======

Setup and hold are the flow's own reports at SS and FF (``make report-itree``,
``make report-final-itree``), runs 086 and 087 after the routed ECO stage. The route had no DRC errors.

The pin placer had also moved the ``clk`` pin from x = 332.9 um in run 065 to x = 12.2 um, the
west end of the north edge, so the tree grew from a corner. Run 087 holds ``clk`` to the middle
10 um of the north edge as well. Its tree is shorter (mean 506.3 ps at the top's registers), but
the intake (455 to 470 ps) still arrives about 50 ps before the south band's fetch unit (508 to
533 ps), and the same intake paths miss by 25.5 ps after routing. In its placement the path from
``prot_base`` into the scheduler's ``chk_node`` pins, -28.8 ps in run 065, misses by 108.2 ps,
and the strap's paths by 68.4 ps.

Across these runs the worst paths of the top moved by 70 to 130 ps with the pin changes alone, on the strap
into the MAC header, on ``prot_base`` into the scheduler's ``chk_node`` pins (the intake at the
west end, the scheduler at the east end of the north band) and, after the tree, on ``chk_valid``
into the intake. Together with the strap register of run 054, this is the third layout change
that has not met the placement target while keeping the routed timing. We keep run 065's
layout, which is signed off, and the pin changes are not kept in the flow, so the placement item
stays pending. The sign-off command was not run on runs 086 and 087.
