Top, band registers
===================

Run 022 missed by 808 ps because ``u_router.copy_valid``, the router's copy of the fetch unit's fill
request, was placed halfway between the south band and the router. The wire to its loads then sat
inside the router's one-cycle issue decision. Along a straight line between driver and loads the
placer's wire length does not change, so it has no reason to put such a register at either end.

Regions (027)
-------------

We first kept every register of a unit in its band with an inclusive region per band. The placer
treated the bands as fenced, so the logic that belongs to no group (every gate, since flat
synthesis drops the unit from gate names) could only go into what was left of the core, which is
the channels between the banks::

    [INFO GPL-0014] Region name: top-level.
    [INFO GPL-0019] Utilization:                    14.298 %

Repair then buffered every net that ran from the channels to the bands, and the run came out at
-9,508 ps with 119,044 cells. Regions were dropped.

Moving registers (028, 029)
---------------------------

``top_bands.tcl`` now runs after global placement. A register of a band unit that lies outside its
band goes back into it, under the middle of its loads (627 registers). Alone this left the
registers' logic where it was, mid-die, and the run came out at -2,205 ps (028). With the moved
registers held in place while global placement runs once more from the present places, the logic
followed them (029, -670.6 ps).

The result copies at the banks' north edges (``copy_*`` in ``itree.v``) had been listed with the
south band, against the plan, and 029 moved them to the south band. Listed with the north band
(030), the late merge into the fetch unit improved from -670.6 ps to -29.2 ps.

=========================== =========== =========== =========== =========== ===========
Figure                      022         027         028         029         030
=========================== =========== =========== =========== =========== ===========
setup WNS at SS (ps)        -808.1      -9,508.1    -2,204.9    -670.6      -547.3
setup TNS (ps)              -107,716    -7,929,910  -541,935    -81,972     -104,116
hold WNS at FF, ideal (ps)  +4.1        -5.2        +2.7        +0.5        -1.6
cells (taps and fill aside) 58,053      119,044     66,745      63,463      62,598
=========================== =========== =========== =========== =========== ===========

What is left in 030
-------------------

- ``u_sched/op_ready`` (-547 ps): the scheduler's timing view is from an older scheduler, whose input
  went 782 ps deep into the partition. The restructured scheduler registers its inputs.
- ``u_mac_port.mac_req_data`` (-455 ps): the fill buffers' state in the fetch unit through deep logic
  and across the south band into the MAC port's data select.
- ``u_fetch.probe_valid_q`` (-389 ps): the south band's reset register fans out across the whole
  band and into the probe logic.
- ``u_fetch.upg_counter_in`` (-260 ps): from scheduler outputs, also through the old view.

The last three need RTL changes in the top's own units. All runs used the bank's placed view of run
018 and the scheduler's view of run 016.
