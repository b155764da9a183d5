Atikokan-RDE specification
==========================

Atikokan-RDE is the read-data host transfer engine of an NVMe SSD controller. Decoded flash data returns out of order
as 256-bit beats, each tagged with a command slot and a byte offset. The engine looks up the command's buffer
description (PRP or SGL), maps each byte to a host address, cuts the data into memory write TLPs of at most 256
bytes, rotates the bytes onto their host lanes and sends the TLPs on the east port to the PCIe transaction layer. When
every byte of a command has left, a completion record goes out on the north port. The block is flat, in ASAP7, with
a 1.0 GHz core clock and a 100 MHz APB clock. What is visible at the ports and registers is in the interface
description, which is the reference for verification.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - macros
   * - ingress
     - ``rde_ingress``
     - input register, run detection, sequence numbers, credit-based ``fd_ready``
     -
   * - list write
     - ``rde_list_write``
     - ``lf_`` port, ordering against beats of the same slot, word C hand-off to completion
     -
   * - mapping front end
     - ``rde_map_front``
     - armed bits, context and list reads, run registers, SGL start offsets, PRP page index, entry select
     - 3 context, 8 list
   * - address generation
     - ``rde_agu`` (``AGU_COUNT`` copies)
     - host address and cut of each piece, descriptor and alignment checks
     -
   * - TLP builder
     - ``rde_tlp_build``
     - TLP start and end, header, egress queue, credits
     -
   * - staging
     - ``rde_staging``
     - 128-beat data buffer
     - 2 staging
   * - rotator
     - ``rde_rotator``
     - byte rotation onto host lanes, join of the previous tail, strobes
     -
   * - egress
     - ``rde_egress``
     - two output entries, head pointer, departures
     -
   * - completion
     - ``rde_completion``
     - per-slot counts, forwarding, record FIFO, record credits
     - 2 count
   * - registers
     - ``rde_apb``, ``rde_csr``
     - APB slave in ``pclk``, handshake crossing, registers and counters in ``clk``
     -

Memories, clock gates and synchronizers sit behind the wrappers ``rde_sram_256x64``, ``rde_sram_256x128``,
``rde_sram_64x256``, ``rde_sram_128x64``, ``rde_clock_gate``, ``rde_sync`` and ``rde_reset_sync``.

Data flow
---------

A **run** is a sequence of beats of one slot with consecutive offsets accepted in consecutive cycles. A **piece** is
the part of one beat that maps to one contiguous host range inside one page or descriptor. A beat has one piece, or two
when it crosses a page end (PRP) or a descriptor end (SGL).

The ingress registers each beat at the west pins, numbers it for the staging buffer and marks whether it continues
the previous beat's run. The data goes straight into staging, and from then on only the beat's tags travel down the
mapping pipeline.

The mapping front end keeps a 256-bit armed vector in flops. Word C sets a slot's bit, and the slot's completion
record and the core reset clear it. A beat of an unarmed slot is dropped at stage 2. On a slot miss the three
context macros and all eight list banks are read in the same cycle at address ``fd_slot``. Reading every bank removes
the dependent context-then-bank read from the latency, and later beats of the same slot read no macro at all, which
leaves the banks free for list writes. The macro outputs load the run register R at stage 3. R is copied into R2 at
stage 4 with the SGL descriptor start offsets, and each beat selects its entries from R2 at stage 5. A beat therefore
never sees data that the next beat's miss has just loaded (DR-1).

