A list written between the passes of a beat, and the clock through the gates in shift mode
============================================================================================

Two defects needed a change of the frozen design and its constraints, and with them a new layout of both levels.

A TLP continued under a new list
--------------------------------

A slot that the ingress sends again behind a multi-pass beat kept the run flag of its first send, but it is mapped
with the list as it stands when it is sent again, and resends are never held for a list write. A list line, word A,
B or C of the slot that landed while the slot ahead of it was in stage 1 (the beat's last pass, or an earlier resend
of the same slot that hit) cleared the newest load. The resend then missed and was mapped with the new list, while
the TLP builder continued the TLP that the slot ahead had opened and whose header length it had fixed under the old
list. The TLP then held bytes that followed neither list, or stayed open for good when the continuing piece came out
count-only (``BEYOND_LIST``, or ``BEYOND_LENGTH`` after a shorter word C), and the engine stopped.

A slot that continues a run has the same number as the slot just ahead of it, so it misses at stage 2 exactly when
such a write landed in between. New beats never do, because the ingress holds a beat while a write to its slot waits,
and passes never continue a TLP. Commit e17b9d6 clears the run flag at stage 3 on a miss (``s3_run <= s2_run &&
!s2_miss``), from two registers, so no logic joins the stage-1 hit test. The resend then starts its own TLP, and the
TLP ahead ends with the slot before it. The specification's *Passes* section says so.

The ``passes`` run of the testbench now sweeps a list line 5 rewrite (30, 12 and 1000 bytes, the last an address
change only, and 30 bytes with a gap in the beats) and a word C shortening the command (to 20 and 40 bytes) over
every cycle from 0 to 32 after beat 0, with the resends ending 21 cycles after beat 0. Each point checks every TLP
against its header, the bytes against the old and new lists, the records and that no TLP stays open.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL 3e42258
     - RTL e17b9d6
   * - passes run
     - BENCH FAIL at the first point (list line 5 accepted 13 cycles after beat 0: Length 59 DW, ``tl_sop`` and
       ``tl_eop`` on one beat, ``tl_strb`` 3fffffff)
     - BENCH PASS, 78k cycles
   * - failing points, one simulation each
     - line rewrites at 13 to 18 cycles (gap variant 13 and 14), word C at 13 to 18 (20 bytes: 14 to 18); the address
       change alone never fails, because the wrong mapping lands on the same lanes
     - none
   * - other 11 runs
     - pass
     - pass, same output
   * - FIGURE lines
     - 1000 beats per kcycle, 13 cycles, 41 behind passes
     - the same
   * - mutants, coverage (``signoff run --only design,bench,mutants,coverage``)
     - 29 of 30, 20 of 20; 99.42% lines, 98.87% branches
     - 29 of 30, 20 of 20; 99.81% lines, 99.15% branches
   * - synthesized cells (this machine)
     - 45,343
     - 45,289 (ABC maps the whole netlist again)

``signoff run signoff/rde.toml --only gatesim`` on the synthesized netlist of e17b9d6 passed all 12 runs in 175 s
(the final netlist was not built yet, so that item failed).

Not covered: only ``AGU_COUNT`` 3, SGL, fixed addresses and ``tl_ready`` and ``cr_ready`` held high. Near the write
the test allows a TLP to end at any beat end, and departures near a word C may count toward either command.

The clock through the gates in shift mode
-----------------------------------------

The shift constraints held the ``scan_enable`` port at 1 by case analysis. The port also drives the test enable of
every clock gate, and OpenSTA passes no clock through a gate whose test enable is held at 1, so 9,479 of 13,781
register clock pins had no clock in shift mode. ``flow/ci_checks.tcl`` and ``scripts/check_views.tcl`` left
``check_setup`` out for that mode. Both now run it in every mode, and both also count register clock pins without
both edges of their clock. On the placed database of commit 2c4742b with the earlier constraints::

    Warning: There are 12315 unconstrained endpoints.
    ci: check_setup has findings
    ci: 13781 register clock pins, 9479 without both clock edges
    Error: ci_checks.tcl, 83 ci: 2 failures

