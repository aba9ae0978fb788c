"""Transaction-level reference model of the Troyes-MJE merge-join engine."""

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
PROBE_LIMIT = 8192
BUILD_LIMIT = 4096
PAYLOAD_BANKS = 8
PAYLOAD_WORDS = 256
MAX_ENTRY_BYTES = 64
BEAT_BYTES = 16
CODES_PER_BEAT = 8

# opcodes
REG_WRITE = 1
REG_READ = 2
PAYLOAD_WRITE = 3
MERGE_START = 4
BIST_START = 5

# register addresses
CODE_BASE = 0x00
PROBE_SIZE = 0x01
BUILD_SIZE = 0x02
JOIN_KIND = 0x03
STATUS = 0x04
ERRORS = 0x05
BIST_FAIL = 0x06
ROW_COUNT = 0x08
RESULT_COUNT = 0x09
RANGE_MISS_COUNT = 0x0A
NO_MAP_COUNT = 0x0B
DICT_ERROR_COUNT = 0x0C
REFUSED_COUNT = 0x0D
PROBE_STALL_COUNT = 0x10
REVISION = 0x12
BUILD_CAPACITY = 0x13

# release of the layers that the die carries: major in bits 15:8, minor in 7:0
REVISION_VALUE = 3 << 8 | 0

REGISTER_NAMES = {
    CODE_BASE: "CODE_BASE",
    PROBE_SIZE: "PROBE_SIZE",
    BUILD_SIZE: "BUILD_SIZE",
    JOIN_KIND: "JOIN_KIND",
    STATUS: "STATUS",
    ERRORS: "ERRORS",
    BIST_FAIL: "BIST_FAIL",
    ROW_COUNT: "ROW_COUNT",
    RESULT_COUNT: "RESULT_COUNT",
    RANGE_MISS_COUNT: "RANGE_MISS_COUNT",
    NO_MAP_COUNT: "NO_MAP_COUNT",
    DICT_ERROR_COUNT: "DICT_ERROR_COUNT",
    REFUSED_COUNT: "REFUSED_COUNT",
    PROBE_STALL_COUNT: "PROBE_STALL_COUNT",
    REVISION: "REVISION",
}
WRITABLE = {CODE_BASE, PROBE_SIZE, BUILD_SIZE, JOIN_KIND, ERRORS}
FIELD_MASK = {CODE_BASE: 0xFFFF, PROBE_SIZE: 0x3FFF, BUILD_SIZE: 0x1FFF, JOIN_KIND: 0x1}

# error flags
NO_MAP = 1 << 0
DICT_FORMAT = 1 << 1
SIZE_RANGE = 1 << 2
BUSY = 1 << 3
BAD_PACKET = 1 << 4
PAYLOAD_LOST = 1 << 5

# status bits
MAP_VALID = 1 << 0
MERGE_ACTIVE = 1 << 1
BIST_RUNNING = 1 << 2
BIST_DONE = 1 << 3

# Contents the block does not define: a map word beyond the merged entries,
# a payload word never written, every memory after a reset during BIST.
UNDEFINED = object()
NO_MATCH = None


# parts

@dataclass(frozen=True)
class Part:
    """Sizes and identity of one die. Every other value is shared by all parts."""
    name: str
    build_limit: int
    payload_entries: int
    revision: int
    capacity_register: bool = False

    @property
    def build_code_bits(self):
        return (self.build_limit - 1).bit_length()

    @property
    def build_size_mask(self):
        return (1 << self.build_code_bits + 1) - 1

    @property
    def pair_mask(self):
        return (1 << self.build_code_bits - 1) - 1

    def map_entry(self, build):
        """The 16-bit map word, match in bit 15 and the build code in the low bits."""
        if build is NO_MATCH:
            return 0
        return 1 << 15 | build & self.build_limit - 1

    def payload_location(self, code):
        """Bank b[3:1], word b[11:4] and entry {b[12], b[0]} of build code b."""
        code &= self.build_limit - 1
        return code >> 1 & 7, code >> 4 & 0xFF, code >> 12 << 1 | code & 1


