The shift enable's bound, port paths against the new mean clock arrival, and sign-off of rde
===========================================================================================

The clean build of run record *The layout of RTL e17b9d6 built again on a new machine, and the first repair round's
router in sessions of its own* (a clone of commit 714a14d under /var/cache, ``build/`` a link to an empty folder
there) survived the session. Its stages through ``vt``, ``final``, the views and the reports had ended after that
record was written: second repair round (``touchup``) 5,706 s, ``vt`` 3,168 s, setup +0.6 ps at SS and hold +4.3 ps
at FF by the flow's own figures.

A trial ``signoff run signoff/rde.toml -j 6`` on that database, without ``--record``, failed on ``slack`` alone
among the items that reported (34 of 36):

- ``setup/func/SS``: -3.3 ps, ``fd_valid`` to ``u_ingress.skid_data[184]_reg/D``, 5 endpoints;
- ``setup/shift/SS``: -195 ps, ``scan_enable`` to ``u_map_front.u_copy_gate.u_icg/SE``, 44 endpoints.

The shift enable's bound
------------------------

In the shift mode the registers' SE pins are held at 1 and the clock gates' test enable is free, so ``scan_enable``
reaches the gates' SE pins. The shift constraints bound that tree by 1000 ps with ``-ignore_clock_latency``, as the
flow's constraints do, but counted the port's input delay from the mean register arrival. In OpenSTA the reference
register's arrival (442.8 ps at SS) is then part of the input delay and not a clock latency that the bound ignores,
so the tree had 1000 - 443 - 95 ps of setup at the gate, and its 657 ps missed by 195 ps. The flow's constraints
count the same port from the clock source, so the flow saw the path met and did not repair it.

Three forms were tried with ``signoff run --only``, each on that database:

.. list-table::
   :header-rows: 1

   * - shift constraints for ``scan_enable``
     - run
     - result
   * - ``clk`` input with the shift ports' 5 ns budget against the mean arrival, no bound (commit 582b2f8)
     - CI's early sign-off on the placed database
     - ``sdc`` fails: no ``[[timing.port]]`` gives ``scan_enable`` an input budget (the specification's limits
       time the test controls for their driver and load only)
   * - 0 ns against the mean arrival, no bound, hold timed
     - ``--only sdc,constrained,exceptions,slack``
     - ``sdc`` fails in the same way; slack passes
   * - 0 ns from the clock source, 1000 ps bound ignoring clock latency, no hold relation (commit 27116ec)
     - ``--only sdc,constrained,exceptions,slack``
     - all pass: ``sdc`` 23 of 23, ``constrained`` 19 of 19, ``exceptions`` 3 of 3; ``scan_enable`` to the gates
       +3.93 ns at SS under the 10 ns shift period

The third form is the flow's own, and it is the one on main. The integration notes say how the port is bounded.

Port paths against the new mean clock arrival
---------------------------------------------

The ``vt`` stage reads the constraints once, before its clock swaps, and the port budgets count from the register
whose arrival was nearest the mean then. The swaps move the mean. A new session on the same final database and the
same parasitics (a diagnostic script, not a make stage) read the ``fd_valid`` paths at -3.23 ps, where the stage had
ended at +0.57 ps, and sign-off's extraction read -3.33 ps. Since commit 582b2f8 the stage reads the constraints
again after the clock swaps, between two reads of the parasitics, before its last setup, hold and slew swaps, and
repairs setup up to 2 ps (``VT_SETUP_MARGIN``) for the 0.1 ps between the flow's extraction and sign-off's.

make then redid ``vt`` (3,018 s), ``final``, the views and the reports, and kept every earlier stage:

.. list-table:: ``vt`` on the second repair round's result, flow 714a14d against flow 582b2f8 (vt.log)
   :header-rows: 1

   * - figure
     - 714a14d
     - 582b2f8
   * - setup swaps ahead of the clocks; setup WS after them
     - 13; +0.2 ps
     - 17; +3.6 ps
   * - clock swaps; excess; sinks out of band
     - 60; 53,706 to 9,936 ps; 3,163 to 1,388
     - 60; 53,706 to 2,689 ps; 3,163 to 608
   * - port deviation, register spread, latest macro at SS
     - 49.4, 125.9, -23.0 ps
     - 47.5, 118.9, -25.1 ps
   * - setup at SS, hold at FF after the stage
     - +0.57 ps, +4.28 ps (against the old mean)
     - +3.47 ps, +3.22 ps (after the constraints were read again)
   * - cells swapped
     - 73
     - 77

Among the 17 setup swaps is ``hold32216`` (a hold buffer on the ``fd_valid`` fan-out) from RVT to LVT.

