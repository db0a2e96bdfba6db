import unittest

import tnr_model as model
from gen_cases import Case, noisy_reference, smooth_table, textured

SEGMENTS = 32
LATENCY = 14
VERTICAL_MARGIN = 18


def new_case(ctrl=model.ENABLE | model.UPDATE, blend=(0x20, 15, 12), gain=0x10):
    case = Case("test", SEGMENTS, seed=21)
    case.program(luma=smooth_table(SEGMENTS, 2.0, 3.0), chroma=smooth_table(SEGMENTS, 1.5, 2.0), gain=gain,
                 blend=blend, ctrl=ctrl)
    return case


def picture(case, width, height, send=True):
    rows = textured(case.rng, width, height)
    if send:
        case.reference(noisy_reference(case.rng, rows, 3.0))
    return rows


def flag_edges(result, bit):
    return [edge for edge, events in result["flags"] if events & bit]


def pair(sof=0, eol=0, eof=0):
    return {"sof": sof, "eol": eol, "eof": eof, "data": 0}


# RASTER

class RasterTest(unittest.TestCase):
    def test_latency_markers_and_virtual_row(self):
        case = new_case()
        info = case.frame(10, picture(case, 8, 3), [20, 21])
        result = case.build()
        self.assertEqual(result["flags"], [])
        pix = result["pix"]
        self.assertEqual(len(pix), 24)
        starts = info["starts"]
        belows = [starts[1] + c for c in range(8)] + [starts[2] + c for c in range(8)]
        belows += [starts[2] + 21 + c for c in range(8)]
        self.assertEqual([entry[1] for entry in pix], belows)
        for index, (seen, below, sof, eol, eof, _) in enumerate(pix):
            self.assertEqual(seen - below, LATENCY)
            self.assertEqual((sof, eol, eof), (int(index == 0), int(index % 8 == 7), int(index == 23)))

    def test_vertical_blanking_minimum(self):
        for offset, accepted in ((0, True), (-1, False)):
            case = new_case()
            first = case.frame(10, picture(case, 8, 2), [20])
            second = case.frame(first["virtual_end"] + VERTICAL_MARGIN + offset, picture(case, 8, 2), [20])
            result = case.build()
            self.assertEqual(len(result["sofs"]), 2 if accepted else 1)
            self.assertEqual(len(result["pix"]), 32 if accepted else 16)
            errors = flag_edges(result, model.RASTER_ERROR)
            self.assertEqual(errors[:1], [] if accepted else [second["starts"][0] + 1])

    def test_sof_while_virtual_row_pending(self):
        case = new_case()
        first = case.frame(10, picture(case, 8, 2), [60])
        second = case.frame(first["eof"] + 30, picture(case, 8, 2), [20])
        result = case.build()
        self.assertEqual(result["sofs"], [10])
        self.assertEqual(flag_edges(result, model.RASTER_ERROR)[0], second["starts"][0] + 1)
        self.assertEqual(len(result["pix"]), 16)
        self.assertEqual(result["pix"][-1][4], 1)

    def test_pair_outside_frame(self):
        case = new_case()
        case.pair(30, 12345)
        result = case.build()
        self.assertEqual(flag_edges(result, model.RASTER_ERROR), [31])
        self.assertEqual(result["pix"], [])

    def test_sof_while_frame_open(self):
        case = new_case()
        first = case.frame(10, picture(case, 8, 3), [20], eof=False)
        second = case.frame(first["eof"] + 40, picture(case, 8, 2), [20])
        result = case.build()
        self.assertEqual(result["sofs"], [10])
        self.assertEqual(flag_edges(result, model.RASTER_ERROR)[0], second["starts"][0] + 1)
        self.assertEqual(len(result["pix"]), 16)
        self.assertFalse(any(entry[4] for entry in result["pix"]))

    def test_gap_inside_line_aborts_frame(self):
        case = new_case()
        rows = picture(case, 8, 3)
        case.line(10, rows[0], sof=True)
        case.line(30, rows[1][:5], eol=False)
        case.line(36, rows[1][5:])
        case.line(50, rows[2], eof=True)
        result = case.build()
        self.assertEqual(flag_edges(result, model.RASTER_ERROR)[0], 36)
        pix = result["pix"]
        self.assertEqual([entry[1] for entry in pix], [30, 31, 32, 33, 34])
        self.assertFalse(any(entry[3] for entry in pix))

    def test_first_line_width_limits(self):
        for width, error_column in ((7, 6), (8, None), (1024, None), (1025, 1023)):
            case = new_case()
            rows = picture(case, width, 2, send=False)
            case.frame(10, rows, [width + 10])
            result = case.build()
            errors = flag_edges(result, model.RASTER_ERROR)
            if error_column is None:
                self.assertEqual(errors, [], f"W {width}")
                self.assertEqual(len(result["pix"]), 2 * width)
            else:
                self.assertEqual(errors[0], 10 + error_column + 1, f"W {width}")
                self.assertEqual(result["pix"], [])

    def test_later_line_length(self):
        for length, error_column in ((6, 5), (10, 7)):
            case = new_case()
            rows = picture(case, 8, 3)
            long_rows = textured(case.rng, 10, 1)
            case.line(10, rows[0], sof=True)
            case.line(30, (rows[1] + long_rows[0])[:length])
            case.line(50, rows[2], eof=True)
            result = case.build()
            self.assertEqual(flag_edges(result, model.RASTER_ERROR)[0], 30 + error_column + 1)
            self.assertEqual(len(result["pix"]), min(error_column, 8))

    def test_horizontal_blanking(self):
        for gap, accepted in ((8, False), (9, True)):
            case = new_case()
            case.frame(10, picture(case, 8, 2), [8 - 1 + gap])
            result = case.build()
            self.assertEqual(bool(flag_edges(result, model.RASTER_ERROR)), not accepted)
            self.assertEqual(len(result["pix"]), 16 if accepted else 0)

    def test_eof_rules(self):
        case = new_case()
        rows = picture(case, 8, 2)
        case.line(10, rows[0], sof=True)
        case.line(30, rows[1][:4], eol=False, eof=True)
        result = case.build()
        self.assertEqual(flag_edges(result, model.RASTER_ERROR)[0], 34)
        self.assertEqual(len(result["pix"]), 3)

        case = new_case()
        case.line(10, picture(case, 8, 1)[0], sof=True, eof=True)
        result = case.build()
        self.assertEqual(flag_edges(result, model.RASTER_ERROR), [18])
        self.assertEqual(result["pix"], [])

    def test_line_period_limit(self):
        for period, accepted in ((65535, True), (65536, False)):
            case = new_case()
            info = case.frame(10, picture(case, 8, 2, send=False), [period])
            result = case.build()
            errors = flag_edges(result, model.RASTER_ERROR)
            self.assertEqual(errors[:1], [] if accepted else [info["starts"][1] + 1])
            self.assertEqual(len(result["pix"]), 16 if accepted else 0)


