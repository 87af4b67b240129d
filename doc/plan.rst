itree plan
==========

itree is the integrity-tree controller for one DDR5 channel. It keeps an
8-ary counter tree over the channel's 64 GiB protected region, caches tree
nodes in four banks, and answers each check from the channel scheduler with
the protected line's counter. Missing nodes are fetched over the metadata
link and verified by the shared MAC engine. Dirty nodes are signed by that
engine and written back. The block is built on ASAP7 at 850 MHz and is
hardened as a top with five partitions. What the ports do is specified in
itree interface, and this document is the design behind it.

Figures marked (est.) are planning estimates. They are replaced by measured
ones after the first synthesis and placement.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 20 16 24 14 12 14

   * - Level
     - Module
     - Instances
     - Cells (est.)
     - Utilization
     - Signal layers
   * - top
     - ``itree``
     - 1
     - 13,500 to 14,500 own
     - set by outline
     - M2 to M7
   * - bank partition
     - ``itree_bank``
     - ``u_bank0`` to ``u_bank3``
     - 22,000 each
     - 53%
     - M2 to M6
   * - scheduler partition
     - ``itree_sched``
     - ``u_sched``
     - 19,000
     - 48%
     - M2 to M6

Partitions have only ``clk``, a pipelined synchronous reset ``rst`` (active
high), ``scan_en``, ``scan_in[1:0]`` and ``scan_out[1:0]`` besides their
function ports. SRAMs, clock gates and synchronizers are instantiated only
through the wrappers ``itree_sram_256x64``, ``itree_sram_64x28``,
``itree_rf_32x46``, ``itree_rf_64x64``, ``itree_clock_gate``, ``itree_sync``
and ``itree_reset_sync``.

Tree and node format
--------------------

The protected region is 2^30 lines of 64 bytes from the line address in
PROT_BASE. A check's offset o (30 bits) selects its leaf counter. Level k
(0 to 7) has 2^(27-3k) nodes, and the level-k node on o's path has index
``o >> 3(k+1)`` and slot ``(o >> 3k) & 7`` for the child below it. The 64
level-7 nodes have their parents in 64 root counters on chip. A node id is
``{level[2:0], index[26:0]}``.

A node is 512 bits: eight 56-bit counters and a 64-bit MAC, with word i
holding counter i and MAC byte i. The MAC covers ``{node id, parent counter,
counters}``, so a node copied from another place or an older version fails.
The channel number selects the engine's key, so a node copied from another
channel fails as well. In memory the node of level k lies at ``TREE_BASE +
LEVEL_OFFSET[k] + index``. The tree takes about 1.14 x 2^27 lines (9.1 GiB).

While a cached node is dirty its MAC field holds ``{8'h00, new parent
counter}``, and the MAC is computed only when the node is written back. A
parent counter of 0 means that the node has never been written, so such a
node is installed as all zeros without a link read or a MAC check. This is
how the tree starts after a core reset, when every root counter is 0.

Counters saturate at 2^56-1. An INC of a saturated leaf counter is granted
with status SATURATED and writes nothing.

Address and bank mapping
------------------------

Levels are taken in pairs, and p = ``level[2:1]`` moves a node to another
bank and set:

- bank ``index[1:0] ^ p``
- set ``index[7:2] ^ {p, p, p}``
- tag ``{level, index[26:8]}`` (22 bits)

Leaves and level-1 nodes (p = 0) keep bank ``index[1:0]`` and set
``index[7:2]``. Eight sequential protected lines share a leaf node, and the
next eight go to the next bank, so streams spread over all four banks. A tag
SRAM word is ``{valid, dirty, tag[21:0], parity[3:0]}``.

Without the level term, the path of offset 0 (or 3FFFFFFF) put all eight nodes
in one set of four ways, and an upgrade, which needs the whole path present,
never finished. With it, no offset puts more than four nodes of its path in
one set, and only 374 x 8 of the 2^30 offsets reach four (counted over every
offset). Within a bank the tag and the set give the index, so a victim's id is
rebuilt from the FILL's node and the victim's level.

Top units
---------

Intake
  Registers ``chk_*`` at the west edge. In the next cycle it subtracts
  PROT_BASE, checks the range and the op, forms the node id of every level
  and the bank, and presents the leaf node to the scheduler's node filter.
  The result waits in a decode register until the router takes it.
  ``chk_ready`` is registered and falls early enough that a check is never
  taken without room for it.

Router
  One issue slot per cycle into the four banks, the root unit and the direct
  pipe. Fills go first, then scheduler operations, replays and error
  retirements, then new checks. A new check issues only when the scheduler
  offers a free entry, ``chk_block`` is low and, for an INC, its bank has a
  write-queue credit. Out-of-range and malformed checks go down the direct
  pipe, take no entry and return a RANGE grant. The router keeps four
  write-queue credits per bank and spends one for every INC, PINC, DIRTY and
  FILL. An INC check issued right after an INC check of the same node spends
  none and is marked as a merge for the bank, because it either joins that
  one's queue entry or is rejected as that one was. A FILL also needs a free
  write-back buffer. The router counts the free buffers itself, takes one at
  issue and adds those that the write-back unit gives back. A FILL carries its
  fill buffer as its tag.

  The router decides a FILL from a copy of the fetch unit's request registers,
  taken at the north band, and from its own registers only. It answers with a
  registered grant, or with a refusal while the upgrade engine holds the node
  or has incremented its parent and the request is clean. The copy is ignored
  for three cycles after an answer, until the fetch unit has formed its next
  request, so a FILL can issue at most every fourth cycle.

  A check whose ``chk_block`` was seen low keeps that clearance while it waits
  for a credit or a higher priority, so the filter does not cost a cycle
  after every stall.

Root unit
  The 64x64 two-port register file of root counters. It answers PROBE and
  PINC of level-7 parents with the latency of a bank and is cleared in 64
  cycles after every core reset. A ring load of ROOT_VALUE is written
  between the unit's own writes.

Result return
  Bank results are registered at the bank's north edge and cross the top in
  one cycle. Because every target has the same latency and the router issues
  one operation per cycle, the results merge into one bus without
  arbitration. The bus feeds the grant register at the west edge and the
  scheduler.

  The fetch unit does not take the bus. Each bank's result is registered once
  more in the channel at the bank's north edge, and the root unit's beside it.
  These copies are merged on the way south and registered again at the fetch
  unit, so a walk step's PROBE result and a FILL's DONE reach the buffers two
  cycles after the bus. The router delays the walk outcome for the fetch unit
  by the same cycle, and the grant path keeps its latency.

