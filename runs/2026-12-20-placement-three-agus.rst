Placement with three AGUs
=========================

This run placed the RTL of commit 2c2a145: three AGUs, the run-detection and word C hold fixes, and the split
counters. Synthesis gave 45,186 cells; the outline follows from it at 52% starting utilization, 263.3 x 175.5 um of
core with the north band of 242.2 um and a 21.1 um east strip (DR-11). Repair added buffers up to 51,010 cells, of
which 1.4% are SLVT (limit 35%).

.. list-table::
   :header-rows: 1

   * - figure
     - two AGUs (1f5a84c)
     - three AGUs (2c2a145)
   * - setup WNS at SS (ps)
     - -8.2
     - -30.4
   * - setup TNS at SS (ps)
     - -226.7
     - -4,292.9
   * - hold, ideal clocks (ps)
     - +20.0
     - +20.4
   * - cells after repair
     - 48,779
     - 51,010

The worst slack is within the 50 ps that this stage allows. Three groups of paths miss::

    u_completion.b_slot[0]_reg          -> u_completion.c_word[47]_reg   -30.4
    tl_ready (650 ps input delay)       -> tl_hdr[108]_reg                -29.8
    u_completion.g_count[1]...u_macro   -> credit_return[0]_reg           -28.9

The completion's compute stage compares the slot with the two updates in flight, and that compare then selects the
whole 52-bit word ahead of the 24-bit adds. Registering the slot matches one stage earlier would take the compare
and its fanout out of this cycle. On the ``tl_ready`` path the enable of the 419 egress flops is built as a
multiplexer in each flop's data path (the scan flops have no enable pin), behind two fanout trees in series. A clock
gate on the egress register, enabled by the handshake, would leave ``tl_ready`` one gate to drive. Both changes are
the next RTL work. Nothing was routed in this run.
