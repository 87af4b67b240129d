# itree

itree is the integrity-tree controller of one DDR5 channel. It keeps an 8-ary
counter tree over the channel's 64 GiB protected region, caches tree nodes in
four banks, and answers each check from the channel scheduler with the
protected line's counter. Missing nodes are read over the metadata link and
verified by the shared MAC engine, and dirty nodes are signed and written
back. The block is built on ASAP7 at 850 MHz as a top (`itree`) with four
hardened bank partitions (`itree_bank`) and a scheduler partition
(`itree_sched`), 54 SRAMs in all.

![Placed top](doc/images/itree_placed.png)

The picture is the placed top of run 036 (673.92 x 336.96 um): the four banks
in a row, the scheduler in the north band, the top's own logic in the north
band and in the 80 um south band. The routed partitions are in
`doc/images/itree_bank_routed.png` and `doc/images/itree_sched_routed.png`.

## Status

Nothing is signed off. Both partitions are routed to GDS and have had whole
runs of the sign-off command; the top is placed but does not route yet.

| level | layout | sign-off command | open |
|---|---|---|---|
| `itree_bank` | routed, GDS (128.52 x 194.94 um, commit 160e24e) | whole run on 160e24e: 26 checks pass, among them slack, electrical, LVS, DRC, IR, coverage and gatesim (run 039) | mutants 21 of 30 |
| `itree_sched` | routed, GDS (162.702 x 48.6 um, layout of commit 64afa3b) | whole run on 547be87: 25 checks pass, among them slack, electrical, LVS, DRC, IR, structure and gatesim (run 040) | coverage 88.4% of lines, mutants 20 of 30 |
| `itree` | placed, -437.3 ps (run 036) | early checks only | global routing overflows in the south band (run 037); no GDS |

RTL freeze is not declared: the top's floorplan still has to change its
fetch and write-back units (see run 034), and the die outline with it.

## Targets and results

Layout figures name their run (records in `runs/`, table in `runs/runs.csv`,
sign-off figures in `runs/signoff.csv`). Bench figures are from the CI run
of commit 496e5f6 on a clean clone with an empty HOME, which passed in 22
minutes (mutants open, as listed).

| target | specification | measured | where | status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 850 MHz (1176.5 ps) | bank +26.9 ps setup, +11.7 ps hold; scheduler +16.4 ps setup, +10.9 ps hold (both from sign-off); top -437.3 ps at placement | runs 039, 040, 036 | partitions met; top open |
| Placed timing within 5% of the period | WNS no worse than -59 ps | bank +10.4 ps, scheduler +19.4 ps, top -437.3 ps | runs 018, 032, 036 | top open |
| Setup / hold uncertainty | 35 / 5 ps | in every SDC | `constraints/` | set |
| Hit grant rate | 1.0 per cycle | 1.000 | bench `+test=workload` | met |
| Hit latency | at most 10 cycles | 8 | bench `+test=workload` | met |
| Increments to distinct lines of one bank | one grant per two cycles | 0.502 for lines in distinct sets; 0.401 for four lines of one set | bench `FIGURE one_set_inc_rate` | open for one set |
| Pending-table entries | 24 to 48 | 32 | `rtl/itree_sched.v` | chosen |
| Utilization | banks 53%, scheduler 48% | 52.5%, 46.9% in the routed layouts (the check allows 2 points) | `make layout-check-LEVEL` | met |
| Channels between partitions | at most 12 um | 11.88 um between banks, 9.18 um above the bank row | run 036 | met at placement |
| Top outline | 2:1, long edge south | 673.92 x 336.96 um | run 036 | met |
| Routing layers | partitions to M6, top to M7 | partitions: every signal net at or below M6 | layout check | met in the partitions |
| Maximum transition | 100 ps | bank and scheduler pass the sign-off slew check; clock pins at most 84.5 ps (bank) and 66.2 ps (scheduler) at SS | sign-off, `make clock-slew-LEVEL` | met in the partitions |
| Static IR drop | 1% per partition, 2% top | bank 0.77%, scheduler 0.66% (worst rail) | sign-off `ir`, runs 039, 040 | met in the partitions |
| SLVT share | at most 28% of cells | bank 13.0%, scheduler 17.3%, top 5.8% (placed, run 036) | layout check | met |
| Hold buffers | at most 10% of cell area | bank 6.3%, scheduler 1.6% | layout check | met |
| Coverage | 90% of lines and branches | top's modules 95.7% / 97.1%; bank 99.6% / 99.2%; scheduler 88.4% / 93.1% | sign-off `coverage` | open for the scheduler |
| Mutants | 26 of 30 and 14 of 20 | top 26/30 and 11/20 (restructured scheduler); bank 21/30 and 18/20; scheduler 20/30 and 11/20 | sign-off `mutants` | open |
| Scan | ten `clk` chains and one `ring_clk` chain within 10% | shift simulation passes on the routed bank (2 x 3,981 flops) and scheduler (2 x 1,660); the placed top's 11 chains are 4,349 to 4,351 and 345 flops | `make scan-LEVEL`, layout check | met where run |
| Flat timing across the hierarchy | setup at SS and hold at FF in both modes | func -437.3 / +4.8 ps, shift +174.0 / +4.8 ps, with the placed top (run 036, estimated wires, ideal clocks) and the routed partitions | `make flat-timing` | open with the top |
| Reset state | no unknown control output after reset | passes on the RTL and on the synthesized netlists | `make reset-x reset-x-netlist` | met |

