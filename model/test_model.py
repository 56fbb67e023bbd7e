# Reference model checks

import binascii
import unittest

import flc_model as flc

KNOWN_SLOTS = int.from_bytes(bytes(range(64)), "little")
KNOWN_CRC = 0x1161
CCITT_POLYNOMIAL = 0x11021


def crc_by_division(slots, polynomial=flc.CRC_POLYNOMIAL):
    """CRC as the remainder of (init * x^512 + M(x) * x^16) mod G, flit bit 16 leading."""
    message = 0
    for position in range(flc.PAYLOAD_BITS):
        message = message << 1 | (slots >> position) & 1
    dividend = flc.CRC_INIT << flc.PAYLOAD_BITS ^ message << 16
    for degree in range(dividend.bit_length() - 1, 15, -1):
        if dividend >> degree & 1:
            dividend ^= polynomial << (degree - 16)
    return dividend


def retry_flit(subtype, requested=0):
    header = 0x1 | flc.LLCTRL_RETRY << 8 | subtype << 12
    return flc.CheckedFlit(valid=True, cache_mem=True, crc_ok=True, slots=header | requested << 32)


def control_flit(llctrl, subtype, ak, crc_ok=True):
    header = 0x1 | int(ak) << 2 | llctrl << 8 | subtype << 12
    return flc.CheckedFlit(valid=True, cache_mem=True, crc_ok=crc_ok, slots=header)


def protocol_flit(ak=False, crc_ok=True):
    return flc.CheckedFlit(valid=True, cache_mem=True, crc_ok=crc_ok, slots=int(ak) << 2)


IDLE = flc.CheckedFlit()


def all_valid():
    return [[True] * flc.SEQUENCE_SPACE for _ in flc.DIRECTIONS]


def aligned_mirror():
    mirror = flc.RetryMirror()
    for state in mirror.state:
        state.initialize()
    return mirror


class CrcTest(unittest.TestCase):
    def test_known_vector_two_ways(self):
        print("checking CRC-16 of bytes 0 to 63 by shift register and by division")
        self.assertEqual(flc.crc16(KNOWN_SLOTS), crc_by_division(KNOWN_SLOTS))
        self.assertEqual(flc.crc16(KNOWN_SLOTS), KNOWN_CRC)
        for slots in (0, flc.PAYLOAD_MASK, 1, 1 << 511):
            self.assertEqual(flc.crc16(slots), crc_by_division(slots), hex(slots))

    def test_division_against_library(self):
        print("checking the division method against binascii.crc_hqx")
        # crc_hqx shifts each byte in from its MSB, so reverse the bits of
        # every byte to present slot bit 0 first.
        stream = bytes(int(f"{byte:08b}"[::-1], 2) for byte in KNOWN_SLOTS.to_bytes(64, "little"))
        self.assertEqual(crc_by_division(KNOWN_SLOTS, CCITT_POLYNOMIAL), binascii.crc_hqx(stream, 0xFFFF))


class WindowTest(unittest.TestCase):
    def setUp(self):
        self.mirror = aligned_mirror()
        self.target = self.mirror.state[flc.DN]
        self.target.seq = 17
        self.target.unacked = flc.WINDOW
        self.entry_valid = all_valid()

    def update(self, flits):
        return self.mirror.update(flits, self.entry_valid)

    def test_oldest_of_full_window(self):
        print("checking a request at distance 0 with 256 unacknowledged flits")
        actions = self.update([IDLE, retry_flit(flc.SUBTYPE_RETRY_REQ, requested=17)])
        self.assertFalse(actions[flc.DN].retry_error)
        self.assertTrue(self.target.pending)

        actions = self.update([retry_flit(flc.SUBTYPE_RETRY_ACK), IDLE])
        self.assertTrue(actions[flc.DN].replay_start)
        self.assertEqual((self.target.pointer, self.target.remaining), (17, flc.WINDOW))

        # Replay runs for exactly the whole window
        for index in range(flc.WINDOW):
            self.assertTrue(self.target.replay, f"replay ended after {index} flits")
            actions = self.update([protocol_flit(), IDLE])
            self.assertEqual(actions[flc.DN].store, "replay")
        self.assertFalse(self.target.replay)
        self.assertEqual(self.target.pointer, 17)

    def test_one_beyond_empty_window(self):
        print("checking a request at distance 1 with nothing unacknowledged")
        self.target.unacked = 0
        actions = self.update([IDLE, retry_flit(flc.SUBTYPE_RETRY_REQ, requested=16)])
        self.assertTrue(actions[flc.DN].retry_error)
        self.assertFalse(self.target.pending)


