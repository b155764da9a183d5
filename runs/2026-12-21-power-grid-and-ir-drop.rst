Power grid and static IR drop
=============================

The first routed run (run record *First routed run and the first full sign-off*) failed the ``ir`` check with 12.4%
on VDD and 10.6% on VSS against 3%. This record gives the cause, read from the check's own voltage and current files
in build/signoff/rde/ir of that run, and the grid of commit 9e9ad39 that replaces the former one.

Cause
-----

The power check gives 99.9 mW at TT, so each rail carries 143 mA, and the macros take 78.0 mW of it. A completion
macro draws 7.5 mW, its Liberty power of 5.5 mW plus the 2 mW that the limits add, not 2 mW as we had assumed. Both
completion macros sit east of the last VDD strap on M9 (x 225.4 um), and only one M5 pair crosses each of them, as
we had expected. The solver ties the middle of every M4 stripe of a macro to one node, so the macro's current leaves
through the vias nearest to the grid above.

We followed the largest current from the macro's node up to M9 through the current file and multiplied each segment
by its resistance from ``write_pg_spice`` on the same grid. The sums match the reported drops to 0.01 mV::

    VDD  u_completion.g_count[1]  M4-M5 7.7  M5 5.2  M5-M6 4.3  M6 11.2  M6-M7 1.3  M7 34.3  M7-M8 0.4  M8 21.9  M8-M9 0.3  = 86.6 mV
    VSS  u_completion.g_count[0]  M4 5.4  M4-M5 3.7  M5 10.6  M5-M6 4.4  M6 4.1  M6-M7 1.4  M7 39.6  M7-M8 0.3  M8 4.5  = 74.0 mV

So the M5 strap along the macro gives only 13 to 20 mV. Most of the drop is in M7, whose 0.544 um straps run 14.5 to
17.3 um to the nearest M8 strap of their net (M8 was every 43.2 um), and on VDD in M8, which runs 16 um from the last
M9 strap. M6 adds 11 mV on VDD, where 5.3 mA cross the 1.6 um from the M5 strap to the M7 strap. Our estimate was
therefore right about the single strap but wrong about where the drop accumulates. The list and context macros show
the same pattern at 32 to 59 mV on VDD. For ``g_list[0]`` M6 gives 14.5 mV and M7 11.9 mV. For ``g_context[0]`` M7
gives 34.4 mV, since the top 40 um of the block had no VDD strap on M8, and M4 gives 3.9 mV, because the nearest M5
strap lay 7.9 um from the middle of the macro.

Fix
---

The new grid follows the budget in the specification (section *Power grid*). Each macro gets a grid of its own with
M5 straps every 2.16 um and M6 straps every 5.4 um, found by the masters' names. M7 goes to 5.4 um so that it crosses
every macro with a strap of each net, the M8 and M9 mesh to 10.8 um, M5 over the cells to 5.4 um and M6 over the cells
to 10.8 um. Widths and via shapes stay those of the former grid.

Before the flow ran, we solved the routed design of 8d23518 with its grid replaced, with ``analyze_power_grid`` in
our own OpenROAD session, the kit's resistances and the check's instance powers. With the former grid it reproduced the check exactly (12.37%
and 10.57%). A first version with M5 every 10.8 um over the cells gave 1.55% on both rails, worst in a rail beside a
completion macro, where the core's M5 straps stop at the macro's halo and a rail stub of 7.5 um under a macro clock
buffer dropped 6.8 mV. M5 every 5.4 um halved that stub. A first offset of the macro grid's M5 straps put one strap
of each staging macro partly on the ends of its M4 stripes, with 122 ``PDN-0110`` warnings (no via inserted). The
offset of 0.45 um keeps every strap clear on all three macro widths, and the pdn stage now ends without a warning::

    [INFO ODB-0303] The initial 650 rows (3169400 sites) were cut with 15 shapes for a total of 2852 rows (1933478 sites).
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The placement in build/flow (the pdn stage of this commit, then global placement, stitching, repair and detailed
placement at 4 threads) is the same as before, with the same repair and an HPWL of 472,882.6 um. The power check
needs extracted wires, so ``signoff run --only power,ir`` on the placed database stopped with ``extraction found no
routed net``. We therefore judged the grid on the routed design of 8d23518 with its grid replaced by the new one
(build/routed/final.odb). Its supply wires, vias and pins equal those of the flow's pdn stage shape for shape
(114,258 of them). The run in build/signoff-routed1 gave::

    PASS  power        4 of 4 items passed, 341 s
    PASS  ir           2 of 2 items passed, 716 s
            note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 25 pin shapes on M9
    drop/VDD pass 0.69614 % (at most 3), 4.87 mV at u_completion.g_count[1].u_count.u_macro (240.16, 66.96)
    drop/VSS pass 0.98843 % (at most 3), 6.92 mV at u_completion.g_count[1].u_count.u_macro (240.16, 66.576)

