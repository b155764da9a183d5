The count's hold behind a backlog, and the word C bound
======================================================

A copy of the RTL whose completion unit raises ``credit_hold`` after 15 cycles of waiting instead of 16
(``rtl/rde_completion.sv`` line 80 compared ``wait_count`` with 14) passed all twelve bench runs at commit 5b2d35f.
*Atikokan-RDE specification*, *Completion and records*, says that an init that has waited 16 cycles stops the queue
from releasing further departures until it has entered, and *Interface*, *Requests that meet*, bounds ``lf_ready``
low at 26 cycles after a word C.

Why no run showed it
--------------------

A monitor bound into ``rde_completion`` in a build of our own (not committed; the bench watches only the ports)
counted each init's waiting cycles over the twelve runs of the committed bench. The longest wait was 13 cycles, in
``races``: in its case *Word C while a TLP leaves every cycle* the word C's macro write waits for the reads of the
interleaved misses, and the ingress's idle cycle for it reaches the egress before the count has waited 16 cycles. No
run raised ``credit_hold`` at all. The bench also timed ``lf_ready`` only after list lines and words A and B, not
after a word C.

The copy's hold lasts one cycle, because ``wait_count`` stops at 15 and is then never 14 again. With no slack behind
the queue head, that cycle still becomes a cycle without a departure four cycles later, and the count enters in it,
one cycle earlier than with the RTL as committed. No bound of the interface is broken; the timing of the hold is.

The new checks
--------------

- The monitor of ``lf_`` now times a word C as well, against the 26 cycles of the interface, and a list line or
  words A and B against its 25. It counts the cycles in which ``lf_ready`` is low after the acceptance, so a list
  write is now held to 25 cycles, where the old limit let 26 pass.
- ``races`` ends with *Word C while the queue holds a backlog*: with ``tl_ready`` held low the engine takes 35
  one-beat TLPs of eight slots in turn; ``tl_ready`` then rises, and a word C of a slot with no beat in flight is
  accepted 0 to 3 cycles later, so its write waits for no read and its count waits behind a TLP end in every cycle.
  The hold covers the count's waiting cycles past the 16th and the cycle in which it enters, so a count that waited
  n cycles leaves a gap of n - 15 cycles in the TLP ends on ``tl_``. The bench reads n as the cycles by which
  ``lf_ready`` returns later than after a word C with nothing departing (3 cycles), and fails unless n is at least
  16 and the gap is n - 15.

Results
-------

Each line is our own Verilator build of the bench with sign-off's options (``--x-initial unique``), on the RTL of
commit 5b2d35f or on a copy with one line changed, without the monitor above. The copy with the hold one cycle early
gave the same line in the build with the monitor bound in, which only prints.

.. list-table::
   :header-rows: 1

   * - design
     - bench runs
     - what ``races`` printed
   * - RTL as committed
     - 12 of 12 pass
     - in each of the four trials the count waited 20 cycles, 20 TLPs ended after the word C, gap of 5;
       ``lf_ready`` low 23 cycles at most after a word C, 19 after a list write
   * - ``wait_count == 4'd14`` (the hold one cycle early)
     - 11 of 12 pass, ``races`` fails
     - ``BENCH FAIL test=races seed=8 cycle=9586: races: word C behind a backlog: count waited 19 cycles and the
       TLP ends paused for 1, not 4``
   * - ``credit_hold`` never raised
     - ``races`` fails (the other runs not tried)
     - ``BENCH FAIL test=races seed=8 cycle=9578: word C accepted at cycle 9551: lf_ready still low after 26 cycles``

``signoff run signoff/rde.toml --only lock,design,bench,mutants,coverage -j 8`` on the new bench gave SIGNOFF
PARTIAL with lock, design, bench, coverage and mutants passing: 99.8% of lines, 99.4% of branches (99.2% before,
run record *The shift enable's bound, port paths against the new mean clock arrival, and sign-off of rde*), mutants
29 of 30 with the same survivor 19, and 20 of 20 in control logic. ``make eco-bench``, the bench of the ECO's
patched RTL and testbench, passed design and bench (16 of 16 items), and its ``races`` printed the same four trials.

Left open
---------

- No run reaches the list-write bound: ``lf_ready`` is low at most 19 cycles after a list line or words A and B in
  any run, against 25. A fault that lengthens the list write's wait by a few cycles would pass.
- The word C bound is reached to 23 of its 26 cycles; the case holds entries that end one TLP each, so the two
  further departures of entries that end two TLPs are not in it.
- The case checks the hold's start and length through the ports only; it assumes that the queue would release a
  departure in every cycle of the hold, which the backlog of 35 TLPs gives.
