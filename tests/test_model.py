import random
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import rrm_model as rrm  # noqa: E402
from rrm_model import RrmModel, State  # noqa: E402


def codeword(rng):
    return bytes(rng.getrandbits(8) for _ in range(1024))


class Sequencer:
    """One-command retry slot per die, as the sequencer contract states."""

    def __init__(self, model, dies):
        self.model = model
        self.slots = {}
        self.captured = {}
        for die in dies:
            model.set_die_ready(die, True)

    def run(self, cycles=1):
        captured = []
        for _ in range(cycles):
            for issue in self.model.tick():
                assert issue.die not in self.slots, "second issue into a full slot"
                self.slots[issue.die] = issue
                self.captured[issue.die] = self.model.cycle
                self.model.set_die_ready(issue.die, False)
                captured.append(issue)
        return captured

    def startable(self):
        return [die for die in self.slots if self.captured[die] < self.model.cycle]

    def start(self, die):
        # ready stays low for at least one sampled cycle after capture
        assert self.captured[die] < self.model.cycle
        issue = self.slots.pop(die)
        self.model.set_die_ready(die, True)
        return issue


@pytest.fixture
def rng():
    return random.Random(7)


# NORMAL ORDER

def test_in_order(rng):
    model = RrmModel()
    words = [codeword(rng) for _ in range(4)]
    for seq, data in enumerate(words):
        model.arrive(seq, die=seq, tag=0x100 + seq, offset=seq, data=data)
    released = model.release_all()
    assert [record.seq for record in released] == [0, 1, 2, 3]
    for seq, record in enumerate(released):
        assert record.data == words[seq]
        assert (record.tag, record.offset, record.step) == (0x100 + seq, seq, 0)
        assert not (record.uncorrectable or record.timeout or record.crc_error)
    assert model.credits == [0, 1, 2, 3]
    assert model.read_register(rrm.HEAD) == (0, 4)
    assert model.read_register(rrm.ARRIVALS) == (0, 4)
    assert model.read_register(rrm.RELEASES) == (0, 4)


def test_out_of_order(rng):
    model = RrmModel()
    words = {seq: codeword(rng) for seq in range(5)}
    for seq in (3, 1, 4):
        model.arrive(seq, data=words[seq])
    assert model.release() is None
    assert model.state_of(3) is State.HELD

    model.arrive(0, data=words[0])
    assert [record.seq for record in model.release_all()] == [0, 1]
    model.arrive(2, data=words[2])
    released = model.release_all()
    assert [record.seq for record in released] == [2, 3, 4]
    assert [record.data for record in released] == [words[2], words[3], words[4]]


def test_arriving_head_waits_for_intake(rng):
    model = RrmModel()
    data = rrm.bytes_to_beats(codeword(rng))
    for beat in range(8):
        model.intake_beat(data[beat], False, seq=0)
    assert model.state_of(0) is State.ARRIVING
    assert model.release() is None
    for beat in range(8, 16):
        model.intake_beat(data[beat], beat == 15, seq=0)
    assert model.release().beats == data


# FAIL AND REREAD

def test_fail_and_reread(rng):
    model = RrmModel()
    sequencer = Sequencer(model, [5])
    reread = codeword(rng)
    model.arrive(0, die=5, passed=False, tag=0x11, offset=3)
    assert model.state_of(0) is State.RETRY_WAIT
    assert model.release() is None

    issues = sequencer.run(3)
    assert len(issues) == 1
    issue = issues[0]
    assert (issue.die, issue.seq, issue.tag, issue.offset) == (5, 0, 0x11, 3)
    assert (issue.vref, issue.mode, issue.step) == (8, 0, 1)
    assert model.state_of(0) is State.RETRY_OUT

    sequencer.start(5)
    model.arrive(0, die=9, passed=True, tag=0x22, offset=4, data=reread)
    record = model.release()
    assert record.data == reread
    assert (record.tag, record.offset, record.step) == (0x22, 4, 1)
    assert model.read_register(rrm.FAILS) == (0, 1)
    assert model.read_register(rrm.ISSUES) == (0, 1)


