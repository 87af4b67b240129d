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

The picture is the placed top of run 022: the four banks in a row, the
scheduler in the north band, the top's own logic in the north and south
bands.

## Targets and results

Bench and model figures are from commit 80588cc; layout figures are from the
runs named in the last column (records and the commit of each in `runs/`).
No level has been routed yet, so nothing is signed off.

| target | specification | measured | where | status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 850 MHz (1176.5 ps), WNS at placement no worse than -59 ps | bank +10.4 ps; scheduler -100.4 ps before leaf ordering and -569.8 ps with an earlier form of it (the committed form is not placed yet); top -808.1 ps | runs 018, 016, 020, 022 | bank met; scheduler and top open |
| Setup / hold uncertainty | 35 / 5 ps | in every SDC | `constraints/` | set |
| OCV derate | 5%, 10% on typical-only SRAM views | in every SDC | `constraints/` | set |
| Hit grant rate | at least 1.0 per cycle | 1.000 | bench `+test=workload` | met |
| Hit latency | at most 10 cycles | 8 | bench `+test=workload` | met |
| Increments to distinct lines of one bank | one grant per two cycles | 0.502 (lines in distinct sets); 0.474 when four lines share a set | bench `+test=workload`, a probe of the bench | open for same-set lines |
| Pending-table entries | 24 to 48 (24 to 32 for one payload SRAM) | 32 | `rtl/itree_sched.v` | chosen |
| Utilization | banks 53%, scheduler 48% | 53.0%, 48.1% | runs 018, 020 | met at placement |
| Channels between partitions | at most 12 um | 11.88 um between banks, 8.37 um above the bank row | run 022, floorplan check | met |
| Top outline | 2:1, long edge south | 585.36 x 292.68 um | run 022 | met |
| SLVT share | at most 28% of cells | bank 10.8%, scheduler 17.0%, top 6.9% | runs 018, 020, 022 | met at placement |
| Routing layers | partitions to M6, top to M7, M8 and M9 power | set in the flow; not routed yet | `flow/*/config.mk` | open |
| Maximum transition | 100 ps (80 ps after the ECO) | not measured after routing | | open |
| Static IR drop | 2% top, 1% per partition | not run | | open |
| Hold buffers | at most 10% of cell area | 4.7% in the bank after its clock tree (run 008, older RTL) | run 008 | open at the other levels |
| Sign-off | SIGNOFF PASS at every level | lock, design and bench pass; mutants 25/30 and 13/20 against 26 and 14 | `make ci` | open |


## Status

Closed at this commit:

- The specification, the interface, the review table and the integration
  notes (`doc/`).
- Full-size RTL of every level: 54 SRAMs, 32 pending entries, scan ports and
  clock gates.
- The testbench: all twelve runs pass on the RTL, and the workload run
  gives the throughput and latency figures above.
- The protocol models: `make model` passes all five configurations of the
  message and pipeline models on the protocol as built, and each of the
  eight findings they made shows again with its fix turned off.
- Constraints of every level and mode, and placement of every level with
  scan flops and clock gates. The bank meets its clock at placement, and its
  placed netlist is proved equal to the RTL.

Open (each with its figure in `signoff/pending`):

- Placed timing of the scheduler and the top. The scheduler's one-cycle
  release loop and its unregistered inputs miss by 100 ps, and an earlier
  form of the leaf-ordering rule that the protocol models asked for placed at
  -570 ps. The committed form has not been placed; synthesis estimates it
  63 ps short before placement.
  The top misses by 808 ps, mostly from the router's copy of the fill
  request, which placement leaves halfway across the die.
- Mutants: the full run on commit 25cc065 caught 25 of 30 (bar 26) and 13
  of 20 in control logic (bar 14).
- Increments to four distinct lines of one set in one bank run at 0.474
  grants per cycle, under the stated bound of one per two cycles.
- No level has been through the clock tree (the bank once, on older RTL),
  routing, extraction, DRC, LVS, IR drop or the full sign-off run.
- The planned sizes in the limits files (`cells`: 44,000 per bank, 38,000
  for the scheduler, 24,000 for the top) are twice the plan's estimates
  (22,000, 19,000 and 12,000). Only the size check reads them, as an upper
  bound, so nothing fails on them, but they do not state the plan.


## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design` and `bench` checks on the
top, the bank partition's flow through placement with its floorplan and
placed-design checks and an equivalence proof of that netlist against the
RTL, and the early constraint checks of every level.

Other targets:

| target | what it does |
|---|---|
| `make synth-LEVEL place-LEVEL` | synthesis and placement of `itree_bank`, `itree_sched` or `itree` (partitions first) |
| `make report-LEVEL check-LEVEL early-LEVEL` | placed timing, floorplan check, early sign-off |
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
