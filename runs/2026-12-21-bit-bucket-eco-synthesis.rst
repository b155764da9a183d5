Bit-bucket ECO, first synthesis
===============================

We synthesized the patched RTL of ``rde_eco`` to see that it elaborates and maps, and to size the change before the
ECO stage is written. ``make eco-sources`` applied ``eco/rtl.patch`` to a copy of ``rtl/`` and ``tb/`` in
``build/eco/``. ``make eco-synth`` ran ``flow/synth.tcl`` with the frozen settings on the copy, and
``make eco-agu-size`` ran it on ``rde_agu`` alone, once frozen and once patched. The frozen block was synthesized the
same way from an unpatched copy. All runs are on commit ea5bd60 with the RTL frozen at 3e42258.

::

    Build succeeded: 0 errors, 0 warnings
    build/eco/agu_frozen/synth_stat.txt:     2409  299.532 cells
    build/eco/agu_eco/synth_stat.txt:     2475  304.853 cells
    rde_top frozen:    45343 2.38E+04 cells   Chip area for module '\rde_top': 23774.565840
    rde_top patched:   45490 2.38E+04 cells   Chip area for module '\rde_top': 23785.252980

.. list-table::
   :header-rows: 1

   * - figure
     - ``rde``
     - ``rde_eco``
   * - one AGU, cells
     - 2,409
     - 2,475
   * - one AGU, flip-flops
     - 301
     - 301
   * - block, cells
     - 45,343
     - 45,490
   * - block, cell area (um2)
     - 23,774.6
     - 23,785.3

The full synthesis moves 66 cells in one AGU for a change of one status bit, because ABC maps the cone afresh. To
find the real size we wrote the frozen AGU with bit 0 of its status gated by ``region.kind != 1`` and proved it equal
to the patched AGU with Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``, ``equiv_status -assert``):
874 of 874 equivalence points proven. The same proof with ``kind != 2`` fails with one unproven point, so the check
can fail. The ECO therefore needs one compare and one gate per AGU, 2 to 6 cells with the kind select, and 6 to 18
cells over the three AGUs.

Not run: the bench on the patched RTL, the ECO stage on the routed database, and any timing of the patched netlist.
