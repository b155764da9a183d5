Read pointers through synthesis, and the stage-5 loss
=====================================================

Signoff's ``rtl`` check compares the registers of the RTL and of the netlist by name. On the design of commit
546a6ea it failed with 482 of 13,548 registers differing. Yosys's ``memory_dff`` folds the read pointer of the egress
departure queue (``u_egress.waiting_read``, read by three arrays) and of the completion record FIFO
(``u_completion.read_pointer``) into the arrays' read ports, and ``memory_map`` builds them again as six flip-flops
without a name (``_70595_`` to ``_70600_``). The named pointers stay beside them to count forward, so the netlist
holds each pointer twice. The check starts both designs from random matching states and can't pair the copies::

    Checking read port address `\u_egress.waiting_slot'[0] in module `\rde_top': merged address FF to cell.
    Checking read port address `\u_completion.store'[0] in module `\rde_top': merged address FF to cell.
    Extracted addr FF from read port 0 of rde_top.u_completion.store: $\u_completion.store$rdreg[0]

Fix
---

Every array of this design ends as flip-flops, because the macros are instantiated by name, so the fold gains
nothing. We now run ``synth`` with ``-nordff`` (commit 630c808). In the default run ``memory_dff`` acted on these four
read ports and on one output register, ``u_completion.a_status`` behind ``waiting_status``, which ``memory_map``
rebuilt under its own name. The new netlist therefore has every register of the default one but the six copies, and
39 fewer cells. It is the netlist of the earlier ``-nordff`` run byte for byte. Our run of it at 4 threads
(build/flow) gave the same placement as that run at 8 threads, with an identical DEF, and the same figures after the
clock tree and global routing. On the global-routed database::

    PASS  design       14 of 14 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  bench        16 of 16 items passed, 93 s
    PASS  gatesim      24 of 24 items passed, 328 s
    PASS  rtl          7 of 7 items passed, 379 s
            pass registers: 13428 of 13429 registers' next states proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

The last register, ``held_seq[0]``, rests on the random runs. ``rtl`` and ``equiv`` passed on the placed database
too, and the four-state check passes on the new netlist.

Why the earlier ``-nordff`` run lost 43 ps
------------------------------------------

That run reached global routing at -46.6 ps against -3.9 ps for the default synthesis. We compared the worst slack
of each group of endpoints after placement and after global routing. The whole loss sits in one group, the stage-5
entry select into ``g_agu[0].u_agu.mapped`` (70 endpoints, -862 ps of the -917 ps TNS), and no path through either
queue comes near the worst. The departure queue's longest path runs from the read pointer through the head entry and
``tlp_sent`` into the ``u_csr.tlps`` counter. After global routing it had +7.1 ps with the copy and +14.9 ps without,
and no endpoint behind either queue was under +3.7 ps in any of the three runs below. After placement the same
groups moved by up to 30 ps in both directions between the two runs, for example ``init_length`` from -10.2 to
+18.7 ps and ``u_csr.tlps`` from +4.2 to -14.1 ps.

The two worst stage-5 paths differ in their logic. The pointer copies change 39 cells, yet the cell counts by type
differ by 1,789 in all, because ABC maps much of the design to other gates, the stage-5 comparator among them.
Placement, clock tree and repair then take another course. The same endpoint in the two runs, with launch and
capture clock arrival, data arrival and slack in ps::

    default   copy_sum_to[0][191] -> mapped[107]   launch 472.4   capture 433.1   arrival 1350.7   +23.3
    -nordff   copy_sum_to[0][163] -> mapped[107]   launch 445.3   capture 411.4   arrival 1397.8   -46.6

The skew against the path is about the same, and the data path is 878 ps in one run and 953 ps in the other. Before
repair after global routing the stage-5 select is the worst group in every run (-107.2 and -125.4 ps). Repair takes
both to zero, and the legalization and incremental routing after it leave -3.9 and -46.6 ps.

To part the queue structure from the remapping, we also coded both queues' storage as packed registers, like the
egress output entries, in a copy of the RTL that we did not commit (build/packed). Yosys then finds no array in
either queue, default and ``-nordff`` synthesis give one netlist, and the queues have the structure of the
``-nordff`` netlist.
That run ended at -1.8 ps after global routing, with the stage-5 select at -86.8 ps before repair, but left hold at
-39.5 ps on ``u_ingress.head_run``, which the repair could not clear. Three netlists of one function thus end on
three different worst paths, none of them in the queues.

We keep the fix in the synthesis script rather than in the RTL. It covers every array, those of the units that are
changing now too, leaves the frozen RTL as it is, and has 48 fewer cells than the packed coding. The stage-5 select
needs its own fix. Until it has margin, a figure after global routing can't tell two syntheses apart.

.. list-table::
   :header-rows: 1

   * - figure
     - default synthesis (546a6ea)
     - ``-nordff`` (630c808)
     - packed queues (not committed)
   * - registers differing in ``rtl``
     - 482 of 13,548
     - 0 (7 of 7 passed)
     - not run
   * - cells after synthesis
     - 44,498
     - 44,459
     - 44,507
   * - placement WNS / TNS (ps)
     - -11.8 / -218.0
     - -15.3 / -145.1
     - -8.1 / -84.1
   * - clock tree WNS / hold (ps)
     - -4.9 / +3.0
     - -9.8 / -22.3
     - +0.4 / -18.9
   * - global route before repair WNS (ps)
     - -107.2
     - -125.4
     - -86.8
   * - global route WNS / TNS / hold (ps)
     - -3.9 / -20.5 / +4.2
     - -46.6 / -916.8 / +1.0
     - -1.8 / -3.0 / -39.5
   * - worst after global route
     - ``u_map_front.copy_sum_to``
     - ``g_agu[0].u_agu.mapped``
     - ``u_ingress.head_run`` (hold)
   * - cells after global route
     - 60,941
     - 60,740
     - 60,290

Setup is at SS and hold at FF. The placement figures come from the flow's report script on each placed database.

What failed and what went unchecked
-----------------------------------

The fix does not bring the timing back to the default run's. After placement it is 3.5 ps worse in WNS and better in
TNS, and after global routing it keeps the earlier run's -46.6 ps on the stage-5 select, since the flow reproduces
a netlist's result exactly. We did not route in detail or run the full sign-off, so ``rtl`` and ``gatesim`` ran on
the placed and global-routed databases only. ``rtl`` did not run on the packed variant. The RTL is unchanged, so
the coverage and mutant figures stand as they were.
