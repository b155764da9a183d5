Leaf balancing and the isolation of the macro clock chains
==========================================================

Our clock check failed at SS on the final database of flow 27116ec (register skew 118.9 ps against the 100 ps of
*Atikokan-RDE specification*, *Clocks*). This record covers the clock tree stage rebuilt for it, at RTL e17b9d6 and
the constraints of flow 27116ec, on a new machine from an empty build folder. The synthesized netlist and the
placed database came out bit for bit as recorded before (SHA-1 ``5394f43f`` for ``rde.synth.v`` and ``88bcc1a5``
for ``3_place.odb``).

Every figure below is at the SS corner with the 5% derate unless it says FF, and comes from placement estimates:
the stage's own log (build/flow/cts.log) or ``bash scripts/clock_skew.sh -odb build/flow/4_cts.odb -parasitics
placement``, run for each corner. The registers in the clock check's table are the ``clk`` flip-flops without the
macros; the stage's own lines count the macro clock pins among them.

Leaf balancing alone (commit 472fbd4)
-------------------------------------

The stage balanced each early leaf buffer after the clock gates: 209 delay buffers in five rounds (103, 67, 18, 12
and 9), which took the ``clk`` sinks from 411.7 to 428.2 ps at the early end while the latest stayed at 510.7 ps.
After the macro steps and the stage's repair, though, the clock check read the registers at 426.5 to 546.8 ps,
120.3 ps of skew, with the insertion delay over the 500 ps limit; setup was -25.2 ps (``tl_data`` outputs) and hold
+0.8 ps, with 60,816 cells.

A diagnostic of our own (not committed) listed each register's arrival with its leaf. The 4,203 registers on the
ungated tree ``clk_regs`` came at 469.2 to 546.8 ps, mean 503.9 ps, where the 9,500 others averaged about 451 ps.
Below the four delays at the root of ``clk_regs``, its upper buffers carried the macros' twin buffers, which the
macro steps had moved up: ``clkbuf_0_clk_regs`` drove the three ``g_context`` twins 161 to 205 um away,
``clkbuf_1_0_0_clk_regs`` two list twins and two twin delays 108 to 123 um away in the macro row at y = 177 um, and
``clkbuf_1_1_0_clk_regs`` four list twins 95 to 150 um away. ``clkbuf_1_0_0_clk_regs`` alone took 80.8 ps. The
wires to the macro rows, not the leaves, made the ungated registers late.

Two trials on that database
---------------------------

Both ran in a session of their own on the stage's output, changed it, legalized it and measured it again; neither is
committed.

.. list-table::
   :header-rows: 1

   * - trial
     - registers
     - macros
   * - none
     - 426.5 to 546.8 ps, 120.3 ps
     - 401.3 to 465.0 ps, each -19.0 to -91.4 ps from its 16 nearest registers, but ``g_bank[0]`` +7.9 ps
   * - each macro chain's first cell moved beside the driver of its tree net
     - 428.4 to 496.9 ps, 68.5 ps
     - ``g_context[0]`` at 519.6 ps: the macro pin's 25 fF now sat at the far end of a 205 um wire
   * - a buffer beside the driver in front of each chain whose first cell is more than 30 um from it (13 chains)
     - 428.4 to 498.0 ps, 69.6 ps
     - every macro -9.2 to -75.7 ps from its neighbours; CLOCK-SKEW PASS at SS

The third trial keeps the twin beside its macro and takes the long wire off the tree net. It went into the stage as
``delaybuf_macro_*`` buffers after the macro steps (CTS_MACRO_ISOLATE_UM = 30).

The isolation in the stage
--------------------------

The first run of the stage with the isolation isolated the same 13 chains. After its repair:

- SS: registers 426.5 to 495.8 ps, 69.3 ps; every macro ahead of its neighbours. FF: registers 57.5 ps, but the
  ``g_context[0]`` and ``g_list[7]`` macros came 3.9 and 0.8 ps after their neighbours, and the check failed;
