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
     - input register, run detection, sequence numbers, credit-based ``fd_ready``, send history and passes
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
     - host address and cut of each piece, descriptor and alignment checks, decision on a further pass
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
the part of one beat that maps to one contiguous host range inside one page or descriptor. A beat has one piece for
each page or descriptor that it touches. A PRP beat has at most two, because a page is at least 4 KiB long. An SGL
descriptor can be as short as one byte, so an SGL beat can have up to nine (see Passes).

The ingress registers each beat at the west pins, numbers it for the staging buffer and marks whether it continues
the previous beat's run. The data goes straight into staging, and from then on only the beat's tags travel down the
mapping pipeline.

The mapping front end keeps a 256-bit armed vector in flops. Word C sets a slot's bit, and the slot's completion
record and the core reset clear it. A beat of an unarmed slot is dropped at stage 2. On a slot miss the three
context macros and all eight list banks are read in the same cycle at address ``fd_slot``. Reading every bank removes
the dependent context-then-bank read from the latency, and later beats of the same slot read no macro at all, which
leaves the banks free for list writes. The macro outputs load the run register R at stage 3. R is copied into R2 at
stage 4 with the SGL descriptor start offsets, and stage 4 also compares the beat's offset with those offsets. Each
beat selects its entries from R2 at stage 5. A beat therefore never sees data that the next beat's miss has just
loaded (DR-1).

Beats are dealt to the AGUs in turn. An AGU has one adder and one set of cut comparators, used for the first piece in
its first cycle and for the second piece in its second. Two AGUs give one beat per cycle, and one gives a beat every
second cycle. Every AGU delivers at the same depth, so beats stay in order. A beat with more than two pieces goes
through entry select and an AGU once more for every two further pieces. Each of these passes starts at the byte where
the one before it stopped, so every byte of the beat is cut exactly once and in offset order, whatever the descriptor
lengths (S-3). The slots that the ingress sent behind the beat are cancelled and sent again behind each further pass,
so the beat's pieces stay together.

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

Passes
------

An AGU cuts at most two pieces of a beat, one in each of its two cycles. A beat with more pieces therefore goes through
entry select and an AGU more than once, and each of these trips is a **pass**. The first pass starts at lane 0 and
cuts the first two pieces. Every later pass starts at the lane where the second piece of the pass before it ended and
cuts the next two.

A beat needs a second pass only when two descriptor ends fall inside it before its last byte and before the command
end, which takes an SGL descriptor shorter than 32 bytes that lies inside the beat. With the eight descriptors of the
list cache a beat has at most nine pieces (one byte in each of descriptors 0 to 7 and the rest of the beat past
descriptor 7), so at most five passes. The mechanism itself sets no limit.

What a pass carries
~~~~~~~~~~~~~~~~~~~

A later pass is a slot in the pipeline like a beat. It carries the beat's slot and sequence number, and its offset is
the beat's offset with the lane of its first byte in bits [4:0]. Its run flag is 0, because it begins at the start of
a descriptor and so starts a TLP. Entry select compares the whole offset, lane included, with the descriptor start
offsets. It therefore finds the descriptor that begins at that lane and the next descriptor that is not empty, and the
AGU cuts from the lane on as it does for a first pass. The first piece of a pass has the pass's lane, and the second
piece starts at the lane after the first piece's last byte.

The ingress sends three kinds of slot into stage 1.

.. list-table::
   :header-rows: 1

   * - slot
     - source
     - staging write
     - sequence number
     - run flag and armed decision
     - queue entries taken
   * - new beat
     - pins, head or skid register
     - yes
     - the next number
     - run flag made at stage 1, armed bit read at stage 2
     - two, at acceptance
   * - later pass
     - oldest history entry in the cycle of the cancel, or the pass register
     - no
     - the beat's
     - run flag 0, armed
     - two, when it is sent
   * - resend
     - oldest history entry
     - no
     - its own
     - both kept from its first send, the run flag cleared at stage 3 on a miss
     - none

Deciding on another pass
~~~~~~~~~~~~~~~~~~~~~~~~

