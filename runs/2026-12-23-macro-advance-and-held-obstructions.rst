Macro advance in the clock search, and obstructions for the held route
======================================================================

This record covers two changes and the runs that judged them: the vt stage's clock search now holds each macro
clock pin to its designed advance (commit 46cc875), which closed our own clock check on ``rde``; and the ECO's held
route now tries again with its new markers as routing obstructions before it hands them to the router on the whole
database, for the ECO's goal on rerouted nets. The stages of ``rde`` up to the second repair round (``touchup``) and
its extraction were those of run record *Clock arrivals by flavour, and the ECO with the vt stage*; make was told
not to remake them (``make -o build/flow/7_touchup.spef``), and only ``vt`` and the stages after it ran. Stage times
are from build/flow/times.txt and build/eco/flow/times.txt.

What our clock check missed
---------------------------

On the final database of flow 98089d9 our clock check failed on two figures: register skew 100.3 ps at SS against
100 ps, and at FF the clock of the ``g_context[2]`` macro 9.8 ps after the mean of its 16 nearest registers, where
the specification (*Clocks*) wants it 0 to 100 ps ahead. The clock paths were read from that database with its own
extraction, both corners loaded (``arrival_max_rise`` at SS, ``arrival_min_rise`` at FF, so the early derate):

- the macro takes its clock from ``macro_clkbuf_11`` (LVT, 101 ps at SS and 65 ps at FF from its input to the pin),
  fed from ``clkbuf_1_0_0_clk_regs``, which the vt stage had made SLVT for the ungated register tree; the macro's
  16 nearest registers are all ``u_map_front.run[1164]`` to ``run[1179]``, 5.0 to 11.1 um away, on leaves 11, 14
  and 15 of the gated run tree. Macro at 385.5 / 215.4 ps, its registers at about 398.5 / 203.2 ps (SS / FF). The
  vt stage's clock search weighed registers only, so its swaps that made the register tree earlier took the
  macro's advance away at FF;
- the register spread at SS ran from the ``u_map_front.copy`` registers (375.9 ps, 50 ps before the mean of
  425.9 ps) to those on ``clknet_leaf_52_clk_regs`` (476.2 ps, 50 ps after it). The search had stopped with setup at
  -3.3 ps, where any swap that cost setup a fraction of a picosecond failed; the setup swaps that brought setup to
  +3.9 ps came after it.

The change (commit 46cc875)
---------------------------

``flow/vt_swap.tcl``:

