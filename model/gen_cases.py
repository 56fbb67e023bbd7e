#!/usr/bin/env python3
# Gorinchem-FLC directed cases

import argparse
import random
from dataclasses import dataclass
from pathlib import Path

import flc_model as flc
from flc_model import DN, UP, DIRECTIONS

DOWN = 0x00
INIT = 0x01
ACTIVE = 0x02
RETRY_STATE = 0x03
IDLE_TAIL = 40
CYCLE_LIMIT = 1500

LLCRD = (0x0, 0x0)
RETRY_IDLE = (0x1, 0x0)
RETRY_REQ = (0x1, 0x1)
RETRY_ACK = (0x1, 0x2)
RETRY_FRAME = (0x1, 0x3)
IDE = (0x2, 0x0)
INIT_PARAM = (0xC, 0x8)
RESERVED_CONTROL = (0x7, 0x5)
HARMLESS_CONTROLS = (LLCRD, RETRY_IDLE, RETRY_FRAME, IDE, INIT_PARAM, RESERVED_CONTROL)

IGNORED_IDS = (0xFFFF, 0xD2D2, 0x9999, 0x4B4B, 0x1E1E)
INVALID_IDS = (0x0000, 0x5554, 0x5557, 0x8786, 0x8F87, 0x1234, 0xFFFE, 0xD2D3, 0x999A, 0x4B4A, 0x1E1F, 0xAAAA)

SEQ_FIELD = 0xFF << 24
REPLAY_FIELD = 1 << 23
MARKER_FIELD = 0xFF << 120
TAG_SHIFT = 96


def marker(value):
    return value << 120


def record_seq(value, replayed=False):
    return value << 24 | int(replayed) << 23


@dataclass
class WireFlit:
    protocol_id: int
    slots: int
    crc: int
    role: str
    number: int | None = None
    counted_ack: bool = False

    @property
    def value(self):
        return flc.pack_flit(self.protocol_id, self.slots, self.crc)

    @property
    def cache_mem(self):
        return self.protocol_id in flc.CACHE_MEM_IDS

    @property
    def good(self):
        return self.cache_mem and flc.crc16(self.slots) == self.crc


@dataclass
class Line:
    flits: tuple
    states: tuple
    ready: int
    garbage: tuple

    def value(self):
        fields = []
        for d in DIRECTIONS:
            flit = self.flits[d]
            valid = flit is not None
            bits = flit.value if valid else self.garbage[d]
            fields.append(bits | self.states[d] << 544 | int(valid) << 552)
        return fields[DN] | fields[UP] << 553 | self.ready << 1106

    def pins(self):
        flits = [self.flits[d].value if self.flits[d] else self.garbage[d] for d in DIRECTIONS]
        return flc.Pins(
            dn_valid=self.flits[DN] is not None, dn_link_state=self.states[DN], dn_flit=flits[DN],
            up_valid=self.flits[UP] is not None, up_link_state=self.states[UP], up_flit=flits[UP],
            trace_ready=bool(self.ready),
        )


def set_header_field(header, shift, width, value):
    mask = ((1 << width) - 1) << shift
    return header & ~mask | (value << shift) & mask


class Sender:
    """One side of the link as it sends, with its own numbering and replay buffer."""

    def __init__(self, scenario, direction):
        self.scenario = scenario
        self.direction = direction
        self.auto_ack = True
        self.ack_threshold = 24
        self.credit_acks = False
        self.restart()

    def restart(self):
        self.seq = 0
        self.sent = {}
        self.outstanding = 0
        self.unreceived = set()

    @property
    def owes_ack(self):
        return self.auto_ack and self.peer.outstanding >= self.ack_threshold

    def _count_ack(self):
        self.peer.outstanding = max(0, self.peer.outstanding - flc.ACK_FLITS)

    @property
    def peer(self):
        return self.scenario.sender[1 - self.direction]

    @property
    def rng(self):
        return self.scenario.rng

    def _slots(self, header, markers):
        serial = self.scenario.next_serial()
        slots = 0
        for k in range(flc.SLOTS):
            tag = self.direction << 23 | k << 20 | serial & 0xFFFFF
            mark = markers[k] if markers and markers[k] is not None else self.rng.randrange(0x80)
            content = self.rng.getrandbits(flc.SLOT_BITS) & ~(0xFFFFFFFF << TAG_SHIFT)
            content |= mark << 120 | tag << TAG_SHIFT
            slots |= content << (flc.SLOT_BITS * k)
        return slots & ~0xFFFFFFFF | header

    def _corrupt(self, slots, crc, corrupt):
        if corrupt is None:
            return slots, crc
        if corrupt == "crc":
            crc ^= 1 << self.rng.randrange(16)
        elif corrupt == "payload":
            slots ^= 1 << self.rng.randrange(64, flc.PAYLOAD_BITS)
        elif corrupt == "type":
            slots ^= 1
        elif corrupt == "request":
            header = set_header_field(slots & 0xFFFFFFFF, 0, 1, 1)
            header = set_header_field(header, 8, 4, RETRY_REQ[0])
            header = set_header_field(header, 12, 4, RETRY_REQ[1])
            slots = slots & ~0xFFFFFFFF | header
        else:
            raise ValueError(corrupt)
        if flc.crc16(slots) == crc:
            raise AssertionError("corruption left the CRC good")
        return slots, crc

    def new(self, ak=None, protocol_id=0x5555, formats=None, corrupt=None, markers=None, count_ack=True):
        if ak is None:
            ak = corrupt is None and self.owes_ack
        if formats is None:
            formats = [self.rng.randrange(8) for _ in range(flc.SLOTS)]
        header = self.rng.getrandbits(32) & ~1
        header = set_header_field(header, 2, 1, int(ak))
        for k, slot_format in enumerate(formats):
            header = set_header_field(header, 5 + 3 * k, 3, slot_format)
        slots = self._slots(header, markers)
        number = self._send_new(slots, corrupt)
        counted = ak and corrupt is None
        if counted and count_ack:
            self._count_ack()
        wire_slots, crc = self._corrupt(slots, flc.crc16(slots), corrupt)
        return WireFlit(protocol_id, wire_slots, crc, "new", number, counted)

    # The receiver takes a flit whose first copy was bad at its first good replay
    def _send_new(self, slots, corrupt):
        number = self.seq % flc.SEQUENCE_SPACE
        self.sent[number] = slots
        self.seq += 1
        self.outstanding += 1
        if corrupt is None:
            self.unreceived.discard(number)
        else:
            self.unreceived.add(number)
        return number

    def new_slots(self, slots, protocol_id=0x5555, corrupt=None):
        """New protocol flit carrying exactly the given slots."""
        if slots & 1:
            raise ValueError("a protocol flit needs Type 0")
        number = self._send_new(slots, corrupt)
        wire_slots, crc = self._corrupt(slots, flc.crc16(slots), corrupt)
        return WireFlit(protocol_id, wire_slots, crc, "new", number)

    def replay(self, number, protocol_id=0x5555, flip=None, corrupt=None, header=None):
        slots = self.sent[number % flc.SEQUENCE_SPACE]
        if flip is not None:
            slots ^= 1 << flip
        if header is not None:
            slots = slots & ~0xFFFFFFFF | header(slots & 0xFFFFFFFF)
        wire_slots, crc = self._corrupt(slots, flc.crc16(slots), corrupt)
        number %= flc.SEQUENCE_SPACE
        counted = False
        if corrupt is None and protocol_id in flc.CACHE_MEM_IDS and number in self.unreceived:
            self.unreceived.discard(number)
            counted = bool(slots >> 2 & 1)
            if counted:
                self._count_ack()
        return WireFlit(protocol_id, wire_slots, crc, "replay", number, counted)

    def control(self, kind, payload=None, protocol_id=0x5555, corrupt=None, markers=None, ak=False):
        header = self.rng.getrandbits(32) | 1
        header = set_header_field(header, 8, 4, kind[0])
        header = set_header_field(header, 12, 4, kind[1])

        # Set the Ak of an LLCRD only where it returns acknowledgments, and keep the random bit for ak None.
        # Other control flits keep their random bit unless ak asks for a set bit that must not count.
        llcrd = kind[0] == LLCRD[0]
        if (llcrd and ak is not None) or ak:
            header = set_header_field(header, 2, 1, int(ak))
        slots = self._slots(header, markers)
        if payload is not None:
            slots = slots & ~(0xFF << 32) | (payload & 0xFF) << 32
        role = {RETRY_REQ: "request", RETRY_ACK: "ack"}.get(kind, "control")
        counted = bool(llcrd and ak and corrupt is None)
        if counted:
            self._count_ack()
        wire_slots, crc = self._corrupt(slots, flc.crc16(slots), corrupt)
        return WireFlit(protocol_id, wire_slots, crc, role, payload, counted)

    def credit(self, ak=True):
        """LLCRD with any SubType, returning acknowledgments while no protocol flit goes this way."""
        return self.control((LLCRD[0], self.rng.randrange(16)), ak=ak)

    # A cycle with no protocol flit returns the owed acknowledgments in an LLCRD, as a link does
    def quiet(self):
        states = self.scenario.states
        active = states[self.direction] == ACTIVE and states[1 - self.direction] == ACTIVE
        return self.credit() if self.credit_acks and active and self.owes_ack else None

    def request(self, back=None, number=None):
        """RETRY.Req for the peer's flits, naming the flit `back` flits before its next one."""
        if number is None:
            if back > self.peer.outstanding:
                raise AssertionError(f"request of {back} flits outside the link's window")
            number = self.peer.seq - back
        return self.control(RETRY_REQ, payload=number % flc.SEQUENCE_SPACE)

    def ack(self):
        return self.control(RETRY_ACK)

    def foreign(self, protocol_id, good_crc=False, header=None):
        slots = self.rng.getrandbits(flc.PAYLOAD_BITS)
        if header is not None:
            slots = slots & ~0xFFFFFFFF | header
        crc = flc.crc16(slots) if good_crc else self.rng.getrandbits(16)
        if not good_crc and crc == flc.crc16(slots):
            crc ^= 1
        return WireFlit(protocol_id, slots, crc, "foreign")


