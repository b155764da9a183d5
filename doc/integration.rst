Integration notes
=================

Atikokan-RDE is delivered as a flat hard block, ``rde_top``, for the controller's top level. The frozen design
``rde`` and its ECO variant ``rde_eco`` have the same outline, pins, supplies and constraints, so either set of views
drops into the same place. This page gives what the top needs to place and time the block, and which run makes each
view. Port behaviour and registers are in the interface description.

Outline and pins
----------------

The die is 267.624 x 179.82 um, with a core of 263.304 x 175.5 um inside a margin of 2.16 um on every side. The
origin of the abstract is the lower-left corner of the die.

Every signal pin sits on the die edge, on a routing track of its layer, with the tracks on either side left free for
the wire that leaves it. A pin is as wide as its layer's minimum wire and long enough for the layer's minimum area.
The two layers of an edge alternate from one pin to the next.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - pins
   * - west
     - ``fd_data`` on the southern half, the other ``fd_`` ports on the northern half
     - M4, M6
     - 290
   * - east
     - ``tl_`` outputs in bit order, with ``tl_ready`` at the middle of the edge
     - M4, M6
     - 420
   * - north
     - ``lf_`` from the west corner over the context store and list cache, then ``cr_`` to the east corner
     - M5, M7
     - 180
   * - south
     - APB, ``pclk``, ``presetn``, ``scan_in[0]`` and ``scan_out[0]`` at the south-west, ``clk`` and ``rst_n`` at the
       middle, ``scan_enable``, ``test_mode`` and the other scan ports east of the middle
     - M5, M7
     - 119

The abstract blocks every layer from M1 to M9 over the whole outline, so the top routes no wire across the block and
reaches each pin from outside the die edge. The exact pin shapes are in the LEF view.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Their pins are the M9 straps of the block's M8 and M9 mesh,
1.6 um wide and running south to north from y = 2.151 um to 177.669 um. Each net has one every 10.8 um. The west edges
of the ``VSS`` straps run from x = 5.36 um to 264.56 um (25 straps) and those of the ``VDD`` straps from x = 8.56 um
to 256.96 um (24 straps). M8 and M9 belong to the block, so the top's grid sits above M9 and comes down onto every
strap through V9, from pad-layer straps or bumps that cross them. The block's sign-off feeds every M9 strap along its
whole length as an ideal source, so the top's grid must reach every strap, and the top's drop counts up to the
straps.

The static IR drop limit of 3% per rail applies to the sum of the top's drop and the block's own. The top may take
what the block leaves of it, which the table at the end of this page gives for the last routed run. The block's power on
the sustained workload at TT is in the same table.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``clk``
     - 1.0 GHz core clock on the south edge at the middle; the block's own tree starts at the pin
   * - ``pclk``
     - 100 MHz APB clock, unrelated to ``clk``, on the south edge at the south-west
   * - ``rst_n``
     - asynchronous to ``clk``; must stay low for at least three ``clk`` cycles with the clock running
   * - ``presetn``
     - asynchronous to ``pclk``; must stay low for at least three ``pclk`` cycles with the clock running

The block's constraints take 30 ps of setup and 10 ps of hold uncertainty on both clocks, and they time the block at
SS (0.63 V, 100 C) and FF with 5% on-chip variation on cells and wires. The ``clk`` tree is designed for at most
500 ps of insertion delay and 100 ps of skew over its registers. The top has to deliver ``clk`` at the block's pin that
much earlier than at its own registers, so that both sets of registers are clocked together. Both Liberty views give
the insertion as the ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin, and the table at the end
of this page gives the last routed run's figures.

Each reset is sampled by two flip-flops in its own domain and taken by the registers at the next edge, so it acts at
the third edge after the pin changes. The two resets may be used alone or together. The constraints bound the path
from each reset pin to its synchronizer by one core cycle and give it no hold relation, so the top can drive a reset
from any clock or none.

Port budgets
------------

The table gives the maximum input and output delay of each port group, and every minimum is 0 ps. Each budget counts
from the mean clock arrival at the block's registers. The top's registers that talk to a port therefore have to be
clocked at that arrival, which is what the early clock at the block's pin gives. The block is timed with a
``BUFx2_ASAP7_75t_R`` driver on each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - functional mode
     - shift mode
   * - ``fd_``
     - west
     - ``clk``
     - 450 ps
     - 5 ns
   * - ``tl_``
     - east
     - ``clk``
     - 650 ps
     - 5 ns
   * - ``lf_``, ``cr_``
     - north
     - ``clk``
     - 400 ps
     - 5 ns
   * - APB
     - south
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - south
     - ``pclk``
     - hold only
     - 5 ns
   * - ``scan_in[1]`` to ``[15]``, ``scan_out[1]`` to ``[15]``
     - south
     - ``clk``
     - hold only
     - 5 ns

