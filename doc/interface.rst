Interface
=========

The engine has one core clock (``clk``, 1.0 GHz) and one APB clock (``pclk``, 100 MHz), unrelated to each other.
Every port except the APB group and ``presetn`` is sampled and driven on the rising edge of ``clk``. Every
valid/ready port moves one item in each cycle in which both are high at the rising edge. A byte is eight bits, and
byte lane ``j`` of a 256-bit bus is bits ``8j+7`` to ``8j``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``fd_valid``, ``fd_ready``
     - in, out
     - 1
     - flash data handshake
   * - ``fd_data``
     - in
     - 256
     - lane ``j`` holds the byte at command offset ``fd_offset + j``
   * - ``fd_slot``
     - in
     - 8
     - command slot
   * - ``fd_offset``
     - in
     - 24
     - byte offset of lane 0 within the command; bits [4:0] are ignored and taken as zero
   * - ``tl_valid``, ``tl_ready``
     - out, in
     - 1
     - TLP egress handshake
   * - ``tl_data``
     - out
     - 256
     - lane ``j`` holds the byte whose host address has bits [4:0] equal to ``j``
   * - ``tl_strb``
     - out
     - 32
     - lanes that carry bytes of the TLP
   * - ``tl_hdr``
     - out
     - 128
     - memory write request header, valid with ``tl_sop``
   * - ``tl_sop``, ``tl_eop``
     - out
     - 1
     - first and last beat of a TLP
   * - ``lf_valid``, ``lf_ready``
     - in, out
     - 1
     - list fetch handshake
   * - ``lf_slot``
     - in
     - 8
     - command slot
   * - ``lf_index``
     - in
     - 4
     - 0 to 7 list line, 8 context words A and B, 9 context word C
   * - ``lf_data``
     - in
     - 128
     - line or context words
   * - ``cr_valid``, ``cr_ready``
     - out, in
     - 1
     - completion record handshake
   * - ``cr_slot``
     - out
     - 8
     - command slot
   * - ``cr_status``
     - out
     - 4
     - command status (table below)
   * - ``cr_bytes``
     - out
     - 24
     - bytes of the command written to the host
   * - ``pclk``, ``presetn``
     - in
     - 1
     - APB clock and reset, active low
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - 12, 1, 1, 1, 32
     - APB request
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - APB response
   * - ``scan_enable``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode; both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains; ``scan_out`` is low in functional operation

Commands and the list cache
---------------------------

The engine keeps up to 256 outstanding commands, one per slot. The controller's list-fetch unit describes a command
before its data arrives, with writes on the ``lf_`` port.

.. list-table::
   :header-rows: 1

   * - ``lf_index``
     - ``lf_data`` bits
     - content
   * - 0 to 7
     - [127:0]
     - list line: two PRP entries (entry ``2i`` in [63:0], ``2i+1`` in [127:64]) or one SGL descriptor
   * - 8
     - [63:0], [127:64]
     - word A (PRP1, or the SGL base), word B (PRP2, or the list pointer)
   * - 9
     - [23:0], [26:24], [32]
     - word C: command length in bytes, page-size code, mode (0 PRP, 1 SGL); other bits are ignored
   * - 10 to 15
     - none
     - accepted with no effect, and ``STATUS.bad_write`` is set

Word C arms the slot. It stores the length, page-size code and mode, sets the slot's armed bit, clears the slot's
status and written-byte count, and sets its remaining count to the length. A word C whose length is zero or whose
page-size code is above 4 is accepted with no effect and sets ``STATUS.bad_write``. Words A and B and the list lines
are only stored. In SGL mode words A and B are kept but not used for mapping.

The memory page is ``4096 << code`` bytes (code 0 to 4). In PRP mode the command's pages are numbered from the
in-page offset of PRP1 (``prp1_offset``, PRP1 modulo the page size). The byte at command offset ``o`` lies in page
``p = (o + prp1_offset) / page``. Page 0 is PRP1. When the command spans at most two pages, page 1 is PRP2.
Otherwise pages 1 to 16 are list entries 0 to 15. The byte lands at PRP1 plus ``o`` in page 0, and at the page's
entry plus ``(o + prp1_offset) mod page`` in later pages.

