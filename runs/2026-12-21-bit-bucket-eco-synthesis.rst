Bit-bucket ECO, first synthesis and bench
=========================================

We synthesized the patched RTL of ``rde_eco`` to see that it elaborates and maps, and to size the change before the
ECO stage is written. ``make eco-sources`` applied ``eco/rtl.patch`` to a copy of ``rtl/`` and ``tb/`` in
``build/eco/``. ``make eco-synth`` ran ``flow/synth.tcl`` with the frozen settings on the copy, and
``make eco-agu-size`` ran it on ``rde_agu`` alone, once frozen and once patched. The frozen block was synthesized the
same way from an unpatched copy. The syntheses ran on commit ea5bd60 and the bench on the commit that adds it to this record, both with the RTL frozen at 3e42258.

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

The testbench patch ``eco/tb.patch`` teaches the scoreboard that a type 1 descriptor is counted with status ``OK``
and never written, and makes the host image check fail when a TLP of a command writes where its bucket's address
field points. The ``sgl_random`` run gains the directed cases (a bucket at the start, middle and end of a command, an
8-byte bucket between two data blocks that meet in host memory, three buckets in one beat, two commands that are all
bucket, and buckets among data blocks across 256-byte and page boundaries), each sent once as a run and once beat by
beat from the last, and one descriptor in four of its random lists is a bucket. The bench keeps its twelve runs. In
the ``errors`` run the frozen case with types 1 and 15 now holds a bucket ahead of the error, and still completes with
``SGL_TYPE``.

``make eco-bench`` ran ``signoff run build/eco/bench.toml --only design,bench``:

::

    PASS  bench        16 of 16 items passed, 87 s
    figures: bench_beats_per_kcycle=1000 bench_latency_cycles=13 bench_latency_plain_cycles=13 bench_latency_behind_passes_cycles=41
    SIGNOFF PARTIAL rde_eco (not signed off): 2 passed

The same patched bench fails on the frozen RTL, and on a patched RTL that writes bucket pieces instead of counting
them:

::

    fail run/test=sgl_random,seed=3: ... record 0: expected slot 0 status 0 bytes 200, seen slot 0 status 1 bytes 200
    fail run/test=sgl_random,seed=3: ... TLP starts at 0000000010000000, the next mapped byte is at 0000000010000280 (slot 0)
    fail run/test=errors,seed=7: ... TLP starts at 0000000023100000, the next mapped byte is at 0000000223200010 (slot 3)

The workload's figures on the patched RTL are those of the frozen design, 1000 beats per 1000 cycles and a latency of
13 cycles.

We also ran each of the twelve runs again from the bench that ``make eco-bench`` built, with ``+trace``, and replayed
the port trace through the model as ``python3 model/rde_model.py --eco --trace FILE``. Ten runs match the model,
``sgl_random`` among them with 8,986 port events. The frozen model, without ``--eco``, stops at 21 differences in the
``sgl_random`` trace, all of them records with status 1 where the engine posted 0. The ``passes`` and ``races`` runs
give 21 and 19 differences, and the frozen model gives exactly the same ones on those traces, so they do not come from
the bit buckets. We did not look further into them here.

Not run: coverage and mutants of the patched RTL, gate-level simulation of the patched netlist, the ECO stage on the
routed database, and any timing of the patched netlist.
