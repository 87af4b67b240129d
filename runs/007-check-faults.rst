Placement checks on faulty inputs
=================================

The floorplan check (``scripts/floorplan_check.tcl``) and the placed-design checks of the CI flow
(``flow/scripts/ci_checks.tcl`` with the log scan in the Makefile) were run on inputs with
planted faults, made from the placed bank of run 002 and the placed top of run 011. Each fault
was found, and each run ended with exit status 1. On the clean layouts both pass.

=============================================== ==================================================
Planted fault                                   Reported
=============================================== ==================================================
data SRAM ``g_data[4]`` turned to R180          FAIL macro g_data[4].u_data.u_macro
                                                orientation R180
``req_valid`` moved to the west edge            FAIL pins on their edges and layers (1
                                                misplaced)
output delay of ``rsp_*`` set on a port that    a warning that the port rsp_nothing was not
does not exist                                  found, and 120 unconstrained endpoints
``g_data[4]`` unfixed and moved onto            ``FAIL macro ... is PLACED, not fixed`` and
``g_data[3]``                                   ``FAIL macros ... overlap``
one cell's VDD pin taken off its net            ``FAIL 1 supply pins are not on a supply net``
top: ``mac_req_valid`` moved up the east edge   FAIL MAC pins in the south band and check and
to y = 200 um                                   grant pins in the north band (1 outside)
=============================================== ==================================================

The grid check (``check_power_grid``) did not see the loose VDD pin, since the grid itself
stayed in one piece. The pin count of the script found it. The faulty inputs were made in the
build folder and are not kept.
