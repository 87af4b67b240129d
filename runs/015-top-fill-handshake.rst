Top, third to fifth netlists
============================

The top was synthesized and placed again with the placed views of the bank of run 013 and the
scheduler of run 014 (run 015). Its RTL now registers the fill buffer's request to the router
(``u_fetch.request_*``), spreads a node's ancestors over banks and sets, and fetches each node
once. Synthesis gave 22,769 cells, 8,146 of them registers. The bank row is 5.13 um lower than in
run 011, so the scheduler now stands at y = 233.28 um, 8.37 um above it. The floorplan check
passes.

Run 017 is the same top RTL, placed again once the scheduler had its netlist of run 016.

=============================== =============== =============== ===============
Figure                          011             015             017
=============================== =============== =============== ===============
synthesized cells               22,331          22,769          22,720
setup WNS at SS (ps)            -1,153.7        -1,331.4        -418.2
setup TNS (ps)                  -147,587        -234,378        -115,611
failing endpoints               not counted     415             694
hold WNS at FF, ideal clock     +2.6            +3.7            +2.6
cells of the top (taps aside)   59,026          57,428          57,301
utilization                     not counted     65.3%           65.3%
SLVT share                      9.8%            7.2%            8.3%
overflow after placement        0.0995          0.0997          0.0988
=============================== =============== =============== ===============

Registering the request did not remove the path of run 011. The request register sits in the south
band with the fill buffers, but the router's decision still depends on it in the same cycle, and
the decision comes back to the south band as ``fill_ready``.

Failing paths
-------------

The table takes the worst path of each group. Cells are counted from the start register to the
end, with buffers, and logic cells are those that are not buffers or inverters. The last column
counts the path's cells in the south band (below y = 39.42 um), in the bank row and its channels,
and in the north band (above y = 224.91 um).

================================================= ===== ===== ===== ======== ==========================
Start to end                                      Slack Cells Logic S/row/N  Kind
================================================= ===== ===== ===== ======== ==========================
``u_writeback.state0`` to ``u_fetch.request_*``   -1331 79    8     21/19/39 write-back availability
and ``g_buffer[*].state``                                                    decides the fill in the
                                                                             north band, and the
                                                                             answer returns south
``u_writeback.state0`` to                         -1180 81    7     15/16/50 the same, into the
``u_router.g_transport[*]`` (240 ends),                                      router's registers
``credits``, ``bank_valid``
``u_writeback.state0`` to ``u_sched/op_ready``,   -633  53    7     15/5/33  fill priority decides the
``alloc_valid``, ``u_intake.ready_q``                                        scheduler's and the
                                                                             intake's handshakes
``u_reset_ctrl.u_por_sync.second_stage`` to       -316  49    11    20/11/18 reset logic in the north
``u_link.credits_owed``, ``u_fetch.g_buffer``                                band between two south
                                                                             band ends
``u_reset_ctrl.running`` to ``chk_ready``         -275  19    2     2/6/11   reset state from the south
                                                                             band gates a west pin
``u_reset_ctrl.rst_out`` to ``u_bank3/rst``,      -173  20    2     4/5/11   one register for every
``u_bank0/rst``, ``u_bank2/rst``                                             partition's reset
``u_fetch.walk_value_q`` to                       -99   39    25    31/3/5   fetch unit, within a cycle
``u_fetch.walk_previous_b``
``u_bank3/rsp_counter`` to                        -54   27    3     3/6/18   bank result across the die
``u_fetch.probe_counter_q``
``u_mac_port.mac_req_data`` to ``mac_req_data``   -27   16    2     16/0/0   MAC register 330 um west
                                                                             of the MAC pins
``u_regs.prot_base`` to ``u_intake.check_direct`` -14   41    23    0/0/41   region check in the intake
``u_fetch.g_buffer[*].minus`` to                  -14   33    13    33/0/0   verify value into the MAC
``u_mac_port.mac_req_data``                                                  beat
================================================= ===== ===== ===== ======== ==========================

The worst path runs from the south band up to the north band and back. Its logic is the
write-back unit's ``wb_avail`` (south band), the router's ``fill_go`` and priority (north band, at
x = 226 to 233 um, in the channel under the scheduler), and the fetch unit's ``request_load`` and
request select, which placement left half way, in the channel between ``u_bank0`` and
``u_bank1`` (y = 122 um)::

     0.0    0.0 ^ u_writeback.state0[0]$_DFFE_PP_/CLK     (229.4, 38.6)
     6.7  206.2 v _27273_/Y (INVx2_ASAP7_75t_SL)           (231.5, 38.3)
    35.5  855.3 v _27276_/Y (OA22x2_ASAP7_75t_SL)          (229.8, 225.7)
    11.1 1299.2 v _27283_/Y (INVx2_ASAP7_75t_SL)           (225.7, 225.7)
    18.7 1791.2 v _31414_/Y (AND2x4_ASAP7_75t_SL)          (155.5, 122.6)
   104.2 2440.9 ^ load_slew37926/Y (BUFx2_ASAP7_75t_L)
              2441.6   data arrival time     u_fetch.request_node[4]   (217.7, 25.9)
             -1331.4   slack (VIOLATED)

