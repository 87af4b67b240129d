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

=== ========================== ================ ================== =========== ======
Run layout                     placed WNS / TNS routed setup / TNS routed hold cells
=== ========================== ================ ================== =========== ======
065 strap pins placed freely   -140.4 / -798.6  +9.4 / 0.0         +11.8       71,714
086 strap pins at the east end -51.2 / -450.0   -58.3 / -4218.5    +10.1       73,483
=== ========================== ================ ================== =========== ======

Setup and hold are the flow's own reports at SS and FF (``make report-itree``,
``make report-final-itree``), run 086 after the routed ECO stage. The route had no DRC errors.

Run 086 meets the placement target, but its clock tree is far worse than run 065's, with the
same settings, and that decides the routed result. We keep run 065's layout, which is signed
off, and the pin change is not kept in the flow, so the placement item stays pending. Closing
it with this pin placement needs a tree that keeps the top's registers as close together as
run 065's does. The sign-off command was not run on run 086.
