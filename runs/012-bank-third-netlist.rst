Bank, third and fourth netlists
===============================

Since run 009, which first had the failed-FILL input ``req_fill_failed``, the bank RTL gained
merge marking on ``req_merge`` and the level-paired set mapping, and its write queue now serves
the words that it holds to B1 reads, which leaves those SRAMs free for drains. Synthesis gave
25,712 cells, 7,958 of them registers, and met its own estimate by 3 ps. The latest path of
synthesis runs from ``b2_node`` through the SEC-DED correction into ``b3_error``.

Outline
-------

In the outline of run 002 (128.52 x 190.62 um) the new netlist placed at 51.5% (run 012). The
standard cells now take 5,604 um2 against 5,952 um2 in run 002, so the total area with the SRAMs
moved down by 2.8%. For 53% the core needs 12,275 um2 / 0.53 = 23,161 um2. At the fixed core
width of 126.36 um that is 183.3 um, which we rounded up to 679 rows (183.33 um). The die is
2.16 um taller, so the outline is now 128.52 x 185.49 um, and run 013 came out at 53.0%.

The top takes the bank's height from its abstract, so the bank row now ends at y = 224.91 um, and
the scheduler, which keeps its y on the 8.64 um grid, stands 8.37 um above it (at most 12 um).

=============================== =============== =============== ===============
Figure                          012             013             018
=============================== =============== =============== ===============
outline (um)                    128.52 x 190.62 128.52 x 185.49 128.52 x 185.49
synthesized cells               25,712          25,712          25,758
utilization                     51.5%           53.0%           53.0%
setup WNS at SS (ps)            +9.8            +24.9           +10.4
setup TNS (ps)                  0.0             0.0             0.0
hold WNS at FF, ideal clock     -4.3            -4.4            -4.4
hold TNS at FF (ps)             -254.8          -194.7          -144.1
cells (taps aside)              34,472          34,378          34,204
SLVT share                      8.7%            8.8%            10.8%
overflow after placement        0.0999          0.0988          0.0996
=============================== =============== =============== ===============

Run 018 took the next RTL, in which the B0 payload register loads every cycle without its clock
gate (the gate's enable came from the request pins, which failed the gating check of run 008) and
write-queue credits return in two streams. It kept 53.0% in the new outline.

The worst paths of runs 013 and 018 are again the request inputs into the B0 payload register,
behind the 900 ps input budget. Register-to-register paths keep 60 ps (run 013) and 79 ps (run 018).
The path of run 013::

    900.0  900.0 v input external delay
    ...
           1088.0   data arrival time     b0_payload[42]
             24.9   slack (MET)

The hold misses are into the write data pins of the data SRAMs (50 ps of library hold time), with
ideal clocks, as in run 002. They are for the clock tree step.

Input hold budget
-----------------

Run 008 found hold repair buffering the bank's input paths, because every input has a minimum
delay of 0. A larger minimum would have to come from the top's launching flop. Its
clock-to-output at FF is at least 22 ps (SDFHx1 or DFFHQNx1 in SLVT at the smallest slew and
load), or 21 ps after the 0.95 early derate. Sign-off lets a register on a port path be clocked
up to 58.8 ps (5% of the period) from the mean arrival, and the top's flop can be that much early
against the bank's mean. The sum is negative, so no positive minimum is sound, and the budgets
stay at 0 in the constraints and in ``signoff/itree_bank.toml`` and ``signoff/itree_sched.toml``.
The constraints now say why. Hold buffers on inputs could instead be saved inside the bank, by
clocking its input registers no later than the mean arrival.

The early sign-off runs on the placed DEFs of runs 013 and 018 passed (lock, placement, sdc,
constrained and exceptions).

Not checked
-----------

Clock tree, routing and parasitics were not run. Hold is judged with ideal clocks only.
