The wire restore on bad inputs
==============================

The ECO stage's wire restore (``flow/wire_restore.py``, ``restore_wires`` in ``flow/wire_restore.tcl``; run record
*Mirroring in a session of its own, and wires given back after the ECO's route*) has three checks that stop the
stage: a net that gained or lost its wire outside the kept nets, new markers left after the allowed rounds, and new
markers that name no restored net. The first two had been seen to fail once, by hand in a scratch folder; the third
had not. ``tests/wire_restore/bad_inputs.sh`` now makes all five inputs from a small routed database and requires
each case's outcome (tests/wire_restore/README.md).

Run
---

``bash tests/wire_restore/bad_inputs.sh`` with no argument, at the commit that adds it: the script built the
installed flow's example design ``gcd`` on the same platform into a scratch folder (431 routed signal nets, 5
markers in the router's check of its ``5_route.odb``) and ran the five cases at 4 threads::

    pass: control: exit 0, 'case: wire restore: 0 of 0 nets keep their start wires'
    pass: swap: exit 0, 'case: wire restore: 0 of 1 nets keep their start wires, 1 their routed wires'
    pass: swap-one-round: exit 1, 'case: wire restore: new markers left after 1 rounds'
    pass: lost: exit 1, 'case: 1 nets gained or lost their wire outside the kept nets'
    pass: stray: exit 1, 'new markers name no restored net'
    wire restore bad inputs: 5 passed, 0 failed

In the swap case, ``_001_`` (restored) and ``ctrl.state.out\[1\]`` (kept) have each other's wires: the restore
gave ``_001_`` its start wire, round 1 counted 18 markers, 8 of them new, and gave ``_001_`` its routed wire back;
round 2 found none new. In the stray case the restore's first replay also swapped the wires of ``_010_`` and
``_011_``, which the restore does not name: round 1 counted 31 markers, 21 new, and gave ``_001_`` back; round 2
still had 13 new markers, all shorts between ``_010_`` and ``_011_``, and the stage stopped with
``case: wire restore, round 2: 13 new markers name no restored net``.

The test's own failure was seen once: with the stray nets set to the two nets of the swap (``STRAY_A=_001_``,
``STRAY_B='ctrl.state.out\[1\]'``), the stray case ended with exit 0 and the script reported
``FAIL: stray: exit 0 (wanted 1)`` and ``4 passed, 1 failed``, exit 1.

Found on the way: the database holds bracketed net names escaped (``ctrl.state.out\[1\]``), and the router's check
names them the same way, so the comparison of names in ``restore_wires`` holds for them; a kept-net list must
give them escaped too.

Not done
--------

- CI does not run the test (it builds ``gcd`` first, a few minutes); it is run by hand.
- In a round where some new markers name restored nets, new markers that name none are not an error in that round;
  the stage stops on them in the next round, as the stray case shows (round 2), or on the round limit.