In SGL mode list line ``i`` is descriptor ``i``: address in [63:0], length in [95:64], type in [127:124] and subtype
in [123:120]. Descriptor ``i`` covers command offsets from ``start_i``, the sum of the lengths of descriptors 0 to
``i-1``, up to ``start_i + length_i``. A length above ``2**24 - 1`` is taken as ``2**24 - 1``. The byte at offset
``o`` lies in the last descriptor whose start is at or below ``o`` and whose length is not zero, and lands at its
address plus ``o - start_i``. The subtype of a data block is ignored. Any length from one byte up is mapped in this
way, wherever the descriptor ends. Bytes past descriptor 7 are counted but not written, with status ``BEYOND_LIST``.

Mapping errors
~~~~~~~~~~~~~~

A byte that cannot be mapped is counted toward completion but never written, and the command completes with the
first error status met in departure order.

.. list-table::
   :header-rows: 1

   * - status
     - name
     - cause
   * - 0
     - ``OK``
     - every byte was written, except bit-bucket bytes in ``rde_eco``
   * - 1
     - ``SGL_TYPE``
     - the byte's descriptor has a type other than 0 (data block), or other than 0 and 1 in ``rde_eco``
   * - 3
     - ``PRP_ALIGN``
     - the byte's page is a list entry or PRP2 whose address is not a multiple of the page size
   * - 4
     - ``BEYOND_LIST``
     - the byte lies past page 16 (PRP) or past descriptor 7 (SGL)
   * - 5
     - ``BEYOND_LENGTH``
     - a beat's offset is at or past the command length; the beat counts zero bytes

Status 2 is not used.

Flash data and slots
--------------------

A beat carries 32 bytes of one command starting at ``fd_offset``. Bytes at offsets at or past the command length are
dropped. Beats may arrive in any order and interleaved between slots.

* A beat of a slot that is not armed is dropped and not counted, and sets ``STATUS.unarmed``.
* A beat sees every list-fetch write to its slot that was accepted in an earlier cycle. The engine holds the beat
  inside until such a write has taken effect.
* For a beat and a write of the same slot accepted in the same cycle the order is free. The beat is mapped either
  wholly with the slot's list and context before the write or wholly with those after it (for a beat in several
  passes this holds for its first pass, and the table below gives the later ones), and every byte is counted once.
  The engine takes both orders. It maps the beat before the write when the beat goes straight into the pipeline,
  and after it when the beat waits at the ingress or is sent again behind a beat in several passes. A word C that arms
  a slot in the cycle of a beat of that slot thus either drops the beat as a beat of an unarmed slot, with
  ``STATUS.unarmed`` set, or maps and counts it for the new command.
* A duplicate beat is written and counted again. An update larger than the remaining count closes the command at
  zero, posts its record and sets ``STATUS.overrun``. An update of one or more bytes on a count that is already zero
  sets ``STATUS.overrun`` and posts no second record.

Runs
~~~~

A run is a sequence of beats of one slot with consecutive offsets (each 32 above the previous) accepted in consecutive
cycles. A beat continues a run only when the previous beat was accepted in the cycle before and was not dropped. A run
also ends where the engine holds a beat back for a list write to its slot, or for an idle cycle that a write to any
slot asks for, which happens only while a list write accepted within the last 26 cycles has not yet taken effect, so a
TLP boundary there may fall at any beat end. A run ends as well at the first beat of the slot that is mapped with a
list line or context word written after that beat was accepted.

TLPs
----

The engine writes each mapped byte once, in a memory write TLP, and sends TLPs in the order their first bytes' beats
were accepted. A TLP holds bytes of one command only. Within a beat, bytes leave in offset order. A TLP covers one
contiguous host address range. It starts at the first byte of a run, at the first byte of a page or descriptor, at a
256-byte host boundary, or after the end of the TLP ahead of it, and ends at the first of these:

* the end of its page or descriptor,
* the end of the command,
* the next 256-byte host address boundary,
* the end of the run,
* the end of the eighth beat that it draws bytes from.

Aligned 256-byte blocks of a run therefore leave as 256-byte TLPs. A misaligned TLP that would need a ninth beat is
cut one beat early.

On runs of 32-byte-aligned beats, with ``tl_ready`` held high, the engine takes and sends one beat per cycle. On
such runs into aligned host buffers, with ``tl_ready`` and ``cr_ready`` held high, the first TLP beat of each beat
leaves 13 cycles after the beat was accepted.

The block is built with ``AGU_COUNT`` 3 (a parameter of ``rde_top``). With ``AGU_COUNT`` 1 the engine takes a beat
every second cycle and no beat continues a run, so every TLP ends with its beat, and the 13 cycles count from the
cycle in which the engine can take the beat in.