Beats are dealt to the AGUs in turn. An AGU has one adder and one set of cut comparators, used for the first piece in
its first cycle and for the second piece in its second. Two AGUs give one beat per cycle, and both deliver at the same
depth, so beats stay in order. A beat whose second piece would be followed by a third (an SGL descriptor shorter than
32 bytes that is not the command's last) is not written from that descriptor end on, and its bytes count with status
``SGL_SHORT``.

The TLP builder decides at stage 8 where TLPs start and end, piece by piece, from the pieces' limits, their host
addresses, the next beat's run flag and the number of beats the open TLP has drawn from. A piece that contains a
256-byte host boundary ends one TLP there and starts the next (a split). The header's length field is filled in at
stage 10, when the run flags of the seven beats behind the first are known (DR-10). Entries go into the egress queue,
one per piece. Pieces that are not written enter the queue as count-only entries.

The rotator turns each piece by its host address minus its lane, joins it with what the previous piece left for the
same output beat, and makes the strobes. A misaligned TLP has one more output beat than pieces, which takes one
extra cycle at its end. The egress stage has two output entries at the east pins. A beat is written into the
free entry, and the pins show the entry at the head through a multiplexer whose select is a register. While
``tl_valid`` is high and ``tl_ready`` low the head entry holds, and the other entry catches the beat already on its
way, so the queue sees a registered ready. ``tl_ready`` moves only the head pointer and the two entry flags, because
the 1 ns budget leaves it 350 ps inside the block, too little for an enable tree over 416 flops.

Every departure is counted at the egress stage in queue order, at most one a cycle: a TLP's last beat when
``tl_ready`` accepts it, or a count-only entry when it reaches the egress stage, where it takes one cycle with
``tl_valid`` low (DR-4). The count lives in one of two 1R1W macros chosen by ``slot[0]``. The update is read,
subtract, write over three cycles, with forwarding from the two updates in flight. When the count reaches zero the
record goes into a 16-entry FIFO for the ``cr_`` port.

Pipeline and latency
--------------------

The target is at most 13 cycles from a beat at the west pins to its first TLP beat at the east pins. The stage-1
register of a beat accepted at edge ``t`` is loaded at that edge, and stage ``k`` at edge ``t + k - 1``, so the
egress register at stage 13 is accepted at edge ``t + 13``.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - 1
     - ingress
     - input register, run flag, sequence number
   * - 2
     - map front, staging
     - armed check, hit test, context and list read on a miss, staging write
   * - 3
     - map front
     - run register R loaded from the macro outputs
   * - 4
     - map front
     - R2 with the SGL start offsets, PRP page index
   * - 5
     - map front
     - entry select of the beat's region and the next
   * - 6, 7
     - AGU
     - first and second piece
   * - 8
     - TLP builder, staging
     - TLP start, end and split per piece, queue entry, staging read on a read cycle
   * - 9
     - staging
     - staging read otherwise
   * - 10
     - TLP builder, staging
     - header length, staging data in the read register
   * - 11, 12
     - rotator
     - rotate, join, strobes, header
   * - 13
     - egress
     - output entries at the east pins

An aligned 256-byte TLP needs the run flags of seven later beats. When its first beat is at stage 10 the seventh is
at stage 3, past the stage-2 armed check, so its flag is final. A misaligned TLP that would need a ninth input beat
is cut one beat early, which costs efficiency on misaligned transfers only.

The pipeline up to stage 8 never stalls. The ingress accepts a beat only while it holds a staging entry and two
egress-queue entries for it. The spare queue entry returns at stage 8, the others when their entries leave the
queue, and the staging entry when the beat's last piece has left the rotator. With one beat a cycle, eight beats in
stages 1 to 8 hold 16 queue entries, so the 32-entry queue leaves room for a short backlog without slowing the input
(DR-6).

Staging
-------

Beat sequence number ``s`` (modulo 128) lives in staging macro ``s[0]`` at address ``s[6:1]``. Each macro does one
access a cycle. Writes and reads alternate cycles, and a beat that reaches stage 2 on a read cycle waits one cycle
in its macro's write register. Each macro has its own read address. In a read cycle the beats at stages 8 and 9 are
fetched, and they always lie in different macros, so the read register holds each beat's data at its stage 10 in
both arrival phases (DR-2). Under backpressure reads follow the queue head instead.

Completion and records
----------------------

Each slot's count word holds the remaining bytes [23:0], the bytes written to the host [47:24] and the status
[51:48]. Word C enters the read-modify-write pipeline as an update that sets the remaining count to the length, in a
cycle with no departure. An init that has waited 16 cycles stops the queue from releasing further departures until
it has entered. An update that would go below zero leaves the count at zero, sets ``STATUS.overrun`` and posts no
record.

The last entry of a TLP, or a count-only entry, leaves the queue head only with a record credit. A credit returns
when its update posts no record (the count stays above zero, or an overrun), or when its record leaves on ``cr_``.
Sixteen credits match the 16-entry FIFO, so no record is lost while ``cr_ready`` is low (DR-3). Because departures
are counted at the east port and the egress is in order, a record never passes a write of its command.

Clocks and resets
-----------------

``clk`` and ``pclk`` are unrelated. Registers live in the ``clk`` domain. The APB slave holds each request in
``pclk`` and passes it over a four-phase request and acknowledge level pair through two-flop synchronizers, so the
address and data cross as held, qualified data. ``pready`` stays low until the acknowledge returns, and a new request
starts only after the acknowledge has fallen (DR-8).

Each reset pin is sampled by two plain flip-flops in its own domain, and every other register uses a synchronous
reset because the ASAP7 scan flops have none. Both edges of the reset are therefore timed, and an assertion just
before a clock edge cannot catch half of a register group. In test mode the pin replaces the synchronized reset.

Test
----

Every register except the reset synchronizers is scanned, in 16 chains stitched by placement, each inside one clock
domain. Clock gates are ICG cells behind ``rde_clock_gate`` on the wide registers (staging write registers, run
register, egress queue, rotator), with the test enable tied to ``scan_enable``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - access
   * - context store
     - ``fakeram_256x64``
     - 3
     - words A, B and C; read on a slot miss, written by ``lf_index`` 8 and 9
   * - list cache
     - ``fakeram_256x128``
     - 8
     - bank = line, address = slot; read on a slot miss, all banks at once
   * - staging
     - ``fakeram7_64x256``
     - 2
     - alternate write and read cycles
   * - completion counts
     - ``fakeregfile_128x64``
     - 2
     - 1R1W, read-modify-write per departure

Reads win over list writes. A write waits for a cycle in which its macros are not read, and after 16 cycles of
waiting the ingress inserts one idle cycle for it. The Liberty views of the macros are typical only (0.7 V, 25 C),
so every macro carries a 10% derate at every corner, and timing figures that depend on them are estimates. The
models of ``fakeram7_64x256`` and ``fakeregfile_128x64`` are the project's own, with the LEF's pins.

Floorplan
---------

The outline follows from the first synthesis count and is then kept. With three AGUs synthesis gives 45,186 cells
of 7,013 um2 (by their LEF outlines), and the 15 macros cover 17,017 um2. At 52% starting utilization (cells and
macros over the core) the core needs 46,210 um2. The north band holds ten macros of 16.72 um and five 15 um channels,
242.2 um in all, and needs a strip of at least 15 um east of it for the egress column (DR-11), so the core width is
the larger of sqrt(1.5 A) = 263.3 um and 257.2 um. The core is therefore 263.3 x 175.5 um (650 rows), with a 2.16 um
margin to the die on every side.

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - north band, top 84 um
     - context store at the north-west (a facing pair, the third macro 2.16 um under the mirrored one), then the eight list
       banks as four facing pairs with 15 um channels, back to back; the run registers and AGUs sit in and below the
       channels
   * - east strip, 21.1 um
     - egress register column, with ``tl_ready`` at the middle of the east edge
   * - south band
     - ingress at the west edge, staging pair flush with the south edge west of the middle, rotator and egress
       queue east of it, completion macros at the east end under the list cache near the ``cr_`` pins, APB and
       registers at the south-west

A mirrored macro (MY) has its pins on the east side, an unmirrored one (R0) on the west, so each pair's pins face
its channel. The third context macro is one 2.16 um step of both the row and the M4 pin grids below the macro above
it. Stacked flush, the upper macro's lowest pin had no room on M4 beside the lower macro's edge, and it left the one
marker of the first routed run. Rows shorter than 14 um beside a macro get no tap cells, which is why the macros of the north band and
the staging pair are flush with the core edges.

Pins follow the data flow: ``fd_data`` on the southern half of the west edge and the ``fd_`` tags and handshake on
its northern half, ``tl_`` on the east edge in bit order, ``lf_`` on the north edge over the context store and list
cache, ``cr_`` at the north-east, and APB, test, ``clk`` and ``rst_n`` on the south edge. East and west pins use M4
and M6, north and south pins M5 and M7.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width and pitch of a VDD and VSS pair
   * - M1, M2
     - rails along the rows
     - 0.018 um
   * - M4
     - the macros' own supply stripes
     - 0.096 um every 0.768 um
   * - M5
     - straps over the cells, and the macro grid's straps over each macro
     - 0.12 um every 5.4 um, and every 2.16 um over a macro
   * - M6
     - straps over the cells, and the macro grid's straps over each macro
     - 0.288 um every 10.8 um, and every 5.4 um over a macro
   * - M7
     - straps
     - 0.544 um every 5.4 um
   * - M8, M9
     - mesh, whose M9 straps are the block's supply pins
     - 1.6 um every 10.8 um

The grid is sized from a budget of the static drop at the corner of the power check (TT, 0.7 V, 25 C). The workload
run takes 99.9 mW, so each rail carries 143 mA. The macros take 78.0 mW of it, their Liberty power plus the 2 mW
that the limits add to each. A completion macro draws 7.5 mW (10.7 mA) on 8.36 x 33.6 um, about 38 uA/um2, and each
of the other 13 macros 4.8 or 4.9 mW. The standard cells take 21.9 mW, about 1 uA/um2 on average.

The limit is 3% of 0.7 V, 21 mV on each rail. We split it over the four parts of the path from a load to the M9
pins. The last column gives the worst share of each part that the sign-off's own current file shows on the routed
design with this grid.

.. list-table::
   :header-rows: 1

   * - part
     - layers
     - budget
     - worst on the routed design
   * - top mesh
     - M8, M9 and the vias from M7
     - 4 mV
     - 1.6 mV (VSS, completion macro)
   * - straps
     - M5 over the cells, M6, M7 and the vias between them
     - 7 mV
     - 3.3 mV (VSS, completion macro)
   * - rails
     - M1, M2 and the via stacks up to M5
     - 5 mV
     - 4.0 mV (VSS, a macro clock buffer in the top row)
   * - macro connections
     - M4 stripes inside the macro, the vias to M5 and the macro grid's M5 straps
     - 5 mV
     - 2.7 mV (VDD, completion macro)
   * - whole path
     -
     - 21 mV
     - 4.9 mV on VDD, 6.9 mV on VSS, both at ``u_completion.g_count[1]``

The M9 straps are the block's pins and the sign-off feeds them as ideal supplies, so the top mesh drop is the run
along M8 to the nearest M9 strap. A 1.6 um M8 strap has 0.25 ohm per um. At a pitch of 10.8 um for both layers a
completion macro feeds three M8 straps with about 3.6 mA each, which run at most 5.4 um each way to an M9 strap, so
the top mesh stays under 2.4 mV.

The macro grid's M6 straps end at the macro, so M7 has to cross every macro with a strap of each net. The narrowest
macro is 8.36 um wide and a pair spans 1.63 um, which sets the M7 pitch to 5.4 um. M7 then runs at most 5.4 um to an
M8 strap. One or two M7 straps of each net cross a completion macro. A single one carries about 320 uA per um of the
macro's height, and with 0.74 ohm per um it drops at most about 3.4 mV in the middle of a 10.8 um run between M8
straps. Over the cells a strap of pitch P and run L drops ``j P L^2 r / 8`` under a load of j per um2 and a
resistance of r per um. At three times the average load, M5 straps every 5.4 um with runs of 10.8 um and M6 straps
every 10.8 um with runs of 5.4 um drop about 1 mV together.

The rails end at each macro's halo, where the core's M5 straps stop, so a row beside a macro is fed from one side
only. With M5 every 10.8 um a trial of this grid gave 6.8 mV in the rails under a macro clock buffer beside a
completion macro, so M5 over the cells is every 5.4 um, which halves the longest one-sided rail.

Over each macro its own grid puts M5 straps every 2.16 um, four pairs over a completion macro, eight over a list or
context macro and sixteen over a staging macro. Each strap joins every M4 stripe of its net through a two-cut via of
5.9 ohm, so the current leaves the middle of a macro along at most about 1 um of M4. The grid's M6 straps every
5.4 um join these straps to the M7 straps. The grid finds the macros by their master names, and its M5 offset keeps
every strap off the ends of the M4 stripes on all three macro widths.

The straps take these shares of the signal tracks. A track counts as taken where a minimum wire on it would come
closer to a strap than the wide-metal spacing of 0.072 um. The last column is the signal demand over the tracks that
the straps leave free, from the global route on this grid, which has no overflow.

.. list-table::
   :header-rows: 1

   * - layer
     - tracks taken over the cells
     - over the macros
     - over the core (former grid)
     - signal demand
   * - M5
     - 8.3%
     - 22.5%
     - 13.5% (4.5%)
     - 13.4%
   * - M6
     - 7.5%
     - 14.8%
     - 10.2% (4.4%)
     - 27.5%
   * - M7
     - 26.7%
     - 25.8%
     - 26.4% (7.1%)
     - 2.2%

M7 carries almost no signal wire, so it takes the largest share. Signal routing uses M2 to M7, and M8 and M9 carry
only the supplies. Strap widths and via shapes are the ones that passed the DRC deck on the first routed run. The vias
between M6 and M7, in both grids, and between M8 and M9 are placed at a cut pitch of 0.078 and 0.114 um, because the
default via arrays break the via spacing rules there.

Clocks
~~~~~~

``clk`` has one tree from the south pin. The SRAM clock pins are balanced on the register tree rather than on a tree
of their own, so that each macro's read data meets the registers that capture it without a skew between two trees.
Each macro clock pin has its own buffer beside the macro, fed from the net two levels above the nearest register, so
that the long wire to the pin does not load the register leaves. ``pclk`` has a short tree at the south-west, where
the APB slave sits.

The tree builder places a clock gate ahead of its registers by the depth of the subtree below it, about 160 ps for a
gate over 400 flops. A gate's enable must therefore settle well before the edge at the registers, so every gate is
enabled from registers, never from a late input such as ``tl_ready``.

The tree builder balances a gate's branch only coarsely against the free registers. On the first routed run the
egress entries, which are port registers, came 40 ps before the mean and the run registers up to 60 ps after it, and
the worst setup path ran from a late run register to an early AGU register. After the tree is built, a gate whose
registers come more than 15 ps before the mean arrival of all registers gets a delay buffer in front of its clock pin,
and one whose registers come more than 15 ps after it takes its clock from one level further up the tree, up to four
steps a gate.

The tree builder and the placement estimates take every clock wire to have the resistance of M5. Routed freely, 53%
of the clock wire went onto M2 and M3, and the arrivals after routing differed from the estimates by -47 to +34 ps,
so clock nets are routed on M4 to M7, which have the same or less resistance.

The skew target follows from the cycle. At SS a stage has 1000 ps. The constraints take 30 ps of uncertainty, a
scan flop takes about 90 ps from clock to output and 40 ps of setup, and the 5% derate on a tree of about 400 ps
costs up to 40 ps where launch and capture part at the root. The longest stages, the entry select and the AGU cut,
were laid out for about 700 ps of logic and wire, which leaves 100 ps between the earliest and the latest register.
We therefore hold the ``clk`` registers to a skew of 100 ps, and the tree to an insertion delay of 500 ps, half the
period, which the chip's clock tree has to match at the block's clock pin.

A macro clock pin is designed to come ahead of its neighbours, since its buffer hangs one level above theirs. It must
not come after them, because every macro input needs about 50 ps of hold, and it must not come more than the
register skew target ahead, since its own read and write paths are register paths like any other. Each macro clock
pin is therefore held to 0 to 100 ps ahead of the mean of its 16 nearest registers. ``pclk`` is held to 200 ps of
skew and 1000 ps of insertion. ``scripts/clock_skew.sh`` measures all of these at each corner on the routed design.

RTL freeze
----------

The RTL is frozen as of commit a1006e5, the last change that the clock-tree reports called for (the egress output
entries and the registered run successor in the ingress). Any later change to rtl/ needs a reason from a timing or
sign-off report, a review finding or a failing test, and its commit names that reason.