class Scenario:
    def __init__(self, name, seed, comparators):
        self.name = name
        self.rng = random.Random(seed)
        self.comparators = comparators
        self.lines = []
        self.config = []
        self.states = [DOWN, DOWN]
        self.sender = [Sender(self, DN), Sender(self, UP)]
        self.serial = 0
        self.garbage = False
        self.strict = True
        self.link_checks = True
        self.extra_reads = []
        self.checks = []
        self.link_matches = True
        self.check_identity = False
        self.check_trace_order = False
        self.minimums = {}
        self.event_checks = []
        self.cycle_limit = CYCLE_LIMIT
        self.model = None

    @property
    def dn(self):
        return self.sender[DN]

    @property
    def up(self):
        return self.sender[UP]

    def next_serial(self):
        self.serial += 1
        return self.serial

    # Configuration

    def write(self, address, data):
        self.config.append((address, data & 0xFFFFFFFF))

    def trace_enable(self, value=1):
        self.write(flc.ADDRESS_CTRL, value)

    def comparator(self, direction, index, match=0, mask=0, engines=0xF, trace=False,
                   formats=0xFF, control=True, spare=0):
        per_direction = self.comparators // 2
        if index >= per_direction:
            raise ValueError(f"comparator {index} of a direction needs COMPARATORS > {2 * index + 1}")
        number = index + (per_direction if direction == UP else 0)
        for j in range(4):
            self.write(flc.comparator_address(number, flc.COMPARATOR_MATCH + 4 * j), match >> (32 * j))
            self.write(flc.comparator_address(number, flc.COMPARATOR_MASK + 4 * j), mask >> (32 * j))
        ctrl = engines | int(trace) << 4 | formats << 8 | int(control) << 16 | spare
        self.write(flc.comparator_address(number, flc.COMPARATOR_CTRL), ctrl)
        return 1 << (flc.EVENT_COMPARATOR + number)

    def trigger(self, pin, mask):
        self.write(flc.TRIG_MASK_BASE + 4 * pin, mask)

    @property
    def all_events(self):
        return (1 << (flc.EVENT_COMPARATOR + self.comparators)) - 1

    # Stimulus

    def credit_acks(self):
        for sender in self.sender:
            sender.credit_acks = True

    def set_state(self, dn=None, up=None):
        if dn is not None:
            self.states[DN] = dn
        if up is not None:
            self.states[UP] = up

    def _check_step(self, flits):
        if not (self.strict and self.link_checks):
            return
        for d in DIRECTIONS:
            other = flits[1 - d]
            initializing = self.states[d] & 0xF == INIT
            if initializing and flits[d] is not None and flits[d].cache_mem:
                raise AssertionError(f"{self.name}: cache/mem flit during link initialization")
            if initializing and other is not None and (other.role == "request" or other.counted_ack):
                raise AssertionError(f"{self.name}: request or Ak aimed at an initializing direction")
            if other is not None and other.role == "request" and other.good:
                if flits[d] is not None and flits[d].role == "new":
                    raise AssertionError(f"{self.name}: RETRY.Req beside a new flit of its target")

    def step(self, dn=None, up=None, ready=1):
        flits = tuple(flit if flit is not None else self.sender[d].quiet() for d, flit in enumerate((dn, up)))
        self._check_step(flits)
        garbage = tuple(self.rng.getrandbits(flc.FLIT_BITS) if self.garbage else 0 for _ in DIRECTIONS)
        self.lines.append(Line(flits, tuple(self.states), ready, garbage))

    def idle(self, count, ready=1):
        for _ in range(count):
            self.step(ready=ready)

    def link_up(self, directions=DIRECTIONS, init_cycles=3, states=(INIT, INIT)):
        self.set_state(*(DOWN if d in directions else None for d in DIRECTIONS))
        self.idle(2)
        self.set_state(*(states[d] if d in directions else None for d in DIRECTIONS))
        self.idle(init_cycles)
        self.set_state(*(ACTIVE if d in directions else None for d in DIRECTIONS))
        for d in directions:
            self.sender[d].restart()

    def random_flit(self, direction, control_rate=0.1, idle_rate=0.1, foreign_rate=0.0, markers=None):
        sender = self.sender[direction]
        draw = self.rng.random()
        if draw < idle_rate:
            return None
        draw -= idle_rate
        if draw < control_rate:
            return sender.control(self.rng.choice(HARMLESS_CONTROLS), markers=markers)
        draw -= control_rate
        if draw < foreign_rate:
            return sender.foreign(self.rng.choice(IGNORED_IDS))
        return sender.new(protocol_id=self.rng.choice((0x5555, 0x8787)), markers=markers)

    def traffic(self, cycles, directions=DIRECTIONS, ready=1, **rates):
        for _ in range(cycles):
            flits = [self.random_flit(d, **rates) if d in directions else None for d in DIRECTIONS]
            self.step(*flits, ready=ready)

    def replay(self, direction, first, count, changes=None, ready=1, other=None):
        """Replay `count` flits of a direction from link number `first`, one a cycle."""
        changes = changes or {}
        for index in range(count):
            flit = self.sender[direction].replay(first + index, **changes.get(index, {}))
            peer_flit = other() if other else None
            pair = [None, None]
            pair[direction] = flit
            pair[1 - direction] = peer_flit
            self.step(*pair, ready=ready)

    # Name counters whose final value the case is written for, None for any non-zero value
    def expect(self, **values):
        self.checks.append(values)

    def expect_at_least(self, **values):
        self.minimums.update(values)

    # Hold the event bits in `mask` of the flits of the last line to `value`
    def expect_events(self, mask, value):
        self.event_checks.append((len(self.lines) - 1, mask, value))


# Cases

def case_basic_traffic(s):
    s.garbage = True
    s.trace_enable(0xFFFFFFFF)
    every_dn = s.comparator(DN, 0, engines=0xF)
    seq_dn = s.comparator(DN, 1, match=record_seq(5), mask=SEQ_FIELD | REPLAY_FIELD, engines=0x1,
                          trace=True, control=False)
    control_dn = s.comparator(DN, 2, formats=0x00, control=True, spare=0xFFFE00E0)
    format_dn = s.comparator(DN, 3, engines=0xE, formats=1 << 3, control=False)
    control_up = s.comparator(UP, 0, engines=0x3, formats=0x00, control=True, trace=True)
    seq_up = s.comparator(UP, 1, match=record_seq(3), mask=SEQ_FIELD | REPLAY_FIELD, engines=0x1,
                          trace=True, control=False)
    s.comparator(UP, 2, engines=0x0, trace=True)
    s.comparator(UP, 3, formats=0x00, control=False, trace=True)
    s.trigger(0, every_dn)
    s.trigger(1, control_dn | control_up)
    s.trigger(2, seq_dn | seq_up | format_dn | 0x33)
    s.trigger(3, s.all_events)
    s.extra_reads = [flc.ADDRESS_ID, flc.ADDRESS_PARAM]

    s.idle(4)
    s.link_up(states=(0x01, 0xC1))
    s.traffic(60, foreign_rate=0.05)
    s.set_state(dn=RETRY_STATE, up=0x27)
    s.traffic(6)
    s.set_state(dn=0xF2, up=ACTIVE)
    s.traffic(60, control_rate=0.15, foreign_rate=0.05)
    s.set_state(dn=ACTIVE)

    # Ak and the eighth outstanding flit in one cycle
    s.up.auto_ack = False
    s.traffic(30, directions=(DN,), idle_rate=0.0, control_rate=0.0)
    s.step(up=s.up.new(ak=True))
    s.step(up=s.up.new(ak=True))
    while s.dn.outstanding != 7:
        s.step(dn=s.dn.new(ak=False), up=s.up.new(ak=s.dn.outstanding >= 8))
    s.step(dn=s.dn.new(ak=False), up=s.up.new(ak=True))
    s.expect(RETRY_ERR_DN=0, RETRY_ERR_UP=0, CRC_ERR_DN=0, CRC_ERR_UP=0, MISMATCH_DN=0,
             MISMATCH_UP=0, REPLAY_DN=0, REPLAY_UP=0)


def case_protocol_ids(s):
    s.garbage = True
    s.trace_enable()
    every_dn = s.comparator(DN, 0, engines=0x1, trace=True)
    every_up = s.comparator(UP, 0, engines=0x1, trace=True)
    s.trigger(0, every_dn)
    s.trigger(1, every_up)
    s.trigger(2, 0x3)
    s.trigger(3, 0xFC)
    s.link_up()

    invalid = 0
    request_header = 0x1 | RETRY_REQ[0] << 8 | RETRY_REQ[1] << 12
    look_alikes = (None, request_header, 0x1 | RETRY_ACK[0] << 8 | RETRY_ACK[1] << 12, 0x4)
    for round_number in range(4):
        for protocol_id in IGNORED_IDS:
            for d in DIRECTIONS:
                header = look_alikes[(round_number + d) % len(look_alikes)]
                good = round_number == 3
                foreign = s.sender[d].foreign(protocol_id, good_crc=good, header=header)
                cache_mem = s.sender[1 - d].new(protocol_id=(0x5555, 0x8787)[round_number % 2])
                pair = [None, None]
                pair[d] = foreign
                pair[1 - d] = cache_mem
                s.step(*pair)
        for protocol_id in INVALID_IDS[round_number * 3:round_number * 3 + 3]:
            s.step(dn=s.dn.foreign(protocol_id, good_crc=bool(round_number & 1)),
                   up=s.up.foreign(protocol_id ^ 0x0100, good_crc=not round_number & 1))
            invalid += 2
        s.traffic(6, control_rate=0.2)

    # Replay with ignored flits between the replayed ones
    s.step(up=s.up.request(back=8), dn=s.dn.foreign(0xD2D2))
    s.step(dn=s.dn.ack(), up=s.up.foreign(0x9999))
    first = s.dn.seq - 8
    for index in range(8):
        s.step(dn=s.dn.replay(first + index, protocol_id=(0x8787, 0x5555)[index % 2]), up=s.up.new())
        s.step(dn=s.dn.foreign(IGNORED_IDS[index % 5], header=s.dn.sent[(first + index) % 256] & 0xFFFFFFFF),
               up=s.up.foreign(INVALID_IDS[index]))
        invalid += 1
    s.traffic(10)
    s.expect(ID_ERR_DN=None, CRC_ERR_DN=0, CRC_ERR_UP=0, MISMATCH_DN=0, RETRY_ERR_DN=0,
             RETRY_ERR_UP=0, REPLAY_DN=1)
    s.checks.append({"ID_ERR_DN+ID_ERR_UP": invalid})