The shift constraints now set the case value on the SE pins of the registers (13,762 on the placed netlist, found
by a query on the library pin) and leave the gates' test enable free. ``scan_enable`` drives nothing else. The port
is bounded like the resets, as in the flow's constraints, because sign-off's ``sdc`` check refused an input delay
without a port budget. Shift timing on that placed database, with placement parasitics and ideal clocks, one corner
a session:

.. list-table::
   :header-rows: 1

   * - shift mode
     - earlier constraints
     - present constraints
   * - setup endpoints timed
     - 10,138 of 44,154
     - 30,144 of 43,968
   * - register clock pins without both edges
     - 9,479
     - 0
   * - scan links timed
     - 3,858
     - 13,746
   * - worst setup, SS and FF
     - +205.9 and +556.3 ps
     - +205.9 and +556.3 ps
   * - worst hold, SS and FF
     - +20.8 and -16.2 ps
     - +17.9 and -16.6 ps

The hold misses at FF are register-to-macro paths before the clock tree, which the flow repairs after it. The
flow's constraints (``flow/rde_flow.sdc``, the test controls free) time the same 30,064 hold endpoints as the shift
constraints at both corners, with a slack never better than shift's, so the flow's hold repair already covered the
newly clocked scan links and needs no change. The hand-off view writer writes the pin case values without change.

Layout
------

``make signoff`` runs in a clean clone from an empty build folder. The clone was started at bece1aa and moved on to
a8f852a during the run, and no commit in between changed an input of a stage that had run. Stage times on
this machine, and the figures so far:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synth
     - 91
     - 45,289 cells
   * - gplace, resize, dplace
     - 332, 518, 132
     - setup +0.1 ps at SS after repair, 56% utilization
   * - cts
     - 2,128
     - setup -34.7 ps at SS, hold -24.3 ps at FF, left to the later rounds
   * - grt
     - 2,258
     - no overflow (M2 38.3%, the fullest layer); setup -21.9 ps at SS (``u_egress.read_entry_reg/D``), hold
       -17.9 ps at FF, after its repair
   * - drt
     - 10,292
     - 18,660 markers after the first pass, then 2,621, 1,867, 72, 9, 8, 8, 1, 1 and 0 after the tenth (the earlier
       RTL's build: 19,557 after the first, 0 after the eighth); no antenna violation
   * - extract
     - 42
     - 64,530 nets; setup -39.0 ps at SS, hold -9.4 ps at FF before the first repair round, 855 markers in the
       router's check of the routed database (the earlier RTL's: 839)

Detailed routing took 2 h 52 min for ten passes, against 2 h 33 min for
eight in the build of RTL 3e42258 on a machine of the same kind; its first four passes took 2 h 23 min. Why the early
passes are slower was not read.

The ECO's patches on the mended RTL
-----------------------------------

``make eco-synth eco-design eco-bench`` in the clean clone at commit 110cd43, beside the first repair round:
``eco/rtl.patch`` and ``eco/tb.patch`` apply to the RTL and testbench of e17b9d6, the variant's synthesis took
69 s, and ``signoff run build/eco/bench.toml --only design,bench -j 3`` passed design (14 of 14) and bench (16 of
16 items, 108 s), with FIGURE lines of 1000 beats per kcycle, 13 cycles, and 41 behind passes.

The first repair round does not converge
----------------------------------------

