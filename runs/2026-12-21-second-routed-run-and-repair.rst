Second routed run: the causes of the first run's misses, and the repair after routing
=====================================================================================

The design of the first routed run (RTL frozen at a1006e5), synthesized without ``memory_dff`` (630c808), was built
again with the flow of commit 25c6f10 in build/flow, through a first detailed routing, the new repair stage after
routing, the views and ``make signoff``'s checks. The run carries the fixes that the first run's reports called for.
The passes of review case S-3 (RTL frozen again at 3e42258) were not ready when it started and are not in it.

Causes and fixes
----------------

**Slew.** The 191 pins over 320 ps at SS sat on nets of 60 to 100 um driven by ``SDFHx1`` outputs of the run
registers. Routed, such a net had 1.7 times the wire capacitance of its placement estimate (29.7 fF against 17.9 fF
on ``u_map_front.copy[868]``), and the flow could not size the flop up, because the list of cells that repair may
not add was synthesis's own and bars every ``SDF*`` cell. Repair now has its own list (``REPAIR_DONT_USE``), which
leaves ``SDFHx2`` to ``SDFHx4`` free, and the repair after routing fixes what the estimates still miss.

**Clock estimates.** The flow's estimates take every clock wire to have the resistance of M5, but the router put 53%
of the clock wire on M2 and M3 (5,590 and 16,721 of 41,688 um). Routed arrivals differed from the placement estimate
of the same database by -47 to +34 ps, so the tree was balanced on figures that routing did not keep. Clock nets are
now routed on M4 to M7.

**Port skew and the worst setup path.** Both came from the clock gates. The tree builder placed the egress entry
gates so that their 386 registers each came 40 ps before the mean, and the run and copy gates so that their 1,200
registers came up to 60 ps after it. The worst setup path (-17.0 ps) launched from a late copy register at 439 ps and
was captured by an early AGU register at 375 ps. After the tree, every gate whose registers are more than 15 ps off
the mean now gets a delay buffer or takes its clock from one level higher.

**Routing marker.** The upper context macro's lowest pin lay on the lower macro's edge, with no room on M4 for its
wire. The third context macro now sits one 2.16 um step lower.

**Repair after routing.** A new stage extracts the routed design, repairs slew and capacitance, then setup and hold
at their corners, routes the design again and fills it. An incremental detailed route on the routed database did not
work here. With the wires of the 392 changed nets of a trial round removed and the others kept, the router's first
pass counted 762,000 markers and took 33 GB by 30%. With no change at all it stopped with::

    [ERROR DRT-1231] Pin u_rotator.s11_data\[143\]_reg/SE does not have access point

So the stage keeps the global routes, which the incremental global route has updated for the changed nets, and
routes every net again. The first detailed routing now stops after 8 passes, since it only feeds the extraction.

The power grid of this run is the one in the run record *Power grid and static IR drop*.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold (ps, FF)
     - note
   * - placement (after repair)
     - +0.03 / 0
     - ideal clocks
     - 100 scan flops sized up
   * - clock tree
     - -5.0 / -15.6
     - +2.0
     - 1,587 s; 51 of 75 gates moved, by up to 3 steps
   * - global route, before repair
     - -150.5 / -20,422.5
     - -22.0
     - stage-5 select
   * - global route
     - -7.7 / -63.6
     - +4.6
     - no overflow; 166 slew repairs
   * - first detailed route
     -
     -
     - 4,185 s at 14 threads beside other runs, 8 passes, 0 markers (17,459 after the first)
   * - routed and extracted, before repair
     - -40.9 / -846.4
     - -15.6
     - insertion 331.6 to 511.5 ps at SS
   * - repair after routing (estimate)
     - +5.4
     - +5.1
     - 81 slew buffers, 71 cells resized, 77 hold buffers
   * - repair stage, after the second detailed route (extracted)
     - -0.2 / -0.2
     - -8.1 (3 endpoints, scan inputs)
     - 4,995 s in all; the route took 8 passes to 0 markers (17,692 after the first)

