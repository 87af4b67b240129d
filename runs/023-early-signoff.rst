Early sign-off of the newest placements
=======================================

The sign-off command's early run (constraints, exceptions and taps, with ideal clocks and no
parasitics) was run on the placed DEF of each level: the bank of run 018, the scheduler of run 020
and the top of run 022. Each ended SIGNOFF PARTIAL with every judged check passing. The lines
below are from its reports.

::

    itree_bank (run 018)
      PASS  lock         2 of 2 items passed
      PASS  placement    2 of 2 items passed
      PASS  sdc          22 of 22 items passed
      PASS  constrained  19 of 19 items passed
      PASS  exceptions   3 of 3 items passed
      figures: timed_endpoints=35022 exceptions=2 excepted_endpoints=0

    itree_sched (run 020)
      PASS  lock         2 of 2 items passed
      PASS  placement    2 of 2 items passed
      PASS  sdc          22 of 22 items passed
      PASS  constrained  19 of 19 items passed
      PASS  exceptions   3 of 3 items passed
      figures: timed_endpoints=12316 exceptions=2 excepted_endpoints=0

    itree (run 022)
      PASS  lock         2 of 2 items passed
      PASS  placement    2 of 2 items passed
      PASS  sdc          23 of 23 items passed
      PASS  constrained  19 of 19 items passed
      PASS  exceptions   3 of 3 items passed
      figures: exceptions=18 excepted_endpoints=892 max_delays_ns=1.1765

Not checked: an early run judges no slack, clock tree, routing, parasitics, power or decks. The
scheduler's committed RTL (80588cc) is newer than the netlist of run 020 and has not been placed.
