"""Directed and random checks of the Creede-TCM reference model."""

import random
import unittest

from creede_tcm import (
    BURST_FIXED,
    BURST_INCR,
    BURST_WRAP,
    CreedeTcm,
    SlotAccess,
    bank_of,
    burst_addresses,
    decode,
    row_of,
    sequential,
)


def load(addr, size=2, signed=False):
    return SlotAccess(False, size, addr, signed=signed)


def store(addr, wdata, size=2):
    return SlotAccess(True, size, addr, wdata)


def packet(*slots):
    return list(slots) + [None] * (4 - len(slots))


def valid_cycles(trace, slot):
    return [cycle for cycle, outputs in enumerate(trace) if outputs.load_valid[slot]]


def stall_cycles(trace):
    return [cycle for cycle, outputs in enumerate(trace) if outputs.stall]


class Split(unittest.TestCase):
    def lane_places(self, access):
        return [(lane.number, bank_of(lane.word), row_of(lane.word), lane.byte_enable) for lane in decode(0, access)]

    def test_word_at_0x003e(self):
        self.assertEqual(self.lane_places(load(0x003E)), [(0, 15, 0, 0b1100), (1, 0, 1, 0b0011)])

        model = CreedeTcm()
        trace = model.run([packet(store(0x003E, 0x11223344)), packet(load(0x003E))])
        self.assertEqual([model.read_byte(a) for a in range(0x3E, 0x42)], [0x44, 0x33, 0x22, 0x11])
        self.assertEqual(valid_cycles(trace, 0), [6])
        self.assertEqual(trace[6].load_data[0], 0x11223344)
        self.assertEqual(stall_cycles(trace), [])

    def test_word_at_0x3ffe(self):
        self.assertEqual(self.lane_places(load(0x3FFE)), [(0, 15, 255, 0b1100), (1, 0, 0, 0b0011)])
        self.assertEqual(self.lane_places(load(0x3FFF, size=1)), [(0, 15, 255, 0b1000), (1, 0, 0, 0b0001)])

        model = CreedeTcm()
        trace = model.run([packet(store(0x3FFE, 0xCAFEF00D)), packet(load(0x3FFE), load(0x3FFF, 1, True))])
        self.assertEqual(model.memory[4095] >> 16, 0xF00D)
        self.assertEqual(model.memory[0] & 0xFFFF, 0xCAFE)
        self.assertEqual(stall_cycles(trace), [2])
        self.assertEqual(valid_cycles(trace, 0), [7])
        self.assertEqual(trace[7].load_data[0], 0xCAFEF00D)
        self.assertEqual(trace[7].load_data[1], 0xFFFFFEF0)

    def test_bytes_never_split(self):
        for offset in range(4):
            self.assertEqual(len(decode(0, load(0x100 + offset, size=0))), 1)
            self.assertEqual(len(decode(0, load(0x100 + offset, size=1))), 2 if offset == 3 else 1)
            self.assertEqual(len(decode(0, load(0x100 + offset, size=2))), 1 if offset == 0 else 2)