In the functional mode the scan ports are timed for hold alone, because their paths only matter while
``scan_enable`` is high. ``test_mode`` is static in both modes and is held by case analysis, as is ``scan_enable`` in
the functional mode. In the shift mode the value of ``scan_enable`` is set on the SE pins of the scan flops and not on
the port, because OpenSTA passes no clock through a clock gate whose test enable is held at 1. The gates' test enable
is left free, so the clock reaches every register in both modes. The port then reaches the test enable of each clock
gate, and the constraints bound that tree by one core cycle from the ``clk`` pin, as a static control with no hold
relation.
The transaction layer samples the ``tl_`` outputs unregistered and returns ``tl_ready`` late. Inside the block
``tl_ready`` drives only the head pointer and the two entry flags of the egress stage, and the ``tl_`` outputs come
from the two output entries through one multiplexer whose select is a register.

The Liberty views model the functional mode. Their arcs count from the ``clk`` and ``pclk`` pins and so contain the
block's insertion delay, and they already carry the block's 5% on-chip variation, so the top must not derate the
``rde_top`` cell again. The views leave out the drivers that the block's constraints put on the inputs, because
write_timing_model would add the clock driver's delay to every arc.

A clock-to-output arc in either view is the late arrival at the output at that corner, also in the FF view. The
earliest arrival can be well below it, most of all on the ``tl_`` outputs, where the multiplexer's select and its data
come from different registers. A hold check of the top against the FF view is therefore optimistic at the block's
outputs by up to the margin in the table at the end of this page. The top should time hold at those outputs flat,
with the block's netlist and SPEF, or keep that margin.

Scan and test
-------------

Scan shift runs at 100 MHz on both clocks with ``scan_enable`` high, which also opens every clock gate. ``test_mode``
high makes the reset pins reach the registers directly for capture. Both must be low in functional operation. There
are 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each inside one clock domain. Chain 0 holds the ``pclk``
registers, and chains 1 to 15 share the ``clk`` registers about equally. The reset synchronizer flip-flops are not
scanned. The scan flops have only an inverted output, so a chain inverts the data when it has an odd number of
inverting stages. ``make scan-shift`` traces the chains of the routed netlist and writes each chain's length and
inversion to build/scan_shift/chains.txt, and the table below gives them for the last routed run. The hand-off has no test
patterns.

Memories
--------

The block holds 15 SRAM macros: three ``fakeram_256x64``, eight ``fakeram_256x128``, two ``fakeram7_64x256`` and two
``fakeregfile_128x64``. Their Liberty views are typical only (0.7 V, 25 C), so the block uses them at both corners
with a 10% derate, and every figure of the block that involves a macro is an estimate. This covers the setup and hold
slack of the paths into and out of the macros, the clock tree's balance against the macro clock pins, the power and
the IR drop, for which each macro is budgeted at 2 mW more than its Liberty power. No timing path runs between a port
and a macro, so the port arcs of the block's Liberty views rest on the standard cells alone.

The macros have a LEF and no layout. In the GDS view they are empty cells under their own names, which the top
replaces with the real memories' layouts before DRC and LVS. With real memories the block has to be timed again,
because its internal figures rest on the models.

Views and the runs that make them
---------------------------------

``make views`` builds both view sets, ``make rde-views`` the set of ``rde`` and ``make eco-views`` the set of
``rde_eco``. Each comes from the routed database of its own build and from nothing else: build/flow/final.odb, which
``make route`` ends with, and build/eco/flow/final.odb, which ``make eco-flow`` ends with. The views go into the folder
``views`` beside that database, that is build/flow/views and build/eco/flow/views, under the same names in both.
Each text view begins with a comment naming the make target, the script and the database that wrote it.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout
     - ``rde_top.gds``
     - flow/gds.py, from a DEF that flow/view_layout.tcl writes from the database
   * - abstract
     - ``rde_top.lef``
     - flow/view_layout.tcl, ``write_abstract_lef -bloat_occupied_layers``
   * - netlist
     - ``rde_top.v``
     - flow/view_layout.tcl, ``write_verilog`` without tap and filler cells
   * - parasitics
     - ``rde_top_slow.spef``, ``rde_top_fast.spef``
     - flow/view_timing.tcl, one session for each corner; ASAP7 has one set of extraction rules, so both files hold
       the same parasitics
   * - timing
     - ``rde_top_slow.lib``, ``rde_top_fast.lib``
     - flow/view_timing.tcl, ``write_timing_model`` in a session that loads that corner alone, on the functional
       constraints without their input drivers
   * - constraints
     - ``rde_top_func.sdc``, ``rde_top_shift.sdc``
     - flow/view_sdc.tcl, ``write_sdc`` from a session with both corners and both SPEF files loaded, after it has read
       constraints/rde_func.sdc or constraints/rde_shift.sdc