def case_crc_errors(s):
    s.trace_enable()
    every_dn = s.comparator(DN, 0)
    every_up = s.comparator(UP, 0)
    control_dn = s.comparator(DN, 1, engines=0x1, formats=0x00, control=True, trace=True)
    s.trigger(0, 1 << 0)
    s.trigger(1, 1 << 1)
    s.trigger(2, 0x33)
    s.trigger(3, every_dn | every_up | control_dn)
    s.link_up()
    s.up.ack_threshold = 48
    s.dn.ack_threshold = 64
    s.traffic(24, idle_rate=0.0, control_rate=0.1)

    # Corrupt dn flits of several kinds
    dn_first_bad = s.dn.seq
    bad = 0
    for corrupt in ("crc", "payload", "type", "request"):
        s.step(dn=s.dn.new(corrupt=corrupt), up=s.up.new())
        bad += 1
        s.step(dn=s.dn.new(), up=s.up.new())
    s.step(dn=s.dn.new(corrupt="crc", protocol_id=0x8787), up=s.up.new(corrupt="payload", ak=True))
    s.step(dn=s.dn.new(corrupt="payload"), up=s.up.new(corrupt="crc"))
    bad += 2
    up_first_bad = s.up.seq - 2
    s.traffic(4, idle_rate=0.0, control_rate=0.0)

    # Replay over the bad flits, then again over the copies it wrote
    for _ in range(2):
        back = s.dn.seq - dn_first_bad
        s.step(up=s.up.request(back=back))
        s.step(dn=s.dn.ack())
        s.replay(DN, dn_first_bad, back, other=lambda: s.up.new())
        s.traffic(6, control_rate=0.0)
    back = s.up.seq - up_first_bad
    s.step(dn=s.dn.request(back=back))
    s.step(up=s.up.ack())
    s.replay(UP, up_first_bad, back)
    s.traffic(8)
    s.expect(CRC_ERR_DN=bad, CRC_ERR_UP=2, MISMATCH_DN=0, MISMATCH_UP=0, RETRY_ERR_DN=0,
             RETRY_ERR_UP=0, REPLAY_DN=2, REPLAY_UP=1)


