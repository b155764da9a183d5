First routed run and the first full sign-off
============================================

The design of commit 546a6ea (RTL frozen at a1006e5) was routed with the flow of commit a7ff0b3, streamed to GDS,
given its hand-off views and signed off with ``make signoff``, in build/flow. It is the first run of the whole flow.
The first ``make signoff`` ended ``SIGNOFF FAIL``. The second, with the power workload corrected and every miss listed
in signoff/pending, ended::

    SIGNOFF OPEN rde (not signed off): 22 passed; open: rtl, routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 4 run, 0 failed, 1 open

and wrote its figures to runs/signoff.csv. The layout picture is ``runs/rde_final.png``.

Detailed routing
----------------

Detailed routing took 4,313 s at 14 threads and left one marker after 64 iterations. The markers after each of the
first iterations were 16,546, 2,009, 1,305, 35, 12, 8 and 6, and one from the 9th iteration on::

    violation type: Metal Spacing
        srcs: inst:u_map_front.g_context\[2\].u_context.u_macro net:u_map_front.g_context\[0\].u_context.rd_out\[0\]
        bbox = (18.8560, 135.6480) - (18.8800, 135.6960) on Layer M4

The same route had run once before at 8 threads (6,415 s, the same markers) and was lost, because filler placement
then stopped with ``[ERROR DPL-0050] No fillers found for LVTN``. Each threshold voltage has its own implant layer,
so the fill list now holds the fillers of all three, and the routed database is written before fill.

Sign-off
--------

The first ``signoff run`` took about 17 minutes, the second 24 beside the CI run. 21 checks passed in the first, among them ``drc`` (0 markers beyond the stock ones),
``lvs``, ``equiv``, ``gatesim`` (24 of 24, on the synthesized and the final netlist), ``crossings``, ``structure``,
``sdc``, ``constrained``, ``exceptions``, ``placement``, ``grid`` and ``macros``. Seven failed::

    FAIL  clocks       fail port_skew/func/SS/clk: 0.059687 ns (at most 0.05), u_egress.entry_data[10]_reg/CLK at 0.3238, mean 0.3835; 136 of 2120 port registers over
    FAIL  routing      fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt
    FAIL  slack        fail setup/func/SS: -0.016968 ns (at least 0), u_map_front.copy_sum_to[0][164]_reg/QN to g_agu[0].u_agu.mapped[228]_reg/D; 12 of 28840 endpoints miss
                       fail hold/func/FF: -0.009773 ns (at least 0), u_list_write.wr_data[49]_reg/QN to u_map_front.g_list[1].u_list.u_macro/wd_in[49]; 6 of 28849 endpoints miss
    FAIL  electrical   fail slew/func/SS: 191 pins over; worst _47533_/C2 0.4454 ns (at most 0.32)
    ERROR power, ir    error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
    FAIL  rtl          (as in the run record *RTL comparison and the array read ports*)

The power workload named the test without its seed. With ``test=workload,seed=1`` a separate run of
``--only power,ir`` passed ``power`` (99.9 mW) and failed ``ir``::

    fail drop/VDD: 12.37 % (at most 3), 86.6 mV at u_completion.g_count[1].u_count.u_macro (240.16, 66.96)
    fail drop/VSS: 10.568 % (at most 3), 74 mV at u_completion.g_count[0].u_count.u_macro (216.778, 66.576)

The specification's claim that the grid keeps the drop well under 3% is therefore wrong; the cause has not been
analysed yet.

Our own checks on the routed design: the four-state check and the floorplan and scan check pass (SLVT 2.1% of
61,127 cells, once the check stops counting fillers), the scan shift passes on all 16 chains of ``final.v`` (82
registers on ``pclk``, 887 or 888 on ``clk``), and the clock skew check fails::

    clk    all sinks    13330    346.9    410.7    475.5    128.5      (SS, extracted)
    clk    all sinks    13330    196.5    242.6    314.6    118.1      (FF, extracted)

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed and extracted (sign-off)
   * - setup WNS, SS
     - -3.9 ps
     - -17.0 ps (12 endpoints)
   * - hold WNS, FF
     - +4.2 ps
     - -9.8 ps (6 endpoints)
   * - cells
     - 60,941
     - 61,127 placed, 44,447 logic cells in the netlist
   * - utilisation
     - 59%
     - 58.7% (cells, taps and macros over the core)
   * - wire length
     - 708,408 um (estimate)
     - 586,976 um, 664,736 vias
   * - router markers
     - none
     - 1
   * - power
     -
     - 99.9 mW on the workload run
   * - static IR drop
     -
     - 12.4% VDD, 10.6% VSS
   * - clock skew over all ``clk`` sinks, SS
     - 110 ps (placement estimate)
     - 128.5 ps (ours), 117.6 ps (sign-off's figure)

Every miss is listed in signoff/pending. Not done in this session: a repair round on the routed, extracted design
(setup, hold and slew), the rerouting of the one marker, the port skew of the egress entries, and the analysis of
the IR drop.
