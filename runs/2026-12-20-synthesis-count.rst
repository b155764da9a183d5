First synthesis count and AGU_COUNT
===================================

The plan sets ``AGU_COUNT`` after the first synthesis to the value nearest 47,000 cells among those that keep one
beat per cycle, which are 2 and 3 (DR-12). We synthesized the integrated RTL with the project's script
(``flow/synth.tcl``, SS libraries, LVT, RVT and SLVT allowed) at both values.

.. list-table::
   :header-rows: 1

   * - AGU_COUNT
     - cells
     - cell area (um2, Liberty)
     - distance from 47,000
   * - 2
     - 43,046
     - 23,388
     - 3,954
   * - 3
     - 44,737
     - 23,632
     - 2,263

The cell area includes the 15 macros (17,017 um2). Three AGUs are nearer the planned size, so ``rde_top`` now
defaults to ``AGU_COUNT = 3``. The third AGU costs about 1,700 cells and no floorplan change, since the outline is
derived from the count. The count is 5% under the plan, which is not far enough off to correct the planned size.

After the fixes of the first bench runs the same script gives 45,201 cells (``make synth``, commit 2c2a145). The
workload gives 1000 beats per kcycle at this count, so the rate is kept.

From the synthesis log::

       44737 2.36E+04 cells
      Chip area for module '\rde_top': 23631.842220
