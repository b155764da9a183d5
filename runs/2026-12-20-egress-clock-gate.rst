Egress clock gate and completion select
=======================================

The placement with three AGUs (-30.4 ps) showed two groups of paths to fix in the RTL: ``tl_ready`` into the
egress register and the completion's compute stage. Both were changed in commit ef9dc81.

The egress register's 416 payload flops (``tl_data``, ``tl_strb``, ``tl_hdr``) now run on a clock from their own
clock gate, enabled by the handshake (``!tl_valid || tl_ready``), so they load in exactly the cycles they did. The
ASAP7 scan flops have no enable pin, so before this change each flop had a multiplexer in its data path, and
``tl_ready`` drove 416 of them behind two fanout trees. Now it drives one gate enable and a few control flops. The
enable reaches the gate at 780 ps against a requirement of 908 ps (+128.7 ps), and the worst ``tl_ready`` path is
now +41.6 ps to ``u_egress.accepted[1]``.

In the completion unit the old count word was picked by a priority chain on the register-file bank bit and the two
slot matches. Stage A now registers four one-hot selects and stage B picks the word with a plain AND-OR. The record
and credit decisions use the subtractor's borrow and a direct compare instead of a zero test on the difference;
``credit_return`` went from -28.9 ps to +49.9 ps and stays registered in the same cycle.

.. list-table::
   :header-rows: 1

   * - figure at placement (SS)
     - 2c2a145
     - ef9dc81
   * - setup WNS (ps)
     - -30.4
     - -4.1
   * - setup TNS (ps)
     - -4,292.9
     - -24.7
   * - cells after repair
     - 51,010
     - 50,564

All twelve bench runs pass with seeds 1 to 3, and mutants stay at 27 of 30 over all modules and 17 of 20 in control
logic. Eleven endpoints still miss by at most 4.1 ps, none in the changed units::

    beat[33]_reg              -> u_map_front.g_list[7].u_list.u_macro/addr_in[4]   -4.1
    u_map_front.s4_beat[1]_reg -> g_agu[0].u_agu.mapped[86]_reg                   -3.6
    fd_offset[10] (input)     -> u_ingress.head_run_reg                           -3.3

The completion's worst path is now the register file's output through the 24-bit written-byte add (-0.7 ps).
Departures carry at most 9 bits of bytes, so adding only those bits and incrementing the upper 15 would clear it.
This run let the outline follow the synthesis count (262.9 x 175.2 um). The outline has been held at
263.304 x 175.5 um since.