In its second cycle the AGU cuts the second piece from the following region. When that region ends inside the beat
and before the command end, the beat needs another pass, which starts at the region's end. The AGU then loads its
cancel register with the start lane of the next pass. The cancel is therefore high for one cycle, the one in which the
pass is at stage 7 and hands its pieces to the TLP builder. The pieces are marked as not belonging to the beat's last
pass and otherwise go on as usual. PRP regions are whole pages and the region past descriptor 7 never ends, so
neither ever asks for another pass.

The cancel is a register because it has to cross the die. The AGUs sit in the north band and the ingress at the west
edge, where the cancel steers the stage-1 register, the send history and ``fd_ready``. As a register it has the
whole cycle for that wire.

Cancel and resend
~~~~~~~~~~~~~~~~~

While the cancel is high, the slots sent in the six cycles after the pass are in stages 1 to 6, and they must not
overtake the rest of the beat. The cancel clears their valid bits. At the end of that cycle stages 2 to 5 load no
valid slot, the AGU whose turn it is takes nothing from stage 5, and the slot at stage 6 hands out no pieces and asks
for no pass. The cancelled slots make no pieces, no queue entries and no credit returns, and the ingress sends them
again behind the next pass.

For this the ingress keeps a send history of the last six cycles, one entry per cycle, with an empty entry for a cycle
in which nothing was sent. An entry holds the slot's number, beat offset, sequence number, run flag and armed
decision. The armed decision comes from stage 2 one cycle after the entry was written, and this holds for the slot
that the cancel clears in stage 1 too, because the stage-2 register takes the decision whether the slot is valid or
not. In the cycle of a cancel the oldest entry is the pass that raised it. At the end of that cycle the oldest entry
leaves the history as the next pass, with the new start lane and run flag 0, and the slot in stage 1 enters the
history as in every other cycle. The next pass goes into stage 1 at once if it may (below). Otherwise it waits in
the pass register, and the history holds still until the pass has been sent. In each of the six cycles after the
pass, the ingress sends the oldest history entry again, and every slot it sends enters the history. The cancelled
slots thus leave in their original order and with their original spacing, and an empty entry gives an idle cycle.

The oldest entry is always the pass that raised the cancel. The history holds still only while a pass waits, and
then stages 1 to 6 are empty, so a slot at stage 7 was sent six history cycles earlier. Resends of resends work the
same way, since a resent slot enters the history like any other.

A resent slot keeps the run flag and the armed decision of its first send. It takes no new sequence number and does not
write staging, because its data went into staging after its first send. A cancel never stops the staging write of a new
beat in stage 1. Since the spacing is kept, its run flag still holds. The beat that followed the multi-pass beat now
follows that beat's last pass, which is where a TLP left open by the beat continues.

Resends are never held for a list write, so a write to the slot's list or context can land between a pass and the
resend behind it, or between two resends. The resend is then mapped with the new list, while the TLP that it would
continue was cut and given its length under the old one. Stage 3 therefore clears the run flag of a slot that
continues a run but missed at stage 2. The slot ahead of it has the same number and either read the macros or hit
the same load, so the slot misses exactly when a write has cleared that load since. It then starts a TLP of its own,
and the TLP ahead ends with the slot before it. A new beat never meets this case, because the ingress holds a beat
while a write to its slot waits. Every slot that continues a TLP is thus mapped with the list and context of the
piece that opened it.

We cancel rather than stall the front end, because stages 2 to 4 are tied to the macro read. R loads in the one cycle
after a read and R2 one cycle after R, so a slot held in stage 2 or 3 would lose its data. A cancel leaves the macro
reads, R, R2, the slot of the newest load and the armed bits exactly as they would have been if the cancelled slots had
gone on, so the hit test of a resent slot is as exact as that of any other (DR-1).

Sending order and waits
~~~~~~~~~~~~~~~~~~~~~~~

After a cancel the ingress sends the pass, then the six history entries in the six following cycles, and only then
new beats again. The pass is the only slot that can wait. It waits until the ingress holds two free queue entries for
it and owes no idle cycle to a list write. ``fd_ready`` can still be high in the cycle of the cancel, and a beat that
it admits at the end of that cycle takes two queue entries at the same edge as the pass. The pass's test therefore
sets two entries aside whenever ``fd_ready`` is high. Resends never wait and are never held for a list write. A list
write accepted before a beat was already waited for at the beat's first send, so a write that is waiting at a resend
was accepted after the beat, where the interface leaves the order free.