Fetch unit
  Four fill buffers, each holding ``{node, state, parent counter,
  verify-minus-one, install-dirty, 512-bit data}``. They are also the link
  receive buffers, so the block grants four response credits. A node match
  on the buffers keeps each node reserved once. The match takes a cycle of its
  own, and the reservation is made in the next, so the outcome reaches the
  router three cycles after the walk step. The unit adds the node's memory
  address, sends the link read with the buffer as tag, frames the verify,
  compares the MAC and issues the FILL. The FILL request, its dirty choice and
  its 512-bit data are registered here and held until the router's answer
  arrives, and the data register drives the banks' ``fill_data`` pins. It
  loads two edges after the request through a registered one-hot select,
  which is when the router's transport register loads at the earliest, so a
  bank samples the same data in the same cycle as before. The
  copy at the router and the answer's way back cost one cycle before the issue
  and two after it. A read waits while a write-back buffer holds an unsent
  write of the same node.

  Every buffer that issued a FILL keeps its node until the FILL's DONE is
  back and its wakes are sent, and then for 12 cycles more. A walk step picked just before the fill wake reaches
  its reservation several cycles later. Until the buffer has sent its wakes
  the step is answered 1 (already reserved) and descends on the wake. After
  that it is answered 3 (filled a moment ago), reserves nothing and descends
  at once, so a walker that comes after the wake never waits for it. The engine's ``upg_*`` outputs are registered at the unit before any
  compare.

  A node that fails the compare is still issued, as a failed FILL
  (``req_fill_failed`` at the bank). A walker can fetch a node that another
  walker has filled in the meantime and that the upgrade engine has made
  dirty, and memory then holds a copy signed with the old parent counter.
  Such a buffer wakes the waiters only after the FILL's DONE returns, with a
  fill wake if the bank dropped the FILL and with an error wake if the bank
  found the node absent. Every other fill wake goes out when the FILL leaves
  the router.

Write-back unit
  Two write-back buffers filled from a FILL's victim over the south bus. A
  buffer is given back to the router by a registered count when its write has
  gone out, or when a FILL's DONE from the result copies brought no victim. The
  unit frames the sign with the parent counter stored in the victim's MAC
  field and sends the link write with the MAC, inverted when the victim is
  poisoned. The first poisoned node id is latched for ERR_NODE.

MAC framing
  One frame at a time, header then three beats, shared by the fetch and
  write-back units, which take turns when both have a frame. Each unit
  decides its own frame start from a registered copy of the port's free
  state and hands over its whole message with its own buffer tag, and the
  port cuts the beats. The header carries ``ring_node_id`` as the channel.

Link credits
  A request credit counter (4 bits) and a response-credit return queue. Both
  are cleared by ``por_n`` only.

Ring node and registers
  A two-beat frame node in the ``ring_clk`` domain with fixed two-cycle
  latency. Register writes cross into the core by a four-phase handshake
  whose ring-side holding register ``{reg, data}`` is not reset. The core
  keeps its own copies of PROT_BASE, TREE_BASE, ROOT_INDEX and ROOT_VALUE_LO,
  and ERR_NODE is copied back to the ring side once it is set.

Reset synchronizers and sequencer
  One ``itree_reset_sync`` per reset and clock (``por_n`` on ``clk``,
  ``ring_rst_n`` on ``ring_clk`` and a copy on ``clk``), more pairs for
  ``por_n`` and ``rst_n`` at the check port and for ``por_n`` at the link and
  MAC ports, a plain ``itree_sync`` that brings ``rst_n`` to the sequencer,
  and the sequencer described in `Resets`_.

Bank partition
--------------

A bank holds 64 sets of 4 ways (16 KB). Its memories are four 64x28 tag
SRAMs (one per way), eight 256x64 data SRAMs (SRAM i holds word i of every
line at address ``{set, way}``) and a ninth 256x64 SRAM of SEC-DED check
bytes (byte i for word i). A counter access therefore touches one data SRAM
and the check SRAM. Pseudo-LRU (3 bits per set), the hold flag and the
upgrade-wait flag (one each per line) are flops.

.. list-table:: Bank pipeline
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - B0
     - Request register at the bank's north edge, tag SRAM address.
   * - B1
     - Tag SRAM out, compare, hold, upgrade-wait and dirty test, data and
       check SRAM address (or a hit in the write queue or in B3).
   * - B2
     - Data and check SRAM out or forwarded word, SEC-DED correction.
   * - B3
     - Increment, saturation and word test, new check byte, write-queue
       update, flags of a clean INC, result register.

A request presented at the bank's pins is in the result register four edges
after its B0 register loads. The bank takes one request per cycle and has no
back-pressure. Every result field is zero while ``rsp_valid`` is low, so the
top merges the results of the four banks and the root unit by OR, with no
valid gating on the long wires from the bank edges to the grant register.

Write queue and bypass
~~~~~~~~~~~~~~~~~~~~~~

Every SRAM has one port and no write mask. Writes go to a write queue of four
entries, each holding whole data words and the whole check word of one
``{set, way}``. A later write to the same line merges into its entry. A read
that the queue or B3 covers takes the word from there and leaves the SRAM
free. The queue entry of the line is found by set and tag in B0, and in B1
the SRAMs of the words that it holds stay unread and that entry does not
drain. B3 forwards to B2 by ``{set, way, word}``, so two operations on one
counter a cycle apart see each other's result. Each SRAM drains its queued
word in its own idle cycles. The router reserves an entry for every
operation that may write (four credits per bank), and the bank returns the
credit by ``wq_credit`` when the operation wrote nothing, merged, or its
entry drained. A merge-marked INC brought no credit and returns none. A fifth,
spare entry is taken in B0 by an operation that needs a new entry, whose
credit then returns at once, and it is free again when it drains.

An entry is freed once its words and its tag have drained, unless the
operation in B0 finds its line, the operation in B1 found it in B0, or B2 or
B3 is about to write it. A FILL in B1 holds every entry of its set, because it
takes over the entry of its victim's way, whose tag it does not share. Any
other operation in B1 can merge only into an entry that B0 found or that B2
holds. When every operation of a set held all the entries of that set, INCs
to the four lines of one set, issued every other cycle, left no cycle in
which an entry could be freed, and they ran at 0.401 grants per cycle. With
release by line they run at one grant per two cycles.

