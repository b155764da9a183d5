The layout of RTL e17b9d6 built again on a new machine, and the first repair round's router in sessions of its own
==================================================================================================================

The machine was replaced again, and with it the clean build of run record *A list written between the passes of a
beat, and the clock through the gates in shift mode*, which stood in its first repair round. ``make signoff`` started
at 05:45 on a new clone of commit 714a14d (RTL e17b9d6, flow a254f4a and later) with ``build/`` a link to an empty
folder under /var/cache, and nothing else heavy beside it except one CI run (below).

This machine's processor reads ``Intel(R) Xeon(R) Processor @ 2.60GHz``, 15 cores, 47 GB; the earlier one read
2.00 GHz.

Stages
------

Times from the build's times.txt, at the same thread counts as before (8 for the flow, 14 for the router):

.. list-table::
   :header-rows: 1

   * - stage
     - this build (s)
     - the earlier build of the same commit's inputs (s)
   * - synth
     - 42
     - 91
   * - gplace, resize, dplace
     - 130, 339, 86
     - 332, 518, 132
   * - cts
     - 986
     - 2,128
   * - grt
     - 1,263
     - 2,258
   * - drt
     - 4,769
     - 10,292
   * - extract
     - 21
     - 42

Every figure that the earlier build recorded came out the same: 45,289 synthesized cells; setup -34.7 ps at SS and
hold -24.3 ps at FF after the clock tree; setup -21.9 ps and hold -17.9 ps after global routing's repair; the
detailed route's markers after each pass, 18,660, 2,621, 1,867, 72, 9, 8, 8, 1, 1 and 0; and, before the first
repair round, setup -39.0 ps at SS, hold -9.4 ps at FF and 855 markers in the router's check of the routed
database. The router's pin access on ``6_route.odb`` (a trial session outside the flow) found 219,654 standard-cell
pins, none without an access point.

SHA-1 of the stage outputs, for the next build to compare with:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-1
   * - rde.synth.v
     - 5394f43f1dcb073b49cda5dfe928911a9a4767b6
   * - 3_place.odb
     - 88bcc1a521165082a580d5b1d52595ba32ddf0eb
   * - 4_cts.odb
     - 8ef8ac1c488677c4aee8ae91fe27364c733f1267
   * - 5_grt.odb
     - a100bb5762288791cc54438fb748408b75d0a592
   * - 6_route.odb
     - 6460011a821256597b0fc14e63e3d78b06d63eaa

Why global routing's repair leaves hold
---------------------------------------

The grt stage's ``repair_timing -setup -hold`` (hold margin 10 ps) found 449 hold endpoints. Its table shows the
worst going from -49.1 to -18.2 ps within the first 10 moves and then staying at -18.166 ps
(``u_map_front.s4_page[4]_reg/D``) through move 480, while the total fell from -814.8 to -36.8 ps; it ended with
``RSZ-0064`` (not every hold check within its margin) and 8 hold buffers. Why the worst endpoint got no buffer was
not read from the repair; a path whose setup at SS has no room is the likely reason, not a shown one. The first
repair round after routing then inserts 330 hold buffers at its own margin, the larger part of the 1,036 nets it
changes.

CI
--

``.ci/run`` on a clean clone of 714a14d with an empty HOME, beside the clock tree stage: ``ci: 6 passed, 0 failed``
in 891 s.

The first repair round
----------------------

The repair and the held route repeated the earlier build's exactly: outright misses setup 1, hold 1, slew 185;
92 buffers and 43 resizes for slew, 26 resizes and 3 pin swaps for setup, 330 hold buffers; 1,036 nets changed and
489 cells new, resized or moved; 4 kept nets in new markers routed with them; 1,057 markers in the router's check
after the replay, 232 of them new. The router on the whole database then ran in a session of its own from 08:16.

The round then ran each round of the router on the whole database in a session of its own (commit a254f4a):

