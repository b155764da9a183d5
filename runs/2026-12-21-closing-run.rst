Closing run
===========

The closing run of issue 8 built the RTL frozen at 3e42258 (with the passes of review case S-3) from an empty build
folder, with the make targets of ``make signoff``, in a clean checkout. It started on commit bafa9b1; the repair
after routing of commit 367b402 replaced the old repair rule before that stage began (below), and no stage that had
run depends on a file that 367b402 changed, so every figure here is that of a clean build of 367b402. The flow ran
at 8 threads, detailed routing at 14. It ran over two sessions on the same build folder; in the second, the final
database became the first repair round's result (7f46893, below), and the views, our own checks and sign-off ran on
it.

Changes before the run
----------------------

**Macro advance against the earliest reader.** A first attempt of the closing run on commit ce92ec1, cut off when its
machine was replaced, reached -45.3 ps after global route on a list-macro read into ``run_pair[98]``: the macro was
clocked at 415 ps and the register at 380 ps. The clock-tree stage held each macro ahead of the mean of the registers
that read it, and that mean hid its earliest reader. It now takes the earliest reader (bafa9b1).

**Repair after routing in two rounds.** The first round (``eco``) repairs on the extraction of the first detailed
route and routes every signal net again along its global route, as the closing run's first attempt showed it must
(routing only the 830 changed nets among the kept wires stopped in its third pass with ``DRT-1231`` on a scan input
that the repair had not touched). Its result is extracted in a session of its own, and a second round (``touchup``)
repairs only where that extraction shows an outright miss of setup, hold, slew or capacitance, at small margins
(2 ps setup, 3 ps hold, 5% slew and capacitance), and routes only the nets it changes. On the second routed run the
full reroute after a repair estimated at +5.4 ps came out at -0.2 ps, with hold -8.1 ps at three scan inputs; the
second round is there to fix such drift on the routed database rather than let it stand.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - note
   * - placement, after repair
     - +0.25 / 0
     - ideal clocks
     - 51,144 cells, SLVT 1.3%; synthesis 82 s, placement and repair 13 minutes
   * - clock tree, before repair
     - -254.6 / -61,881
     - -131.7
     - with the port budgets of the built tree; 32 gates and macros moved by 1 to 4 steps
   * - clock tree
     - -5.2 / -22.2
     - -69.6
     - 2,042 s; 61,342 cells, 16,063 of them buffers; insertion 338.9 to 545.8 ps at SS
   * - global route, before repair
     - -126.7 / -12,126
     - -62.1
     - stage-5 entry select into ``g_agu[0].u_agu.mapped``
   * - global route
     - -13.2 / -59.0
     - +9.7
     - 2,241 s; no overflow (22.9% of the capacity used); 62,153 cells; 0 antenna violations
   * - first detailed route
     -
     -
     - 7,965 s at 14 threads, 8 passes to 0 markers (19,557, 2,766, 1,877, 118, 4, 2, 2, 0)
   * - routed and extracted, before repair
     - -37.9 / -94.8
     - -1.1
     - stage-5 entry select into ``g_agu[0].u_agu.mapped[210]``; 213 pins over the slew limit
   * - repair after routing, first round (estimate on global routes)
     - +3.4
     - +4.8
     - 81 slew buffers, 11 cells resized, 115 hold buffers; 591 nets changed, 258 cells; every signal net routed
       again

Paths read on the way
---------------------

**Stage-5 entry select.** The worst path after the first detailed route, extracted, runs from
``u_map_front.s4_page[0]_reg`` to ``g_agu[0].u_agu.mapped[210]_reg`` in 921 ps of data path (-37.9 ps). Ten cells
of logic carry it, and three of them drive long wires: the flop's own output (20.5 fF, 227 ps of slew), an
``AND4x1`` at 19.9 fF (118 ps, then 116 ps in the ``OA211`` after it) and two wire buffers before the register
(78 ps). The path's cells lie at x = 124 to 127 um, except that ``AND4x1`` (``_48017_``), which the placer put at
x = 165 um, a 38 um detour out and back; the wire buffers then run from y = 115 um down to y = 53 um. The logic
depth was already cut in the RTL (stage-4 precompare); what is left is placement: the select's shared gates sit
between cones that pull them apart. Repair after routing sized the path to +3.4 ps on global routes.