## Open items

The first four items stand in `signoff/pending` with their figures.

- The top does not route. Every wide bus of the top (fill data, four
  write-back buses, link and MAC data) runs along the south band, because
  only M7 is free over the partitions. With an 80 um band global routing
  still overflowed 488,861 tracks, in the band's east half (run 037). The
  next floorplan gives each bank its own slice of the fill and write-back
  buffers under its south edge.
- Placed timing of the top misses by 437.3 ps at a scan output whose last
  flop moved from its pin, and by up to 227 ps at the scheduler's wake inputs
  and the router's fill check (run 036).
- Increments to four lines of one set in one bank run at 0.401 grants per
  cycle, under the stated bound.
- Mutants and the scheduler's line coverage are under their bars.
- The bank's clock tree reaches 84.5 ps of slew at SS at a leaf buffer's
  input (`make clock-slew-itree_bank`), within today's 100 ps but over the
  80 ps of the revision after the ECO, which may only resize clock buffers.
  The tree's 70 ps aim holds at the register pins only.
- The planned sizes in the limits files (`cells`: 44,000 per bank, 38,000
  for the scheduler, 24,000 for the top) are twice the plan's estimates
  (22,000, 19,000 and 12,000). Only the size check reads them, as an upper
  bound, so nothing fails on them, but they do not state the plan.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `mutants`
checks on the top, the bank partition's flow through placement with its
floorplan and placed-design checks, an equivalence proof of that netlist
against the RTL, the self-tests of the project's own layout and flat-timing
checks, and the early constraint checks of every level.

Other targets:

| target | what it does |
|---|---|
| `make synth-LEVEL place-LEVEL grt-LEVEL finish-LEVEL` | synthesis, placement, global route, and the flow to GDS of `itree_bank`, `itree_sched` or `itree` (partitions first) |
| `make views-LEVEL` | a partition's LEF and timing views from its routed layout, one corner per session |
| `make report-LEVEL report-final-LEVEL` | placed and routed timing |
| `make layout-check-LEVEL clock-slew-LEVEL flat-timing` | the project's own layout, clock-slew and flat-timing checks |
| `make scan-LEVEL reset-x reset-x-netlist` | the scan shift simulation and the four-state reset simulation |
| `make checks-selftest sim-checks-selftest` | each own check run on bad inputs, which it must fail |
| `make signoff` | every level from a clean build to GDS, the sign-off command on each, and the own checks |
| `make bench` | every testbench run in the simulator |
| `make model` | the Murphi models of the protocol (outside CI) |

`build/` is a scratch folder (we keep it as a link to a cache folder); every
result rebuilds from the committed files.

## Tools

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as
  signed off; every miss stands in `signoff/pending` with its figure.
- OpenROAD-flow-scripts with its `asap7` platform, OpenROAD, Yosys, Verilator
  and KLayout.
- `rumur` (Debian package) for `make model`.
- Synthesis, place-and-route, simulation and equivalence programs: versions
  and the step each one runs are in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking
  and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [model/README.rst](model/README.rst): the protocol models and what they
  leave out.
- `runs/`: the run table and a record of each run that decided something.