An operation that takes an entry of its own (a new entry or the spare) costs
a read and a drain of the check SRAM. The bank never returns the credits of
two such operations in consecutive cycles, and other credits fill the cycles
between. Credits
returned back to back let the router issue these operations in bursts, and
the drains then waited behind the reads (0.42 grants per cycle for INCs to
distinct nodes of one bank). Returned every other cycle, they keep the reads
apart, each drain falls between two reads and the stream runs at one grant
per two cycles.

A credit comes back to the router nine cycles after its INC issued at the
earliest: the check SRAM is read in B1 three cycles after issue, the new word
can drain three cycles later, the entry retires in the next cycle, and
``wq_credit`` and the router's count take two more. Four credits and the spare
therefore carry about five INCs to new lines of one bank in any ten cycles,
just over one grant per two cycles. A denser burst waits at the router for a
credit while the check SRAM may be idle, because the words in flight are not
yet written. In random mixes of 100,000 hits over all banks, on the 512
present lines of 64 dirty leaves and with half of them INCs, such bursts cost
3.20 to 3.56 grant cycles per 1,000 checks at bench seeds 1 to 7 (run 114);
other seeds give other figures.

SEC-DED uses eight check bits per 64-bit word. A single-bit error is
corrected on read, and the corrected word is stored by the next write of the
line. A double error sets ``rsp_error`` and the operation writes nothing.

Victims are chosen as the first invalid way, else by pseudo-LRU. A FILL of a
node that is already present drops itself (``fill_dropped``). Otherwise it
reads the victim if the victim is dirty, sends it out on ``wb_*`` with its
DONE result and writes the new line.

A failed FILL is dropped in the same way when its node is present, and the
cached line stands. When the node is absent it installs nothing and takes no
victim, and its DONE has ``rsp_error`` set. It never uses an armed ECC
injection.

.. list-table:: Bank operations
   :header-rows: 1
   :widths: 8 10 82

   * - Code
     - Op
     - Rule
   * - 0
     - READ
     - Hit on a line neither held nor upgrade-waiting: GRANT with the counter.
   * - 1
     - INC
     - Hit on a dirty line neither held nor upgrade-waiting: GRANT with the
       counter plus one, or SATURATED. On a clean line: GRANT with
       ``rsp_error`` for an uncorrectable word, SATURATED for a counter at
       2^56-1, else REJECT CLEAN, and a replay rejected CLEAN also sets the
       line's upgrade-wait flag.
   * - 2
     - PROBE
     - Read a slot of a node (the parent in a walk). PROBE_HIT with counter
       and dirty bit, or PROBE_MISS.
   * - 3
     - PINC
     - Increment a slot of a dirty node. DONE with the new counter, or
       MISS_OP.
   * - 4
     - DIRTY
     - Mark a node dirty, store the value in its MAC field, clear its
       upgrade-wait flag. DONE or MISS_OP.
   * - 5
     - FILL
     - Install a node clean or dirty, set its hold. DONE, possibly with a
       victim or ``fill_dropped``. A failed FILL never installs. It is
       dropped when the node is present, else its DONE has ``rsp_error``.
   * - 6
     - HCLR
     - Clear the hold and upgrade-wait flags of a node. DONE.
   * - 7
     - NOP
     -

A new (not replayed) check on a held line is rejected HELD and changes
nothing. Any check on an upgrade-waiting line is rejected UPWAIT, and a miss
is rejected MISS. A new check rejected for any reason on a present line sets
the line's hold. Replays pass the hold but not the upgrade-wait flag.

An INC on a clean line that passes both flags is decided in B3, after its
word has been corrected and its counter tested, because an uncorrectable word
or a saturated counter is granted at once and must leave the line's flags as
a grant does. It changes no flag in B1. When B3 rejects it CLEAN, B3 sets the
line's hold, and for a replay the upgrade-wait flag, through a second write
port of the flag registers, which reaches any set. Until then every check
that hits the same line in B1, replays included, is rejected HELD. An op in
B1 that evicts that line or clears its flags while the INC is in B2 cancels
both writes, and a DIRTY of the line cancels the upgrade-wait flag. When B3
and B1 write one set in the same cycle, B3's flags are applied first.

Scheduler partition
-------------------

The pending table has ``PENDING_ENTRIES`` entries. Each entry keeps in flops
its awaited node, its line's slot, wait kind, walk level, state and its rows
of the age matrix and of the leaf links. The payload ``{op[1:0], id[13:0],
offset[29:0]}`` sits in the 32x46 two-port register file. An entry is
allocated when the router issues a new check into it and is freed on the
check's grant.

Release loop
  In one cycle a registered wake or result is matched against every entry,
  ready bits are set and the oldest requester is picked by the age matrix.
  The loop ends at the pick. Each entry keeps a one-bit record that it was
  picked, which is applied to its state at the start of the next cycle, so
  the entry's state is the same as if it were updated in the loop. Which
  entry was picked is registered, and its leaf, level and action are read
  out of the entry in the next cycle, away from the loop.

  The pick addresses the payload register file. Its read goes into a pick
  stage and then into the offer register that drives every ``op_*`` and
  ``err_*`` port, because the register file's clock-to-output leaves no
  room for a port path. A replay, walk step, hold clear, error retire or
  engine op therefore reaches the router two cycles after its pick.
  Independent ops still issue one per cycle.

Inputs
  Every input is registered at the pin. ``alloc_entry`` is decoded one-hot
  after its register, so an allocated entry becomes valid one cycle after
  the router issues the check, which the free-entry exclusion already
  covers. ``op_ready`` reaches only the pick stage, the offer register, the
  register file's read enable and the engine, not the entries. The result's
  entry is decoded one-hot and the wake shifted to its leaf position at the
  input register. Clock gates take their enables from registers only.

Rejects
  HELD makes the entry ready at once. MISS starts a walk from the leaf node,
  or replays again if the leaf was filled since the pick. CLEAN and UPWAIT
  replay once after a first issue, so that an INC's replay, not a younger
  check, sets the upgrade-wait flag. After a replay they make the entry wait
  for the leaf's made-dirty wake. Every entry that waits for that wake asks
  for the upgrade engine while the engine is idle and has no other owner,
  and the oldest one starts it.

