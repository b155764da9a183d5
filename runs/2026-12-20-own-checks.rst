Our own checks, and each one failing on a bad input
===================================================

Besides ``signoff run`` we keep four short checks, which ``make signoff`` runs on the routed design through
``scripts/signoff.sh``. Each was run on a good input and on at least one bad one, and failed on the bad one. The
good inputs below are from the placed database of commit 546a6ea (build/exp2) unless stated.

.. list-table::
   :header-rows: 1

   * - check
     - good input
     - bad input
     - result on the bad input
   * - four-state (``scripts/four_state.sh``)
     - synthesized netlist: ``FOUR-STATE PASS: 256 cycles after reset with every control output known``
     - the same netlist with ``-DFOUR_STATE_INJECT``, which forces ``tl_valid`` unknown for 5 ns
     - ``FOUR-STATE FAIL: 110 samples with an unknown control output``, exit 1
   * - floorplan and scan (``scripts/check_floorplan.py``)
     - ``check_floorplan: 20 passed, 0 failed``
     - the settings with ``SLVT_MAX_SHARE=0.4`` and ``FLOORPLAN_UTILIZATION=0.55``
     - ``FAIL setting utilization``, ``FAIL setting SLVT share``, exit 1
   * -
     -
     - a copy of floorplan.json with the synthesized cell area raised by 20%
     - ``FAIL starting utilization: (8350.5612 + 17016.552) / 46209.9 = 0.5490``, exit 1
   * -
     -
     - a copy of the placed database with three of every four LVT cells swapped to SLVT
     - ``FAIL SLVT share: 37067 of 50364 cells (73.6%), at most 35%``, exit 1
   * - scan shift (``scripts/scan_shift.sh``)
     - netlist of the placed database of commit 5f9284b: 16 chains pass, ``SCAN-SHIFT PASS``
     - ``pready_reg`` with its scan enable moved to ``fd_valid``, which the testbench holds low
     - ``chain  0  pclk    82 registers    82 inversions  FAIL (539 of 1060 bits wrong)``, exit 1
   * -
     -
     - the same register with its scan input moved to ``fd_valid``
     - ``untraced: scan_in[0] does not end at scan_out[0]``, exit 1
   * - clock skew (``scripts/clock_skew.sh``)
     - global-routed database of an earlier commit, with the limits raised to 200 and 600 ps: pass
     - the same database with the clock pin of ``u_map_front.g_list[3].u_list.u_macro`` disconnected
     - ``clk reaches 14 macros, not 15``, ``CLOCK-SKEW FAIL``, exit 1
   * -
     -
     - the placed database without a clock tree
     - skew 18,546 ps, ``CLOCK-SKEW FAIL``, exit 1

The scan shift check found one weakness of the zero-delay netlist simulation. A register two clock buffers deeper
than the register before it in the chain already sampled that register's new value, so the check gives the flops
10 ps from clock to output. It recognises only buffers, inverters and delay cells on a scan path, so any other cell
there makes the chain untraced and the check fail.

The clock skew check also fails on the good clock tree of commit 546a6ea, which is a real miss rather than a test:
110 ps of skew over all ``clk`` sinks at SS against our limit of 100 ps (run record *Clock tree: gated registers,
macros and the egress entries*). The check times late arrivals with the 5% derate, and it counts a sink without a
single propagated clock as a failure. It does not notice a SPEF that leaves out some clock nets.