- each ``clk`` clock pin of a macro joins the search as a sink, grouped with its 16 nearest registers as our check
  groups them. Its band is 0 to 100 ps ahead of their mean less 5 ps at each end (``VT_CLOCK_MACRO_MARGIN``: the
  check reads each corner's late arrivals alone, this session the early ones at FF), and its excess counts eight
  times (``VT_CLOCK_MACRO_WEIGHT``). Its candidates are the cells on its own clock path, one flavour towards its band,
  and the cells on its registers' paths, one flavour the other way;
- the data-path setup swaps run once ahead of the clock search, and a clock swap may then take setup's worst slack
  down to 3 ps (``VT_CLOCK_SETUP_FLOOR``), as hold's already could;
- a sink whose three best-estimated swaps fail is no longer set aside at once: the next move judges its next three,
  until none is left;
- the bar on a clock cell's load slew was "no worse", which every swap to a slower flavour fails; it is now "no worse,
  or within the largest load slew of any clock cell before the search" (193.9 ps at SS on this database), as the
  settings' comment had described it.

Three runs of the stage (make runs of ``vt`` with the script as it stood; the first two were not committed):

.. list-table:: The vt stage on the second round's extraction (build/flow/vt.log of each; figures from the stage)
   :header-rows: 1

   * - run
     - stage time
     - clock swaps
     - register spread SS / FF (ps)
     - latest macro at FF (ps from its registers)
     - setup WS (ps)
     - hold at FF (ps)
   * - flow 98089d9 (signed off)
     - 519 s
     - 11
     - 100.3 / 75.4
     - not weighed
     - +3.9
     - +3.8
   * - macro band and setup swaps first
     - 639 s
     - 13
     - 94.1 / 73.8
     - +11.8
     - +3.2
     - +4.2
   * - and the next candidates judged
     - 810 s
     - 17
     - 95.4 / 75.0
     - +6.1
     - +3.3
     - +5.4
   * - and the load-slew bar (commit 46cc875)
     - 721 s
     - 18
     - 93.2 / 74.3
     - +0.3
     - +3.2
     - +6.2

In the second run the swap of ``macro_clkbuf_11`` to SLVT (4.6 ps earlier at FF, setup and hold unchanged) stood
fourth in its move's line and was never judged; the third run took it. A trial on the third run's database (not a
make run) swapped each buffer of the run registers' path one flavour slower: ``clkbuf_3_2_0_u_map_front.run_clk``
took the macro from +6.1 to +2.6 ps with setup (+3.29 ps) and hold unchanged, and the search had refused all such
swaps on the slew bar alone. The fourth run's 18 clock swaps include six to a slower flavour, each to RVT
(``clkbuf_1_0_0_u_map_front.run_clk``, ``clkbuf_leaf_14_u_map_front.run_clk``, ``clkbuf_0_u_map_front.copy_clk``,
``clkbuf_0_u_egress.g_entry[1].entry_clk``, ``clkbuf_leaf_8_clk`` and ``delaybuf_8_clk``), and ``macro_clkbuf_11``
and ``macro_clkbuf_2`` to SLVT. The search ended with one sink out of band, the ``g_context[2]``
macro at +0.3 ps by the stage's own figure; sign-off's clock slew at TT stayed at 49.7 ps.

Sign-off of ``rde`` (flow 46cc875)
----------------------------------

make rebuilt ``final``, the views, the final report and the pictures (both pictures came out byte for byte as
before: no cell moved). ``signoff run signoff/rde.toml --record -j 8`` (runs/signoff.csv written by it)::

    SIGNOFF PASS rde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of ``rde``, flow 98089d9 against flow 46cc875 (report.json of each run)
   :header-rows: 1

   * - figure
     - 98089d9
     - 46cc875
   * - setup at SS, TT, FF (ps)
     - +4.3, +90.5, +129.8
     - +3.2, +89.5, +127.3
   * - worst setup path at SS
     - ``u_map_front.reached[1]`` to ``g_agu[0].u_agu.mapped[111]``
     - ``g_agu[2].u_agu.second_cycle`` to ``g_agu[2].u_agu.first_limit[0]``
   * - hold at FF, SS, TT (ps)
     - +3.8, +17.7, +11.0
     - +6.2, +14.4, +9.2 (FF: ``u_map_front.run[877]`` to ``u_map_front.copy[877]``)
   * - port skew, ``clk``, SS / TT / FF (ps)
     - 43.2 / 39.3 / 38.1
     - 41.9 / 38.7 / 37.5, none over
   * - clock slew at TT (ps)
     - 49.7
     - 49.7
   * - mean clock arrival at SS (ps)
     - 398.2
     - 404.0
   * - slew at SS, worst (ps)
     - 312.5
     - 312.5
   * - IR drop VDD / VSS
     - 0.83% / 0.99%
     - 0.83% / 0.99%
   * - power (mW)
     - 100.8
     - 100.9

Our own checks on the same database, as ``scripts/signoff.sh`` runs them, all pass: four-state; floorplan (20 of
20; SLVT 1,319 of 62,623 cells, 2.1%); scan shift (16 chains, 0 bits wrong); and the clock check, now at both
corners:

.. list-table:: Our clock check (``scripts/clock_skew.sh``), flow 98089d9 against flow 46cc875
   :header-rows: 1

   * - figure
     - 98089d9
     - 46cc875
   * - register skew at SS, arrivals (ps)
     - 100.3 (375.9 to 476.2), missed
     - 93.2 (386.9 to 480.0)
   * - register skew at FF (ps)
     - 89.8
     - 88.7
   * - insertion at SS (ps, at most 500)
     - 476.2
     - 480.0
   * - ``g_context[2]`` macro against its 16 registers, SS / FF (ps)
     - -13.2 / +9.8, missed
     - -47.2 / -4.2
   * - macros out of their 0 to 100 ps
     - 1
     - 0

The row ``clock-skew`` left signoff/pending with this run.

The ECO's held route with obstructions
--------------------------------------

The ECO's goal on rerouted nets failed on the last sign-off of ``rde_eco`` (403 nets against at most 200): its held
route left 51 new markers in the router's check, and the router on the whole database mended them but routed other
nets again too. Two versions of a further held try were run on the new final database of ``rde``. Neither was
committed; the change stays out of the flow, and the ECO's stage is as it was at commit 0ad1824.

1. Obstructions, every routed net again: after each try, each new marker's box, grown by half its layer's minimum
   width, became a routing obstruction in the scratch session of ``flow/held_route.py``, and the next try routed
   all of the changed nets again. Two such tries, then the router on the whole database, as before. make run of
   ``variant-eco`` with the change in the working tree, 6,808 s (the last run without it: 4,718 s):

   .. list-table::
      :header-rows: 1

      * - step
        - new markers in the router's check
      * - try 1 (179 nets routed with every other wire held)
        - 54 (44 kept nets in them)
      * - try 2, 54 obstructions
        - 18
      * - try 3, 72 obstructions
        - 23
      * - router on the whole database, 58 minutes
        - its own count 271, 271, 271, 16, 16, 0; the check of the result: 12 markers not in the check of the input

   The stage's DEF against the start database's (a comparison of each net's routing, not sign-off's count): 348 nets
   with other wires and 52 new nets, so about as many as the 403 that sign-off counted with 51 markers. Of the 348,
   109 have a wire point within 3 um of one of the 23 new markers, 203 of the others within 3 um of a marker that
   the check of the start database already had. The router on the whole database counts 271 violations in its first
   three passes, where the check found 23 new markers, and takes its first three passes over the whole die (37
   minutes) without changing that count. Our reading: it works on the markers that the start database already had
   as well as on the new ones, and routes their neighbours again, so that fewer new markers do not bring the count
   of rerouted nets down. It was not read in the router's source, which is not on this machine.
2. Obstructions, only the markers' own routed nets again: as 1, but each further try routed only the routed nets
   named in the new markers (42, then 17, then 10), every other wire held, the other routed nets' new wires among
   them; up to four such tries. New markers: 54, 21, 19. The markers moved from try to try (2 of try 3's 19 were
   among try 2's 21), and try 3 had three shorts between a routed net and a held one. The run was stopped after
   try 3 (about 40 minutes into the stage), since the router on the whole database would follow it at the end of
   its tries, and its result could not have been signed off in the time left before this work had to land.

So the goal needs the held route to end with no new marker at all, or a step after the router on the whole database
that gives back their start wires to the nets that it rerouted away from the new markers, with the router's check
judging the result. Neither has been written. The ECO was not rebuilt on the final database of flow 46cc875, so
``rde_eco``'s figures remain those of its last sign-off, on the final database of flow 98089d9 (run record *Clock
arrivals by flavour, and the ECO with the vt stage*), and its pending row stays.