def test_reread_keeps_first_die():
    model = RrmModel()
    sequencer = Sequencer(model, [2, 7])
    model.arrive(0, die=2, passed=False)
    sequencer.run(3)
    sequencer.start(2)
    model.arrive(0, die=7, passed=False)
    issues = sequencer.run(3)
    assert [issue.die for issue in issues] == [2]
    assert issues[0].step == 2


def test_step_limit():
    model = RrmModel()
    assert model.write_register(rrm.STEP_LIMIT, 2) == 0
    sequencer = Sequencer(model, [0])
    model.arrive(0, passed=False)
    steps = []
    for _ in range(2):
        issues = sequencer.run(3)
        steps.append((issues[0].step, issues[0].vref, issues[0].mode))
        sequencer.start(0)
        model.arrive(0, passed=False, tag=0x77)
    assert steps == [(1, 8, 0), (2, 16, 0)]
    assert model.state_of(0) is State.DEAD
    assert sequencer.run(5) == []

    record = model.release()
    assert record.uncorrectable and not record.timeout and not record.crc_error
    assert record.step == 2 and record.tag == 0x77
    assert record.data == bytes(1024)
    assert model.read_register(rrm.UNCORRECTABLE) == (0, 1)
    assert model.read_register(rrm.FAILS) == (0, 3)


def test_step_limit_zero_allows_no_reread():
    model = RrmModel()
    model.write_register(rrm.STEP_LIMIT, 0)
    model.arrive(0, passed=False)
    assert model.state_of(0) is State.DEAD
    assert model.tick(4) == []
    record = model.release()
    assert record.uncorrectable and record.step == 0


def test_step_limit_lowered_below_step():
    model = RrmModel()
    sequencer = Sequencer(model, [0])
    model.arrive(0, passed=False)
    sequencer.run(3)
    sequencer.start(0)
    model.arrive(0, passed=False)
    model.write_register(rrm.STEP_LIMIT, 1)
    sequencer.run(3)
    sequencer.start(0)
    model.arrive(0, passed=False)
    assert model.state_of(0) is State.DEAD
    assert model.release().step == 2


def test_policy_soft_read_modes():
    model = RrmModel()
    sequencer = Sequencer(model, [1])
    model.arrive(0, die=1, passed=False)
    seen = []
    for _ in range(8):
        issue = sequencer.run(3)[0]
        seen.append((issue.vref, issue.mode))
        sequencer.start(1)
        model.arrive(0, die=1, passed=False)
    assert seen == [(8, 0), (16, 0), (24, 0), (32, 0), (40, 1), (48, 1), (56, 2), (64, 2)]
    assert model.release().uncorrectable


# HOLE TIMER

def test_hole_timeout_late_reread_dropped(rng):
    model = RrmModel()
    model.write_register(rrm.HOLE_TIMEOUT, 100)
    sequencer = Sequencer(model, [3])
    model.arrive(0, die=3, passed=False, tag=0x55, offset=9)
    second = codeword(rng)
    model.arrive(1, data=second)
    sequencer.run(2)
    assert model.state_of(0) is State.RETRY_OUT

    sequencer.run(97)
    assert model.state_of(0) is State.RETRY_OUT
    sequencer.run(1)
    assert model.state_of(0) is State.DEAD

    record = model.release()
    assert record.timeout and not record.uncorrectable
    assert (record.seq, record.tag, record.offset, record.step) == (0, 0x55, 9, 1)
    assert record.data == bytes(1024)
    assert model.release().data == second

    sequencer.start(3)
    model.arrive(0, die=3, passed=True, data=codeword(rng))
    assert model.read_register(rrm.DROPS) == (0, 1)
    assert model.read_register(rrm.TIMEOUTS) == (0, 1)
    assert model.release() is None


def test_never_arrived_head_times_out():
    model = RrmModel()
    model.write_register(rrm.HOLE_TIMEOUT, 10)
    model.arrive(1, tag=0x33, offset=1)
    model.tick(10)
    record = model.release()
    assert record.seq == 0 and record.timeout
    assert (record.tag, record.offset, record.step) == (0, 0, 0)
    assert model.release().seq == 1

    model.arrive(0)
    assert model.read_register(rrm.DROPS) == (0, 1)


