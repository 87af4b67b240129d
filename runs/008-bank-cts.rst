Bank, clock tree
================

To try the hook that reads the constraints again once the tree is built (``post_cts.tcl``), the
bank was taken one step past placement, through clock tree synthesis and the repair after it.
The port budgets then count from the mean clock arrival at the registers.

=============================== =============== ===============
Figure                          002 (placed)    008 (tree)
=============================== =============== ===============
setup WNS at SS (ps)            +11.3           -103.6
setup TNS (ps)                  0.0             -103.6
hold WNS at FF (ps)             -4.8 (ideal)    +11.2
cells (taps aside)              38,273          41,813
utilization                     53.0%           54.4%
SLVT share                      8.2%            9.6%
=============================== =============== ===============

One endpoint fails: the clock-gating check of ``u_b0_payload_gate``, whose enable the RTL decodes
from ``req_valid`` and ``req_op`` straight from the input pins. The input budget counts from the
mean arrival at the flops (268 ps into the tree), but the gate's clock pin sits at the second
level of the tree (82 ps), and the gate needs 49 ps of setup::

    900.0 1167.7 v input external delay
     19.5 1191.3 v input556/Y (BUFx12f_ASAP7_75t_SL)
     30.8 1231.7 ^ _35905_/Y (AND3x4_ASAP7_75t_SL)
          ...
      6.1 1308.5 ^ u_b0_payload_gate.u_gate/ENA (ICGx1_ASAP7_75t_L)
      2.3 1281.5 ^ u_b0_payload_gate.u_gate/CLK (ICGx1_ASAP7_75t_L)
    -48.9 1197.6   library setup time
   -111.0   slack (VIOLATED)

The layout cannot recover 186 ps of tree latency on an input path. The RTL should not gate a
register from an input port in the same cycle: the B0 payload can load ungated, or take its gate
enable from a register. All other endpoints meet, register to register with 87 ps to spare.

Hold repair found 5,447 failing endpoints and added 7,288 buffers, about 4.7% of the cell area,
inside the 10% limit. The worst endpoint before repair was an input path into ``b0_payload``
(-34.8 ps), since the SDC gives inputs a minimum delay of 0. We have not yet split the buffers
by cause; a minimum input budget from the top's clock-to-output would remove those on inputs.

Not checked
-----------

Routing and extracted parasitics were not run; the figures use placement wire estimates.