def case_replay_clean(s):
    s.trace_enable()
    replayed_dn = s.comparator(DN, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    replayed_up = s.comparator(UP, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    s.comparator(DN, 1)
    s.comparator(UP, 1)
    s.trigger(0, 0xC0)
    s.trigger(1, 0x0C)
    s.trigger(2, replayed_dn | replayed_up)
    s.trigger(3, 0x30)
    s.link_up()
    s.traffic(40, idle_rate=0.05)

    # Replay dn while up keeps sending
    s.step(up=s.up.request(back=10))
    s.step(up=s.up.new())
    s.step(up=s.up.new())
    s.step(dn=s.dn.ack(), up=s.up.new())
    first = s.dn.seq - 10
    s.set_state(dn=RETRY_STATE)
    for index in range(10):
        protocol_id = (0x8787, 0x5555)[index % 2]
        s.step(dn=s.dn.replay(first + index, protocol_id=protocol_id), up=s.up.new())
    s.set_state(dn=ACTIVE)
    s.traffic(20)

    # Replay up with dn control flits between
    s.step(dn=s.dn.request(back=12))
    s.step(up=s.up.ack(), dn=s.dn.control(RETRY_IDLE))
    first = s.up.seq - 12
    s.replay(UP, first, 12, other=lambda: s.dn.control(LLCRD) if s.rng.random() < 0.5 else s.dn.new())
    s.traffic(20)
    s.expect(REPLAY_DN=1, REPLAY_UP=1, MISMATCH_DN=0, MISMATCH_UP=0, RETRY_ERR_DN=0, RETRY_ERR_UP=0)


def case_replay_mismatch(s):
    s.trace_enable()
    replayed_dn = s.comparator(DN, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    replayed_up = s.comparator(UP, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    s.trigger(0, 1 << 2)
    s.trigger(1, 1 << 3)
    s.trigger(2, 0xCC)
    s.trigger(3, replayed_dn | replayed_up)
    s.link_up()
    s.traffic(30, idle_rate=0.0)

    # Each replayed flit differs in one place, with its CRC recomputed
    changes = {
        0: dict(flip=100),
        2: dict(flip=128),
        3: dict(protocol_id=0x8787),
        4: dict(flip=256 + 64),
        5: dict(flip=511),
        6: dict(header=lambda header: header ^ 0x7 << 8),
        7: dict(header=lambda header: header ^ 0x4),
        9: dict(header=lambda header: header ^ 1 << 31),
        11: dict(flip=127),
    }
    s.step(up=s.up.request(back=12))
    s.step(dn=s.dn.ack())
    s.replay(DN, s.dn.seq - 12, 12, changes=changes, other=lambda: s.up.new())
    s.traffic(10)

    # Replays in both directions at once, mismatching in the same cycle
    s.step(up=s.up.request(back=6))
    s.step(dn=s.dn.request(back=6))
    s.step(dn=s.dn.ack(), up=s.up.ack())
    first = [s.dn.seq - 6, s.up.seq - 6]
    for index in range(6):
        flip = {"flip": 300} if index in (1, 5) else {}
        s.step(dn=s.dn.replay(first[DN] + index, **flip),
               up=s.up.replay(first[UP] + index, **({"flip": 200} if index in (1, 3) else {})))
    s.traffic(10)
    s.expect(MISMATCH_DN=10, MISMATCH_UP=2, RETRY_ERR_DN=0, RETRY_ERR_UP=0, REPLAY_DN=2, REPLAY_UP=1)


def case_retry_both(s):
    s.trace_enable()
    replayed_dn = s.comparator(DN, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    replayed_up = s.comparator(UP, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    s.trigger(0, 0xC0)
    s.trigger(1, 0x30)
    s.trigger(2, 0x0C)
    s.trigger(3, 0x40 | replayed_dn | replayed_up)
    s.link_up()
    s.traffic(30, idle_rate=0.0)

    # RETRY.Req both ways in one cycle, RETRY.Ack both ways in one cycle
    s.step(dn=s.dn.request(back=6), up=s.up.request(back=5))
    s.step()
    s.step(dn=s.dn.ack(), up=s.up.ack())
    first = [s.dn.seq - 5, s.up.seq - 6]
    for index in range(6):
        dn_flit = s.dn.replay(first[DN] + index, **({"flip": 140} if index == 2 else {})) if index < 5 else None
        up_flit = s.up.replay(first[UP] + index, **({"flip": 140} if index == 2 else {}))
        s.step(dn=dn_flit, up=up_flit)
    s.traffic(10, idle_rate=0.0)

    # RETRY.Req on up beside RETRY.Ack on dn, nothing pending on dn
    s.step(up=s.up.request(back=4), dn=s.dn.ack())
    s.step()
    s.step(dn=s.dn.ack())
    s.replay(DN, s.dn.seq - 4, 4, other=lambda: s.up.new())
    s.traffic(10, idle_rate=0.0)

    # RETRY.Req on up beside RETRY.Ack on dn, an earlier request pending
    s.step(up=s.up.request(back=3))
    s.step(up=s.up.request(back=6), dn=s.dn.ack())
    s.replay(DN, s.dn.seq - 3, 3)
    s.step(dn=s.dn.ack())
    s.replay(DN, s.dn.seq - 6, 6)
    s.traffic(10, idle_rate=0.0)

    # Leave an up replay running and a dn request pending
    s.step(dn=s.dn.request(back=10))
    s.step(up=s.up.ack())
    s.replay(UP, s.up.seq - 10, 4)
    s.step(up=s.up.request(back=3))
    s.expect(REPLAY_DN=4, REPLAY_UP=2, RETRY_ERR_DN=1, RETRY_ERR_UP=0, MISMATCH_DN=1, MISMATCH_UP=1)
    s.checks.append({"STATUS up replay": 1, "STATUS dn pending": 1})


def case_window_ack_errors(s):
    s.trace_enable()
    s.comparator(DN, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    s.comparator(UP, 0, formats=0x00, control=True, engines=0x1, trace=True)
    s.trigger(0, 1 << 4)
    s.trigger(1, 1 << 5)
    s.trigger(2, 0xF0)
    s.trigger(3, s.all_events)
    s.link_up()
    s.dn.ack_threshold = 20
    s.up.ack_threshold = 20
    s.traffic(24, idle_rate=0.0, control_rate=0.0)
    unacked = s.dn.outstanding

    # Requests outside the window, then the later in-window request wins
    s.step(up=s.up.request(number=s.dn.seq - unacked - 1))
    s.step(up=s.up.request(number=s.dn.seq + 1))
    s.step(up=s.up.request(back=3))
    s.step(up=s.up.request(number=s.dn.seq - unacked - 5))
    s.step(up=s.up.request(back=unacked))
    s.step(dn=s.dn.ack())
    s.replay(DN, s.dn.seq - unacked, unacked, changes={unacked - 3: dict(flip=400)})
    s.traffic(4, idle_rate=0.0, control_rate=0.0)

    # RETRY.Ack without a request, both directions
    s.step(dn=s.dn.ack())
    s.step(up=s.up.ack())

    # Acknowledgments beyond the count
    s.up.auto_ack = False
    s.dn.auto_ack = False
    while s.dn.outstanding >= 8:
        s.step(up=s.up.new(ak=True))
    s.step(up=s.up.new(ak=True))
    s.step(up=s.up.new(ak=True))

    # Overflow of unacked past 256
    s.dn.auto_ack = False
    while s.up.outstanding < flc.WINDOW + 2:
        s.step(up=s.up.new(ak=False), dn=s.dn.control(LLCRD) if s.rng.random() < 0.2 else None)
    s.step(dn=s.dn.new(ak=True, count_ack=False))
    s.traffic(4, directions=(DN,), idle_rate=0.0, control_rate=0.0)
    s.expect(RETRY_ERR_DN=6, RETRY_ERR_UP=3, REPLAY_DN=1, MISMATCH_DN=1)
    s.link_matches = False


def case_full_window(s):
    s.trace_enable()
    oldest = s.comparator(DN, 0, match=record_seq(0, True), mask=SEQ_FIELD | REPLAY_FIELD,
                          engines=0x1, trace=True)
    s.comparator(DN, 1, engines=0x1)
    s.trigger(0, 1 << 2)
    s.trigger(1, 0x30)
    s.trigger(2, 1 << 6)
    s.trigger(3, oldest)
    s.link_up()

    # Fill the dn window with no acknowledgment
    s.up.auto_ack = False
    for index in range(flc.WINDOW):
        up_flit = s.up.new(ak=False) if index % 3 == 0 else None
        s.step(dn=s.dn.new(), up=up_flit)
    assert s.dn.outstanding == flc.WINDOW

    # Retry of the oldest flit, whole window replayed
    s.step(up=s.up.request(back=flc.WINDOW))
    s.step(dn=s.dn.ack())
    first = s.dn.seq - flc.WINDOW
    acks = iter(range(6))

    def up_flit():
        if s.rng.random() < 0.1 and next(acks, None) is not None:
            return s.up.new(ak=True)
        return None
    s.replay(DN, first, flc.WINDOW, changes={flc.WINDOW - 1: dict(flip=300)}, other=up_flit)
    while s.dn.outstanding > flc.WINDOW - 16:
        s.step(up=s.up.new(ak=True))
    s.traffic(6, directions=(DN,), idle_rate=0.0, control_rate=0.0)
    s.step(up=s.up.request(back=3))
    s.step(dn=s.dn.ack())
    s.replay(DN, s.dn.seq - 3, 3)
    s.traffic(4, idle_rate=0.0)
    s.expect(REPLAY_DN=2, MISMATCH_DN=1, RETRY_ERR_DN=0, RETRY_ERR_UP=0)


def case_bad_crc_wrap(s):
    s.trace_enable()
    replayed_dn = s.comparator(DN, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    s.trigger(0, 1 << 0)
    s.trigger(1, 1 << 2)
    s.trigger(2, 1 << 6)
    s.trigger(3, 0x30 | replayed_dn)
    s.link_up()

    # First lap, acknowledged as it goes
    s.up.ack_threshold = 16
    while s.dn.seq < flc.WINDOW:
        s.step(dn=s.dn.new(), up=s.up.new() if s.rng.random() < 0.4 else None)

    # Second lap with bad flits in entries 0 and 10
    s.up.auto_ack = False
    while s.dn.seq < flc.WINDOW + 24:
        corrupt = "payload" if s.dn.seq % flc.WINDOW in (0, 10) else None
        s.step(dn=s.dn.new(corrupt=corrupt), up=s.up.new(ak=False) if s.rng.random() < 0.3 else None)

    # Replay over the bad entries, then again over the copies it wrote
    back = s.dn.seq - flc.WINDOW
    s.step(up=s.up.request(back=back))
    s.step(dn=s.dn.ack())
    s.replay(DN, flc.WINDOW, back)
    s.traffic(4, directions=(DN,), idle_rate=0.0, control_rate=0.0)
    back = s.dn.seq - (flc.WINDOW + 8)
    s.step(up=s.up.request(back=back))
    s.step(dn=s.dn.ack())
    s.replay(DN, flc.WINDOW + 8, back)
    s.traffic(4, idle_rate=0.0)
    s.expect(CRC_ERR_DN=2, MISMATCH_DN=0, REPLAY_DN=2, RETRY_ERR_DN=0, RETRY_ERR_UP=0)


def case_bad_crc_replay(s):
    s.trace_enable()
    replayed_dn = s.comparator(DN, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    s.trigger(0, 1 << 0)
    s.trigger(1, 1 << 2)
    s.trigger(2, 1 << 6)
    s.trigger(3, replayed_dn)
    s.link_up()
    s.traffic(28, idle_rate=0.0)

    # Bad CRC on two replayed flits
    first = s.dn.seq - 10
    s.step(up=s.up.request(back=10))
    s.step(dn=s.dn.ack())
    s.replay(DN, first, 10, changes={3: dict(corrupt="crc"), 6: dict(corrupt="payload")},
             other=lambda: s.up.new())
    s.traffic(4, idle_rate=0.0)

    # Second retry: changed payload with good CRC, then the good original
    back = s.dn.seq - (first + 3)
    s.step(up=s.up.request(back=back))
    s.step(dn=s.dn.ack())
    s.replay(DN, first + 3, back, changes={0: dict(flip=222)})
    s.traffic(6, idle_rate=0.0)
    s.expect(CRC_ERR_DN=2, MISMATCH_DN=1, REPLAY_DN=2, RETRY_ERR_DN=0, RETRY_ERR_UP=0)


def case_retry_during_replay(s):
    s.trace_enable()
    replayed_dn = s.comparator(DN, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    s.trigger(0, 1 << 6)
    s.trigger(1, 1 << 2)
    s.trigger(2, 1 << 4)
    s.trigger(3, replayed_dn)
    s.link_up()
    s.traffic(30, idle_rate=0.0)

    # Requests while a replay runs are held until the next RETRY.Ack
    first = s.dn.seq - 12
    s.step(up=s.up.request(back=12))
    s.step(dn=s.dn.ack())
    s.replay(DN, first, 3)
    s.step(dn=s.dn.replay(first + 3), up=s.up.request(back=6))
    s.replay(DN, first + 4, 3)
    s.step(dn=s.dn.replay(first + 7), up=s.up.request(number=s.dn.seq - 40))
    s.step(dn=s.dn.replay(first + 8, flip=333))
    s.replay(DN, first + 9, 3)
    pending_first = s.dn.seq - 6
    for _ in range(3):
        s.step(dn=s.dn.new(), up=s.up.new())
    s.step(dn=s.dn.ack())

    # A RETRY.Ack replaces the running replay
    s.replay(DN, pending_first, 4)
    s.step(up=s.up.request(back=4))
    s.step(dn=s.dn.ack())
    s.replay(DN, s.dn.seq - 4, 4)
    s.traffic(8, idle_rate=0.0)

    # Leave a request pending
    s.step(up=s.up.request(back=2))
    s.expect(REPLAY_DN=3, MISMATCH_DN=1, RETRY_ERR_DN=1, RETRY_ERR_UP=0)
    s.checks.append({"STATUS dn pending": 1})


def case_trace_identity(s):
    s.trace_enable()
    dn_marked = s.comparator(DN, 0, match=marker(0xA5), mask=MARKER_FIELD, engines=0x1, trace=True)
    up_marked = s.comparator(UP, 0, match=marker(0x5A), mask=MARKER_FIELD, engines=0x8, trace=True)
    s.comparator(DN, 1, match=marker(0xA5), mask=MARKER_FIELD, engines=0xE)
    s.trigger(0, dn_marked)
    s.trigger(1, up_marked)
    s.trigger(2, dn_marked | up_marked)
    s.trigger(3, 0xCC)
    s.link_up()

    def flits(mark_dn, mark_up, control=False):
        dn_markers = [0xA5 if mark_dn else None] * 4
        up_markers = [None, None, None, 0x5A if mark_up else None]
        if control:
            dn_flit = s.dn.control(s.rng.choice(HARMLESS_CONTROLS), markers=dn_markers)
        else:
            dn_flit = s.dn.new(markers=dn_markers)
        up_flit = s.up.new(markers=up_markers)
        s.step(dn=dn_flit, up=up_flit)

    for _ in range(40):
        flits(True, True)
    for _ in range(40):
        flits(s.rng.random() < 0.5, s.rng.random() < 0.5)
    for _ in range(20):
        flits(s.rng.random() < 0.7, s.rng.random() < 0.7, control=s.rng.random() < 0.3)

    # Marked replayed flits carry their pointer and replay flag
    s.step(up=s.up.request(back=6))
    s.step(dn=s.dn.ack())
    s.replay(DN, s.dn.seq - 6, 6)
    s.traffic(4, idle_rate=0.0)
    s.expect(TRACE_DROP=0, MISMATCH_DN=0, REPLAY_DN=1)
    s.check_identity = True


def case_trace_backpressure(s):
    s.trace_enable()
    dn_marked = s.comparator(DN, 0, match=marker(0xB7), mask=MARKER_FIELD, engines=0x3, trace=True)
    up_marked = s.comparator(UP, 0, match=marker(0x7B), mask=MARKER_FIELD, engines=0x4, trace=True)
    s.trigger(0, dn_marked)
    s.trigger(1, up_marked)
    s.trigger(2, dn_marked | up_marked)
    s.trigger(3, 0)
    s.link_up()

    def marked(dn=True, up=False, ready=1):
        dn_flit = s.dn.new(markers=[0xB7, 0xB7, None, None]) if dn else None
        up_flit = s.up.new(markers=[None, None, 0x7B, None]) if up else None
        s.step(dn=dn_flit, up=up_flit, ready=ready)

    # Ready toggles with nothing to send
    for ready in (1, 0, 1, 1, 0, 0, 1, 0):
        s.step(ready=ready)

    # Burst into a stalled port fills the FIFO and drops
    for _ in range(14):
        marked(ready=0)
    s.idle(6, ready=0)
    s.idle(12, ready=1)

    # Alternating and paired ready during a burst
    for index in range(24):
        marked(ready=(1, 0)[index % 2])
    for index in range(16):
        marked(ready=(1, 1, 0, 0)[index % 4])
    s.idle(14)

    # A word written while a word leaves the full FIFO
    # Ready in stimulus cycle 13 acts at the edge that writes the tenth word,
    # when the FIFO holds words 2 to 9 and the output register word 1.
    for index in range(16):
        marked(ready=int(index == 13))
    s.idle(4, ready=0)
    s.idle(12, ready=1)

    # Three records in one cycle, random ready
    for _ in range(70):
        draw = s.rng.random()
        marked(dn=draw < 0.8, up=draw > 0.5, ready=int(s.rng.random() < 0.55))
    s.idle(14)

    # Single word taken in its first valid cycle, ready high one cycle early
    marked(ready=0)
    s.idle(4, ready=0)
    s.step(ready=1)
    s.step(ready=1)
    s.idle(3, ready=0)
    marked(ready=0)
    s.idle(7, ready=0)
    s.step(ready=1)
    s.expect(TRACE_DROP=None, MISMATCH_DN=0)
    s.check_trace_order = True


def case_unaligned_after_reset(s):
    s.garbage = True
    s.strict = False
    s.trace_enable()
    first_dn = s.comparator(DN, 0, match=0, mask=SEQ_FIELD | REPLAY_FIELD, engines=0x1, trace=True)
    first_up = s.comparator(UP, 0, match=0, mask=SEQ_FIELD | REPLAY_FIELD, engines=0x1, trace=True)
    numbered_dn = s.comparator(DN, 1, match=record_seq(1), mask=SEQ_FIELD, engines=0x1)
    numbered_up = s.comparator(UP, 1, match=record_seq(1), mask=SEQ_FIELD, engines=0x1)
    s.trigger(0, 0xFC)
    s.trigger(1, 0x03)
    s.trigger(2, first_dn | first_up)
    s.trigger(3, numbered_dn | numbered_up)

    states = (DOWN, ACTIVE, RETRY_STATE, 0x0F, 0x30, 0xA2, 0x5F, 0x04, 0xE3)
    for index in range(120):
        if index % 12 == 0:
            s.set_state(dn=states[(index // 12) % len(states)], up=states[(index // 12 + 3) % len(states)])
        flits = []
        for d in DIRECTIONS:
            sender = s.sender[d]
            draw = s.rng.random()
            if draw < 0.5:
                flit = sender.new(ak=s.rng.random() < 0.3, corrupt="crc" if s.rng.random() < 0.1 else None)
            elif draw < 0.6:
                flit = sender.request(number=s.rng.randrange(256))
            elif draw < 0.7:
                flit = sender.ack()
            elif draw < 0.8 and sender.seq > 4:
                flit = sender.replay(sender.seq - 4, flip=s.rng.randrange(64, 512))
            elif draw < 0.85:
                flit = sender.foreign(s.rng.choice(INVALID_IDS))
            elif draw < 0.9:
                flit = sender.control(s.rng.choice(HARMLESS_CONTROLS), ak=None)
            else:
                flit = None
            flits.append(flit)
        s.step(*flits)
    s.set_state(dn=ACTIVE, up=ACTIVE)
    s.expect(RETRY_ERR_DN=0, RETRY_ERR_UP=0, REPLAY_DN=0, REPLAY_UP=0, MISMATCH_DN=0, MISMATCH_UP=0)
    s.checks.append({"STATUS aligned": 0, "SEQ_DN": 0, "SEQ_UP": 0})
    s.link_matches = False


def case_link_init_during_replay(s):
    s.trace_enable()
    replayed_dn = s.comparator(DN, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    s.trigger(0, 1 << 6)
    s.trigger(1, 1 << 4)
    s.trigger(2, 1 << 2)
    s.trigger(3, replayed_dn)
    s.link_up()
    s.traffic(30, idle_rate=0.0)

    # Link initialization in the middle of a replay with a request pending
    first = s.dn.seq - 10
    s.step(up=s.up.request(back=10))
    s.step(dn=s.dn.ack())
    s.replay(DN, first, 4)
    s.step(dn=s.dn.replay(first + 4), up=s.up.request(back=5))
    s.step(dn=s.dn.replay(first + 5))
    s.up.auto_ack = False
    s.set_state(dn=INIT)
    for _ in range(3):
        s.step(up=s.up.new(ak=False))
    s.set_state(dn=ACTIVE)
    s.dn.restart()
    s.up.auto_ack = True

    # New lap from sequence 0
    s.traffic(12, directions=(DN,), idle_rate=0.0, control_rate=0.0)
    s.step(dn=s.dn.ack())
    s.step(up=s.up.request(number=250))
    s.step(up=s.up.request(back=6))
    s.step(dn=s.dn.ack())
    s.replay(DN, s.dn.seq - 6, 6, changes={2: dict(flip=450)})
    s.traffic(6, idle_rate=0.0)
    s.expect(REPLAY_DN=2, RETRY_ERR_DN=2, MISMATCH_DN=1, RETRY_ERR_UP=0)


def case_bad_control_crc(s):
    s.trace_enable()
    replayed_dn = s.comparator(DN, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    s.trigger(0, 1 << 2)
    s.trigger(1, 1 << 0)
    s.trigger(2, 1 << 4)
    s.trigger(3, 1 << 6 | replayed_dn)
    s.link_up()
    s.up.auto_ack = False
    for _ in range(12):
        s.step(dn=s.dn.new(), up=s.up.new(ak=False))

    # A control flit with a bad CRC counts as a protocol flit on the tap
    s.step(dn=s.dn.control(LLCRD, corrupt="crc"))
    for _ in range(6):
        s.step(dn=s.dn.new(), up=s.up.new(ak=False))

    # The receiver retries from the lost flit, link number 12
    s.step(up=s.up.request(number=12))
    s.step(dn=s.dn.ack())
    s.replay(DN, 12, 6)
    for _ in range(8):
        s.step(dn=s.dn.new(), up=s.up.new(ak=False))

    # A later retry still finds the shifted entries
    s.step(up=s.up.request(number=15))
    s.step(dn=s.dn.ack())
    s.replay(DN, 15, s.dn.seq - 15)
    s.traffic(4, idle_rate=0.0)
    s.expect(CRC_ERR_DN=1, MISMATCH_DN=10, REPLAY_DN=2, RETRY_ERR_DN=0, RETRY_ERR_UP=0)


def case_counter_ranges(s):
    s.cycle_limit = 2000
    s.trace_enable()
    control_dn = s.comparator(DN, 0, engines=0x7, formats=0x00, control=True, trace=True)
    s.trigger(0, 0x0F)
    s.trigger(1, 0x30)
    s.trigger(2, 0xC0)
    s.trigger(3, control_dn)
    s.link_up()

    # Bad CRC in both directions, past a full window so that each flit after the 256th overflows
    for _ in range(flc.WINDOW + 300):
        s.step(dn=s.dn.new(ak=False, corrupt="crc"), up=s.up.new(ak=False, corrupt="crc"))

    # One-flit replays in both directions, each replayed flit changed
    s.link_up()
    s.step(dn=s.dn.new(ak=False), up=s.up.new(ak=False))
    for _ in range(300):
        s.step(dn=s.dn.request(back=1), up=s.up.request(back=1))
        s.step(dn=s.dn.ack(), up=s.up.ack())
        s.step(dn=s.dn.replay(s.dn.seq - 1, flip=s.rng.randrange(64, flc.PAYLOAD_BITS)),
               up=s.up.replay(s.up.seq - 1, flip=s.rng.randrange(64, flc.PAYLOAD_BITS)))

    # Invalid protocol IDs
    for index in range(300):
        s.step(dn=s.dn.foreign(INVALID_IDS[index % len(INVALID_IDS)]),
               up=s.up.foreign(INVALID_IDS[(index + 5) % len(INVALID_IDS)]))
    s.expect(CRC_ERR_DN=556, CRC_ERR_UP=556, RETRY_ERR_DN=300, RETRY_ERR_UP=300, MISMATCH_DN=300,
             MISMATCH_UP=300, REPLAY_DN=300, REPLAY_UP=300, ID_ERR_DN=300, ID_ERR_UP=300, TRACE_DROP=600)
    s.expect_at_least(FLITS_DN=1400, FLITS_UP=1400)


def case_entry_clear(s):
    s.cycle_limit = 1200
    s.trace_enable()
    replayed_dn = s.comparator(DN, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1)
    s.trigger(0, 1 << 2)
    s.trigger(1, 1 << 0)
    s.trigger(2, 1 << 6 | 1 << 4)
    s.trigger(3, replayed_dn)
    s.link_up()

    # First lap writes every entry and is acknowledged to the last flit
    s.up.ack_threshold = 16
    while s.dn.seq < flc.WINDOW:
        s.step(dn=s.dn.new(), up=s.up.new() if s.dn.outstanding >= 16 else None)
    while s.dn.outstanding >= flc.ACK_FLITS:
        s.step(up=s.up.new(ak=True))
    assert s.dn.outstanding == 0

    # Second lap has a bad CRC on every flit, which leaves every entry invalid
    for _ in range(flc.WINDOW):
        s.step(dn=s.dn.new(ak=False, corrupt=s.rng.choice(("crc", "payload", "type"))))

    # Replay of the whole lap with its good content writes the entries again
    s.step(up=s.up.request(back=flc.WINDOW))
    s.step(dn=s.dn.ack())
    s.replay(DN, s.dn.seq - flc.WINDOW, flc.WINDOW)

    # Every entry is valid again. One bad CRC in a full window must clear exactly its own entry,
    # so a replay of the window with each other flit changed reports all of them but that one.
    s.step(up=s.up.new(ak=True))
    for _ in range(flc.ACK_FLITS - 1):
        s.step(dn=s.dn.new(ak=False))
    s.step(dn=s.dn.new(ak=False, corrupt="payload"))
    assert s.dn.outstanding == flc.WINDOW
    changes = {index: dict(flip=s.rng.randrange(64, flc.PAYLOAD_BITS)) for index in range(flc.WINDOW - 1)}
    s.step(up=s.up.request(back=flc.WINDOW))
    s.step(dn=s.dn.ack())
    s.replay(DN, s.dn.seq - flc.WINDOW, flc.WINDOW, changes=changes)
    s.expect(CRC_ERR_DN=flc.WINDOW + 1, MISMATCH_DN=flc.WINDOW - 1, REPLAY_DN=2, RETRY_ERR_DN=0, RETRY_ERR_UP=0)


def case_replay_lengths(s):
    s.cycle_limit = 1000
    s.trace_enable()
    replayed_dn = s.comparator(DN, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    s.trigger(0, 1 << 2)
    s.trigger(1, 1 << 6)
    s.trigger(2, 0x30)
    s.trigger(3, replayed_dn)
    s.link_up()
    s.dn.auto_ack = False
    s.up.auto_ack = False
    for _ in range(flc.WINDOW):
        s.step(dn=s.dn.new(ak=False))

    # Each distance is a power of two, and distance 0 with 256 unacknowledged replays all
    for distance in (1, 2, 4, 8, 16, 32, 64, 128, 0):
        back = distance or flc.WINDOW
        s.step(up=s.up.request(back=back))
        s.step(dn=s.dn.ack())
        s.replay(DN, s.dn.seq - back, back)

        # Free eight places and fill the window again with new flits
        s.step(up=s.up.new(ak=True))
        for _ in range(flc.ACK_FLITS):
            s.step(dn=s.dn.new(ak=False))
    s.expect(REPLAY_DN=9, MISMATCH_DN=0, RETRY_ERR_DN=0, RETRY_ERR_UP=0)


TAP_FIELDS = 0x1FF << 23


def slots_from_records(records):
    slots = 0
    for k, record in enumerate(records):
        slots |= (record & flc.SLOT_MASK) << (flc.SLOT_BITS * k)
    return slots & ~TAP_FIELDS


def checked_flit(slots, protocol_id=0x5555):
    return WireFlit(protocol_id, slots, flc.crc16(slots), "walk")


def comparator_pins(s):
    per_direction = s.comparators // 2
    for pin in range(flc.TRIGGER_PINS):
        s.trigger(pin, 1 << (flc.EVENT_COMPARATOR + pin) | 1 << (flc.EVENT_COMPARATOR + per_direction + pin))
    return [sum(1 << (flc.EVENT_COMPARATOR + c + d * per_direction) for c in range(4)) for d in DIRECTIONS]


def case_comparator_walk(s):
    s.trace_enable()
    match = []
    for d in DIRECTIONS:
        value = s.rng.getrandbits(flc.SLOT_BITS) & ~TAP_FIELDS & ~0x5
        match.append(value)
        for index in range(4):
            s.comparator(d, index, match=value, mask=flc.SLOT_MASK, engines=0xF, trace=True)
    groups = comparator_pins(s)
    every = groups[DN] | groups[UP]

    def walked(d, k, bit):
        # Record 0 bits [31:23] are zero until the link is aligned, so walk another bit there
        if k == 0 and 23 <= bit <= 31:
            bit += 64
        return match[d] ^ 1 << bit

    # Each record differs from the match value in one bit, all masked
    for step in range(flc.SLOT_BITS):
        flits = []
        for d in DIRECTIONS:
            records = [walked(d, k, (step + 32 * k + 16 * d) % flc.SLOT_BITS) for k in range(flc.SLOTS)]
            flits.append(checked_flit(slots_from_records(records), (0x5555, 0x8787)[step % 2]))
        s.step(*flits)
        s.expect_events(every, 0)

    # Each engine hits on its own record
    for d in DIRECTIONS:
        for k in range(flc.SLOTS):
            records = [walked(d, j, s.rng.randrange(32, flc.SLOT_BITS)) for j in range(flc.SLOTS)]
            records[k] = match[d]
            pair = [None, None]
            pair[d] = checked_flit(slots_from_records(records))
            s.step(*pair)
            s.expect_events(every, groups[d])

    # Sequence numbers 1, 2, 4 to 128 and the replay flag walk record 0 bits [31:23]
    s.link_up()
    for number in range(flc.SLOT_BITS + 1):
        flits = []
        for d in DIRECTIONS:
            records = [walked(d, j, s.rng.randrange(flc.SLOT_BITS)) for j in range(flc.SLOTS)]
            records[0] = match[d]
            flits.append(s.sender[d].new_slots(slots_from_records(records)))
        s.step(*flits)
        s.expect_events(every, every if number == 0 else 0)
    s.step(dn=s.dn.request(number=0), up=s.up.request(number=0))
    s.step(dn=s.dn.ack(), up=s.up.ack())
    s.step(dn=s.dn.replay(0), up=s.up.replay(0))
    s.expect_events(every, 0)
    s.step(dn=s.dn.request(back=0), up=s.up.request(back=0))
    s.step(dn=s.dn.ack(), up=s.up.ack())
    s.expect(MISMATCH_DN=0, MISMATCH_UP=0, REPLAY_DN=2, REPLAY_UP=2, RETRY_ERR_DN=0, RETRY_ERR_UP=0,
             TRACE_DROP=0)
    s.checks.append({"STATUS aligned": 3})


def case_comparator_kinds(s):
    s.trace_enable()
    match = [[], []]
    for d in DIRECTIONS:
        for index in range(4):
            # Set record 0 bits [31:23] and Type, which the tap holds at 0 here, so the complement is a record
            value = s.rng.getrandbits(flc.SLOT_BITS) | TAP_FIELDS | 1
            value = set_header_field(value, 5, 3, 7 - index)
            for k in range(1, flc.SLOTS):
                value = set_header_field(value, 5 + 3 * k, 3, s.rng.randrange(4))
            match[d].append(value)
            s.comparator(d, index, match=value, mask=0, engines=0xF, trace=True, formats=1 << index,
                         control=False)
    groups = comparator_pins(s)
    every = groups[DN] | groups[UP]
    per_direction = s.comparators // 2

    def flit(d, index, k, control=False):
        """Slot k of kind `index`, equal to the complement of the match value, other slots of kinds 4 to 7."""
        complement = ~match[d][index] & flc.SLOT_MASK
        records = [s.rng.getrandbits(flc.SLOT_BITS) for _ in range(flc.SLOTS)]
        records[k] = complement
        if k != 0:
            header = s.rng.getrandbits(32) & ~1
            for j in range(flc.SLOTS):
                header = set_header_field(header, 5 + 3 * j, 3, index if j == k else s.rng.randrange(4, 8))
            records[0] = records[0] & ~0xFFFFFFFF | header
        if control:
            records[0] |= 1
        return checked_flit(slots_from_records(records))

    # Each engine of each comparator hits on its own slot, mask clear and every bit different
    for step in range(4 * flc.SLOTS):
        dn_index, dn_slot = divmod(step, flc.SLOTS)
        up_slot, up_index = divmod(step, 4)
        s.step(dn=flit(DN, dn_index, dn_slot), up=flit(UP, up_index, up_slot))
        expected = 1 << (flc.EVENT_COMPARATOR + dn_index) | 1 << (flc.EVENT_COMPARATOR + per_direction + up_index)
        s.expect_events(every, expected)

    # Control flits and a bad CRC do not hit
    for step in range(4):
        s.step(dn=flit(DN, step, (step + 1) % 4, control=True), up=flit(UP, 3 - step, step, control=True))
        s.expect_events(every, 0)
    bad = flit(DN, 1, 2)
    s.step(dn=WireFlit(bad.protocol_id, bad.slots, bad.crc ^ 0x10, "walk"), up=flit(UP, 2, 0))
    s.expect_events(every, 1 << (flc.EVENT_COMPARATOR + per_direction + 2))
    s.expect(TRACE_DROP=0, CRC_ERR_DN=1)


DN_RETRY_ERROR = 1 << flc.EVENT_RETRY_ERROR[DN]
UP_RETRY_ERROR = 1 << flc.EVENT_RETRY_ERROR[UP]
DN_MISMATCH = 1 << flc.EVENT_MISMATCH[DN]


def fill_dn_window(s):
    s.up.auto_ack = False
    while s.dn.outstanding < flc.WINDOW:
        s.step(dn=s.dn.new(ak=False))


def case_ak_bad_first_copy(s):
    s.credit_acks()
    s.trace_enable()
    replayed_up = s.comparator(UP, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    s.trigger(0, DN_RETRY_ERROR)
    s.trigger(1, 1 << flc.EVENT_CRC_ERROR[UP])
    s.trigger(2, 1 << flc.EVENT_REPLAY_START[UP] | 1 << flc.EVENT_MISMATCH[UP])
    s.trigger(3, replayed_up)
    s.link_up()
    fill_dn_window(s)

    # Up flit 0 loses its Ak with its CRC, and its replay returns it
    s.step(up=s.up.new(ak=True, corrupt="crc"))
    s.step(dn=s.dn.request(back=1))
    s.step(up=s.up.ack())
    s.step(up=s.up.replay(0))
    for _ in range(flc.ACK_FLITS):
        s.step(dn=s.dn.new(ak=False))
        s.expect_events(DN_RETRY_ERROR, 0)

    # A bad replay of up flit 1 keeps the entry invalid, so the next good replay counts
    s.step(up=s.up.new(ak=True, corrupt="payload"))
    s.step(dn=s.dn.request(back=1))
    s.step(up=s.up.ack())
    s.step(up=s.up.replay(1, corrupt="crc"))
    s.step(dn=s.dn.request(back=1))
    s.step(up=s.up.ack())
    s.step(up=s.up.replay(1))

    # Replays over the written entries repeat acknowledgments already counted
    s.step(dn=s.dn.request(back=2))
    s.step(up=s.up.ack())
    s.replay(UP, 0, 2)
    for _ in range(flc.ACK_FLITS):
        s.step(dn=s.dn.new(ak=False))
        s.expect_events(DN_RETRY_ERROR, 0)
    assert s.dn.outstanding == flc.WINDOW
    s.expect(RETRY_ERR_DN=0, RETRY_ERR_UP=0, CRC_ERR_UP=3, REPLAY_UP=4, MISMATCH_UP=0)


def case_llcrd_ack(s):
    s.credit_acks()
    s.trace_enable()
    credit_dn = s.comparator(DN, 0, match=0x5, mask=0xF05, engines=0x1, formats=0x00, control=True, trace=True)
    s.comparator(UP, 0, formats=0x00, control=True, engines=0x1)
    s.trigger(0, UP_RETRY_ERROR)
    s.trigger(1, DN_RETRY_ERROR)
    s.trigger(2, credit_dn)
    s.trigger(3, 0xFF)
    s.link_up()

    # Dn fills its window, acknowledging up in its protocol flits while up holds its own
    s.dn.ack_threshold = flc.ACK_FLITS
    s.up.auto_ack = False
    while s.dn.outstanding < flc.WINDOW:
        s.step(dn=s.dn.new(), up=s.up.new())

    # With no dn protocol flit to send, LLCRD flits carry every acknowledgment of up.
    # A RETRY.Idle and an IDE flit with Ak set, and an LLCRD without it, must not count.
    carried = s.up.outstanding
    decoys = [(40, lambda: s.dn.control(RETRY_IDLE, ak=True)), (80, lambda: s.dn.control(IDE, ak=True)),
              (120, lambda: s.dn.credit(ak=False))]
    credits = 0
    for index in range(flc.WINDOW + flc.ACK_FLITS - carried):
        dn_flit = None
        if decoys and index >= decoys[0][0] and not s.dn.owes_ack:
            dn_flit = decoys.pop(0)[1]()
        s.step(dn=dn_flit, up=s.up.new())
        credits += s.lines[-1].flits[DN] is not None and s.lines[-1].flits[DN].counted_ack
    if decoys or carried + index + 1 <= flc.WINDOW or credits * flc.ACK_FLITS < flc.WINDOW:
        raise AssertionError("llcrd_ack: LLCRD flits do not carry a whole window of acknowledgments")

    # Up returns its acknowledgments and dn goes on into the next lap
    s.up.auto_ack = True
    s.up.ack_threshold = flc.ACK_FLITS
    for _ in range(3):
        s.step(up=s.up.new())
    for _ in range(flc.ACK_FLITS):
        s.step(dn=s.dn.new(), up=s.up.new())
    s.expect(RETRY_ERR_DN=0, RETRY_ERR_UP=0)


def case_bad_retry_ack(s):
    s.credit_acks()
    s.trace_enable()
    replayed_dn = s.comparator(DN, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    third_new = s.comparator(DN, 1, match=record_seq(2), mask=SEQ_FIELD | REPLAY_FIELD, engines=0x1,
                             control=False)
    s.trigger(0, DN_MISMATCH)
    s.trigger(1, 1 << flc.EVENT_CRC_ERROR[DN])
    s.trigger(2, 1 << flc.EVENT_REPLAY_START[DN] | DN_RETRY_ERROR)
    s.trigger(3, replayed_dn | third_new)
    s.link_up()

    # A bad RETRY.Ack leaves the replay unstarted, so the tap takes P0r as new flit 2
    s.step(dn=s.dn.new(ak=False, corrupt="crc"))
    s.step(up=s.up.request(back=1))
    s.step(dn=s.dn.control(RETRY_ACK, corrupt="crc"))
    s.step(dn=s.dn.replay(0))
    s.expect_events(third_new, third_new)

    # The receiver asks again, and the replay realigns the tap after one false mismatch
    s.step(up=s.up.request(back=1))
    s.step(dn=s.dn.ack())
    s.step(dn=s.dn.replay(0))
    s.step(dn=s.dn.new(ak=False))
    s.expect_events(DN_MISMATCH, 0)
    s.step(dn=s.dn.new(ak=False))
    s.expect_events(DN_MISMATCH, DN_MISMATCH)
    s.step(dn=s.dn.new(ak=False))
    s.expect(CRC_ERR_DN=2, MISMATCH_DN=1, REPLAY_DN=1, RETRY_ERR_DN=0, RETRY_ERR_UP=0)


def case_bad_control_ak_twice(s):
    s.credit_acks()
    s.trace_enable()
    replayed_up = s.comparator(UP, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    s.trigger(0, DN_RETRY_ERROR)
    s.trigger(1, 1 << flc.EVENT_CRC_ERROR[UP])
    s.trigger(2, 1 << flc.EVENT_REPLAY_START[UP])
    s.trigger(3, replayed_up)
    s.link_up()
    s.up.auto_ack = False
    for _ in range(flc.ACK_FLITS):
        s.step(dn=s.dn.new(ak=False))

    # The tap counts a bad LLCRD as up flit 0, so P0 is new flit 1 and P0r writes entry 0
    s.step(up=s.up.control(LLCRD, corrupt="crc"))
    s.step(dn=s.dn.request(number=0))
    s.step(up=s.up.new(ak=True))
    s.expect_events(DN_RETRY_ERROR, 0)
    s.step(up=s.up.ack())
    s.step(up=s.up.replay(0))
    s.expect_events(DN_RETRY_ERROR, DN_RETRY_ERROR)
    s.expect(RETRY_ERR_DN=1, RETRY_ERR_UP=0, CRC_ERR_UP=1, REPLAY_UP=1, MISMATCH_UP=0)
    s.checks.append({"STATUS up replay": 1})
    s.link_matches = False


def case_bad_control_window(s):
    s.credit_acks()
    s.trace_enable()
    s.comparator(DN, 0, formats=0x00, control=True, engines=0x1, trace=True)
    s.trigger(0, DN_RETRY_ERROR)
    s.trigger(1, 1 << flc.EVENT_CRC_ERROR[DN])
    s.trigger(2, 1 << flc.EVENT_REPLAY_START[DN])
    s.trigger(3, UP_RETRY_ERROR)
    s.link_up()
    s.up.auto_ack = False
    for _ in range(2 * flc.ACK_FLITS):
        s.step(dn=s.dn.new(ak=False))

    # The bad control flit puts the tap one ahead, so the link's last flit of the window overflows
    s.step(dn=s.dn.control(LLCRD, corrupt="crc"))
    while s.dn.outstanding < flc.WINDOW:
        s.step(dn=s.dn.new(ak=False))
        s.expect_events(DN_RETRY_ERROR, DN_RETRY_ERROR if s.dn.outstanding == flc.WINDOW else 0)

    # The request for the lost flit is then outside the tap's window, and the Ack finds nothing pending
    s.step(up=s.up.new(ak=True))
    s.step(up=s.up.new(ak=True))
    s.step(up=s.up.request(back=flc.WINDOW - 2 * flc.ACK_FLITS))
    s.expect_events(DN_RETRY_ERROR, DN_RETRY_ERROR)
    s.step(dn=s.dn.ack())
    s.expect_events(DN_RETRY_ERROR, DN_RETRY_ERROR)
    s.expect(RETRY_ERR_DN=3, RETRY_ERR_UP=0, CRC_ERR_DN=1, REPLAY_DN=0)
    s.checks.append({"SEQ_DN": 1 | (flc.WINDOW - 2 * flc.ACK_FLITS) << 8})
    s.link_matches = False


def case_bad_control_full_window(s):
    s.credit_acks()
    s.trace_enable()
    s.comparator(DN, 0, formats=0x00, control=True, engines=0x1, trace=True)
    s.trigger(0, DN_RETRY_ERROR)
    s.trigger(1, 1 << flc.EVENT_CRC_ERROR[DN])
    s.trigger(2, 0x30)
    s.trigger(3, 0)
    s.link_up()
    fill_dn_window(s)

    # A bad control flit with a full window is one flit too many at the tap
    s.step(dn=s.dn.control(LLCRD, corrupt="crc"))
    s.expect_events(DN_RETRY_ERROR, DN_RETRY_ERROR)
    s.expect(RETRY_ERR_DN=1, RETRY_ERR_UP=0, CRC_ERR_DN=1)
    s.checks.append({"SEQ_DN": 1 | flc.WINDOW << 8})
    s.link_matches = False


def case_ack_beside_overflow(s):
    s.credit_acks()
    s.trace_enable()
    s.comparator(UP, 0, engines=0x1, trace=True)
    s.trigger(0, DN_RETRY_ERROR)
    s.trigger(1, UP_RETRY_ERROR)
    s.trigger(2, 0)
    s.trigger(3, 0xFF)
    s.link_up()
    fill_dn_window(s)

    # The new flit is counted before the acknowledgment of the same cycle
    s.step(dn=s.dn.new(ak=False), up=s.up.new(ak=True))
    s.expect_events(DN_RETRY_ERROR, DN_RETRY_ERROR)
    for _ in range(flc.ACK_FLITS):
        s.step(dn=s.dn.new(ak=False))
        s.expect_events(DN_RETRY_ERROR, 0)
    s.step(dn=s.dn.new(ak=False))
    s.expect_events(DN_RETRY_ERROR, DN_RETRY_ERROR)
    s.expect(RETRY_ERR_DN=2, RETRY_ERR_UP=0)
    s.checks.append({"SEQ_DN": 10 | flc.WINDOW << 8})
    s.link_matches = False


def case_replay_after_write(s):
    s.credit_acks()
    s.link_checks = False
    s.trace_enable()
    replayed_dn = s.comparator(DN, 0, match=REPLAY_FIELD, mask=REPLAY_FIELD, engines=0x1, trace=True)
    s.trigger(0, DN_MISMATCH)
    s.trigger(1, 1 << flc.EVENT_REPLAY_START[DN])
    s.trigger(2, DN_RETRY_ERROR)
    s.trigger(3, replayed_dn)
    s.link_up()

    # Each replayed flit reads its entry two cycles after the write, first changed and then equal
    s.step(dn=s.dn.new(ak=False), up=s.up.request(number=0))
    s.step(dn=s.dn.ack())
    s.step(dn=s.dn.replay(0, flip=300))
    s.expect_events(DN_MISMATCH, DN_MISMATCH)
    s.step(dn=s.dn.new(ak=False), up=s.up.request(number=1))
    s.step(dn=s.dn.ack())
    s.step(dn=s.dn.replay(1))
    s.expect_events(DN_MISMATCH, 0)
    s.expect(MISMATCH_DN=1, REPLAY_DN=2, RETRY_ERR_DN=0, RETRY_ERR_UP=0)


def case_flit_in_init_cycle(s):
    s.credit_acks()
    s.link_checks = False
    s.trace_enable()
    numbered = [s.comparator(DN, number, match=record_seq(number), mask=SEQ_FIELD | REPLAY_FIELD, engines=0x1,
                             control=False, trace=True) for number in range(3)]
    s.trigger(0, numbered[0])
    s.trigger(1, numbered[1])
    s.trigger(2, numbered[2])
    s.trigger(3, DN_MISMATCH | DN_RETRY_ERROR | UP_RETRY_ERROR)
    s.link_up()
    s.up.auto_ack = False
    for _ in range(10):
        s.step(dn=s.dn.new(ak=False), up=s.up.new())

    # A good protocol flit with Ak in the one cycle of dn link initialization is neither numbered nor counted
    s.set_state(dn=INIT)
    s.step(dn=s.dn.new(ak=True, count_ack=False))
    s.expect_events(sum(numbered), numbered[0])
    s.dn.restart()
    s.set_state(dn=ACTIVE)
    for number in range(2):
        s.step(dn=s.dn.new(ak=False))
        s.expect_events(sum(numbered), numbered[number])

    # A replay finds each flit in its own entry
    s.step(up=s.up.request(back=2))
    s.step(dn=s.dn.ack())
    s.replay(DN, 0, 2)
    s.expect(MISMATCH_DN=0, REPLAY_DN=1, RETRY_ERR_DN=0, RETRY_ERR_UP=0, FLITS_DN=16)
    s.checks.append({"SEQ_DN": 2 | 2 << 8 | 2 << 17, "SEQ_UP": 10 | 10 << 8, "STATUS aligned": 3})


def case_half_aligned_request(s):
    s.credit_acks()
    s.trace_enable()
    s.comparator(DN, 0, formats=0x00, control=True, engines=0x1, trace=True)
    s.comparator(UP, 0, formats=0x00, control=True, engines=0x1, trace=True)
    s.trigger(0, DN_RETRY_ERROR)
    s.trigger(1, 1 << flc.EVENT_REPLAY_START[DN])
    s.trigger(2, UP_RETRY_ERROR)
    s.trigger(3, 0xFF)

    # Only dn is initialized after the core reset, so the tap ignores up's request
    s.link_up(directions=(DN,))
    s.set_state(up=ACTIVE)
    s.step(dn=s.dn.new(ak=False))
    s.step(up=s.up.request(back=1))
    s.expect_events(0xFF, 0)
    s.step(dn=s.dn.ack())
    s.expect_events(0xFF, DN_RETRY_ERROR)
    s.expect(RETRY_ERR_DN=1, RETRY_ERR_UP=0, REPLAY_DN=0)
    s.checks.append({"STATUS aligned": 1, "STATUS dn pending": 0, "SEQ_DN": 1 | 1 << 8})


CASES = (
    ("basic_traffic", case_basic_traffic),
    ("protocol_ids", case_protocol_ids),
    ("crc_errors", case_crc_errors),
    ("replay_clean", case_replay_clean),
    ("replay_mismatch", case_replay_mismatch),
    ("retry_both", case_retry_both),
    ("window_ack_errors", case_window_ack_errors),
    ("full_window", case_full_window),
    ("bad_crc_wrap", case_bad_crc_wrap),
    ("bad_crc_replay", case_bad_crc_replay),
    ("retry_during_replay", case_retry_during_replay),
    ("trace_identity", case_trace_identity),
    ("trace_backpressure", case_trace_backpressure),
    ("unaligned_after_reset", case_unaligned_after_reset),
    ("link_init_during_replay", case_link_init_during_replay),
    ("bad_control_crc", case_bad_control_crc),
    ("counter_ranges", case_counter_ranges),
    ("entry_clear", case_entry_clear),
    ("replay_lengths", case_replay_lengths),
    ("comparator_walk", case_comparator_walk),
    ("comparator_kinds", case_comparator_kinds),
    ("ak_bad_first_copy", case_ak_bad_first_copy),
    ("llcrd_ack", case_llcrd_ack),
    ("bad_retry_ack", case_bad_retry_ack),
    ("bad_control_ak_twice", case_bad_control_ak_twice),
    ("bad_control_window", case_bad_control_window),
    ("bad_control_full_window", case_bad_control_full_window),
    ("ack_beside_overflow", case_ack_beside_overflow),
    ("replay_after_write", case_replay_after_write),
    ("flit_in_init_cycle", case_flit_in_init_cycle),
    ("half_aligned_request", case_half_aligned_request),
)


# Run and check

@dataclass
class Result:
    name: str
    lines: list
    config: list
    events: list
    trace: list
    reads: list
    counters: dict


def read_list(s, model):
    addresses = [flc.COUNTER_ADDRESS[name] for name in flc.COUNTER_NAMES]
    addresses += [flc.ADDRESS_STATUS, *flc.ADDRESS_SEQ]
    addresses += s.extra_reads
    for address, _ in s.config:
        if address not in addresses:
            addresses.append(address)
    reads = []
    for address in addresses:
        data, error = model.read(address)
        if error:
            raise AssertionError(f"{s.name}: read of 0x{address:03x} gives ERROR")
        reads.append((address, data))
    return reads


def run(s):
    model = flc.FlcModel(s.comparators)
    for address, data in s.config:
        if model.write(address, data):
            raise AssertionError(f"{s.name}: configuration write to 0x{address:03x} gives ERROR")
    events = [0] * len(s.lines)
    trig = []
    trace = []
    shown = None
    for cycle, line in enumerate(s.lines):
        outputs = model.clock(line.pins())
        if outputs.delivered is not None:
            trace.append(outputs.delivered)
        if outputs.event_cycle is not None and outputs.event_cycle >= 0:
            events[outputs.event_cycle] = outputs.events
        trig.append(outputs.trig_out)

        # Watch the trace port as the testbench does
        taken = shown if shown is not None and line.ready else None
        if (taken and taken.value) != (outputs.delivered and outputs.delivered.value):
            raise AssertionError(f"{s.name}: trace handshake in cycle {cycle} disagrees with the port")
        if shown is not None and not line.ready and not outputs.trace_valid:
            raise AssertionError(f"{s.name}: trace word withdrawn in cycle {cycle + 1} without ready")
        if shown is not None and not line.ready and outputs.trace_data != shown.data:
            raise AssertionError(f"{s.name}: trace word changed in cycle {cycle + 1} without ready")
        shown = flc.TraceWord(outputs.trace_tag, outputs.trace_data, 0) if outputs.trace_valid else None

    # Hold trig_out to the event vector six cycles before it
    masks = model.registers.trigger_mask
    for cycle, vector in enumerate(events):
        seen_after = cycle + 5
        if seen_after < len(trig) and trig[seen_after] != flc.trigger_pins(vector, masks):
            raise AssertionError(f"{s.name}: trig_out in cycle {cycle + 6} does not follow events")
    if s.strict and model.mirror.double_errors:
        raise AssertionError(f"{s.name}: two retry errors of one direction in one cycle")
    if not model.drained:
        raise AssertionError(f"{s.name}: pipeline or trace FIFO not empty at the end")
    if any(events[-IDLE_TAIL:]):
        raise AssertionError(f"{s.name}: events in the idle tail")
    s.model = model

    # take the counters before the reads clear them
    counters = dict(model.registers.counters)
    return Result(s.name, s.lines, s.config, events, trace, read_list(s, model), counters)


def check_intent(s, result):
    counters = result.counters
    model = s.model
    failures = []
    for check in s.checks:
        for name, expected in check.items():
            if name in counters:
                seen = counters[name]
            elif name == "ID_ERR_DN+ID_ERR_UP":
                seen = counters["ID_ERR_DN"] + counters["ID_ERR_UP"]
            elif name == "STATUS up replay":
                seen = model.status() >> 19 & 1
            elif name == "STATUS dn pending":
                seen = model.status() >> 20 & 1
            elif name == "STATUS aligned":
                seen = model.status() >> 16 & 0x3
            elif name in ("SEQ_DN", "SEQ_UP"):
                seen = model.seq_register(DN if name == "SEQ_DN" else UP)
            else:
                raise KeyError(name)
            if expected is None:
                if seen == 0:
                    failures.append(f"{name} is 0")
            elif seen != expected:
                failures.append(f"{name} is {seen}, intended {expected}")

    # Tap numbering against the link's own
    if s.link_matches:
        for d in DIRECTIONS:
            mirror = model.mirror.state[d]
            sender = s.sender[d]
            if (mirror.seq, mirror.unacked) != (sender.seq % 256, min(sender.outstanding, 256)):
                failures.append(f"{flc.DIRECTION_NAMES[d]} seq/unacked {mirror.seq}/{mirror.unacked}, "
                                f"link {sender.seq % 256}/{sender.outstanding}")
    for name, least in s.minimums.items():
        if counters[name] < least:
            failures.append(f"{name} is {counters[name]}, intended at least {least}")
    for line, mask, value in s.event_checks:
        if result.events[line] & mask != value:
            failures.append(f"events of line {line} are 0x{result.events[line]:08x}, "
                            f"intended 0x{value:08x} under 0x{mask:08x}")
    if s.check_identity:
        failures += identity_failures(s, result)
    if s.check_trace_order:
        failures += trace_order_failures(s, result)
    if failures:
        raise AssertionError(f"{s.name}: " + "; ".join(failures))


def identity_failures(s, result):
    """Rebuild the traced records from the stimulus alone, flit by flit."""
    expected = []
    seq = [0, 0]
    replay_left = 0
    pointer = 0
    pointer_request = 0
    for line in s.lines:
        records = []
        dn_flit, up_flit = line.flits
        if dn_flit is not None and dn_flit.cache_mem:
            slots = dn_flit.slots
            if dn_flit.role == "ack":
                replay_left = seq[DN] - pointer_request
                pointer = pointer_request
            if dn_flit.role in ("new", "replay"):
                number = pointer if replay_left else seq[DN]
                flag = bool(replay_left)
                if replay_left:
                    pointer += 1
                    replay_left -= 1
                else:
                    seq[DN] += 1
            else:
                number = 0
                flag = False
            if (slots >> 120) & 0xFF == 0xA5:
                first = slots & ~0xFFFFFFFF & flc.SLOT_MASK | (number % 256) << 24 | flag << 23 | slots & 0x7FFFFF
                records.append((0x8, first))
        if up_flit is not None and up_flit.role == "request":
            pointer_request = up_flit.number
        if up_flit is not None and up_flit.cache_mem and up_flit.role == "new":
            slot3 = up_flit.slots >> 384 & flc.SLOT_MASK
            if slot3 >> 120 == 0x5A:
                records.append((0xF, slot3))
        if records:
            tag = sum(code << (4 * half) for half, (code, _) in enumerate(records))
            data = sum(value << (128 * half) for half, (_, value) in enumerate(records))
            expected.append(tag << 256 | data)
    seen = [word.value for word in result.trace]
    if seen != expected:
        for index, (a, b) in enumerate(zip(seen, expected)):
            if a != b:
                return [f"trace word {index} differs from the stimulus"]
        return [f"{len(seen)} trace words, stimulus gives {len(expected)}"]
    return []


def trace_order_failures(s, result):
    words = [word.value for word in result.trace]
    failures = []
    if len(set(words)) != len(words):
        failures.append("a trace word is repeated")
    records = sum(word.records for word in result.trace)
    selected = 0
    for line in s.lines:
        dn_flit, up_flit = line.flits
        if dn_flit is not None:
            selected += 2
        if up_flit is not None:
            selected += 1
    if records + result.counters["TRACE_DROP"] != selected:
        failures.append(f"{records} traced + {result.counters['TRACE_DROP']} dropped != {selected} selected")
    if s.model.trace.written_while_leaving_full == 0:
        failures.append("no word was written while a word left the full FIFO")
    return failures


# Files

def write_case(directory, result):
    stem = directory / result.name
    header = [len(result.lines), len(result.config), len(result.reads), len(result.trace)]
    files = {
        "hdr": [f"{value:08x}" for value in header],
        "cfg": [f"{address:08x}{data:08x}" for address, data in result.config],
        "stim": [f"{line.value():0277x}" for line in result.lines],
        "events": [f"{vector:08x}" for vector in result.events],
        "trace": [f"{word.value:066x}" for word in result.trace],
        "exp": [f"{address:08x}{data:08x}" for address, data in result.reads],
    }
    for suffix, rows in files.items():
        path = stem.with_name(f"{result.name}.{suffix}.hex")
        path.write_text("".join(row + "\n" for row in rows))


def build(name, function, seed, comparators):
    s = Scenario(name, seed, comparators)
    function(s)

    # Drain with both links active and quiet pins
    s.garbage = False
    for sender in s.sender:
        sender.credit_acks = False
    s.set_state(ACTIVE, ACTIVE)
    s.idle(IDLE_TAIL)
    if len(s.lines) > s.cycle_limit:
        raise AssertionError(f"{name}: {len(s.lines)} cycles, over {s.cycle_limit}")
    result = run(s)
    check_intent(s, result)
    return result


def summary(result):
    event_lines = sum(1 for vector in result.events if vector)
    counters = " ".join(f"{name}={value}" for name, value in result.counters.items() if value)
    return (f"{result.name:24s} {len(result.lines):5d} cycles {event_lines:4d} event lines "
            f"{len(result.trace):4d} trace words  {counters}")


def main():
    parser = argparse.ArgumentParser(description="Generate the directed cases in tests/cases.")
    parser.add_argument("--comparators", type=int, default=8, help="COMPARATORS of the design (default 8)")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--seed", type=int, default=20240, help="base seed; case i uses seed + i")
    parser.add_argument("cases", nargs="*", help="case names (default all)")
    arguments = parser.parse_args()

    names = [name for name, _ in CASES]
    unknown = set(arguments.cases) - set(names)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    for index, (name, function) in enumerate(CASES):
        if arguments.cases and name not in arguments.cases:
            continue
        result = build(name, function, arguments.seed + index, arguments.comparators)
        write_case(arguments.out, result)
        print(summary(result), flush=True)


if __name__ == "__main__":
    main()
