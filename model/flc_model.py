# Gorinchem-FLC reference model

from collections import deque
from dataclasses import dataclass, field

DN = 0
UP = 1
DIRECTIONS = (DN, UP)
DIRECTION_NAMES = ("dn", "up")

SLOTS = 4
SLOT_BITS = 128
SLOT_MASK = (1 << SLOT_BITS) - 1
PAYLOAD_BITS = SLOTS * SLOT_BITS
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
FLIT_BITS = 544
SEQUENCE_SPACE = 256
WINDOW = 256
ACK_FLITS = 8

CACHE_MEM_IDS = frozenset({0x5555, 0x8787})
CXL_IO_IDS = frozenset({0xFFFF, 0xD2D2})
NULL_IDS = frozenset({0x9999})
ALMP_IDS = frozenset({0x4B4B, 0x1E1E})
LISTED_IDS = CACHE_MEM_IDS | CXL_IO_IDS | NULL_IDS | ALMP_IDS

LINK_STATE_INIT = 0x1

LLCTRL_LLCRD = 0x0
LLCTRL_RETRY = 0x1
SUBTYPE_RETRY_REQ = 0x1
SUBTYPE_RETRY_ACK = 0x2
CONTROL_KIND = 8

CRC_POLYNOMIAL = 0x1F053
CRC_INIT = 0xFFFF

EVENT_CRC_ERROR = (0, 1)
EVENT_MISMATCH = (2, 3)
EVENT_RETRY_ERROR = (4, 5)
EVENT_REPLAY_START = (6, 7)
EVENT_COMPARATOR = 8

TRIGGER_PINS = 4
TRACE_DEPTH = 8
TRACE_RECORDS_PER_WORD = 2

# Register map
ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_PARAM = 0x00C
ADDRESS_SEQ = (0x010, 0x014)
COUNTER_BASE = 0x020
COUNTER_NAMES = (
    "FLITS_DN", "FLITS_UP",
    "CRC_ERR_DN", "CRC_ERR_UP",
    "MISMATCH_DN", "MISMATCH_UP",
    "RETRY_ERR_DN", "RETRY_ERR_UP",
    "REPLAY_DN", "REPLAY_UP",
    "ID_ERR_DN", "ID_ERR_UP",
    "TRACE_DROP",
)
COUNTER_ADDRESS = {name: COUNTER_BASE + 4 * index for index, name in enumerate(COUNTER_NAMES)}
TRIG_MASK_BASE = 0x080
COMPARATOR_BASE = 0x100
COMPARATOR_STRIDE = 0x40
COMPARATOR_MATCH = 0x00
COMPARATOR_MASK = 0x10
COMPARATOR_CTRL = 0x20
COMPARATOR_AREA_END = 0x700
ID_VALUE = 0x464C4302
CTRL_BITS = 0x1
COMPARATOR_CTRL_BITS = 0x1FF1F
COUNTER_MODULUS = 1 << 32