Leaf order
  A replay or an error retire waits while an older entry of its line is
  pending, and while an older entry of its leaf is pending when either of
  the two is an INC. Without this a replay that misses lets a younger
  replay of the same line pass it, behind an eviction that dropped the
  upgrade-wait flag or behind a fill that lands between the two. A younger
  READ whose fill wake comes while an older one's walk step is still out
  would replay first, and an entry whose walk fails would retire ahead of
  older ones whose walks reach the bad word later. Walk steps do not wait.
  Each reject of a leaf check records, in a link bit per pair of entries,
  which entries it must follow, from the leaf compare that the result makes
  anyway and a compare of the slots beside it. Every older entry was
  allocated before that result, so the record is complete when the entry
  next retires, and the age matrix tells which of two linked entries goes
  first. The order is registered, to keep its reduction out of the release
  loop, so a retire waits for the two cycles after its reject. READs of
  different lines of a leaf still drain back to back, while the checks of
  one line, and the INCs of a leaf, retire one per round trip.

Walks with fetch reservations
  A walk step for node X is a PROBE of X's parent that also asks the fetch
  unit to reserve X. The reservation is settled three cycles after the
  router issues the step and comes back with its result. The outcomes are:

  ========  =============================================================
  outcome   meaning and the walker's next step
  ========  =============================================================
  0         reserved now: after a PROBE_HIT the fetch unit fetches X with
            the probed counter and the walker waits for X's fill. After a
            PROBE_MISS it drops the reservation and sends a released wake,
            and the walk climbs to the parent.
  1         already reserved: the walker waits for X's fill
  2         no buffer free: the walker waits for ``buf_free``
  3         X was filled a moment ago and nothing is reserved: the walker
            descends as on X's fill
  ========  =============================================================

  The walkers released by a PROBE_MISS walk again on their own and so meet
  any error of the parent themselves. After each fill the walk descends one
  level, and at level 0 the entry replays.

Wake record
  Each entry records the wakes of its awaited node and of that node's
  parent, and ``buf_free``, from its pick to its result. A wake that
  overtook the op is therefore not lost, and a walk step that found no
  buffer is issued again at once when a buffer was freed meanwhile.

Upgrade engine
  One engine for the block, holding ``{node, walk subject, state, parent
  incremented, new counter}``. It climbs by PROBE to the lowest dirty
  ancestor or the root, then descends: PINC of the parent's slot gives the
  new counter c, and DIRTY stores c in the child. A PINC answered MISS_OP
  (parent missing or clean) sends the engine back to its climb, so that the
  owner never walks for a parent that is present. If DIRTY misses, the
  engine fetches the node itself. While the parent has been incremented,
  any fetch of the engine's node verifies against c - 1 and installs the
  node dirty holding c. Such a made-dirty wake ends the engine's DIRTY step
  or its fetch, also when the node has been evicted again since. When the
  engine's own walk step finds the parent missing, the walk subject climbs
  to the parent, which is fetched like any other node, and comes back
  down. The engine starts one cycle after its pick, and upgrade requests
  are held back for that cycle. It records wakes from entering a step
  rather than from loading its op, since the op can wait for the router, and keeps its
  node's made-dirty wake from the DIRTY step until the node changes. A miss
  during the climb ends the upgrade before anything is incremented, and the
  owner walks for the missing node first. The engine stays busy until the
  leaf's made-dirty wake, which releases the waiters.

  The entry that starts the engine owns it until the entry's check is granted
  or retires with an error, or a reset clears the table. Meanwhile only the
  owner can start the engine again, after its walks, and the other waiters
  keep waiting without fetching anything. A flop (``owned``) marks the engine
  as kept, and each entry's engine request compares the entry with the
  owner. Upgrades are therefore served one check after another. In the
  ``evictions`` run a table full of INCs that each climb to a fresh root
  waits up to 12,400 cycles for its last grant.

Hold clear window
  When the last entry of a leaf node retires after a reject, it keeps its
  slot and counts down seven steps of two cycles, longer than the longest
  issue-to-reject time, and then issues HCLR. A reject for the node cancels
  the countdown, and the rejected entry arms its own when it retires. An
  entry that retires with an error hands the hold on in the same way.

New-check node filter
  The intake presents the leaf node of the next new check on ``chk_node``.
  Each entry registers its compare with ``chk_node`` in two halves, and
  ``chk_block`` is the reduction of those registers. It is 1 when that node
  has an entry that has been rejected, which includes one still counting
  down to its HCLR. It answers the previous cycle's ``chk_node``, as the
  single register before it did. The
  router keeps the check back meanwhile, so a busy node drains its waiters,
  clears its hold and then serves hits at full rate.

Protocol rules
--------------

- A READ is granted on a present line that is neither held nor
  upgrade-waiting. An INC is granted only on such a line, and OK only when
  the line is dirty. Every other check is rejected and parked. Checks on
  one protected line take effect in arrival order: the hold keeps new
  checks behind parked ones, the upgrade-wait flag keeps a check behind an
  INC that waits for its upgrade, and the scheduler retires the entries of
  a line in age order, and those of a leaf whenever an INC is among them.
- A node is fetched once however many walks need it, and a fill of a
  present node drops itself. A walk step never starts a fetch of a node
  whose FILL has just been issued: until the fill's wakes are sent it finds
  the node reserved and its walker sees the wake, and from then until the
  buffer is freed the fetch unit must answer it with outcome 3.
- At most one upgrade runs at a time, so a parent slot is incremented
  exactly once for each child that becomes dirty.
- A dirty victim is signed with the parent counter stored in it and written
  back without waiting for any other node. Every fill and every write-back
  therefore finishes, and walks and upgrades climb strictly towards the root.
- An upgrade needs each node of its path, from the leaf up to the lowest
  dirty ancestor, present when its climb probes it, and a FILL takes the
  pseudo-LRU way even when that line is held or dirty. Two upgrades that
  took turns at the engine could therefore evict each other's path for good
  (two leaves, their level-2 nodes and a shared level-5 node are five nodes
  for four ways). The engine is therefore kept for its owner until the
  owner's check leaves the table. Any other entry's walk fetches at most
  the nodes of its own path before the entry replays, and an entry that
  then needs an upgrade waits without fetching. Once those walks have
  ended, the only fills into the owner's sets are the owner's walks and the
  engine's own fetches. The owner's path alone has at most four nodes in
  one set, its walks fetch the missing ones from the top down and its climb
  probes them from the leaf up, so the upgrade finishes. The owner's replay
  after the upgrade also finds its dirty leaf, since no other upgrade fills
  in between, and the pending table cannot deadlock or livelock.