def test_idle_gap_does_not_time_out(rng):
    model = RrmModel()
    model.write_register(rrm.HOLE_TIMEOUT, 20)
    for seq in range(3):
        model.arrive(seq, data=codeword(rng))
    model.release_all()
    model.tick(500)
    assert model.read_register(rrm.TIMEOUTS) == (0, 0)
    data = codeword(rng)
    model.arrive(3, data=data)
    record = model.release()
    assert record.seq == 3 and not record.timeout and record.data == data


def test_held_head_does_not_time_out():
    model = RrmModel()
    model.write_register(rrm.HOLE_TIMEOUT, 5)
    model.arrive(0)
    model.arrive(2)
    model.tick(50)
    assert model.state_of(0) is State.HELD
    assert model.read_register(rrm.TIMEOUTS) == (0, 0)


def test_timer_clears_when_head_advances():
    model = RrmModel()
    model.write_register(rrm.HOLE_TIMEOUT, 10)
    model.arrive(1)
    model.tick(9)
    model.arrive(0)
    model.release_all()
    model.arrive(3)
    model.tick(9)
    assert model.state_of(2) is State.EMPTY
    model.tick(1)
    assert model.state_of(2) is State.DEAD


def test_hole_timeout_zero_is_one():
    model = RrmModel()
    model.write_register(rrm.HOLE_TIMEOUT, 0)
    model.arrive(1)
    model.tick(1)
    assert model.state_of(0) is State.DEAD


def test_timed_out_queue_entry_is_purged():
    model = RrmModel()
    model.write_register(rrm.HOLE_TIMEOUT, 50)
    model.arrive(0, die=4, passed=False)
    model.tick(2)
    assert model.scheduler.queue and model.state_of(0) is State.RETRY_WAIT
    model.tick(48)
    assert model.state_of(0) is State.DEAD
    assert model.scheduler.queue == []
    model.set_die_ready(4, True)
    assert model.tick(10) == []
    assert model.read_register(rrm.ISSUES) == (0, 0)


# WINDOW

def test_window_drops():
    model = RrmModel()
    model.arrive(64)
    model.arrive(0xFFFF)
    model.arrive(0)
    model.arrive(0)
    model.arrive(1, passed=False)
    model.arrive(1)
    assert model.read_register(rrm.DROPS) == (0, 4)
    assert model.read_register(rrm.ARRIVALS) == (0, 2)
    model.arrive(63)
    assert model.state_of(63) is State.HELD


def test_window_follows_head_across_wrap():
    model = RrmModel()
    model.ring.head = 0xFFFE
    for seq in (0xFFFF, 1, 0xFFFE, 0):
        model.arrive(seq)
    assert [record.seq for record in model.release_all()] == [0xFFFE, 0xFFFF, 0, 1]
    assert model.read_register(rrm.HEAD) == (0, 2)
    model.arrive(66)
    model.arrive(0xFFFF)
    assert model.read_register(rrm.DROPS) == (0, 2)
    model.arrive(65)
    assert model.state_of(65) is State.HELD


# RETRY QUEUE

def test_full_retry_queue_does_not_deadlock(rng):
    model = RrmModel()
    dies = list(range(8))
    words = {}
    for seq in range(40):
        model.arrive(seq, die=seq % 8, passed=False, tag=seq)
        assert model.in_ready
    model.tick(60)
    assert len(model.scheduler.queue) == 32
    waiting = sorted(entry.seq for entry in model.ring.entries if entry.state is State.RETRY_WAIT
                     and not entry.queued)
    assert waiting == list(range(32, 40))
    assert [entry.seq for entry in model.scheduler.queue] == list(range(32))

    sequencer = Sequencer(model, dies)
    issued = []
    for _ in range(2000):
        for issue in sequencer.run(1):
            issued.append(issue.seq)
        for die in sequencer.startable():
            issue = sequencer.start(die)
            words[issue.seq] = codeword(rng)
            model.arrive(issue.seq, die=issue.die, data=words[issue.seq])
        if len(issued) == 40 and not sequencer.slots:
            break
    assert sorted(issued) == list(range(40))
    released = model.release_all()
    assert [record.seq for record in released] == list(range(40))
    assert all(record.data == words[record.seq] for record in released)
    assert model.read_register(rrm.ISSUES) == (0, 40)


