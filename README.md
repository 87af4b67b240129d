# itree

itree is the integrity-tree controller of one DDR5 channel. It keeps an 8-ary
counter tree over the channel's 64 GiB protected region, caches tree nodes in
four banks, and answers each check from the channel scheduler with the
protected line's counter. Missing nodes are read over the metadata link and
verified by the shared MAC engine, and dirty nodes are signed and written
back. The block is built on ASAP7 at 850 MHz as a top (`itree`) with four
hardened bank partitions (`itree_bank`) and a scheduler partition
(`itree_sched`), 54 SRAMs in all.

![Routed top](doc/images/itree_routed.png)

The picture is the routed top of run 100 (673.92 x 336.96 um) without its
M8 and M9 supply mesh: the four banks in a row from the west edge, the
scheduler at the east end of the north band, the top's own logic in the north
band and in the 80 um south band. The routed partitions of the same run are in
`doc/images/itree_bank_routed.png` and `doc/images/itree_sched_routed.png`,
the revised top in `doc/images/itree_eco_routed.png`, and where the revision
touched each level in `doc/images/itree_eco_touched.png`,
`doc/images/itree_bank_eco_touched.png` and
`doc/images/itree_sched_eco_touched.png` (`make eco-map-LEVEL`).

The present layouts and their sign-off are recorded in
`runs/100-port-defects-layout.rst` (runs 100 to 108) and
`runs/109-eco-port-budgets.rst` (runs 109 to 118), with excerpts
of the sign-off reports. The records of runs 001 to 099 describe earlier
layouts of the RTL before commit c8d94fa, which are no longer built; their
figures are history, not the state of the design.

## Status

The RTL of commit c8d94fa, which mends six defects found at the block's
ports (review findings D1 to D6 in `doc/design_review.rst`), is laid out
anew at every level in both revisions: the base revision in run 100 and the
ECO revision in run 109. The figures below are from those layouts and the
sign-off runs named in each row.

What is closed: both partitions are signed off in both revisions (SIGNOFF
PASS), both tops pass every check of the sign-off command, and every own
check of both revisions passes (floorplan, clock slew, flat timing, scan
shift, reset state, reset skew, touched count). What is open: the
hit-stream rate misses the requirement (0.951 against one grant per cycle),
so the command's verdict on each top is OPEN, not PASS, and neither top is
signed off; placement of the top misses its target; and the bench runs take
longer than the 40 s they may, 44 to 45 s even alone on the machine. The open
items below give each with its figure.

| level | layout | sign-off command | open |
|---|---|---|---|
| `itree_bank` | routed, GDS (128.52 x 194.94 um, run 100) | whole run on e1d0013 (run 118): SIGNOFF PASS, 27 checks | none |
| `itree_sched` | routed, GDS (162.702 x 48.6 um, run 100) | whole run on e6d979b (run 115): SIGNOFF PASS, 27 checks | none |
| `itree` | routed, GDS (673.92 x 336.96 um, run 100) | whole run on 6b41083 (run 110): SIGNOFF OPEN, 28 checks passed, none failed; the goal `bench_hit_grant_rate` is open | hit-stream rate (0.951 against 1.0); placed timing |

The ECO revision for the next stepping (hold uncertainty 10 ps, transition
limit 80 ps) is built from each level's routed base database by a scripted
stage (`make eco-build-LEVEL`, run 109). On the base top of run 100, whose
routed stage already holds slews under 72 ps and hold 5.6 ps over the
revision's 10 ps uncertainty (the stage's own timing), the stage found nothing to mend and touched no
instance; the revised top differs from the base top only in its revised
partitions.

| level | touched instances | sign-off command | open |
|---|---|---|---|
| `itree_bank_eco` | 146 of 41,129 (0.35%): 22 added, 115 resized, 9 moved | whole run on 6b41083 (run 111): SIGNOFF PASS, 29 checks | none |
| `itree_sched_eco` | 3 of 26,726 (0.01%): 1 added, 2 resized | whole run on 6b41083 (run 112): SIGNOFF PASS, 29 checks | none |
| `itree_eco` | 0 of 78,780 | whole run on e1d0013 (run 117): SIGNOFF OPEN, 29 checks passed, none failed; the goal `bench_hit_grant_rate` is open | hit-stream rate (0.951 against 1.0) |

The last whole `make signoff` from a clean clone (run 099, commit 226f5d6)
rebuilt the earlier layouts byte for byte and passed all six sign-off
configurations; it has not been repeated on the present layouts.

RTL freeze is declared: the RTL is frozen as of commit df99bc9. Changes
after it answer a sign-off report (commit b8890bb) and the six defects found
at the ports (the three branches merged up to commit c8d94fa). The outline is
673.92 x 336.96 um (see RTL freeze in `doc/plan.rst`).

## Targets and results