``fd_ready`` is low from the cycle after a cancel through the cycle in which the last resend is in stage 1. As at any
time, it is only high when the skid register will be empty. A beat admitted in the cycle of the cancel waits in the
head or skid register and is sent right after the last resend, and the next beat accepted goes straight into stage 1
again.
A new beat continues a run only from the slot sent in the cycle before it, as always, and after a cancel that slot
is the last resend.

An idle cycle asked for by the list-write unit is taken at once when no resend is due. Otherwise it is taken by the
next pass, which then waits one cycle, or right after the last resend. It therefore comes at most six cycles later
than without passes, and a beat can be held for a list write up to 26 cycles after the write was accepted, rather
than 20.

Two cancels are at least seven cycles apart. A cancel empties stages 1 to 6, so the next one can only come from a
slot sent after it, and the first such slot is the new pass, which reaches stage 7 six cycles after it is sent. The
last resend is sent six cycles after the pass, so a cancel never finds a resend still due.

Credits and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~

The staging entry and the two queue entries that a beat reserves at acceptance cover its first pass. Each later pass
takes two more queue entries when it is sent, and returns the spare ones at stage 8 like a beat. A cancelled slot
keeps what it reserved, and only a send that is not cancelled gives anything back. A send that makes no queue entry
(a dropped beat) returns its staging entry and its two queue entries at stage 8, and a resend returns nothing when
it is sent. The beat's staging entry returns when the last entry of its last pass leaves the queue head.

Record credits are not reserved for passes. An entry takes its record credits at the queue head, one for each TLP
that it ends and one if it is count-only. An entry that holds a 256-byte boundary and also ends the TLP after it
therefore takes two. Each departure gives its credit back when its update posts no record or when its record
leaves, so the record FIFO cannot overflow whatever the number of passes.

A waiting pass never waits on itself. A pass that is not the last ends both its pieces at descriptor ends, so every TLP
in the queue ahead of the waiting pass is closed, the staging reads that those entries need are of beats already in
staging, and the queue drains as soon as ``tl_ready`` and ``cr_ready`` allow. While ``tl_ready`` is low the queue
fills, the pass waits with the send history held and ``fd_ready`` low, and new beats wait in the head and skid
registers. A queue entry that leaves the queue head in cycle ``n`` is returned to the ingress in cycle ``n + 1``, so
the pass can be in stage 1 in cycle ``n + 2`` after the second such entry.

How the back end sees the passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TLP builder sees each pass as a beat with one or two pieces. The passes of a beat reach stage 8 in order, with
nothing between them but the empty cycles of the cancelled slots. A pass that is not the last closes every TLP it
touches, and the next pass starts with a new one. A TLP that starts in the last pass may go on into the next beat of
the run, which follows the last pass directly, unless a list write landed between the two (see Cancel and resend).
Only the last entry of the last pass is marked as the beat's last entry.

The run flags of cancelled slots that had reached stage 3 by the cancel stay in the builder's lookahead for header
lengths. They only ever follow a pass whose TLPs all end at a descriptor end inside its beat. A TLP that reaches that
beat was opened under the same list as the pass, so that end caps its length before those flags could count, and
they never change a header.

The rotator takes one entry a cycle as before, turns it by its host address minus its lane and joins it with the window
left open by the previous piece. A beat with ``n`` pieces therefore takes ``n`` rotator cycles. A piece of one byte is
a TLP of one byte, unless it is at lane 0 and continues a TLP from the beat before, or at lane 31 and starts a TLP
that goes on into the next beat.

The staging read register keeps a beat until the last written entry of its last pass leaves the queue head, or the
beat's last entry if that pass writes nothing. The later passes therefore find the data where the first one left it,
and no beat is read twice. The completion unit sees one departure for each TLP and each count-only entry in queue
order, at most one a cycle, as before.

Checks and special cases
~~~~~~~~~~~~~~~~~~~~~~~~

The AGU still checks every region it cuts from. A descriptor type other than 0 gives ``SGL_TYPE``, bytes past
descriptor 7 give ``BEYOND_LIST``, and a beat or pass that starts at or past the command length gives
``BEYOND_LENGTH``. Such a piece is counted but not written. No status is left for short descriptors, and status 2 is
no longer used.

