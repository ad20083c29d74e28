from dataclasses import dataclass, field
from enum import Enum

RING_ENTRIES = 64
BEATS = 16
BEAT_BYTES = 64
SEQ_MASK = 0xFFFF
DIES = 64
POLICY_ENTRIES = 16
COUNTER_MAX = 0xFFFFFFFF

# REGISTER ADDRESSES
ID = 0x00
STEP_LIMIT = 0x01
HOLE_TIMEOUT = 0x02
ERROR_INJECT = 0x03
HEAD = 0x04
POLICY_BASE = 0x10
ARRIVALS = 0x20
FAILS = 0x21
ISSUES = 0x22
RELEASES = 0x23
UNCORRECTABLE = 0x24
TIMEOUTS = 0x25
CRC_ERRORS = 0x26
DROPS = 0x27
PROTOCOL_ERRORS = 0x28

ID_VALUE = 0x52524D01
COUNTERS = (ARRIVALS, FAILS, ISSUES, RELEASES, UNCORRECTABLE, TIMEOUTS,
            CRC_ERRORS, DROPS, PROTOCOL_ERRORS)

STATUS_DONE = 0
STATUS_IN_RESET = 1
STATUS_REFUSED = 2


# CRC-32

def _crc_table():
    table = []
    for value in range(256):
        for _ in range(8):
            value = (value >> 1) ^ (0xEDB88320 if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def beats_to_bytes(beats):
    return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)


def bytes_to_beats(data):
    if len(data) != BEATS * BEAT_BYTES:
        raise ValueError("a codeword is 1024 bytes")
    return [int.from_bytes(data[i * BEAT_BYTES:(i + 1) * BEAT_BYTES], "little")
            for i in range(BEATS)]


# RING ENTRY

class State(Enum):
    EMPTY = "empty"
    ARRIVING = "arriving"
    HELD = "held"
    RETRY_WAIT = "retry wait"
    RETRY_OUT = "retry out"
    DEAD = "dead"


@dataclass(eq=False)
class Entry:
    state: State = State.EMPTY
    seq: int = 0
    step: int = 0
    die: int = 0
    tag: int = 0
    offset: int = 0
    beats: list = field(default_factory=list)
    crc: int = 0
    uncorrectable: bool = False
    timeout: bool = False
    queued: bool = False


@dataclass
class Issue:
    die: int
    seq: int
    tag: int
    offset: int
    vref: int
    mode: int
    step: int


@dataclass
class Release:
    seq: int
    tag: int
    offset: int
    step: int
    uncorrectable: bool
    timeout: bool
    crc_error: bool
    beats: list

    @property
    def data(self):
        return beats_to_bytes(self.beats)

    def tuser(self, beat):
        value = self.seq & SEQ_MASK
        value |= (self.tag & 0xFFFF) << 16
        value |= (self.offset & 0xFF) << 32
        value |= (self.step & 0xF) << 40
        value |= int(self.uncorrectable) << 44
        value |= int(self.timeout) << 45
        if beat == BEATS - 1:
            value |= int(self.crc_error) << 46
        return value


# REGISTERS

def default_policy(n):
    if n < 4:
        mode = 0
    elif n < 6:
        mode = 1
    else:
        mode = 2
    return (mode << 8) | (8 * (n + 1))


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.step_limit = 8
        self.hole_timeout = 200000
        self.inject = 0
        self.policy = [default_policy(n) for n in range(POLICY_ENTRIES)]
        self.counters = {address: 0 for address in COUNTERS}

    def count(self, address):
        self.counters[address] = min(self.counters[address] + 1, COUNTER_MAX)

    @property
    def inject_armed(self):
        return bool(self.inject & 1)

    @property
    def inject_beat(self):
        return (self.inject >> 1) & 0xF

    @property
    def inject_bit(self):
        return (self.inject >> 5) & 0x1FF

    def policy_for_step(self, step):
        value = self.policy[step - 1]
        return value & 0xFF, (value >> 8) & 0x3

    def read(self, address, head):
        if address == ID:
            return STATUS_DONE, ID_VALUE
        if address == STEP_LIMIT:
            return STATUS_DONE, self.step_limit
        if address == HOLE_TIMEOUT:
            return STATUS_DONE, self.hole_timeout
        if address == ERROR_INJECT:
            return STATUS_DONE, self.inject
        if address == HEAD:
            return STATUS_DONE, head
        if POLICY_BASE <= address < POLICY_BASE + POLICY_ENTRIES:
            return STATUS_DONE, self.policy[address - POLICY_BASE]
        if address in self.counters:
            return STATUS_DONE, self.counters[address]
        return STATUS_REFUSED, 0

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == STEP_LIMIT:
            self.step_limit = value & 0xF
        elif address == HOLE_TIMEOUT:
            self.hole_timeout = value & 0xFFFFFF
        elif address == ERROR_INJECT:
            self.inject = value & 0x3FFF
        elif POLICY_BASE <= address < POLICY_BASE + POLICY_ENTRIES:
            self.policy[address - POLICY_BASE] = value & 0x3FF
        else:
            return STATUS_REFUSED
        return STATUS_DONE


