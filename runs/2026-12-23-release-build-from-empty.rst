The release build from an empty build folder, on a new machine
==============================================================

The machine of the earlier sessions was replaced again, and with it every build folder: the signed-off databases
of ``rde`` (flow 46cc875) and ``rde_eco`` (flow c4bbc3f) and the clean build that stood after global routing. Release
1.0 needs one ``make signoff`` from a clean checkout with ``build/`` empty, so that run was started at once on a new
clone of commit 408c724 (``make signoff`` at 22:45, ``build/`` absent), with nothing else heavy beside it. The
commits after 408c724 add only the wire restore's bad-input test and documents; no file that the flow, the
constraints or sign-off read has changed.

Stages
------

Each stage's time from the build's times.txt, against the same stage in the rebuild from an empty build folder of
run record *Second repair round, threshold-voltage stage and the held route* (flow 8f5270a and later, on the
earlier machine), at the same thread counts: 8 for the flow, 14 for the router. This machine's processor reads
``Intel(R) Xeon(R) Processor @ 2.00GHz``, 15 cores; the router took 2.3 times as long as there.

.. list-table::
   :header-rows: 1

   * - stage
     - this build (s)
     - earlier machine (s)
   * - synthesis
     - 70
     - 32
   * - global placement
     - 253
     - 145
   * - repair and detailed placement
     - 548
     - 350
   * - clock tree (with the mirroring session)
     - 1,796
     - 980
   * - global route with its repair
     - 2,319
     - 1,330
   * - detailed route
     - 9,194
     - 3,983
   * - extraction
     - 47
     - not given

Repeats
-------

- ``3_place.odb`` is byte for byte the one that CI built from an empty folder at commit f018442 on the same machine
  (SHA-1 41a73800e81cb2852098cad6da95f9f60ddcc063).
- The detailed route went through the same eight passes as in run record *Closing run* and in *Second repair
  round, threshold-voltage stage and the held route*: 19,557, 2,766, 1,877, 118, 4, 2, 2 and 0 markers, and no
  antenna violation.
- The router's check of the routed database found 839 markers, as in that record.
- The first repair round (``eco``), as in *Both repair rounds with the held route, the vt stage, and sign-off*:
  setup 1, hold 1 and slew 213 misses before repair; 591 nets changed and 258 cells new, resized or moved; 374
  nets lose their wires; the held route adds the unchanged net ``net16298`` and 7 kept nets in new markers, and
  replays the wires of 597 nets.

SHA-1 of the stage outputs of this build, for the next build to compare with:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-1
   * - rde.synth.v
     - 6,307,188
     - 75bfd5ce0bb84da02ff8087b29e0596c3cec48e7
   * - 3_place.odb
     - 34,095,029
     - 41a73800e81cb2852098cad6da95f9f60ddcc063
   * - 4_cts.odb
     - 38,228,436
     - 2cab2fad890f7d8287de57c15fcf650a22518a63
   * - 5_grt.odb
     - 78,995,047
     - 295ac3eb0141a8b14df5c20b04589131287e5b80
   * - 6_route.odb
     - 115,247,832
     - d747e3687684c1b4036abb3ba68d4a3ceed1e585

Where the build stands
----------------------

At 04:02, the first repair round's held try had ended (972 markers in the router's check, 818 of them in the
stage's input, 154 new) and its router on the whole database was in its first pass; the stage had run 65 minutes.
The session ends before the round can be judged here.

Not done
--------

- The release: the build stands in the first repair round at the end of the session (04:02, after 5 h 17 min).
  Still to run: the rest of ``eco``, ``touchup``, ``vt``, the views and reports of ``rde``, the ECO's chain and
  views, our own checks, both sign-offs, and ``signoff run --release`` on both. On the earlier machine these took
  about 85, 70 and 10 minutes for the repair rounds and the vt stage, 125 and 17 for the ECO's two route stages,
  and 20 to 40 for each sign-off; at 2.3 times that, some 13 hours remain after the first round, more than one
  session holds. Each stage is kept by its stamp, so the next session goes on from the last finished stage if
  this build folder is still there; a stage that a session's end stops starts again.
- The signed-off databases were not compared with this build, since they went with the old machine; the
  comparison stands on the hashes above and on the repeats listed.