A later pass or a resend is mapped with the list as it stands when it is sent, so it can see a list write to its slot
that was accepted after the beat. Every byte is still cut once, because each pass starts where the previous one
ended. The beat's bytes then follow the old list up to the end of one pass and the new list from there on, and once a
pass has seen the write, every later pass and resend sees it too. The first pass, resend or new beat of the slot to
see the write starts a new TLP. A pass always does so, a new beat has been held for the write, and a resend that
continues a run loses its run flag. No TLP therefore holds bytes mapped by both lists. We leave this order free rather
than hold such writes, because a hold would have to cover every slot whose beat might still need a pass.

A word C that shortens the command between two passes can leave a later pass with no byte inside the command. That
pass makes one count-only entry of zero bytes with status ``BEYOND_LENGTH``, as any beat at or past the command length
does, and this entry is the beat's last. The beat's staging entry and read register are therefore freed as usual.
Resends at or past the new length make count-only entries in the same way, and no TLP runs into them.

A core reset drops the passes with all other traffic. It clears the pass register, the send history, the resend
count and the cancel registers, and after it no slot is at stage 7 to raise a cancel. ``tl_valid`` falls with the
reset, so a TLP of which only some beats were accepted is never finished. Only TLPs whose last beat was accepted
count as written, and their command gets no record, because the reset clears its armed bit.

Example
~~~~~~~

An SGL command has descriptors of 512, 8, 512, 8 and 512 bytes, so descriptors 0 to 4 start at offsets 0, 512, 520,
1032 and 1040, and descriptors 5 to 7 have length 0. The beat at offset 512 has two pieces (8 bytes of descriptor 1
and 24 of descriptor 2) and one pass. The beat at offset 1024 has three pieces. It is in stage 1 in cycle ``t``.

.. list-table::
   :header-rows: 1

   * - pass
     - stage 1
     - lane
     - regions from entry select
     - pieces
   * - 1
     - cycle ``t``
     - 0
     - descriptor 2 (520 to 1032), descriptor 3 (1032 to 1040)
     - lanes 0 to 7 end a TLP of descriptor 2, lanes 8 to 15 are the whole of descriptor 3; cancel in cycle
       ``t + 6``
   * - 2
     - cycle ``t + 7``
     - 16
     - descriptor 4 (1040 to 1552), the region past descriptor 7
     - lanes 16 to 31 start a TLP of descriptor 4, the last entry of the beat

The beat at offset 1056, sent in cycle ``t + 1`` and cancelled at stage 6, is sent again in cycle ``t + 8`` with its
run flag, and its first piece continues the TLP of descriptor 4.

Timing and size
~~~~~~~~~~~~~~~

Entry select at stage 5 was the longest path of the block. From the start offsets in R2 it compared each with the
beat's offset, decoded the descriptor and selected its region into the stage-5 register, and it missed setup by 17 ps
at SS after routing and by 13.7 ps at placement. A pass starts at a lane other than 0, so the comparison would also
have grown by five bits. Stage 4 now compares the slot's whole offset, lane included, with the start offsets that it
adds up from R, and registers for each descriptor whether its start has been reached. Stage 5 decodes these eight
flags into the beat's descriptor and the next one that is not empty and selects the two regions, with no comparison
left in it. This is sound because R in a slot's stage 4 holds the same command as R2 in its stage 5. The comparison
follows the additions of the start offsets at stage 4, which therefore becomes the longer of the two stages. The
decision on another pass is made in the AGU's second cycle and the cancel is a register, so neither adds to stage 5.

The run flag of a new beat compares it with the slot in stage 1 through a successor test without a carry chain,
because synthesis takes the pins to be as early as a register and would otherwise ripple an incrementer behind them.

With the passes synthesis gives 45,531 cells against 44,474 before, and 381 of the added cells are flip-flops. The
send history and the pass register of the ingress take about 260 of these, and the rest are the stage-1 register, the
lane bits of stages 2 to 4, the reached flags, and in each AGU the cancel and the lane of its first piece. The starting utilization rises
from 51.9% to 52.3%, inside the floorplan's tolerance of half a point.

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
     - input register, run flag, sequence number; or a later pass or a resend
   * - 2
     - map front, staging
     - armed check, hit test, context and list read on a miss, staging write
   * - 3
     - map front
     - run register R loaded from the macro outputs
   * - 4
     - map front
     - R2 with the SGL start offsets, comparison of the slot's offset with them, PRP page index
   * - 5
     - map front
     - entry select of the beat's region and the next
   * - 6
     - AGU
     - first piece
   * - 7
     - AGU
     - second piece, decision on another pass into the cancel register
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

