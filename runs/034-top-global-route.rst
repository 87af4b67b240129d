Top, first global route
=======================

Run 034 placed the top with the restructured scheduler's routed view, the bank's routed view
(128.52 x 194.94 um), the top RTL with per-unit south resets and OR-merged bank results, and the
band fences of ``top_bands.tcl``. Setup at SS came out at -397.8 ps (TNS -47,127 ps), worst in the
router's transport registers to the banks (``u_router.g_transport``), which placement had pulled
towards their far bank pins. Holding them at the router (a trial, not kept) made it -787.8 ps,
because the issue logic then spread between the router and the scheduler's pins.

Global route does not converge
------------------------------

The clock tree and global routing followed (035). The first routes overflowed 1,442,346 tracks,
and after eight extra iterations 1,089,508 tracks on 331,898 gcell edges were still short, so the
run was stopped. The congestion report places nearly every marker in the south band: 9,682 of the
first 10,000 horizontal markers at y < 25 um, and 7,567 of the vertical ones at y 25 to 50 um,
where the buses rise into the banks' south pins.

The top routes to M7, and the partitions block M1 to M6, so over the bank row only M7 (vertical) is
free. Every wide bus must therefore run along the south band on M2, M4 and M6: the fill data to
four banks (512), their four write-back buses (4 x 512), the link data both ways and the MAC
messages. At 38 um the band has about 1,700 usable horizontal tracks against a demand near 3,000.

South band of 80 um (036, 037)
------------------------------

With an 80 um south band the outline became 673.92 x 336.96 um (still 2:1, long edge south).
Placement improved to -437.3 ps with TNS -3,386 ps, from few endpoints: a scan output whose last
flop moved away from its pin (-437 ps), scheduler input pins (-227 ps, through the scheduler's
placed pin positions), ``u_router.copy_wrong`` (-214 ps) and the fetch unit's ``failed`` flags
(-141 ps). Global routing still overflowed 488,861 tracks after ten iterations, now concentrated in
the east half of the south band (x 450 to 600 um), in both directions, where the fetch and
write-back buffers, the link's south pins and the MAC port meet. A wider MAC strip at the east end
(90 um instead of 30 um) changed the overflow little (476,605) and made ``mac_req_data`` worse
(-298 ps), and was not kept.

What follows
------------

The top cannot be routed with every wide bus in one band. The next floorplan should give each bank
its own slice of the fill and write-back buffers under its south edge, so that the 512-bit buses
rise straight into the banks and only the link and MAC data run along the band, or merge the
write-back buses bank by bank along the band. Both change the fetch and write-back units.
Detailed routing, GDS and sign-off of the top were not run.

In ``runs.csv`` the overflow of a global-route row (035, 037, 038) counts the tracks that the
router still lacked, while that of a placement row is the placer's density overflow.