# REORDER RING

class ReorderRing:
    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = [Entry() for _ in range(RING_ENTRIES)]
        self.head = 0
        self.hole_count = 0

    def distance(self, seq):
        return (seq - self.head) & SEQ_MASK

    def in_window(self, seq):
        return self.distance(seq) < RING_ENTRIES

    def entry(self, seq):
        return self.entries[seq % RING_ENTRIES]

    @property
    def head_entry(self):
        return self.entry(self.head)

    def expects(self, seq):
        return self.in_window(seq) and self.entry(seq).state in (State.EMPTY, State.RETRY_OUT)

    def hole_condition(self):
        head = self.head_entry
        if head.state in (State.RETRY_WAIT, State.RETRY_OUT):
            return True
        if head.state is State.EMPTY:
            return any(entry.state is not State.EMPTY for entry in self.entries)
        return False

    def advance(self):
        self.entries[self.head % RING_ENTRIES] = Entry()
        self.head = (self.head + 1) & SEQ_MASK
        self.hole_count = 0

    def waiting(self):
        waiting = [entry for entry in self.entries
                   if entry.state is State.RETRY_WAIT and not entry.queued]
        return sorted(waiting, key=lambda entry: self.distance(entry.seq))


# INTAKE

class Intake:
    def __init__(self):
        self.reset()

    def reset(self):
        self.beat = 0
        self.entry = None
        self.original = []
        self.inject_target = False


# RETRY SCHEDULER

class HoldOff(Enum):
    IDLE = 0
    WAIT_LOW = 1
    WAIT_HIGH = 2


class RetryScheduler:
    def __init__(self, depth):
        self.depth = depth
        self.reset()

    def reset(self):
        self.queue = []
        self.ready_q = [False] * DIES
        self.hold_off = [HoldOff.IDLE] * DIES

    @property
    def full(self):
        return len(self.queue) >= self.depth

    def sample_ready(self, die_ready):
        for die in range(DIES):
            self.ready_q[die] = bool((die_ready >> die) & 1)
            if self.hold_off[die] is HoldOff.WAIT_LOW and not self.ready_q[die]:
                self.hold_off[die] = HoldOff.WAIT_HIGH
            elif self.hold_off[die] is HoldOff.WAIT_HIGH and self.ready_q[die]:
                self.hold_off[die] = HoldOff.IDLE

    def eligible(self, entry):
        return self.ready_q[entry.die] and self.hold_off[entry.die] is HoldOff.IDLE

    def purge(self, entry):
        if entry in self.queue:
            self.queue.remove(entry)
        entry.queued = False


# BLOCK

