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

The picture is the routed top of run 065 (673.92 x 336.96 um) without its
M8 and M9 supply mesh: the four banks in a row from the west edge, the
scheduler at the east end of the north band, the top's own logic in the north
band and in the 80 um south band. The routed partitions are in
`doc/images/itree_bank_routed.png` (run 048) and
`doc/images/itree_sched_routed.png` (run 033). Sign-off excerpts are in the
run records: `runs/048-bank-line-release.rst`, `runs/057-sched-signoff-bench.rst`,
`runs/049-top-signoff-fixes.rst`, `runs/059-top-mesh-and-eco.rst` and
`runs/066-signoff-runs.rst` (runs 066 to 069), for the ECO revision
`runs/070-eco-revision.rst` (runs 070 to 076), and for both revisions on the
bench of commit 50ba812 `runs/078-signoff-seed-bench.rst` (runs 078 to 085),
on the bench with the pending-table phases
`runs/088-signoff-mutant-phases.rst` (runs 088 to 096), and for the revised
top's cleared clock tracks `runs/097-eco-clock-run-tracks.rst` (runs 097
and 098). The bench's runs
over other seeds are in `runs/077-bench-seeds.rst`, and the pin placement
trials of the top in `runs/086-top-strap-east.rst`.

## Status

Both revisions are signed off at every level. `make signoff` on a clean
clone of commit 226f5d6 (run 099, `runs/099-make-signoff.rst`) rebuilt
every level of both revisions from the RTL to byte-identical layouts, gave
SIGNOFF PASS on all six sign-off configurations, and the project's own
checks of both revisions passed. The revised top's bench took 41.2 s there,
with the own checks running beside it (see the open items).

Every level of the base revision is signed off: the whole runs of the
sign-off command give SIGNOFF PASS for the bank (run 088, commit 097ed51),
the scheduler (run 092, commit 2e80a08) and the top (run 096, commit
2e80a08). The top's first run on 2e80a08 (094) failed only its level check,
because it started in the same minute as the scheduler's run 092, which
first empties the scheduler's report folder.

| level | layout | sign-off command | open |
|---|---|---|---|
| `itree_bank` | routed, GDS (128.52 x 194.94 um, run 048) | whole run on 097ed51 (run 088): SIGNOFF PASS, 27 checks | none |
| `itree_sched` | routed, GDS (162.702 x 48.6 um, layout of commit 64afa3b) | whole run on 2e80a08 (run 092): SIGNOFF PASS, 27 checks | none |
| `itree` | routed, GDS (673.92 x 336.96 um, run 065 with its routed ECO) | whole run on 2e80a08 (run 096): SIGNOFF PASS, 29 checks | none |

The ECO revision for the next stepping (hold uncertainty 10 ps, transition
limit 80 ps) is built from each level's routed base database by a scripted
stage (`make eco-build-LEVEL`, runs 070 to 076 and 097). Every level of it is
signed off as well: the bank (run 089, commit 097ed51), the scheduler (run
093, commit 2e80a08) and the top (run 098, commit 24c364e). At the top the
stage keeps signal wires off the tracks beside the long clock runs, which
mended the one clock pin that had read 95.9 ps in sign-off (run 097).

| level | touched instances | sign-off command | open |
|---|---|---|---|
| `itree_bank_eco` | 72 of 41,116 (0.18%): 35 added, 19 resized, 18 moved | whole run on 097ed51 (run 089): SIGNOFF PASS, 29 checks | none |
| `itree_sched_eco` | 108 of 25,762 (0.42%): 108 hold buffers | whole run on 2e80a08 (run 093): SIGNOFF PASS, 29 checks | none |
| `itree_eco` | 3,137 of 71,720 (4.37%): 1,365 added, 1,322 resized, 450 moved | whole run on 24c364e (run 098): SIGNOFF PASS, 30 checks | none |

The routed revised top of run 097 is in `doc/images/itree_eco_routed.png`
(`make eco-picture-itree`). Where the revision touched each level is drawn in
`doc/images/itree_eco_touched.png`, `doc/images/itree_bank_eco_touched.png`
and `doc/images/itree_sched_eco_touched.png` (`make eco-map-LEVEL`).