class Packets(unittest.TestCase):
    def test_older_loads_leave_during_stall(self):
        # Second review, case SR-3: stall holds back only the slot inputs
        model = CreedeTcm()
        for word in range(64):
            model.memory[word] = 0x5000 + word
        shared_bank = [load(0x3C + 0x40 * row) for row in range(4)]
        trace = model.run([packet(load(0x00)), packet(load(0x14)), packet(load(0x28)), packet(*shared_bank)])
        self.assertEqual(stall_cycles(trace), [4, 5, 6])
        self.assertEqual(valid_cycles(trace, 0), [5, 6, 7, 11])
        for slot in (1, 2, 3):
            self.assertEqual(valid_cycles(trace, slot), [11])
        self.assertEqual([trace[cycle].load_data[0] for cycle in (5, 6, 7)], [0x5000, 0x5005, 0x500A])
        self.assertEqual(trace[11].load_data, [0x500F, 0x501F, 0x502F, 0x503F])

    def test_no_conflict_one_packet_a_cycle(self):
        model = CreedeTcm()
        packets = [packet(*(load(4 * (4 * n + slot)) for slot in range(4))) for n in range(8)]
        for word in range(32):
            model.memory[word] = 0x1000 + word
        trace = model.run(packets)
        self.assertEqual(stall_cycles(trace), [])
        for slot in range(4):
            self.assertEqual(valid_cycles(trace, slot), list(range(5, 13)))
        self.assertEqual([trace[5 + n].load_data[2] for n in range(8)], [0x1000 + 4 * n + 2 for n in range(8)])

    def test_same_bank_other_words(self):
        model = CreedeTcm()
        model.memory[3] = 0x33
        model.memory[3 + 16 * 7] = 0x77
        trace = model.run([packet(load(4 * 3), load(4 * (3 + 16 * 7)))])
        self.assertEqual(stall_cycles(trace), [1])
        self.assertEqual(valid_cycles(trace, 0), [6])
        self.assertEqual(valid_cycles(trace, 1), [6])
        self.assertEqual(trace[6].load_data[:2], [0x33, 0x77])
        self.assertEqual(model.conflicts, [0, 1, 0, 0])

    def test_two_slots_one_word(self):
        model = CreedeTcm()
        model.memory[0x40] = 0x01020304
        trace = model.run([
            packet(store(0x100, 0xAABBCCDD), load(0x100)),
            packet(store(0x100, 0x11111111), store(0x100, 0x22222222)),
            packet(load(0x100), store(0x100, 0x33333333)),
            packet(None, None, store(0x101, 0xEE, size=0), load(0x100)),
        ])
        self.assertEqual(stall_cycles(trace), [1, 3, 5, 7])
        self.assertEqual(valid_cycles(trace, 1), [6])
        self.assertEqual(trace[6].load_data[:2], [0, 0xAABBCCDD])
        self.assertEqual(valid_cycles(trace, 0), [10])
        self.assertEqual(trace[10].load_data[0], 0x22222222)
        self.assertEqual(trace[12].load_data[3], 0x3333EE33)
        self.assertEqual(model.memory[0x40], 0x3333EE33)
        self.assertEqual(model.write_count[0x40], 5)

    def test_extension(self):
        model = CreedeTcm()
        for word in range(4):
            model.memory[word] = 0x80017F80
        trace = model.run([packet(load(0x0, 0, True), load(0x4, 0), load(0xA, 1, True), load(0xE, 1))])
        self.assertEqual(stall_cycles(trace), [])
        self.assertEqual(trace[5].load_data, [0xFFFFFF80, 0x80, 0xFFFF8001, 0x8001])

    def test_load_data_holds_between_loads(self):
        model = CreedeTcm()
        model.memory[5] = 0x55
        trace = model.run([packet(load(20)), packet(store(20, 0x66)), packet(None, store(24, 1))])
        self.assertEqual(valid_cycles(trace, 0), [5])
        self.assertTrue(all(outputs.load_data[0] == 0x55 for outputs in trace[5:]))
        self.assertTrue(all(outputs.load_data[1] == 0 for outputs in trace))

    def test_disabled_bank(self):
        model = CreedeTcm()
        model.memory[15] = 0xAAAAAAAA
        model.memory[16] = 0xBBBBBBBB
        model.bank_enable = 0xFFFF & ~(1 << 0)
        trace = model.run([packet(load(0x3E), store(0x44, 0x12345678)), packet(store(0x40, 0))])
        self.assertEqual(trace[5].load_data[0], 0x0000AAAA)
        self.assertEqual(model.memory[16], 0xBBBBBBBB)
        self.assertEqual(model.memory[17], 0x12345678)
        self.assertEqual(model.write_count[16], 0)

    def test_random_packets_against_slot_order(self):
        generator = random.Random(7)
        for _ in range(20):
            packets = []
            for _ in range(40):
                slots = []
                for _ in range(4):
                    if generator.random() < 0.3:
                        slots.append(None)
                        continue
                    addr = generator.choice([0x3FFC, 0x3FFD, 0x3FFE, 0x3FFF, 0, 1, 2, 3, 4, 0x40, 0x3E]) + generator.choice([0, 0x800])
                    size = generator.randrange(4)
                    if generator.random() < 0.5:
                        slots.append(store(addr & 0x3FFF, generator.getrandbits(32), size))
                    else:
                        slots.append(SlotAccess(False, size, addr & 0x3FFF, signed=generator.random() < 0.5))
                packets.append(slots)

            model = CreedeTcm()
            start = [generator.getrandbits(32) for _ in range(4096)]
            model.memory = list(start)
            trace = model.run(packets)
            final, expected = sequential(start, packets)
            self.assertEqual(model.memory, final)

            # loads in packet order, each at t+5+k
            taken = [cycle for cycle, outputs in enumerate(trace) if not outputs.stall][:len(packets)]
            expected_valid = [[] for _ in range(4)]
            for number, values in enumerate(expected):
                stalls = 0
                while trace[taken[number] + 1 + stalls].stall:
                    stalls += 1
                for slot, value in values.items():
                    expected_valid[slot].append(taken[number] + 5 + stalls)
                    self.assertEqual(trace[taken[number] + 5 + stalls].load_data[slot], value)
            for slot in range(4):
                self.assertEqual(valid_cycles(trace, slot), expected_valid[slot])