The cancel is high while a pass is at stage 7, six cycles after stage 1, so a beat's next pass enters stage 1 seven
cycles after its current one at the earliest. The beat's first TLP beat comes from its first pass and leaves 13
cycles after the beat was accepted, like that of any beat. The slots sent again behind it, and the beat admitted in
the cycle of the cancel, are delayed by seven cycles for each later pass.

We read the latency target with this scope. The rotator takes one piece a cycle, so a beat already waits behind the
extra pieces and output beats of the beats ahead of it, and the 13 cycles are met on aligned runs, as the sustained
workload measures them. Passes change nothing for a beat when none of the seven beats accepted before it needs more
than one pass, and each later pass of such a beat can add seven cycles otherwise. The requirement names backpressure
as its only exception, but passes happen only for SGL descriptors shorter than 32 bytes, which the sustained
workload does not contain, and the only other way to hold the limit behind such beats would be an AGU that cuts
every piece of a beat at once. The testbench reports the latency of both kinds of beat.

The pipeline up to stage 8 never stalls. A cancel empties stages 1 to 6 instead, and only the ingress holds anything
back: a pass that waits for queue entries, and new beats in the head and skid registers. The ingress accepts a beat
only while it holds a staging entry and two egress-queue entries for it, and it sends a later pass only when it holds
two more queue entries. The spare entries of a pass return at stage 8, the others when their entries leave the queue,
and the staging entry when the last entry of the beat's last pass leaves the queue. With one beat a cycle, eight beats
in stages 1 to 8 hold 16 queue entries, so the 32-entry queue leaves room for a short backlog without slowing the input
(DR-6).

Staging
-------

Beat sequence number ``s`` (modulo 128) lives in staging macro ``s[0]`` at address ``s[6:1]``. Each macro does one
access a cycle. Writes and reads alternate cycles, and a beat that reaches stage 2 on a read cycle waits one cycle
in its macro's write register. Each macro has its own read address. In a read cycle the beats at stages 8 and 9 are
fetched, and they always lie in different macros, so the read register holds each beat's data at its stage 10 in
both arrival phases (DR-2). Under backpressure reads follow the queue head instead. A read register keeps its beat
until the last written entry of the beat's last pass leaves the queue head, or the beat's last entry if that pass
writes nothing. A register that holds a beat is not overwritten, so the later passes of a beat find its data in the
register and the next beat of that macro waits.

A staging macro is enabled only in a cycle in which it writes a beat or reads one that the TLP builder asks for, so a
beat accepted at the west port is written exactly once, or never if a core reset drops it first. No port would show an
extra access. The read register takes the macro output only in the cycle after a requested read, and an extra write
stores the write register's beat at its own address, where that beat is written anyway or, after a core reset, is
overwritten before any read.

Completion and records
----------------------

Each slot's count word holds the remaining bytes [23:0], the bytes written to the host [47:24] and the status [51:48].
Word C enters the read-modify-write pipeline as an update that sets the remaining count to the length, in a cycle with
no departure. An init that has waited 16 cycles stops the queue from releasing further departures until it has
entered. An update that would go below zero closes the count at zero, posts the record and sets ``STATUS.overrun``. An
update of one or more bytes on a count that is already zero sets ``STATUS.overrun`` and posts no record.

Every departure needs one record credit, and credits are taken at the queue head. An entry leaves the queue head only
with one credit for each TLP that it ends and one if it is count-only, so an entry that holds a 256-byte boundary and
also ends the TLP after it takes two. A credit returns when its update posts no record (the count stays above zero,
or the count was already zero), or when its record leaves on ``cr_``. Sixteen credits match the 16-entry FIFO, so no
record is lost while ``cr_ready`` is low (DR-3). A beat with several passes needs no credit in advance. Because
departures are counted at the east port and the egress is in order, a record never passes a write of its command.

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
register, egress queue, rotator, send history), with the test enable tied to ``scan_enable``.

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

