itree interface
===============

itree keeps the integrity tree of one DDR5 channel. The channel scheduler
sends it a check for each protected line that it reads or writes, and itree
answers with the line's counter in a grant. Missing tree nodes are read over
the metadata link from the channel data path and verified by the shared MAC
engine, and dirty nodes are signed by that engine and written back over the
same link. Registers are reached over a slow ring.

In this document a *protected line* is a 64-byte line of the protected
region, and a *node* is a 64-byte tree node. Each protected line has one
leaf counter, which is one slot of a level-0 node. Every port except the ring
ports is synchronous to the rising edge of ``clk``. A *transfer edge* is the
rising edge at which a valid/ready pair is sampled high, and cycle counts are
counted in rising edges of ``clk`` from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - Core clock, 1176.5 ps (850 MHz) in ``func``, 10 ns in ``shift``.
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - Ring clock, 10 ns, asynchronous to ``clk``.
   * - ``por_n``
     - in
     - 1
     - async
     - north
     - Power-on reset, active low. Clears the whole core domain at once.
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low. Drains the link and MAC ports, then clears
       the core domain except the credit counts and the base registers.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - Ring reset, active low. Clears the ring node and both sides of the
       register handshake only.

Every reset is asserted asynchronously and released through a two-flop
synchronizer in each clock domain that it reaches. The effects seen at the
ports are given in `Resets seen at the ports`_.

Check and grant port
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``chk_valid``
     - in
     - 1
     - clk
     - west
     - A check is offered.
   * - ``chk_ready``
     - out
     - 1
     - clk
     - west
     - The block takes the check at this edge. Registered, and forced low
       asynchronously by ``por_n`` and ``rst_n``.
   * - ``chk_data``
     - in
     - 64
     - clk
     - west
     - ``{op[1:0], id[13:0], line[47:0]}``: bits [63:62] op, [61:48] id,
       [47:0] line address of the protected line (64-byte lines).
   * - ``gnt_valid``
     - out
     - 1
     - clk
     - west
     - A grant is on ``gnt_data`` in this cycle. Registered at the west
       edge. There is no ready, so the scheduler takes every grant.
   * - ``gnt_data``
     - out
     - 72
     - clk
     - west
     - ``{status[1:0], id[13:0], counter[55:0]}``: bits [71:70] status,
       [69:56] id of the check, [55:0] counter.

A check is transferred at an edge where ``chk_valid`` and ``chk_ready`` are
both high. ``chk_valid`` may rise and fall in any cycle, and ``chk_data`` is
only sampled at a transfer edge. Every transferred check gets exactly one
grant, and ``id`` is returned unchanged. The block never looks at ``id``, so
the scheduler may reuse an id while an earlier check with it is outstanding,
and it then tells the grants apart by line order alone.

.. list-table:: Check operations
   :header-rows: 1
   :widths: 10 12 78

   * - op
     - Name
     - Effect
   * - 0
     - READ
     - Returns the leaf counter of the protected line.
   * - 1
     - INC
     - Increments the leaf counter and returns the new value.
   * - 2, 3
     -
     - Malformed. Granted with status RANGE and changes nothing.

.. list-table:: Grant status
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - Name
     - Meaning and counter field
   * - 0
     - OK
     - READ: the counter. INC: the counter after the increment.
   * - 1
     - INTEGRITY
     - A node on the path failed its MAC check, or the counter word or a
       parent word had an uncorrectable SEC-DED error. Counter field 0.
       Nothing was changed for this check.
   * - 2
     - RANGE
     - The line is outside the protected region, or op is 2 or 3. Counter
       field 0. Nothing was changed.
   * - 3
     - SATURATED
     - INC on a counter already at 2^56-1. The counter stays there and the
       field holds 2^56-1.