class AcknowledgmentTest(unittest.TestCase):
    def setUp(self):
        self.mirror = aligned_mirror()
        self.target = self.mirror.state[flc.DN]
        self.target.seq = 40
        self.target.unacked = 40
        self.entry_valid = all_valid()

    def send_up(self, flit):
        return self.mirror.update([IDLE, flit], self.entry_valid)

    def test_llcrd_ak(self):
        print("checking that an LLCRD with Ak acknowledges 8 flits and other control flits do not")
        for subtype in (0x0, 0x9, 0xF):
            self.send_up(control_flit(flc.LLCTRL_LLCRD, subtype, ak=True))
        self.assertEqual(self.target.unacked, 40 - 3 * flc.ACK_FLITS)

        # No Ak, another control type, or a bad CRC leaves unacked alone
        self.send_up(control_flit(flc.LLCTRL_LLCRD, 0x0, ak=False))
        self.send_up(control_flit(flc.LLCTRL_RETRY, 0x0, ak=True))
        self.send_up(control_flit(0x2, 0x0, ak=True))
        self.send_up(control_flit(flc.LLCTRL_LLCRD, 0x0, ak=True, crc_ok=False))
        self.assertEqual(self.target.unacked, 40 - 3 * flc.ACK_FLITS)
        self.assertEqual(self.mirror.state[flc.UP].seq, 1)

        # Beyond the count it is an acknowledgment error
        self.target.unacked = 5
        actions = self.send_up(control_flit(flc.LLCTRL_LLCRD, 0x3, ak=True))
        self.assertTrue(actions[flc.DN].retry_error)
        self.assertEqual(self.target.unacked, 0)

        # An unaligned sender is not decoded
        self.target.unacked = 40
        self.mirror.state[flc.UP].aligned = False
        self.send_up(control_flit(flc.LLCTRL_LLCRD, 0x0, ak=True))
        self.assertEqual(self.target.unacked, 40)

    def test_replay_ak_when_written(self):
        print("checking that a replayed flit's Ak counts only when the flit is written")
        sender = self.mirror.state[flc.UP]
        sender.seq = 9
        sender.unacked = 9
        sender.replay = True
        sender.pointer = 5
        sender.remaining = 4
        self.entry_valid[flc.UP][5] = False
        self.entry_valid[flc.UP][7] = False

        # Entry 5 is written, entry 6 compared, entry 7 keeps its bad copy, entry 8 is written without Ak
        written = [self.send_up(flit)[flc.UP].written for flit in (
            protocol_flit(ak=True), protocol_flit(ak=True), protocol_flit(ak=True, crc_ok=False), protocol_flit())]
        self.assertEqual(written, [True, False, False, False])
        self.assertEqual(self.target.unacked, 40 - flc.ACK_FLITS)
        self.assertFalse(sender.replay)

    def test_replay_ak_through_pipeline(self):
        print("checking the replayed Ak rule through the pipeline with the shadow buffer's entries")
        model = flc.FlcModel(comparators=8)

        def flit(slots, good=True):
            return flc.pack_flit(0x5555, slots, None if good else flc.crc16(slots) ^ 1)

        def clock(dn=None, up=None, state=0x2):
            model.clock(flc.Pins(dn_valid=dn is not None, dn_link_state=state, dn_flit=dn or 0,
                                 up_valid=up is not None, up_link_state=state, up_flit=up or 0))

        def dn_unacked():
            for _ in range(4):
                clock()
            return model.seq_register(flc.DN) >> 8 & 0x1FF

        request = flit(0x1 | flc.LLCTRL_RETRY << 8 | flc.SUBTYPE_RETRY_REQ << 12)
        ack = flit(0x1 | flc.LLCTRL_RETRY << 8 | flc.SUBTYPE_RETRY_ACK << 12)
        clock(state=0x1)
        for number in range(16):
            clock(dn=flit(number << 64))
        clock(up=flit(0x4, good=False))
        self.assertEqual(dn_unacked(), 16)

        # The first good copy is written and its Ak counts, a later copy is compared and does not
        for expected in (8, 8):
            clock(dn=request)
            clock(up=ack)
            clock(up=flit(0x4))
            self.assertEqual(dn_unacked(), expected)
        self.assertEqual(model.registers.counters["RETRY_ERR_DN"], 0)
        self.assertEqual(model.registers.counters["MISMATCH_UP"], 0)