# REFERENCE UNPACKER

class UnpackerTest(unittest.TestCase):
    def setUp(self):
        self.unpacker = model.ReferenceUnpacker()

    def push_line(self, first, count, tuser=False):
        for column in range(count):
            self.unpacker.push(first + column, int(tuser and column == 0), int(column == count - 1))

    def test_matching_rules(self):
        self.push_line(10, 3, tuser=True)
        self.assertEqual(self.unpacker.match(pair(sof=1))[0], 10)
        self.assertEqual(self.unpacker.match(pair())[0], 11)

        # position matches but tlast does not: the beat leaves without serving
        self.assertIsNone(self.unpacker.match(pair()))
        self.assertEqual(len(self.unpacker.fifo), 0)

        # FIFO empty, then a head ahead of the pair stays
        self.assertIsNone(self.unpacker.match(pair()))
        self.push_line(20, 3)
        self.assertIsNone(self.unpacker.match(pair(eol=1)))
        self.assertEqual(len(self.unpacker.fifo), 3)
        self.assertEqual(self.unpacker.match(pair())[0], 20)

    def test_behind_head_is_discarded(self):
        self.push_line(10, 4, tuser=True)
        self.push_line(20, 4)
        self.unpacker.match(pair(sof=1))
        self.unpacker.match(pair(eol=1))
        self.assertIsNone(self.unpacker.match(pair()))
        self.assertEqual([beat[0] for beat in self.unpacker.fifo], [13, 20, 21, 22, 23])

    def test_blanking_discards_one_behind_beat_per_edge(self):
        self.push_line(10, 4, tuser=True)
        self.push_line(20, 4)
        self.unpacker.match(pair(sof=1))
        self.unpacker.match(pair(eol=1))
        self.unpacker.match(None)
        self.assertEqual([beat[0] for beat in self.unpacker.fifo], [13, 20, 21, 22, 23])
        self.unpacker.match(None)
        self.unpacker.match(None)
        self.assertEqual([beat[0] for beat in self.unpacker.fifo], [20, 21, 22, 23])
        self.assertEqual(self.unpacker.match(pair())[0], 20)

    def test_frame_numbers_modulo_four(self):
        for skipped, kept in ((0, True), (1, True), (2, False), (3, False)):
            self.unpacker.reset()
            for frame in range(skipped):
                self.unpacker.push(0, 1, 1)
                self.unpacker.pop()
            self.push_line(30, 2, tuser=True)
            self.unpacker.match(None)
            self.assertEqual(len(self.unpacker.fifo) == 2, kept, f"beat {skipped} frames ahead")

    # REALIGNMENT
    def frame_of_lines(self, lines, columns, taken=True):
        served = []
        for line in range(lines):
            for column in range(columns):
                last = column == columns - 1
                beat = self.unpacker.match(pair(sof=int(line == 0 and column == 0), eol=int(last),
                                                eof=int(last and line == lines - 1)), taken)
                served.append(None if beat is None else beat[0])
        return served

    def test_frame_not_taken_without_reference_costs_no_later_frame(self):
        self.push_line(10, 2, tuser=True)
        self.assertEqual(self.frame_of_lines(1, 2), [10, 11])
        self.assertEqual(self.frame_of_lines(1, 2, taken=False), [None, None])
        self.push_line(30, 2, tuser=True)
        self.unpacker.match(None)
        self.assertEqual(len(self.unpacker.fifo), 2)
        self.assertEqual(self.frame_of_lines(1, 2), [30, 31])

    def test_late_reference_frame_is_discarded(self):
        self.push_line(10, 2, tuser=True)
        self.assertEqual(self.frame_of_lines(1, 2), [10, 11])
        self.assertEqual(self.frame_of_lines(1, 2), [None, None])
        self.push_line(20, 2, tuser=True)
        self.unpacker.match(None)
        self.unpacker.match(None)
        self.assertEqual(len(self.unpacker.fifo), 0)
        self.push_line(30, 2, tuser=True)
        self.assertEqual(self.frame_of_lines(1, 2), [30, 31])

    def test_missing_tuser_costs_its_frame(self):
        self.push_line(10, 2, tuser=True)
        self.assertEqual(self.frame_of_lines(1, 2), [10, 11])
        self.push_line(20, 2)
        self.assertEqual(self.frame_of_lines(1, 2), [None, None])
        self.assertEqual(len(self.unpacker.fifo), 0)
        self.push_line(30, 2, tuser=True)
        self.assertEqual(self.frame_of_lines(1, 2), [30, 31])

    def test_eof_clears_line_and_column(self):
        self.push_line(10, 2, tuser=True)
        self.push_line(12, 2)
        self.assertEqual(self.frame_of_lines(1, 2), [10, 11])
        self.assertEqual((self.unpacker.beat_frame, self.unpacker.beat_line, self.unpacker.beat_column), (1, 0, 0))
        self.unpacker.match(None)
        self.assertEqual((self.unpacker.beat_line, self.unpacker.beat_column), (0, 1))

    def test_sof_pair_with_eof_realigns(self):
        self.assertIsNone(self.unpacker.match(pair(sof=1, eof=1), False))
        self.assertEqual(self.unpacker.beat_frame, 1)
        self.push_line(30, 2, tuser=True)
        self.assertEqual(self.frame_of_lines(1, 2), [30, 31])

    # A tuser beat that leaves with the eof pair's own match is judged by the
    # lost-tuser rule: here one tuser-less line came before it, and the frame
    # is one line high.
    def test_tuser_beat_at_eof_pair_arms_skip(self):
        self.push_line(10, 2, tuser=True)
        self.push_line(12, 2)
        self.assertEqual(self.frame_of_lines(2, 2), [10, 11, 12, 13])
        self.push_line(20, 1)
        self.assertIsNone(self.unpacker.match(None))
        self.push_line(30, 1, tuser=True)
        self.assertEqual(self.unpacker.match(pair(sof=1, eol=1, eof=1))[0], 30)
        self.assertTrue(self.unpacker.skip_next)
        self.push_line(40, 2, tuser=True)
        self.assertEqual(self.frame_of_lines(1, 2), [None, None])
        self.assertEqual(self.frame_of_lines(1, 2), [40, 41])

    # Once beats have come in since the last eof, a tuser beat after the
    # last pair of its frame cannot be told from the next frame's, so it
    # serves the next frame.
    def test_late_tuser_after_stale_beats_serves_next_frame(self):
        self.push_line(10, 1)
        self.assertEqual(self.frame_of_lines(1, 2), [None, None])
        self.push_line(20, 2, tuser=True)
        self.assertEqual(self.frame_of_lines(1, 2), [20, 21])

    def test_extra_tuser_shifts_later_frames(self):
        self.push_line(10, 1, tuser=True)
        self.push_line(12, 1, tuser=True)
        self.assertEqual(self.frame_of_lines(2, 1), [10, None])
        self.push_line(20, 1, tuser=True)
        self.push_line(21, 1)
        self.assertEqual(self.frame_of_lines(2, 1), [12, None])

    def test_beats_before_first_tuser_belong_to_frame_zero(self):
        self.push_line(10, 2)
        self.push_line(20, 2, tuser=True)
        self.unpacker.match(None)
        self.unpacker.match(None)
        self.unpacker.match(None)
        self.assertEqual([beat[0] for beat in self.unpacker.fifo], [20, 21])
        self.push_line(30, 1)
        self.push_line(40, 1, tuser=True)
        self.unpacker.reset()
        self.push_line(30, 1)
        self.push_line(40, 1, tuser=True)
        self.assertIsNone(self.unpacker.match(pair(sof=1)))
        self.assertEqual([beat[0] for beat in self.unpacker.fifo], [40])

    def test_pair_outside_frame_takes_nothing(self):
        self.push_line(10, 2, tuser=True)
        self.assertIsNone(self.unpacker.match(pair()))
        self.assertEqual(len(self.unpacker.fifo), 2)
        self.assertEqual(self.unpacker.match(pair(sof=1))[0], 10)
        self.assertEqual(self.unpacker.match(pair(eol=1, eof=1))[0], 11)
        self.unpacker.push(30, 0, 1)
        self.assertIsNone(self.unpacker.match(pair(eol=1)))
        self.assertEqual(len(self.unpacker.fifo), 0)

    def test_columns_saturate(self):
        for column in range(1100):
            self.unpacker.push(column, int(column == 0), 0)
            self.unpacker.pop()
        self.unpacker.push(7, 0, 1)
        self.assertEqual(self.unpacker.head_position(), (1, 0, 1023))

    def test_beat_can_serve_pair_of_its_own_edge(self):
        case = new_case()
        info = case.frame(20, picture(case, 8, 2), [20])
        case.fill("ref_en", 0, 20, 0)
        result = case.build()
        self.assertEqual(result["accepted"][:2], [20, 21])
        self.assertEqual(flag_edges(result, model.REF_MISSING), [])

        # one edge later, and the whole first line is lost
        case = new_case()
        info = case.frame(20, picture(case, 8, 2), [20])
        case.fill("ref_en", 0, 21, 0)
        result = case.build()
        self.assertEqual(flag_edges(result, model.REF_MISSING), list(range(21, 29)))

    def test_ready_is_registered(self):
        case = new_case()
        case.frame(10, picture(case, 8, 2), [20])
        result = case.build()
        self.assertEqual(result["accepted"][:6], [0, 1, 2, 3, 12, 13])

    def test_disabled_filter_substitutes(self):
        case = new_case(ctrl=model.UPDATE)
        rows = picture(case, 8, 2)
        case.frame(10, rows, [20])
        result = case.build()
        self.assertEqual([entry[5] for entry in result["pix"]], rows[0] + rows[1])
        states = {tdata >> 40 for tdata, _, _ in result["wb"]}
        self.assertEqual(states, {model.join_state(1, 8, 1, 8)})
        self.assertEqual(result["flags"], [])

    def test_missing_reference_passes_and_flags(self):
        case = new_case()
        rows = picture(case, 8, 2, send=False)
        case.frame(10, rows, [20])
        result = case.build()
        self.assertEqual([entry[5] for entry in result["pix"]], rows[0] + rows[1])
        self.assertEqual(len(flag_edges(result, model.REF_MISSING)), 16)


