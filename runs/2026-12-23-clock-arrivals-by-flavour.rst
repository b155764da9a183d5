Clock arrivals by flavour, and the ECO with the vt stage
========================================================

This record covers the change of the vt stage that closed setup and port skew on ``rde`` (flow of commit 98089d9,
RTL 3e42258), the sign-off of its final database, and the ECO's stage chain with the vt stage after it. The stages
up to the second repair round (``touchup``) and its extraction were those of run record *Both repair rounds with
the held route, the vt stage, and sign-off*: their inputs had not changed, so make kept them, and only ``vt`` and
``final`` ran again. Stage times are from build/flow/times.txt.

Diagnosis: the ungated register tree comes 50 ps late
-----------------------------------------------------

The last sign-off failed on setup (-7.7 ps at one endpoint) and on the ``clk`` port registers' skew (58.0 ps against
50 ps at SS, 199 of 2,127 over). Our own clock check measured 129.3 ps of register skew at SS. The clock arrival of
every register at SS was read from the final database with its own extraction, in a session with the
functional SDC, and summed up by clock subtree (arrivals with the 5% late derate, so about 30 ps above sign-off's):

.. list-table::
   :header-rows: 1

   * - subtree
     - registers
     - arrivals at SS (ps)
     - mean (ps)
     - port registers (ps)
   * - gated trees below ``clkbuf_0_clk``
     - 9,479
     - 376 to 495
     - 418
     - 772, 381 to 405
   * - ungated register tree below ``delaybuf_21_clk``
     - 4,203
     - 430 to 505
     - 468
     - 1,355, 443 to 493
   * - its left half, ``clkbuf_1_0_0_clk_regs``
     - 2,517
     - 464 to 505
     - 481
     - 720, 466 to 493
   * - its right half, ``clkbuf_1_1_0_clk_regs``
     - 1,686
     - 430 to 464
     - 448
     - 635, 443 to 463

The ungated register tree reaches its registers 50 ps after the gated trees, after four delay buffers at its root,
and its left half a further 33 ps after its right half (``clkbuf_1_0_0_clk_regs`` drives 40.7 fF with 73 ps of
delay). Every port register over the limit sat in that tree, and the setup path's launch register
(``u_map_front.reached[1]``, 479.6 ps) sat in its left half while the capture register came at 380.4 ps.

Trials on the final database, each swapping clock buffers one flavour and reading the timer after each swap: the
six root buffers of the register tree to SLVT took about 3.5 ps each off the whole tree, but hold at FF fell 3.7 ps
a swap (from +7.5 to -14.9 ps after six); the 193 buffers of the left half to SLVT took the port deviation to
-45.2 / +36.3 ps with hold unchanged, but setup to -21.9 ps; the gated tree's two delay buffers and its branch
buffer to RVT took the early side from -52.1 to -36.4 ps. No one group serves, but single swaps move an arrival
by a few picoseconds with no wire moved, which is what a scripted search can weigh swap by swap.

The change (commit 98089d9)
---------------------------

``flow/vt_swap.tcl`` now begins with a search over clock cells (tree and delay buffers, macro clock buffers, clock
gates). Each move takes the register that lies farthest out of its band around the mean clock arrival of the
``clk`` registers: port registers (those reached from or reaching the ports ``fd_*``, ``tl_*``, ``lf_*``, ``cr_*``;
2,127, as sign-off counts them) within 42 ps, with four times the weight, and every register within 48 ps, at SS
(late arrivals) and FF (early arrivals). It tries each cell on that register's clock path one flavour towards the
band, estimates the arrivals from the change at the cell's output, and judges the best three with the timer: a swap
stands if setup's worst slack is no worse (0.05 ps for rounding), setup's total negative slack falls by at most
1 ps, hold stays at 3 ps or more, and no slew gets worse. A leaf whose registers no swap helps is set aside. The
data-path swaps for slew, setup and hold follow as before. Settings are in flow/settings.mk (``VT_CLOCK_*``).

The first version judged every swap with the timer and took 60 s a move; the estimate and a cache of failed swaps
between two accepted ones brought the whole search to 7 minutes.

.. list-table:: The vt stage on the second round's extraction (build/flow/vt.log, 519 s)
   :header-rows: 1

   * - step
     - worst port register off the mean, SS / FF (ps)
     - register spread, SS / FF (ps)
     - setup WS / TNS (ps)
     - hold at FF (ps)
   * - before
     - 60.0 / 41.5
     - 129.3 / 81.5
     - -15.3 / -28.3
     - +7.5
   * - after 11 clock swaps
     - 44.6 / 36.3
     - 100.3 / 75.4
     - -3.3 / -9.3
     - +3.8
   * - after 3 data-path swaps for setup
     - 44.6 / 36.3
     - 100.3 / 75.4
     - +3.9 / 0
     - +3.8

The eleven clock swaps: ``clkbuf_1_0_0_clk_regs``, ``clkbuf_5_0_0_clk_regs``, ``clkbuf_5_14_0_clk_regs``,
``delaybuf_22_clk``, ``delaybuf_23_clk``, ``delaybuf_24_clk``, ``clkbuf_3_1_0_clk_regs``,
``clkbuf_3_4_0_u_map_front.run_clk`` and ``gate_delay_221509`` from LVT to SLVT, and the clock gates of
``u_map_front.u_run_gate`` and ``u_staging.g_bank[1].u_read_gate`` from RVT to LVT. The first alone took the port
deviation from 60.0 to 50.2 ps and setup from -15.3 to -3.3 ps. The search ended when no register out of band had
a swap left that stood. A trial with a hold floor of 4 ps (not a make run) ended with the same port deviation and
spread, setup +3.9 ps and hold +4.2 ps.

Sign-off of ``rde`` (flow 98089d9)
----------------------------------

After ``vt``, make rebuilt ``final``, the hand-off views, the final report and the pictures. ``signoff run
signoff/rde.toml --record -j 8`` first ended ``SIGNOFF FAIL rde (not signed off): 26 passed; failed: slack,
clocks``, each only on its pending row (``nothing fails under the pending row rde:slack:setup/func/SS: remove the
row``, the same for ``rde:clocks:port_skew/func/SS/clk``). With both rows removed from signoff/pending the same run
gave (1,093 s; runs/signoff.csv written by it)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS rde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, flow 2f0d091 against flow 98089d9 (report.json of each run)
   :header-rows: 1

   * - figure
     - 2f0d091
     - 98089d9
   * - setup at SS, TT, FF (ps)
     - -7.7, +88.3, +129.1
     - +4.3, +90.5, +129.8
   * - worst setup path at SS
     - ``u_map_front.reached[1]`` to ``g_agu[0].u_agu.mapped[111]``
     - the same path, +4.3 ps
   * - hold at FF, SS, TT (ps)
     - +7.5, +11.4, +15.4
     - +3.8, +17.7, +11.0 (FF: ``u_map_front.run[233]`` to ``u_map_front.copy[110]``)
   * - port skew, ``clk``, SS / TT / FF (ps)
     - 58.0 / 48.3 / 44.3, 199 of 2,127 over at SS
     - 43.2 / 39.3 / 38.1, none over
   * - clock slew at TT (ps)
     - 49.7
     - 49.7
   * - mean clock arrival at SS (ps)
     - 405.2
     - 398.2
   * - slew at SS, worst (ps)
     - 312.5
     - 312.5
   * - IR drop VDD / VSS
     - 0.83% / 0.99%
     - 0.83% / 0.99%
   * - power (mW)
     - 100.8
     - 100.8
   * - cells placed (sign-off's count)
     - 62,623
     - 62,623

Our own checks on the same database: four-state, floorplan (20 of 20; SLVT 1,314 of 62,623 cells, 2.1%) and scan
shift (16 chains, 0 bits wrong) pass. The clock check fails, by less than before: register skew 100.3 ps at SS
against 100 ps (arrivals 375.9 to 476.2 ps; insertion 476.2 ps now passes its 500 ps), 89.8 ps at FF, and at FF
the ``g_context[2]`` macro's clock comes 9.8 ps after its 16 nearest registers against its 0 to 100 ps advance
(12.3 ps before; staging bank 0 now passes). Its row in signoff/pending carries these figures. The search weighs
registers only; a macro's advance is not among its bands, which is the next change to make here.

The ECO's stage chain with the vt stage
---------------------------------------

The ECO's stage (``eco/eco.tcl``) had not run before this session. Its first run started from the previous final
database (flow 2f0d091) and ended in 5,018 s: the patch (47 cells added, 9 removed), repair (5 buffers for fanout,
setup resizes), 155 nets routed in the scratch session with every other wire held, 44 new markers, and the router
on the whole database to 0. Its result missed setup by 23.3 ps at SS over 67 endpoints of the AGUs (TNS -379.9 ps):
the repair judges new nets by estimate, and its own figure (-5.7 ps at its end) was 18 ps better than the routed one.
The vt stage's script, run by hand on that result (not a make run), took it to +0.1 ps with 12 clock and 21 data-path
swaps. Since commit 98089d9 the variant's chain is patch, repair and held route (now writing 7_eco.*), then the vt
stage with the frozen design's script and settings, which writes final.*.

Its second run, on the signed-off database, was ended by the kernel after 463 s: its router's check (about 34 GB)
ran beside the first sign-off run of ``rde``, and the machine ran out of memory. eco/eco.mk now says so; ``make
signoff`` runs them one after the other. The third run ran alone:

.. list-table:: The ECO's stages on the signed-off database (build/eco/flow/times.txt and the stage logs)
   :header-rows: 1

   * - figure
     - ``variant-eco``
     - ``variant-vt``
   * - stage time
     - 4,718 s
     - 401 s
   * - change
     - 47 cells added and 9 removed by the patch; 5 buffers for fanout, 19 resizes (11 of them threshold voltage) and
       2 pin swaps for setup; 170 changed nets, 168 routed in the scratch session
     - 2 clock swaps (``clkbuf_2_1_0_clk_regs``, ``clkbuf_5_6_0_clk_regs``), 21 data-path swaps for setup
   * - markers
     - 51 new after the scratch route; router on the whole database 263, 263, 263, 11, 0 in 54 minutes; its check
       of the result: 6 markers not in the check of the input (sign-off's routing check judges them)
     - no wire moves
   * - setup at SS, WS / TNS (ps)
     - -27.6 / -415.0
     - +0.2 / 0
   * - hold at FF (ps)
     - +3.6
     - +3.6
   * - port register deviation, SS / FF; register spread, SS / FF (ps)
     -
     - 44.0 / 36.2; 96.5 / 75.0

Sign-off of ``rde_eco``
-----------------------

``make eco-views`` built its views (CHECK-VIEWS PASS), and ``signoff run signoff/rde_eco.toml --record -j 8``
gave (1,197 s; its rows in runs/signoff.csv)::

    PASS  frozen       2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    FAIL  goals        4 of 5 items passed
            fail nets_rerouted: 403 (at most 200)
    SIGNOFF FAIL rde_eco (not signed off): 28 passed; failed: goals

Setup +0.2 ps at SS (``u_map_front.run_pair[26]`` to ``u_map_front.reached[5]``), hold +3.6 ps at FF, port skew 41.5,
37.0 and 38.5 ps at SS, TT and FF, cells added 52 (at most 60), IR drop and power as ``rde``'s. The goal on
rerouted nets was set from the change's estimate before any routed run (133 nets with new pins or cells, with room
for buffers and for nets rerouted to reach their pins). The held route routed 168 nets; the router on the whole
database, which mended the 51 new markers where routed nets meet kept wires, routed again the neighbours that it
ripped up, and sign-off counts 403 nets whose wires differ from the start. The goal stays as it is, and the miss has
its row in signoff/pending. A second held try over the kept nets of those markers, in place of the router on the
whole database, is the change to try next; on ``rde``'s first round such a try made more markers than it mended
(eco_route.tcl), but the ECO's markers are a third as many.

Our own checks on the ECO's database: scan shift (16 chains, 0 bits wrong) and floorplan (20 of 20; SLVT 1,342 of
62,666) pass; the clock check passes at SS (register skew 96.5 ps, insertion 472.6 ps) and fails at FF, where the
``g_context[2]`` macro's clock comes 10.2 ps after its 16 nearest registers.

The router's first passes
-------------------------

The router on the whole database counted 263 markers after each of its first three passes on the ECO's stage and
then 11 and 0; those three passes took 45 of its 54 minutes. The repair rounds of ``rde`` showed the same (672 three
times, then 73; 377, 371, 371, then 27). Why its first passes mend nothing was not read: the router's source is not
on this machine, and its log gives counts only.

Release bars
------------

``signoff run --release -j 8`` on both configurations, each with its own ``--out``, after the runs above:
``SIGNOFF PASS rde: 29 passed`` and ``SIGNOFF FAIL rde_eco (not signed off): 29 passed; failed: goals`` (the open
goal on rerouted nets fails under the release bars). The record check passed on both against runs/signoff.csv.
Release 1.0 was not made: it needs one ``make signoff`` from a clean checkout with an empty build folder, which
this session did not run.
