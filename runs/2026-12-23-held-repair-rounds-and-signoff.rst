Both repair rounds with the held route, the vt stage, and sign-off
==================================================================

This record covers the first run of the present flow from the routed database to sign-off: both repair rounds
with the held route and the router on the whole database (flow of commit 2f0d091, RTL 3e42258), the vt stage, the
hand-off views, our own checks and ``signoff run signoff/rde.toml --record -j 8``. The stages up to detailed route
and extraction were those of the rebuild from an empty build folder in run record *Second repair round* (their
inputs had not changed, so make kept them). Stage times are from build/flow/times.txt.

The first round's end, and the check that ran out of memory
-----------------------------------------------------------

The first round (``eco``) ran again as in run record *Second repair round*, and its tries repeated exactly: 591
changed nets, 597 nets routed in the scratch session, and 154 new markers in the router's check after the replay.
The router on the whole database then counted, after each of its passes:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - markers
     - 672
     - 672
     - 672
     - 73
     - 12
     - 2
     - 0

It ended at 0 after 52 minutes (8 threads of its 14 busy on average; 42.8 GB peak in the stage's session). The
stage's session then held 35 GB, and the router's check of the result, in a session of its own beside it, grew to
14 GB and more; the machine ran out of memory and the kernel ended the stage's session (4,750 s, no database
written). The check of the stage's input, alone beside a small stage session, had reached 34 GB at 14 threads.

Since commit 2f0d091 the check of the result runs in a session of its own after the stage's session has ended
(``flow/eco_check.tcl``, called by the make rules of ``eco``, ``touchup`` and the ECO's stage). It reads the
stage's written database, runs the router's check on it, and counts the markers that are not in the check of the
stage's input. It stands on its own feet: a missing check of the input stops it (``couldn't open ...
held.input.check.rpt``, seen on a bad input). Tried on the installed flow's routed ``gcd``: 5 markers, all 5 new
against an empty input check and 0 new against the same check.

Both rounds and the vt stage (flow 2f0d091)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first round (``eco``)
     - second round (``touchup``)
     - ``vt``
   * - stage time
     - 5,104 s
     - 4,116 s
     - 109 s
   * - misses outright before repair
     - setup 1, hold 1, slew 213
     - setup 1, hold 1, slew 5
     - 
   * - repair
     - 81 buffers and 34 resizes for slew, 11 resizes for setup, 115 hold buffers
     - 117 clock sinks to a nearer leaf; 13 buffers and 1 resize for slew, 9 resizes for setup (8 of them
       threshold voltage), 40 hold buffers
     - 5 threshold-voltage swaps for setup
   * - changed nets, routed in the scratch session
     - 591, 597
     - 234, 236 (235 with a wire)
     - none
   * - new markers after the scratch route
     - 154
     - 73
     - 
   * - router on the whole database
     - 672, 672, 672, 73, 12, 2, 0 (52 min)
     - 377, 371, 371, 27, 9, 9, 0 (47 min)
     - 
   * - router's check of the output, markers not in the input's
     - 29 of 840 (all of the first 20 end-of-line keep-out)
     - 5 of 838 (3 end-of-line keep-out, 2 metal spacing on M1 at a clock leaf)
     - 
   * - setup WNS at SS (own extraction)
     - -16.8 ps (``tl_ready`` to ``u_egress.accepted[0]``)
     - -15.3 ps (``u_map_front.reached[1]`` to ``g_agu[0].u_agu.mapped[111]``)
     - -7.7 ps, TNS -7.7, same endpoint
   * - hold WNS at FF
     - -32.1 ps (``u_map_front.run[396]/SI``)
     - +7.5 ps
     - +7.5 ps
   * - pins over the slew limit
     - 5
     - 0
     - 0
   * - cells (buffers)
     - 62,368 (17,089)
     - 62,437 (17,158)
     - 62,437 (17,158)

The first three passes of the router on the whole database mend nothing in either round. They are the passes
that visit the whole die; the fourth is the first that follows the global routes tile by tile. Why the first
three leave every marker was not read.