# WRITE-BACK

class WriteBackTest(unittest.TestCase):
    def test_fifo_then_fillers(self):
        writeback = model.WriteBack()
        for index in range(4):
            self.assertFalse(writeback.offer(100 + index, int(index == 0), 0))
        self.assertTrue(writeback.offer(104, 0, 0))
        self.assertFalse(writeback.offer(105, 0, 1))
        beats = [writeback.handshake(1) for _ in range(7)]
        self.assertEqual(beats, [(100, 1, 0), (101, 0, 0), (102, 0, 0), (103, 0, 0), (0, 0, 0), (0, 0, 1), None])

    def test_pending_fillers_take_new_beats(self):
        writeback = model.WriteBack()
        writeback.fillers.append((0, 0))
        self.assertFalse(writeback.offer(5, 0, 1))
        self.assertEqual(list(writeback.fifo), [])
        self.assertEqual(list(writeback.fillers), [(0, 0), (0, 1)])

        # the last filler leaves at this edge, so the new beat keeps its data
        writeback = model.WriteBack()
        writeback.fillers.append((0, 1))
        self.assertEqual(writeback.handshake(1), (0, 0, 1))
        self.assertFalse(writeback.offer(6, 0, 0))
        self.assertEqual(list(writeback.fifo), [(6, 0, 0)])

    def test_frame_start_drops_fillers(self):
        writeback = model.WriteBack()
        writeback.fillers.extend([(0, 0), (0, 1)])
        self.assertFalse(writeback.offer(9, 1, 0))
        self.assertEqual(list(writeback.fillers), [])
        self.assertEqual(list(writeback.fifo), [(9, 1, 0)])

    def test_frame_start_keeps_filler_on_stream(self):
        writeback = model.WriteBack()
        writeback.fillers.extend([(0, 0), (0, 1)])
        self.assertIsNone(writeback.handshake(0))
        self.assertFalse(writeback.offer(9, 1, 0))
        self.assertEqual(list(writeback.fillers), [])
        self.assertEqual(list(writeback.fifo), [(0, 0, 0), (9, 1, 0)])

        # accepted at the frame start edge: the filler behind it is dropped
        writeback = model.WriteBack()
        writeback.fillers.extend([(0, 0), (0, 1)])
        self.assertEqual(writeback.handshake(1), (0, 0, 0))
        self.assertFalse(writeback.offer(9, 1, 0))
        self.assertEqual(list(writeback.fifo), [(9, 1, 0)])

        # the last filler on the stream no longer counts as pending
        writeback = model.WriteBack()
        writeback.fillers.append((0, 1))
        self.assertIsNone(writeback.handshake(0))
        self.assertFalse(writeback.offer(9, 1, 0))
        self.assertEqual(list(writeback.fifo), [(0, 0, 1), (9, 1, 0)])

        # a FIFO beat on the stream leaves the pending fillers to be dropped
        writeback = model.WriteBack()
        writeback.fifo.append((7, 0, 1))
        writeback.fillers.append((0, 1))
        self.assertIsNone(writeback.handshake(0))
        self.assertFalse(writeback.offer(9, 1, 0))
        self.assertEqual(list(writeback.fifo), [(7, 0, 1), (9, 1, 0)])

    def presented(self, info, row, column):
        return info["starts"][row + 1] + column + model.LATENCY - 1

    def test_stall_turns_rest_of_line_into_fillers(self):
        case = new_case()
        info = case.frame(10, picture(case, 16, 3), [48])
        stall = self.presented(info, 0, 3)
        case.fill("wb_ready", stall, stall + 8, 0)
        result = case.build()
        stream = result["wb"]
        self.assertEqual(len(stream), 48)
        self.assertEqual([beat[1] for beat in stream], [int(index == 0) for index in range(48)])
        self.assertEqual([beat[2] for beat in stream], [int(index % 16 == 15) for index in range(48)])
        fillers = [index for index, beat in enumerate(stream) if beat[0] == 0]
        self.assertEqual(fillers, list(range(fillers[0], 16)))
        self.assertEqual(fillers[0], 6)
        self.assertEqual(flag_edges(result, model.WB_OVERFLOW), [self.presented(info, 0, 6)])
        for index, beat in enumerate(stream[:6] + stream[16:]):
            self.assertNotEqual(beat[0], 0, index)

    def test_fillers_dropped_at_next_output_frame(self):
        case = new_case()
        first = case.frame(10, picture(case, 8, 2), [30])
        second = case.frame(first["next"] + 60, picture(case, 8, 2), [30])
        stall = first["virtual_end"] - 8 + 1 + model.LATENCY - 1 + 2
        case.fill("wb_ready", stall, self.presented(second, 0, 0), 0)
        result = case.build()
        stream = result["wb"]
        self.assertLess(len(stream), 32)
        first_of_second = [index for index, beat in enumerate(stream) if beat[1]][1]
        self.assertEqual(len(stream) - first_of_second, 16)
        self.assertNotEqual(stream[first_of_second][0], 0)

    def test_filler_held_across_output_frame_start(self):
        # The first stall makes fillers (1, 4) to (1, 7), the second holds one
        # of them on the stream over the frame start and releases it later.
        for hold, resume, dropped, overflow in ((10, 3, 2, False), (12, 4, 0, True)):
            case = new_case()
            first = case.frame(10, picture(case, 8, 2), [30])
            second = case.frame(first["next"] + 60, picture(case, 8, 2), [30])
            last_row = first["virtual_end"] - 8 + 1 + model.LATENCY - 1
            frame_start = self.presented(second, 0, 0)
            case.fill("wb_ready", last_row + 1, last_row + 5, 0)
            case.fill("wb_ready", last_row + hold, frame_start + resume, 0)
            result = case.build()
            stream = result["wb"]
            self.assertEqual(len(stream), 32 - dropped)
            starts = [index for index, beat in enumerate(stream) if beat[1]]
            self.assertEqual(len(starts), 2)
            self.assertEqual(stream[starts[1] - 1], (0, 0, int(dropped == 0)))
            self.assertEqual(result["wb_edges"][starts[1] - 1], frame_start + resume)
            fillers = [index for index, beat in enumerate(stream[starts[1]:]) if beat[0] == 0]
            overflows = [edge for edge in flag_edges(result, model.WB_OVERFLOW) if edge >= frame_start]
            if overflow:
                # the held filler takes one FIFO entry, so pair (0, 3) starts the run
                self.assertEqual(fillers, list(range(3, 8)))
                self.assertEqual(overflows, [frame_start + 3])
            else:
                self.assertEqual(fillers, [])
                self.assertEqual(overflows, [])