A beat whose bytes fall into ``n`` SGL regions (descriptors, or the bytes past descriptor 7) is mapped in ``n / 2``
passes, rounded up. More than two regions in one beat take a descriptor shorter than 32 bytes, and at most nine fit
into a beat. Each pass after the first holds ``fd_ready`` low for at least seven cycles. The TLPs, their order and the
records are the same as if the beat had been mapped at once, for the runs as they were accepted.

Each pass after the first can add seven cycles to the time from acceptance to the first TLP beat of each of the
seven beats accepted after that beat.

The engine does not compare the host buffers of different commands. Buffers of commands in flight together may
overlap, and each command's bytes are written where its own list maps them. TLPs of different commands never join,
even where their host ranges meet in consecutive cycles, and they leave in the order their beats were accepted.
Where two commands write the same host byte, the TLP of the beat accepted later leaves later, so host memory ends
with that command's byte. For example, when commands in slots 4 and 5 both map offset 0 to host address
``0x8000`` and their beats are accepted in that order, ``0x8000`` ends with slot 5's byte. Each record counts
its own command's bytes only.

Each TLP leaves as one beat for each 32-byte host window that it touches, in address order, with ``tl_sop`` on the
first and ``tl_eop`` on the last. ``tl_strb`` marks the TLP's bytes in each beat, and lanes without a strobe bit
carry no meaning. TLPs never interleave on the port.

Header
~~~~~~

``tl_hdr`` holds double word ``n`` of the header in bits ``32n+31`` to ``32n``, each in the PCIe bit order (bit 31
of double word 0 is the first bit of Fmt). Fields not listed are zero.

.. list-table::
   :header-rows: 1

   * - double word
     - bits
     - field
   * - 0
     - [31:29]
     - Fmt: ``010`` (three double words) when address bits [63:32] are zero, ``011`` (four) otherwise
   * - 0
     - [28:24]
     - Type ``00000`` (memory request)
   * - 0
     - [9:0]
     - Length in double words, ``last_dw - first_dw + 1`` with ``first_dw = address / 4`` and
       ``last_dw = (address + bytes - 1) / 4``
   * - 1
     - [31:16]
     - Requester ID from ``REQUESTER_ID``
   * - 1
     - [15:8]
     - Tag, zero
   * - 1
     - [7:4]
     - Last DW BE: the TLP's bytes in the last double word, or ``0000`` when the length is one double word
   * - 1
     - [3:0]
     - First DW BE: the TLP's bytes in the first double word
   * - 2
     - [31:0]
     - three double words: address [31:2] in [31:2]; four double words: address [63:32]
   * - 3
     - [31:0]
     - three double words: zero; four double words: address [31:2] in [31:2]

Byte enable bit ``i`` of a double word stands for the byte at host address ``4 * dw + i``.

Completion
----------

Every byte of an armed command counts once when it leaves: a TLP counts its bytes when its last beat is accepted on
``tl_``, and bytes that are not written count when they reach the egress stage. When the remaining count reaches zero
the engine posts one record on ``cr_`` with the slot, the status and the number of bytes written to the host, and
clears the slot's armed bit. A beat of the slot accepted after the beat whose departure closes the count is either
dropped as a beat of an unarmed slot or written and counted against the closed count. The record is posted after the
last beat of every TLP of the command has been accepted on ``tl_``. Records leave in the order in which their
commands' counts closed, and none is lost while ``cr_ready`` is low.

A slot may be armed again once its record has been accepted. Beats of the earlier command can still be inside the
engine then: duplicates, and beats past its length, that were accepted before its count closed. Each of them counts
against the count in force when it departs. One that departs before the word C is accepted finds the earlier count at
zero, so any bytes it has set ``STATUS.overrun`` and its status reaches no record. Word C takes effect at most 26
cycles after it was accepted, and one that departs after that counts toward the new command. Its bytes then count in
the new command's remaining count and ``cr_bytes``, and its status becomes the new command's status if that is still
``OK``. Its bytes are written to the host address that they were mapped to, which is the earlier command's unless the
beat was still waiting at the ingress when the word C was accepted. For a departure in between the order is free. For
example, a duplicate of the last beat of a 64-byte command that waits behind ``tl_ready`` low while the slot is armed
again for 96 bytes leaves its 32 bytes at the earlier command's address, and the new command then closes after two of
its own beats, with ``cr_bytes`` 96.