def issue_order(model, die, count):
    sequencer = Sequencer(model, [die])
    order = []
    for _ in range(count):
        order += [issue.seq for issue in sequencer.run(3)]
        sequencer.start(die)
    return order


def test_queue_is_age_ordered():
    model = RrmModel()
    for seq in (5, 2, 9):
        model.arrive(seq, die=1, passed=False)
        model.tick()
    assert issue_order(model, 1, 3) == [5, 2, 9]


def test_waiting_codewords_enter_oldest_first():
    model = RrmModel()
    for seq in (5, 2, 9):
        model.arrive(seq, die=1, passed=False)
    model.tick(3)
    assert issue_order(model, 1, 3) == [2, 5, 9]


def test_enqueue_blocks_pick():
    model = RrmModel()
    model.set_die_ready(0, True)
    model.arrive(0, passed=False)
    assert model.tick() == []
    assert len(model.tick()) == 1


def test_hold_off_waits_for_low_then_high():
    model = RrmModel()
    model.set_die_ready(6, True)
    model.arrive(0, die=6, passed=False)
    model.arrive(1, die=6, passed=False)
    issues = model.tick(3)
    assert [issue.seq for issue in issues] == [0]
    assert model.tick(5) == []
    model.set_die_ready(6, False)
    assert model.tick(2) == []
    model.set_die_ready(6, True)
    assert [issue.seq for issue in model.tick()] == [1]


def test_other_die_not_held_off():
    model = RrmModel()
    model.set_die_ready(0, True)
    model.set_die_ready(1, True)
    model.arrive(0, die=0, passed=False)
    model.arrive(1, die=0, passed=False)
    model.arrive(2, die=1, passed=False)
    issues = model.tick(6)
    assert [(issue.seq, issue.die) for issue in issues] == [(0, 0), (2, 1)]


# CRC AND ERROR INJECTION

def test_crc_matches_zlib(rng):
    for _ in range(8):
        data = codeword(rng)
        assert rrm.crc32(data) == zlib.crc32(data)
    assert rrm.crc32(bytes(1024)) == zlib.crc32(bytes(1024))
    assert rrm.crc32(b"123456789") == 0xCBF43926


def test_beat_byte_order(rng):
    data = codeword(rng)
    beats = rrm.bytes_to_beats(data)
    assert beats[0] & 0xFF == data[0]
    assert (beats[1] >> 8) & 0xFF == data[65]
    assert rrm.beats_to_bytes(beats) == data


def test_error_injection(rng):
    model = RrmModel()
    model.write_register(rrm.STEP_LIMIT, 0)
    model.arrive(0, passed=False)
    value = 1 | (3 << 1) | (100 << 5)
    assert model.write_register(rrm.ERROR_INJECT, value) == 0
    data = codeword(rng)
    model.arrive(1, data=data)
    assert model.read_register(rrm.ERROR_INJECT) == (0, value & ~1)
    clean = codeword(rng)
    model.arrive(2, data=clean)

    dead, flipped, good = model.release_all()
    assert not dead.crc_error
    expected = rrm.bytes_to_beats(data)
    expected[3] ^= 1 << 100
    assert flipped.beats == expected and flipped.crc_error
    assert flipped.tuser(15) >> 46 == 1
    assert all(flipped.tuser(beat) >> 46 == 0 for beat in range(15))
    assert not good.crc_error and good.data == clean
    assert model.read_register(rrm.CRC_ERRORS) == (0, 1)


def test_injection_skips_failing_and_dropped():
    model = RrmModel()
    model.write_register(rrm.ERROR_INJECT, 1)
    model.arrive(64)
    model.arrive(0, passed=False)
    assert model.read_register(rrm.ERROR_INJECT) == (0, 1)
    model.arrive(1)
    assert model.read_register(rrm.ERROR_INJECT) == (0, 0)


# TUSER

