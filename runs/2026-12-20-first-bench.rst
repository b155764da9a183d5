First bench runs on the integrated RTL
======================================

The testbench was written from the interface description and first built against the integrated RTL at commit
1f5a84c plus the register block. Four runs failed on the RTL and one on the bench.

.. list-table::
   :header-rows: 1

   * - run
     - first failure
     - cause
     - fix
   * - ``prp_random``, ``sgl_random``, ``misaligned``, ``backpressure``
     - a TLP at 0x10_0000_8200 carried 248 bytes where 24 were expected
     - beats accepted at cycles 116 and 119 met in consecutive pipeline cycles behind a held beat, and the ingress
       took them as one run
     - a run also needs back-to-back acceptance (``next_follows`` in ``rde_ingress``)
   * - every run
     - APB read of 0x018 gave ``pslverr``
     - the register block had no ``SCRATCH``
     - ``SCRATCH`` added
   * - ``workload`` seed 2
     - latency 14
     - a beat waited one cycle after its word C had already entered the completion pipeline
     - ``hold_valid`` drops with ``init_done``
   * - ``boundaries``
     - host address 0x4000_1000 held another command's byte
     - two commands in flight shared host pages, and the bench checks one image of host memory
     - the bench keeps the pages of concurrent commands apart

After these fixes all twelve runs pass with seeds 1 to 5, and ``signoff run --only lock,design,bench`` passes with
``bench_beats_per_kcycle`` 1000 and ``bench_latency_cycles`` 13. The first mutant run caught 20 of 30 mutants over all
modules (bar 85%) and 15 of 20 in control logic (bar 70%), so mutants stand in signoff/pending while the survivors
get better tests::

    FAIL  mutants      1 of 2 items passed, 382 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent, 1 set aside)

The survivors then got better tests (held beats behind the skid register, every register address with single
address bits flipped, counters after staggered core resets, error beats on each AGU, high address bits through the
egress skid register, the aligned rate after a long backpressure stretch). At commit 588dcd0 the bench catches 27
of 30 mutants over all modules (90%) and 17 of 20 in control logic (85%). The survivors are listed here as
weaknesses of the bench:

* ``rde_list_write.sv:97`` and ``:102``, the 16-cycle wait of a list write never counted or counted wrong: the
  write is only delayed while reads go on, and the interface description gives no bound that the bench could hold
  ``lf_ready`` to;
* ``rde_apb.sv:55``, ``pslverr`` updated between accesses: at ``pready`` it shows the same value;
* ``rde_sram_64x256.sv:11``, a staging chip enable stuck high, which only rewrites the same word;
* ``rde_csr.sv:49``, a register access repeated while the request is high, which no port tells from one access;
* ``rde_tlp_build.sv:458``, a pop condition that no run has reached yet.