The check's offset is ``o = line - PROT_BASE``, and the check is in range
when ``line >= PROT_BASE`` and ``o < 2^30`` (no wrap-around at 2^48). After
a core reset every counter reads 0. In a tree started from zero, a READ
returns the number of INCs granted OK on that protected line since the last
core reset, and an INC returns that number plus one. Lines under a node that
has failed its check are the exception (see `Ring and registers`_).

Order
~~~~~

Checks on one protected line take effect, and are granted, in the order of
their transfer edges. Checks on different protected lines may be granted in
any order, including checks on other slots of the same node. New checks enter
the block's issue point in transfer order, and a check that cannot issue
holds back those behind it (``chk_ready`` stays low meanwhile). A malformed
check (op 2 or 3) is granted in any order against the other checks of its
line.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A hit is a check whose leaf node is present in its bank, is not held for
earlier checks of the same node, and, for an INC, is already dirty. A hit
that meets no contention is granted 8 cycles after its transfer edge. The
grant register loads at transfer edge + 8, ``gnt_valid`` is high in the
following cycle, and the scheduler samples it at transfer edge + 9. The
requirement is at most 10.

The block takes at most one check per cycle and drives at most one grant per
cycle. It sustains one grant per cycle for hit streams that reuse nodes:
READs of any protected lines, INCs of sequential protected lines, and INCs of
one hot counter. INCs in which each check touches a different node of the
same bank run at one grant every two cycles, because each costs a read and a
write of the bank's single-port check SRAM. The requirement of one grant per
cycle is therefore not met for such streams, nor in full for a random mix of
hits over all banks. The bank of a protected line is bits [4:3] of its
offset, so eight sequential protected lines share a node and the next eight
go to the next bank.

Misses, first writes to a node and MAC traffic add latency without bound
from the block's side, since they wait for the link and the MAC engine. Fills
and scheduler replays share the issue point with new checks and take
priority over them, so they lower the rate of new checks while they run.

Metadata link
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``md_req_valid``
     - out
     - 1
     - clk
     - south
     - One request beat. Sent only while the block holds a request credit.
   * - ``md_req_write``
     - out
     - 1
     - clk
     - south
     - 1 for a write-back, 0 for a read.
   * - ``md_req_tag``
     - out
     - 3
     - clk
     - south
     - Reads: fill buffer 0 to 3. Writes: 4 or 5 (write-back buffer 0 or 1).
   * - ``md_req_addr``
     - out
     - 48
     - clk
     - south
     - Line address of the node.
   * - ``md_req_data``
     - out
     - 512
     - clk
     - south
     - Node line for a write. Zero for a read.
   * - ``md_req_credit``
     - in
     - 1
     - clk
     - south
     - Pulse high for one cycle per request credit granted to the block.
   * - ``md_rsp_valid``
     - in
     - 1
     - clk
     - south
     - One read response. Sent only while the data path holds a response
       credit.
   * - ``md_rsp_tag``
     - in
     - 3
     - clk
     - south
     - Tag of the read being answered (0 to 3).
   * - ``md_rsp_data``
     - in
     - 512
     - clk
     - south
     - Node line read from memory.
   * - ``md_rsp_credit``
     - out
     - 1
     - clk
     - south
     - Pulse high for one cycle per response credit returned.

Every request is a single beat and has no ready. A write has no response.
The block reads and writes whole nodes only, at ``TREE_BASE + LEVEL_OFFSET[k]
+ index`` for the node of level k (see `Memory image`_).

Credits
~~~~~~~

- The block holds a count of request credits (0 to 15). It sends a request
  only with a credit and spends one per beat. The count is 0 after ``por_n``,
  and the data path then pulses its initial credits. The data path must never
  let the block hold more than 15.
- The data path holds a count of response credits and sends a response only
  with one. After ``por_n`` the block pulses ``md_rsp_credit`` four times, in
  consecutive cycles from the edge at which the block takes its inputs again
  (see `Resets seen at the ports`_). Afterwards it pulses once for every response that it has taken,
  when the fill buffer that took it is free again. A buffer that was never
  filled from the link returns no credit.
