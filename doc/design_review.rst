Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, with the requirements and the plan as
their only inputs. Each finding below came with a failing case. The fix is in the plan and the specification, and
the last column names the testbench run (``+test=NAME``), model or flow check that covers it. A second reading of
the plan later added the cases S-1 to S-5. The passes that fix S-3 changed the architecture, so their plan was reviewed
the same way, with only the requirements and the specification as input, and that review added S3-R1 to S3-R12.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Beat a7 of slot A is followed by b0 of slot B, a miss. b0's load overwrites the run register while a7 still
       selects its entry, so a7 is written into B's buffer.
     - high
     - Second run register R2, copied from R every cycle; beats select from R2 at stage 5. The hit test compares
       with the newest load issued or in flight.
     - ``interleave``, ``prp_random``, ``sgl_random`` (every host address checked)
   * - DR-2
     - A beat whose stage 9 falls on a staging write cycle is read one cycle late and leaves after 14 cycles.
     - high
     - Read at stage 8 or 9, whichever is a read cycle, into a read register that holds until stage 10.
     - ``workload`` latency figure, ``phases`` (streams started in both phases and after gaps, each beat at most 13)
   * - DR-3
     - Eight one-beat commands close back to back with ``cr_ready`` low; four records are lost before the FIFO
       reads full.
     - high
     - Record credits taken at the queue head and returned when no record is made or the record leaves; 16-entry
       FIFO.
     - ``backpressure``, completion model in Murphi
   * - DR-4
     - Count-only entries were counted at the queue head and TLPs at the pins, so two updates of one slot met in one
       cycle.
     - high
     - Every departure is counted at the egress stage, in queue order, at most one a cycle.
     - ``errors`` (SGL commands mixing data and count-only descriptors), completion model
   * - DR-5
     - A buffer at 0x0000_0000_7FF0_0400 got a four-double-word header.
     - medium
     - Three-double-word header when address bits [63:32] are zero.
     - ``prp_random``, ``sgl_random`` (buffers below and above 4 GiB, headers checked field by field)
   * - DR-6
     - Misaligned interleaved beats make two queue entries each while ``fd_ready`` reserved one, and the queue
       overflows under a long ``tl_ready`` low.
     - high
     - Two queue entries reserved per beat until stage 8; an overflow assertion in the RTL.
     - ``backpressure``
   * - DR-7
     - Word C for slot 7 waits while other slots miss; slot 7's first beat reads the old context.
     - high
     - The ingress holds a beat whose slot has a write waiting; a write invalidates the run register's slot.
     - ``races``
   * - DR-8
     - With toggle signalling a core reset alone repeats the last APB write.
     - high
     - Four-phase level handshake; during a core reset the core side acknowledges with an error.
     - ``resets``, ``apb``
   * - DR-9
     - A beat beyond the command length was counted, so the count closed early; a beat after a core reset used a
       stale context.
     - high
     - Armed vector; unarmed beats are neither written nor counted; pieces beyond the length count zero; an
       underflow stays at zero with an overrun flag.
     - ``errors``, ``resets``
   * - DR-10
     - A stage-8 length decision sees only five later run flags, so aligned 256-byte blocks leave as two TLPs.
     - high
     - Start and end per piece at stage 8; header length at stage 10.
     - ``workload`` (aligned runs give 256-byte TLPs)
   * - DR-11
     - The north band leaves 13.8 um east of it, under the 14 um tap minimum.
     - medium
     - Core width the larger of sqrt(1.5 A) and 257.2 um.
     - CI floorplan check, ``signoff run --early`` tap rule
   * - DR-12
     - If two AGUs synthesize above 49,250 cells the nearest-count rule picks one AGU.
     - medium
     - Choose among 2 and 3 AGUs only.
     - synthesis counts in the runs table, ``workload`` throughput figure
   * - S-1
     - A duplicate last beat gives an overrun update that returns no record credit; after 16 the engine hangs.
     - high
     - The credit returns whenever an update posts no record.
     - ``errors`` (more than 16 duplicate last beats between resets), completion model
   * - S-2
     - PRP1 = 0x1008: the beat at offset 224 maps to 0x10E8 to 0x1107 and crosses a 256-byte host boundary, so
       bytes 0x1100 to 0x1107 belong to no TLP.
     - high
     - A piece that contains a 256-byte boundary ends one TLP there and starts the next.
     - ``boundaries``, ``prp_random`` (every page size, first pages ending inside a beat)
   * - S-3
     - SGL descriptors of 512, 8, 512, 8, 512 bytes: the beat at offset 1024 has three pieces, so its last 16 bytes
       are neither written nor counted and the command never completes.
     - high
     - A beat with more than two pieces goes through entry select and an AGU once more for every two further
       pieces, and the slots sent behind it are cancelled and sent again behind each further pass. Status
       ``SGL_SHORT``, which the interim fix gave such beats, is gone.
     - ``passes`` (512, 8, 512, 8, 512; runs of 1-byte descriptors across a beat), ``sgl_random`` (lengths from 1
       byte, every host byte checked)
   * - S-4
     - The reset synchronizer's asynchronous assertion reaches synchronous-reset registers untimed, so an APB write
       can be half captured.
     - medium
     - Each reset pin is sampled by two plain flip-flops, so both edges are timed.
     - ``resets`` (reset falling just before an edge during an APB write); the synchronized resets are timed as
       ordinary register paths in every placed timing report
   * - S-5
     - With one shared read address, the read register is overwritten one cycle early in one arrival phase.
     - high
     - A read address per staging macro; a read cycle fetches the beats at stages 8 and 9.
     - ``phases``, ``workload`` latency figure
   * - S3-R1
     - The cancel was said to act in the pass's stage-6 cycle and also to be a register. As a register it acts one
       cycle later, when the beat sent after the pass is already at stage 6 and is the oldest history entry. With
       512, 8, 512, 8, 512 bytes, offsets 1040 to 1055 are never cut and 1072 to 1087 are cut twice. Acting at
       once needs a path from the AGUs to the ingress that has no budget.
     - high
     - The cancel is a register, loaded in the AGU's second cycle and high while the pass is at stage 7. It clears
       stages 1 to 6, the send history is six entries deep, and the next pass enters stage 1 seven cycles after
       the current one.
     - ``passes`` (512, 8, 512, 8, 512 and runs of 1-byte descriptors, every host byte checked)
   * - S3-R2
     - ``fd_ready`` stays high in the cycle of the cancel and rises again while the head register still holds the
       beat admitted then. In an unbroken input stream one beat then stays in the head register, later beats take
       14 and 15 cycles, and at the third multi-pass beat an admitted beat finds the head and skid registers full.
     - high
     - ``fd_ready`` is low from the cycle after a cancel through the cycle in which the last resend is in stage 1,
       and it is only high when the skid register will be empty. The beat admitted in the cycle of the cancel goes
       out right after the last resend, and the next beat goes straight into stage 1.
     - ``passes`` (latency of the beats behind and after multi-pass beats in an unbroken stream), ``workload``
   * - S3-R3
     - With ``tl_ready`` low and 30 of the 32 queue entries taken, a beat admitted at the end of the cancel cycle
       and the pass both take the last two entries. The pass's pieces find the queue full at stage 8.
     - high
     - The pass's test sets two queue entries aside whenever ``fd_ready`` is high in that cycle.
     - ``passes`` (``tl_ready`` low during multi-pass beats), queue overflow assertion in the RTL
   * - S3-R4
     - Descriptors of 4 bytes at host 0x1000, 8 at 0x10FC and 20: one entry holds the boundary at 0x1100 and also
       ends its descriptor, so it ends two TLPs. The specification said it takes one record credit while two
       departures each return one, so after 16 such entries a record is lost with ``cr_ready`` low. The case also
       exists without passes.
     - high
     - The TLP builder already takes one credit for each TLP that an entry ends and one for a count-only entry,
       two for such an entry, so the logic needed no change. The specification now says so.
     - ``passes`` (short descriptors across 256-byte boundaries with ``cr_ready`` low), record credit assertion in
       the RTL
   * - S3-R5
     - A word C shortens the command from 1552 to 1040 bytes between the passes of beat 1024. Pass 2 finds no byte
       inside the command and makes no entry, so the beat's last entry never leaves the queue, its staging entry
       and read register are never freed, and the queue stops.
     - high
     - A pass at or past the command length makes one count-only entry of zero bytes with ``BEYOND_LENGTH``, as
       a beat past the length does, and it is the beat's last entry.
     - ``passes`` (word C between two passes), ``races``
   * - S3-R6
     - A write to list line 3 between the passes of beat 1024 lets pass 1 write offsets 1032 to 1039 by the old
       list and pass 2 write 1040 to 1055 by the new one, which matches neither order.
     - medium
     - The order stays free and is now stated exactly in the interface description. Each pass is mapped with the
       list as it stands when the pass is sent, so the beat's bytes follow the old list up to a pass boundary and
       the new one after it, never the reverse. A hold would have to cover every slot whose beat may still need a
       pass.
     - ``passes`` (list write between two passes, both lists accepted at pass boundaries)
   * - S3-R7
     - Beat 1184, in stage 1 when the cancel comes, has its history entry written before its armed check, so its
       resend would keep an armed decision that was never made. The slot table put the run flag at stage 2.
     - medium
     - The stage-2 register takes the armed decision of every slot, valid or cancelled, and the decision enters
       the slot's history entry one cycle after the entry. The slot table puts the run flag at stage 1.
     - ``passes`` (armed and unarmed slots interleaved behind multi-pass beats)
   * - S3-R8
     - The place where a dropped beat returns its credits was not given. If it were stage 2, the beat's resend would
       be dropped again and return them twice.
     - medium
     - A send that makes no queue entry returns its staging entry and queue entries at stage 8, which only a send
       that is not cancelled reaches. A resend returns nothing when it is sent.
     - ``passes`` (unarmed beats behind multi-pass beats), queue overflow assertion in the RTL
   * - S3-R9
     - The beat sent after beat 1024 takes 19 cycles to its first TLP beat, and with four passes the first resend
       takes 31, while the requirement allows 13 without backpressure.
     - medium
     - The 13 cycles are met as before on aligned runs, and passes change nothing for a beat when none of the seven
       beats accepted before it needs more than one pass. Each later pass of such a beat can add seven cycles. The
       specification gives this as the scope of the latency target and the reason for it.
     - ``passes`` and ``workload`` (latency reported for both kinds of beat)
   * - S3-R10
     - With eight 1-byte descriptors and a length of 32, pass 5 starts past descriptor 7, whose bytes had no stated
       outcome, and the removal of ``SGL_SHORT`` was not written down.
     - medium
     - Bytes past descriptor 7 are counted but not written, with ``BEYOND_LIST``. The checks that the AGU still
       makes are listed, and status 2 is unused.
     - ``passes`` (eight 1-byte descriptors, 8 bytes written, ``BEYOND_LIST``), ``errors``
   * - S3-R11
     - Descriptors of 30, 1 and 100 bytes: the 1-byte piece at lane 31 starts a TLP that goes on into the next
       beat, which the text ruled out.
     - low
     - The text names both exceptions, lane 0 continuing a TLP and lane 31 starting one.
     - ``sgl_random`` (lengths from 1 byte, every TLP checked)
   * - S3-R12
     - A core reset between the first and last beat of a TLP: the text said that pieces already accepted stay
       written and did not say what ``tl_valid`` does. The case is older than the passes.
     - low
     - ``tl_valid`` falls with the reset, only TLPs whose last beat was accepted count as written, and the
       transaction layer discards a TLP cut short.
     - ``resets`` (core reset during a multi-pass beat and inside a TLP)