# REGISTER FILE

class RegisterTest(unittest.TestCase):
    def test_map(self):
        registers = model.Registers(SEGMENTS)
        self.assertEqual(registers.read(model.CTRL), (0, False))
        self.assertEqual(registers.read(model.MOTION), (0x10, False))
        self.assertEqual(registers.read(model.BLEND), (0x20 | (15 << 8) | (12 << 12), False))
        self.assertEqual(registers.read(model.INFO), (SEGMENTS | (14 << 8), False))
        self.assertTrue(registers.write(model.INFO, 0))
        self.assertEqual(registers.read(0x014), (0, True))
        self.assertEqual(registers.read(model.LUMA + 4 * SEGMENTS), (0, True))
        self.assertFalse(registers.write(model.CHROMA + 4 * (SEGMENTS - 1) + 3, 0xDEADBEEF))
        self.assertEqual(registers.read(model.CHROMA + 4 * (SEGMENTS - 1)), (0xDEADBEEF, False))
        self.assertFalse(registers.write(model.MOTION, 0xFFFF_FF42))
        self.assertEqual(registers.read(model.MOTION), (0x42, False))
        registers.write(model.CTRL, 0xFFFF_FFFE)
        self.assertEqual(registers.read(model.CTRL), (model.UPDATE, False))
        registers.write(model.CTRL, 1)
        self.assertEqual(registers.read(model.CTRL), (model.ENABLE | model.UPDATE, False))
        registers.status = 7
        registers.write(model.STATUS, 5)
        self.assertEqual(registers.read(model.STATUS), (2, False))

    def counts(self, result, frame, size):
        return {(tdata >> 40) & 15 for tdata, _, _ in result["wb"][frame * size:(frame + 1) * size]}

    def test_copy_applies_to_whole_frame(self):
        case = new_case(blend=(0x20, 15, 0))
        first = case.frame(10, picture(case, 8, 3), [30])
        edge = case.program(first["next"] + 20, blend=(0x20, 15, 15), gain=0, ctrl=model.ENABLE | model.UPDATE)
        case.frame(edge + 70, picture(case, 8, 3), [30])
        result = case.build()
        self.assertEqual(self.counts(result, 0, 24), {0})
        self.assertNotIn(0, self.counts(result, 1, 24))

    def test_frame_without_update_keeps_values(self):
        case = new_case(blend=(0x20, 15, 0))
        first = case.frame(10, picture(case, 8, 3), [30])
        edge = case.program(first["next"] + 20, blend=(0x20, 15, 15), ctrl=model.ENABLE)
        second = case.frame(edge + 70, picture(case, 8, 3), [30])
        edge = case.write(second["next"] + 20, model.CTRL, model.ENABLE | model.UPDATE)
        case.frame(edge + 70, picture(case, 8, 3), [30])
        result = case.build()
        self.assertEqual(self.counts(result, 1, 24), {0})
        self.assertNotIn(0, self.counts(result, 2, 24))

    def test_write_at_copy_edge_keeps_old_value(self):
        case = new_case(blend=(0x20, 15, 0))
        first = case.frame(10, picture(case, 8, 3), [30])
        case.write(first["next"] + 20, model.CTRL, model.ENABLE | model.UPDATE)
        start = first["next"] + 160
        second = case.frame(start, picture(case, 8, 3), [30])
        case.write(start + 1, model.BLEND, 0x20 | (15 << 8) | (15 << 12))
        case.write(start + 1, model.CTRL, model.ENABLE | model.UPDATE)
        case.read(start + 60, model.CTRL)
        case.frame(second["next"] + 20, picture(case, 8, 3), [30])
        result = case.build(strict=False)
        self.assertEqual(self.counts(result, 1, 24), {0})
        self.assertNotIn(0, self.counts(result, 2, 24))
        self.assertEqual(result["apb"][-1]["data"], model.ENABLE | model.UPDATE)

    def test_flag_event_wins_over_clear(self):
        case = new_case()
        case.pair(30, 1)
        case.write(31, model.STATUS, 7)
        case.read(60, model.STATUS)
        case.pair(100, 1)
        case.write(103, model.STATUS, 7)
        case.read(140, model.STATUS)
        result = case.build(strict=False)
        self.assertEqual(result["apb"][-3]["data"], model.RASTER_ERROR)
        self.assertEqual(result["apb"][-1]["data"], 0)