- Credit pulses are at most one per cycle in each direction.

Data path obligations
~~~~~~~~~~~~~~~~~~~~~

- It answers every read exactly once, with the tag of the read, in any order
  relative to other reads.
- A read returns the data of the latest write to the same address that was
  sent before it on ``md_req``. The block itself never sends a read of a node
  while a write-back buffer still holds an unsent write of that node.
- It answers every read within 1,024 ``clk`` cycles of the request. The
  minimum length of ``rst_n`` rests on this bound.
- It is reset with ``por_n`` and only with it. Across ``rst_n`` alone it keeps
  answering outstanding reads and keeps returning request credits.
- After ``por_n`` rises it sends no credit pulse and no response before the
  fifth rising edge of ``clk``. It counts ``md_rsp_credit`` pulses from the
  third rising edge.

MAC port
--------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``mac_req_valid``
     - out
     - 1
     - clk
     - east
     - A frame beat is offered.
   * - ``mac_req_ready``
     - in
     - 1
     - clk
     - east
     - The engine takes the beat at this edge.
   * - ``mac_req_data``
     - out
     - 256
     - clk
     - east
     - Header beat, then three message beats.
   * - ``mac_req_last``
     - out
     - 1
     - clk
     - east
     - High on the third message beat.
   * - ``mac_rsp_valid``
     - in
     - 1
     - clk
     - east
     - A MAC result. There is no ready, and the block takes every result.
   * - ``mac_rsp_tag``
     - in
     - 3
     - clk
     - east
     - Tag from the frame's header.
   * - ``mac_rsp_data``
     - in
     - 64
     - clk
     - east
     - The 64-bit MAC of the frame's message.

A frame is four beats. Once its header has been taken, the block offers the
next beat in every cycle until ``mac_req_last`` has been taken, and it never
interleaves frames. Every beat, the header included, stays offered and
unchanged until it is taken.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Value
   * - [15:0]
     - length
     - Message length in bits, always 544.
   * - [22:16]
     -
     - 0
   * - [25:23]
     - tag
     - 0 to 3 verify a fetched node (fill buffer), 4 and 5 sign a victim
       (write-back buffer).
   * - [27:26]
     - kind
     - 0 verify, 1 sign.
   * - [31:28]
     - channel
     - ``ring_node_id``.
   * - [255:32]
     -
     - 0