- against the earliest of its readers (the stage's own measure), ``g_list[3]`` and ``g_list[2]`` came 9.1 and
  1.3 ps after it, and five more macros less than 20 ps before it, where the macro steps had left each at least
  21.6 ps ahead;
- setup +1.3 ps, hold +4.0 ps, 59,854 cells (14,630 buffers); the repair inserted 48 hold buffers.

The isolating buffer is a stage more in its macro's clock. Since it sits beside a buffer of the net above, it can
take its clock from one level further up without a long wire, and the stage now does so for a macro less than 20 ps
ahead, unless that takes it more than 100 ps ahead of its neighbours (commit 73a8e2b). In the second run eight
isolated chains moved up one level; ``g_list[0]`` and ``g_list[1]`` stayed at 11.5 and 19.0 ps ahead. After the
stage's repair:

- SS: registers 426.5 to 504.2 ps, 77.8 ps, the insertion delay 4.2 ps over the 500 ps limit, so the check failed
  at this estimate; macros 27.7 to 92.8 ps ahead of their neighbours;
- FF: registers 236.3 to 299.9 ps, 63.6 ps; macros 15.4 to 63.3 ps ahead of their neighbours; CLOCK-SKEW PASS;
- setup -9.1 ps (``tl_data[255]``), hold +1.7 ps, 59,714 cells (14,490 buffers).

The latest registers are ``u_list_write.wr_data`` flops on ``clkbuf_leaf_97_clk_regs``, one of them 45 um west of
its leaf, a far sink that the touchup stage's sink moves are there for.

Global and detailed routing
---------------------------

The layout went on from that clock tree stage (flow of commit 73a8e2b) at 8 threads for the flow and 14 for the
router. Stage times: cts 1,582 s, grt 1,456 s, drt 4,785 s, extract 32 s.

.. list-table::
   :header-rows: 1

   * - figure
     - this layout
     - flow 27116ec (run record *The layout of RTL e17b9d6 built again on a new machine, and the first repair
       round's router in sessions of its own*)
   * - after the clock tree stage: setup at SS, hold at FF
     - -9.1 ps, +1.7 ps
     - -34.7 ps, -24.3 ps
   * - after global routing's repair
     - -22.2 ps, -1.4 ps; no overflow
     - -21.9 ps, -17.9 ps
   * - detailed route's markers after each pass
     - 18,682 and 2,433 after the first two; 29, 7, 7 and 0 after the last four
     - 18,660, 2,621, ..., 0
   * - routed database before the first repair round: setup, hold, markers in the router's check
     - -26.8 ps, -9.7 ps, 789
     - -39.0 ps, -9.4 ps, 855

Our clock check on the routed database with its extraction (``bash scripts/clock_skew.sh -odb
build/flow/6_route.odb -parasitics build/flow/6_route.spef slow``, then ``fast``):

.. list-table::
   :header-rows: 1

   * - estimate
     - SS registers
     - FF registers
     - macros against their 16 nearest registers
     - check
   * - global routes (``5_grt.odb``)
     - 435.7 to 521.4 ps, 85.7 ps
     - 241.8 to 311.6 ps, 69.8 ps
     - -31.1 to -93.8 ps at SS, -12.7 to -62.8 ps at FF
     - FAIL at SS: insertion delay 521.4 ps over 500 ps
   * - extracted route (``6_route.odb``)
     - 393.8 to 470.5 ps, 76.7 ps
     - 220.7 to 283.3 ps, 62.6 ps
     - -30.0 to -94.0 ps at SS, -17.1 to -62.4 ps at FF
     - PASS at both corners

The global routes' estimate read the insertion delay 51 ps later than the extraction. The nearest a macro comes to
the window's early bound is ``g_list[3]``, 94.0 ps ahead of its neighbours at SS.

First repair round (under way)
------------------------------

The ``eco`` stage started at 04:10 on the extracted route. Before its repair it read setup -26.8 ps at SS (total
-214.0 ps), hold -9.7 ps at FF and 789 markers in the router's check; outright misses were one setup, one hold and
99 slew endpoints. ``repair_design`` inserted 94 buffers and resized 22 cells; ``repair_timing`` repaired 34 setup
endpoints (11 cells resized, 6 of them to another flavour, 5 pin swaps) and inserted 234 hold buffers for 237 hold
endpoints. The round changed 759 nets and 359 cells (the first round of flow 27116ec changed 1,036 nets with 330
hold buffers). Its held route left 141 new markers in the router's check, which went to the router on the whole
database. That router's first round stopped in pin access (``DRT-1231``) on
``u_tlp_build.g_entry[13].entry[55]_reg/SE`` and its second on ``g_agu[1].u_agu.first_limit[6]_reg/SE``; after
each stop the stage took the wires of four more nets away for the next round. The third round had passed its first two passes (661 and
684 markers) at 05:52, with about 32 GB resident. ``ECO_ROUTE_ROUNDS`` allows four rounds. The third round went
on to 633, 633, 32 and 0 markers, and the stage ended after 8,265 s with 789 markers in the router's check of its
output, 25 of them not in that of its input. On its own extraction it read setup -50.5 ps at SS on two endpoints,
``u_egress.entry_full[1]_reg/D`` and ``u_egress.read_entry_reg/D`` (-42.7 ps), with the next at -4.1 ps, and hold
-18.5 ps at FF on scan inputs (``u_map_front.run[313]_reg/SI`` -12.1 ps, then ``init_length`` registers); 60,730
cells. The first round of flow 27116ec had ended at -11.0 ps and -15.0 ps. The path to ``u_egress.entry_full[1]``
(read in a session of our own on ``7_eco.odb`` with its extraction, not committed) starts at ``tl_ready``, 650 ps
after the port budget's reference register (``u_map_front.copy[517]``, clocked at 431.2 ps at SS), and the round's
hold repair put ``hold30307`` (``HB4xp67``, 162.8 ps at SS) on it, ahead of the inverter that feeds both egress
endpoints. The capture register hangs on ``clk_regs`` and is clocked at 375.3 ps, 55.9 ps before the reference.
Through that buffer both egress endpoints have hold slack of +76.9 and +79.4 ps at FF, and the buffer itself takes
75.1 and 80.5 ps there, so without it they stand at about +2 ps, under the round's 10 ps hold margin
(``ECO_HOLD_MARGIN``): the repair met a few picoseconds of hold with the largest hold cell, at the cost of 50 ps of
setup at SS. The second repair round (``touchup``), which takes what misses outright, started at
06:32. It moved six far clock sinks to nearer leaves, repaired 11 setup endpoints (3 cells to another flavour,
3 pin swaps, 10 slew buffers) and inserted 47 hold buffers, changing 146 nets and 61 cells, ``hold30307`` among
them; its held route left 28 new markers, and its router on the whole database had passed its first pass
(376 markers) at 07:32. It, the vt stage, the views, sign-off and the ECO had not ended when this record was
written.

Our four-state check on the ECO's netlist
-----------------------------------------

``make eco-synth`` (55 s) synthesized the ECO's patched RTL, and ``NETLIST=build/eco/synth/rde.synth.v sh
scripts/four_state.sh`` on it printed ``FOUR-STATE PASS: 256 cycles after reset with every control output known``.
The netlist does not depend on the layout, so the result stands for the ECO on any database of ``rde``. The
floorplan and scan shift checks need the ECO's routed database and netlist, which were not built here.