**Macro advance and the derate.** After global route the worst path was again a list-macro read into
``run_pair[98]`` (-13.2 ps): ``g_list[6]`` clocked at 415 ps and the register at 380 ps in the setup check. The
clock-tree stage had placed that macro 29.8 ps ahead of its earliest reader. It compares late arrivals on both
sides, while the setup check takes the capture register's early arrival, 5% under and 5% over on the 400 ps of
tree below the clock port, where the two paths part: about 40 ps that the comparison does not see. The earliest
reader fixed the first attempt's -45.3 ps; the derate is the next cause to remove, by comparing the macro's late
arrival with the reader's early one (not done in this run).

**Insertion delay.** The tree builder put four delay buffers (``delaybuf_21`` to ``delaybuf_24``, 105 ps at SS) at
the root of the ungated register tree, to balance it against the gated trees below the clock gates. Every ungated
register carries them, and insertion at SS after the clock tree ran from 338.9 to 545.8 ps
(``u_staging.g_bank[1].write_pending_reg``), past our 500 ps. The copy-gate registers came 21.1 ps before the mean,
and the gate could not be delayed under the insertion ceiling of 480 ps.

Repair after routing
--------------------

The first round's route of every signal net took 8,690 s for the whole stage at 14 threads: 8 passes, 19,724
markers after the first, 2,626, 1,676, 75, 7, 7 and 0 after the last, with no pin-access stop. On its own
extraction (in the same session, after the database was written) the first round's result missed in two places only:

::

    eco: setup at SS, hold at FF
    worst slack max -9.8
    worst slack min -32.0
    u_egress.accepted[0]_reg/D (SDFHx1_ASAP7_75t_L) 1336.0 1345.8   -9.8 (VIOLATED)
    u_map_front.run[396]_reg/SI (SDFHx1_ASAP7_75t_L)  298.3  266.4  -32.0 (VIOLATED)

Every other setup endpoint had at least +0.5 ps and every other hold endpoint at least +0.6 ps. The full reroute
moved these two endpoints by 13 and 35 ps against the repair's estimate on global routes, which is the drift that
the second round is for.

The extraction of the written database in a session of its own (``extract-eco``, 66 s) gave the second round
(``touchup``) -9.5 ps setup, -32.0 ps hold and 14 pins over the slew limit. It repaired them at its own margins::

    touchup: outright misses before repair: setup 1 hold 1 slew 14 capacitance 0
    [INFO RSZ-0038] Inserted 6 buffers in 7 nets.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    touchup: 33 nets changed, 13 cells new, resized or moved
    touchup: 22 nets lose their wires, for 33 changed nets

with +2.5 ps of setup and +3.7 ps of hold estimated on global routes. Its detailed route of the 22 nets among the
kept wires visits the whole die in its first pass (about 25 minutes at 14 threads, 599 markers at 90%).

That first pass stopped at 22 minutes in pin access on a pin that the round had not touched::

    [ERROR DRT-1231] Pin u_tlp_build.g_entry\[30\].split_length\[7\]_reg/SE does not have access point
    touchup: round 1 stopped in pin access; 5 more nets lose their wires: _05601_ {u_tlp_build.bank_lengths\[7\]}
      net20890 net27829 {clknet_1_0__leaf_u_tlp_build.g_entry\[30\].length_clk}

The stage's retry took the wires of every net of that cell, a clock net among them, and started the route again,
whose first pass again visits the whole die. It could not end within the session and was stopped at 30% of that pass, so that session ended without a
final database, views or sign-off. A stop of this kind on untouched pins is the same one that the closing
run's first attempt met with 830 changed nets; it costs a whole-die pass each time, which the next attempt should
weigh against routing every net again in this round too.

Sign-off's layout checks on the first round's database
-------------------------------------------------------

To learn whether the extraction in a session of its own ended the markers and missing wires of the second routed
run, the first round's database (``7_eco.odb``) was copied to a folder outside the build, its LEF, netlist and GDS
were written with the views' own scripts (``flow/view_layout.tcl``, ``flow/gds.py``), and ``signoff run --only
routing,drc,lvs -j 4`` ran on it from a configuration that differs from ``signoff/rde.toml`` only in its name and
its two layout paths (kept outside the repository; a trial, not a sign-off):

::

    PASS  lvs          7 of 7 items passed, 288 s
    PASS  routing      6 of 6 items passed, 914 s

On the second routed run the same database stage failed both, with thousands of markers and 17 wires missing from
the GDS. The drc check then passed as well::

    PASS  drc          3 of 3 items passed, 2222 s
        note: the deck ran on 98 of the die's 486 windows; --seed draws others
        note: 105716 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL rde_r1 (not signed off): 3 passed