The first repair round (``eco``) ran on the extracted routed database (stage started again at 22:10 on
2026-12-24, after the earlier session's stop had ended its first start). Its log was kept outside the build folder,
since the stage writes no database when it stops.

.. list-table::
   :header-rows: 1

   * - step
     - this build (RTL e17b9d6)
     - build of RTL 3e42258 (run record *Both repair rounds with the held route, the vt stage, and sign-off*)
   * - misses outright before repair
     - setup 1 (-39.0 ps at SS, ``g_agu[0].u_agu.mapped[216]_reg/D``), hold 1 (-9.4 ps at FF,
       ``u_rotator.s11_data[20]_reg/SI``), slew 185
     - setup 1, hold 1, slew 213
   * - repair
     - 92 buffers and 43 resizes for slew; 26 resizes (21 of them threshold voltage) and 3 pin swaps for setup,
       +3.6 ps estimated; 330 hold buffers
     - 81 buffers and 34 resizes for slew, 11 resizes for setup, 115 hold buffers
   * - changed nets, routed in the scratch session
     - 1,036, 1,038 (612 lose their wires, and 4 kept nets in new markers before the route)
     - 591, 597
   * - scratch router
     - 2,436 markers after its first pass, 6 after its twentieth (27 min)
     - not given
   * - new markers after the replay
     - 232 of 1,057 (31 among routed nets and cells alone, 191 kept nets in the others)
     - 154
   * - router on the whole database
     - round 1: 675 and 675 after passes 0 and 1, then ``DRT-1231`` on
       ``u_tlp_build.g_entry[22].entry[70]_reg/SI`` in pass 2; round 2: 1,390 and 1,350, then ``DRT-1231`` on
       ``u_map_front.run[722]_reg/SE`` in pass 2; round 3: 2,117 and 2,025, then ``DRT-1231`` on
       ``u_map_front.run[186]_reg/SI`` in pass 2
     - 672, 672, 672, 73, 12, 2, 0 (52 min)

Each round of the router on the whole database took about 28 minutes a pass at 14 threads and up to 39.6 GB. The
stage allows four rounds, and the markers grew from round to round, so the run was stopped at 02:28, when the third
round had reported its ``DRT-1231`` in pass 2 and before the fourth, about 4 h 20 min into the stage. The first two pins that stopped a round belong to no changed net and
to no cell that the round moved or resized; the third (``run[186]_reg/SI``) is on a net that the round routed again.
The router's pin access at the start of each round reported no pin without an
access point (``#stdCellPinNoAp = 0``).

What the log shows about the growth: each retry runs ``detailed_route`` again in the same session, and the second
and third rounds report the previous round's markers (675, then 1,350) at 10% of their first pass, before they have
routed anything. The router therefore keeps its own state from the round that stopped, and each round adds to it.
Each retry also takes the wires of every net of the blocked cell, clock nets among them:
``clknet_3_6_0_u_tlp_build.g_entry[22].entry_clk`` (a clock net above the leaves) after round 1, and
``clknet_leaf_65_u_map_front.run_clk`` after round 2. Whether the leftover state, the rerouted clock nets or both
made the new markers was not read.

Two changes followed at commit a254f4a, from what the log shows:

- each round of the router on the whole database runs in a session of its own (``flow/whole_route.py``) on the
  database that the stage writes before it, and the stage replays the wires that the round changed, so that a
  round starts from the database alone;
- a retry after a stop in pin access leaves the clock nets' wires in place, since every stop was on a scan input
  (``SI`` or ``SE``), not on a clock pin.

``tests/whole_route/run.sh`` tried the new path on the installed flow's routed ``gcd`` (12 nets routed again, 17
replayed, the router's check of the result equal to that of the start; and a router session that fails without
naming a pin stops the stage): 3 passed, 0 failed. No small database was found on which the router stops in pin
access, so the retry itself has not run. A trial of the first round with two further held tries (the new markers
as obstructions, ``ECO_HELD_KEEPOUT_TRIES``, as the ECO's chain uses) was started on a copy of this build folder at
02:29 and stopped before its held route ended, to give the machine to the clean build with the change above.

The clean build's first repair round started again at 02:45 with commit a254f4a. Its repair and held route
repeated those above exactly (1,036 changed nets, 4 kept nets in new markers before the route, 232 new markers
after the replay), since their inputs are the same. The first round of the router on the whole database, in a
session of its own from 03:29 (64,952 signal nets read, 743,233 guides, no pin without an access point), counted
the same markers as the first round in the stage's session through 90% of its pass 0 (269, 414 and 619). The
record was written at that point (03:57); whether the round stops in pin access again, and what the retry then does, is not
known yet.
