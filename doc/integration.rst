Integration notes
=================

Atikokan-RDE is delivered as a flat hard block (``rde_top``) for the controller's top level. This page lists what the
top must provide and what it can rely on. Port behaviour and registers are in the interface description.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``clk``
     - 1.0 GHz core clock, from the south edge near the middle; the block's own tree starts at the pin
   * - ``pclk``
     - 100 MHz APB clock, unrelated to ``clk``
   * - ``rst_n``
     - asynchronous to ``clk``; must stay low for at least three ``clk`` cycles with the clock running
   * - ``presetn``
     - asynchronous to ``pclk``; must stay low for at least three ``pclk`` cycles with the clock running

Each reset is sampled by two flip-flops in its own domain, so it acts two edges after the pin changes. The two
resets may be used alone or together.

Port timing
-----------

Budgets are set against the mean clock arrival at the block's registers, with a ``BUFx2_ASAP7_75t_R`` driver and a
10 fF load on each port.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - clock
     - input and output delay (func)
   * - ``fd_``
     - west
     - ``clk``
     - 450 ps
   * - ``tl_``
     - east
     - ``clk``
     - 650 ps
   * - ``lf_``, ``cr_``
     - north
     - ``clk``
     - 400 ps
   * - APB
     - south
     - ``pclk``
     - 5 ns
   * - ``scan_``, ``test_``
     - south
     - ``clk``, ``pclk``
     - 5 ns in shift mode

The transaction layer samples the ``tl_`` outputs unregistered and returns ``tl_ready`` late. Inside the block
``tl_ready`` drives only the head pointer and the two entry flags of the egress stage. The ``tl_`` outputs come
from the two output entries through one multiplexer, whose select is a register.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_enable`` high. ``test_mode`` high makes the reset pins reach
the registers directly for capture. There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each inside one
clock domain. The reset synchronizer flip-flops are not scanned.

Power
-----

The supplies ``VDD`` and ``VSS`` are M9 straps of the block's M8 and M9 mesh, which the top's grid must strap over.
The straps are 1.6 um wide, and each net has one every 10.8 um. Signal routing uses M2 to M7, so the top may route
over the block on M8 and M9 only between the supply straps. The static IR drop limit of 3% per rail applies to the
sum of the top's drop and the block's own, so the top must leave the block its share. The block's own drop, fed at
its pins, is at most 1% at 99.9 mW, so the top may take up to 2%.
