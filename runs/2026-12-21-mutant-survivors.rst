Surviving mutants and the cases the bench avoided
=================================================

The mutant run on the bench of the passes (commit ac8361f) caught 26 of 30 mutants over all modules and 20 of 20 in
control logic, which meets the bar of 85% and 70% with nothing to spare. Four survived::

    PASS  mutants      2 of 2 items passed, 270 s
            note: survivor 1 (all): rtl/rde_ingress.sv:97: u_ingress.skid_full stuck at 0 as the condition of 'end else if (skid_full) begin', in the logic of u_ingress.next_follows
            note: survivor 3 (all): rtl/rde_list_write.sv:109: '!wr_done' stuck at 0, in the logic of u_list_write.waiting
            note: survivor 13 (all): rtl/rde_apb.sv:55: u_apb.finish inverted as the condition of 'pslverr <= ack_err;', in the logic of u_apb.pslverr
            note: survivor 19 (all): rtl/rde_sram_64x256.sv:11: u_staging.g_bank[0].u_bank.ce_in stuck at 1 at pin ce_in of u_staging.g_bank[0].u_bank.u_macro

Three of them survived because the interface description gave the bench nothing to hold the design to. A list
write waiting behind reads had no stated bound, so a write that never asked for its idle cycle only came later.
``pslverr`` had no stated behaviour between accesses, so one that followed the core's error flag went unseen. We now
state that ``lf_ready`` is low for at most 25 cycles after it accepted a list line or words A and B, and that
``prdata`` and ``pslverr`` change only at the edge that raises ``pready``. The bench checks both on every run, and
interleave writes an idle slot's list lines while every beat of the single-beat stream reads the macros. The
ingress survivor needs a beat in the skid register, accepted after a gap, that is still waiting when the beat ahead
of it goes out in the cycle of an AGU cancel; after the resends it must start its own TLP. The passes run now sweeps
a beat held for a list write, and its gapped successor, against the cancel of a beat in two passes.

The staging chip enable stuck at 1 is equivalent, and we list it rather than answer it. With the enable held high,
macro 0 is accessed in every cycle. An extra read changes only the macro output, which the read register takes only
in the cycle after a read the TLP builder asked for. An extra write stores the bank's write register at its own
address, and that register always holds the last beat written to the bank, since it loads only with a new beat,
which goes into the macro in the next write cycle. The word is therefore already there. After a core reset the
register can hold a beat that was never written, but sequence numbers start again at zero and every beat is
written before its address is read. No port tells the two apart. The proof that would show it stops at the macro
instance, so the mutant stays a survivor.

The first bench record listed six survivors of the first bench. The wait-count mutants of the list-write unit, the
``pslverr`` update and the staging enable are the ones above. The pop condition at ``rde_tlp_build.sv:458`` is in
the present draw and is caught by passes. The register access repeated while the request is high is not in the
present draw. We checked it, and the wait count that never counts, on hand-made copies of the RTL with our own
Verilator build: interleave fails on the wait count, and apb fails on the repeated access, because the interface
now says that an access takes effect once, three or four ``clk`` edges after the ``pclk`` edge that starts it, and
apb sends a beat of an unarmed slot ten cycles into a ``STATUS`` clear.

The cases that the bench refused as ambiguous are now settled in the interface description, and the bench checks
them. A beat and a list write of one slot in one cycle may meet in either order, and the beat is mapped wholly
before or wholly after the write. A beat of the earlier command that departs more than 26 cycles after a word C has
re-armed its slot counts toward the new command. Commands with overlapping host buffers are written independently,
in acceptance order. A word C for a slot whose count has not closed yet is stated as outside normal use, with the
order free.

.. list-table::
   :header-rows: 1

   * - mutant
     - commit ac8361f
     - commit 553f567
   * - ``rde_ingress.sv:97``, skid follows flag from the pins
     - survived
     - caught by passes
   * - ``rde_list_write.sv:109``, no wait count
     - survived
     - caught by interleave
   * - ``rde_apb.sv:55``, ``pslverr`` updated between accesses
     - survived
     - caught by phases (apb and resets fail too)
   * - ``rde_sram_64x256.sv:11``, staging chip enable stuck at 1
     - survived
     - survived, equivalent
   * - all modules
     - 26 of 30 (86.7%)
     - 29 of 30 (96.7%)
   * - control logic
     - 20 of 20 (100%)
     - 20 of 20 (100%)

The draw was the same in both runs. The run at commit 553f567, with coverage, gave::

    PASS  bench        16 of 16 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  mutants      2 of 2 items passed, 369 s
    coverage lines 99.423 % (at least 90), 1034 of 1040 covered
    coverage branches 98.87 % (at least 90), 350 of 354 covered
    mutants all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    figures: bench_beats_per_kcycle=1000 bench_latency_cycles=13 bench_latency_plain_cycles=13 bench_latency_behind_passes_cycles=41

.. list-table::
   :header-rows: 1

   * - run
     - case added
     - what it holds
   * - every run
     - two port checks
     - ``lf_ready`` back within 25 cycles of a list line or words A and B; ``prdata`` and ``pslverr`` steady
       without ``pready``
   * - interleave
     - list writes of an idle slot during the single-beat stream
     - each write gets its idle cycle (512 TLPs now take 533 cycles, 525 before)
   * - interleave
     - three commands with overlapping buffers, single beats and runs in turn
     - TLPs stay apart by command, also at contiguous host addresses in consecutive cycles, and host memory ends
       with the last accepted beat
   * - passes
     - a beat in the skid register behind a held beat, swept against a cancel
     - the gapped successor starts its own TLP after the resends
   * - races
     - 16 list lines and 9 word C writes in the cycle of a beat of their slot, idle and behind a beat in two passes
     - either order, the beat mapped wholly one way, the header deciding; 14 of 16 beats saw the line, and 1 of 8
       same-cycle beats was counted for the word C that armed its slot
   * - races
     - a duplicate, and a beat past the length, held inside by ``tl_ready`` while the slot is armed again
     - the duplicate closes the new command 32 bytes early, and the other gives it status ``BEYOND_LENGTH``
   * - apb
     - a beat of an unarmed slot ten cycles into a ``STATUS`` clear
     - the clear takes effect once

Each new check was also run with its expectation inverted in a copy of the bench, and failed: the re-arm case with
an unexpected record, the same-cycle case with a TLP at the other address, and the overlap case with a host byte of
the wrong command. The model gained tests for overlapping buffers and for its own order of a beat and a write in one
cycle. It counts departures in acceptance order, so the re-arm case is checked by the bench alone.

Not checked: the bench never saw a list write wait longer than 19 cycles, so the six cycles that the interface
allows behind a pass are not reached by any run. The 26 cycles within which a word C takes effect come from the hold
bound the interface already stated; the re-arm case waits 40 cycles and does not look for the worst case. A word C
for a slot whose count is still open is not exercised, because its outcome is free. Only ``design``, ``bench``,
``coverage`` and ``mutants`` were run; the gate-level runs of the changed bench wait for the next full sign-off.