Sign-off of ``rde`` (flow 27116ec)
----------------------------------

``signoff run signoff/rde.toml --record -j 6`` in the clean clone at commit 27116ec (runs/signoff.csv written by
it)::

    SIGNOFF PASS rde: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked limits beside it. ``signoff lock`` in the working
checkout read ``pass files: 0 of 1 locked files are missing or changed`` and ``LOCK PASS``.

.. list-table:: Sign-off figures of ``rde``, flow 27116ec (report.json)
   :header-rows: 1

   * - figure
     - value
   * - setup, func, at SS, TT, FF (ps)
     - +3.5 (``u_map_front.s4_page[4]`` to ``g_agu[0].u_agu.mapped[210]``), +88.2, +122.8
   * - setup, shift, at SS, TT, FF (ps)
     - +63.7, +309.9, +445.4
   * - hold, both modes, at FF, TT, SS (ps)
     - +3.2, +3.7, +7.0
   * - port skew over the 2,127 ``clk`` port registers, SS, TT, FF (ps)
     - 47.5, 43.3, 42.1 (at most 50), ``u_list_write.wr_data[56]`` the latest
   * - clock slew at TT (ps)
     - 47.9 (at most 60)
   * - worst slew at SS (ps)
     - 287 (at most 320)
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.84% (5.85 mV), 0.99% (6.92 mV)
   * - power on the workload at TT
     - 100.9 mW
   * - cells: synthesized, placed
     - 45,274; 62,663
   * - DRC, LVS, routing
     - 0 judged markers (98 of 486 windows), lvs 7 of 7, routing 6 of 6
   * - bench; lines and branches; mutants
     - 1000 beats per kcycle, latency 13 (41 behind passes); 99.8% and 99.2%; 29 of 30 (survivor 19), 20 of 20

