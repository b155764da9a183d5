Held outline and list-write pin register
========================================

With the outline held at 263.304 x 175.5 um (commit 28d6674) the placement of the same RTL as ef9dc81 moved, and
the worst setup slack went to -57.0 ps, all on the list-fetch inputs::

    lf_data[19] (input, 400 ps)  -> bad_write_reg               -57.0
    lf_data[19] (input, 400 ps)  -> lf_ready_reg                -36.5
    lf_data[19] (input, 400 ps)  -> u_list_write.wr_valid_reg   -13.9

The list-write unit checked word C (a 24-bit length against zero, the page code against 4) straight from the pins
and fed the result into ``lf_ready`` and the pending flags, so 600 ps had to cover the check and the wire from the
north pins to wherever the unit was placed. The plan registers every port except ``tl_ready`` at the pins. The unit
now captures the write in its pin register and decodes it from there in the next cycle. ``lf_ready`` still falls in
the cycle after acceptance, and beats of the slot are held from that cycle on, so the ordering rules are unchanged;
a list write takes one cycle longer.

.. list-table::
   :header-rows: 1

   * - figure at placement (SS), held outline
     - 28d6674
     - with the pin register
   * - setup WNS (ps)
     - -57.0
     - -13.7
   * - setup TNS (ps)
     - -157.5
     - -93.3
   * - cells after repair
     - 50,583
     - 50,216
   * - SLVT share
     - 1.0%
     - 1.0%

All twelve bench runs pass with seeds 1 to 3, and ``signoff run --only lock,design,bench,mutants,coverage`` passes:
mutants 90% over all modules and 85% in control logic, coverage 99.4% of lines and 98.8% of branches,
``bench_beats_per_kcycle`` 1000 and ``bench_latency_cycles`` 13. The worst paths are now the entry select into
the first AGU::

    u_map_front.s4_beat[13]_reg -> g_agu[0].u_agu.mapped[89]_reg    -13.7
    u_map_front.s4_beat[13]_reg -> g_agu[0].u_agu.mapped[112]_reg   -10.7