class DmaArbitration(unittest.TestCase):
    def test_core_and_dma_on_one_word(self):
        model = CreedeTcm()
        model.memory[0] = 0x0BADF00D
        model.axi_write(0, 0, 3, BURST_INCR, [(0x2222222211111111, 0xFF)])
        trace = model.run([packet(load(0))])
        self.assertEqual(valid_cycles(trace, 0), [5])
        self.assertEqual(trace[5].load_data[0], 0x0BADF00D)
        self.assertEqual(model.memory[0], 0x11111111)

    def test_dr3_one_dma_lane_blocked(self):
        # Slot 0 loads bank 1 every packet, so lane 9 loses until the wait
        # counter forces it. A slot 1 store to word 0 lands after lane 8.
        model = CreedeTcm()
        burst = model.axi_write(0, 0, 3, BURST_INCR, [(0x2222222211111111, 0xFF)])
        packets = [packet(load(4)) for _ in range(12)]
        packets[2] = packet(load(4), store(0, 0x33333333))
        trace = model.run(packets)

        self.assertTrue(burst.done)
        self.assertEqual(stall_cycles(trace), [9])
        dma_grants = [(cycle, lane) for cycle, lane, _, _ in model.grant_log if lane >= 8]
        self.assertEqual(dma_grants, [(1, 8), (9, 9)])
        self.assertEqual(model.memory[0], 0x33333333)
        self.assertEqual(model.memory[1], 0x22222222)
        self.assertEqual(model.write_count[0], 2)
        self.assertEqual(model.write_count[1], 1)
        loads = [outputs.load_data[0] for outputs in trace if outputs.load_valid[0]]
        self.assertEqual(loads, [0] * 8 + [0x22222222] * 4)

    def dr6(self, lead_packets):
        model = CreedeTcm()
        model.axi_write(0, 0, 3, BURST_INCR, [(0xDDDDDDDDDDDDDDDD, 0xFF)])
        packets = [packet(load(0)) for _ in range(lead_packets)]
        packets.append(packet(store(0, 0x55555555), load(0)))
        trace = model.run(packets)
        return model, trace

    def test_dr6_forced_grant_between_slots(self):
        # Seven lead packets leave the wait counter at 7, and the stalled
        # packet's first cycle refuses lane 8 once more.
        model, trace = self.dr6(7)
        self.assertEqual(stall_cycles(trace), [8, 9])
        self.assertEqual(valid_cycles(trace, 1), [14])
        self.assertEqual(trace[14].load_data[1], 0xDDDDDDDD)
        self.assertEqual(model.memory[0], 0xDDDDDDDD)
        self.assertEqual(model.write_count[0], 2)

    def test_dr6_without_forced_grant(self):
        model, trace = self.dr6(6)
        self.assertEqual(stall_cycles(trace), [7])
        self.assertEqual(valid_cycles(trace, 1), [12])
        self.assertEqual(trace[12].load_data[1], 0x55555555)
        self.assertEqual(model.memory[0], 0xDDDDDDDD)

    def test_conflict_counters(self):
        model = CreedeTcm()
        model.run([packet(load(0), load(64), load(128), load(4))] * 3)
        self.assertEqual(model.conflicts, [0, 3, 6, 0])