A word C for a slot whose count has not closed yet is outside normal use, and the order of the word C and the
earlier command's departures is then free. The earlier command may post its record or not, and its bytes may count
toward the new command. When the earlier count closes after the word C, the slot can be disarmed again, and beats of
the new command are then dropped as unarmed.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - list write and a beat of the same slot
     - the beat sees the write if the write was accepted in an earlier cycle; in the same cycle the order is free,
       and the beat is mapped wholly before or wholly after the write (see Flash data and slots)
   * - list write and a beat of the same slot accepted before it
     - the order is free while the beat is still inside the engine; a beat mapped in several passes may see the
       write from one of its later passes on, so that its bytes follow the old list up to one descriptor end and the
       new one after it; every byte is still counted once
   * - word C that shortens the command while a beat of the slot is mapped in several passes
     - a later pass that starts at or past the new length counts zero bytes, status ``BEYOND_LENGTH``
   * - list write and context or list reads
     - reads go first; a write waits for a cycle without a read, and after 16 cycles of waiting the ingress inserts
       one idle cycle for it, at most six cycles later while it sends beats again behind a pass; a word C also loads
       the count, which waits for a cycle without a departure, and after 16 cycles of waiting no further departure is
       released, so the count enters after at most seven more (up to three waiting at the egress stage and two from
       each of the two entries in the rotator ahead of it, since an entry can end two TLPs) and the port sees it a
       cycle later; ``lf_ready`` is therefore low for at most 25 cycles after it accepted a list line or words A and
       B, and for at most 26 cycles after a word C
   * - two departures of one slot
     - counted one after the other in departure order, at most one a cycle; both always take effect
   * - word C and a count update of the same slot
     - word C takes effect first if it was accepted before the update's beat; for a beat accepted before the word C,
       the update counts toward the new command if it departs more than 26 cycles after the word C was accepted,
       toward the earlier one if it departs before, and the order is free in between
   * - APB access while the core is in reset
     - completes with ``pslverr`` high and no effect
   * - beat of a slot that is not armed
     - dropped, not counted, ``STATUS.unarmed`` set
   * - beat at or past the command length
     - counts zero bytes, status ``BEYOND_LENGTH``
   * - duplicate beat
     - written and counted again; an update past zero sets ``STATUS.overrun``, and only the first closes the command
   * - beat past the length that departs after its command's record
     - the order is free; its status reaches no record, unless the slot has been armed again by then (see
       Completion)
   * - word C for a slot whose count has not closed
     - outside normal use; the order is free, and the new command can be disarmed by the earlier one's close
   * - commands in flight together whose host buffers overlap
     - written independently; TLPs never join across commands, and a host byte ends with the command whose beat
       was accepted last

Registers
---------

APB accesses complete with ``pready`` high after the request has crossed into the core clock domain and back. An
access takes effect once, at the third or fourth rising edge of ``clk`` after the rising edge of ``pclk`` at which
``psel`` and ``penable`` are first seen high, and a read returns the value that the register held just before that
edge. After an APB reset that interrupted an access, the next access can take effect later than that, but before its
``pready``. An address that is not in the table reads zero, ignores writes and completes with ``pslverr`` high. A
write to a read-only register has no effect and completes without ``pslverr``. Byte strobes are not supported and
every access is 32 bits wide. ``prdata`` and ``pslverr`` change only at the rising edge of ``pclk`` that raises
``pready``, and hold their values between accesses, except that an APB reset clears ``pslverr`` and can change
``prdata`` at the edge at which it takes effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x52444501``
     - block identity and version
   * - ``0x004``
     - ``REQUESTER_ID``
     - RW
     - 0
     - [15:0] requester ID for TLP headers, [31:16] read as zero
   * - ``0x008``
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``unarmed``, [1] ``overrun``, [2] ``bad_write``
   * - ``0x00C``
     - ``BEATS``
     - RO
     - 0
     - beats accepted on ``fd_``, wrapping at 32 bits
   * - ``0x010``
     - ``TLPS``
     - RO
     - 0
     - TLPs whose last beat was accepted on ``tl_``, wrapping
   * - ``0x014``
     - ``RECORDS``
     - RO
     - 0
     - records accepted on ``cr_``, wrapping
   * - ``0x018``
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] free for software

A counter takes in a handshake up to three edges after it. A ``STATUS`` bit is set within four cycles of its event:
the acceptance of a bad write, the entry of an unarmed beat into the pipeline, or the departure that overruns the
count.