.. list-table::
   :header-rows: 1

   * - figure
     - former grid (first routed run)
     - new grid, same routing
   * - static drop, VDD
     - 12.37% (86.6 mV) at ``g_count[1]``
     - 0.70% (4.87 mV) at ``g_count[1]``
   * - static drop, VSS
     - 10.57% (74.0 mV) at ``g_count[0]``
     - 0.99% (6.92 mV) at ``g_count[1]``
   * - worst list and context macros, VDD
     - 45.1 and 58.8 mV
     - 0.9 and 2.1 mV
   * - worst standard cell, VDD
     - 70.6 mV beside ``g_count[0]``
     - 4.46 mV, ``clkbuf_leaf_18_clk``
   * - largest current in one grid segment, VDD
     - 6.73 mA
     - 1.61 mA
   * - power on the workload run
     - 99.91 mW
     - 99.87 mW
   * - M9 pin shapes, VDD and VSS
     - 6 and 7
     - 24 and 25
   * - tracks taken by straps, M5, M6, M7
     - 4.5%, 4.4%, 7.1%
     - 13.5%, 10.2%, 26.4%

The worst path of each rail on the new grid, by part of the budget (top mesh 4 mV, straps 7 mV, rails 5 mV, macro
connections 5 mV):

.. list-table::
   :header-rows: 1

   * - part
     - VDD, ``g_count[1]``, before
     - VSS, ``g_count[0]``, before
     - VDD, ``g_count[1]``, after
     - VSS, ``g_count[1]``, after
   * - macro connections (M4, V4, M5 over the macro)
     - 12.9 mV
     - 19.7 mV
     - 2.7 mV
     - 2.0 mV
   * - straps (V5, M6, V6, M7)
     - 51.1 mV
     - 49.5 mV
     - 2.1 mV
     - 3.3 mV
   * - top mesh (V7, M8, V8)
     - 22.6 mV
     - 4.8 mV
     - 0.2 mV
     - 1.6 mV

The worst rail share is 4.0 mV on VSS under ``macro_clkbuf_10`` in the top row between ``g_list[0]`` and
``g_list[1]``, within its 5 mV.

Routing resources
-----------------

The clock tree and the global route of the flow then ran on the new grid in build/flow at 4 threads. The clock tree
came out as before (59,606 cells, setup -4.9 ps at SS after its repair). Global routing has no overflow on any
layer::

    M5             1065516        143236           13.44%             0 /  0 /  0
    M6              938912        258556           27.54%             0 /  0 /  0
    M7              794230         17291            2.18%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - global route
     - former grid (first routed run)
     - new grid
   * - M5 resource, usage
     - 1,151,336, 11.38%
     - 1,065,516, 13.44%
   * - M6 resource, usage
     - 988,250, 25.90%
     - 938,912, 27.54%
   * - M7 resource, usage
     - 959,022, 1.10%
     - 794,230, 2.18%
   * - M3 and M4 resource
     - 742,969 and 742,799
     - 729,927 and 736,737
   * - wire length
     - 698,524 um
     - 712,017 um
   * - setup WNS and TNS at SS, before repair
     - -107.2 ps, -16,547.5 ps
     - -160.6 ps, -26,120.0 ps
   * - setup WNS and TNS at SS, after repair
     - -3.9 ps, -20.5 ps
     - -1.6 ps, -8.1 ps
   * - hold WNS at FF, after repair
     - +4.2 ps
     - +8.9 ps
   * - cells
     - 60,941
     - 60,741

With the new grid the wires are 1.9% longer and the timing before repair is worse. We have not traced which nets
grew. The repair after global routing recovers it and ends with less negative slack than before.

Grid checks and DRC
-------------------

The pdn stage's ``check_power_grid`` finds each net in one piece (the lines above), and ``signoff run --only
grid,macros`` on the routed design with the new grid passes 7 of 7 and 19 of 19 items (build/signoff-routed-grid).
We guarded against these risks to the deck:

.. list-table::
   :header-rows: 1

   * - risk
     - guard
   * - the default via arrays between M6 and M7 and between M8 and M9 break the cut spacing
     - cut pitch of 0.078 um between M6 and M7 in both grids, and of 0.114 um between M8 and M9
   * - via shapes that the deck has not seen
     - the strap widths of the former grid, all from the layers' width tables, so every via crossing is of a shape
       that passed DRC on the first routed run
   * - a strap partly on the end of a macro's M4 stripe, with a via of too little enclosure or none
     - the macro grid's M5 offset of 0.45 um, and no ``PDN-0110`` warning
   * - a strap against the signal pins at a macro's edge
     - the nearest strap stays 0.11 um from the pins of the widest macro, more than the 0.072 um wide-metal spacing
   * - wide-metal spacing on M8 and M9
     - 1.6 um between the straps of a pair, above the 1.0 um that wires over 1 um wide need

With fill added to the placed database, streamed by flow/gds.py, ``signoff run --only grid,macros,drc`` passes
``macros`` and ``drc``, in build/signoff-place-drc, and a second draw of windows (``--seed 2``) passes ``drc`` too,
in build/signoff-place-drc2::

    PASS  drc          3 of 3 items passed, 686 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 84982 markers lie in 9 rules that stock blocks break too, and are not judged

Its ``grid`` item ``pins`` failed there only because our fill script left the fillers' supply pins unconnected. The
markers that are not judged are mostly the rules that a via be exactly as wide as the metal above it, which every
wide strap crossing breaks, 45,262 of them between M7 and M8.

Not checked
-----------

The new grid has not been routed in detail, so the deck with signal wires, LVS and the routing check on a layout with
this grid are left to the next full run, and so is the drop on a route of its own, which can differ from the figures
above only through the power. The deck ran on two draws of 98 windows, not on the whole die. The figures stand on the
macros' typical-only Liberty views and the 2 mW that the limits add, so they are estimates. Current density is not
judged. The pin access of the M5 and M7 pins on the north and south edges, which now meet more straps, is untested
until detailed routing.
