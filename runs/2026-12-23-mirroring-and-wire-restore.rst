Mirroring in a session of its own, and wires given back after the ECO's route
==============================================================================

This record covers two changes: the clock tree stage's mirroring of cells now runs in a session of its own (commit
3dd6b1c), since a clean build did not give the database that ``rde`` was signed off on; and the ECO's stage now
tries its held route again with the new markers as routing obstructions and, after the router on the whole
database, gives back their start wires to the nets that the router changed without need (commit 33242f2), for
the ECO's goal on rerouted nets.

A clean build that did not give the signed-off database
-------------------------------------------------------

The closing run ``make signoff`` on a fresh clone of 149c020 with ``build/`` empty (in a folder of its own) gave
the same synthesis netlist and the same databases as the signed-off build, byte for byte, up to detailed placement.
Its ``4_cts.odb`` differed, with the same input stamp: the two logs agree line for line (times aside) up to
``[INFO DPL-0020] Mirrored 23831 instances``, where the signed-off build's log reads 23830, and five root buffers
of the tree (``clkbuf_regs_0_clk`` and ``delaybuf_21_clk`` to ``delaybuf_24_clk``) took other orientations.

Runs that found where (the stage's script with ``write_db`` before and after ``optimize_mirroring``, outside make):

.. list-table::
   :header-rows: 1

   * - run
     - mirrored
     - result
   * - the clock tree stage's script, twice side by side
     - 23,831 both times
     - the databases before and after detailed placement and after mirroring byte for byte the same in both runs
       and the same as the clean build's
   * - ``optimize_mirroring`` alone on the saved database before mirroring, six new sessions
     - 23,830 every time
     - six identical databases, the same instances in the same places and orientations as the signed-off
       ``4_cts.odb``
   * - the same with detailed placement ahead of it in the new session
     - 23,830
     - as above
   * - the same with the libraries, the constraints and placement parasitics loaded first
     - 23,830
     - as above

So ``optimize_mirroring`` depends on the state that the session built before it (the clock tree, the repairs),
not only on the database and the constraints, and in a new session it repeats. What state that is was not found;
the router's and the placer's source is not on this machine. Why the signed-off build's own stage, on 2026-12-22,
gave the new-session result, where three runs of the same script on 2026-12-23 gave the other, was not found
either.

The change (commit 3dd6b1c): the clock tree stage ends its script after its last detailed placement and
``report_cts`` and writes ``4_1_cts_tree.odb``; ``flow/cts_mirror.tcl``, in the same make stage, reads it in a new
session with the libraries and constraints, runs ``optimize_mirroring``, ``check_placement``, ``global_connect`` and
the stage's figures, and writes ``4_cts.odb``. On the saved database that script's ``4_cts.odb`` is byte for byte the
signed-off one, and so is the clean build's after the change (make run of the stage, 1,340 s). Every stage after
it runs again in a build, since the stamps chain.

The next stage, ``grt``, then gave a ``5_grt.odb`` eight bytes longer than the signed-off one, with its log the same
line for line (times aside). A comparison of the two databases (instances, their places and orientations, each
net's pins and global routing guides, and the order of instances and nets) found no difference; the bytes that
differ first lie among the library's data (identifiers), most likely the pin access points that the stage's
multi-threaded pin access writes. Whether the detailed router's result differs too is not known yet: the clean
build was stopped at the start of ``drt`` to leave the memory to the ECO's stage below.

Held tries with obstructions, and wires given back
--------------------------------------------------

On the final database of flow 46cc875 the ECO's stage as committed at 149c020 made 54 new markers in its held
route, and the router on the whole database, which mended them, changed the wires of about 400 nets (run record
*Macro advance in the clock search, and obstructions for the held route*). Of the held tries with obstructions
tried there, the first version (all 179 routed nets again with each new marker's box an obstruction) brought the new
markers to 18 and then 23; it is now in the flow (``ECO_HELD_KEEPOUT_TRIES``, 2 for the ECO, 0 for the repair
rounds of ``rde``, whose figures were signed off without them).

The database that that version's stage wrote (before extraction) was compared with the start database, net by net,
by each wire's shapes (``flow/wire_restore.py``): 127 nets that the stage routed, 52 new nets, and 213 further nets
with other wires, which only the router on the whole database can have changed. A trial on that database (not a make
run; ``flow/wire_restore.tcl`` as committed): every one of the 213 got its start wire back, and the router's check
(``drt::check_drc``) judged the result against the markers of the start database and of the routed database:

.. list-table::
   :header-rows: 1

   * - step
     - markers in the router's check
     - new (in neither the start's check nor the routed database's)
   * - start database
     - 838
     -
   * - routed database, before the restore
     - 841
     - (12 not in the start's check)
   * - 213 start wires back
     - 847
     - 18, naming 13 of the 213 nets
   * - those 13 nets with their routed wires again
     - 834
     - 0

So 200 of the 213 nets keep their start wires, and 127 + 52 + 13 = 192 nets differ from ``rde``. The same trial run
as the ECO stage's second session (``eco/restore.tcl`` on that database, outside make) wrote the stage's outputs
with setup -26.5 ps at SS and hold +6.2 ps at FF on the stage's own extraction (the vt stage follows), against
-26.5 ps and +5.7 ps before the restore; its antenna report was empty.

The change (commit 33242f2): the ECO's first session (``eco/eco.tcl``) writes its routed database, and a second
session (``eco/restore.tcl``) restores the wires as above, at most ``VARIANT_RESTORE_ROUNDS`` (6) rounds of the
router's check, checks that every net is routed, runs ``check_antennas`` and writes the stage's database, DEF,
netlist, extraction and timing report as before; ``flow/eco_check.tcl`` then judges the output as before. A new
marker that names no restored net stops the stage. The wire writer of ``flow/held_route.py`` moved to
``flow/wire_ops.py``; on 9,274 nets of the final database its output is byte for byte the old writer's.

The ECO on the final database of flow 46cc875
---------------------------------------------

The ECO's chain was rebuilt by make on the final database of ``rde`` (flow 46cc875; the stages of ``rde`` kept
with ``make -o build/flow/final.odb -o build/flow/rde.synth.v eco-flow eco-views``, since the changed clock tree
stage would otherwise have rebuilt them). The stage ``variant-eco`` of commit 33242f2 took 7,895 s and repeated the
trial above line for line: 181 changed nets, 179 routed; held tries with 54, 18 and 23 new markers; the router on the
whole database from its own count of 271 to 0; then 213 nets with other wires, 18 new markers after their start wires
went back, 13 nets given their routed wires again, 834 markers and none new. ``flow/eco_check.tcl``: 834 markers in
the check of the output, 5 of them not in the check of the input (all on net ``_01698_``, Lef58EolKeepOut on M3,
the router's own result). The vt stage (288 s) then reported setup +0.4 ps at SS and hold +6.2 ps at FF on the
stage's extraction.

Sign-off's count, ``signoff run signoff/rde_eco.toml --only frozen,goals`` (own ``--out``)::

    PASS  frozen       2 of 2 items passed
    fail nets_rerouted: 206 (at most 200)
    figures: cells_added=52 cells_removed=9 cells_resized=42 cells_moved=2 nets_rerouted=206

(The three goals on bench and die figures report errors in such a partial run, since the checks that measure those
figures were left out; they are not misses.) A comparison of the two final DEFs, net by net on their routing
statements, found 148 nets with other routing and 52 new nets; 12 of the 148 were neither routed by the stage nor
given back: clock nets whose wires have the same shapes as at the start, where the router had changed only whether a
segment near a pin keeps the net's non-default rule (``TAPER`` in the DEF; ``u_map_front.run_clk`` among them). The
restore compared shapes only and kept them. Why sign-off's 206 is six more than the DEF's 200 was not read.

The change (commit c4bbc3f): the comparison now takes each wire's encoder operations, rules included; on the routed
database of the run above it finds 225 nets to restore where it found 213. The stage is split into two make stages,
``variant-route`` (``eco/eco.tcl``: patch, repair, held tries and the router, to ``7_eco_routed.odb``) and
``variant-eco`` (``eco/restore.tcl`` and ``flow/eco_check.tcl``), so that a change to the restore does not rerun the
two-hour route.

make run of the chain with that change (``variant-route`` 7,505 s, repeating the first run's route line for line;
``variant-eco`` 1,010 s): 225 nets with other wires, 18 new markers after their start wires went back, the same 13
nets given their routed wires again, 834 markers and none new; 212 of the 225 keep their start wires.
``flow/eco_check.tcl``: 834 markers in the output's check, 5 not in the input's (net ``_01698_``, as before). The DEF
comparison: 136 nets with other routing and 52 new. Then the vt stage and the views, and
``signoff run signoff/rde_eco.toml --record -j 8`` (runs/signoff.csv written by it), with the pending row removed::

    SIGNOFF PASS rde_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of ``rde_eco`` (report.json), on flow 98089d9 and on flow c4bbc3f
   :header-rows: 1

   * - figure
     - 98089d9
     - c4bbc3f
   * - nets rerouted (at most 200)
     - 403
     - 196
   * - cells added (at most 60)
     - 52
     - 52
   * - setup at SS, TT, FF (ps)
     - +0.2, +92.0, +127.7
     - +0.4, +89.5, +127.3
   * - hold at FF, SS, TT (ps)
     - +3.6, +13.7, +10.7
     - +6.2, +14.5, +9.2
   * - port skew (ps, at most 50)
     - 41.5 at SS
     - 44.2
   * - clock slew at TT (ps)
     - 49.7
     - 49.7
   * - IR drop (sign-off's figure)
     - 0.99%
     - 0.99%
   * - power (mW)
     - 100.9
     - 100.9

Our clock check on that database (``bash scripts/clock_skew.sh -odb build/eco/flow/final.odb``): CLOCK-SKEW PASS at
both corners, register skew 93.1 ps at SS (387.0 to 480.1 ps) and 88.7 ps at FF, every macro clock pin 0 to 100 ps
ahead of its 16 nearest registers (``g_context[2]`` 48.0 ps at SS and 4.6 ps at FF). Our check of its views
(``bash scripts/check_views.sh build/eco/flow/views build/eco/flow/final.odb``): CHECK-VIEWS PASS. The row
``rde_eco:goals:nets_rerouted`` left signoff/pending, which is now empty.

The restore's checks on bad inputs
----------------------------------

Both were seen to fail once, outside make, on the routed database of the installed flow's small example design
(``gcd`` on the same platform, built outside this repository), since the ECO's stage left no room for the router's
check on ``rde``:

- a copy of that database in which two nets (``_001_`` and ``ctrl.state.out[1]``) had swapped wires, the second
  listed as kept: ``restore_wires`` gave ``_001_`` its start wire, the router's check found 8 new markers (18
  against 5 in the start's check, the two wires now over each other), and ``_001_`` got its routed wire back. With
  one round allowed the stage stopped (``bad: wire restore: new markers left after 1 rounds``, exit 1); with three it
  ended after round 2 with no new marker and no net restored;
- a copy in which ``_001_`` had lost its wire and was not listed as kept: ``flow/wire_restore.py`` stopped with
  ``bad: 1 nets gained or lost their wire outside the kept nets`` (exit 1).

The branch that stops the stage on a new marker that names no restored net was not reached by either.

Not done
--------

- The *Integration notes* still give ``rde_eco``'s figures of flow 98089d9; its views were not compared there again.
- The clean build stands after ``grt``; its detailed routing, repair rounds and sign-off are still to run.