# CORE RESET

class ResetTest(unittest.TestCase):
    def test_reset_in_mid_frame(self):
        case = new_case(gain=0x33)
        info = case.frame(10, picture(case, 8, 4), [30])
        reset_edge = info["starts"][2] + 5
        for edge in range(reset_edge, info["eof"] + 1):
            case.at(edge).update(valid=0, sof=0, eol=0, eof=0, data=0)
        case.fill("ref_en", info["starts"][2] + 1, reset_edge + 6, 0)
        case.fill("wb_ready", reset_edge, reset_edge + 6, 0)
        first = case.reset(reset_edge)
        case.frame(first, picture(case, 8, 2), [30])
        case.read(first + 60, model.MOTION)
        case.read(first + 100, model.LUMA)
        case.read(first + 140, model.STATUS)
        result = case.build()
        self.assertEqual(result["sofs"], [10, reset_edge + 5 + 3])
        before = [entry for entry in result["pix"] if entry[0] < first]
        self.assertEqual(len(before), 8)
        self.assertTrue(all(entry[0] < reset_edge for entry in before))
        self.assertEqual(min(edge for edge in result["accepted"] if edge > reset_edge), first + 1)
        reads = [operation["data"] for operation in result["apb"][-3:]]
        self.assertEqual(reads, [0x10, smooth_table(SEGMENTS, 2.0, 3.0)[0], 0])

    def test_pairs_before_e3_are_not_seen(self):
        case = new_case()
        first = case.reset(10)
        case.frame(first - 1, picture(case, 8, 2), [30])
        result = case.build()
        self.assertEqual(result["sofs"], [])
        self.assertEqual(flag_edges(result, model.RASTER_ERROR)[0], first + 1)

    def test_reset_races_are_refused(self):
        case = new_case()
        info = case.frame(10, picture(case, 8, 2), [30])
        reset_edge = info["starts"][1] + 16
        case.fill("wb_ready", reset_edge, reset_edge + 6, 0)
        case.reset(reset_edge)
        with self.assertRaisesRegex(model.ModelError, "output pair"):
            case.build()

        case = new_case()
        case.reference([[1, 2, 3, 4, 5, 6]])
        case.reset(2)
        with self.assertRaisesRegex(model.ModelError, "reference handshake"):
            case.build()

        case = new_case()
        info = case.frame(10, picture(case, 8, 2), [30])
        last = info["virtual_end"] + LATENCY - 1
        case.fill("wb_ready", info["starts"][1], last + 3, 0)
        case.reset(last + 3)
        with self.assertRaisesRegex(model.ModelError, "write-back handshake"):
            case.build()


if __name__ == "__main__":
    unittest.main()
