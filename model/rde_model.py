"""Reference model of the engine as seen at its ports (the Interface document)."""

import json
import sys
from dataclasses import dataclass, field

OK = 0
SGL_TYPE = 1
PRP_ALIGN = 3
BEYOND_LIST = 4
BEYOND_LENGTH = 5

# Marks a bit-bucket region of the ECO variant; never a record status
BIT_BUCKET = 16
KIND_BIT_BUCKET = 1

LENGTH_MAX = (1 << 24) - 1
CLOSE_WINDOW = 4
NO_END = 1 << 25
LATENCY = 13
PASS_DELAY = 7

ID_VALUE = 0x52444501
REG_ID = 0x000
REG_REQUESTER_ID = 0x004
REG_STATUS = 0x008
REG_BEATS = 0x00C
REG_TLPS = 0x010
REG_RECORDS = 0x014
REG_SCRATCH = 0x018

STATUS_UNARMED = 1
STATUS_OVERRUN = 2
STATUS_BAD_WRITE = 4


@dataclass
class Region:
    start: int
    end: int
    base: int = 0
    status: int = OK


@dataclass
class Piece:
    slot: int
    offset: int
    size: int
    address: int
    status: int
    region_start: bool
    beat: int


@dataclass
class EastBeat:
    window: int
    sop: bool
    eop: bool
    strobe: int
    data: bytes
    sources: tuple


@dataclass
class Tlp:
    slot: int
    address: int
    data: bytearray
    sources: list
    last_cycle: int = 0
    requester_id: int = 0

    @property
    def size(self):
        return len(self.data)

    def header_fields(self):
        first_dw = self.address // 4
        last_dw = (self.address + self.size - 1) // 4
        length = last_dw - first_dw + 1
        first_be = 0
        last_be = 0
        for i in range(4):
            byte = first_dw * 4 + i
            if self.address <= byte < self.address + self.size:
                first_be |= 1 << i
            byte = last_dw * 4 + i
            if length > 1 and self.address <= byte < self.address + self.size:
                last_be |= 1 << i
        four = (self.address >> 32) != 0
        return {
            "fmt": 0b011 if four else 0b010,
            "type": 0,
            "length": length,
            "requester_id": self.requester_id,
            "tag": 0,
            "last_be": last_be,
            "first_be": first_be,
            "address": self.address,
        }

    def header(self):
        f = self.header_fields()
        dw0 = (f["fmt"] << 29) | (f["type"] << 24) | (f["length"] & 0x3FF)
        dw1 = (f["requester_id"] << 16) | (f["tag"] << 8) | (f["last_be"] << 4) | f["first_be"]
        low = self.address & 0xFFFF_FFFC
        if f["fmt"] == 0b011:
            dw2 = self.address >> 32
            dw3 = low
        else:
            dw2 = low
            dw3 = 0
        return dw0 | (dw1 << 32) | (dw2 << 64) | (dw3 << 96)

    def east_beats(self):
        beats = []
        first = self.address // 32
        last = (self.address + self.size - 1) // 32
        for window in range(first, last + 1):
            strobe = 0
            lanes = bytearray(32)
            sources = set()
            for lane in range(32):
                byte = window * 32 + lane
                if self.address <= byte < self.address + self.size:
                    strobe |= 1 << lane
                    lanes[lane] = self.data[byte - self.address]
                    sources.add(self.sources[byte - self.address])
            beats.append(EastBeat(window, window == first, window == last, strobe, bytes(lanes),
                                  tuple(sorted(sources))))
        return beats


@dataclass
class Record:
    slot: int
    status: int
    size: int
    after_tlps: int


@dataclass
class Slot:
    word_a: int = 0
    word_b: int = 0
    lines: list = field(default_factory=lambda: [0] * 8)
    length: int = 0
    code: int = 0
    sgl: bool = False
    armed: bool = False
    remaining: int = 0
    written: int = 0
    status: int = OK
    closed_cycle: int = -100