Layout figures name their run (records in `runs/`, table in `runs/runs.csv`,
sign-off figures in `runs/signoff.csv`, written by the runs themselves).
The clean-clone CI runs of feadfef and 1674bea (`.ci/run`, empty HOME,
alone on the machine) passed in 21 and 22 minutes.

| target | specification | measured | where | status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 850 MHz (1176.5 ps) | bank +30.1 / +11.1 ps, scheduler +5.6 / +9.5 ps, top +21.0 / +11.1 ps (setup / hold at sign-off) | runs 118, 115, 110 | met |
| Placed timing within 5% of the period | WNS no worse than -59 ps | bank +18.4 ps, scheduler +8.4 ps, top -264.1 ps (closed by the clock tree's repair) | `make report-LEVEL` on run 100 (partitions on 6b41083, top on 62d6542) | top open |
| Setup / hold uncertainty | 35 / 5 ps | in every SDC | `constraints/` | set |
| ECO revision: hold uncertainty | 10 ps | in every SDC of the revision; sign-off hold +6.1 ps (bank), +0.6 ps (scheduler), +6.1 ps (top) | `constraints/eco/`, runs 111, 112, 117 | met |
| ECO revision: setup | at least 0 ps | +30.1 ps (bank), +8.2 ps (scheduler), +21.3 ps (top) at sign-off | runs 111, 112, 117 | met |
| ECO revision: maximum transition | 80 ps | passes sign-off's slew check at every level: worst 77.7 ps (bank, on a clock buffer's input), 68.3 ps (scheduler) and 79.5 ps (top, on a data pin) at SS; clock pins at most 77.6 ps (bank), 66.7 ps (scheduler) and 73.3 ps (top) at SS in the own check | sign-off `electrical`, `make eco-checks`, runs 111, 112, 117 | met |
| ECO revision: touched instances | at most 5% of a level's | bank 0.35%, scheduler 0.01%, top 0% (`make eco-touched`); 0.37%, 0.01% and 0% by sign-off's own count | `make eco-touched`, sign-off `goals`, runs 109, 111, 112, 117 | met |
| ECO revision: frozen tree, macros, outline, pins | unchanged from the base | sign-off `frozen` passes at every level | runs 111, 112, 117 | met |
| ECO revision: hold buffers | at most 10% of cell area | bank 5.9% (362.5 um2), scheduler 1.7% (60.2 um2), top 8.3% (830.0 um2) | `make eco-checks` on run 109 (6b41083) | met |
| Hit grant rate | 1.0 per cycle | 0.951 over the workload run's hit streams: INCs that each touch another node of one bank run at one grant per two cycles (0.502), and random mixes of 100,000 hits lose 3.20 to 3.56 grant cycles per 1,000 checks at seeds 1 to 7 | bench `+test=workload`, sign-off runs 110 and 117; run 114 for the mixes | missed (pending) |
| Hit latency | at most 10 cycles | 8 | bench `+test=workload`, sign-off runs 110 and 117 | met |
| Increments to distinct lines of one bank | one grant per two cycles (the interface's stated bound, below the requirement above) | 0.502 for lines in distinct sets and for the four lines of one set | bench `FIGURE one_set_inc_rate`, sign-off runs 110 and 117 | met |
| Pending-table entries | 24 to 48 | 32 | `rtl/itree_sched.v` | chosen |
| Utilization | banks 53%, scheduler 48% | 53.0%, 48.8% in the routed layouts (the check allows 2 points) | layout check of run 100 (own checks on 62d6542) | met |
| Channels between partitions | at most 12 um | 11.88 um between banks, 9.18 um under the scheduler | layout check of run 100 (own checks on 62d6542) | met |
| Top outline | 2:1, long edge south | 673.92 x 336.96 um | run 100 | met |
| Routing layers | partitions to M6, top to M7 | every signal net at or below M6 in the partitions and M7 at the top; M8 and M9 carry only supply | layout check of run 100 (own checks on 62d6542) | met |
| Maximum transition | 100 ps | passes sign-off's slew check at every level; clock pins at most 77.6 ps (bank), 66.7 ps (scheduler) and 73.4 ps (top) at SS | sign-off runs 118, 115, 110; `make clock-slew-LEVEL` on run 100 (62d6542) | met |
| Static IR drop | 1% per partition, 2% top | bank 0.77%, scheduler 0.65%, top 1.68% (VDD and VSS, 318.3 mW with the partitions' own power) | sign-off `ir`, runs 118, 115, 110 | met |
| SLVT share | at most 28% of cells | bank 12.6%, scheduler 17.8%, top 13.1% | layout check of run 100 (own checks on 62d6542) | met |
| Hold buffers | at most 10% of cell area | bank 5.9%, scheduler 1.7%, top 8.3% | layout check of run 100 (own checks on 62d6542) | met |
| Coverage | 90% of lines and branches | top's modules 96.5% / 97.6%; bank 99.6% / 99.3%; scheduler 90.4% / 94.3% | sign-off `coverage`, runs 110, 118, 115 | met |
| Mutants | 26 of 30 and 14 of 20 | top 26/30 and 16/20; bank 26/30 and 17/20; scheduler 27/30 and 14/20 | sign-off `mutants`, runs 110, 118, 115 | met |
| Scan | ten `clk` chains and one `ring_clk` chain within 10% | the routed top's 11 chains (4,361 to 4,362 flops through the partitions, and 345) shift through in simulation | `make scan-itree` and layout check on run 100 (62d6542), and again on run 109 (6b41083) | met |
| Flat timing across the hierarchy | setup at SS and hold at FF in both modes | func +8.7 / +10.6 ps, shift +394.7 / +10.6 ps on the routed top of run 100 with the routed partitions | `make flat-timing` on 62d6542 | met |
| ECO revision: flat timing | setup at SS and hold at FF in both modes | func +8.8 / +5.6 ps, shift +394.7 / +5.6 ps on the revised top of run 109 with the revised partitions | `make eco-checks` on 6b41083 | met |
| Bench run time | twelve runs within 40 s | 46 to 70 s in the sign-off runs 110 to 118 of the present layouts, each with other runs sharing the machine; 44 and 45 s in the clean-clone CI runs of feadfef and 1674bea, alone on the machine | sign-off `bench` | open |
| Reset state | no unknown control output after reset | passes on the RTL and on the synthesized netlists | `make reset-x reset-x-netlist` on 62d6542 and 6b41083 | met |
| Reset skew | every reset synchronizer's wire anywhere within one core period | 28 `rst_n` and 32 `por_n` resets in traffic, 1,709 grants judged, no miss | `make reset-skew` on 62d6542 and 6b41083 | met |

## Open items

The rows of `signoff/pending` give each miss with its figure.

- The hit-stream rate misses the requirement of one grant per cycle: INCs
  that each touch another node of one bank cost a read and a write of the
  bank's single-port check SRAM each, and run at one grant every two cycles
  (0.502). The workload run's figure over all its hit streams is 0.951, and
  random mixes of 100,000 hits over all banks lose 3.20 to 3.56 grant cycles
  per 1,000 checks at bench seeds 1 to 7 (run 114). The interface's stated
  bound of one grant per two cycles for such INCs is met, but it narrows the
  requirement. Both tops' sign-off verdicts are OPEN on this goal alone
  (`itree:goals:bench_hit_grant_rate` and `itree_eco:goals:bench_hit_grant_rate`),
  so neither top is signed off.
- Placement of the top at SS with ideal clocks misses the -59 ps target by
  264.1 ps (run 100) on `mac_req_ready` into the MAC frame registers at the
  east end of the south band, and by 227.6 ps on `ring_node_id`, a strap with
  a one-cycle bound, into the MAC header register. The clock tree's repair
  closes them. Three earlier attempts (a strap register, run 054; the
  strap's pins at the east end of the north edge, run 086; the clock pin
  held to the middle of the north edge as well, run 087) each worsened
  routed timing and were not kept; closing it needs a change to the
  floorplan or the RTL of those paths.
- Mutant survivors within the bars at the top (run 110): 5, 7, 12 and 22
  over all modules, and 92, 93, 101 and 106 in control logic (94 and 96 set
  aside by the command's rule). None was proved equivalent by the sign-off
  command in run 110; in the revised top's run 117, on the same RTL and
  bench, its proofs found 92 and 96 equivalent. From the RTL, and without proof: 92 and 106 change an entry's
  wait code only on a move to READY, and the code is read only in WAIT,
  which every entry reaches through a branch that sets it; 93 changes the
  level that an entry carries once its action is ERROR, which was not
  traced to a port; 101 lets entry 0 cancel a hold clear already in flight
  when a reject of its leaf arrives, which needs that reject within the
  clear's few cycles in flight, and no run sends one there; 7 makes entry 1
  walk again where it would wait for a fill buffer; 5 changes the order
  that entry 28 takes behind entry 8; 12 changes one syndrome match of bank
  1's decoder; 22 releases the west `rst_n` synchronizer one edge early.
  The partitions' survivors are listed in `runs/109-eco-port-budgets.rst`.
- The bench phases that reach single pending entries pass on any entry
  placement, but reach their entries and races only through the
  scheduler's present timing; some catch their mutants in windows of four
  to nine cycles, so an RTL timing change can make them miss without
  failing. The scheduler's control draw is at its bar (14 of 20).
- The scheduler's line coverage (90.4%) rests on timing windows that the
  bench reaches a few times; a change of bench or RTL can drop it.
- The twelve bench runs took 46 to 70 s (runs 110, 111, 112, 115, 117 and 118) in the sign-off runs of
  the present layouts, each with other runs sharing the machine, against the
  40 s they may take; they simulate 689,754 cycles. In the clean-clone CI
  runs of feadfef and 1674bea, with nothing else running on the machine,
  they took 44 and 45 s.
- The bench was run over many seeds only on earlier benches (seeds 1 to 300
  on 50ba812, run 077, and then the changed runs). The phases added for the
  port-level defects and the phases now run in every bank have passed only
  at the seeds that sign-off uses.
- The revised scheduler's hold is +0.6 ps at sign-off (run 112), inside the
  revision's 10 ps uncertainty but under the 5 ps margin that the revision
  stage aims at: its repair's 222 buffers for the payload register file's
  read enable lost more slack elsewhere than they won, and were taken back.
- What the sign-off figures rest on: the DRC deck ran on a sample of each
  die's 10 um windows (463 of 2,312 at the top in run 110), and did not judge
  the 490,218 markers of the 17 rules that the kit's stock blocks break too;
  timing through the SRAMs uses their typical-only views and is an estimate;
  the SRAMs' power, and so each level's power and IR drop, is an estimate
  from Liberty and the assumed macro power; the top's power (318.3 mW) counts
  each partition with its own run's figure; the RTL-to-netlist proofs
  compare only with `scan_en` low; and the bank's comparison with its RTL
  rests on 64 random runs of 20,000 cycles for 906 of its 25,385 compare
  points, which the proof left open (run 111).
- `make signoff` from a clean clone has not been run on the present
  layouts; the last one (run 099, commit 226f5d6) rebuilt the earlier
  layouts byte for byte. A rebuild of the scheduler's routed stage in a
  second build folder gave a byte-identical DEF (run 100).
- The protocol models do not follow the mends of D1, D2 and D4 (see What
  is left out in `doc/plan.rst`).
- The planned sizes in the limits files (`cells`: 44,000 per bank, 38,000
  for the scheduler, 24,000 for the top) are twice the plan's estimates
  (22,000, 19,000 and 12,000). The locked files stay unchanged and the item
  stands in `signoff/pending`; only the size check reads them, as an upper
  bound, so nothing fails on them.
- The bump plan that the top's IR figure rests on (a bump of each rail every
  50 um, staggered by 25 um, feeding the M9 straps under a 16 um pad) is this
  block's assumption, written into `signoff/itree.toml` by
  `scripts/bump_sources.py`; the chip's bump map replaces it.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks on the top and `coverage` on each partition, the bank
partition's flow through placement with its
floorplan and placed-design checks, an equivalence proof of that netlist
against the RTL, the self-tests of the project's own layout and flat-timing
checks, and the early constraint checks of every level.

Other targets:

| target | what it does |
|---|---|
| `make synth-LEVEL place-LEVEL grt-LEVEL finish-LEVEL` | synthesis, placement, global route, and the flow to GDS of `itree_bank`, `itree_sched` or `itree` (partitions first) |
| `make views-LEVEL` | a partition's LEF and timing views from its routed layout, one corner per session |
| `make report-LEVEL report-final-LEVEL` | placed and routed timing |
| `make eco-itree_sched eco-itree` | the routed stage of the scheduler and the top: a buffer at every input port, and at the top the trim of surplus hold buffers and the repair of slews to 72 ps, then the final report and GDS |
| `make eco-build-LEVEL eco-signoff-run-LEVEL` | the ECO revision of a level from its routed base database (partitions first), with its picture and views, and its sign-off run |
| `make eco-checks eco-map-LEVEL` | the own checks on the revised layouts with the touched-instance count, and a map of the touched instances |
| `make congestion-LEVEL` | a global route of the database after the clock tree, with the router's shortfall summed over the die |
| `make layout-check-LEVEL clock-slew-LEVEL flat-timing` | the project's own layout, clock-slew and flat-timing checks |
| `make scan-LEVEL reset-x reset-x-netlist` | the scan shift simulation and the four-state reset simulation |
| `make checks-selftest sim-checks-selftest` | each own check run on bad inputs, which it must fail |
| `make signoff` | every level of both revisions from a clean build to GDS, the sign-off command on each (the four partition runs side by side, each top alone) and the own checks |
| `make bench` | every testbench run in the simulator |
| `make model` | the Murphi models of the protocol (outside CI) |

`build/` is a scratch folder (we keep it as a link to a cache folder); every
result rebuilds from the committed files.

## Tools

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as
  signed off; every miss stands in `signoff/pending` with its figure.
- OpenROAD-flow-scripts with its `asap7` platform, OpenROAD, Yosys, Verilator
  and KLayout.
- `rumur` (Debian package) for `make model`, and ImageMagick (`magick`) for
  the ECO maps of `make eco-map-LEVEL`.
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