Resets
------

Each reset is sampled by two flip-flops in its own clock domain, and the registers take it at the next edge, so it
takes effect at the third edge of its clock after the pin falls and ends at the third edge after the pin rises. The
clock must run while the reset is asserted. ``pclk`` can stop between APB accesses, since the core does not need it.

A core reset alone drops all traffic inside the engine, a beat or list write accepted at the edge at which it takes
effect included, clears every armed bit, the registers and the counters, and holds ``fd_ready``, ``lf_ready``,
``tl_valid`` and ``cr_valid`` low while it lasts. ``fd_ready`` and ``lf_ready`` rise at the edge at which it ends, so
the first beat or list write can be accepted at the next edge. For example, when ``rst_n`` rises after ``clk`` edge
155, the reset ends at edge 158 and the first beat can be accepted at edge 159. A TLP whose last beat has not been
accepted when the reset takes effect is cut short and never finished, so the transaction layer must discard it. Only
TLPs whose last beat was accepted count as written. Context words and list lines are not cleared, but no slot is
armed, so they are unused until word C is written again. A list write that has not taken effect when a core reset
takes effect is lost.

An APB reset alone leaves core traffic running. An access in flight takes effect once or not at all, and the APB side
starts its next request only after the core side has finished the last one. While the core is in reset, APB accesses
complete with ``pslverr`` and have no effect.

Scan
----

``test_mode`` high replaces each synchronized reset with its pin for scan capture. ``scan_enable`` high shifts the 16
chains from ``scan_in`` to ``scan_out`` and opens every clock gate. Both must be low in functional operation.

Bit buckets (``rde_eco``)
-------------------------

The ECO variant ``rde_eco`` has the same ports, registers and behaviour as the frozen design ``rde``, except for SGL
descriptors of type 1, the SGL Bit Bucket descriptor of the NVM Express Base Specification, Revision 2.0c, section
4.1.2 (Scatter Gather List). This section gives what differs. PRP commands are the same in both.

.. list-table::
   :header-rows: 1

   * - type in [127:124]
     - ``rde``
     - ``rde_eco``
   * - 0 (data block)
     - written
     - written
   * - 1 (bit bucket)
     - counted, not written, status ``SGL_TYPE``
     - counted, not written, status ``OK``
   * - 2 to 15
     - counted, not written, status ``SGL_TYPE``
     - counted, not written, status ``SGL_TYPE``

A bit bucket covers command offsets from its start up to its start plus its length, as any descriptor does, and its
address and subtype fields are ignored. Its length counts toward the start of every later descriptor. A byte in a
bucket is counted toward completion once, when its beat's pieces reach the egress stage, and is never written. No
TLP carries a byte at an offset that a bucket covers, and no TLP touches the host addresses that the bucket's address
field names, unless a data block maps bytes there.

The bytes on either side of a bucket follow the rules for TLPs above. The bucket's start is the end of the descriptor
before it, so a TLP of that descriptor ends there, and the first byte after the bucket is the first byte of a
descriptor, so a new TLP starts there even within one beat or one run. A TLP never spans a bucket, even when the data
blocks on both sides are contiguous in host memory. A bucket is never cut at a 256-byte host boundary or a page
boundary, and the data blocks around it are cut at their own 256-byte boundaries as usual. A bucket shorter than 32
bytes inside a beat is one of the beat's regions for the passes, so a beat with ``n`` regions, buckets included,
takes ``n / 2`` passes, rounded up.

Buckets leave the command's status alone. The record's status is the first error status met in departure order, as
in ``rde``, and ``OK`` when there is none. ``cr_bytes`` counts the bytes written to the host in TLPs, so it leaves out
every bucket byte. For example, an SGL command of 96 bytes with a 40-byte data block at ``0x1000``, an 8-byte bucket
and a 48-byte data block at ``0x2000`` sends a TLP of 40 bytes at ``0x1000`` and one of 48 bytes at ``0x2000``, and
posts a record with status ``OK`` and ``cr_bytes`` 88. A command that is all bucket sends no TLP and posts a record
with status ``OK`` and ``cr_bytes`` 0.

A bucket byte counts when its count-only entry reaches the egress stage, which takes a cycle with ``tl_valid`` low,
and the record still comes after the last beat of every TLP of the command. The latency of a beat's first TLP beat and
the beat rate on runs of data blocks are those of ``rde``.
