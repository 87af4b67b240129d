itree design review
===================

The plan was reviewed against the requirements before design work, by
working concrete cases through it, and was then fixed as below. Cases S1 to
S6 come from a second reading of the fixed plan, M1 from the top-level
testbench, M2 from a unit test of the scheduler, D1 to D6 from cases run at
the ports on the signed-off RTL, and P1 to P8 from the protocol models (findings 1 to 8 of
``model/README.rst``). Bench runs are named by their ``+test`` argument, and
the Murphi models are ``itree_msg`` (messages, with the configurations
``msg``, ``msg_errors``, ``msg_siblings`` and ``msg_written``) and
``itree_pipe`` (bank-to-scheduler pipeline).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two INCs on one counter a cycle apart both read the SRAM and both
       grants carry c+1, and neighbouring counters lose a check-byte update.
     - serious
     - Bypass from B3 to B2 by ``{set, way, word}``. The write queue keeps
       whole check words per ``{set, way}``.
     - ``+test=races``, ``itree_pipe`` counter order per line
   * - R2
     - Eight INCs on the lines of one node need a read and a drain each, so
       the queue fills after four and the run takes 12 to 16 cycles.
     - serious
     - Queue entry reserved at issue, writes merged per line, covered reads
       skip the SRAM, per-SRAM drains. INCs that each touch another node
       of one bank still run at one grant per two cycles, which misses the
       requirement of one grant per cycle (listed open).
     - ``+test=workload`` (``hit_grant_rate`` and the distinct-line bound)
   * - R3
     - A hold is cleared on the last waiter's replay while another reject
       for the line is in flight, and a later READ gets a stale counter.
     - serious
     - Hold cleared only after a window from the last entry's retirement,
       cancelled by any reject for the node, whose entry then clears it.
     - ``itree_pipe`` grant counter with a hold clear of any window,
       ``+test=races``
   * - R4
     - A walker whose probe was in flight during a fill fetches the node
       again, and the stale fill duplicates it or overwrites a dirty copy.
     - serious
     - Every walker records wakes from its pick to its result, a walker
       reserves its node before probing, the fetch unit keeps a filled node
       for 12 cycles after the FILL's DONE, a FILL of a present node drops
       itself.
     - ``itree_pipe`` and ``itree_msg`` ("tree consistent", "a fill waiter
       has a fetch to wait for"), ``+test=walks``
   * - R5
     - Two first INCs under one clean parent increment the grandparent twice,
       and a deduplicated refetch verifies against the wrong counter.
     - serious
     - One upgrade engine for the block, and every fetch of its node uses
       its counter minus one.
     - ``itree_msg`` in ``msg_siblings`` and ``msg_written`` ("grant counter
       differs from the reference", "tree consistent"), ``+test=upgrades``
   * - R6
     - The reject rule as worded rejects READs of clean lines.
     - minor
     - Only an INC on a clean line is rejected.
     - ``+test=walks`` (READ after fill)
   * - R7
     - The kit's SRAM simulation models OR writes into the array, so 1 + 1
       reads back as 3.
     - minor
     - Our own behavioural models in the bench, named as the macros.
     - every run with INCs, ``+test=workload``
   * - L1
     - After an odd number of ring writes a ring reset alone makes the core
       load the reset values, and a core reset alone replays the last write.
     - serious
     - Four-phase handshake with unreset ring-side holding registers. A core
       copy of ``ring_rst_n`` clears only the core side and is held until
       the request has fallen.
     - ``+test=ring_transfer``, ``+test=resets_alone`` in each cycle of a
       transfer
   * - L2
     - A core reset alone cuts a MAC frame after two beats, takes a stale
       link response for a new tag, and takes a check at the reset edge.
     - serious
     - The sequencer completes the open frame and absorbs every outstanding
       tag before clearing. ``chk_ready`` is gated by the synchronizer.
       Partner obligations are specified.
     - ``+test=resets_alone`` (mid-frame, reads outstanding, first-cycle
       check)
   * - L3
     - After reset no node exists in memory, so every check walks to the
       root and fails verification.
     - serious
     - A parent counter of 0 installs an all-zero node without a read.
       Counters saturate and report it. A core reset needs a new key.
     - every run starts from an empty memory, ``+test=upgrades``
       (saturation on a prepared tree loaded through ROOT_VALUE)
   * - L4
     - The queue-full flag arrives after four more INCs are in flight and
       the queue overflows.
     - serious
     - As R2. The credits stop the router before the queue is full.
     - ``+test=workload``, ``+test=backpressure``
   * - L5
     - An errored INC with no other waiter leaves its line held for good,
       and a dirty victim with an uncorrectable word is signed as valid.
     - serious
     - Errored entries hand on or clear the hold. Such victims are written
       with an inverted MAC and logged in ERR_NODE.
     - ``+test=errors`` (ECC_INJECT on a parent word and on a dirty victim)
   * - B1
     - INC hits in one bank run at 0.5 to 0.67 per cycle.
     - serious
     - As R2.
     - ``+test=workload``
   * - B2
     - With ``u_sched`` over the bank column, 1,180 bank pins had 48 um of
       edge (875 slots).
     - serious
     - Banks in a row, data pins on their south edges into a south band,
       ``u_sched`` in the north band.
     - floorplan check (pins per edge length)
   * - B3
     - 327 MAC pins in a 12 um channel mouth had 218 slots.
     - serious
     - MAC pins on the east edge of the south band, on M4 and M6.
     - floorplan check
   * - B4
     - The ring node's planned place was inside ``u_sched``.
     - minor
     - Ring node in the north band beside ``u_sched``.
     - floorplan check and layout picture
   * - B5
     - The port budgets left out the 5% derates.
     - minor
     - Derated figures (344, 625 and 510 ps, 4.7 ns, 1,087 ps in-cycle).
     - placed timing at SS, runs in ``runs/``
   * - B6
     - Ten partition chains could not be balanced within 10% into eight
       core chains.
     - minor
     - Ten ``clk`` chains and one ``ring_clk`` chain.
     - scan shift simulation through every chain, with chain lengths
   * - B7
     - The top's own cells come to 13,500 to 14,500, not 12,000.
     - minor
     - Re-estimate at the first synthesis and correct the size if it stays
       off.
     - first synthesis run in ``runs/``
   * - S1
     - At power-up a tag record that holds outstanding waits forever for a
       response, and a random frame state sends beats without a header.
     - serious
     - ``por_n`` clears the tag records, frame state and credits at once.
       The drain runs only on ``rst_n`` alone.
     - ``+test=resets_random``, four-state check after reset
   * - S2
     - After a fill, a parked READ replays right after an older INC that was
       rejected on a clean line and gets the old counter.
     - serious
     - A replayed INC rejected on a clean line sets the line's upgrade-wait
       flag, which rejects every check until DIRTY clears it. An INC
       rejected on its first issue replays once to set it.
     - ``itree_pipe`` grant counter, ``+test=races``
   * - S3
     - After ``rst_n`` alone the data path counts eight response credits and
       the block has no request credits, so misses hang.
     - serious
     - Both credit counts survive ``rst_n`` alone. Every absorbed response
       returns its credit. Initial credits follow ``por_n`` only.
     - ``+test=resets_alone``
   * - S4
     - A read waiting on another walk's reserved node never gets a grant
       when that walk's parent fails, and reservations held over climbs use
       up the fill buffers.
     - serious
     - A walk drops its reservation when it climbs and wakes the node's
       waiters, which walk again and meet the error themselves.
     - ``itree_msg`` in ``msg_errors`` ("a fill waiter has a fetch to wait
       for", deadlock check), ``+test=errors``
   * - S5
     - A node copied from another channel with the same id and parent
       counter verifies, because the MAC does not identify the channel.
     - serious
     - One key per channel, selected by the channel field of the MAC header.
       A core reset changes only that channel's key.
     - ``+test=errors`` (node signed under another channel),
       ``+test=resets_together``
   * - S6
     - A hot counter on a node filled after a miss stays held while checks
       keep arriving, so it runs at half rate and over 10 cycles.
     - serious
     - The node filter keeps new checks back while the node has waiters or
       a hold clear to issue. Hit latency becomes 8 cycles.
     - ``+test=workload`` (hot counter after a miss), ``+test=races``
   * - M1
     - The path of offset 0 (or 3FFFFFFF) puts all eight nodes in one set of
       four ways, so a lone INC never completes because its upgrade needs the
       whole path present.
     - serious
     - Bank and set are XORed with the level pair ``level[2:1]``, which
       leaves leaves and level-1 nodes where they were. At most four nodes of
       any path share a set.
     - ``+test=malformed``, ``+test=walks``
   * - P1
     - A walk step that finds no buffer misses the ``buf_free`` of a buffer
       freed while its result is on the bus, and waits for good.
     - serious
     - ``buf_free`` is part of every walker's wake record, and the step is
       issued again at once.
     - ``itree_msg`` ("a fill waiter has a fetch to wait for")
   * - P2
     - An INC rejected CLEAN on its first issue sets no upgrade-wait flag, and
       a READ one cycle behind it replays and gets the old counter.
     - serious
     - The first issue replays once, and the leaf order (P4) holds the READ
       back as well.
     - ``itree_pipe`` grant counter
   * - P3
     - An owner whose upgrade stopped on a climb miss replays, is rejected
       UPWAIT and waits for an upgrade that nobody asks for.
     - serious
     - Every entry that waits for a made-dirty wake asks for the engine while
       it is idle.
     - ``itree_msg`` ("an upgrade waiter has an upgrade to wait for")
   * - P4
     - A replay that misses lets a younger replay of its line pass it, after
       an eviction dropped the upgrade-wait flag or behind a fill that lands
       between the two.
     - serious
     - A replay waits for every older pending entry of its leaf when either
       is an INC, from link bits written at each reject.
     - both models (grant counter), ``+test=races``
   * - P5
     - A PINC of a parent that was evicted and refetched clean is answered
       MISS_OP, the owner walks for the present parent, and that fetch can
       meet the engine's next upgrade of it and fail on honest data.
     - serious
     - A PINC answered MISS_OP sends the engine back to its climb, and the
       engine records wakes from entering a step.
     - ``itree_msg`` in ``msg_written`` ("honest node failed
       verification")
   * - P6
     - A walker's fetch installs the engine's node dirty, the node is
       evicted, the engine's DIRTY misses and its own fetch checks the node
       against the wrong counter.
     - serious
     - A made-dirty wake of the node since the DIRTY step began ends that
       step, also after a miss.
     - ``itree_msg`` in ``msg_written`` ("honest node failed
       verification")
   * - P7
     - A walk step reaches the fetch unit after its node's fill and starts a
       second fetch, or, with the node kept after the fill, waits for a wake
       that has gone.
     - serious
     - The fetch unit keeps the node after the FILL and answers such a step
       with outcome 3, on which the walker descends.
     - both models ("a fill waiter has a fetch to wait for")
   * - P8
     - The engine's own fetch finds the parent evicted after its PINC and
       walks for its node again forever.
     - serious
     - The engine's fetch climbs through a walk subject, fetches the missing
       ancestor and comes back down.
     - ``itree_msg`` (liveness), ``+test=upgrades``
   * - M2
     - A walker fetches a node that another walk has already filled and the
       upgrade engine has made dirty. Memory still holds the old copy, so
       the compare against the incremented parent counter fails on honest
       data and the waiters get INTEGRITY.
     - serious
     - A MAC mismatch is sent on as a failed FILL. The bank drops it when the
       node is present, and only a refusal of an absent node wakes the
       waiters with INTEGRITY.
     - ``+test=errors``, ``+test=upgrades``
   * - A1
     - The scheduler's ops now leave two cycles after their pick. An entry
       picked for a replay can meet a wake or a reject of its leaf in those
       cycles, and a newly allocated entry is not yet visible to the retire
       check that decides whether a flagged entry retires alone.
     - serious
     - Each entry applies its pick in the cycle after it, so its wait state
       and wake record see what arrives meanwhile. A new entry counts for the
       retire check only once it is visible, and the engine's start holds
       back upgrade requests for one cycle.
     - ``itree_pipe`` with the pick stage, later allocation and later engine
       start (all configurations), ``+test=races``
   * - A2
     - A bank's result fields held their last value while ``rsp_valid`` was
       low. The top's OR merge of the five result sources would then mix a
       stale bank result into another source's grant.
     - serious
     - Every result field is cleared in the cycle after the last result, and
       the bank's RTL check proves the netlist against that RTL.
     - every bench run (grant values), sign-off ``rtl`` and ``equiv`` of the
       bank
   * - A3
     - The MAC port's beat select now follows a one-hot copy of the frame
       state beside the buffers. If the copy and ``frame_beat`` parted, for
       example at a stall on ``mac_req_ready`` or a core reset inside a frame,
       a beat would carry another buffer's message or the wrong third.
     - serious
     - The copy loads and clears on the same conditions as ``frame_beat`` and
       resets with it on ``por_n``, and it is zero between frames as
       ``frame_beat`` is.
     - ``+test=backpressure`` (stalls on ``mac_req_ready``) and
       ``+test=resets_alone`` (a core reset with a MAC frame open); the engine
       stand-in checks every header and each verify frame's node and counters
       against the line read
   * - D1
     - An INC of a clean leaf whose word is uncorrectable, or whose counter
       is saturated, is rejected CLEAN in B1 before its word is tested. The
       upgrade engine then increments the parent and makes the leaf dirty,
       so it is written back poisoned or with a new parent counter.
     - serious
     - The bank reads the word of a clean INC and decides in B3: INTEGRITY,
       SATURATED, or a CLEAN reject that only then sets the hold and
       upgrade-wait flags. A check meeting such an INC on its line in B2 or
       B3 is rejected HELD.
     - ``+test=errors`` ("An INC of an uncorrectable word on a clean leaf
       writes nothing"), ``+test=upgrades`` (the saturated case)
   * - D2
     - Two INCs whose leaves, level-2 nodes and shared level-5 node fill one
       set of four ways (five nodes) take turns at the upgrade engine while
       their owners walk, each walk evicting the other's path. Neither is
       ever granted, and the channel hangs.
     - serious
     - The engine is kept for its owner until the owner's check leaves the
       table, so only one upgrade fills into its sets at a time.
     - ``+test=upgrades`` (two phases, the five-node set and four lines
       sharing the top of the tree)
   * - D3
     - A register write that is crossing into the core when ``por_n`` is
       asserted is acknowledged without being applied.
     - serious
     - Only the ring reset disarms the core side of the handshake.
     - ``+test=ring_transfer`` ("Power-on reset while a PROT_BASE_LO write
       crosses into the core")
   * - D4
     - READs of one line pass each other when the older one's walk step is
       in flight as the fill wakes the younger, and an entry that retires
       with an error leaves ahead of older entries of its line.
     - serious
     - Entries of one line are always linked in the leaf order, and error
       retires wait on it as replays do. Every run checks grant order per
       line.
     - ``+test=races`` ("READs of one line whose first walk step finds no
       fill buffer free"), ``+test=errors`` ("READs and INCs of one line
       that fail their walks at a node above the leaf"), the reference model
   * - D5
     - ``rst_n`` reaches, within the cycle, link and MAC records that it does
       not reset, through an asynchronous term, and the sequencer and the
       ports use separate synchronizers. With the wire skew that the
       constraints allow, a read or frame starts as the drain starts and is
       left outstanding, or a credit is miscounted.
     - serious
     - One registered stop (``quiesce_hold``) from a single ``rst_n``
       synchronizer, and a one-edge stop state before the drain.
     - ``+test=resets_alone`` ("Core resets around the start of a lone link
       read or MAC frame"), ``make reset-skew`` (reset wires from 0 to one
       period)
   * - D6
     - The top's LEF and Liberty were never built, and its view rule did not
       load the partitions' views.
     - moderate
     - ``make signoff`` builds the top's views in both revisions, one corner
       a session, with the partitions' views of that corner.
     - ``make signoff`` (the top's ``views`` folders)
