Top, denser mesh, routed ECO and chain tails
============================================

The whole sign-off of run 058 left the top's static drop at 2.38% on VDD (at ``u_bank2``) and
2.47% on VSS (at the root counter file) against the level's 2% share, after three changes to the
grid. The drop had halved when the M8 and M9 mesh went from 25 um to 12.5 um (runs 052 to 054), so
most of it lies in the mesh's sheet resistance: M8 and M9 have 0.4 ohm a square in sign-off, and
each bank draws 74 mW from one bump of each rail every 50 um.

Mesh at 6.25 um
---------------

The straps went to a 6.25 um pitch and 1.8 um width, just under the 1.805 um at which the kit's
LEF asks for two cuts from below (059). The router then left 128 V6 cut-spacing markers along the
core's north edge over the scheduler, and 384 along the north edge of the bank row once the M8
straps had moved clear of the core's edge (060). In both places an M8 strap ended inside a core
M6 strap beside a partition, and the grid generator put two one-row M6-M7 via arrays (48 nm high)
over the rows of the full array at that crossing::

    VDD via via6_7_544_288_3_2_340_80 2.448 277.233 2.992 277.521
    VDD via via6_7_544_48_1_2_340_80  2.448 277.473 2.992 277.521
    VDD via via6_7_544_48_1_2_340_80  2.448 277.233 2.992 277.281

A step after the grid (``top_pdn_vias.tcl``) removes each M6-M7 via array that lies inside another
of its net: 192 of them, and the router then finished clean (061). Sign-off's ``ir`` on run 061::

    PASS  drop/VDD: 1.6801 % (at most 2), 11.8 mV at u_bank1 (205.956, 177.477)
    PASS  drop/VSS: 1.683 % (at most 2), 11.8 mV at u_root_counters.u_macro (5.26, 309.36)

Port buffer and routed ECO
--------------------------

Sign-off's electrical check on run 061 failed ``port_buffers`` at ``ring_rst_n``: the repair after
the tree had taken out its input buffer, and the port met its four synchronizer flip-flops
directly. Restoring the buffer in the post-tree hook changed the rest of the run (062): setup
missed by 6.4 ps at ``chk_valid`` into the intake's head register in sign-off, whose clock arrived
104 ps before the mean arrival from which the input budget counts.

The buffer now goes in on the routed database, in an ECO stage of its own (``routed_eco.tcl``,
``make eco-itree``), with every other cell locked while it is legalized. The same stage takes hold
buffers out of paths that keep under 30 ps of setup slack, the slowest first, while the hold slack
through each stays above 20 ps. Scan outputs had carried up to six hold buffers (270 ps at SS)
with 85 ps of hold slack at FF. On run 061 the stage took out eight and added one buffer (064):
sign-off's slack passed (+27.0 ps setup, +12.6 ps hold) and so did the electrical check.

Chain tails
-----------

Flat timing on run 064 still missed setup in ``func`` by 15.0 ps at ``scan_out[5]``. The chain
ended on the quiesce hold register, which the stitcher had found near the north edge and the band
fences then moved into the south band, 300 um from the pin. The stitcher now moves the last flop
that stays in the north band to each chain's end (065).

===== ================================= ========== ========= =============== ======== =======
Run   change                            setup (ps) hold (ps) VDD / VSS drop  DRT      cells
===== ================================= ========== ========= =============== ======== =======
056   M9 under the bump pads            +9.4       +11.9     2.38% / 2.47%   0        75,875
059   mesh at 6.25 um, 1.8 um straps    +10.3      +13.0                     128      
060   M8 clear of the north edge        -1.1       +12.6                     384      
061   redundant via arrays removed      -1.1       +12.6     1.68% / 1.68%   0        73,009
062   port buffer after the tree        -6.3       +12.9                     0        74,833
064   061 with the routed ECO           +6.6       +12.6                     0        73,002
065   chain tails, routed ECO           +9.4       +11.8                     0        71,714
===== ================================= ========== ========= =============== ======== =======

Setup and hold are the flow's own report at SS and FF. On run 065 the project's checks pass:
flat timing +21.6 / +11.8 ps in ``func`` and +467.3 / +11.8 ps in ``shift``, clock slew at most
74.2 ps at SS over 9,858 clock pins, SLVT cells 9.6% and hold buffers 6.3% of the cell area.
Sign-off's slack and electrical checks pass on it. Placement with ideal clocks still misses by
140.4 ps on ``ring_node_id`` into the MAC header register (listed as pending).
