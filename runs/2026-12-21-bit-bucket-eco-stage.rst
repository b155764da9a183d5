Bit-bucket ECO stage on the frozen database
===========================================

We wrote the ECO of ``rde_eco`` as a stage chain on the frozen routed database and ran its logic patch and placement
on the placed database of the closing run (``3_place.odb`` and ``rde.synth.v`` of the RTL frozen at 3e42258, copied
into build/flow, where every frozen stamp matched). The routed database of that run was not ready, so the repair and
the incremental route ran only on the routed database of an older RTL with a synthetic patch. All of it ran on
commit b32a592 with 4 threads.

Changed logic
-------------

``make eco-patch`` proved the frozen and the patched synthesis equal register by register. The miter of their
combinational parts has 30,427 outputs, one for each input of a register or macro and each output port. ABC's fraiging left six, and
each of them has a counterexample:

::

    patch: 6 of 30427 register, macro and output inputs changed
      changed g_agu[0].u_agu.first_status[0]_reg/D
      changed g_agu[0].u_agu.second_status[0]_reg/D
      (and the same two in g_agu[1] and g_agu[2])

Random stimulus alone saw only four of them, since ``first_status`` of two AGUs differs only when a bucket region, the
take and a piece inside the length come together. Nothing outside the AGUs changed.

The patch copies the six cones from the patched synthesis and cuts them where the start database already has a net of
the same function. Two conditions of the copy stayed at 0 under random stimulus and got a SAT witness each, and the
first proof refused 4 of the candidate cut points. The patched database then proved equal to the patched synthesis at
all 30,411 endpoints that both have (the scan outputs aside):

::

    patch: the patched database equals the patched synthesis at all 30411 endpoints
    patch: 47 cells added, 9 removed, 78 cut points in the start database

The change is larger than the 6 to 18 cells that the proof on the RTL suggested. The frozen database has no net for
the status bit. Its register input merges the bit with the length check and the enable, and the kind is compared
with zero separately for each of the two regions that the first cycle selects between, so the copy has to reach back
to the kind and length comparisons. We also tried to keep each old register input and gate it with a new term built
from nets of its old cone (``old & !(a & b ...)``, grown from the proofs' counterexamples). The terms for
``second_status`` proved, with 5 literals and 3 cells each, but those for ``first_status`` did not converge within 24
counterexamples and six products, and the mix came to 51 cells, so the stage copies cones.

The first version cut at the net of a logic gate rather than at a buffered copy, which made it the root of a buffer
tree. A new load there cost 52 ps of setup on the placed design (``g_agu[0].u_agu.first_limit[7]``, through
``_44289_``, an ``INVx1``). The patch now takes the leaf of the tree whose driver is nearest to the register, and the
loss before repair is 8 ps.

Checks seen to fail
-------------------

``eco/patch.py`` stopped on the older routed database, whose registers are not those of the synthesis
(``the start database lacks 793 endpoints``). The whole-design proof found a patch whose one new cell had an input
tied high (``g_agu[2].u_agu.second_status[0]_reg/D`` differs). ``eco/eco.tcl`` stopped on a patch that removes a
gate that still drives (``_69548_ still drives _69550_``).

Placed database
---------------

The patch on ``3_place.odb``, legalized with every unchanged cell locked, and timed on placement estimates with ideal
clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - start
     - patched
   * - setup WNS / TNS at SS (ps)
     - -7.5 / -158.1
     - -15.6 / -261.6
   * - hold WNS at FF (ps, ideal clocks)
     - -16.6
     - -16.6
   * - cells (taps and fill aside)
     - 50,958
     - 50,996
   * - nets with new pins or cells
     -
     - 133
   * - legalization of the new cells
     -
     - 15.9 um in all, 0.8 um at most

The frozen flow places no spare cells, so the patch uses new cells. Each starts at the mean place of the cells it
connects to, which put all 47 in the AGU region, and at the block's utilization they legalized within 0.8 um of
those places without moving any other cell. The worst setup path after the patch is ``g_agu[1].u_agu.first_limit[7]``, whose select tree ``fanout18309``
(``BUFx3``, 19 loads) took a new load. The repair of the stage is meant for such paths, and did not run here.
``signoff run --only frozen`` on this result against ``3_place.odb`` gave cells_added 47, cells_removed 9,
cells_resized 0 and cells_moved 0. With ``placement`` kept, it fails only on the 9 removed gates. ``signoff run --only
equiv`` proved the patched placed database equal to the patched synthesis:

::

    PASS  equiv        6 of 6 items passed, 32 s
            note: compared only with scan_enable = 0, test_mode = 0

Routed database
---------------

``eco/eco.tcl`` ran on the routed database of the older RTL (``6_route.odb`` of the second routed run), with a patch
that puts a buffer in front of ``g_agu[1].u_agu.first_status[0]_reg/D`` and removes one buffer. The extraction took
25 s. The patch, the legalization and the repair at the margins of the repair stage ran as in the frozen repair stage
on that database (81 buffers for slew, 87 setup endpoints, 396 hold buffers), and 828 of the 1,311 changed nets lost
their wires. The detailed route then ran out of memory in its first pass, at the 17 GB that we allowed it beside the
closing run's own detailed route (33 GB):

::

    Completing 10% with 0 violations.
    elapsed time = 00:01:39, memory = 13335.69 (MB).
    Error: out of memory.

Repair of the whole design
--------------------------

The repair repairs every endpoint under the margins of the repair stage, not only those of the change. On the
previous run's final database, 252 endpoints had less than 10 ps of hold at FF and 4 less than 3 ps of setup at SS,
so the stage would add about as many hold buffers there whatever the change. We tried to hold the repair to the nets
of the patch and the cells on them with dont-touch flags, but the resizer stops on them (``RSZ-3006`` when a buffer
would need a held load, ``ODB-0373`` when a move connects to a held net), so the stage repairs the whole design.

The goals in ``signoff/rde_eco.toml`` were set from the size of the change before any routed run of the ECO. For
cells_added, the 47 cells of the patch and room for buffers on its new nets make 60. Repair of slew and capacitance on
the placed database put 6 buffers on them, in a trial that held the rest of the design. For nets_rerouted, the 133
nets of the patch and room for nets whose pins the router reaches only after rerouting them make 200. The hold
buffers of the whole design's repair are not in these goals, so a run that adds them will miss both.

Not run
-------

The stage chain has not run to the end on any database: the detailed route, the fill, the written database, the
extraction for the timing report and the stream are unchecked, and so are the ECO's sign-off checks other than
``frozen``. ``make eco-flow`` was run through ``eco-patch`` only.