The deck ran on a sample of 98 windows, as the check always does. The extraction in a session of its own ended the
second run's routing, drc and lvs failures on this database; the final database of the closing run has still to be
judged by the full run.

Sign-off's timing checks on the first round's database
-------------------------------------------------------

In the next session the same trial configuration ran ``--only slack,electrical,clocks -j 4`` on the same copy of
``7_eco.odb``, to learn whether sign-off's timing agrees with the stage's own extraction and what else misses::

    FAIL  electrical   11 of 13 items passed, 438 s
        fail slew/func/SS: 14 pins over; worst _49770_/A1 0.3618 ns (at most 0.32), _48156_/B1 0.3617 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed, 440 s
        fail setup/func/SS: -0.009419 ns (at least 0), tl_ready to u_egress.accepted[0]_reg/D; 1 of 29579 endpoints miss
        fail hold/func/TT: -0.015688 ns (at least 0), u_map_front.copy[409]_reg/QN to u_map_front.run[396]_reg/SI; 1 of 29588 endpoints miss
        fail hold/func/FF: -0.031963 ns (at least 0), u_map_front.copy[409]_reg/QN to u_map_front.run[396]_reg/SI; 1 of 29588 endpoints miss
    FAIL  clocks       13 of 16 items passed, 1562 s
        fail port_skew/func/SS/clk: 0.050692 ns (at most 0.05), u_list_write.wr_data[76]_reg/CLK at 0.4528, mean 0.4021; 1 of 2127 port registers over
        fail slew/func/TT: 77.886 ps (at most 60), u_map_front.run[619]_reg/CLK; 7 of 13766 pins over

(the shift mode repeats the same items). Setup, hold and slew are those of the stage's own extraction to within
0.1 ps, so the second round judges on the right figures. The two clock items are not: the second round's repair
does not touch clock nets. Both come from the tree's clusters. ``clknet_leaf_29_u_map_front.run_clk`` drives nine
registers beside its buffer at x = 128 um and seven more at x = 165 um, 38 um away, over 17.4 fF of wire (84 ps of
slew at SS at ``run[619]``); ``clknet_leaf_102_clk_regs`` drives eight registers at x = 73 to 80 um and
``u_list_write.wr_data[76]_reg`` at x = 129 um, 57 um from the buffer, while ``clknet_leaf_103_clk_regs`` stands
5.5 um from it. Across the die, 391 registers lay more than 15 um from their leaf buffer, and 117 of them more than
30 um with a leaf of the same tree within a third of that distance.

**Fix: the second round moves far clock sinks (1d13fb7).** The second round now has its own script
(``flow/touchup.tcl``; the first round's ``flow/eco.tcl`` is unchanged, so its database stands). Before its
repair, every register whose leaf buffer lies more than 30 um away (Manhattan) goes to the nearest leaf of the same
tree, below the same clock gate or delay buffer, if that leaf lies within a third of the distance. Clock gates and
macros keep their leaves. The repair then sees the moved registers' clock arrivals, at margins of 3 ps setup and
5 ps hold (the new leaf wires are judged without parasitics until the route). New cells are legalized with a site
of padding on each side, so that no kept cell gets a new neighbour that could take its pins' access points, the
likely cause of the first attempt's stop on an untouched scan enable. The new script repeats the first round's
snapshot, change-list, write and report code (``duplicates --change`` pairs ``flow/touchup.tcl`` with
``flow/eco.tcl`` and ``eco/eco.tcl``), because any edit of ``flow/eco.tcl`` would rebuild the first round (two and a
half hours); one shared file of these procedures is owed when the first round runs again.

A rerun of the unchanged second round, started at the beginning of that session, was stopped by hand at half of
its first pass when this was found.

Second round with the clock sinks moved
---------------------------------------

The second round ran with its own script on commit 1d13fb7 (the stages before it kept their databases, their inputs
unchanged). It moved 117 registers to a nearer leaf (the farthest, ``u_list_write.wr_data[76]_reg``, from 56.6 to
5.5 um), which left -9.7 ps of setup and -15.4 ps of hold before its repair, and then repaired at its margins::

    [INFO RSZ-0038] Inserted 6 buffers in 7 nets.
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0043] Swapped pins on 2 instances.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    touchup: 117 nets changed, 22 cells new, resized or moved
    touchup: 101 nets lose their wires, for 117 changed nets