Reads win over list writes. A write waits for a cycle in which its macros are not read, and after 16 cycles of waiting
the ingress inserts one idle cycle for it, up to six cycles later when it is sending cancelled slots again. The Liberty
views of the macros are typical only (0.7 V, 25 C), so every macro carries a 10% derate at every corner, and timing
figures that depend on them are estimates. The models of ``fakeram7_64x256`` and ``fakeregfile_128x64`` are the
project's own, with the LEF's pins.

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
run took 99.9 mW on the first routed design (100.9 mW on flow 27116ec), so each rail carries 143 mA. The macros take 78.0 mW of it, their Liberty power plus the 2 mW
that the limits add to each. A completion macro draws 7.5 mW (10.7 mA) on 8.36 x 33.6 um, about 38 uA/um2, and each
of the other 13 macros 4.8 or 4.9 mW. The standard cells take 21.9 mW, about 1 uA/um2 on average.

The limit is 3% of 0.7 V, 21 mV on each rail. We split it over the four parts of the path from a load to the M9
pins. The last column gives the worst share of each part that the sign-off's own current file showed on the first
routed design with this grid (run record *Power grid and static IR drop*); the row of the whole path gives the
sign-off of flow 27116ec.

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
     - 5.85 mV on VDD (a clock buffer of ``u_ingress``), 6.92 mV on VSS (``u_completion.g_count[1]``)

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
steps a gate. A delay that would take the gate's latest register past 480 ps of insertion is left out, and a gate
moves up only onto a buffer that drives fewer than 16 loads.

A gate's own branch can spread as widely as the whole tree. The ``u_map_front`` copy gate drives 1,381 registers on
85 leaves from x = 33 to 220 um, whose registers came 50 ps apart after routing, so the gate itself could take no
delay under the 480 ps ceiling. After the gates, each leaf buffer of ``clk`` whose registers come more than 25 ps
before the mean arrival of all ``clk`` registers therefore gets a delay buffer in front of it, one a round for up to
five rounds, under the same ceiling. Late leaves are not moved up the tree: their input wires then load the nets
above them and make the latest registers later still.

Moving a gate up can take a macro's advance away from the registers that read it: on the first trial of the passes
RTL, a run gate moved up captured list-macro data 99 ps before the macro's own clock edge. After the gates, each macro
buffer is therefore checked against the earlier of two arrivals: that of the earliest register that reads the
macro's outputs, and the mean of its 16 nearest registers. A macro less than 20 ps ahead of it takes its buffer's
clock from one level further up, and a macro more than 100 ps ahead of its neighbours gets a delay buffer in front of
its own, never as the last of its four steps. The readers' mean stood in for the earliest reader on the closing run's
first attempt and hid a ``run_pair`` register clocked 35 ps before its list macro.

A macro's buffer moved up hangs its wire, up to 200 um long to the macro rows, on an upper net of the register tree,
and that wire delays every register below the net. With leaf balancing, those wires took the latest ungated
registers to 547 ps and the spread of the ``clk`` registers to 120 ps. The first buffer of each macro's chain that
lies more than 30 um from the driver of its net therefore gets a buffer of its own beside that driver, which takes
the wire off the tree net. On the same database that brought the latest register to 498 ps and the spread to 70 ps.
The new buffer is a stage more in the macro's clock, and it left some macros behind their earliest reader at SS and
behind their neighbours at FF. Since it sits beside a buffer of the net above, it can take its clock from one level
further up without a long wire, so a macro less than 20 ps ahead then moves it up, as the macro's own buffer moved
before, unless that takes the macro more than 100 ps ahead of its neighbours.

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

After routing, the threshold-voltage stage balances the arrivals without moving a wire: it swaps clock buffers and
gates one flavour at a time, judged by the timer, until every register lies within 48 ps of the mean arrival (port
registers within 42 ps) and every macro clock pin within its 0 to 100 ps advance less 5 ps at each end, at SS and
at FF, as far as setup and hold allow.

RTL freeze
----------

The RTL was first frozen at commit a1006e5, the last change that the clock-tree reports called for (the egress output
entries and the registered run successor in the ingress). The passes for beats with more than two pieces came after
it, for review case S-3 and the review findings S3-R1 to S3-R12, and the RTL was frozen again as of commit 3e42258.
The run flag of a resend that misses at stage 2 (see Cancel and resend) came after that, for a failing testbench case,
and the RTL is frozen as of commit e17b9d6.
Any later change to rtl/ needs a reason from a timing or sign-off report, a review finding or a failing test, and its
commit names that reason.