- A MAC mismatch in a fetched node is an error only if the node is absent
  when its FILL reaches the bank, since a cached node is never older than
  its copy in memory. An uncorrectable word in the parent read by a walk
  step is always an error. Either wakes the node's waiters with an error,
  and they retire with INTEGRITY. A dirty victim with an uncorrectable word
  is written back with an inverted MAC and logged.
- A core reset discards the protected region, and the channel's MAC key must
  change with it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 10 36

   * - Macro
     - Where
     - Each
     - Total
     - Use
   * - ``fakeram7_64x28``
     - bank
     - 4
     - 16
     - Tags, one per way.
   * - ``fakeram_256x64``
     - bank
     - 9
     - 36
     - Eight data SRAMs and one check SRAM.
   * - ``fakeregfile_32x46``
     - ``u_sched``
     - 1
     - 1
     - Pending-table payload.
   * - ``fakeregfile_64x64``
     - top
     - 1
     - 1
     - Root counters.

The total is 54. The kit's simulation models OR a write into the array, so
the bench uses our own behavioural models of the four macros, in which a
write replaces the word and a read returns it a cycle later.

Clocks
------

``clk`` has a period of 1176.5 ps (850 MHz) in ``func``. ``ring_clk`` has
10 ns and is asynchronous to ``clk``. Only the ring node, the ring side of
the register handshake and the ring reset synchronizer run on ``ring_clk``.
Every crossing goes through ``itree_sync`` or the four-phase handshake, whose
data is held stable while its request is synchronized. The handshake data
paths and the reset inputs are bounded by one ``clk`` period with
``set_max_delay``, and the two clocks are otherwise asynchronous.

Clock trees
~~~~~~~~~~~

Each partition has its own clock tree, and the top's tree feeds the partition
clock pins and the port registers.

- A partition's tree starts at its ``clk`` pin. The flops, the clock gates and
  the SRAM clock pins are its sinks, and the branches behind each gate are
  balanced against the free branches.
- Skew is bounded at 30 ps. Sign-off lets a port register stand 58.8 ps (5% of
  the period) from the mean arrival, from which the port budgets count.
- The tree aims at 70 ps of slew at SS. The revision after the ECO limits
  transition to 80 ps and may only resize clock buffers, so the tree must meet
  that limit as built.
- The top's tree treats each partition's clock pin as a sink with the insertion
  delay that the partition's timing view gives (about 250 ps in the bank). A
  partition pin is therefore clocked earlier than the top's flops by that
  latency, so that the flops on both sides of a partition port see the same
  clock.
- The tree builder bounds slew at the register pins only, and no cell stands
  over the banks. At the top, a clock net whose loads lie across the bank row
  from its driver gets a buffer for them in the middle of the nearest channel
  after timing repair. A trunk wire from the north band through the bank row
  otherwise reached 118 ps at the next buffer's input, and a stronger driver
  gained only 5 ps (run 049).
- A clock gate takes its enable from a register, never from an input pin,
  because the gate's clock pin sits high in the tree, ahead of the register
  clock from which the input budget counts.
- Hold repair keeps 10 ps in hand: 5 ps for the later revision's 10 ps hold
  uncertainty and 5 ps for the difference between a partition alone and flat
  timing.

Resets
------

Every reset is asserted asynchronously at the port and released through a
two-flop ``itree_reset_sync``, except that the sequencer samples ``rst_n``
through a plain two-flop ``itree_sync``. The logic behind them resets
synchronously, because ASAP7 scan flops have no asynchronous reset.
``chk_ready`` is gated by the outputs of a synchronizer pair at the west
edge, so no check is taken at the edge that samples a reset. The port valid registers (``gnt_valid``,
``md_req_valid``, ``mac_req_valid`` and ``ring_out_valid``) and the registers
that sample ``md_req_credit``, ``md_rsp_valid`` and ``mac_rsp_valid`` clear
straight from the outputs of the synchronizers at their own edge. They are
low from the first edge in reset, and the inputs are sampled again from the
third edge after release. No logic sits on the reset pins ahead of the
synchronizers.

These edges are the earliest. Edges are counted from the first ``clk``
edge after the port changes. A synchronizer takes the change at that edge
only if it arrives outside the edge's recovery or setup window, and the
constraints bound the reset wires by one core period (RESETS), so a change
can arrive up to a period late and then fall inside the window of the next
edge. A synchronizer can therefore take a change two edges late. The port
registers take their inputs again from the fifth edge after release in the
worst case, and the data path and the MAC engine must send nothing before
it. Link reads and MAC frames stop from the fourth edge of ``rst_n`` at the
earliest and the sixth at the latest. The ring clock's period (10 ns) is far
longer than the wire bound, so only the window counts there. The ring node
takes frames again from the third ring edge at the earliest and the fourth
at the latest, and the ring master sends nothing before the fourth. In simulation a reset that is low
from time zero gives the synchronizer no falling edge, so it clears at its
first edge and the port registers at the second, and the testbench judges the
first reset from its third edge. The register block clears its core
registers and holds writes from local copies one edge later, which keeps the
wide reset nets off the write decode. The partition reset is registered three
times on its way (twice in the top, once at the partition input), and each
partition has its own second register. The rest of the top's logic resets from
a registered copy of the sequencer's reset for the north band, and each unit
of the south band registers the block reset itself, so that no reset register
fans out across the die. Under ``por_n`` every unit is cleared one edge
after the port registers.

``por_n`` clears everything in the core domain at once, including the
records of outstanding link and MAC tags, the MAC frame state and both
credit counts. The data path and the MAC engine are reset with it, and
``ring_rst_n`` is asserted with it at power-on. After release the tag SRAMs
and root counters are cleared in 64 cycles with ``chk_ready`` low, and four
response credits are returned. The ring side keeps running, so a register
write that is crossing stays armed at the handshake, waits for the end of
the clear and is then applied. Only the ring reset disarms the core side.