TROYES_MJE = Part("troyes_mje", BUILD_LIMIT, 2, REVISION_VALUE)
TROYES_MJE_8K = Part("troyes_mje_8k", 8192, 4, 3 << 8 | 0, capacity_register=True)
PARTS = {part.name: part for part in (TROYES_MJE, TROYES_MJE_8K)}


# probe stream items

@dataclass(frozen=True)
class ProbeBeat:
    codes: tuple

    def __post_init__(self):
        if len(self.codes) != CODES_PER_BEAT:
            raise ValueError("a probe beat carries eight codes")


@dataclass(frozen=True)
class Packet:
    data: int


@dataclass(frozen=True)
class Wait:
    """The host leaves the probe stream idle until a running merge or BIST is done."""


@dataclass(frozen=True)
class Stall:
    """The item at the head of the probe stream waits for this many edges."""
    edges: int


@dataclass(frozen=True)
class Reset:
    """rst_n is pulled low with the pipeline drained."""


def reg_write(address, value):
    return Packet(REG_WRITE | (address & 0xFF) << 8 | (value & MASK32) << 32)


def reg_read(address):
    return Packet(REG_READ | (address & 0xFF) << 8)


def payload_write(pair, even, odd, part=TROYES_MJE):
    return Packet(PAYLOAD_WRITE | (pair & part.pair_mask) << 16 | (even & MASK32) << 64 | (odd & MASK32) << 96)


def merge_start():
    return Packet(MERGE_START)


def bist_start():
    return Packet(BIST_START)


def payload_entry(payload, present=True):
    return (1 << 31 if present else 0) | (payload & 0x7FFFFFFF)


def probe_beat(codes):
    return ProbeBeat(tuple(code & 0xFFFF for code in codes))


# dictionary beats

@dataclass(frozen=True)
class DictBeat:
    data: bytes
    length: int
    last: bool


def string_beats(string):
    string = bytes(string)
    beats = []
    for start in range(0, max(len(string), 1), BEAT_BYTES):
        chunk = string[start:start + BEAT_BYTES]
        last = start + BEAT_BYTES >= len(string)
        beats.append(DictBeat(chunk.ljust(BEAT_BYTES, b"\0"), len(chunk), last))
    return beats


def dictionary_beats(strings):
    return [beat for string in strings for beat in string_beats(string)]


def read_entry(beats, position):
    """Returns (string, malformed, next position), or None when the stream ends inside the entry."""
    string = b""
    malformed = False
    count = 0
    while position < len(beats):
        beat = beats[position]
        position += 1
        count += 1
        length = beat.length
        data = bytes(beat.data).ljust(BEAT_BYTES, b"\0")
        if length > BEAT_BYTES:
            length = BEAT_BYTES
            malformed = True
        chunk = data[:length]
        if not beat.last and length < BEAT_BYTES:
            chunk = chunk.ljust(BEAT_BYTES, b"\0")
            malformed = True
        if count <= MAX_ENTRY_BYTES // BEAT_BYTES:
            string += chunk
        else:
            malformed = True
        if beat.last:
            return string, malformed, position
    return None


def merge_dictionaries(probe_strings, build_strings):
    """Walks both sides as the merge unit does and returns the map entries."""
    entries = []
    build = 0
    for probe in probe_strings:
        while build < len(build_strings) and build_strings[build] < probe:
            build += 1
        if build < len(build_strings) and build_strings[build] == probe:
            entries.append(build)
            build += 1
        else:
            entries.append(NO_MATCH)
    return entries


def strictly_increasing(strings):
    return all(low < high for low, high in zip(strings, strings[1:]))


# output beats

@dataclass
class ResultBeat:
    lanes: tuple
    defined: bool = True
    cfg = False

    @property
    def count(self):
        return len(self.lanes)

    @property
    def data(self):
        return sum(lane << (64 * index) for index, lane in enumerate(self.lanes))


@dataclass
class Answer:
    address: int
    value: int
    accepted: frozenset = None
    cfg = True
    count = 0

    def __post_init__(self):
        if self.accepted is None:
            self.accepted = frozenset([self.value])

    @property
    def data(self):
        return (self.address & 0xFF) << 32 | self.value

    def accepts(self, value):
        return value in self.accepted