One crossing from the south band to the north band took 649 ps here, through 20 buffers.

A second analysis with the write-back state taken out of timing (a what-if, not a constraint)
shows the next layer: ``u_fetch.request_buffer`` to ``u_fetch.request_node`` at -984 ps (66 cells,
8 logic). The request is not a plain register output. ``fill_valid`` masks it with
``engine_hold_all[request_buffer]``, and ``fill_dirty`` selects by ``request_buffer``, so the
router's decision still starts in the south band.

Second placement
----------------

Run 017 missed by 418 ps where run 015 missed by 1,331 ps, on the same top RTL. Only the
scheduler's view had changed, and with it the timing weights of global placement. The same
groups fail, so the figure says more about where placement happened to leave the few logic cells
between the bands than about the RTL. In run 017 the reset from the core reset synchronizer
(``u_reset_ctrl.u_rst_sync.second_stage``) joins the worst groups:

================================================ ====== ===== ===== ======== =======================
Start to end                                     Slack  Cells Logic S/row/N  Kind
================================================ ====== ===== ===== ======== =======================
``u_writeback.state0`` to ``u_fetch.request_*``  -418   51    7     16/6/29  write-back availability
and ``g_buffer[*].state``                                                    and the fill decision
``u_reset_ctrl.u_rst_sync.second_stage`` to      -409   41    9     31/10/0  reset into the MAC
``u_mac_port.mac_req_data`` (253 ends)                                       framing
``u_reset_ctrl.u_rst_sync.second_stage`` to      -403   45    10    15/20/10 reset logic in the north
``u_link.credits_owed``, ``u_fetch.g_buffer``,                               band between two south
``u_writeback.state*``                                                       band ends
``u_fetch.request_buffer`` to                    -388   51    14    19/5/27  request hold and select
``u_fetch.g_buffer[*].state``
``u_writeback.state0`` to                        -352   49    7     10/3/36  the same, into the
``u_router.g_transport[*]`` (156 ends)                                       router's registers
``u_writeback.state0`` to ``u_sched/op_ready``   -206   36    7     10/3/23  fill priority decides the
                                                                             scheduler's handshake
``u_bank3/rsp_counter`` to                       -119   29    4     3/5/21   bank result across the
``u_fetch.probe_counter_q``                                                  die
``u_reset_ctrl.u_rst_sync.second_stage`` to      -97    16    3     3/8/5    reset state gates a west
``chk_ready``                                                                pin
================================================ ====== ===== ===== ======== =======================

The partitions' resets and the MAC output pins meet in run 017. They depend on placement as much
as the rest, so the fixes below still cover them.

Fourth netlist
--------------

Run 021 took the next top RTL, which registers each bank's result in the channel at the bank's
north edge before the fetch unit uses it, and the scheduler of run 020, 24 um wider. Synthesis gave
23,410 cells, 8,484 of them registers. Placement repair added 18,000 more buffers than in run 017.

=============================== =============== ===============
Figure                          017             021
=============================== =============== ===============
synthesized cells               22,720          23,410
setup WNS at SS (ps)            -418.2          -1,314.4
setup TNS (ps)                  -115,611        -830,556
failing endpoints               694             2,568
hold WNS at FF, ideal clock     +2.6            +1.6
cells of the top (taps aside)   57,301          75,767
utilization                     65.3%           67.0%
SLVT share                      8.3%            10.4%
overflow after placement        0.0988          0.0996
=============================== =============== ===============

The fill decision and the reset no longer lead. Most failing paths now lie in the south band
itself, between units that placement spread along its 583 um:

================================================ ====== ===== ===== ======== =======================
Start to end                                     Slack  Cells Logic S/row/N  Kind
================================================ ====== ===== ===== ======== =======================
``u_fetch.upg_counter_in`` to                    -1314  49    22    28/9/12  upgrade counter compare
``u_fetch.upg_previous_q``                                                   in the fetch unit
``u_fetch.g_buffer[*].minus`` to                 -1256  55    13    43/11/1  verify value into the
``u_mac_port.mac_req_data`` (250 ends)                                       MAC beat
``u_fetch.walk_value_q`` to                      -1107  52    24    25/6/21  fetch unit, within a
``u_fetch.walk_previous_b``                                                  cycle
``u_fetch.request_buffer`` to                    -831   43    7     25/17/1  fill data select into
``u_router.bank_fill_data`` (499 ends)                                       the router's fill bus
``u_bank3/wb_valid`` to                          -697   33    4     19/8/6   eviction of the east
``u_writeback.counters*`` (836 ends)                                         bank into the buffers
``u_bank0/rsp_op``, ``rsp_valid`` to             -562   48    8     19/3/26  bank result into the
``u_writeback.mac*``, ``poison*``                                            write-back buffers
``u_writeback.state0`` to                        -550   37    5     32/3/2   write-back select into
``u_link.md_req_data`` (351 ends)                                            the link
================================================ ====== ===== ===== ======== =======================