class Engine:
    """Ports in, ports out. Calls must come in acceptance order. A beat and a list write of one slot in the same
    cycle may meet in either order, and the model takes the beat first. Departures are counted in acceptance order,
    so a word C comes after every departure of the beats accepted before it; a beat of the earlier command that
    departs after the word C has taken effect is left to the testbench. With bit_bucket set the engine is the ECO
    variant rde_eco, in which an SGL descriptor of type 1 is counted but not written, without an error."""

    def __init__(self, bit_bucket=False):
        self.bit_bucket = bit_bucket
        self.slots = [Slot() for _ in range(256)]
        self.tlps = []
        self.records = []
        self.departures = []
        self.open = None
        self.open_end_offset = None
        self.open_beats = 0
        self.previous = None
        self.cycle = 0
        self.beat_count = 0
        self.status_flags = 0
        self.requester_id = 0
        self.scratch = 0
        self.record_count = 0
        self.ambiguous = []
        self.beat_passes = []
        self.waiting_pass = None

    # list-fetch port
    def list_write(self, cycle, slot, index, data):
        s = self.slots[slot]
        if index < 8:
            s.lines[index] = data & ((1 << 128) - 1)
        elif index == 8:
            s.word_a = data & ((1 << 64) - 1)
            s.word_b = (data >> 64) & ((1 << 64) - 1)
        elif index == 9:
            length = data & LENGTH_MAX
            code = (data >> 24) & 7
            if length == 0 or code > 4:
                self.status_flags |= STATUS_BAD_WRITE
                return
            s.length = length
            s.code = code
            s.sgl = bool((data >> 32) & 1)
            s.armed = True
            s.remaining = length
            s.written = 0
            s.status = OK
        else:
            self.status_flags |= STATUS_BAD_WRITE

    # mapping
    def prp_region(self, s, offset):
        page = 4096 << s.code
        in_page = s.word_a % page
        pages = (in_page + s.length + page - 1) // page
        p = (offset + in_page) // page
        if p == 0:
            return Region(0, page - in_page, s.word_a)
        start = p * page - in_page
        end = start + page
        if p > 16:
            return Region(start, NO_END, 0, BEYOND_LIST)
        if pages <= 2:
            base = s.word_b
        else:
            line = s.lines[(p - 1) // 2]
            base = (line >> (64 * ((p - 1) % 2))) & ((1 << 64) - 1)
        status = PRP_ALIGN if base % page else OK
        return Region(start, end, base, status)

    def sgl_region(self, s, offset):
        start = 0
        found = None
        for line in s.lines:
            length = min((line >> 64) & 0xFFFF_FFFF, LENGTH_MAX)
            if length and start <= offset:
                found = (start, length, line)
            start += length
        if offset >= start or found is None:
            return Region(offset, NO_END, 0, BEYOND_LIST)
        begin, length, line = found
        kind = (line >> 124) & 0xF
        if kind == KIND_BIT_BUCKET and self.bit_bucket:
            status = BIT_BUCKET
        else:
            status = SGL_TYPE if kind else OK
        return Region(begin, begin + length, line & ((1 << 64) - 1), status)

    def region(self, s, offset):
        return self.sgl_region(s, offset) if s.sgl else self.prp_region(s, offset)

    def pieces(self, slot, offset, beat, start=None):
        """Pieces of the beat at offset, one per region, from byte start of the beat on."""
        s = self.slots[slot]
        end = min(offset + 32, s.length)
        begin = offset if start is None else start
        if begin >= s.length:
            return [Piece(slot, begin, 0, 0, BEYOND_LENGTH, False, beat)]
        result = []
        while begin < end:
            region = self.region(s, begin)
            stop = min(region.end, end)
            result.append(Piece(slot, begin, stop - begin, region.base + (begin - region.start),
                                region.status, begin == region.start, beat))
            begin = stop
        return result

    def pass_count(self, slot, offset):
        """Passes through entry select and an AGU, two pieces each."""
        return (len(self.pieces(slot, offset & ~31, 0)) + 1) // 2

    def latency_limit(self, index):
        """Cycles allowed from the acceptance of beat index to its first TLP beat without backpressure."""
        earlier = self.beat_passes[max(0, index - 7):index]
        return LATENCY + PASS_DELAY * sum(passes - 1 for passes in earlier)

    # counting
    def depart(self, slot, size, written, status, cycle):
        s = self.slots[slot]
        self.departures.append((slot, size, written, status))
        if s.remaining == 0:
            if size:
                self.status_flags |= STATUS_OVERRUN
            return
        if size > s.remaining:
            self.ambiguous.append(f"slot {slot}: {size} bytes against {s.remaining} remaining")
            self.status_flags |= STATUS_OVERRUN
            s.remaining = 0
            return
        if s.status == OK:
            s.status = status
        s.remaining -= size
        if written:
            s.written += size
        if s.remaining == 0:
            self.records.append(Record(slot, s.status, s.written, len(self.tlps)))
            s.armed = False
            s.closed_cycle = cycle

    # TLP building
    def close(self):
        if self.open is None:
            return
        tlp = self.open
        tlp.requester_id = self.requester_id
        self.tlps.append(tlp)
        self.open = None
        self.depart(tlp.slot, tlp.size, True, OK, tlp.last_cycle)

    def start(self, piece, beat_data):
        self.open = Tlp(piece.slot, piece.address, bytearray(), [])
        self.open_beats = 1
        self.append(piece, beat_data)

    def append(self, piece, beat_data):
        for i in range(piece.size):
            address = piece.address + i
            if self.open.size and address % 256 == 0:
                self.close()
                self.open = Tlp(piece.slot, address, bytearray(), [])
                self.open_beats = 1
            lane = piece.offset + i - (piece.offset & ~31)
            self.open.data.append(beat_data[lane])
            self.open.sources.append(piece.beat)
        self.open.last_cycle = self.cycle
        self.open_end_offset = piece.offset + piece.size

    def beat(self, cycle, slot, offset, data, held=False, passes=None):
        """A held beat is one that the engine kept back for a list write, which ends the run. With passes given,
        only that many passes are mapped now, and resume() maps the rest with the context as it then stands."""
        self.resume()
        offset &= ~31 & 0xFFFFFF
        self.beat_count += 1
        index = self.beat_count - 1
        s = self.slots[slot]
        previous = self.previous
        run = (previous is not None and previous[0] == cycle - 1 and previous[1] == slot
               and previous[2] + 32 == offset and not previous[3] and not held)
        if not run or self.open_end_offset != offset:
            self.close()
        self.cycle = cycle
        # The slot is disarmed when its last departure leaves the east port, many cycles after
        # the closing beat was accepted, so a beat right behind that beat still sees it armed.
        armed = s.armed or cycle - s.closed_cycle <= CLOSE_WINDOW
        if not armed:
            self.status_flags |= STATUS_UNARMED
            self.previous = (cycle, slot, offset, True)
            self.beat_passes.append(1)
            self.close()
            return
        self.previous = (cycle, slot, offset, False)
        pieces = self.pieces(slot, offset, index)
        self.beat_passes.append((len(pieces) + 1) // 2)
        if passes is not None and 2 * passes < len(pieces):
            later = pieces[2 * passes]
            self.waiting_pass = (slot, offset, index, data, later.offset)
            pieces = pieces[:2 * passes]
        self.map_pieces(s, pieces, data, 0)

    def resume(self):
        """Later passes of a beat, mapped with the context of now; each starts a TLP."""
        if self.waiting_pass is None:
            return
        slot, offset, index, data, start = self.waiting_pass
        self.waiting_pass = None
        self.close()
        self.map_pieces(self.slots[slot], self.pieces(slot, offset, index, start), data, 1)

    def map_pieces(self, s, pieces, data, first_number):
        for number, piece in enumerate(pieces, first_number):
            if piece.status != OK:
                self.close()
                status = OK if piece.status == BIT_BUCKET else piece.status
                self.depart(piece.slot, piece.size, False, status, self.cycle)
                continue
            extend = (number == 0 and self.open is not None and not piece.region_start
                      and self.open.address + self.open.size == piece.address
                      and piece.address % 256 != 0 and self.open_beats < 8)
            if extend:
                self.open_beats += 1
                self.append(piece, data)
            else:
                self.close()
                self.start(piece, data)
            region = self.region(s, piece.offset)
            piece_end = piece.offset + piece.size
            if (piece_end >= region.end or piece_end >= s.length
                    or (piece.address + piece.size) % 256 == 0 or self.open_beats >= 8):
                self.close()

    def idle(self):
        self.resume()
        self.close()

    # registers
    def apb_write(self, address, value):
        if address == REG_REQUESTER_ID:
            self.requester_id = value & 0xFFFF
        elif address == REG_STATUS:
            self.status_flags &= ~value & 7
        elif address == REG_SCRATCH:
            self.scratch = value & 0xFFFF_FFFF
        elif address not in (REG_ID, REG_BEATS, REG_TLPS, REG_RECORDS):
            return True
        return False

    def apb_read(self, address):
        values = {
            REG_ID: ID_VALUE,
            REG_REQUESTER_ID: self.requester_id,
            REG_STATUS: self.status_flags,
            REG_BEATS: self.beat_count & 0xFFFF_FFFF,
            REG_TLPS: len(self.tlps) & 0xFFFF_FFFF,
            REG_RECORDS: len(self.records) & 0xFFFF_FFFF,
            REG_SCRATCH: self.scratch,
        }
        if address in values:
            return values[address], False
        return 0, True

    def east(self):
        for tlp in self.tlps:
            for beat in tlp.east_beats():
                yield tlp, beat


def run_case(case, bit_bucket=False):
    """Runs a case given as a dictionary (see tests/cases) and returns the engine."""
    engine = Engine(bit_bucket or case.get("variant") == "rde_eco")
    if "requester_id" in case:
        engine.apb_write(REG_REQUESTER_ID, case["requester_id"])
    events = []
    for order, item in enumerate(case["events"]):
        kind = item["kind"]
        events.append((item["cycle"], 0 if kind == "beat" else 1, order, item))
    for cycle, _, _, item in sorted(events, key=lambda e: (e[0], e[1], e[2])):
        if item["kind"] == "beat":
            data = bytes(item["data"]) if "data" in item else bytes(
                (item["offset"] + j) & 0xFF for j in range(32))
            engine.beat(cycle, item["slot"], item["offset"], data)
        else:
            engine.list_write(cycle, item["slot"], item["index"], int(str(item["data"]), 0))
    engine.idle()
    return engine


def reset_engine(engine):
    """Core reset: traffic and counts are dropped, the context words and list lines stay."""
    fresh = Engine(engine.bit_bucket)
    for old, new in zip(engine.slots, fresh.slots):
        new.word_a, new.word_b, new.lines = old.word_a, old.word_b, list(old.lines)
        new.length, new.code, new.sgl = old.length, old.code, old.sgl
    return fresh


def check_trace(lines, bit_bucket=False):
    """Replays the ports of a testbench trace (lines 'T FD', 'T LF', 'T TL', 'T CR', 'T RESET') through
    the model and returns a list of differences between the model and the observed outputs."""
    lines = list(lines)
    breaks = {(int(f[2]), int(f[3])) for f in (line.split() for line in lines) if f[:2] == ["T", "BREAK"]}
    engine = Engine(bit_bucket)
    east = []
    next_east = 0
    next_record = 0
    seen_tlps = 0
    problems = []
    last_beat = None
    for line in lines:
        fields = line.split()
        if len(fields) < 3 or fields[0] != "T":
            continue
        kind, cycle = fields[1], int(fields[2])
        if kind == "FD":
            data = int(fields[5], 16).to_bytes(32, "little")
            engine.beat(cycle, int(fields[3]), int(fields[4]), data, (cycle, int(fields[3])) in breaks)
            last_beat = cycle
        elif kind == "LF":
            engine.list_write(cycle, int(fields[3]), int(fields[4]), int(fields[5], 16))
        elif kind == "RESET":
            engine = reset_engine(engine)
            east, next_east, next_record, seen_tlps = [], 0, 0, 0
            last_beat = None
        elif kind == "TL":
            if last_beat is None or last_beat < cycle:
                engine.idle()
            while next_east >= len(east) and len(east) < sum(1 for _ in engine.east()):
                east = list(engine.east())
            if next_east >= len(east):
                problems.append(f"cycle {cycle}: TLP beat that the model does not expect")
                continue
            tlp, beat = east[next_east]
            next_east += 1
            sop, eop, strobe = int(fields[3]), int(fields[4]), int(fields[5], 16)
            header = int(fields[6], 16)
            data = int(fields[7], 16).to_bytes(32, "little")
            mask = ~(0xFFFF << 48)
            if (sop, eop, strobe) != (int(beat.sop), int(beat.eop), beat.strobe):
                problems.append(f"cycle {cycle}: TLP at {tlp.address:#x} window {beat.window * 32:#x}: "
                                f"sop/eop/strobe {sop} {eop} {strobe:08x}, model {int(beat.sop)} {int(beat.eop)} "
                                f"{beat.strobe:08x}")
            elif sop and (header & mask) != (tlp.header() & mask):
                problems.append(f"cycle {cycle}: header {header:032x}, model {tlp.header():032x}")
            elif any(data[j] != beat.data[j] for j in range(32) if beat.strobe >> j & 1):
                problems.append(f"cycle {cycle}: data of TLP at {tlp.address:#x} differs from the model")
            if eop:
                seen_tlps += 1
        elif kind == "CR":
            if last_beat is None or last_beat < cycle:
                engine.idle()
            if next_record >= len(engine.records):
                problems.append(f"cycle {cycle}: record that the model does not expect")
                continue
            record = engine.records[next_record]
            next_record += 1
            seen = (int(fields[3]), int(fields[4]), int(fields[5]))
            if seen != (record.slot, record.status, record.size):
                problems.append(f"cycle {cycle}: record {seen}, model {(record.slot, record.status, record.size)}")
        if len(problems) > 20:
            break
    problems.extend(f"model: {text}" for text in engine.ambiguous)
    return problems


def main(argv):
    bit_bucket = "--eco" in argv
    argv = [arg for arg in argv if arg != "--eco"]
    if len(argv) > 2 and argv[1] == "--trace":
        with open(argv[2]) as handle:
            problems = check_trace(handle, bit_bucket)
        for problem in problems:
            print(problem)
        print("TRACE MATCHES THE MODEL" if not problems else f"{len(problems)} differences")
        return 1 if problems else 0
    for path in argv[1:]:
        with open(path) as handle:
            engine = run_case(json.load(handle), bit_bucket)
        for tlp in engine.tlps:
            f = tlp.header_fields()
            print(f"TLP slot {tlp.slot} address {tlp.address:#x} bytes {tlp.size} length_dw {f['length']}"
                  f" first_be {f['first_be']:04b} last_be {f['last_be']:04b} fmt {f['fmt']:03b}")
        for record in engine.records:
            print(f"RECORD slot {record.slot} status {record.status} bytes {record.size}")
        print(f"STATUS {engine.status_flags:#x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