The message M has 544 bits: M[447:0] are the counters c7 to c0 (c0 in
[55:0]), M[503:448] the parent counter, M[511:504] zero, M[541:512] the node
id and M[543:542] zero. The three message beats carry M[255:0], M[511:256]
and ``{224'b0, M[543:512]}``. For a verify frame the parent counter is the
one that the node must have been signed with, and the block compares the
result with the node's MAC field. For a sign frame it is the counter stored
in the dirty node, and the result becomes the node's MAC field on the write.

MAC engine obligations
~~~~~~~~~~~~~~~~~~~~~~

- It answers every frame exactly once, with the header's tag, in any order.
- It keeps one key per channel, selected by the header's channel field. A core
  reset of one channel is followed by a new key for that channel alone, set by
  system software before that channel's first check after the reset. Without
  it, nodes written before the reset would verify again.
- It takes every beat within 64 ``clk`` cycles of ``mac_req_valid`` and answers
  every frame within 256 cycles of its last beat. The minimum length of
  ``rst_n`` rests on these bounds.
- It is reset with ``por_n`` and only with it. Across ``rst_n`` alone it takes
  the rest of an open frame and answers every frame that it has taken.
- After ``por_n`` rises it sends no result before the fifth rising edge of
  ``clk``.

Ring and registers
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - north
     - Frame beat from the previous ring node.
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - north
     - Beat data.
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - north
     - Frame beat to the next ring node. Registered.
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - north
     - Beat data. Registered.
   * - ``ring_node_id``
     - in
     - 4
     - static
     - north
     - Address of this node on the ring and channel number in MAC headers.
       Must be stable before ``por_n`` rises.

A frame is two beats on consecutive ``ring_clk`` cycles with the valid line
high in both. Frames may follow each other with no gap.

.. list-table:: Ring header beat
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - [31:30]
     - kind
     - 1 request, 2 response. Frames of kind 0 and 3 are forwarded.
   * - [29:26]
     - node
     - Target node.
   * - [25]
     - write
     - 1 write, 0 read.
   * - [24]
     - busy
     - Set in a response when the write was refused because the previous
       write to this node is still crossing into the core. 0 in requests.
   * - [23:8]
     -
     - 0
   * - [7:0]
     - register
     - Register number.

The second beat carries the value to write in a write request, and in a
response the value written (also when refused) or the value read. A request
whose node equals ``ring_node_id`` is consumed and replaced by a response
with the same header, kind 2 and busy set as needed. Every other frame is
forwarded unchanged. Both cases have a fixed latency of two ``ring_clk``
cycles, so a header beat seen on ``ring_in`` at ring edge n leaves on
``ring_out`` after ring edge n + 2. The node never drops or reorders frames
outside a ring reset.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 18 8 66

   * - Reg
     - Name
     - Access
     - Content
   * - 0x00
     - PROT_BASE_LO
     - rw
     - Line address [31:0] of the protected region.
   * - 0x01
     - PROT_BASE_HI
     - rw
     - [15:0] line address [47:32].
   * - 0x02
     - TREE_BASE_LO
     - rw
     - Line address [31:0] of the tree in memory.
   * - 0x03
     - TREE_BASE_HI
     - rw
     - [15:0] line address [47:32].
   * - 0x04
     - ECC_INJECT
     - w
     - [0] arm, [2:1] bank, [5:3] word, [6] double. Corrupts one data bit
       (double = 0) or two (double = 1) of that word in the next node that
       the bank writes by a fill, including one installed as zeros without a
       link read. Each bank keeps its own arming.
   * - 0x05
     - ROOT_INDEX
     - rw
     - [5:0] root counter to load.
   * - 0x06
     - ROOT_VALUE_LO
     - rw
     - Counter [31:0].
   * - 0x07
     - ROOT_VALUE_HI
     - rw
     - [23:0] counter [55:32]. A write loads ``{HI, LO}`` into root counter
       ROOT_INDEX.
   * - 0x10
     - ERR_NODE
     - r
     - [31] valid, [29:0] node id of the first write-back since ``por_n``
       that was poisoned, undefined while [31] is 0. Sticky until ``por_n``.
       Reads show it no later than 4 ``ring_clk`` cycles after the poisoned
       write is sent.

Register rules:

- Each write crosses into the core by a four-phase handshake. A write that
  arrives while the previous one is still crossing is refused (busy = 1) and
  has no effect, so the ring master retries it. A write has taken effect in
  the core when a later write to this node is answered with busy = 0.
- Reads return the ring-side copy, which is the last value written over the
  ring, or the synchronized copy of ERR_NODE. A register that has not been written since
  power-on reads as an undefined value. Bits outside a register's fields are
  not stored and read as 0. Reads of ECC_INJECT, of ERR_NODE's
  unused bits and of unused register numbers return 0, and writes to ERR_NODE
  or to unused numbers are answered and ignored.
- PROT_BASE and TREE_BASE may be changed only while the block holds no node,
  which is after a core reset and before the first check.
- ROOT_VALUE is meant for loading a prepared tree after a core reset and before
  traffic. A load and an upgrade of the same root counter may meet in either
  order. A root counter changed under cached nodes makes their next fetch fail
  with INTEGRITY.
- A second arming of ECC_INJECT for a bank before its next fill replaces the
  first. Neither a fill that is dropped because its node is already present nor a
  fill refused after a MAC mismatch uses the injection. A single-bit injection is corrected and never seen at
  the ports.
- An uncorrectable word read by a check or a walk gives INTEGRITY and is not
  written. A dirty node with such a word is written back poisoned (its MAC
  inverted) and logged in ERR_NODE. Its next fetch fails, so every check
  that needs the node fetched is granted INTEGRITY until the next core reset.
  A check whose leaf is still cached is served from that copy. A clean node with
  such a word is simply fetched again after its eviction.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - 1 in ``shift``, where flops shift and clock gates are open.
   * - ``scan_in``
     - in
     - 11
     - see text
     - north
     - Bits [9:0] start the ten ``clk`` chains, bit [10] the ``ring_clk``
       chain.
   * - ``scan_out``
     - out
     - 11
     - see text
     - north
     - Chain ends, in the same order. Tied low in the RTL and connected
       when the chains are stitched in the layout.

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode both clocks run at
10 ns, ``scan_en`` is 1 and the three resets are held high.

Every port is specified with a ``BUFx4_ASAP7_75t_L`` driver and a 4 fF load.

Memory image
------------

The bench's memory model must hold nodes in this format.

- A node id is ``{level[2:0], index[26:0]}``. The level-k node of offset o has
  index ``o >> 3(k+1)``, and the slot of o's path in it is ``(o >> 3k) & 7``.
  Level 0 holds the leaf counters, and level 7 has 64 nodes, whose parents are
  the 64 root counters held on chip (root counter ``o >> 24``).
- The node of level k is at line address ``TREE_BASE + LEVEL_OFFSET[k] +
  index``, where ``LEVEL_OFFSET[k]`` is the sum of ``2^(27-3j)`` over j < k
  (0, 2^27, 2^27 + 2^24 and so on).
- A node line has eight 64-bit words. Word i (bits [64i+63:64i]) is
  ``{mac_byte_i[7:0], counter_i[55:0]}``, and the MAC is
  ``{mac_byte_7, ..., mac_byte_0}``.
- A node is valid in memory when its MAC equals the engine's MAC of M built
  from its id, its counters and its parent counter. A node whose parent
  counter is 0 has never been written. It is taken as all zeros without a link
  read or a MAC check.
- A poisoned write-back carries the inverted MAC, so the node fails its next
  fetch.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - Place
     - Case
     - Outcome
   * - Protected line
     - Any checks on the same line, new or parked, hit or miss.
     - Effect and grant in transfer order. A READ after an INC returns the
       incremented value, also when the INC waits for an upgrade.
   * - Node
     - Checks on different slots of one node.
     - Each sees its own counter. Grant order is free. A new check to a node
       with parked checks waits at the issue point until they and the node's
       hold clear are done.
   * - Node
     - Several misses on one absent node.
     - The node is fetched once. Every waiter is served from that fill.
   * - Node
     - First INCs on nodes under one clean parent.
     - The parent's slot is incremented once per child made dirty. Upgrades
       run one at a time, oldest first.
   * - Node
     - A fetch of a node while it is being made dirty.
     - The fetch verifies against the new parent counter minus one and
       installs the node dirty. No counter value repeats.
   * - Node
     - A fetch fails (MAC mismatch or uncorrectable word).
     - Every check that needs the node fetched is granted INTEGRITY, also
       checks that waited on another check's walk. A check whose leaf is
       still cached is served from that copy. A MAC mismatch
       counts only if the node is absent from its bank when the fill
       arrives there: a node that is already cached (for example dirty,
       with its parent counter already incremented) keeps its cached copy,
       and its waiters proceed.
   * - Set
     - A fill needs a way while the set is full.
     - An invalid way is used first, else the pseudo-LRU way, which may be
       held or dirty. Waiters of an evicted node fetch it again. A dirty
       victim is written back before it can be read again.
   * - Bank
     - Checks on different nodes of one bank.
     - Results are independent. INCs that each touch a different node run
       at one grant per two cycles.
   * - Bank
     - Fill and check in the same cycle.
     - One issue per cycle. The fill goes first, then replays, then new
       checks.
   * - Fill buffer
     - All four busy.
     - New fetches wait for a free buffer, and the link never carries more
       than four reads.
   * - Write-back buffer
     - A read of a node that a write-back buffer holds.
     - The read is sent after the write. While both write-back buffers are
       busy, fills wait.
   * - Link tag
     - A read tag in use.
     - Never reused until its response has arrived. Write tags 4 and 5 are
       reused once the write has been sent.
   * - MAC tag
     - A frame tag in use.
     - Never reused until its result has arrived.
   * - Request credit
     - No credit held.
     - Reads and writes wait. Order between waiting reads and writes of
       different nodes is free.
   * - Response credit
     - Buffer freed and responses pending.
     - One credit pulse per response taken. Pulses may lag by a few cycles.
   * - Root counter
     - Upgrade and ROOT_VALUE load.
     - Order is free.
   * - Register
     - Write while the previous write crosses.
     - Refused with busy = 1. Reads return the last accepted value.
   * - ECC injection
     - Two armings before one fill.
     - The later one applies.

Resets seen at the ports
------------------------

No port takes a transfer while the logic behind it is in reset. A reset
shorter than its minimum length is outside this specification, except that
the block still completes an ``rst_n`` drain before it leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - Effect at the ports
   * - ``por_n``
     - 8 ``clk`` cycles
     - ``chk_ready`` falls at once and rises no later than 80 cycles after
       ``por_n`` rises. Grants, link requests and MAC beats stop from the
       first ``clk`` edge in reset, and an open MAC frame is cut (the engine
       is reset too). Both credit counts are cleared. ``md_req_credit``,
       ``md_rsp_valid`` and ``mac_rsp_valid`` are ignored before the third
       edge after release and taken again from the fifth at the latest.
       Four ``md_rsp_credit`` pulses follow from the edge at which they are
       taken again. PROT_BASE, TREE_BASE, root counters, ECC injection and
       ERR_NODE's valid bit are cleared in the core. A register write that is crossing is applied
       after the reset.
   * - ``rst_n`` alone
     - 1,030 ``clk`` cycles
     - ``chk_ready`` falls at once, and ``gnt_valid`` is low from the first
       ``clk`` edge in reset until ``chk_ready`` rises. Checks in flight are
       dropped without a grant. No new link read or MAC frame starts from
       the fourth ``clk`` edge in reset (the sixth at the latest), a MAC
       frame whose header has been offered is completed, and
       every outstanding read and MAC result is taken and discarded, each
       read response with its credit pulse. Unsent write-backs are dropped.
       Then the core is cleared, keeping both credit counts, PROT_BASE,
       TREE_BASE and ERR_NODE, and
       ``chk_ready`` rises no later than 80 cycles after ``rst_n`` rises.
       Register writes wait and are applied after the reset. The ring keeps
       running.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles (40 ns)
     - ``ring_out_valid`` is low from the first ring edge in reset, and
       frames arriving in reset or before the third ring edge after release
       are dropped. Frames are taken again from the fourth ring edge at the
       latest. A frame in transit is lost. A register write that has
       not yet been taken by the core may be lost, and is never applied
       twice or with other data. Reads return the values written before the
       ring reset. The core keeps its registers and its traffic.
   * - ``por_n`` and ``rst_n`` overlapping, in either order
     - as each alone
     - As ``por_n``, and ``chk_ready`` rises no later than 80 cycles after
       the later release. A ``por_n`` during an ``rst_n`` drain ends the
       drain.
   * - all together
     - the longest of the above
     - As ``por_n``, and the ring as ``ring_rst_n``.

The first check may be offered in the first cycle in which ``chk_ready`` is
high after a reset, and the first ring frame at the fourth ring edge after
``ring_rst_n`` rises. Inputs are taken again up to two edges after the
earliest edge, because the reset wires may be one core period long and a
synchronizer may release one edge late. The minimum lengths are derived in itree plan, section
Resets.