The view constraints are the mode's own constraints as OpenSTA holds them after reading them on the routed block.
Every port budget then refers to the register whose clock arrival lies nearest the mean at both SS and FF, by name,
so the file sources nothing and uses no variable. They read back in OpenSTA on the view netlist without a warning.

``scripts/check_views.sh`` compares a view set with its database: the LEF outline and pins against the database, the
ports of the netlist and of both Liberty views, the clock arcs of ``clk`` and ``pclk``, fast against slow
clock-to-output, each clock-to-output arc against the late arrival that OpenSTA computes on the view netlist and SPEF,
and the readback of both SDC views at both corners, which fails on any finding of ``check_setup`` and on any register
clock pin that does not see both edges of its clock. It is our own check of the hand-off, not part of the sign-off.

Figures of the last routed run
------------------------------

Neither level is signed off: our clock check fails at SS on both, and ``rde_eco`` misses its goals on the size of
the change (README, *Targets*). These figures come from the final database of ``rde`` of flow 27116ec (RTL frozen
at e17b9d6; run record *The shift enable's bound, port paths against the new mean clock arrival, and sign-off of
rde*) and from its views in build/flow/views, read by ``scripts/check_views.sh`` (CHECK-VIEWS PASS) and
``scripts/clock_skew.sh``. The ``rde_eco`` column comes from the ECO's final database built on that database of
``rde`` (same run record): sign-off's figures and our clock check. The ECO's views were written but not read by
``scripts/check_views.sh``, so the figures that come from the views are not given for it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rde``
     - ``rde_eco``
     - source
   * - run record and commit
     - *The shift enable's bound, port paths against the new mean clock arrival, and sign-off of rde*, 27116ec
     - the same run record, 27116ec
     -
   * - ``clk`` insertion delay, min to max at SS and at FF
     - clock tree paths of the views: 239.8 to 402.7 ps at SS, 155.2 to 258.1 ps at FF; at the registers 370.0 to
       488.9 ps at SS and 208.3 to 295.7 ps at FF
     - not read
     - Liberty views, ``scripts/check_views.sh``; ``scripts/clock_skew.sh``
   * - ``clk`` register skew at SS and at FF
     - 118.9 ps and 87.4 ps (our target 100 ps, missed at SS); every macro clock pin 0 to 100 ps ahead of its 16
       nearest registers at both corners (``u_completion.g_count[0]`` write clock 25.1 ps at SS, ``g_list[6]`` 8.4 ps
       at FF, the least)
     - 115.0 ps and 86.1 ps (missed at SS)
     - ``scripts/clock_skew.sh``
   * - clock-to-output at 10 fF, SS and FF
     - ``clk`` 480.3 to 679.7 ps at SS, 274.5 to 408.3 ps at FF; ``pclk`` 208.4 to 315.7 ps at SS, 117.3 to 162.4 ps
       at FF
     - not read
     - Liberty views, ``scripts/check_views.sh``
   * - earliest output arrival below the FF view (hold margin at the outputs)
     - up to 165.1 ps on ``clk``, 22.8 ps on ``pclk``
     - not read
     - ``scripts/check_views.sh``
   * - largest setup and hold at the inputs, SS and FF
     - ``clk`` setup 117.7 ps and hold 252.5 ps at SS, 59.8 ps and 159.2 ps at FF; ``pclk`` setup 255.2 ps and hold
       -53.1 ps at SS, 127.7 ps and -19.9 ps at FF
     - not read
     - Liberty views, ``scripts/check_views.sh``
   * - worst setup and hold slack by mode and corner
     - setup +3.5 ps at SS, +88.2 ps at TT, +122.8 ps at FF (shift mode +63.7 ps at SS); hold +3.2 ps at FF, +3.7 ps
       at TT, +7.0 ps at SS, in both modes
     - setup +2.0 ps at SS, +89.2 ps at TT, +122.7 ps at FF (shift mode +63.7 ps at SS); hold +3.2 ps at FF, +3.7 ps
       at TT, +6.9 ps at SS
     - ``signoff run``, slack
   * - port skew over the ``clk`` port registers, SS, TT and FF
     - 47.5, 43.3 and 42.1 ps (at most 50 ps)
     - 47.5, 43.3 and 42.0 ps
     - ``signoff run``, clocks
   * - block's own IR drop, ``VDD`` and ``VSS``, and the top's share of 3%
     - 0.84% (5.85 mV) on ``VDD`` and 0.99% (6.92 mV) on ``VSS``, static, with ideal supplies at the M9 pins;
       2.2% and 2.0% of the 3% are left for the grid above
     - 0.84% and 0.99%
     - ``signoff run``, ir
   * - power on the sustained workload at TT
     - 100.9 mW
     - 101.0 mW
     - ``signoff run``, power
   * - scan chain lengths and inversions
     - chain 0 on ``pclk``: 82 registers, 82 inversions; chains 1 to 15 on ``clk``: 912 registers and 912 inversions
       each
     - not run on its netlist
     - build/scan_shift/chains.txt
