Bank, first whole sign-off
==========================

The routed bank of run 026 (134.784 x 185.49 um) had its first whole run of the sign-off command
(``signoff run signoff/itree_bank.toml``, 38 minutes at four cores). 25 checks passed, among them
design, bench (through the top's bench, at all four bank instances), coverage, size, structure,
equivalence, rtl, gatesim, crossings, placement, grid, routing, macros, LVS, DRC, power, corners,
parasitics, slack, clocks, electrical, SDC, constraints and exceptions. Setup slack was 27.6 ps and
hold slack 10.0 ps, with the command's own extraction. Two checks failed::

    FAIL  mutants      0 of 2 items passed, 2293 s
            fail all: 40 % (at least 85), 12 of 30 caught
            fail control: 60 % (at least 70), 12 of 20 caught
    FAIL  ir           0 of 2 items passed, 1422 s
            fail drop/VDD: 1.1939 % (at most 1), 8.36 mV at g_tag[0].u_tag.u_macro (8.395, 151.632)
            fail drop/VSS: 1.221 % (at most 1), 8.55 mV at g_tag[0].u_tag.u_macro (8.395, 151.248)

Mutants
-------

The bank's design description listed only the workload run of the testbench, so each mutant met
one run of twelve. The partitions' descriptions now list every run that the top's lists.

IR drop
-------

The four tag SRAMs had the worst drop (8.4 mV against 2.5 mV at the 256x64 macros, which have
four times the power). A tag SRAM is 14.6 um wide and takes its supply through M4 bars, and at the
core grid's 5.4 um pitch only two or three M5 straps of each net cross it. The SRAM grid now lays
its own M5 straps at a quarter of that pitch over every SRAM and joins them to M6.

Not checked
-----------

DRC ran on 54 of the die's 266 windows, as the command samples them; 25,687 markers lie in the 12
rules that stock blocks break too, which it does not judge. The SRAMs' power and the SRAM paths'
timing rest on their typical-only views and are estimates.