``rst_n`` alone starts the sequencer. Grants and new checks stop from the
first edge. The sequencer sees ``rst_n`` at the third edge, through its plain
synchronizer, and sets ``quiesce_hold`` at that edge. Every record of the
link and MAC ports and of the fetch and write-back units that ``rst_n`` does
not reset decides from that one register, so link reads and new MAC frames
stop from the fourth edge. The sequencer passes through a one-edge stop state
and enters the drain at the fourth edge, so the idle flags that it tests,
which are a cycle old, already count every read and frame started before.
No asynchronous ``rst_n`` term reaches these records. ``quiesce_hold``
stands in the middle of the south band. Its input comes from the
synchronizer and the state in the north band, an ordinary one-cycle path
that crosses the 195 um bank row, some 250 to 300 um in all, and its output
reaches the link, the buffers and the MAC port at the east end of the band,
up to about 340 um away. Both paths were timed before, from the state. The
top's own logic is held in reset from the fourth edge until one edge after
the end of the clear, which drops the checks in flight and the unsent
write-backs. A MAC frame already started is completed, and every
outstanding read response and MAC result is taken
and discarded, with a response credit for each read. The partitions and the
rest of the core are then reset except the credit counts, the base registers
and ERR_NODE, and the tag SRAMs and root counters are cleared. The sequencer
and its tag records are reset only by ``por_n``, so that a power-up state
cannot make it wait for a response that was never requested. Once started,
it finishes the drain even if ``rst_n`` rises early. Register writes wait at
the handshake until it is done.

``ring_rst_n`` resets the ring node and the ring side of the handshake. A
core-domain copy clears only the core side of the handshake, so traffic goes
on. The copy must stay asserted until the ring-side request has fallen and
been synchronized, or the core would apply the last write a second time.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 14 56 15 15

   * - Reset
     - Must clear
     - Sum
     - Specified
   * - ``por_n``
     - ``clk`` synchronizer 2, partition pipeline 3, clearing edge 1
     - 6 ``clk``
     - 8 ``clk`` (9.4 ns)
   * - ``rst_n``
     - ``clk`` synchronizer 2, drain 1,024, partition pipeline 3, clearing
       edge 1
     - 1,030 ``clk``
     - 1,030 ``clk`` (1.21 us)
   * - ``ring_rst_n``
     - ``ring_clk`` synchronizer 2 and clearing edge 1, then the request
       synchronizer 2 and ack clear 1 in ``clk`` (3.5 ns)
     - 3 ``ring_clk`` + 3 ``clk``
     - 4 ``ring_clk`` (40 ns, 34 ``clk``)

We count each synchronizer's two edges inside the asserted time as a
margin, although assertion is asynchronous. The drain is bounded by the partners' obligations in itree
interface, sections Metadata link and MAC port. A read is answered within 1,024 cycles,
and an open MAC frame ends within 3 x 64 cycles with its result 256 cycles
later (448 in all). ``por_n`` touches no ``ring_clk`` logic. After any core
reset of at least its minimum length, ``chk_ready`` rises within 80 cycles
(2 for the synchronizer, 3 for the pipeline, 64 for the SRAM clear and a few
for registers).

Modes and test
--------------

``func`` runs ``clk`` at 850 MHz and ``ring_clk`` at 100 MHz with
``scan_en`` = 0. ``shift`` runs both at 100 MHz with ``scan_en`` = 1 and the
resets held high. We use full scan with ten ``clk`` chains and one
``ring_clk`` chain. Chains 2i and 2i+1 run through ``u_bank<i>``, chains 8
and 9 through ``u_sched``, and each also takes a share of the top's flops,
chosen to balance the chain lengths within 10%. Chain 10 holds the
``ring_clk`` flops. The reset synchronizer flops are not scanned. Chains are
stitched in the layout, so ``scan_out`` is tied low in the RTL.

Wide register groups (fill and write-back buffers, queue entries, payload
staging) are clock-gated through ``itree_clock_gate``, whose test enable is
``scan_en``, so every gate is open in ``shift``. The bank's B0 payload is
loaded every cycle, and its gating starts at B1. A gate enabled from the
request pins misses its check, because the gate's clock pin sits ahead of the
register clock from which the input budget counts.

Floorplan
---------

The die is 673.92 x 336.96 um, a 2:1 rectangle with the long edge south. The
four banks stand in a row from the west core edge, with the top's own logic
in a band along the south edge, in the north band above the banks and in the
free area east of the bank row. The scheduler stands at the east end of the
north band. These are the sizes of the routed layouts (runs 047 to 056).

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Region
     - Size and place
     - Contents
   * - South band
     - 672 x 80 um, y 1 to 81
     - Link registers, fill and write-back buffers, the verify and sign
       message selects, MAC framing. Link pins along the south edge, MAC
       pins on the east edge of this band, the MAC port's registers in the
       30 um at its east end.
   * - Bank row
     - 194.94 um high, y 81 to 276, x 1.3 to 551
     - ``u_bank0`` to ``u_bank3`` from west to east, 128.52 um wide, with
       11.88 um channels between.
   * - East area
     - 122 x 204 um, x 551 to 673, y 81 to 285
     - Routing space under the scheduler's south pins and for the
       north-south crossings. The band fences keep logic out, and only 72
       repeaters stand there in run 047.
   * - Channel
     - 9.18 um, y 276 to 285
     - Control buses to the bank north edges, and the registered copies of
       the bank results for the fetch unit.
   * - North band
     - 672 x 60 um, y 276 to 336
     - Intake, router, grant register and root unit at the west end under
       the ``chk_*`` and ``gnt_*`` pins, the ring node and registers.
       ``u_sched`` (162.702 x 48.6 um) at the east end, x 510 to 672.

Each bank has its control pins on its north edge and its 1,024 data pins
(``fill_data`` and ``wb_data``) on its south edge on M3 and M5, so the
512-bit buses run horizontally only in the south band and rise into each
bank. The 119 um edge has about 1,650 slots on M3 and 1,240 on M5 at
two-track pitch. The 327 MAC pins fit on M4 and M6 in the band's 36 um of
east edge (about 375 and 280 slots). SRAMs keep R0 or MY, since their pins
are on the left edge in M4, and face the logic that uses them.

A bank's macros take 6,671 um^2 (nine 16.72 x 42 um, four 14.63 x 6 um). Its
core of 24,360 um^2 holds them and 6,235 um^2 of cells at 53.0% in the routed
layout, clock tree and hold buffers included (run 048). The scheduler's core
of 7,456 um^2 holds 3,367 um^2 of cells and its register file at 46.9%.

