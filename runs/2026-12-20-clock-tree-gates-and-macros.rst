Clock tree: gated registers, macros and the egress entries
==========================================================

The first clock tree on the current placement (commit 6192b76, build in build/flow) repaired setup to -80.3 ps and
no further. Three paths were left, each with a different cause, and two RTL changes and one change to the clock
tree stage removed them. The next clock tree (commit 546a6ea) reached -4.9 ps after repair.

Before
------

After the tree and repair, at SS with placement parasitics::

    worst slack max -80.3
    u_ingress.head_run_reg/D (SDFHx1_ASAP7_75t_L) 1359.4 1439.7  -80.3 (VIOLATED)
    clone_1_u_egress.u_output_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1173.3 1249.4  -76.1 (VIOLATED)
    u_map_front.run_pair[48]_reg/D (SDFHx1_ASAP7_75t_L) 1287.7 1313.2  -25.4 (VIOLATED)

The egress clock gate over the 416 payload flops sat high in the tree. Its clock pin was at 244 ps while its
registers were at 388 to 420 ps, so its enable had to settle about 160 ps before the registers' edge. That enable
comes from ``tl_ready``, which arrives 650 ps after the registers' edge. Splitting the gate into 26 gates of 16
flops did not help, because the tree builder still placed the gates about 270 ps ahead of the registers (-76.7 ps
after repair, with ``-balance_levels``, which also raised the hold violations from 8,919 to 10,110 endpoints).

The ingress run flag compared the beat offset at the pins with ``head_beat + 1``. Hold repair had put a 135 ps delay
cell (HB4xp67) on ``fd_slot[1]``, whose short paths load the head and skid registers, and the comparison behind it
then missed setup.

The run register captures the list macros' read data through the pair-sum adders. The macros were clocked through a
twin of the nearest leaf buffer placed at the macro pin and fed from that leaf buffer's parent net. The long wire
to the twin's input slowed it to 82 ps, so the macros were clocked at up to 464 ps, 40 to 90 ps after their
neighbouring registers.

Changes
-------

- The egress stage has two output entries. A beat goes into the free entry, and the pins show the head entry
  through a multiplexer with a registered select, so ``tl_ready`` only moves the head pointer and the two entry
  flags. Each entry has one clock gate, whose enable comes from registers.
- The ingress keeps the head beat's successor in a register, so a beat at the pins meets only a comparator.
- The twin buffer of each macro clock pin is fed from the net two levels above the nearest register. Two other
  hookups were tried first. Hanging the macro pins on the parent net itself put 175 fF on it and slowed its other
  leaf buffers to 300 ps, which gave registers at 753 ps and hold misses of 276 ps. A twin beside the leaf buffer,
  with the long wire on its output, clocked the macros at up to 517 ps.

Both RTL changes keep the cycle behaviour. The bench passed all twelve runs with three seeds each, and
``signoff run --only lock,design,bench,mutants,coverage`` passed.

After
-----

.. list-table::
   :header-rows: 1

   * - clock tree run
     - commit
     - WNS before repair (ps)
     - WNS after repair (ps)
     - TNS (ps)
     - hold at FF (ps)
     - cells
   * - first
     - 6192b76
     - -412.3
     - -80.3
     - -314.0
     - +4.7
     - 59,852
   * - 26 egress gates, ``-balance_levels``
     - not committed
     - -281.3
     - -76.7
     - -4,715
     - not finished
     - not finished
   * - two egress entries, macro twins two levels up
     - 546a6ea
     - -220.4
     - -4.9
     - -11.9
     - +3.0
     - 59,606

The worst paths before repair in the last run are the flow's own bound on the ``test_mode`` tree (-220 ps, repaired)
and the run register (-109 ps, repaired). With placement parasitics at SS, ``scripts/clock_skew.sh`` gives::

    clk    registers    13313    376.9    428.7    478.6    101.8
    clk    macro pins      17    400.6    443.5    486.8     86.2
    clk    all sinks    13330    376.9    428.8    486.8    109.9
    clk    worst macro against its 16 nearest registers (within 48.2 um): +46.8 at u_map_front.g_list[7].u_list.u_macro/clk

so the skew over all ``clk`` sinks is 110 ps against our limit of 100 ps, and the list macros are still clocked up
to 47 ps after their neighbours. The routed figures are in the run table.

The first run went on through global routing with the raised M2 adjustment: no overflow, setup -53.1 ps and TNS
-497.6 ps after repair, hold +8.6 ps, 61,127 cells. The demand on M2 fell from 243,437 to 148,463 global-route
tracks, and M5 went from 7.8% to 11.8% of its tracks.
