Bank, equivalence of the placed netlist
=======================================

The placed bank netlist (scan flops stitched, buffers and sizes of placement repair) was proved
against the RTL, with ``scan_en`` held at 0 and the scan outputs taken off both sides.

The first job named only the clock. After 170 s the checker gave no answer: it found no relation
between the registers of the two sides, and 2,482 registers had no partner. Many registers of the
bank have no reset (data words, the write queue), and without a reset the checker may start the
netlist in a state that the RTL cannot reach. We added the reset (``rst`` high for two cycles) to
the job. The synthesized netlist then proved equal in 10 s, and the placed one in about four
minutes. The checker's own lines are in ``tools/logs/equiv-bank.txt``.

================= =============== ===================
Netlist           without reset   with reset
================= =============== ===================
synthesized       not run         equal, 10 s
placed            no answer       equal, 247 s
================= =============== ===================

The proof covers the function after a reset, with all 13 SRAMs compared at their pins. Scan shift
is not compared; the floorplan check traces the chains instead.
