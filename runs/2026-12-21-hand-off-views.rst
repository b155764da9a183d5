Hand-off views on the second routed database
============================================

The view rules of commit 7ace431 were run on a copy of the routed database of the second routed run (run record
*Second routed run*, flow of 25c6f10, RTL of a1006e5), with 3 threads. ``make rde-views`` took 7 minutes.
``make eco-views`` ran on a link to the same database at build/eco/flow/final.odb, because the ECO's own routed
database is not built yet, so it only shows that the rules work for a second folder. That database was written after
an extraction that rewrote its wires, so these figures test the views and decide nothing about sign-off.

One corner a session
--------------------

The view session already loaded one corner. ``flow/corners.tcl`` defines only the corner named in ``VIEW_CORNER``,
and the view rule sets it. The session now also stops when more than one corner is loaded. To see what the rule
prevents, we wrote a fast view by hand in a session with both corners and both SPEF files loaded
(``write_timing_model -scene fast``). Its clock-to-output at 10 fF was 442 to 640 ps, against 275 to 398 ps from the
session with FF alone and 477 to 671 ps at SS. That view is still faster than the slow one everywhere, so a test of
fast against slow alone does not catch it. ``scripts/check_views.sh`` therefore also compares each clock-to-output arc
with the late arrival that OpenSTA computes at the output on the view netlist and SPEF, with the port drivers left out
as in the view session. The good views lie within -15 to +7 ps of it at FF and -23 to +16 ps at SS. The view written
with both corners lay 64 to 248 ps above it.

What the timing views hold
--------------------------

A clock-to-output arc is the late arrival at its corner, also in the FF view. The early arrival lies up to 134 ps
below the FF arc on the ``clk`` outputs (the ``tl_data`` bits, whose multiplexer select and data come from different
registers) and up to 24 ps below it on the ``pclk`` outputs. A top that checks hold against the FF view is therefore
optimistic at the block's outputs, which the *Integration notes* now say. The arcs carry the block's derates. With the
derates left out of the OpenSTA session, the SS arcs lie 25 ps above its late arrivals on average, against 3 ps below
with them.

By hand, not in the check, we also compared the input arcs with OpenSTA, each input driven from the clock pin with no
input delay. The setup arcs lay -9 to +25 ps from OpenSTA's figure at SS and +7 to +27 ps at FF, and the hold arcs
-23 to +5 ps at SS and -9 to +7 ps at FF. The largest differences were on the setup arc of ``presetn``, whose path
has only a maximum delay, and on the hold arc of ``lf_data[127]``. No timing path ran between a port and a macro.

Constraints
-----------

The SDC views are written from a session with both corners and both SPEF files loaded. Each port budget then refers to
one register: ``u_map_front.copy[989]_reg/CLK`` for ``clk`` in the functional mode,
``g_agu[0].u_agu.second_skip_reg/CLK`` for ``clk`` in shift mode, where OpenSTA counts no register behind a clock
gate, and ``apb_wdata[25]_reg/CLK`` for ``pclk``. Measured in a session with one corner, each ``clk`` register lay
within 0.3 ps of that corner's mean, at SS and at FF, so one file serves both corners. Each macro library is read once
a corner, and write_sdc repeated each macro derate in an order that changed from run to run, so the session keeps one
copy of each, sorted. The views of ``rde`` and of the link at build/eco/flow are then the same except for their first
line.

.. list-table::
   :header-rows: 1

   * - readback on the view netlist and SPEF
     - setup WNS (ps)
     - hold WNS (ps)
     - warnings while reading
   * - func at SS
     - -0.2
     - +1.6
     - 0
   * - func at FF
     - +134.5
     - -8.1
     - 0
   * - shift at SS
     - +61.1
     - +18.3
     - 0
   * - shift at FF
     - +422.3
     - +5.1
     - 0

The functional figures are those of the sign-off on this database (setup -0.24 ps at SS, hold -8.1 ps at FF). In
shift mode OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so ``check_setup`` finds
11,930 unconstrained endpoints there, as in CI, and the sign-off's -8.1 ps at FF in shift mode lies behind such a gate.
The mode's own constraints read on the same netlist gave +5.0 ps for the hold at FF, against +5.1 ps from the view.

The GDS view is the same layout as build/flow/final.gds by KLayout's ``LayoutDiff``, and the netlist view is
build/flow/final.v with the generated line in front of it.

Check
-----

.. list-table::
   :header-rows: 1

   * - figure, good views
     - SS
     - FF
   * - ``clk`` clock tree, min to max
     - 295.4 to 429.1 ps
     - 181.4 to 287.6 ps
   * - ``clk`` clock-to-output at 10 fF
     - 477.0 to 671.1 ps
     - 275.4 to 397.7 ps
   * - ``pclk`` clock-to-output at 10 fF
     - 206.5 to 289.9 ps
     - 115.7 to 151.1 ps
   * - largest ``clk`` setup and hold arc
     - 122.9 ps, 266.9 ps
     - 67.2 ps, 170.7 ps
   * - LEF
     - 1,011 pins, 1,058 shapes, all equal to the database
     -
   * - ports without an arc
     - 39: ``scan_enable``, ``test_mode``, 32 tied header bits and ``fd_offset[4:0]``
     -

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``fd_valid`` moved one M4 track in the LEF
     - FAIL, 1 pin with other shapes
   * - ``tl_ready`` removed from the SS view
     - FAIL, Liberty ports differ from the database
   * - FF view written with both corners loaded
     - FAIL, 952 clock-to-output arcs more than 30 ps from the late arrival
   * - reference pin written with a module's pin name
     - FAIL, ``Warning 363 ... pin 'u_map_front/copy[989]_reg/CLK' not found``
   * - constraints/rde_shift.sdc as the shift view
     - FAIL, does not stand alone (``source /opt/signoff/sdc.tcl``)
   * - view session with both corners loaded
     - stops with ``views: 2 corners loaded for the fast view``

Not checked
-----------

The views of the ECO's own routed database and of the closing run of either design were not built. No top-level run
has read the views. The input arcs were compared with OpenSTA only by hand, and only in the functional mode. The
GDS view was compared with the flow's own stream, not checked by a deck, and its macros are empty cells.
