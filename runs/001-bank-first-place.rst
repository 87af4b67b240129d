Bank, first placement
=====================

The first netlist of ``itree_bank`` was taken through placement, to size the outline and to see
whether the bank meets its clock once scan flops, clock gates, the 5% derates and 35 ps of setup
uncertainty are in place.

Synthesis gave 29,418 cells, 7,948 of them registers, against the 22,000 of the plan. The standard
cells take 4,360 um2 and the 13 SRAMs 6,671 um2. Scan flops add about 580 um2 (SDFHx1 is 0.365
um2 against 0.292 for DFFHQNx1), and placement repair added about 9,000 buffers.

Outline
-------

The first outline, 128.52 x 182.25 um, came out at 55.5% after placement. We grew the height
by 8.37 um to 190.62 um, and the second run came out at 53.0%. The width stays at 128.52 um, so
that four banks and three channels of 11.88 um fill the bank row of the top.

=============================== =============== ===============
Figure                          001             002
=============================== =============== ===============
outline (um)                    128.52 x 182.25 128.52 x 190.62
utilization                     55.5%           53.0%
setup WNS at SS (ps)            +24.6           +11.3
setup TNS (ps)                  0.0             0.0
hold WNS at FF, ideal clock     -5.1            -4.8
cells (taps aside)              38,366          38,273
SLVT share                      7.8%            8.2%
=============================== =============== ===============

The worst paths run from ``req_op`` through the payload select into ``b0_payload`` (six cells
after the port buffer). Register-to-register paths keep 84 ps, paths to the outputs 65 ps and
paths from the SRAMs 142 ps::

    900.0  900.0 ^ input external delay
      2.5  902.5 ^ req_op[0] (in)
     19.2  921.6 ^ input555/Y (BUFx6f_ASAP7_75t_SL)
     ...
     38.0 1106.7 v _47031_/Y (AO32x1_ASAP7_75t_SL)
   1118.1   data required time
     11.3   slack (MET)

The hold misses are into the data SRAMs' write pins, with ideal clocks. They are for the clock
tree step and its hold repair.

Second netlist
--------------

A later RTL (a new ``req_fill_failed`` input) synthesized to 25,648 cells and 7,952 registers.
In the same outline it placed at 51.6% with a WNS of +16.0 ps (run 009). We kept the outline,
which is within two points of the target, since the RTL is still moving and the top's bank row
depends on it.

Port budgets of the partitions
------------------------------

A crossing of the top takes a full cycle between a register at the partition edge and its
destination. We give the partition a fixed share of that cycle at every port: 35 ps of
uncertainty, about 150 ps for the edge register's clock-to-output or setup and the port buffer
at SS with the 5% derate, and the rest for the skew of that register against the mean arrival.
That share is 276.5 ps, so the SDC sets 900 ps of input and output delay. The top keeps 900 ps
for its wire, which has to carry a bank result up to 470 um, from bank3's north pins to the grant
register at the west edge. Whether that suffices shows only in the top's placement (005).

The reset ``rst`` is the exception. Its last top register stands beside the pin, so the top needs
little more than its clock-to-output, and the input delay is 300 ps. The partition then has
840 ps to spread the reset to all 7,948 flops. With 900 ps the first synthesis missed on
``rst`` to ``u_lines.dirty_flags``.

Both budgets stand as [[timing.port]] entries in ``signoff/itree_bank.toml`` and
``signoff/itree_sched.toml``. Shift mode gives every port 5 ns.

Not checked
-----------

Clock tree, routing and parasitics were not run. Hold is judged with ideal clocks only.