with +3.4 ps of setup and +5.3 ps of hold estimated. Its route stopped in pin access twice, each time on a pin of a
cell that had neither a new neighbour nor a changed net, so the padding of new cells was not the cure; the stage's
retry took the wires of each such cell's nets and started again:

.. list-table::
   :header-rows: 1

   * - route round
     - stop
     - markers after the passes it finished
   * - 1
     - ``DRT-1231`` on ``u_tlp_build.g_entry[30].split_length[7]_reg/SE`` in the first pass (the same pin as in the
       first attempt)
     - none finished
   * - 2
     - ``DRT-1231`` on ``u_map_front.copy[488]_reg/SI`` in the third pass
     - 2,237, 1,532
   * - 3
     - none; stopped by hand at 90% of its fourth pass, with 1,677 markers
     - 2,832, 2,111, 2,096

The markers were mostly spacing on M1 (651) and M2 (973) and shorts on M2 (114), where the cells' pins are, and the
passes hardly reduced them, where the first detailed route of this run went from 1,877 to 118 markers in its fourth
pass. The route of a few changed nets among kept wires does not converge here, so the second round was stopped,
and the final database is now the first round's result (7f46893): ``final.odb`` is a copy of ``7_eco.odb``, and
the second round is a target of its own (``make touchup``) until its route ends clean. Its database, its figures
and its clock-sink moves are therefore not in the sign-off below.

Each round starts with pin access over the whole die (about 5 minutes) and a first pass over the whole die (14 to 25
minutes at 14 threads), and the router's memory grew from round to round in the one session, to 39.6 GB. A trial
sign-off of the remaining checks, started beside the third round, took the machine's last free memory and was stopped
to keep the router alive.

Final database and sign-off
---------------------------