Routing the top
~~~~~~~~~~~~~~~

Over the partitions the top may route only on M7, which runs north-south.
Every east-west wire therefore runs in the south band, the channel or the
north band, and three choices decide whether it fits (runs 037 to 047):

- Wide selects stand beside their sources. The verify and sign messages
  (six buffers of 448 bits) are selected in the south band beside the
  buffers, so only the 256-bit beat runs to the MAC port at the east end.
- Logic between the bands stands with the band that drives it, when only
  one does. The five registered result copies merge by OR before they cross
  to the fetch unit.
- No partition stands above the channel where the buses to the banks run.
  The scheduler fills the north band's height, so in the middle it left only
  the 9.18 um channel for the router's buses to the eastern banks and for its
  own south pins. At the east end its pins drop into the free east area.

The ten-round global-route probe fell from 47,337 tracks short to 3,981, and
the flow routed with no violation.

Power is an M8 and M9 mesh at the top, 1.8 um straps at a 6.25 um pitch,
fed at 50 um bump points, and the partitions take it on M6 through M7 straps
at 5.4 um. Each bank draws about 74 mW, some 3 W/mm^2 under it. The drop at
the banks follows the mesh's sheet resistance: 5.0% and 5.3% with the mesh at
25 um (run 052's layout), 2.38% and 2.47% at 12.5 um with 1.6 um straps (run
058), and 1.68% on each rail at 6.25 um (run 061), within the top's 2%. Every
bump pad covers two or three M9 straps of its rail. The base revision's slew and hold repair keeps
margin for the late change (80 ps, 10 ps), and placement leaves room for
hold buffers.

RTL freeze
----------

The RTL is frozen as of commit df99bc9, in which the MAC port's beat select
took its own copy of the frame state. The die outline is 673.92 x 336.96 um.
It follows from the partitions' outlines (banks 128.52 x 194.94 um at 53%,
the scheduler 162.702 x 48.6 um at 47%), the row of four banks with 11.88 um
channels, the 80 um south band, and the 2:1 ratio with the long edge south.
The scheduler's line coverage reached 90.30% on the bench of commit d1ec51c,
and coverage runs in CI at every level from freeze on. From here an RTL change
needs a reason from a report, a review or a failing test. One has followed:
commit b8890bb takes the MAC header's channel number straight from
``ring_node_id`` again, because the register for it left three pins without a
port buffer in the sign-off of run 054.

ECO revision
------------

The next stepping raises the hold uncertainty from 5 to 10 ps and lowers the
transition limit from 100 to 80 ps. Both revisions ship. The revision is an
ECO on each level's routed base database, with the RTL, the bench and the
base revision's scripts unchanged, so that make still rebuilds the base.

- The constraints of the revision (``constraints/eco/``) read the base
  revision's and then set the new hold uncertainty and transition limit.
- The clock tree, macros, outlines and pins stay frozen, and clock buffers may
  only be resized. Standard cells may be resized, added or moved, up to 5% of
  a level's instances, and setup must still meet at zero slack.
- The stage (``flow/scripts/eco_revision.tcl``, ``make eco-build-LEVEL``)
  keeps the clock tree's buffers and nets out of the repair. Slew, capacitance
  and setup are repaired on the extracted wires, and hold only where it misses
  its 5 ps margin, because the repair otherwise pads every narrow endpoint
  (1,324 buffers on a bank whose hold already met the margin). Only the
  changed nets are routed again, and the stage stops if it touched more than
  5% of the instances.
- The extraction gives the vias the platform's resistance per cut (17.2 ohm
  for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 above), which the
  technology LEF lacks.
- Sign-off's extraction can keep a long straight wire as one resistor, with
  its coupling capacitance at the far end. On the base top it read up to 11%
  more slew than the flow on data nets, so the top's repair aims at 72 ps (10%
  in hand) and the partitions' at 76 ps (5%).
- A clock net over that target is reported and left as routed, since its
  buffers may not move. At the top, ``clknet_6_3_0_clk`` runs 158 um of M6
  between two buffers of the tree, beside long signal wires two and three
  tracks away. Sign-off put all of that run's coupling capacitance (11 fF) on
  its far node and read 95.9 ps, against 72.4 ps in the flow (run 076). A new
  route on M6 and M7, wider spacing and a 0.16 um wide rule did not help (runs
  072 to 075).
- The top's stage therefore keeps signal wires 0.112 to 0.24 um off the centre
  line of every straight clock run over 100 um. Routing obstructions are laid
  along both sides of each run (leaving out other clock wires), the signal nets that
  used those tracks are routed again, and the obstructions stay through the
  repair and are removed before fill. At the top that moved 133 nets beside
  five runs, and sign-off's coupling on the run fell to 0.06 fF (run 097).
  The partitions meet the limit without it.
- The partitions are revised first, and the top reads their revised views and
  GDS. Each level has its own sign-off configuration (``signoff/LEVEL_eco.toml``)
  with the same limits, the revision's constraints, a ``[frozen]`` table
  against the base revision's DEF and the touched share as a goal.

Budgets
-------

An in-cycle path at SS has (1176.5 - 35) / 1.05 = 1,087 ps after the 35 ps
setup uncertainty and the 5% OCV derate. An SRAM read takes 218 ps in the
macros' typical-only view, which we derate by 10% to 240 ps (est.). That
leaves about 850 ps for the compare in B1 and the correction in B2.

Port paths get (1176.5 - 35 - 15 - d) / 1.05 for an external delay d, where
15 ps allows for the skew of the port register's clock against the ideal
edge (est.). Every port is therefore registered next to its edge.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 40

   * - Interface
     - Edge
     - External delay
     - Clock to port, or port to register
   * - Check and grant
     - west
     - 765 ps
     - 344 ps
   * - Metadata link
     - south
     - 470 ps
     - 625 ps
   * - MAC
     - east
     - 590 ps
     - 510 ps (rounded down)
   * - Ring
     - north
     - 5 ns of 10 ns
     - 4.7 ns

A crossing of the top takes a full cycle between a register at a partition
edge and one at its destination. The same holds between the south and north
bands, so every signal between them leaves a register and arrives at one.