class Axi(unittest.TestCase):
    def test_burst_addresses(self):
        self.assertEqual(burst_addresses(0x3FF8, 3, 3, BURST_INCR), [0x3FF8, 0x0000, 0x0008])
        self.assertEqual(burst_addresses(0x0105, 4, 0, BURST_INCR), [0x105, 0x106, 0x107, 0x108])
        self.assertEqual(burst_addresses(0x0106, 3, 2, BURST_INCR), [0x106, 0x108, 0x10C])
        self.assertEqual(burst_addresses(0x0020, 3, 3, BURST_FIXED), [0x20, 0x20, 0x20])
        self.assertEqual(burst_addresses(0x0018, 4, 3, BURST_WRAP), [0x18, 0x00, 0x08, 0x10])
        self.assertEqual(burst_addresses(0x3FFC, 2, 2, BURST_WRAP), [0x3FFC, 0x3FF8])
        self.assertEqual(burst_addresses(0x0018, 3, 3, BURST_WRAP), [0x18, 0x20, 0x28])
        self.assertEqual(burst_addresses(0x0018, 2, 3, 3), [0x18, 0x20])
        self.assertEqual(burst_addresses(0x0018, 2, 5, BURST_INCR), [0x18, 0x20])
        self.assertEqual(len(burst_addresses(0, 256, 3, BURST_INCR)), 256)

    def test_write_then_read(self):
        model = CreedeTcm()
        beats = [(0x0101010101010101 * (n + 1), 0xFF) for n in range(4)]
        written = model.axi_write(0x3FF0, 3, 3, BURST_INCR, beats)
        model.run([])
        self.assertTrue(written.done)
        self.assertEqual(model.memory[4092], 0x01010101)
        self.assertEqual(model.memory[1], 0x03030303)

        read = model.axi_read(0x3FF0, 3, 3, BURST_INCR)
        wrapped = model.axi_read(0x0008, 1, 3, BURST_WRAP)
        model.run([])
        self.assertEqual(read.data, [0x0101010101010101 * (n + 1) for n in range(4)])
        self.assertEqual(wrapped.data, [0x0404040404040404, 0x0303030303030303])

    def test_narrow_write(self):
        model = CreedeTcm()
        model.memory[2] = 0xFFFFFFFF
        model.memory[3] = 0xFFFFFFFF
        model.axi_write(0x0009, 1, 0, BURST_INCR, [(0xAB << 8, 0x02), (0xCD << 16, 0x04)])
        model.run([])
        self.assertEqual(model.memory[2], 0xFFCDABFF)
        self.assertEqual(model.memory[3], 0xFFFFFFFF)
        self.assertEqual(model.write_count[2], 2)
        self.assertEqual(model.write_count[3], 0)

    def test_reads_and_writes_take_turns(self):
        model = CreedeTcm()
        model.axi_write(0, 1, 3, BURST_INCR, [(1, 0xFF), (2, 0xFF)])
        read = model.axi_read(0, 1, 3, BURST_FIXED)
        model.run([])
        order = [(lane, write) for _, lane, _, write in model.grant_log if lane == 8]
        self.assertEqual(order, [(8, False), (8, True), (8, False), (8, True)])
        self.assertEqual(read.data, [0, 1])


if __name__ == "__main__":
    unittest.main()