With the second round out of the chain, ``make rde-views final-report final-picture final-units`` wrote the final
database (a copy of ``7_eco.odb``, 0 s), the views (layout 20 s, GDS 19 s, each corner and each mode in a session of
its own) and the pictures, on commit 7f46893. ``signoff run signoff/rde.toml --record -j 8`` took 29 minutes::

    FAIL  electrical   11 of 13 items passed, 710 s
        fail slew/func/SS: 14 pins over; worst _49770_/A1 0.3618 ns (at most 0.32), _48156_/B1 0.3617 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed, 714 s
        fail setup/func/SS: -0.009419 ns (at least 0), tl_ready to u_egress.accepted[0]_reg/D; 1 of 29579 endpoints miss
        fail hold/func/TT: -0.015688 ns (at least 0), u_map_front.copy[409]_reg/QN to u_map_front.run[396]_reg/SI
        fail hold/func/FF: -0.031963 ns (at least 0), u_map_front.copy[409]_reg/QN to u_map_front.run[396]_reg/SI
    FAIL  clocks       13 of 16 items passed, 1598 s
        fail port_skew/func/SS/clk: 0.050692 ns (at most 0.05), u_list_write.wr_data[76]_reg/CLK at 0.4528, mean 0.4021
        fail slew/func/TT: 77.886 ps (at most 60), u_map_front.run[619]_reg/CLK; 7 of 13766 pins over
    PASS  drc          3 of 3 items passed, 1648 s
    PASS  routing      6 of 6 items passed, 1751 s
    figures: bench_beats_per_kcycle=1000 bench_latency_cycles=13 synth_cells=45328 cell_area_um2=10181
      wire_length_um=6.1471e+05 power_mw=100.84 setup_slack_ns=-0.009419 hold_slack_ns=-0.031963
    SIGNOFF FAIL rde (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

(the shift mode repeats the slack, slew and clock slew items). The other 25 checks passed, among them bench,
coverage, mutants, gatesim, equiv, rtl, structure, crossings, power, ir, grid, placement, macros, constrained, sdc
and exceptions. The misses are those of the trial on the same database, to the tenth of a picosecond. Their rows were
written into signoff/pending while this run was under way, after it had read the file, so it counted them as
failures. A second run on the same database with the rows in place (``-j 12``, 28 minutes) gave the same
items and figures and ended::

    SIGNOFF OPEN rde (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

runs/signoff.csv is from that run. Its ir check, static with ideal supplies at the M9 pins::

    drop/VDD  0.82686 % (at most 3), 5.79 mV at macro_clkbuf_17 (222.048, 81.81)
    drop/VSS  0.98771 % (at most 3), 6.91 mV at u_completion.g_count[1].u_count.u_macro (240.16, 66.576)

Its mutants check caught 29 of 30 (96.7%) and 20 of 20 in control logic, and names a survivor: mutant 19, the
chip enable of staging bank 0's macro (``u_staging.g_bank[0].u_bank.ce_in``) stuck at 1. It has no test of its own
yet.

The setup miss, from the final report (``build/flow/final.timing.rpt``, the flow's own extraction, -9.5 ps)::

                      650.0 1081.4 v input external delay
     1    0.7   11.3    2.5 1083.9 v tl_ready (in)
     6   10.7   57.3   36.9 1120.8 v input16302/Y (BUFx2_ASAP7_75t_L)
     1    1.1   36.0   45.5 1166.3 ^ _68979_/Y (NAND2x1_ASAP7_75t_L)
     2    1.8   17.1   47.2 1213.6 v _68981_/Y (XNOR2x2_ASAP7_75t_L)
     1    0.7   29.1   14.0 1227.6 ^ _68982_/Y (NAND2x1_ASAP7_75t_L)
     1    0.8   35.3   86.6 1314.2 ^ hold31765/Y (HB4xp67_ASAP7_75t_R)
     1    0.7   17.6   31.2 1345.4 ^ _68984_/Y (AND3x1_ASAP7_75t_L)
                17.6    0.1 1345.5 ^ u_egress.accepted[0]_reg/D (SDFHx1_ASAP7_75t_L)

An 86.6 ps hold buffer of the first round sits on the path from the ``tl_ready`` port, whose budget is taken
against a register of the ``g_entry[10]`` entry tree, 431 ps into the clock, while the capturing register hangs below
the four root delay buffers of the ungated tree. Setup and hold of this port pull against each other by the skew
between those two trees. The second round's setup repair started from this endpoint and used Vt swaps and pin
swaps only (its log), with no new cell on the path.

Our own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state (synthesized netlist)
     - pass: 256 cycles after reset with every control output known
   * - floorplan and scan targets (``scripts/check_floorplan.py``)
     - 20 of 20 pass: starting utilization 52.2%, SLVT 1,289 of 62,554 cells (2.1%), 16 chains over all 13,762 scan
       registers
   * - scan shift (``scripts/scan_shift.sh`` on ``final.v``)
     - pass: all 16 chains (82 registers on ``pclk``, 912 on each of the 15 on ``clk``)
   * - clock skew (``scripts/clock_skew.sh``)
     - fail: register skew 143.1 ps at SS and 118.1 ps at FF (at most 100), insertion 518.0 ps at SS (at most 500),
       ``g_context[2]`` 0.5 ps after its nearest registers at FF (its advance is 0 to 100 ps)
   * - views (``scripts/check_views.sh``)
     - pass, 0 failures; 960 tables compared at 10 fF, none slower at FF than at SS

ECO on the final database
-------------------------

``make eco-patch`` on the final database proved its patch in 240 s: 6 of 30,427 register, macro and output inputs
changed (``first_status[0]`` and ``second_status[0]`` of the three AGUs), 47 cells added, 9 removed, 78 cut points,
and the patched database equal to the patched synthesis at all 30,411 endpoints. Its start was extracted in 38 s. The
stage after it (``variant-eco``) routes the changed nets among the kept wires in the same way as the second round,
which did not converge here, so it was not started.

Release runs
------------

``signoff run --release`` ran on both configurations at commit 533ca28, each with its own ``--out``:

::

    SIGNOFF FAIL rde (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen,
      antenna, rebuilt, levels, faults
    SIGNOFF FAIL rde_eco (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen,
      placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
      electrical, sdc, constrained, exceptions, goals, record; not applicable: rebuilt, levels, faults

For ``rde`` the release bars fail the three open checks, whose items and figures are those above; its record check
passed against runs/signoff.csv. For ``rde_eco`` lock, size, design, bench (16 of 16), coverage and mutants passed on
the patched RTL and testbench, and every check that reads the routed database ended in an error, since
``build/eco/flow/final.odb`` was not built; the record check found no row for ``rde_eco`` in runs/signoff.csv.

Not run
-------

The second round's route, to its end. ``variant-eco``, the ``rde_eco`` views and ``signoff run --record`` on
``rde_eco``. No ``make signoff`` ran from an empty build folder at a single commit: the stages up to the first repair
round ran from an empty folder on 367b402, and the later ones on the commits named above. Stage figures above that do not name sign-off or one of our
checks are the flow's own, from its stage logs (build/flow/*.log of this run).
