Runs
====

One row for each run that decided something. Setup slack is at the SS corner (0.63 V, 100 C) with 5% OCV, the 10%
macro derate and 30 ps of setup uncertainty. Before the clock tree the clocks are ideal and hold is only
indicative. Figures that depend on the macros rest on their typical-only Liberty views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - first placement, two AGUs
     - 1f5a84c
     - detailed placement
     - -8.2
     - -226.7
     - +20.0 (ideal)
     - not run
     - not run
     - 48,779
     - 261.7 x 174.4 core
     - `first placement <2026-12-20-first-placement.rst>`_
   * - placement, three AGUs
     - 2c2a145
     - detailed placement
     - -30.4
     - -4,292.9
     - +20.4 (ideal)
     - not run
     - not run
     - 51,010
     - 263.3 x 175.5 core
     - `placement with three AGUs <2026-12-20-placement-three-agus.rst>`_
   * - egress clock gate and completion select
     - ef9dc81
     - detailed placement
     - -4.1
     - -24.7
     - +20.4 (ideal)
     - not run
     - not run
     - 50,564
     - 262.9 x 175.2 core
     - `egress clock gate <2026-12-20-egress-clock-gate.rst>`_
   * - held outline
     - 28d6674
     - detailed placement
     - -57.0
     - -157.5
     - +19.9 (ideal)
     - not run
     - not run
     - 50,583
     - 263.3 x 175.5 core
     - `list-write pin register <2026-12-20-list-write-pin-register.rst>`_
   * - list-write pin register
     - 5f9284b
     - detailed placement
     - -13.7
     - -93.3
     - +20.3 (ideal)
     - not run
     - not run
     - 50,216
     - 263.3 x 175.5 core
     - `list-write pin register <2026-12-20-list-write-pin-register.rst>`_
   * - clock tree and global route
     - 1f5a84c, three AGUs
     - global route (detailed route unfinished)
     - -76.1
     - -41,615
     - +8.5 at FF
     - 0
     - 26,006 after the first pass
     - 61,382
     - 59% of the core
     - `clock tree and global route <2026-12-20-clock-tree-and-global-route.rst>`_
   * - first clock tree on the held outline
     - 6192b76
     - global route (detailed route stopped after its first pass, 16,073 markers)
     - -53.1
     - -497.6
     - +8.6 at FF
     - 0
     - not finished
     - 61,127
     - 59% of the core
     - `clock tree: gated registers, macros and the egress entries <2026-12-20-clock-tree-gates-and-macros.rst>`_
   * - two egress entries, macro twins two levels up
     - 546a6ea
     - global route
     - -3.9
     - -20.5
     - +4.2 at FF
     - 0
     - not yet
     - 60,941
     - 59% of the core
     - same
   * - first routed run and sign-off
     - a7ff0b3 (design of 546a6ea)
     - routed, GDS, views, full sign-off
     - -17.0
     - -60.4
     - -9.8 at FF
     - 0
     - 1 router marker; DRC clean
     - 61,127
     - 58.7% of the core
     - `first routed run and sign-off <2026-12-21-first-routed-run-and-signoff.rst>`_
   * - synthesis without ``memory_dff``, read pointers named
     - 630c808
     - global route
     - -46.6
     - -916.8
     - +1.0 at FF
     - 0
     - not run
     - 60,740
     - 59% of the core
     - `read pointers and the stage-5 loss <2026-12-21-read-pointers-and-the-stage-5-loss.rst>`_
   * - power grid with a macro grid of its own
     - 9e9ad39 (design of 546a6ea)
     - global route; ``--only power,ir`` on the routed design of 8d23518 with the new grid gives 0.70% VDD and
       0.99% VSS (was 12.4% and 10.6%)
     - -1.6
     - -8.1
     - +8.9 at FF
     - 0
     - deck clean on two draws of windows of the filled placement
     - 60,741
     - 59% of the core
     - `power grid and static IR drop <2026-12-21-power-grid-and-ir-drop.rst>`_
   * - mutant survivors and the settled cases
     - 553f567
     - RTL bench, coverage and mutants (29 of 30 and 20 of 20 caught)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `surviving mutants <2026-12-21-mutant-survivors.rst>`_
   * - bit-bucket ECO, synthesis and bench of the patched RTL
     - ea5bd60
     - synthesis, RTL bench (12 of 12 runs pass)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 45,490 (``rde`` 45,343)
     - 23,785 (``rde`` 23,775)
     - `bit-bucket ECO synthesis and bench <2026-12-21-bit-bucket-eco-synthesis.rst>`_
   * - second routed run, with the repair stage after routing
     - 25c6f10 (RTL of a1006e5)
     - routed twice, repaired, run through sign-off (SIGNOFF FAIL, 20 passed)
     - -0.24
     - -0.24
     - -8.1 at FF
     - 0
     - thousands of markers after the second route
     - 59,734
     - 48,124 um2 die
     - `second routed run <2026-12-21-second-routed-run-and-repair.rst>`_
   * - hand-off views on the second routed database
     - 7ace431 (database of 25c6f10)
     - views of ``rde`` and our view check (CHECK-VIEWS PASS); readback of the view SDC on the view netlist
     - -0.2
     - -0.2
     - -8.1 at FF
     - not run
     - not run
     - not run
     - 48,124 um2 die
     - `hand-off views <2026-12-21-hand-off-views.rst>`_
   * - bit-bucket ECO stage, patch on the closing run's placed database
     - b32a592 (RTL of 3e42258)
     - logic patch proved and placed; repair and incremental route only on an older routed database, which ran out of
       memory in the detailed route
     - -15.6 (-7.5 before the patch)
     - -261.6
     - -16.6 (ideal)
     - not run
     - not run
     - 50,996 (+47, -9)
     - 263.3 x 175.5 core
     - `bit-bucket ECO stage <2026-12-21-bit-bucket-eco-stage.rst>`_
   * - extraction and the repair stage's route, on the second run's databases
     - b146b8e (databases of 25c6f10)
     - router's own check on one window of the routed, the final and the extracted databases; trial of the
       incremental repair route, stopped in its fourth pass
     - not run
     - not run
     - not run
     - not run
     - 0 on the routed database, 6,745 on the final one, 6,835 after extraction (one 10 x 20 um window)
     - not run
     - 263.3 x 175.5 core
     - `extraction and the repair route <2026-12-21-extraction-and-the-repair-route.rst>`_
   * - closing run, RTL of 3e42258 from an empty build; final database = first repair round
     - 367b402, final database and sign-off on 7f46893
     - first repair round with its full reroute; second round (clock sinks moved) stopped unconverged and left out;
       views, our own checks and ``signoff run --record``: SIGNOFF OPEN, 25 passed, slack, clocks and electrical
       open
     - -9.4 (sign-off, func/SS); -37.9 routed before repair
     - -9.4
     - -32.0 at FF, -15.7 at TT (sign-off, 1 scan input); +9.7 at global route
     - none
     - sign-off's routing, drc and lvs pass; 14 pins over the slew limit, 7 clock pins over the clock slew limit
     - 62,368
     - 263.3 x 175.5 core
     - `closing run <2026-12-21-closing-run.rst>`_
   * - second repair round with a full route, then the vt stage, on the closing run's databases
     - ce80eca
     - final database, views; ``signoff run --record`` started (clocks and sdc passed) and did not end before the
       session stopped
     - +2.5 (own, SS)
     - 0
     - +4.2 at FF (own)
     - none
     - 0 markers after the full route; 0 pins over the slew limit after vt
     - 62,436
     - 263.3 x 175.5 core
     - `second repair round <2026-12-22-second-repair-round.rst>`_
   * - rebuild from an empty build folder on a new machine, first repair round with the held route
     - 8f5270a to 143c1fd (flow); RTL 3e42258
     - first repair round: held route of 597 nets, then the router on the whole database, stopped with the session
       in its fifth pass (672 markers after each of the first three, 73 after the fourth)
     - -37.9 on the routed database before repair (stage's own, SS), as in the closing run; not measured after
     - not measured
     - -1.1 at FF before repair (stage's own); not measured after
     - none
     - route 3,983 s to 0 markers; 154 new markers in the router's check after the held route
     - not counted
     - 263.3 x 175.5 core
     - `second repair round <2026-12-22-second-repair-round.rst>`_
   * - both repair rounds with the held route, vt stage, views and sign-off
     - 2f0d091 (flow); RTL 3e42258
     - final database, views, own checks, ``signoff run --record``: SIGNOFF FAIL, 26 passed, slack and clocks
       failed
     - -7.7 (sign-off, SS, 1 endpoint)
     - -7.7
     - +7.5 at FF (sign-off)
     - none
     - routing, drc, lvs pass; 5 markers in the router's check of the second round's output that its input's check
       does not have
     - 62,437
     - 263.3 x 175.5 core
     - `held repair rounds and sign-off <2026-12-23-held-repair-rounds-and-signoff.rst>`_
   * - clock swaps in the vt stage, sign-off: SIGNOFF PASS ``rde``
     - 98089d9
     - sign-off
     - +4.3
     - 0
     - +3.8
     - none
     - routing, drc, lvs pass
     - 62,437
     - 263.3 x 175.5 core
     - `clock arrivals by flavour <2026-12-23-clock-arrivals-by-flavour.rst>`_
   * - ``rde_eco`` on the signed-off database, with the vt stage: SIGNOFF FAIL on its rerouted-net goal
     - 98089d9
     - sign-off
     - +0.2
     - 0
     - +3.6
     - none
     - routing, drc, lvs pass
     - 62,480
     - 263.3 x 175.5 core
     - `clock arrivals by flavour <2026-12-23-clock-arrivals-by-flavour.rst>`_
   * - macro advance in the vt stage's clock search, sign-off: SIGNOFF PASS ``rde``, our four checks pass
     - 46cc875
     - sign-off
     - +3.2
     - 0
     - +6.2
     - none
     - routing, drc, lvs pass
     - 62,437
     - 263.3 x 175.5 core
     - `macro advance and held obstructions <2026-12-23-macro-advance-and-held-obstructions.rst>`_
   * - ``rde_eco`` with held tries against obstructions (not committed), stopped before sign-off
     - 46cc875 and a working-tree change
     - ECO stage, routed (first version); stopped after its third held try (second version)
     - not read
     - not read
     - not read
     - none
     - 54, 18, 23 new markers in the held tries, then 0 after the router on the whole database; 348 nets with other
       wires
     - not counted
     - 263.3 x 175.5 core
     - `macro advance and held obstructions <2026-12-23-macro-advance-and-held-obstructions.rst>`_
   * - clean build of ``rde`` with the mirroring in a session of its own, stopped after global routing
     - 3dd6b1c
     - global routing
     - not read
     - not read
     - not read
     - not read
     - not run
     - as signed off (``4_cts.odb`` byte for byte the signed-off one; ``5_grt.odb`` 8 bytes longer, same cells, nets
       and guides)
     - 263.3 x 175.5 core
     - `mirroring and wire restore <2026-12-23-mirroring-and-wire-restore.rst>`_
   * - ``rde_eco`` with held tries against obstructions and the wire restore, first make run
     - 33242f2
     - ECO stages to the vt stage; sign-off of the frozen check and goals only
     - +0.4 (the vt stage's own figure)
     - 0
     - +6.2 (the vt stage's own figure)
     - none
     - router's check 834 markers, none new after the restore; 206 nets rerouted by sign-off's count (at most 200)
     - 62,480
     - 263.3 x 175.5 core
     - `mirroring and wire restore <2026-12-23-mirroring-and-wire-restore.rst>`_
   * - ``rde_eco`` with the restore that compares rules too, signed off
     - c4bbc3f
     - sign-off
     - +0.4
     - 0
     - +6.2
     - none
     - routing, drc, lvs pass; 196 nets rerouted (at most 200)
     - 62,480
     - 263.3 x 175.5 core
     - `mirroring and wire restore <2026-12-23-mirroring-and-wire-restore.rst>`_
   * - RTL e17b9d6 and the shift constraints that clock every register, clean build (under way)
     - a8f852a
     - detailed route (0 markers) and extraction; first repair round stopped unconverged (router on the whole
       database: three rounds stopped in pin access, markers 675, 1,350, 2,025)
     - -39.0
     - -279.5
     - -9.4 at FF
     - 0
     - not run
     - 45,289 synthesized
     - 56% utilization after placement
     - `list written between passes <2026-12-24-list-write-between-passes-and-shift-clock.rst>`_
   * - RTL e17b9d6, clean build on a new machine (under way)
     - 714a14d
     - every figure of the earlier build repeated through extraction; first repair round routed clean in the fourth
       round of the router on the whole database (three rounds stopped in pin access, one pin each); setup -11.0 ps
       at SS and hold -15.0 ps at FF after it, on its own extraction
     - -39.0 before the round
     - -279.5 before the round
     - -9.4 at FF before the round
     - 0
     - not run
     - 45,289 synthesized
     - 56% utilization after placement
     - `rebuild and first repair round <2026-12-25-rebuild-and-first-repair-round.rst>`_
   * - RTL e17b9d6, the shift enable counted from the clock source and vt against the new mean: SIGNOFF PASS
       ``rde``; our clock check fails (118.9 ps at SS)
     - 27116ec
     - sign-off
     - +3.5
     - 0
     - +3.2
     - none
     - routing, drc, lvs pass
     - 62,663
     - 263.3 x 175.5 core
     - `shift enable bound and sign-off <2026-12-25-shift-enable-bound-and-signoff.rst>`_
   * - ``rde_eco`` on ``rde`` of flow 27116ec: SIGNOFF FAIL on its own goals only (68 cells added, 209 nets
       rerouted); our clock check fails (115.0 ps at SS)
     - 27116ec
     - sign-off
     - +2.0
     - 0
     - +3.2
     - none
     - routing, drc, lvs pass
     - 62,718
     - 263.3 x 175.5 core
     - `shift enable bound and sign-off <2026-12-25-shift-enable-bound-and-signoff.rst>`_
   * - RTL e17b9d6, leaf balancing and isolated macro clock chains in the clock tree stage; our clock check passes at
       SS (76.7 ps) and FF (62.6 ps) on the extracted route (under way)
     - 73a8e2b
     - detailed route; first repair round running
     - -26.8 before the first repair round
     - -214.0 before the round
     - -9.7 at FF before the round
     - 0
     - not run
     - 60,402 after global routing's repair
     - 263.3 x 175.5 core
     - `leaf balancing and macro isolation <2026-12-27-leaf-balancing-and-macro-isolation.rst>`_

The synthesis counts that chose ``AGU_COUNT`` are in `the synthesis record <2026-12-20-synthesis-count.rst>`_, the
first integration of the testbench in `the bench record <2026-12-20-first-bench.rst>`_, our own checks on bad
inputs in `the own-checks record <2026-12-20-own-checks.rst>`_, the synthesis run for the RTL comparison in
`the read-port record <2026-12-20-rtl-comparison-and-read-ports.rst>`_, the tests for the last mutant survivors
in `the survivor record <2026-12-21-mutant-survivors.rst>`_, and the bench check tried on the staging chip enable in
`the staging enable record <2026-12-22-staging-enable-check.rst>`_, and the wire restore's checks on bad inputs in
`the wire restore record <2026-12-23-wire-restore-bad-inputs.rst>`_, and the release build from an empty
build folder in `the release build record <2026-12-23-release-build-from-empty.rst>`_, and the bench case for the
count's hold behind a backlog in `the count hold record <2026-12-26-count-hold-behind-a-backlog.rst>`_. runs/signoff.csv holds the figures that
``signoff run --record`` wrote on the last full sign-off.