Our own checks on the same database (``scripts/signoff.sh``'s four, run one after the other by hand):

- four-state: pass;
- floorplan: pass, SLVT 1,278 of 62,663 cells (2.0%), starting utilization 52.2%;
- scan shift: pass, 16 chains (``pclk`` 82 registers, ``clk`` 912 each), 0 bits wrong;
- clock skew: **fails** at SS, register skew 118.9 ps against 100 ps (370.0 to 488.9 ps); at FF 87.4 ps; insertion
  488.9 ps at SS; every macro 0 to 100 ps ahead at both corners. It is listed in signoff/pending.

``scripts/check_views.sh`` on the views: ``CHECK-VIEWS PASS``; ``clk`` clock tree 239.8 to 402.7 ps at SS and 155.2
to 258.1 ps at FF, clock-to-output 480.3 to 679.7 ps at SS and 274.5 to 408.3 ps at FF, earliest output arrival up
to 165.1 ps below the FF view on ``clk`` and 22.8 ps on ``pclk``.

The register skew
-----------------

By group (a diagnostic script on the database of flow 714a14d, the same clock tree before the second ``vt``), the
earliest registers are those of the ``u_map_front`` copy gate (1,381 registers, 370.0 to 421.5 ps at SS, mean
394.4) and the latest the ungated ``clk_regs`` tree (4,216 registers, mean 473.3, up to 495.9 ps, the ``u_tlp_build``
stage 8 to 10 registers on ``clkbuf_leaf_202_clk_regs`` and ``clkbuf_leaf_233_clk_regs``). The clock tree stage's
own estimate had already spread the registers over 171.2 ps (``u_map_front.copy[653]`` at 339.5 ps,
``u_list_write.wr_data[49]`` at 510.7 ps). A flavour swap moves a branch by a few picoseconds, and a swap stands
only if setup and hold stay above 3 ps. In the second ``vt`` the register spread at SS reached 118.9 ps at the 104th
move judged and stayed between 118.9 and 119.2 ps through the last, while the excess fell from 9,766 to 2,689 ps,
so more moves would not have met the target. On the final database (a diagnostic script) the earliest registers,
``u_map_front.copy_sum_to[0][240]`` and its neighbours, hang on ``clkbuf_leaf_71_u_map_front.copy_clk``, still LVT,
and the copy leaves that the search did take to RVT hold the design's worst hold endpoints at FF (``copy[548]`` and
``copy[549]``, under ``clkbuf_leaf_41_u_map_front.copy_clk``, +3.2 ps against the stage's floor of 3 ps). Meeting
the target needs the tree's balance of the gated against the ungated branches changed, or hold margin on the paths
into the copy registers, and either means a new layout from the clock tree stage.

The clock tree stage's own gate balancing (``flow/cts.tcl``) gives a gate whose registers come more than 15 ps
before the mean a delay buffer, unless the gate's latest register would then pass 480 ps. Its log reads
``u_map_front.u_copy_gate.u_icg, 1381 registers, -28.9 ps from the mean of 444.6 ps after 0 steps``: the copy
gate, the earliest branch, got no delay, so by the stage's estimate its latest register stood at 451 ps or later,
while the stage's report before the balancing put ``u_map_front.copy[653]`` at 339.5 ps, the earliest register of
all. The spread inside the copy gate's own branch, not only its offset from the others, is what the next layout has
to mend.

On the final database at SS (a diagnostic script; the slow view's parasitics) the copy gate stands at (124.9, 107.2)
um and its clock pin is the earliest of the 76 gates' (181.9 ps). Its 1,381 registers hang on 85 leaves spread from
x = 33 to 220 um. The 74 leaves four buffers below the gate have their registers' mean at 370.4 to 417.4 ps, and the
11 leaves five below it, all west of the gate at x = 33 to 80 um (the latest, ``clkbuf_leaf_10``, behind a repair
buffer, ``wire21442``), at 401.0 to 420.2 ps. The latest leaves are those far to the west, the earliest (``clkbuf_leaf_71`` and ``_72``, at
370.4 and 372.3 ps) lie near the gate.

Memory of the ECO's route
-------------------------

The ECO chain's ``variant-route`` was killed twice, on 2026-12-25 at 13:19 and at 15:16, with ``child killed: kill
signal``. The kernel log shows both as out-of-memory kills of an openroad process of 29.5 GB and 34.3 GB resident,
a child session of the stage's held route (the second time two minutes after the check of its first try had
ended). Both times a sign-off ran beside it. The chain now runs
with nothing else heavy beside it.

The chain then ran alone from 15:32: ``variant-patch`` and ``variant-extract`` were kept; ``variant-route`` repaired
the ECO's database (184 nets changed, 73 cells new, resized or moved), and its held route took three tries against
the new markers as obstructions (53, 22 and 25 new markers in the router's check). The first round of the router on
the whole database ran pass 0 and pass 1 (267 markers after each, about 17 and 25 minutes) and stopped early in
pass 2 with ``DRT-1231`` on ``u_map_front.run[722]_reg/SE``: the pin that stopped the first repair round's second
router round and the second repair round's first (run record *The layout of RTL e17b9d6 built again on a new
machine, and the first repair round's router in sessions of its own*), now in a third stage. On the final database
of ``rde``, ``scripts/scan_pin_reach.py`` puts that pin in the same class as before: its kept wire reaches it only
through an M2 wire on its M2 shape, off its preferred access point (7,715 of 41,286 scan-flop pins are in that
class there). The stage's second round, with the wires of that pin's nets and of three more freed, started at
17:07, passed pass 2 and ended clean (321, 267 and 12, then 2, 2 and 0 markers); ``variant-route`` took 9,533 s.
``variant-eco`` (766 s) gave 186 of the 203 changed nets their start wires back and 17 their routed wires, and
left 873 markers in the router's check, one of them new (a corner spacing on M3 between ``_01578_`` and
``net17428``); on its own extraction setup was -39.8 ps at SS (``g_agu[2].u_agu.first_bytes[3]``), hold +3.2 ps
at FF. ``variant-vt`` took setup to +2.0 ps with 34 swaps ahead of its clock search.

Sign-off of ``rde_eco`` (flow 27116ec)
--------------------------------------

The clock search of ``variant-vt`` kept 16 swaps (excess 2,651 to 2,369 ps, register spread 118.9 to 115.0 ps at
SS) and ended with setup +2.0 ps at SS and hold +3.2 ps at FF; 50 cells swapped. make then wrote the ECO's views.
``signoff run signoff/rde_eco.toml --record -j 8`` in the clean clone (runs/signoff.csv written by it)::

    SIGNOFF FAIL rde_eco (not signed off): 27 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
    fail cells_added: 68 (at most 60)
    fail nets_rerouted: 209 (at most 200)

Every other check passed, ``frozen`` (pins and outline unchanged), ``drc``, ``lvs`` and ``routing`` among them:
setup +2.0 ps at SS (``g_agu[0].u_agu.second_cycle`` to ``g_agu[0].u_agu.second_limit[3]``), +89.2 ps at TT,
+122.7 ps at FF, +63.7 ps in shift mode at SS; hold +3.2 ps at FF, +3.7 ps at TT, +6.9 ps at SS; port skew 47.5,
43.3 and 42.0 ps; clock slew 47.9 ps; IR drop 0.84% and 0.99%; 100.96 mW; 45,679 synthesized cells. Both missed
goals are listed in signoff/pending. Our clock check on its final database fails at SS as on ``rde`` (115.0 ps) and
passes at FF (86.1 ps).
