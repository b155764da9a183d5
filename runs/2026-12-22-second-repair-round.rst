Second repair round, threshold-voltage stage and the held route
===============================================================

This record covers two things: the second repair round with a full route and the new threshold-voltage stage
(flow of commit ce80eca, built on the closing run's databases), and the change of both repair rounds to a route of
their changed nets only, with every other wire held (commit 8f5270a).

Second round with a full route, and the vt stage (flow ce80eca)
---------------------------------------------------------------

The second round (``touchup``) of the closing run had stopped in pin access when it routed its changed nets among
the kept wires (run record *Closing run*). At ce80eca it routed every signal net again (``ECO_ROUTE_ALL=1``), at
margins of 10 ps slew, 10 fF capacitance, 6 ps setup and 10 ps hold, on the first round's own extraction. The run
used the closing run's ``7_eco.odb`` in a work tree outside the checkout. The stage log reported:

- 117 registers moved to a nearer clock leaf of the same tree;
- repair: 20 buffers and 5 resizes for slew, 6 threshold-voltage swaps for setup, 48 hold buffers; 238 changed
  nets, 79 cells new, resized or moved;
- the route: 8,983 s for the whole stage at 14 threads, 0 markers, one round;
- on its own extraction: setup +2.5 ps at SS, hold +4.2 ps at FF, and 2 pins over the 320 ps slew limit
  (331.3 ps at ``_49810_/B2`` and at ``_48198_/B2``).

The new ``vt`` stage (``flow/vt_swap.tcl``) then swapped threshold-voltage flavours of equal footprint, which needs
no routing. A swap is kept only if its own miss improves and the other checks are no worse. Tried first on the
first round's database, it took setup from -9.5 to +0.5 ps with one swap (``hold31765``, HB4 from R to L), and
mended all 14 slew pins with five register swaps. On the second round's result it made one swap
(``u_map_front.copy[95]_reg``, SDFHx2 from R to L) in 247 s. The final database then had, in the stage's own
timing on its own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - first round (closing run, sign-off)
     - second round and vt (own timing)
   * - setup WNS at SS
     - -9.4 ps
     - +2.5 ps, TNS 0
   * - hold WNS
     - -32.0 ps at FF
     - +4.2 ps at FF, TNS 0
   * - pins over the slew limit
     - 14
     - 0
   * - cells (buffers)
     - 62,368
     - 62,436 (17,157)

Our clock check on that database read a register skew of 120.4 ps at SS (arrivals from 374 to 494 ps) against
100 ps. The insertion of 494.2 ps was within its 500 ps. The FF figure and the macro lines were not read before
the session stopped.

``signoff run signoff/rde.toml --record -j 8`` started on that database. Its ``clocks`` check passed 16 of 16
items and ``sdc`` passed. The session stopped before the run ended, so neither its verdict nor a record row
exists. The machine was then replaced, and the databases went with it. The pending rows for slack, electrical and
clocks were removed at ce80eca on the stage's own timing. On the first round's database, sign-off's setup, hold and
slew figures had agreed with the stage's own to within 0.1 ps (run record *Closing run*).

What it cost: the flow to the final database routed three times in full, 7,965 + 8,690 + 8,983 s of stage time at
14 threads. With the rest of the flow that does not fit in one eight-hour session, so no clean-checkout run could
end in a sign-off.

Route of the changed nets with every other wire held (8f5270a)
--------------------------------------------------------------

``signoff help closing`` describes a route that holds other wires: a scratch session reads the DEF, makes each
held net special with its shapes as special wires, and routes only the changed nets. Both routers then take the
held shapes as fixed, so that no kept wire moves and no pass visits a kept net.
``flow/held_route.py`` does that for both rounds and for the ECO stage of ``rde_eco``:

- the stage destroys the changed nets' wires and writes its DEF and the list of changed nets;
- the scratch session reads the same LEFs and the DEF, converts every other routed net's wire to special wires
  (path segments and vias from the path iterator, and the router's patches from the wire's data, which the path
  iterator leaves out), and runs the global and the detailed router;
- it writes each changed net's wire as encoder operations, with layers, vias and rules by name;
- the stage replays them into its own database with the wire encoder. It compares each net's shape count and
  operation count with the scratch session's and stops on a difference.

Tried on a small routed design of the same platform (the installed flow's example ``gcd``, 42 of 425 routed signal
nets destroyed and routed again): the held route and the replay ended without error. The router's own
``drt::check_drc`` over the whole die found the same five markers before and after, all present in that
design's route before the change. The replay check was seen to fail once on a bad input: with one patch line
removed from the wire file, it stopped with ``wire replay: net _039_ has 13 shapes in 35 operations where the
scratch session's wire has 13 and 39``.

The same design showed what the scratch session's router misses. With 106 of 425 nets routed (every fourth),
the router reported no marker in the scratch session, and ``drt::check_drc`` in the scratch session found none
either, but on the stage's database after the replay it found seven new corner-spacing markers on M2 and M3, each
between a routed net and a held one. A comparison of the replayed wires with the scratch session's, operation by
operation and shape by shape, found no difference in any of the 106 nets. The same check on a DEF of the replayed
database, read in a session like the scratch one but with only the marker's two nets left regular, found the
markers again. So the checker judges corner spacing between two regular wires, but not between a regular wire and
a special one. Routing the seven held partners in a second try left the same seven markers between routed nets,
which the scratch router again did not report. ``detailed_route`` on the whole database then cleared them in 27 s,
and the router's check afterwards found none that the database before the route did not have.

The stage therefore runs the router's check on its own database before the route and after each try:

- kept nets that share a new marker with a routed net are routed in the next try;
- markers among routed nets alone go to ``detailed_route`` on the whole database. That route keeps the stop in
  pin access (``DRT-1231``) and its retry, as before.
- A try that stops in pin access names its cells, and the next try also routes the kept nets that have a shape
  on M1 to M3 over them.

The held route on ``rde``: the first round of a rebuild from an empty build folder
----------------------------------------------------------------------------------------

The machine of the earlier sessions was replaced, so the flow ran again from an empty build folder (flow of
commit 8f5270a and later, on the frozen RTL). The stages before the repair repeat the closing run's: synthesis
32 s, global placement 145 s, repair and detailed placement 350 s, clock tree 980 s, global route with its repair
1,330 s, and detailed route 3,983 s at 14 threads (19,557 markers after the first pass, as in the closing run, and
0 after the last). The closing run's 7,965 s for the same route had run beside other jobs.

The router's own check (``drt::check_drc``) on that routed database, which the router had left at 0 markers,
finds 839 markers: 562 end-of-line keep-out, 128 metal spacing, 69 corner spacing, 63 end-of-line spacing and 17
minimum width. Sign-off's routing check leaves out the check's false markers at its tiles' edges; which of the
839 are such was not worked out. The held route judges only markers that are not in this check of the stage's
input.

The first round's repair on the routed database's extraction (setup 1, hold 1 and 213 slew misses outright)
inserted 81 buffers and resized 34 cells for slew, resized 11 for setup, and inserted 115 hold buffers, with
``RSZ-0064`` (not every hold check within its margin): 591 nets changed, 258 cells new, resized or moved. The
stage's tries, in the order they ran:

.. list-table::
   :header-rows: 1

   * - try
     - what happened
     - what changed after it
   * - check of the stage's input inside the stage's session
     - 37 GB resident in the stage's session after the check; the scratch session's pin access ran on one thread
     - the check runs in a session of its own, and the scratch session sets its thread count
   * - scratch route of 599 nets
     - the list of changed nets held the supply net ``VDD``, so the scratch session stopped after its route
       (64 passes, 11 to 25 markers from the 20th on, each against held wires)
     - supply nets never join the list; the scratch router stops after 20 passes
   * - scratch route, then kept nets of new markers in further tries
     - 7 kept nets over resized cells and one net whose wire the repair's undo had lost were routed from the
       start. First try: 972 markers in the check, 818 of them in the input's, 154 new, with 144 kept nets in
       them. Second try with those nets: 223 new, with 171 kept nets. Each try took about 20 minutes (scratch
       session 17)
     - the tries grew the markers instead of mending them, so new markers after the first try go to the router
       on the whole database
   * - scratch route, then the router on the whole database
     - the first try as above (597 nets routed, 154 new markers in the check: 144 corner spacing, 6 shorts, 3
       end-of-line keep-out, 1 metal spacing). The router on the whole database
       took about 12 minutes for its first pass, which visits the whole die, and 4 to 10 for each pass after it;
       it counted 672 markers after each of its first three passes, and 73 after the fourth
     - the session stopped with this route in its fifth pass, so the first round has no database yet

What this run settles and what it leaves open:

- at this size the held route itself works: the scratch session holds 64,249 nets as 1.35 million special shapes,
  routes about 600 nets in about 17 minutes at 14 threads, and the replay reproduces every wire;
- its result is not clean on the router's check, because the scratch router does not judge corner spacing
  against held wires, and neither further held tries nor the router on the whole database mended the new
  markers within this session. The router on the whole database made no progress in its first three passes (672
  markers each time) and then fell to 73 in its fourth, the first of its passes that follow the global routes
  tile by tile;
- the cause of the stuck markers was not read: the router's marker report is written only at its end, and the
  route had not ended. That is the first thing for the next run to read, with the markers of the first try's
  check (``build/flow/eco.held.1.check.rpt``), before another attempt.