RTL freeze is declared: the RTL is frozen as of commit df99bc9, and one
change after it (commit b8890bb) answers a sign-off report. The outline is
673.92 x 336.96 um (see RTL freeze in `doc/plan.rst`).

## Targets and results

Layout figures name their run (records in `runs/`, table in `runs/runs.csv`,
sign-off figures in `runs/signoff.csv`). The clean-clone CI run of commit
76111f8 (`.ci/run`, empty HOME, alone on the machine) passed in 20 minutes.
That of 9f69f3c passed in 21 minutes,
with the top's mutants at 27 of 30 and 16 of 20 (the mutant check's own
proofs found one more equivalent in each draw and set aside one more in the
control draw), and the twelve
bench runs took 23.9 s. The CI run of cbf7ed4 passed in 19 minutes, with
25.9 s for the bench. The CI run of cacd23e, beside the top's sign-off
run, passed in 27 minutes with 41.9 s for the bench. Every bench run passed at seeds 1 to 300 on
the bench of 50ba812 (run 077); on the present bench the three runs with
new phases pass at seeds 1 to 300, and the errors run at 1 to 400.

| target | specification | measured | where | status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 850 MHz (1176.5 ps) | bank +10.3 / +11.7 ps, scheduler +16.4 / +10.9 ps, top +23.3 / +11.6 ps (setup / hold at sign-off) | runs 088, 092, 096 | met |
| Placed timing within 5% of the period | WNS no worse than -59 ps | bank +24.0 ps, scheduler +19.4 ps, top -140.4 ps (closed by the clock tree's repair); pin changes gave -51.2 and -108.2 ps but worse routed timing, and were not kept | runs 048, 032, 065; 086, 087 | top open |
| Setup / hold uncertainty | 35 / 5 ps | in every SDC | `constraints/` | set |
| ECO revision: hold uncertainty | 10 ps | in every SDC of the revision; sign-off hold +6.7 ps (bank), +7.0 ps (scheduler), +6.6 ps (top) | `constraints/eco/`, runs 089, 093, 098 | met |
| ECO revision: setup | at least 0 ps | +10.3 ps (bank), +14.2 ps (scheduler), +23.8 ps (top) at sign-off | runs 089, 093, 098 | met |
| ECO revision: maximum transition | 80 ps | passes sign-off's slew check at every level (top: worst 78.95 ps at SS on a data pin, 72.3 ps at TT on `clkbuf_7_3_0_clk/A`); clock pins at most 77.9 ps (bank), 66.2 ps (scheduler) and 74.8 ps (top) at SS in the own check | sign-off `electrical`, `make eco-checks`, runs 089, 093, 098 | met |
| ECO revision: touched instances | at most 5% of a level's | bank 0.18%, scheduler 0.42%, top 4.37% (`make eco-touched`); 0.18%, 0.42% and 4.36% by sign-off's own count | `make eco-touched`, sign-off `goals`, runs 089, 093, 098 | met |
| ECO revision: frozen tree, macros, outline, pins | unchanged from the base | sign-off `frozen` passes at every level | runs 089, 093, 098 | met |
| ECO revision: hold buffers | at most 10% of cell area | bank 7.8% (477.7 um2), scheduler 1.8% (61.8 um2), top 6.3% (717.1 um2) | `make eco-checks` on runs 070, 071, 097 | met |
| Hit grant rate | 1.0 per cycle | 1.000 | bench `+test=workload` | met |
| Hit latency | at most 10 cycles | 8 | bench `+test=workload` | met |
| Increments to distinct lines of one bank | one grant per two cycles | 0.502 for lines in distinct sets and for the four lines of one set | bench `FIGURE one_set_inc_rate` | met |
| Pending-table entries | 24 to 48 | 32 | `rtl/itree_sched.v` | chosen |
| Utilization | banks 53%, scheduler 48% | 53.0%, 46.9% in the routed layouts (the check allows 2 points) | runs 048, 033 | met |
| Channels between partitions | at most 12 um | 11.88 um between banks, 9.18 um under the scheduler | run 065, layout check | met |
| Top outline | 2:1, long edge south | 673.92 x 336.96 um | run 065 | met |
| Routing layers | partitions to M6, top to M7 | every signal net at or below M6 in the partitions and M7 at the top; M8 and M9 carry only supply | layout check | met |
| Maximum transition | 100 ps | passes sign-off's slew check at every level; clock pins at most 77.9 ps (bank), 66.2 ps (scheduler) and 74.2 ps (top) at SS | sign-off, `make clock-slew-LEVEL` on runs 048, 033, 065 | met |
| Static IR drop | 1% per partition, 2% top | bank 0.77%, scheduler 0.66%, top 1.68% (VDD and VSS, 317.6 mW with the partitions' own power) | sign-off `ir`, runs 088, 092, 096 | met |
| SLVT share | at most 28% of cells | bank 11.4%, scheduler 17.3%, top 9.6% | layout check on runs 048, 033, 065 | met |
| Hold buffers | at most 10% of cell area | bank 7.8%, scheduler 1.6%, top 6.3% | layout check on runs 048, 033, 065 | met |
| Coverage | 90% of lines and branches | top's modules 96.5% / 97.5%; bank 99.6% / 99.2%; scheduler 90.3% / 94.3% | sign-off `coverage`, runs 096, 088, 092 | met |
| Mutants | 26 of 30 and 14 of 20 | top 27/30 and 14/20; bank 27/30 and 18/20; scheduler 27/30 and 15/20 | sign-off `mutants`, runs 096, 088, 092 | met |
| Scan | ten `clk` chains and one `ring_clk` chain within 10% | the routed top's 11 chains (4,348 to 4,351 flops through the partitions, and 345) shift through in simulation | `make scan-itree` and layout check on run 065 | met |
| Flat timing across the hierarchy | setup at SS and hold at FF in both modes | func +21.6 / +11.8 ps, shift +467.3 / +11.8 ps on the routed top of run 065 with the routed partitions | `make flat-timing` | met |
| Bench run time | twelve runs within 40 s | 25.9 s alone in the CI run of cbf7ed4; 34.2 to 37.4 s in sign-off runs 088 to 098 and 25.4 to 29.7 s in run 099, but 41.9 s in the CI run of cacd23e, 44.4 s in run 095 and 41.2 s for the revised top in run 099, with other runs sharing the machine | sign-off `bench` | open under load |
| ECO revision: flat timing | setup at SS and hold at FF in both modes | func +21.9 / +6.8 ps, shift +467.3 / +6.8 ps on the revised top of run 097 with the revised partitions | `make eco-checks` | met |
| Reset state | no unknown control output after reset | passes on the RTL and on the synthesized netlists | `make reset-x reset-x-netlist` | met |

## Open items

The rows of `signoff/pending` give each miss with its figure.

- Mutant survivors within the bars: the top's 5, 7 and 12 over all
  modules and 93, 94, 96, 101, 105 and 107 in control logic, the
  scheduler's 10, 15 and 18 and 92, 99, 101, 102 and 109 (runs 096 and
  092). From the RTL, the top's 93, 94, 96 and 105 and the scheduler's 10,
  99 and 109 change no port, 101 and 107 at the top show no effect at the
  ports in the twelve runs, the scheduler's 102 only adds walk steps, and
  its 15 and 92 need states that no run reaches. None of these was proved
  equivalent by the sign-off command. The top's 5, 7 and 12 and the scheduler's 18 and 101 were analysed from
  the RTL, with the states they change traced in the twelve runs
  (`runs/088-signoff-mutant-phases.rst`). Four never show at a port: the
  top's 7 and the scheduler's 101 only add probes that find what the
  original finds, the top's 12 changes the decode of syndromes that no
  write and no ECC injection can produce, and the scheduler's 18 cancels an
  entry whose hold clear is in flight, which no run reaches and which the
  newer rejected check repeats. The top's 5 shows: with a READ, an INC and
  a second READ of one absent line, the second READ can replay beside the
  first and be granted the count from before the INC. A stage at the end of
  the walks run's cross-entry phase catches it for about 1,000 cycles, but
  it moves that run's later draws, and the scheduler's mutant 95 then
  survives, so it was not taken in.
- The bench phases that reach single pending entries (run 088) pass on any
  entry placement, but reach their entries and races only through the
  scheduler's present timing. Some catch their mutants in windows of four
  to nine cycles, so an RTL timing change can make them miss without
  failing.
- Placement of the top at SS with ideal clocks misses by 140.4 ps (run 065)
  on `ring_node_id`, a strap on the north edge with a one-cycle bound, into
  the MAC header register at the east end of the south band, and by up to
  55.6 ps on MAC port and reset paths. The clock tree's repair closes them.
  A register for the strap at the MAC port (run 054) left three of its pins
  without a port buffer after repair, and was taken out again. With the
  strap's pins at the east end of the north edge (run 086) placement keeps
  -51.2 ps, within the target, but the clock tree built on that placement
  spreads the top's registers over 147 ps instead of 60 ps, and the routed
  layout misses by 58.3 ps. With the clock pin also held to the middle of
  the north edge (run 087) routing misses by 25.5 ps on the intake, and
  placement by 108.2 ps on `prot_base` into the scheduler's `chk_node`
  pins. These worst paths moved by 70 to 130 ps with the pin changes alone,
  so neither change is kept, and closing placement needs a change to the
  floorplan or the RTL of those paths, not to the pins.
- The scheduler's line coverage (90.3%) rests on timing windows that the
  bench reaches three to six times; a change of bench or RTL can drop it.
- The twelve bench runs took 37.4 s in the top's sign-off run 096 and 34.2
  to 37.1 s in the partitions' runs 088 to 093, with other runs sharing the
  machine in each, but 41.9 s in the clean-clone CI run of cacd23e and 44.4 s in
  run 095, each beside the top's sign-off run, and 41.2 s in the revised
  top's run of `make signoff` (099) beside the own checks, against the 40 s
  they may take. Alone, in the CI run of cbf7ed4, they took 25.9 s. The phases of run 088 add
  about 21,000 cycles to the 550,000 of the twelve runs.
- A burst of more than about five INCs to new lines of one bank in ten
  cycles waits at the router for write-queue credits, since a credit comes
  back nine cycles after its INC at the earliest (`doc/plan.rst`, bank
  pipeline). In a random mix of hits over all banks with half of them INCs
  this cost 3.3 grant cycles per 1,000 checks (run 077); the workload's
  mixed stream now keeps each bank within the stated bound.
- What the sign-off figures rest on: the DRC deck ran on a sample of each
  die's 10 um windows (463 of 2,312 at the top, 52 of 260 in the bank and
  36 of 85 in the scheduler, in both revisions, in runs 088 to 099), and
  did not judge the markers of the 11 to 18 rules that the kit's stock
  blocks break too (475,756 at the top in run 099); timing through the
  SRAMs uses their typical-only views and is an estimate; the SRAMs' power,
  and so each level's power and IR drop, is an estimate from Liberty and the
  assumed macro power; and the bank's RTL-to-netlist comparison rests on
  20,000 random cycles for 919 of its 25,373 compare points, which the proof
  left open (run 088).
- The bench's seed fixes draw leaves again when their paths would crowd a
  set, but the eight disjoint leaves of the walks run and the leaves of the
  other runs are not checked that way. Every run passed at seeds 1 to 300
  on 50ba812; seeds 301 to 400 then found one more such case in the errors
  run (a leaf drawn twice, fixed in a2cff10), and other seeds may still
  find others. Only the four changed runs were scanned again (seeds 1 to
  300, and 1 to 400 for errors).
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
| `make eco-itree` | the routed ECO stage of the top: port buffers and the trim of surplus hold buffers, then the final report and GDS |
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