def crc16(slots):
    crc = CRC_INIT
    for position in range(PAYLOAD_BITS):
        feedback = (crc >> 15) ^ ((slots >> position) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL & 0xFFFF
    return crc


def pack_flit(protocol_id, slots, crc=None):
    if crc is None:
        crc = crc16(slots)
    return (protocol_id & 0xFFFF) | (slots & PAYLOAD_MASK) << 16 | (crc & 0xFFFF) << 528


def unpack_flit(flit):
    return flit & 0xFFFF, (flit >> 16) & PAYLOAD_MASK, (flit >> 528) & 0xFFFF


def comparator_direction(index, comparators):
    return DN if index < comparators // 2 else UP


def comparator_address(index, offset):
    return COMPARATOR_BASE + COMPARATOR_STRIDE * index + offset


@dataclass(frozen=True)
class Pins:
    dn_valid: bool = False
    dn_link_state: int = 0
    dn_flit: int = 0
    up_valid: bool = False
    up_link_state: int = 0
    up_flit: int = 0
    trace_ready: bool = True

    def direction(self, direction):
        if direction == DN:
            return self.dn_valid, self.dn_link_state, self.dn_flit
        return self.up_valid, self.up_link_state, self.up_flit


@dataclass(frozen=True)
class PortRegister:
    valid: bool = False
    link_state: int = 0
    flit: int = 0


@dataclass(frozen=True)
class CheckedFlit:
    valid: bool = False
    cache_mem: bool = False
    id_error: bool = False
    crc_ok: bool = False
    link_init: bool = False
    link_state: int = 0
    slots: int = 0
    crc: int = 0

    @classmethod
    def check(cls, port):
        protocol_id, slots, crc = unpack_flit(port.flit)
        cache_mem = port.valid and protocol_id in CACHE_MEM_IDS
        return cls(
            valid=port.valid,
            cache_mem=cache_mem,
            id_error=port.valid and protocol_id not in LISTED_IDS,
            crc_ok=cache_mem and crc16(slots) == crc,
            link_init=(port.link_state & 0xF) == LINK_STATE_INIT,
            link_state=port.link_state,
            slots=slots,
            crc=crc,
        )

    @property
    def header(self):
        return self.slots & 0xFFFFFFFF

    @property
    def good(self):
        return self.valid and self.cache_mem and self.crc_ok

    @property
    def crc_error(self):
        return self.valid and self.cache_mem and not self.crc_ok

    # A bad CRC makes the Type bit untrustworthy, so the flit counts as protocol
    @property
    def protocol(self):
        return self.valid and self.cache_mem and (not self.crc_ok or not self.header & 1)

    @property
    def control(self):
        return self.good and bool(self.header & 1)

    def _is_retry(self, subtype):
        return (self.control
                and (self.header >> 8) & 0xF == LLCTRL_RETRY
                and (self.header >> 12) & 0xF == subtype)

    @property
    def llcrd(self):
        return self.control and (self.header >> 8) & 0xF == LLCTRL_LLCRD

    @property
    def retry_request(self):
        return self._is_retry(SUBTYPE_RETRY_REQ)

    @property
    def retry_ack(self):
        return self._is_retry(SUBTYPE_RETRY_ACK)

    @property
    def requested(self):
        return (self.slots >> 32) & 0xFF

    @property
    def ack_bit(self):
        return bool(self.header >> 2 & 1)


@dataclass
class MirrorState:
    aligned: bool = False
    seq: int = 0
    unacked: int = 0
    replay: bool = False
    pointer: int = 0
    remaining: int = 0
    pending: bool = False
    requested: int = 0

    def initialize(self):
        self.__init__(aligned=True)


@dataclass
class MirrorAction:
    store: str | None = None
    entry: int = 0
    replayed: bool = False
    written: bool = False
    record_seq: int = 0
    retry_error: bool = False
    replay_start: bool = False


def window_distance(target_seq, requested):
    return (target_seq - requested) % SEQUENCE_SPACE


class RetryMirror:
    def __init__(self):
        self.state = [MirrorState(), MirrorState()]
        self.double_errors = 0

    def _raise_error(self, action):
        if action.retry_error:
            self.double_errors += 1
        action.retry_error = True

    # entry_valid holds each direction's entry-valid vector before this cycle
    def update(self, flits, entry_valid):
        state = self.state
        actions = [MirrorAction(), MirrorAction()]

        # A direction acts only while aligned. Its flits then change neither
        # direction, and the other direction's requests and acknowledgments
        # leave it as it is. In its link-initialization cycle a direction acts
        # as unaligned and then restarts cleared and aligned, since a link
        # sends no protocol flit while it initializes and the text does not
        # say whether a flit beside the init state counts.
        active = [state[d].aligned and not flits[d].link_init for d in DIRECTIONS]
        window_before = [(state[d].seq, state[d].unacked) for d in DIRECTIONS]

        # Count protocol flits
        for d in DIRECTIONS:
            flit, mirror, action = flits[d], state[d], actions[d]
            if not (active[d] and flit.protocol):
                continue
            if mirror.replay:
                action.store = "replay"
                action.entry = mirror.pointer
                action.replayed = True
                action.written = flit.crc_ok and not entry_valid[d][mirror.pointer]
                mirror.pointer = (mirror.pointer + 1) % SEQUENCE_SPACE
                mirror.remaining -= 1
                if mirror.remaining == 0:
                    mirror.replay = False
            else:
                action.store = "new"
                action.entry = mirror.seq
                mirror.seq = (mirror.seq + 1) % SEQUENCE_SPACE
                if mirror.unacked == WINDOW:
                    self._raise_error(action)
                else:
                    mirror.unacked += 1
            action.record_seq = action.entry

        # Start armed replays
        # The RETRY.Ack sees the pending request as it stood before this
        # cycle, so a RETRY.Req in the other direction in the same cycle only
        # re-arms the direction after the Ack has acted.
        for d in DIRECTIONS:
            if not (active[d] and flits[d].retry_ack):
                continue
            mirror = state[d]
            if not mirror.pending:
                self._raise_error(actions[d])
                continue
            remaining = window_distance(mirror.seq, mirror.requested)
            if remaining == 0 and mirror.unacked == WINDOW:
                remaining = WINDOW
            mirror.pointer = mirror.requested
            mirror.remaining = remaining
            mirror.replay = remaining != 0
            mirror.pending = False
            # The replay-start event and REPLAY count are raised even when
            # nothing is left to replay, since the Ack did start the replay.
            actions[d].replay_start = True

        # Arm replays of the opposite direction
        # The window is checked against the target's state before this
        # cycle's flits, since the receiver cannot yet have seen the target's
        # flit of the same cycle.
        for d in DIRECTIONS:
            target = 1 - d
            if not (active[d] and active[target] and flits[d].retry_request):
                continue
            mirror = state[target]
            requested = flits[d].requested
            seq_before, unacked_before = window_before[target]
            if window_distance(seq_before, requested) <= unacked_before:
                mirror.pending = True
                mirror.requested = requested
            else:
                self._raise_error(actions[target])

        # Apply acknowledgments
        # A replayed flit that is compared repeats an Ak counted on its first
        # copy. One that is written had a bad first copy, so its Ak is new.
        for d in DIRECTIONS:
            target = 1 - d
            flit, action = flits[d], actions[d]
            carrier = action.store == "new" or action.written or (active[d] and flit.llcrd)
            acknowledges = carrier and flit.crc_ok and flit.ack_bit
            if not (acknowledges and active[target]):
                continue
            mirror = state[target]
            if mirror.unacked < ACK_FLITS:
                self._raise_error(actions[target])
                mirror.unacked = 0
            else:
                mirror.unacked -= ACK_FLITS

        # Initialize links
        for d in DIRECTIONS:
            if flits[d].link_init:
                state[d].initialize()

        return actions


class ShadowBuffer:
    def __init__(self):
        self.memory = {}
        self.entry_valid = [False] * SEQUENCE_SPACE

    # Core reset clears the valid vector only, the macros keep their words
    def reset(self):
        self.entry_valid = [False] * SEQUENCE_SPACE

    def command(self, flit, action):
        if flit.link_init:
            self.entry_valid = [False] * SEQUENCE_SPACE
        if action.store is None:
            return None
        entry = action.entry
        if action.store == "new":
            self.entry_valid[entry] = flit.crc_ok
            return ("write", entry, flit.slots, flit.crc) if flit.crc_ok else None
        if not flit.crc_ok:
            return None
        if self.entry_valid[entry]:
            return ("compare", entry, flit.slots, flit.crc)
        self.entry_valid[entry] = True
        return ("write", entry, flit.slots, flit.crc)

    def access(self, command):
        if command is None:
            return False
        operation, entry, slots, crc = command
        word = (slots, crc, entry)
        if operation == "write":
            self.memory[entry] = word
            return False
        return self.memory[entry] != word


def unpack_records(flit, record_seq, replayed):
    if not flit.good:
        return None
    header = flit.header
    slots = [(flit.slots >> (SLOT_BITS * k)) & SLOT_MASK for k in range(SLOTS)]
    first = (slots[0] & ~0xFFFFFFFF & SLOT_MASK) | record_seq << 24 | int(replayed) << 23 | header & 0x7FFFFF
    values = [first] + slots[1:]
    if flit.control:
        kinds = [CONTROL_KIND] * SLOTS
    else:
        kinds = [(header >> (5 + 3 * k)) & 0x7 for k in range(SLOTS)]
    return list(zip(values, kinds))


class Comparator:
    def __init__(self):
        self.match = 0
        self.mask = 0
        self.control = 0

    @property
    def trace(self):
        return bool(self.control >> 4 & 1)

    # Kinds 0 to 7 enable through CTRL[15:8] and kind 8 through CTRL[16]
    def hits(self, records):
        if records is None:
            return 0
        result = 0
        for engine, (record, kind) in enumerate(records):
            enabled = self.control >> engine & 1 and self.control >> (8 + kind) & 1
            if enabled and (record ^ self.match) & self.mask == 0:
                result |= 1 << engine
        return result


@dataclass(frozen=True)
class TraceWord:
    tag: int
    data: int
    records: int

    @property
    def value(self):
        return self.tag << 256 | self.data


def select_trace(records, selected):
    chosen = [(d, k) for d in DIRECTIONS for k in range(SLOTS) if selected[d] >> k & 1]
    taken = chosen[:TRACE_RECORDS_PER_WORD]
    dropped = len(chosen) - len(taken)
    if not taken:
        return None, dropped
    tag = 0
    data = 0
    for half, (d, k) in enumerate(taken):
        data |= records[d][k][0] << (SLOT_BITS * half)
        tag |= (0x8 | d << 2 | k) << (4 * half)
    return TraceWord(tag, data, len(taken)), dropped


class TraceUnit:
    def __init__(self):
        self.fifo = deque()
        self.output = None
        self.written_while_leaving_full = 0

    @property
    def empty(self):
        return self.output is None and not self.fifo

    # The output register loads before the FIFO write, so a word leaving at
    # this edge makes room and a new word is never shown in its write edge.
    def edge(self, word, ready):
        delivered = self.output if self.output is not None and ready else None
        leaving = False
        if self.output is None or ready:
            leaving = bool(self.fifo)
            self.output = self.fifo.popleft() if self.fifo else None
        dropped = 0
        if word is not None:
            if len(self.fifo) < TRACE_DEPTH:
                if leaving and len(self.fifo) == TRACE_DEPTH - 1:
                    self.written_while_leaving_full += 1
                self.fifo.append(word)
            else:
                dropped = word.records
        return delivered, dropped


def trigger_pins(events, masks):
    return sum(1 << pin for pin in range(TRIGGER_PINS) if events & masks[pin])


@dataclass
class Stage3:
    cycle: int
    records: list
    access: list
    events: int
    counts: dict


@dataclass
class Stage4:
    cycle: int
    records: list
    hits: list
    mismatch: list
    events: int
    counts: dict


@dataclass
class Outputs:
    trace_valid: bool
    trace_tag: int
    trace_data: int
    trig_out: int
    delivered: TraceWord | None
    event_cycle: int | None
    events: int


@dataclass
class Registers:
    comparators: int
    ctrl: int = 0
    trigger_mask: list = field(default_factory=lambda: [0] * TRIGGER_PINS)
    counters: dict = field(default_factory=lambda: {name: 0 for name in COUNTER_NAMES})

    @property
    def trigger_mask_bits(self):
        # Mask bits above the last comparator event have no event behind them,
        # so they are taken as unused bits, read 0 and ignore writes.
        return (1 << (EVENT_COMPARATOR + self.comparators)) - 1

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) % COUNTER_MODULUS


