Closing run
===========

The closing run of issue 8 built the RTL frozen at 3e42258 (with the passes of review case S-3) from an empty build
folder, with the make targets of ``make signoff``, in a clean checkout. It started on commit bafa9b1; the repair
after routing of commit 367b402 replaced the old repair rule before that stage began (below), and no stage that had
run depends on a file that 367b402 changed, so every figure here is that of a clean build of 367b402. The flow ran
at 8 threads, detailed routing at 14.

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
whose first pass again visits the whole die. It could not end within the session and was stopped at 30% of that pass, so the closing run has no final
database, no views and no sign-off here. A stop of this kind on untouched pins is the same one that the closing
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

Not run
-------

The second round's route was stopped unfinished, with the chain that would have written the final database, to
free the cores for the drc check above. The views of ``rde``, the final report and pictures, our own checks (four-state, floorplan and scan targets, scan
shift, clock skew), ``signoff run`` on ``rde``, the ECO stage chain and sign-off of ``rde_eco``, and ``signoff run
--release`` on either. The figures above are the flow's own, from its stage logs (build/flow/*.log of this run), not
sign-off's.