The remaining setup miss: the path from ``u_map_front.reached[1]_reg`` ends in ``_49337_`` (OA222x2) and
``_49338_`` (AOI21x1, 16.2 fF of load, 174.6 ps of slew, 84.5 ps of delay) ahead of
``g_agu[0].u_agu.mapped[111]_reg/D``. The vt stage swapped the register to SLVT; the AOI21x1 was SLVT already,
and a larger size needs a new place and route, which only a repair round gives. The second round's own repair
stopped with ``RSZ-0075`` (``makeBufferedNet failed``) on this path's drivers.

Hand-off views, own checks and sign-off
---------------------------------------

``make -j4 rde-views final-report final-picture final-units`` took 80 s or less a view. The final report
(final.timing.rpt) gives setup -7.7 ps at SS and hold +7.5 ps at FF.

Our own checks on the final database:

- ``scripts/four_state.sh``: FOUR-STATE PASS;
- ``scripts/check_floorplan.py``: 20 passed, 0 failed;
- ``scripts/scan_shift.sh``: SCAN-SHIFT PASS, all 16 chains;
- ``scripts/clock_skew.sh``: CLOCK-SKEW FAIL. At SS, the 13,682 ``clk`` registers arrive from 375.9 to 505.2 ps
  (skew 129.3 ps against 100, insertion 505.2 ps against 500). At FF the skew is 96.9 ps, and two macros' clock
  pins come after their nearest registers (``u_map_front.g_context[2]`` +12.3 ps, ``u_staging.g_bank[0]``
  +2.4 ps, against -100 to 0 ps);
- ``scripts/check_views.sh build/flow/views build/flow/final.odb`` (after sign-off): CHECK-VIEWS PASS, 0
  failures. The views give the ``clk`` clock tree 262.7 to 419.1 ps and clock-to-output 457.6 to 672.7 ps at SS,
  172.7 to 273.0 ps and 265.7 to 402.9 ps at FF; each mode's SDC reads without a warning, and the func SDC on the
  views gives setup -7.7 ps at SS and hold +7.5 ps at FF, as sign-off does. The table of the *Integration notes* still
  gives the closing run's figures.

``signoff run signoff/rde.toml --record -j 8`` on that database took 985 s beside our checks and ended:

    SIGNOFF FAIL rde (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 35 of 36 items; setup/func/SS -7.7 ps, 1 of 29,579 endpoints (the path above); hold +7.5 ps at FF, +11.4 ps
       at SS, +15.4 ps at TT in both modes; setup +88.3 ps at TT and +129.1 ps at FF
   * - clocks
     - 15 of 16 items; port_skew/func/SS/clk 58.0 ps against 50 ps (``u_list_write.wr_data[52]_reg`` at 463.2 ps,
       mean 405.2 ps; 199 of 2,127 port registers over); 48.3 ps at TT and 44.3 ps at FF pass; clock slew 49.7 ps
       against 60 ps
   * - electrical
     - 13 of 13; no pin over the slew limit, worst 312.5 ps at SS (``_48461_/B2``)
   * - routing, drc, lvs
     - 6 of 6, 3 of 3 (98 of 486 windows sampled), 7 of 7
   * - ir
     - 0.83% VDD, 0.99% VSS against 3%
   * - power
     - 100.8 mW on the workload run
   * - mutants, coverage
     - 96.7% (29 of 30, survivor 19 named as before), 100% of 20 in control; 99.4% of lines, 98.9% of branches

The clocks miss is new: on the database of the second round with the full route (run record *Second repair
round*) sign-off's clocks check passed 16 of 16. Here the second round's sink moves, which read only the distance to
a leaf, left the port registers' arrivals spread by 58 ps at SS. Nothing in the flow reads port skew before
sign-off.

After this run, signoff/pending gained rows for the setup and port skew misses, and the clock-skew row took this
run's figures.

Next steps, from what this run showed:

- the setup path: a larger driver for ``_49338_`` or a buffer ahead of ``mapped[111]_reg``, by a scripted step on
  the routed database that the held route can route;
- port skew: the port registers of ``clk`` need their arrivals read in the second round, as the clock slew sinks
  are, and those far from the mean moved to a leaf nearer the mean;
- the router on the whole database: read why its first three passes mend nothing, since they cost about half of
  each round's time.