def test_tuser_fields():
    record = rrm.Release(0x1234, 0xBEEF, 0xA5, 9, True, False, True, [0] * 16)
    assert record.tuser(0) == 0x1234 | (0xBEEF << 16) | (0xA5 << 32) | (9 << 40) | (1 << 44)
    assert record.tuser(15) == record.tuser(0) | (1 << 46)
    assert record.tuser(15) < 1 << 47


# INTAKE PROTOCOL

def test_protocol_errors():
    model = RrmModel()
    for beat in range(16):
        model.intake_beat(0, beat in (3, 7), seq=0)
    assert model.read_register(rrm.PROTOCOL_ERRORS) == (0, 3)
    assert model.state_of(0) is State.HELD
    model.arrive(1)
    assert model.read_register(rrm.PROTOCOL_ERRORS) == (0, 3)
    assert len(model.release_all()) == 2


# REGISTERS AND RESET

def test_register_defaults():
    model = RrmModel()
    assert model.read_register(rrm.ID) == (0, 0x52524D01)
    assert model.read_register(rrm.STEP_LIMIT) == (0, 8)
    assert model.read_register(rrm.HOLE_TIMEOUT) == (0, 200000)
    assert model.read_register(rrm.ERROR_INJECT) == (0, 0)
    assert model.read_register(rrm.HEAD) == (0, 0)
    policy = [model.read_register(rrm.POLICY_BASE + n)[1] for n in range(16)]
    assert [value & 0xFF for value in policy] == [8 * (n + 1) for n in range(16)]
    assert [value >> 8 for value in policy] == [0, 0, 0, 0, 1, 1] + [2] * 10
    for address in rrm.COUNTERS:
        assert model.read_register(address) == (0, 0)
    for address in (0x05, 0x0F, 0x29, 0xFF):
        assert model.read_register(address) == (2, 0)


def test_register_access_rules():
    model = RrmModel()
    assert model.write_register(rrm.ID, 1) == 2
    assert model.write_register(rrm.HEAD, 1) == 2
    assert model.write_register(rrm.RELEASES, 1) == 2
    assert model.write_register(0x30, 1) == 2
    assert model.write_register(rrm.STEP_LIMIT, 0xFFFFFFFF) == 0
    assert model.read_register(rrm.STEP_LIMIT) == (0, 0xF)
    model.write_register(rrm.HOLE_TIMEOUT, 0xFFFFFFFF)
    assert model.read_register(rrm.HOLE_TIMEOUT) == (0, 0xFFFFFF)
    model.write_register(rrm.ERROR_INJECT, 0xFFFFFFFF)
    assert model.read_register(rrm.ERROR_INJECT) == (0, 0x3FFF)
    model.write_register(rrm.POLICY_BASE + 15, 0xFFFFFFFF)
    assert model.read_register(rrm.POLICY_BASE + 15) == (0, 0x3FF)


def test_counter_saturates():
    model = RrmModel()
    model.registers.counters[rrm.DROPS] = 0xFFFFFFFE
    model.arrive(100)
    model.arrive(100)
    assert model.read_register(rrm.DROPS) == (0, 0xFFFFFFFF)


def test_core_reset(rng):
    model = RrmModel()
    model.write_register(rrm.STEP_LIMIT, 3)
    model.set_die_ready(0, True)
    for seq in range(4):
        model.arrive(seq, passed=seq != 1)
    model.tick(3)
    model.release_all()
    assert model.head == 1

    model.set_reset(True)
    assert not model.in_ready
    assert model.read_register(rrm.ID) == (1, 0)
    assert model.write_register(rrm.STEP_LIMIT, 2) == 1
    with pytest.raises(RuntimeError):
        model.arrive(0)
    model.set_reset(False)

    assert model.in_ready and model.head == 0
    assert model.read_register(rrm.STEP_LIMIT) == (0, 8)
    assert model.read_register(rrm.RELEASES) == (0, 0)
    assert all(model.state_of(seq) is State.EMPTY for seq in range(64))
    assert model.scheduler.queue == []
    data = codeword(rng)
    model.arrive(0, data=data)
    record = model.release()
    assert record.seq == 0 and record.data == data and record.step == 0