Bit-bucket ECO (``rde_eco``)
----------------------------

The engine gains SGL Bit Bucket descriptors as an ECO on the final database of the frozen design, and the result is
the variant ``rde_eco``. The frozen design ``rde`` keeps its RTL, testbench and flow scripts, so
make still rebuilds its database exactly. The ECO's changes to the RTL and the testbench are patches in ``eco/`` that
make applies to a copy. Everything in this specification holds for ``rde_eco`` as well, except what this section
says. It describes ``rde_eco`` against ``rde``.

Descriptor type
~~~~~~~~~~~~~~~

The NVM Express Base Specification, Revision 2.0c, section 4.1.2 (Scatter Gather List), defines the SGL descriptor
type 1h as the SGL Bit Bucket descriptor. In a transfer from controller to host it covers data that the controller
discards. Its length field gives the number of bytes, and its address field is reserved. The type sits in bits
[127:124] of a list line, which the mapping front end passes on as the region's ``kind``. In ``rde`` a region of kind 1
is an error region with status ``SGL_TYPE``, as every kind other than 0 is.

What the AGU does
~~~~~~~~~~~~~~~~~

In ``rde_eco`` the AGU's region check marks a region of kind 1 count-only with status ``OK``. Its checks are taken in
this order:

.. list-table::
   :header-rows: 1

   * - region
     - ``rde``
     - ``rde_eco``
   * - past page 16 or descriptor 7
     - count-only, ``BEYOND_LIST``
     - count-only, ``BEYOND_LIST``
   * - kind 1
     - count-only, ``SGL_TYPE``
     - count-only, ``OK``
   * - kind 2 to 15
     - count-only, ``SGL_TYPE``
     - count-only, ``SGL_TYPE``
   * - PRP page whose entry is not page-aligned
     - count-only, ``PRP_ALIGN``
     - count-only, ``PRP_ALIGN``
   * - any other
     - written
     - written

A piece that starts at or past the command length still gives ``BEYOND_LENGTH`` with zero bytes. PRP regions always
have kind 0, so PRP commands behave as in ``rde``. Nothing outside the AGU changes. The count-only mark and the status
already travel with every piece, and the TLP builder, the rotator, the egress stage and the completion unit already
handle a count-only piece whose status is ``OK`` as they handle an error piece, except that the status leaves the
command's status alone.

Pieces and boundaries
~~~~~~~~~~~~~~~~~~~~~

A bit bucket is a region like any descriptor. It begins at its start offset, the sum of the lengths before it, and
ends where the next descriptor begins, so it cuts a beat's pieces exactly where a data block would. A bucket inside
one beat is one piece of that beat, and a bucket that spans several beats gives one count-only piece in each beat that
it touches. A bucket shorter than 32 bytes inside a beat is one of the beat's regions and counts toward its passes
like a short data block. For example, a beat with 8 bytes of data, an 8-byte bucket and 16 bytes of data has three
pieces and two passes.

The bucket's address field takes no part in mapping. A count-only piece has no host range, so it is never split at a
256-byte host boundary, starts no TLP and ends none. The data pieces on either side of it are cut as beside an error
piece. The piece before the bucket ends its TLP at the descriptor end, and the piece after it begins a descriptor, so
it starts a new TLP. Each data block is still cut at its own 256-byte host boundaries, which also keeps every TLP inside
a 4 KiB page. SGL mode has no memory pages, so a bucket whose address field would cross a page or a 256-byte boundary
is treated as any other bucket. Two buckets in a row are two count-only pieces, one for each descriptor.

Counting and records
~~~~~~~~~~~~~~~~~~~~

A bucket piece enters the egress queue as a count-only entry. It counts its bytes against the command's remaining
count when it reaches the egress stage, where it takes one cycle with ``tl_valid`` low, and it leaves the status as it
was. The written-byte count, and so ``cr_bytes`` in the record, counts only bytes that left in TLPs. A command without
errors therefore completes with status ``OK`` and ``cr_bytes`` equal to its length less the bytes of its buckets. A
command that is all bucket posts one record with status ``OK`` and ``cr_bytes`` 0, and no TLP. The record still waits
for the last beat of every TLP of the command, as in ``rde``.