.. list-table:: Hit latency without contention
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Unit
     - Work, and the register loaded at the end of the cycle
   * - 0
     - port
     - ``chk_valid`` and ``chk_ready`` high. Intake register at the west
       edge (the transfer edge ends this cycle).
   * - 1
     - intake
     - Range, op, node ids and bank. ``chk_node`` to ``u_sched``. Decode
       register and ``chk_block``.
   * - 2
     - router
     - Pick and crossing. Transport register at the bank's north edge.
   * - 3
     - bank
     - Bank input pins. B0 request register.
   * - 4
     - B0
     - Tag SRAM address.
   * - 5
     - B1
     - Tag compare, data and check SRAM address.
   * - 6
     - B2
     - Data and check words, SEC-DED.
   * - 7
     - B3
     - Increment and queue update. Result register at the bank's north edge.
   * - 8
     - result return
     - Crossing. Grant register at the west edge.

The grant is on the port in cycle 9, eight edges after the transfer edge, so
the hit latency is 8 cycles against the limit of 10. The node filter needs
the decode in a cycle of its own, which costs one cycle.

The bank's single-port SRAMs set the throughput. An INC that writes a word
the queue does not hold costs a read and a write of its data SRAM and of the
check SRAM, which every slot shares. INCs that each touch a different node
(cache line) of one bank therefore need two cycles of the check SRAM each,
and run at one grant per two cycles. The requirement of one grant per cycle
for every stream of hits is not met for them, and a random mix of hits over
all banks loses a few cycles in every thousand checks where two such INCs meet
in one bank. The queue's four credits stall the router until a
drain frees one, so the queue never overflows. A stream that reuses lines
finds its words in the queue and leaves the SRAMs free for their drains, so
it runs at one grant per cycle, as do READs of any lines.

The static IR-drop limit of 3% is shared out as 2% for the top and 1% for
each partition, since their drops add. The analysis assumes 4 mW per 256x64
macro and 1 mW per other SRAM, that is 40 mW of macros per bank.

Sizes and entry count
---------------------

``PENDING_ENTRIES`` is 32 until the first synthesis, which sets it within 24
to 32 from the scheduler's cell count and outline. Above 32 a second 32x46
register file would be needed, which changes the macro count, so the
accepted upper limit of 48 is not used. The entry count sets the number of
misses in flight.

The write queue has four entries per bank. The top's own cell count is
re-estimated after the first synthesis, and the planned size is corrected if
it stays off.

Verification
------------

The message protocol and the bank-to-scheduler pipeline are model-checked
in Murphi (``make model``) by a message model
(``model/itree_msg.m``) and a cycle-by-cycle pipeline model
(``model/itree_pipe.m``). Both run at the smallest size at which requests
collide: two lines in one leaf, two levels and the root, two ways, two
entries, one fill buffer and one write-back buffer. They check counter
order per line, data, single ownership of a node's fetch and upgrade, and
deadlock. Each counterexample becomes a bench test.

The self-checking testbench is written from itree interface, independently
of the RTL. It holds a reference model of the counters, which also checks
that the checks of each line are granted in transfer order, a memory
model with read-after-write order, a MAC stand-in keyed per channel and per
core reset, and a ring driver. Its runs are ``workload``, ``walks``,
``upgrades``, ``evictions``, ``races``, ``errors``, ``malformed``,
``backpressure``, ``resets_alone``, ``resets_together``, ``resets_random``
and ``ring_transfer``. The workload run streams hits over all four banks,
including sequential INCs in one bank and a hot counter after a miss, and
prints ``FIGURE hit_grant_rate`` and ``FIGURE hit_latency_cycles``. It also
checks the distinct-line bound and gives the activity for power.

The pending table's logic is per entry, and new checks normally take the
lowest free entries, so some phases steer checks into chosen entries. The
offer of a free entry skips the two entries offered before it and so
rotates over three entries while the lower ones are busy. These phases park
READs under a held-back fetch to fill the table, hold single entries with
spacers, and send their checks at swept offsets or in bursts into an idle
router. They cover the leaf order from high entries down to entry 0 and at
the end of an upgrade, the hold clear when a waiter is left, a parent fill
that overtakes a walk step behind older walkers (the node must be read
once), and the upgrade engine's own fetch that climbs from level 5 to
level 6 and back. They pass on any entry placement, but they reach their
entries and races only through the RTL's present timing, so a timing change
in the scheduler can make them miss without failing.

Our own scripts cover scan shift through every chain, a four-state check
that no control output is unknown after reset, flat timing across the
levels, and the floorplan check (utilization, channel widths, outline, pin
sides, macro orientation, layers, SLVT share, hold-buffer area and the ECO's
touched instances).

Decisions the models or the bench must confirm
-----------------------------------------------

- The upgrade-wait flag and the leaf order keep a check parked behind an
  INC from overtaking it, also across an eviction (both models, ``races``).
- Releasing a reservation on a climb lets every waiter of a failed walk
  retire (message model, ``errors``).
- The hold clear window and the wake records cover the issue-to-result
  time, and a fetch unit that keeps a filled node for 12 cycles after the
  FILL's DONE and answers outcome 3 covers every walk step picked before the
  fill's wake (pipeline model).
- The upgrade engine ends every upgrade it starts, when its node is
  evicted, filled by another walker or left without a parent on the way
  (message model).
- The node filter lets a hot node leave the held state, and lone hits are
  granted within 8 cycles (``workload``). The run measures the grant rate
  over every kind of hit stream, which is below one per cycle.
- Pseudo-LRU eviction of held lines makes progress when more than four
  walks share a set (``evictions``).
- The drain finishes within the minimum ``rst_n`` when the partners meet
  their bounds, and the credits stay exact across each reset alone
  (``resets_alone``, ``resets_random``).

What is left out
----------------

- An interior counter that reaches 2^56-1 stays there without a report.
  Reaching it takes 2^56 upgrades of one node, more than 200 years at one
  upgrade every 100 ns.
- SRAM words are not scrubbed. A corrected single-bit error stays in the
  SRAM until the line is next written.
- Root counters and the live state are not readable over the ring. ERR_NODE
  keeps only the first poisoned node.
- The models leave out SEC-DED, credits, the ring, addresses and the router
  priority, and hold counters as small integers. They still describe the
  leaf order that linked two entries only when one was an INC, the CLEAN
  reject of a clean INC in B1, and an upgrade engine that any waiter could
  start between its owner's walks. The bench phases of review findings D1,
  D2 and D4 cover those three rules instead. A model cut down to finish
  within five minutes says what it drops.