def result_lane(row, payload):
    return (row & MASK32) << 32 | 1 << 31 | (payload & 0x7FFFFFFF)


@dataclass
class MergeJob:
    probe_size: int
    build_size: int
    probe_end: int = 0
    build_end: int = 0
    entries: list = None
    errors: int = 0
    defined: bool = True
    complete: bool = False


class MergeJoinEngine:
    """Feed run() with probe stream items; outputs collects the result stream."""

    def __init__(self, lanes=8, build_dictionary=(), probe_dictionary=(), failing_memories=0, part=TROYES_MJE):
        if not 6 <= lanes <= 8:
            raise ValueError("LANES is 6 to 8")
        self.lanes = lanes
        self.part = PARTS[part] if isinstance(part, str) else part
        self.register_names = dict(REGISTER_NAMES)
        if self.part.capacity_register:
            self.register_names[BUILD_CAPACITY] = "BUILD_CAPACITY"
        self.field_mask = {**FIELD_MASK, BUILD_SIZE: self.part.build_size_mask}
        self.build_beats = list(build_dictionary)
        self.probe_beats = list(probe_dictionary)
        self.build_position = 0
        self.probe_position = 0
        self.failing_memories = failing_memories & 0xFFFFF
        self.code_map = [UNDEFINED] * PROBE_LIMIT
        self.payload_words = self.blank_payload(UNDEFINED)
        self.map_defined = True
        self.outputs = []
        self.blocked = False
        self.undefined_rows = 0
        self.group = []
        self.merge = None
        self.bist_running = False
        self.reset()

    # reset

    def reset(self):
        if self.bist_running:
            self.code_map = [UNDEFINED] * PROBE_LIMIT
            self.payload_words = self.blank_payload(UNDEFINED)
        job = self.merge
        if job is not None and job.complete:
            self.probe_position = job.probe_end
            self.build_position = job.build_end
        self.flush_group()
        self.registers = {address: 0 for address in WRITABLE}
        self.bist_fail = 0
        self.row = 0
        self.result_count = 0
        self.range_miss_count = 0
        self.no_map_count = 0
        self.dict_error_count = 0
        self.refused_count = 0
        self.probe_stall_count = 0
        self.map_valid = False
        self.merge = None
        self.bist_running = False
        self.bist_done = False
        self.group = []

    # probe stream

    def add_stalls(self, edges):
        """Counts edges with probe_valid high and probe_ready low, which the model has no clock to see."""
        if edges < 0:
            raise ValueError("stalled edges cannot be negative")
        self.probe_stall_count = (self.probe_stall_count + edges) & MASK32

    def run(self, items):
        for item in items:
            if self.blocked:
                break
            if isinstance(item, ProbeBeat):
                self.take_beat(item)
            elif isinstance(item, Packet):
                self.flush_group()
                self.act(item.data)
            elif isinstance(item, Wait):
                self.flush_group()
                self.finish_merge()
                self.finish_bist()
            elif isinstance(item, Stall):
                self.add_stalls(item.edges)
            elif isinstance(item, Reset):
                self.reset()
            else:
                raise TypeError(f"not a probe stream item: {item!r}")
        if not self.blocked:
            self.flush_group()
        return self.outputs

    def take_beat(self, beat):
        if self.merge is not None:
            self.finish_merge()
            if self.merge is not None:
                self.blocked = True
                return
        if not self.map_valid:
            self.no_map_count = (self.no_map_count + CODES_PER_BEAT) & MASK32
            self.registers[ERRORS] |= NO_MAP
            self.row = (self.row + CODES_PER_BEAT) & MASK32
            return
        for code in beat.codes:
            self.group.append(self.look_up(code))
            self.row = (self.row + 1) & MASK32
            if len(self.group) == self.lanes:
                self.flush_group()

    def look_up(self, code):
        base = self.registers[CODE_BASE]
        rebased = code - base
        if code < base or rebased >= self.registers[PROBE_SIZE]:
            self.range_miss_count = (self.range_miss_count + 1) & MASK32
            return None
        build = self.code_map[rebased]
        if build is UNDEFINED or not self.map_defined:
            return UNDEFINED
        if build is NO_MATCH:
            return None
        entry = self.payload_entry(build)
        if entry is UNDEFINED:
            return UNDEFINED
        if not entry >> 31:
            return None
        payload = 0 if self.registers[JOIN_KIND] else entry
        return result_lane(self.row, payload)

    def flush_group(self):
        group = self.group
        self.group = []
        if UNDEFINED in group:
            self.undefined_rows += group.count(UNDEFINED)
            lanes = tuple(lane for lane in group if lane is not None and lane is not UNDEFINED)
            self.outputs.append(ResultBeat(lanes, defined=False))
            return
        lanes = tuple(lane for lane in group if lane is not None)
        if lanes:
            self.outputs.append(ResultBeat(lanes))
            self.result_count = (self.result_count + len(lanes)) & MASK32

    # configuration packets

    def act(self, data):
        opcode = data & 0xF
        address = data >> 8 & 0xFF
        refusals = 0

        if opcode == REG_WRITE:
            value = data >> 32 & MASK32
            if address not in WRITABLE:
                refusals |= BAD_PACKET
            if address in (PROBE_SIZE, BUILD_SIZE):
                if self.merge is not None:
                    refusals |= BUSY
                limit = PROBE_LIMIT if address == PROBE_SIZE else self.part.build_limit
                if value > limit:
                    refusals |= SIZE_RANGE
            if not refusals:
                if address == ERRORS:
                    self.registers[ERRORS] &= ~value & 0x3F
                else:
                    self.registers[address] = value & self.field_mask[address]

        elif opcode == REG_READ:
            if address not in self.register_names:
                refusals |= BAD_PACKET
                self.outputs.append(Answer(address, 0))
            else:
                self.outputs.append(self.answer(address))

        elif opcode == PAYLOAD_WRITE:
            if self.bist_running:
                refusals |= BUSY
            else:
                pair = data >> 16 & self.part.pair_mask
                self.write_pair(pair, data >> 64 & MASK32, data >> 96 & MASK32)

        elif opcode == MERGE_START:
            if self.merge is not None or self.bist_running:
                refusals |= BUSY
            else:
                self.start_merge()

        elif opcode == BIST_START:
            if self.merge is not None or self.bist_running:
                refusals |= BUSY
            else:
                self.map_valid = False
                self.registers[ERRORS] |= PAYLOAD_LOST
                self.bist_fail = 0
                self.bist_running = True
                self.bist_done = False

        else:
            refusals |= BAD_PACKET

        if refusals:
            self.registers[ERRORS] |= refusals
            self.refused_count = (self.refused_count + 1) & MASK32

    def read(self, address):
        if address in FIELD_MASK or address == ERRORS:
            return self.registers[address]
        values = {
            STATUS: self.status(),
            BIST_FAIL: self.bist_fail,
            ROW_COUNT: self.row,
            RESULT_COUNT: self.result_count,
            RANGE_MISS_COUNT: self.range_miss_count,
            NO_MAP_COUNT: self.no_map_count,
            DICT_ERROR_COUNT: self.dict_error_count,
            REFUSED_COUNT: self.refused_count,
            PROBE_STALL_COUNT: self.probe_stall_count,
            REVISION: self.part.revision,
        }
        if self.part.capacity_register:
            values[BUILD_CAPACITY] = self.part.build_limit
        return values[address]

    def status(self):
        return ((MAP_VALID if self.map_valid else 0) | (MERGE_ACTIVE if self.merge is not None else 0)
                | (BIST_RUNNING if self.bist_running else 0) | (BIST_DONE if self.bist_done else 0))

    def answer(self, address):
        value = self.read(address)
        accepted = {value}

        # Up to two beats can still sit in the output register and skid when
        # the packet acts, so RESULT_COUNT may not include them yet.
        if address == RESULT_COUNT:
            pending = 0
            for output in reversed(self.outputs[-2:]):
                if isinstance(output, ResultBeat):
                    pending += output.count
                accepted.add((value - pending) & MASK32)

        # A merge or BIST in progress may end at any time after its start.
        job = self.merge
        if job is not None:
            if address == STATUS:
                accepted.add(value & ~MERGE_ACTIVE | (MAP_VALID if job.complete else 0))
            if address == DICT_ERROR_COUNT:
                accepted.update((value + step) & MASK32 for step in range(job.errors + 1))
            if address == ERRORS and job.errors:
                accepted.add(value | DICT_FORMAT)
        if self.bist_running:
            if address == STATUS:
                accepted.add(value & ~BIST_RUNNING | BIST_DONE)
            if address == BIST_FAIL:
                accepted.add(self.failing_memories)
        return Answer(address, value, frozenset(accepted))

    # payload table

    def blank_payload(self, entry):
        word = (entry,) * self.part.payload_entries
        return [[word] * PAYLOAD_WORDS for _ in range(PAYLOAD_BANKS)]

    def payload_entry(self, code):
        bank, word, entry = self.part.payload_location(code)
        return self.payload_words[bank][word][entry]

    @property
    def payload(self):
        """Payload entries by build code."""
        return [self.payload_entry(code) for code in range(self.part.build_limit)]

    def payload_word(self, bank, word):
        """The whole word of a payload bank, entry 0 in bits 31:0, or UNDEFINED."""
        entries = self.payload_words[bank][word]
        if UNDEFINED in entries:
            return UNDEFINED
        return sum(entry << 32 * index for index, entry in enumerate(entries))

    def write_pair(self, pair, even, odd):
        # A pair fills only half of a 256x128 word and the macro has no write
        # mask, so the bank reads the word, merges the pair into its half and
        # writes it back. The other half is kept, undefined or not.
        bank, word, entry = self.part.payload_location(2 * pair)
        entries = list(self.payload_words[bank][word])
        entries[entry:entry + 2] = even, odd
        self.payload_words[bank][word] = tuple(entries)

    # merge

    def start_merge(self):
        job = MergeJob(self.registers[PROBE_SIZE], self.registers[BUILD_SIZE])
        self.map_valid = False
        self.row = 0
        self.merge = job

        probe_strings, job.probe_end, probe_errors = self.take_entries(self.probe_beats, self.probe_position, job.probe_size)
        build_strings, job.build_end, build_errors = self.take_entries(self.build_beats, self.build_position, job.build_size)
        if probe_strings is None or build_strings is None:
            return
        job.errors = probe_errors + build_errors
        job.entries = merge_dictionaries(probe_strings, build_strings)
        job.defined = strictly_increasing(probe_strings) and strictly_increasing(build_strings)
        job.complete = True

    @staticmethod
    def take_entries(beats, position, count):
        strings = []
        errors = 0
        for _ in range(count):
            entry = read_entry(beats, position)
            if entry is None:
                return None, position, errors
            string, malformed, position = entry
            strings.append(string)
            errors += malformed
        return strings, position, errors

    def finish_merge(self):
        job = self.merge
        if job is None or not job.complete:
            return
        self.probe_position = job.probe_end
        self.build_position = job.build_end
        if job.errors:
            self.dict_error_count = (self.dict_error_count + job.errors) & MASK32
            self.registers[ERRORS] |= DICT_FORMAT

        # The builder writes whole 32-entry groups, so the tail of the last
        # group holds whatever the accumulator had.
        for probe, build in enumerate(job.entries):
            self.code_map[probe] = build
        tail = -len(job.entries) % 32
        for probe in range(len(job.entries), len(job.entries) + tail):
            self.code_map[probe] = UNDEFINED
        self.map_defined = job.defined
        self.map_valid = True
        self.merge = None

    # BIST

    def finish_bist(self):
        if not self.bist_running:
            return
        self.code_map = [NO_MATCH] * PROBE_LIMIT
        self.payload_words = self.blank_payload(0)
        self.bist_fail = self.failing_memories
        self.bist_running = False
        self.bist_done = True

    # register state

    def register_state(self):
        return {name: self.read(address) for address, name in self.register_names.items()}
