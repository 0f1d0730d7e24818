import random
import unittest

from rxpcs_model import framing, receiver, rs, transmitter
from rxpcs_model.receiver import HUNT, LOCK, VERIFY
from rxpcs_model.transmitter import FakeMarker, FlipInversion, FlipMarker, HeaderError, SymbolError


def lines_of(sent, lane=0):
    return [block.line for block in sent.lanes[lane].blocks]


def data_entries(flywheel):
    return [entry for entry in flywheel.entries if entry.kind == "data"]


class BeatTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(91)

    def check_clean(self, sent, beats):
        fec = framing.fec_blocks(sent.width)
        by_codeword = {}
        for beat in beats:
            by_codeword.setdefault(beat.codeword, []).append(beat)
        self.assertEqual(sorted(by_codeword), list(range(len(sent.codewords))))
        for record in sent.codewords:
            group = by_codeword[record.number]
            self.assertEqual([beat.cw_end for beat in group], [0] * (len(group) - 1) + [1])
            self.assertEqual(group[-1].group, 19)
            self.assertFalse(any(beat.cw_bad for beat in group))
            kept = {}
            for beat in group:
                self.assertTrue(beat.pay_keep or beat.ctl_keep or beat.cw_end)
                self.assertEqual(beat.pay_keep & beat.ctl_keep, 0)
                for slot in range(4):
                    b = 4 * beat.group + slot
                    if (beat.pay_keep >> slot) & 1:
                        kept[b] = (framing.DATA, (beat.pay_data >> (64 * slot)) & framing.PAYLOAD_MASK)
                    if (beat.ctl_keep >> slot) & 1:
                        kept[b] = (framing.CONTROL, (beat.ctl_data >> (64 * slot)) & framing.PAYLOAD_MASK)
            expected = {b: (record.types[b], record.plain[b]) for b in framing.payload_blocks(sent.width)
                        if not framing.is_idle(record.types[b], record.plain[b])}
            self.assertEqual(kept, expected)
            self.assertFalse(set(kept) & set(fec))

    def test_clean_traffic_at_every_width(self):
        for width in framing.WIDTHS:
            sent = transmitter.transmit(transmitter.random_codewords(self.rng, 6), width=width, period=4)
            self.check_clean(sent, receiver.expected_beats(sent))

    def test_all_idle_codeword_gives_end_beat_only(self):
        content = [[(framing.CONTROL, 0x1200)] * 77]
        beats = receiver.expected_beats(transmitter.transmit(content, width=8))
        self.assertEqual(len(beats), 1)
        self.assertEqual((beats[0].group, beats[0].cw_end, beats[0].pay_keep, beats[0].ctl_keep), (19, 1, 0, 0))

    def test_up_to_seven_errors_are_corrected(self):
        for width in framing.WIDTHS:
            content = transmitter.random_codewords(self.rng, 8)
            errors = []
            for n in range(8):
                positions = self.rng.sample(range(rs.N), n)
                errors += [SymbolError(n, q, self.rng.randrange(1, 1024)) for q in positions]
            errors += [FlipInversion(1, 16), HeaderError(2, 33, "swap"), HeaderError(5, 2, "illegal")]
            sent = transmitter.transmit(content, width=width, errors=errors)
            outcomes = receiver.outcomes(sent)
            self.assertEqual([len(outcome.result.errors) for outcome in outcomes][:6], [0, 2, 3, 3, 4, 5])
            self.check_clean(sent, receiver.expected_beats(sent))

    def test_eight_to_ten_errors(self):
        content = transmitter.random_codewords(self.rng, 9)
        errors = []
        for n in range(9):
            for q in self.rng.sample(range(rs.N), 8 + n % 3):
                errors.append(SymbolError(n, q, self.rng.randrange(1, 1024)))
        sent = transmitter.transmit(content, width=8, errors=errors)
        beats = receiver.expected_beats(sent)
        ends = [beat for beat in beats if beat.cw_end]
        self.assertEqual(len(ends), 9)
        for beat, outcome in zip(ends, receiver.outcomes(sent)):
            self.assertEqual(beat.cw_bad, int(outcome.bad))
            if not outcome.bad:
                self.assertTrue(rs.is_codeword(outcome.result.corrected))
        self.assertGreaterEqual(sum(beat.cw_bad for beat in ends), 8)

    def test_miscorrection_is_predicted(self):
        width = 8
        content = transmitter.random_codewords(self.rng, 1)
        clean = transmitter.transmit(content, width=width)
        offset = [0] * (rs.N - 15 - 100) + list(reversed(rs.GENERATOR)) + [0] * 100
        support = [q for q in range(rs.N) if offset[q]]
        errors = [SymbolError(0, q, offset[q]) for q in support[:8]]
        sent = transmitter.transmit(content, width=width, errors=errors)
        outcome = receiver.decode_codeword(sent.codewords[0].received, sent.codewords[0].keys, width)
        self.assertFalse(outcome.bad)
        self.assertEqual([q for q, _ in outcome.result.errors], support[8:])
        neighbour = [a ^ b for a, b in zip(clean.codewords[0].symbols, offset)]
        received = framing.blocks_from_symbols(neighbour, width)
        direct = receiver.decode_codeword(received, sent.codewords[0].keys, width)
        self.assertEqual(direct.blocks, outcome.blocks)
        wrong = [b for b in framing.payload_blocks(width)
                 if outcome.blocks[b] != (clean.codewords[0].types[b], clean.codewords[0].plain[b])]
        self.assertGreater(len(wrong), 0)
        beats = receiver.expected_beats(sent)
        self.assertEqual(beats[-1].cw_bad, 0)

    def test_bad_data_policy(self):
        content = transmitter.random_codewords(self.rng, 1)
        errors = [SymbolError(0, q, 0x155) for q in range(0, 200, 20)]
        sent = transmitter.transmit(content, width=4, errors=errors)
        record = sent.codewords[0]
        untouched = receiver.decode_codeword(record.received, record.keys, 4, bad_data="none")
        found = receiver.decode_codeword(record.received, record.keys, 4, bad_data="found")
        self.assertTrue(untouched.bad)
        self.assertTrue(found.bad)
        self.assertEqual(untouched.masks, [0] * 80)
        self.assertEqual(sum(1 for mask in found.masks if mask), len({b for b in range(80) if found.masks[b]}))


class FlywheelTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(92)

    def send(self, count, width=1, period=2, **options):
        return transmitter.transmit(transmitter.random_codewords(self.rng, count), width=width,
                                    period=period, **options)

    def event_kinds(self, flywheel):
        return [(kind, state) for kind, state, _ in flywheel.events]

    def test_lock_and_descramble(self):
        sent = self.send(6, width=4)
        flywheel = receiver.run_blocks(lines_of(sent, 2))
        self.assertEqual(self.event_kinds(flywheel), [("marker", VERIFY), ("marker", LOCK)])
        self.assertEqual(flywheel.spacing, 40)
        entries = data_entries(flywheel)
        self.assertEqual(len(entries), 4 * 20)
        payload = [block for block in sent.lanes[2].blocks[2 * 2 + 40:] if block.kind in ("payload", "fec")]
        for entry, block in zip(entries, payload):
            record = sent.codewords[block.codeword]
            if block.kind == "payload":
                self.assertEqual((entry.block_type, entry.data), (record.types[block.index], record.plain[block.index]))
        markers = [entry for entry in flywheel.entries if entry.kind == "marker"]
        self.assertEqual(len(markers), 2)
        self.assertEqual(markers[0].data & 0x1F, 0b11010)

    def test_reload_after_three_consistent_seeds(self):
        first = self.send(6, seeds=[0x1234567])
        second = self.send(8, seeds=[0x7654321ABC])
        flywheel = receiver.run_blocks(lines_of(first) + lines_of(second))
        self.assertEqual(flywheel.state, LOCK)
        self.assertEqual(flywheel.counters.seed_mismatches, 3)
        self.assertEqual(flywheel.counters.reloads, 1)
        self.assertEqual(flywheel.counters.marker_misses, 0)
        self.assertEqual(flywheel.counters.lock_losses, 0)
        reload_index = self.event_kinds(flywheel).index(("reload", LOCK))
        self.assertEqual(self.event_kinds(flywheel)[reload_index - 3:reload_index],
                         [("seed_mismatch", LOCK)] * 3)
        tail = data_entries(flywheel)[-160:]
        for entry, b in zip(tail, range(160)):
            record = second.codewords[6 + b // 80]
            if b % 80 < 77:
                self.assertEqual(entry.data, record.plain[b % 80])

    def test_three_misses_go_to_hunt(self):
        hooks = [FlipMarker(0, index, am0_mask=0xF << 40) for index in (2, 3, 4)]
        flywheel = receiver.run_blocks(lines_of(self.send(14, errors=hooks)))
        kinds = self.event_kinds(flywheel)
        self.assertEqual(kinds, [("marker", VERIFY), ("marker", LOCK), ("miss", LOCK), ("miss", LOCK),
                                 ("miss", LOCK), ("bad_run", HUNT), ("marker", VERIFY), ("marker", LOCK)])
        self.assertEqual(flywheel.counters.marker_misses, 3)
        self.assertEqual(flywheel.counters.lock_losses, 1)
        self.assertEqual(sum(entry.lock_lost for entry in flywheel.entries), 1)

    def test_three_errors_still_match_four_miss(self):
        hooks = [FlipMarker(0, 2, am0_mask=0x7 << 50), FlipMarker(0, 3, am0_mask=0xF << 50)]
        flywheel = receiver.run_blocks(lines_of(self.send(10, errors=hooks)))
        self.assertEqual(flywheel.counters.marker_misses, 1)
        self.assertEqual(flywheel.bad_run, 0)
        self.assertEqual(flywheel.state, LOCK)

    def test_disagreeing_seeds_go_to_hunt(self):
        hooks = [FlipMarker(0, index, am1_mask=1 << index) for index in (2, 3, 4)]
        flywheel = receiver.run_blocks(lines_of(self.send(10, errors=hooks)))
        self.assertEqual(flywheel.counters.seed_mismatches, 3)
        self.assertEqual(flywheel.counters.lock_losses, 1)
        self.assertEqual(flywheel.counters.reloads, 0)
        self.assertEqual(self.event_kinds(flywheel)[-1], ("bad_run", HUNT))

    def test_single_bad_seed_is_counted_not_loaded(self):
        flywheel = receiver.run_blocks(lines_of(self.send(10, errors=[FlipMarker(0, 2, am1_mask=1)])))
        self.assertEqual(flywheel.counters.seed_mismatches, 1)
        self.assertEqual(flywheel.counters.reloads, 0)
        self.assertEqual(flywheel.state, LOCK)
        markers = [entry for entry in flywheel.entries if entry.kind == "marker"]
        self.assertEqual([(entry.data >> 4) & 1 for entry in markers], [1, 0, 1, 1])

    def test_fake_marker_in_lock_is_data(self):
        sent = self.send(6, errors=[FakeMarker(3, 40)])
        flywheel = receiver.run_blocks(lines_of(sent))
        self.assertEqual(self.event_kinds(flywheel), [("marker", VERIFY), ("marker", LOCK)])
        entry = data_entries(flywheel)[80 + 40]
        self.assertEqual(entry.data, sent.codewords[3].plain[40])
        self.assertEqual(entry.block_type, framing.CONTROL)

    def test_fake_marker_in_hunt_is_relearned(self):
        hooks = [FlipMarker(0, 0, am0_mask=0xFF << 20), FakeMarker(1, 30)]
        flywheel = receiver.run_blocks(lines_of(self.send(8, errors=hooks)))
        self.assertEqual(self.event_kinds(flywheel),
                         [("marker", VERIFY), ("reload", VERIFY), ("marker", LOCK)])
        self.assertEqual(flywheel.spacing, 160)

    def test_fallback_from_x8_to_x4_relearns(self):
        first = self.send(6, width=8)
        second = self.send(16, width=4, seeds=[0x3333, 0x4444, 0x5555, 0x6666])
        flywheel = receiver.run_blocks(lines_of(first) + lines_of(second))
        self.assertEqual(flywheel.state, LOCK)
        self.assertEqual(flywheel.spacing, 40)
        self.assertEqual(flywheel.counters.lock_losses, 1)
        kinds = self.event_kinds(flywheel)
        self.assertEqual(kinds[:3], [("marker", VERIFY), ("marker", LOCK), ("seed_mismatch", LOCK)])
        self.assertIn(("bad_run", HUNT), kinds)
        self.assertEqual(kinds[-2:], [("marker", VERIFY), ("marker", LOCK)])

    def test_verify_timeout(self):
        flywheel = receiver.MarkerFlywheel()
        flywheel.push(framing.line_block(0, framing.CONTROL, framing.am0_payload(0)))
        flywheel.push(framing.line_block(0, framing.CONTROL, framing.am1_payload(0, 99)))
        idle = framing.line_block(0, framing.DATA, 0)
        for _ in range(framing.VERIFY_LIMIT):
            flywheel.push(idle)
        self.assertEqual(flywheel.state, VERIFY)
        flywheel.push(idle)
        self.assertEqual(flywheel.state, HUNT)


class LaneModelTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(93)

    def test_lane_from_pma_words(self):
        width = 8
        sent = transmitter.transmit(transmitter.random_codewords(self.rng, 8), width=width, period=2,
                                    offsets=[self.rng.randrange(67) for _ in range(width)],
                                    skews=[400] * width, tail_blocks=4)
        per_lane = []
        for lane in sent.lanes:
            model = receiver.LaneModel().run(receiver.words_to_bits(lane.words))
            self.assertTrue(model.locked)
            self.assertEqual(model.flywheel.spacing, 20)
            self.assertEqual(model.header.header_errors, 0)
            per_lane.append(model.flywheel.syndrome_entries)
            entries = data_entries(model.flywheel)
            self.assertGreaterEqual(len(entries), 6 * 10)
            for k, entry in enumerate(entries[:60]):
                b = framing.block_index(lane.lane, k % 10, width)
                record = sent.codewords[2 + k // 10]
                if b not in framing.fec_blocks(width):
                    self.assertEqual(entry.data, record.plain[b])
                self.assertEqual(entry.chunk_start, int(k % 10 == 0))
        for i in range(6):
            local = [None] * 8
            for lane in range(width):
                entry = per_lane[lane][i]
                self.assertEqual((entry.epoch, entry.chunk), (1 + i // 2, i % 2))
                offset, p = framing.lane_chunk_place(lane, entry.chunk, width)
                self.assertEqual(offset, entry.chunk)
                local[p] = entry.syndromes
            self.assertEqual(framing.combine_syndromes(local), [0] * 14)

    def test_header_lock_loss(self):
        hooks = [HeaderError(2, b, "illegal") for b in range(5, 45)]
        sent = transmitter.transmit(transmitter.random_codewords(self.rng, 6), width=1, period=2,
                                    skews=[150], offsets=[17], errors=hooks)
        model = receiver.LaneModel().run(receiver.words_to_bits(sent.lanes[0].words))
        kinds = [kind for kind, _ in model.header.events]
        self.assertEqual(kinds[:3], ["header_lock", "header_unlock", "header_lock"])
        self.assertEqual(model.flywheel.counters.lock_losses, 1)
        self.assertIn(("header_unlock", HUNT), [(kind, state) for kind, state, _ in model.flywheel.events])


if __name__ == "__main__":
    unittest.main()
