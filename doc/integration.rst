itree integration notes
=======================

One itree sits beside each channel scheduler, twelve per processor. It is
delivered as a hardened block of 673.92 x 336.96 um (routed in run 054),
an outline frozen with the RTL, with its partitions already placed inside it. The port rules are in itree interface,
and these notes list what the chip needs to provide around the block.

What is hardened
----------------

- ``itree``: the top, with four ``itree_bank`` partitions (``u_bank0`` to
  ``u_bank3``) and one ``itree_sched`` partition (``u_sched``), all
  hardened bottom-up.
- Two revisions are delivered. The base revision meets 5 ps hold
  uncertainty and 100 ps maximum transition. The ECO revision meets 10 ps
  and 80 ps, with the same outline, pins, macros and clock-tree topology.
- Views for each revision: GDS, LEF, Liberty (slow and fast), netlist, SPEF
  and the SDC of each mode.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1176.5 ps (850 MHz)
     - 10 ns
     - The channel scheduler's clock. The check, link and MAC ports are
       synchronous to it.
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``clk``. Shared by the register ring.

The block has its own clock trees. Both clocks are expected at the north
edge with a slew within the block's transition limit.

Reset sequence
--------------

At power-on:

#. Hold ``por_n``, ``rst_n`` and ``ring_rst_n`` low with both clocks
   running, and ``ring_node_id`` set to the channel number.
#. Release ``por_n`` after at least 8 ``clk`` cycles and ``ring_rst_n``
   after at least 4 ``ring_clk`` cycles. ``rst_n`` may rise with ``por_n``.
   The channel data path and the MAC engine leave reset with ``por_n``.
#. From the fifth ``clk`` edge after ``por_n`` rises, the data path pulses
   its request credits. itree pulses four response credits from the third
   edge, and the data path counts them from that edge. Ring frames
   may be sent from the fourth ``ring_clk`` edge after ``ring_rst_n`` rises.
#. System software writes PROT_BASE and TREE_BASE over the ring and gives
   the MAC engine a new key for this channel.
#. ``chk_ready`` rises within 80 ``clk`` cycles of ``por_n`` rising, and
   checks may start.

A core reset of one channel (``rst_n`` alone, at least 1,030 ``clk``
cycles) discards that channel's protected region. The data path and the MAC
engine keep running through it, and system software must change that
channel's MAC key before its first check afterwards. The other eleven
channels are not affected. ``ring_rst_n`` alone (at least 4 ``ring_clk``
cycles) resets only the ring and leaves traffic running, and it should be
asserted for every node of a ring together.

Partner obligations
-------------------

The full rules are in itree interface. In short:

- The channel scheduler takes every grant, since ``gnt_valid`` has no ready.
- The channel data path answers every read once and within 1,024 ``clk``
  cycles, returns the written data for a read after a write to the same
  line, and is reset with ``por_n`` only.
- The MAC engine keeps one key per channel, selected by the header's channel
  field, and answers every frame once. It takes every beat within 64 cycles,
  answers every frame within 256 cycles of its last beat, and is reset with
  ``por_n`` only.
- The ring master sends two-beat frames and retries any write answered busy.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Interface
     - Placement
   * - west
     - check and grant
     - West end of the north band, y 286 to 307 um, on M4 and M6, 765 ps
       input and output delay.
   * - south
     - metadata link
     - South edge under the fill and write-back buffers, x 269 to 406 um,
       on M5 and M7, 470 ps.
   * - east
     - MAC
     - East edge of the south band, y 28 to 66 um, on M4 and M6, 590 ps.
   * - north
     - ring, clocks, resets, scan
     - Ring pins above the ring node, 5 ns of ``ring_clk``.

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 4 fF load.
The block routes signals up to M7 and leaves M8 and M9 to the chip's power
grid.

Power
-----

The block's grid is an M8 and M9 mesh that expects supply at bump points
every 50 um. Static IR drop is held to 2% inside the top and 1% inside each
partition, so the chip's grid must deliver the supply at the block's M9 with
no more than its own share of the drop. The SRAM power assumed for the
analysis is 4 mW per 256x64 macro and 1 mW per other SRAM, 162 mW in all
(est.).

Test
----

In ``shift`` both clocks run at 10 ns, ``scan_en`` is 1 and the resets are
held high. ``scan_in[9:0]`` and ``scan_out[9:0]`` are the ten ``clk`` chains,
and bit 10 is the ``ring_clk`` chain. Every clock gate in the block is open
while ``scan_en`` is 1.
