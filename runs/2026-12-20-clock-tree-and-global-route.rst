Clock tree and global route
===========================

This was the first run past placement, on the placed database of the RTL of commit 1f5a84c with three AGUs (the
register-block and ingress fixes of 2c2a145 came in while it ran). It used the stages ``cts.tcl``, ``grt.tcl`` and
``drt.tcl`` of commit 80796ce with 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup WNS / TNS at SS (ps)
     - hold WNS / TNS at FF (ps)
     - cells
     - utilization
   * - placement
     - 225
     - -16.9 / -80
     - ideal clocks
     - 50,436
     - 56%
   * - tree built, SDC read again
     -
     - -167 / -83,019
     - -64 / -85,875
     - 51,400
     - 57%
   * - tree, repaired
     - 478
     - -35.1 / -1,962
     - +2.3 / 0
     - 59,829
     - 58%
   * - global route, repaired
     - 1,863
     - -76.1 / -41,615
     - +8.5 / 0
     - 61,382
     - 59%

Global routing has no overflow on any layer (18.4% of the resources used, most on M2 at 31%, least on M7 at 0.8%)::

    Total          5409000        994967           18.39%             0 /  0 /  0

The first clock tree run failed in placement. Hold repair put about 15,000 plain buffers on the SRAM inputs, which
need about 50 ps of hold at FF, and detailed placement could not legalize them around the staging macros; global
routing then stalled in its overflow iterations. Allowing the HB delay cells for hold repair cut the added cells to
about 8,400, and a legalization window of 100 by 20 um placed them. The ``clk`` tree has about 390 ps of mean
insertion delay at SS, with the registers arriving between 350 and 425 ps.

The worst setup paths after global routing were two groups. The ``tl_ready`` paths into the egress register missed
by 35 to 41 ps, as at placement. The scan enable bound of the flow's own SDC missed by 76 ps, because its input
delay counted from the mean register arrival (about 420 ps) while the 1000 ps bound ignores clock latency. That
bound now counts from the clock source (commit after 80796ce). It is a flow-only constraint: sign-off holds
``scan_enable`` at 0 in the functional mode.

Detailed routing did not finish in this session. After its first pass it had 26,006 markers, most on M2
(end-of-line keep-out 6,714, shorts 2,620), so no GDS, views or sign-off run exist yet::

    [INFO DRT-0199]   Number of violations = 26006.

The M2 demand suggests raising the global-route adjustment on M2 so that wires move to the nearly empty M5 and M7;
that has not been tried.
