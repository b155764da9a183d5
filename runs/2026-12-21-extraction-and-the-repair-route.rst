Extraction and the repair stage's route
=======================================

On the second routed run the repair stage's detailed route counted no marker, yet sign-off found 22,391 minimum-area
misses on M2, 25,062 via enclosure misses (``V1.M2.EN.2``) and 17 wires of the database missing from the GDS. This
record finds the cause on that run's databases (build/flow of the run record *Second routed run*) and the change to
the flow that it led to.

Cause
-----

The router's own checker, run by hand with ``drt::check_drc`` on one 10 x 20 um window at the die's lower left edge
(x 10 to 20 um, y 0 to 20 um), gave:

.. list-table::
   :header-rows: 1

   * - database
     - markers
   * - 6_route.odb, as the first detailed route wrote it
     - 0
   * - final.odb, as the repair stage wrote it
     - 6,745
   * - final.odb, fill removed
     - 6,741
   * - 6_route.odb, after ``extract_parasitics`` in the same session
     - 6,835

The markers of the extracted database were 1,420 shorts, 3,148 non-rectangular shapes, 1,456 minimum-area misses and
spacing misses, nearly all on M2 to M4. The shorts lay where a signal wire crosses a supply rail, each the size of one
wire width by one rail width::

    violation type: Short
        srcs: net:VDD net:net15543
        bbox = (14.0040, 2.4210) - (14.0220, 2.4390) on Layer M2

The net's wire in final.def runs on M3 at that x, so the checker saw an M3 segment on M2. Extraction rewrites the
order of every net's wire in the database, and the wires it leaves behind are no longer the router's. The repair
stage extracted at its start, which spoiled the first route's wires before it removed them all, and extracted again
at its end, before it wrote its database. The second extraction put the damage into final.odb and, through
final.def, into the GDS. The same damage at the start is the likely cause of the 762,000 markers in the first pass of
an incremental route on the extracted database, and of its stop on pins that the repair had not touched (DRT-1231),
in the run record *Second routed run*. That route was not run again on an unextracted database, but the trial below
met neither.

Fix
---

Extraction now runs in a stage of its own (``flow/extract.tcl``, 6_route.odb to 6_route.spef), whose database is
thrown away. The repair stage reads that SPEF, writes its database, DEF and netlist before its own extraction for the
timing report, and no longer reroutes every net: only the nets that the repair changed lose their wires, and the
detailed router routes them among the kept ones (``flow/eco_route.tcl``). If the router stops in pin access, the
nets that its message names lose their wires too, and it runs again. The first detailed route now runs to the end,
since its wires stay.

Trial of the new repair stage
-----------------------------

The new stage ran on the second run's 6_route.odb with 6 threads for the repair and 8 for the router, beside the
closing run's clock tree and global route.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - repair (hold margin 10 ps)
     - 81 slew buffers, 396 hold buffers; 1,308 nets changed, 826 of them routed before
   * - pin access
     - no stop (no DRT-1231)
   * - detailed route, markers after each pass
     - 4,046, 768, 678, then 186 at 90% of the fourth pass
   * - detailed route, time
     - 24 minutes for the first pass, which visits the whole die, and 7 to 27 minutes for each later one

The trial was stopped in its fourth pass to free the memory (33 GB) for the closing run's first route, so its result
was not checked by sign-off. It showed what it was run for: the router found access to every pin among the kept wires,
and its markers fell pass by pass. Its first pass costs as much as a full route's, since the router visits the whole
die, so the stage saves the later passes rather than the first.

Not checked here: sign-off's routing, drc and lvs checks on the trial's result. The closing run takes them.