Timing and size
~~~~~~~~~~~~~~~

The change replaces one comparison of the kind with zero by two comparisons in the AGU's status logic, in parallel
with the other checks and away from the cut comparators. The AGU depth, the latency and the beat rate on runs of data
blocks are as in ``rde``. A beat that holds a bucket piece costs the egress stage one cycle for that piece, exactly as
an error piece does, so runs through buckets leave fewer beats on the east port than they take on the west port.

Patch and size
~~~~~~~~~~~~~~

The change is one patch of ``rtl/rde_agu.sv`` in ``eco/rtl.patch``, and the testbench gains its bit-bucket cases
through ``eco/tb.patch``. ``make eco-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco/`` and applies every patch in
``eco/``. ``make eco-synth`` synthesizes the copy with the frozen synthesis script and settings, and ``make eco-bench``
runs the patched testbench on the patched RTL, through a design description and a bench configuration that
``eco/design.py`` writes into ``build/eco/`` from the frozen ones. The fragment ``eco/eco.mk`` exports nothing and uses no name that a frozen stage
takes into its stamp, so the frozen stages, their inputs and their databases stay as they are.

Only bit 0 of the AGU's status changes. It is the frozen bit gated with ``kind != 1``, and a Yosys equivalence proof
of the patched AGU against the frozen one with that one gate added holds for every register. In each of the three AGUs
the ECO therefore needs a four-input compare of the region's kind and one gate in front of the status bit, which is
2 to 6 cells depending on whether the kind has to be selected again from the two regions. A full synthesis moves far
more cells than that, because ABC maps the changed cone afresh:

.. list-table::
   :header-rows: 1

   * - synthesis at commit ea5bd60
     - ``rde``
     - ``rde_eco``
     - difference
   * - one AGU alone, cells
     - 2,409
     - 2,475
     - +66
   * - one AGU alone, flip-flops
     - 301
     - 301
     - 0
   * - whole block, cells
     - 45,343
     - 45,490
     - +147
   * - whole block, cell area (um2)
     - 23,774.6
     - 23,785.3
     - +10.7

The ECO on the routed database therefore keeps the frozen AGU netlist and brings in only the logic of the registers
whose next state changed, rather than a fresh synthesis of the AGU.

ECO stage
~~~~~~~~~

``make eco-flow`` builds ``rde_eco`` from the frozen routed database ``build/flow/final.odb`` into
``build/eco/flow/``, with a content stamp for each stage as in the frozen flow. No tool computes a functional patch,
so ``eco/patch.py`` derives one in three steps:

#. It proves the frozen and the patched synthesis equal register by register. Yosys writes a miter of their
   combinational parts, cut at registers, ports and macros, and ABC proves each output. Six register inputs
   differ, bit 0 of ``first_status`` and ``second_status`` in each AGU.
#. It copies the input cone of each changed register from the patched synthesis, and cuts the copy wherever the start
   database already has a net of the same function. Candidate nets come from signatures under random stimulus, and
   each cut point is proved before it is used. The registers keep their names and only their ``D`` pin is
   reconnected. Gates of the start database that then drive nothing are removed.
#. It proves the patched database equal to the patched synthesis at every register, macro and output, the scan
   outputs aside.

The frozen database has no net for the status bit itself. Synthesis merged it with the length check and the
register's enable, and compared the kind separately for each of the two regions that the first cycle selects
between. The copy therefore reaches back to the kind and length comparisons, and on the placed database of the
closing run it adds 47 cells and removes 9, with 78 cut points and 133 nets changed. That is the size of the change
that the goals of ``rde_eco`` start from.

``eco/eco.tcl`` then applies the patch to the routed database. Each new cell starts at the mean place of the cells
it connects to, in its own AGU, and is legalized while every unchanged cell is locked. The frozen flow places no spare
cells, so the ECO uses new ones, and at the block's utilization they legalized within about 1 um of those places.
Repair of slew, capacitance, setup and hold follows at the margins of the frozen repair stage, on parasitics that
a session of its own extracted from the start database. Only nets with new pins or with a new, resized or moved cell
lose their wires and are routed again. Fill, extraction for the timing report and the stream follow as in the frozen
flow.
