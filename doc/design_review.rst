Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, with the requirements and the plan as
their only inputs. Each finding below came with a failing case. The fix is in the plan and the specification, and
the last column names the testbench run (``+test=NAME``), model or flow check that covers it. A second reading of
the plan later added the cases S-1 to S-5.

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
     - ``boundaries``, ``misaligned``
   * - S-3
     - SGL descriptors of 512, 8, 512, 8, 512 bytes: the beat at offset 1024 has three pieces, so its last 16 bytes
       are neither written nor counted and the command never completes.
     - high
     - Not fixed as suggested, and still open. A beat keeps at most two pieces. Where a third would be needed,
       the bytes from the second descriptor end on are counted but not written, and the command completes with
       status ``SGL_SHORT``, so it never hangs. Valid short descriptors that end inside a beat after another
       descriptor end are therefore refused. A short descriptor that leaves at most two pieces in every beat (512,
       8, 512) is written normally.
     - ``errors`` (500, 8, 512 completes with ``SGL_SHORT`` and 1008 bytes; 512, 8, 512 completes with ``OK``)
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