class RrmModel:
    def __init__(self, retry_depth=32):
        if not 1 <= retry_depth <= 32:
            raise ValueError("the descriptor memory holds 32 entries")
        self.registers = Registers()
        self.ring = ReorderRing()
        self.intake = Intake()
        self.scheduler = RetryScheduler(retry_depth)
        self.die_ready = 0
        self.in_reset = False
        self.cycle = 0
        self.issues = []
        self.credits = []

    # CORE RESET

    def reset(self):
        self.registers.reset()
        self.ring.reset()
        self.intake.reset()
        self.scheduler.reset()
        self.issues.clear()
        self.credits.clear()

    def set_reset(self, asserted):
        if asserted:
            self.reset()
        self.in_reset = asserted

    @property
    def in_ready(self):
        return not self.in_reset

    @property
    def head(self):
        return self.ring.head

    def state_of(self, seq):
        if not self.ring.in_window(seq):
            return None
        return self.ring.entry(seq).state

    # REGISTER RING

    def read_register(self, address):
        if self.in_reset:
            return STATUS_IN_RESET, 0
        return self.registers.read(address, self.ring.head)

    def write_register(self, address, value):
        if self.in_reset:
            return STATUS_IN_RESET
        return self.registers.write(address, value)

    # INTAKE

    def intake_beat(self, data, last, seq=0, die=0, passed=True, tag=0, offset=0):
        if self.in_reset:
            raise RuntimeError("in_ready is low during core reset")
        intake = self.intake
        registers = self.registers

        if intake.beat == 0:
            intake.entry = self._first_beat(seq & SEQ_MASK, die & 0x3F, passed,
                                            tag & 0xFFFF, offset & 0xFF)

        entry = intake.entry
        if entry is not None:
            beat = data
            if intake.inject_target and intake.beat == registers.inject_beat:
                beat ^= 1 << registers.inject_bit
                registers.inject &= ~1
                intake.inject_target = False
            entry.beats.append(beat)
            intake.original.append(data)

        ends = intake.beat == BEATS - 1
        if last != ends:
            registers.count(PROTOCOL_ERRORS)

        if ends:
            if entry is not None:
                entry.crc = crc32(beats_to_bytes(intake.original))
                entry.state = State.HELD
            intake.entry = None
            intake.original = []
            intake.beat = 0
        else:
            intake.beat += 1

    def _first_beat(self, seq, die, passed, tag, offset):
        registers = self.registers
        ring = self.ring
        if not ring.expects(seq):
            registers.count(DROPS)
            return None

        registers.count(ARRIVALS)
        entry = ring.entry(seq)
        first_read = entry.state is State.EMPTY
        entry.seq = seq
        entry.tag = tag
        entry.offset = offset
        if first_read:
            entry.die = die
            entry.step = 0

        if passed:
            entry.state = State.ARRIVING
            entry.beats = []
            self.intake.original = []
            self.intake.inject_target = registers.inject_armed
            return entry

        registers.count(FAILS)
        if entry.step >= registers.step_limit:
            entry.state = State.DEAD
            entry.uncorrectable = True
        else:
            entry.step += 1
            entry.state = State.RETRY_WAIT
        return None

    def arrive(self, seq, die=0, passed=True, tag=0, offset=0, data=None):
        if data is None:
            data = bytes(BEATS * BEAT_BYTES)
        beats = bytes_to_beats(data) if isinstance(data, (bytes, bytearray)) else list(data)
        if len(beats) != BEATS:
            raise ValueError("a codeword is 16 beats")
        for index, beat in enumerate(beats):
            self.intake_beat(beat, index == BEATS - 1, seq, die, passed, tag, offset)

    # RETRY SCHEDULER

    def set_die_ready(self, die, level):
        if level:
            self.die_ready |= 1 << die
        else:
            self.die_ready &= ~(1 << die)

    def tick(self, cycles=1):
        issued = []
        for _ in range(cycles):
            issue = self._cycle()
            if issue is not None:
                issued.append(issue)
        return issued

    def _cycle(self):
        if self.in_reset:
            return None
        self.cycle += 1
        scheduler = self.scheduler
        ring = self.ring
        registers = self.registers
        scheduler.sample_ready(self.die_ready)

        # hole timer
        if ring.hole_condition():
            ring.hole_count += 1
            if ring.hole_count >= max(registers.hole_timeout, 1):
                head = ring.head_entry
                scheduler.purge(head)
                head.seq = ring.head
                head.state = State.DEAD
                head.timeout = True
                ring.hole_count = 0
        else:
            ring.hole_count = 0

        # enqueue wins the descriptor port
        waiting = ring.waiting()
        if waiting and not scheduler.full:
            waiting[0].queued = True
            scheduler.queue.append(waiting[0])
            return None

        # pick oldest eligible
        for entry in scheduler.queue:
            if scheduler.eligible(entry):
                scheduler.queue.remove(entry)
                entry.queued = False
                entry.state = State.RETRY_OUT
                scheduler.hold_off[entry.die] = HoldOff.WAIT_LOW
                vref, mode = registers.policy_for_step(entry.step)
                issue = Issue(entry.die, entry.seq, entry.tag, entry.offset, vref, mode, entry.step)
                registers.count(ISSUES)
                self.issues.append(issue)
                return issue
        return None

    # RELEASE

    def release(self):
        if self.in_reset:
            return None
        ring = self.ring
        registers = self.registers
        entry = ring.head_entry
        if entry.state is State.HELD:
            beats = list(entry.beats)
            crc_error = crc32(beats_to_bytes(beats)) != entry.crc
        elif entry.state is State.DEAD:
            beats = [0] * BEATS
            crc_error = False
        else:
            return None

        record = Release(ring.head, entry.tag, entry.offset, entry.step,
                         entry.uncorrectable, entry.timeout, crc_error, beats)
        registers.count(RELEASES)
        if record.uncorrectable:
            registers.count(UNCORRECTABLE)
        if record.timeout:
            registers.count(TIMEOUTS)
        if record.crc_error:
            registers.count(CRC_ERRORS)
        self.credits.append(ring.head)
        ring.advance()
        return record

    def release_all(self):
        released = []
        while True:
            record = self.release()
            if record is None:
                return released
            released.append(record)