.. list-table::
   :header-rows: 1

   * - round
     - markers after each pass
     - end
   * - 1
     - 675, 675
     - ``DRT-1231`` on ``u_tlp_build.g_entry[22].entry[70]_reg/SI`` early in pass 2; 4 signal nets of the cell lose
       their wires (the clock net keeps its own)
   * - 2
     - 699, 675
     - ``DRT-1231`` on ``u_map_front.run[722]_reg/SE`` early in pass 2; 4 nets lose their wires
   * - 3
     - 746, 675
     - ``DRT-1231`` on ``u_map_front.run[186]_reg/SI`` early in pass 2; 4 nets lose their wires
   * - 4
     - 748, 675, 677, 62, 1, 1, 0
     - clean; the wires of 867 nets replayed

Each round started from the database alone, about 7 to 10 minutes a pass at 14 threads and up to 35 GB. The three
cells that stopped a round are the three that stopped the three rounds of the earlier build, which ran in the
stage's own session, in the same order. So which pin stops a round follows from the database, not from the state
that the router kept in that session; the growth of the markers from round to round in the earlier build (675,
1,390, 2,117) did come from that state, since here each round came back to 675 after its second pass. The stage
(``eco``) took 9,049 s and ended with the router's check at 867 markers, 43 of them not in the check of its input
(end-of-line spacing and keep-out on M2 to M5), and with setup -11.0 ps at SS and hold -15.0 ps at FF on its own
extraction, which the second round (``touchup``) repairs.

What the three stopped pins share
---------------------------------

The rounds' inputs were kept outside the build folder and read with trial scripts outside the flow, the class count
below with the diagnostic ``scripts/scan_pin_reach.py``:

- None of the three cells, nor any cell within 0.4 um of them in their rows, changed between ``6_route.odb`` and the
  input of round 1, and no wire over ``entry[70]_reg`` changed either. None of the 15 nets of the three cells, clock
  nets among them, is in a marker of the router's check of that input; the nearest markers lie 5 to 8 um away.
- The pins' preferred access points, as stored in the database and as the router's pin access computes them again
  in a new session, are the same for all three (one on M2 and two on M1).
- The scan flop ``SDFHx1`` has M2 shapes in its SI, SE and D pins (SE's runs 1 um across the cell). Of the 41,286
  SI, SE and D pins of the scan flops with a routed net, the routed wire reaches 7,719 through an M2 wire on the
  pin's M2 shape alone, with no via on the pin and no shape on its preferred access point (``scripts/scan_pin_reach.py``
  on round 1's input; 7,640 on ``6_route.odb``, so nearly all come from the detailed route). All three stopped pins
  are among them (a share of 19%; three of three by chance comes about once in 150 draws).

That is a pointer, not a cause: the router's source is not on this machine, and why it needs an access point for a
pin that a kept net reaches in this way, and only from its third pass on, was not read. A trial that takes the wires
of all 6,905 such nets before the router on the whole database was prepared on round 1's input
(``trial.released.odb``), but not run, since round 4 ended clean first.

The second round
----------------

The second round (``touchup``) moved 117 far clock sinks as before and repaired setup 1 and hold 1 outright misses:
249 nets changed, 78 cells new, resized or moved; its held route left 102 new markers, and its router on the whole
database started from 10:45 (348 and 348 markers after passes 0 and 1). It stopped in pin access early in pass 2 on
``u_map_front.run[722]_reg/SE``, the pin that stopped the first round's round 2. The first round had taken that
cell's nets' wires and its round 4 had routed them again; on the second round's input the diagnostic finds that pin
once more reached only through an M2 wire on its M2 shape, off its preferred access point, and so is
``run[186]_reg/SI``, while ``entry[70]_reg/SI`` is now reached by a via on its M2 shape at that access point. So a
wire that one router session makes in this way can stop the router of a later session at the same pin. The round
went on to its retry at 11:12; its end is not in this record.