class FlcModel:
    def __init__(self, comparators=16):
        if comparators % 2 or not 2 <= comparators <= 24:
            raise ValueError(f"COMPARATORS must be even and 2 to 24, not {comparators}")
        self.comparators = comparators
        self.shadow = [ShadowBuffer(), ShadowBuffer()]
        self.reset()

    def reset(self):
        self.mirror = RetryMirror()
        for buffer in self.shadow:
            buffer.reset()
        self.bank = [Comparator() for _ in range(self.comparators)]
        self.registers = Registers(self.comparators)
        self.trace = TraceUnit()
        self.port = [PortRegister(), PortRegister()]
        self.checked = [CheckedFlit(), CheckedFlit()]
        self.stage3 = None
        self.stage4 = None
        self.event_q = 0
        self.trig_q = 0
        self.cycle = 0

    @property
    def trace_enable(self):
        return bool(self.registers.ctrl & 1)

    # Pipeline

    def clock(self, pins):
        trig_q = trigger_pins(self.event_q, self.registers.trigger_mask)
        event_q, event_cycle, word, dropped = self._stage5(self.stage4)
        delivered, dropped_full = self.trace.edge(word, pins.trace_ready)
        self.registers.count("TRACE_DROP", dropped + dropped_full)
        stage4 = self._stage4(self.stage3)
        stage3 = self._stage3(self.checked)
        checked = [CheckedFlit.check(self.port[d]) for d in DIRECTIONS]
        port = [PortRegister(*pins.direction(d)) for d in DIRECTIONS]

        self.trig_q = trig_q
        self.event_q = event_q
        self.stage4 = stage4
        self.stage3 = stage3
        self.checked = checked
        self.port = port
        self.cycle += 1

        output = self.trace.output
        return Outputs(
            trace_valid=output is not None,
            trace_tag=output.tag if output else 0,
            trace_data=output.data if output else 0,
            trig_out=self.trig_q,
            delivered=delivered,
            event_cycle=event_cycle,
            events=event_q,
        )

    # Edge 3: mirror, shadow command, records
    def _stage3(self, checked):
        cycle = self.cycle - 2
        actions = self.mirror.update(checked, [buffer.entry_valid for buffer in self.shadow])
        records = []
        access = []
        events = 0
        counts = {}
        for d in DIRECTIONS:
            flit = checked[d]
            action = actions[d]
            suffix = DIRECTION_NAMES[d].upper()
            access.append(self.shadow[d].command(flit, action))
            records.append(unpack_records(flit, action.record_seq, action.replayed))
            if flit.crc_error:
                events |= 1 << EVENT_CRC_ERROR[d]
            if action.retry_error:
                events |= 1 << EVENT_RETRY_ERROR[d]
            if action.replay_start:
                events |= 1 << EVENT_REPLAY_START[d]
            # Count every cache/mem flit, bad CRC, control and unaligned included
            counts[f"FLITS_{suffix}"] = int(flit.valid and flit.cache_mem)
            counts[f"CRC_ERR_{suffix}"] = int(flit.crc_error)
            counts[f"ID_ERR_{suffix}"] = int(flit.id_error)
            # Two retry errors of one direction can meet in one cycle (an
            # unexpected RETRY.Ack with a bad acknowledgment or request from
            # the other side). The counter follows the event bit, one a cycle.
            counts[f"RETRY_ERR_{suffix}"] = int(action.retry_error)
            counts[f"REPLAY_{suffix}"] = int(action.replay_start)
        return Stage3(cycle, records, access, events, counts)

    # Edge 4: macro access, comparator hits, record copy
    def _stage4(self, stage3):
        if stage3 is None:
            return None
        hits = []
        events = stage3.events
        for index, comparator in enumerate(self.bank):
            direction = comparator_direction(index, self.comparators)
            hit = comparator.hits(stage3.records[direction])
            hits.append(hit)
            if hit:
                events |= 1 << (EVENT_COMPARATOR + index)
        mismatch = [self.shadow[d].access(stage3.access[d]) for d in DIRECTIONS]
        return Stage4(stage3.cycle, stage3.records, hits, mismatch, events, stage3.counts)

    # Edge 5: event register, counters, trace selection
    def _stage5(self, stage4):
        if stage4 is None:
            return 0, None, None, 0
        events = stage4.events
        counts = dict(stage4.counts)
        for d in DIRECTIONS:
            suffix = DIRECTION_NAMES[d].upper()
            counts[f"MISMATCH_{suffix}"] = int(stage4.mismatch[d])
            if stage4.mismatch[d]:
                events |= 1 << EVENT_MISMATCH[d]
        for name, amount in counts.items():
            self.registers.count(name, amount)

        selected = [0, 0]
        if self.trace_enable:
            for index, comparator in enumerate(self.bank):
                if comparator.trace:
                    selected[comparator_direction(index, self.comparators)] |= stage4.hits[index]
        word, dropped = select_trace(stage4.records, selected)
        return events, stage4.cycle, word, dropped

    # Registers

    def status(self):
        value = self.checked[DN].link_state | self.checked[UP].link_state << 8
        for d in DIRECTIONS:
            mirror = self.mirror.state[d]
            value |= int(mirror.aligned) << (16 + d)
            value |= int(mirror.replay) << (18 + d)
            value |= int(mirror.pending) << (20 + d)
        return value

    def seq_register(self, direction):
        mirror = self.mirror.state[direction]
        return mirror.seq | mirror.unacked << 8 | mirror.pointer << 17

    def _comparator_word(self, address):
        offset = address - COMPARATOR_BASE
        index, word = divmod(offset, COMPARATOR_STRIDE)
        if index >= self.comparators:
            return None
        if word < COMPARATOR_MASK:
            return index, "match", word // 4
        if word < COMPARATOR_CTRL:
            return index, "mask", (word - COMPARATOR_MASK) // 4
        if word == COMPARATOR_CTRL:
            return index, "control", 0
        return None

    def read(self, address):
        """Return (data, error) of an AHB read of one word."""
        if address & 0x3 or not 0 <= address <= 0xFFF:
            return 0, True
        registers = self.registers
        if address == ADDRESS_ID:
            return ID_VALUE, False
        if address == ADDRESS_CTRL:
            return registers.ctrl, False
        if address == ADDRESS_STATUS:
            return self.status(), False
        if address == ADDRESS_PARAM:
            return self.comparators, False
        if address in ADDRESS_SEQ:
            return self.seq_register(ADDRESS_SEQ.index(address)), False
        if COUNTER_BASE <= address < COUNTER_BASE + 4 * len(COUNTER_NAMES):
            # The read samples at the coming edge and restarts the counter there, so the counts of that
            # edge go into the new value and no event is lost between two reads. Release 1.0 cleared a
            # counter only on a write, and a read left it as it was.
            name = COUNTER_NAMES[(address - COUNTER_BASE) // 4]
            value = registers.counters[name]
            registers.counters[name] = 0
            return value, False
        if TRIG_MASK_BASE <= address < TRIG_MASK_BASE + 4 * TRIGGER_PINS:
            return registers.trigger_mask[(address - TRIG_MASK_BASE) // 4], False
        if COMPARATOR_BASE <= address < COMPARATOR_AREA_END:
            located = self._comparator_word(address)
            if located is None:
                return 0, True
            index, name, word = located
            value = getattr(self.bank[index], name)
            return (value >> (32 * word)) & 0xFFFFFFFF, False
        return 0, True

    def write(self, address, data):
        """Apply an AHB write of one word and return True for an ERROR response."""
        if address & 0x3 or not 0 <= address <= 0xFFF:
            return True
        data &= 0xFFFFFFFF
        registers = self.registers
        if address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_PARAM) or address in ADDRESS_SEQ:
            return False
        if address == ADDRESS_CTRL:
            registers.ctrl = data & CTRL_BITS
            return False
        if COUNTER_BASE <= address < COUNTER_BASE + 4 * len(COUNTER_NAMES):
            registers.counters[COUNTER_NAMES[(address - COUNTER_BASE) // 4]] = 0
            return False
        if TRIG_MASK_BASE <= address < TRIG_MASK_BASE + 4 * TRIGGER_PINS:
            registers.trigger_mask[(address - TRIG_MASK_BASE) // 4] = data & registers.trigger_mask_bits
            return False
        if COMPARATOR_BASE <= address < COMPARATOR_AREA_END:
            located = self._comparator_word(address)
            if located is None:
                return True
            index, name, word = located
            comparator = self.bank[index]
            if name == "control":
                comparator.control = data & COMPARATOR_CTRL_BITS
            else:
                value = getattr(comparator, name)
                value &= ~(0xFFFFFFFF << (32 * word))
                setattr(comparator, name, value | data << (32 * word))
            return False
        return True

    @property
    def drained(self):
        pipeline_empty = all(not port.valid for port in self.port) and not any(flit.valid for flit in self.checked)
        return pipeline_empty and self.trace.empty and self.event_q == 0
