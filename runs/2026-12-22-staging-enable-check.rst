Staging chip enable and the bench
=================================

The closing run's mutants check names one survivor::

    19,all,survived,,rtl/rde_sram_64x256.sv:11: u_staging.g_bank[0].u_bank.ce_in stuck at 1 at pin ce_in of u_staging.g_bank[0].u_bank.u_macro

We first looked for a port that shows it. The model of ``fakeram7_64x256`` changes its output on every enabled
read, so an extra read would matter if the staging relied on a held output. It does not, because the read register
takes the macro output only in the cycle after a read that the TLP builder asked for. An extra write stores the
bank's write register at its own address, and that beat is written there anyway. After a core reset the register can
hold a beat that was never written, but its address is written again before any read. The mutant is therefore
invisible at every port, and only the macro enable shows it.

We then wrote the check that the survivor record had left out. A monitor bound to the ``fakeram7_64x256`` model
counted the staging writes, and the bench failed when they outnumbered the beats accepted at the west port since the
last core reset, or differed from them at the end of a run. The bind was needed because the netlists of the mutant
and gate-level runs are flattened and rename the staging instances. With our own Verilator build, as sign-off builds
the bench:

.. list-table::
   :header-rows: 1

   * - design
     - bench runs
     - first failing line
   * - RTL as committed
     - 12 of 12 pass
     -
   * - hand-made copy with bank 0's ``ce_in`` tied to 1
     - 12 of 12 fail
     - ``BENCH FAIL test=phases seed=1 cycle=54: staging macros wrote 1 times for 0 accepted beats``
   * - the closing run's flattened mutant netlist, no mutant, all-ones start
     - 12 of 12 pass
     -
   * - the same netlist with mutant 19
     - 3 of 3 tried fail
     - the same line at cycle 54

The design check refused it::

    FAIL  design       13 of 14 items passed, 10 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/rde_tb.sv:210 bind fakeram7_64x256

The bench may watch only the ports, and no port shows the mutant, so we kept no bench check. The specification now
states the enable rule and why no port shows a break of it (*Staging*). Mutant 19 stays a survivor, and the mutants
bar is met with 29 of 30 over all modules. Not run: the mutants, coverage and gate-level checks.