class SameCycleTest(unittest.TestCase):
    def test_ack_beside_new_request_starts_earlier(self):
        print("checking a RETRY.Ack on dn beside a new RETRY.Req on up with an earlier request pending")
        mirror = aligned_mirror()
        target = mirror.state[flc.DN]
        target.seq = 10
        target.unacked = 10
        target.pending = True
        target.requested = 3
        actions = mirror.update([retry_flit(flc.SUBTYPE_RETRY_ACK), retry_flit(flc.SUBTYPE_RETRY_REQ, requested=6)],
                                all_valid())
        self.assertTrue(actions[flc.DN].replay_start)
        self.assertFalse(actions[flc.DN].retry_error)
        self.assertEqual((target.replay, target.pointer, target.remaining), (True, 3, 7))
        self.assertEqual((target.pending, target.requested), (True, 6))


class TraceFifoTest(unittest.TestCase):
    @staticmethod
    def word(number, records=1):
        return flc.TraceWord(tag=0x8, data=number, records=records)

    def test_drop_when_full(self):
        print("checking the trace FIFO drop rule with trace_ready low")
        unit = flc.TraceUnit()
        dropped = [unit.edge(self.word(number), ready=False)[1] for number in range(10)]
        self.assertEqual(dropped, [0] * 9 + [1])

        # Full FIFO with a word leaving takes the new word
        delivered, dropped = unit.edge(self.word(10, records=2), ready=True)
        self.assertEqual((delivered.data, dropped), (0, 0))
        delivered, dropped = unit.edge(self.word(11, records=2), ready=False)
        self.assertEqual((delivered, dropped), (None, 2))

        # Drain in order without loss or repeat
        seen = [unit.edge(None, ready=True)[0] for _ in range(10)]
        self.assertEqual([word.data for word in seen if word], list(range(1, 9)) + [10])

    def test_records_beyond_second(self):
        print("checking that a third record of one cycle is dropped")
        records = [[(100 + k, 0) for k in range(4)], [(200 + k, 0) for k in range(4)]]
        word, dropped = flc.select_trace(records, [0b0101, 0b0010])
        self.assertEqual(dropped, 1)
        self.assertEqual(word.data, 100 | 102 << 128)
        self.assertEqual(word.tag, 0x8 | 0xA << 4)


class CounterReadTest(unittest.TestCase):
    FLIT = flc.pack_flit(0x5555, 0)
    ADDRESS = flc.COUNTER_ADDRESS["FLITS_DN"]

    def clock(self, model, valid=True):
        model.clock(flc.Pins(dn_valid=valid, dn_flit=self.FLIT))

    def test_id(self):
        print("checking the ID value")
        self.assertEqual(flc.FlcModel().read(flc.ADDRESS_ID), (0x464C4302, False))

    def test_read_restarts_counter(self):
        print("checking that a read clears a counter and the event of its edge counts after it")
        model = flc.FlcModel()
        for _ in range(10):
            self.clock(model)
        first, error = model.read(self.ADDRESS)
        self.assertFalse(error)
        self.assertEqual(model.read(self.ADDRESS), (0, False))
        self.clock(model)
        self.assertEqual(model.read(self.ADDRESS), (1, False))

        # reads at every spacing add up to the flits counted
        reads = [first, 1]
        for gap in (0, 1, 0, 3, 2, 0, 7):
            for _ in range(gap):
                self.clock(model)
            reads.append(model.read(self.ADDRESS)[0])
        for _ in range(8):
            self.clock(model, valid=False)
        reads.append(model.read(self.ADDRESS)[0])
        self.assertEqual(sum(reads), 10 + 1 + 13)

    def test_read_at_top(self):
        print("checking a read of 0xFFFFFFFF beside an increment, and the wrap without a read")
        model = flc.FlcModel()
        for _ in range(8):
            self.clock(model)
        model.registers.counters["FLITS_DN"] = 0xFFFFFFFF
        self.assertEqual(model.read(self.ADDRESS), (0xFFFFFFFF, False))
        self.clock(model)
        self.assertEqual(model.read(self.ADDRESS), (1, False))
        model.registers.counters["FLITS_DN"] = 0xFFFFFFFF
        self.clock(model)
        self.clock(model)
        self.assertEqual(model.read(self.ADDRESS), (1, False))

    def test_write_still_clears(self):
        print("checking that a write clears a counter and an error read leaves it")
        model = flc.FlcModel()
        for _ in range(8):
            self.clock(model)
        self.assertEqual(model.read(self.ADDRESS + 1), (0, True))
        self.assertEqual(model.read(self.ADDRESS), (4, False))
        self.clock(model)
        self.assertFalse(model.write(self.ADDRESS, 0x1234))
        self.clock(model)
        self.assertEqual(model.read(self.ADDRESS), (1, False))


if __name__ == "__main__":
    unittest.main()