The south band holds 40,761 cells on 4,907 um2, 22% of its area, so it is not crowded. Its paths
are long because the 512-bit buses join units that lie far apart along the band: in the worst MAC
path, 42 of the 55 cells are buffers and inverters, and the 27 of them that drive 10 fF or more
take 1,394 ps. Besides the RTL fixes below, the south band needs a floorplan of its own, with a
region for each unit in the order of the data flow (link, fill buffers, fetch compare, MAC
framing at the east end, write-back buffers), and the write-back buffers as close to the middle
of the bank row as the link allows. The eviction and result buses of the east bank also need a
register stage on their way to the write-back unit, as the bank results to the fetch unit now
have. The ``minus`` and ``walk`` paths need the registers that run 005 proposed.

Fifth netlist
-------------

Run 022 took the RTL that registers every crossing between the bands and gives the bands their own
resets. The router now decides fills from a copy of the fetch unit's request (``u_router.copy_*``),
and the fetch unit sees the answer from the router's registers. Synthesis gave 23,561 cells, 8,559
of them registers, and estimated a miss of 3 ps.

=============================== =============== ===============
Figure                          021             022
=============================== =============== ===============
synthesized cells               23,410          23,561
setup WNS at SS (ps)            -1,314.4        -808.1
setup TNS (ps)                  -830,556        -107,716
failing endpoints               2,568           349
hold WNS at FF, ideal clock     +1.6            +4.1
cells of the top (taps aside)   75,767          58,053
utilization                     67.0%           66.1%
SLVT share                      10.4%           6.9%
overflow after placement        0.0996          0.0994
=============================== =============== ===============

The south band paths of run 021 are gone. 298 of the 349 failing endpoints start at
``u_router.copy_valid``, which placement left at (287.8, 100.4) um, half way up the channel between
``u_bank1`` and ``u_bank2``, because its data comes from the south band and its loads are in the
north band. Its path to the router's decision is then half a crossing, and the decision reaches
``u_sched/op_ready`` (-808 ps, 32 cells, 8 logic), the router's transport registers (-582 ps,
244 ends) and the intake (-350 ps). ``u_router.fill_grant``, whose loads are in the fetch unit,
went to the south band as intended. The rest are the bank result copies in the channels (-152 ps)
and the reset from the port synchronizer (-123 ps, 43 ends).

The crossing registers must stand at the far end of their crossing. We tried to keep each unit's
registers in its band by placement regions (the router, intake, result, direct, register, root
and ring units north of the bank row, and the fetch, write-back, link and MAC units south of it).
Only registers carry their unit's name in the netlist, so their logic stayed free, and the trial
missed by 5,560 ps with 125,194 cells. It is not in the flow. A region that holds only the
router's ``copy_*`` registers and the north band's other crossing registers is the next trial. A
common prefix for the crossing registers in the RTL would let the floorplan find them by pattern.

What would fix them
-------------------

These were written after run 015. The RTL of run 022 takes up the crossings and the resets.

No floorplan change can fit a round trip across the bank row into one cycle. The row is 186 um
high, and the only ways through it are the three channels of 11.88 um and the die's sides. The
fixes are in the RTL:

- Register the write-back availability for the router: a flop that holds ``wb_avail`` for the next
  cycle, computed from the next buffer states and this cycle's ``wb_reserve``.
- Drive ``fill_valid``, ``fill_node``, ``fill_bank``, ``fill_dirty`` and ``fill_failed`` straight
  from registers. The engine's hold and the dirty selection can be folded into the request
  register a cycle earlier.
- Return the router's take as a registered pulse, and mask the request in the router for the
  cycle after a take. Fills then issue at most every other cycle, and a verified fill already
  takes four beats of the MAC port. A request register in the north band with a registered
  credit back to the fetch unit would serve as well.
- Give each partition its own copy of ``rst_out``, beside its ``rst`` pin on the bank's north edge
  or the scheduler's west edge. The bank and the scheduler take 876.5 ps of the cycle for their
  reset, so the top has only 300 ps.
- Gate ``chk_ready`` with a copy of ``running`` that stands at the west edge.
- Give the link, fetch, write-back and MAC units local reset registers in the south band, so that
  the synchronizers' fan-out does not turn through the bank row or the north band.
- Register bank results once in the channel before the fetch unit's probe register (as proposed
  in run 005). The RTL of run 021 does this.

Two are for the floorplan, once the RTL is fixed: the MAC output registers (``u_mac_port``) should
be kept at the east end of the south band by a region, since placement pulls them 330 um west
toward the fetch unit, and the fetch unit's walk registers should be kept in the south band.

Synthesis also warns that ``u_fetch.request_bank`` and eight other registers have no reset and
choose a bank in runs from power-up, which shows as x in a gate-level simulation.

Not checked
-----------

The partitions are timed by views of their placements with ideal clocks, so the figures are
estimates. Clock tree, routing and flat timing were not run. The what-if analysis and the region
trial above are not part of the flow. The early sign-off runs on the placed DEFs of runs 015, 017
and 022 passed (lock, placement, sdc, constrained and exceptions). The one of run 021 was stopped
once run 022 replaced it.