The repair stage printed ``675 nets changed, 7244 cells new, resized or moved``. The cell figure is wrong: it counted
every cell that was not merely placed (taps, macros) as changed, and the stage now counts only cells whose place or
master changed. From the repair's own lines the change was 81 slew buffers, 77 hold buffers, 88 resized and 3 cloned
cells.

The second detailed route undid part of the hold repair. Three scan inputs came out between -3.3 and -8.1 ps at FF
(``u_rotator.carry[196]_reg/SI`` the worst), because the repair judged them on the global routes that stood in for
the wires. The stage's own report also shows three clock buffers over the fanout limit of 16 (``delaybuf_8_clk`` with
21), which are the nets that the gate balancing moved gates onto.

Clocks
------

Our clock check on the routed design, register skew and insertion delay (ps)::

    SS   registers    13307    395.3    428.0    507.5    112.2
    SS   macro pins      17    375.8    407.2    427.9     52.1
    FF   registers    13307    221.1    248.6    322.8    101.6
    FF   macro pins      17    216.7    242.5    259.3     42.5

Every macro clock pin came 7.7 to 40.6 ps ahead of its 16 nearest registers at SS, inside its designed window of 0 to
100 ps. At FF ``g_list[7]`` came 5.4 ps after them. The first run had three list macros 36 to 38 ps late at SS, and
those were the macros whose inputs missed hold. The register skew fell from 128.5 to 112.2 ps at SS. The insertion
delay of 507.5 ps comes from the copy registers, whose gate the balancing delayed on the placement estimate. A gate
is no longer delayed where that could take its latest register past 480 ps.

Sign-off
--------

``make signoff``'s own checks and ``signoff run --record`` ran on this database from a checkout of 25c6f10 with the
same build folder, where every stage was kept. It ended::

    SIGNOFF FAIL rde (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical
    own checks: 4 run, 0 failed, 1 open

Slew, port skew and the static drop now pass, so their pending rows failed as rows with nothing under them (0 pins
over the slew limit, port skew within 50 ps, drop 0.94% on VDD and 1.27% on VSS). The rtl check passes 7 of 7. What
failed on its own:

    fail setup/func/SS: -0.000243 ns, u_map_front.copy_sum_to[0][219]_reg/QN to g_agu[0].u_agu.mapped[214]_reg/D; 1 of 28828 endpoints
    fail hold/func/FF: -0.008098 ns, item_data[183]_reg/QN to u_rotator.carry[196]_reg/SI; 3 of 28837 endpoints
    fail rules/Min_Area/M2: 22391 ... rules/Corner_Spacing/M3: 3532 ... (routing, 17 rules)
    fail rule/V1.M2.EN.2: 25062 ... rule/M3.S.6: 1555 ... gds/wires: 17 wires, vias or pins of the database are missing from the GDS

The second detailed route, inside the repair stage, reported 0 markers, yet the sign-off's own checks find thousands
on it. The first run's single route passed the same checks with one marker. Its cause has not been analysed; the
first detailed route of this run (6_route.odb) was not given to the sign-off.


.. list-table::
   :header-rows: 1

   * - figure
     - first routed run
     - this run
   * - setup WNS at SS (ps)
     - -17.0
     - -0.24
   * - hold WNS at FF (ps)
     - -9.8
     - -8.1
   * - slew misses at SS
     - 191
     - 0
   * - port skew at SS (ps)
     - 59.7
     - within 50
   * - routing markers
     - 1
     - thousands (see above)
   * - static drop VDD / VSS
     - 12.4% / 10.6%
     - 0.94% / 1.27%
   * - register skew at SS / FF (ps, our check)
     - 128.5 / 118.1 (all sinks)
     - 112.2 / 101.6
   * - insertion delay at SS (ps)
     - 475.5
     - 507.5
   * - cells (placed, with buffers and taps)
     - 61,127
     - 59,734

Not checked
-----------

The passes of review case S-3 are not in this run. A trial of the frozen RTL of 3e42258 with this flow at 4 threads
reached -62.2 ps after the clock tree, on the stage-3 sums from a list macro's read data into ``run_pair``: the macro
was clocked at 475 ps through its own buffer and the run registers at 376 ps, since their gate had been moved a level
up. Its global route stood at -78 ps while repairing and was stopped to free the cores for this run's routing.
