import argparse
import math
import os
import random
import sys

from tnr_model import (APB_SPACING, BLEND, CHROMA, CTRL, ENABLE, IDLE_WORD, INFO, LATENCY, LUMA, MOTION,
                       RASTER_ERROR, REF_MISSING, SOF_SPACING, STATUS, UPDATE, WB_OVERFLOW, Model, ModelError,
                       join_pair, join_state, sigma_lookup, split_pair, stim_word)

# Four apb_pclk cycles (80 ns) are the longer of the two minimum lengths.
RESET_CYCLES = 6
STATUS_CHECK_EDGES = 181   # read, clear and read STATUS, and the last read's window


# TABLES

def table_word(base, slope):
    return (base & 0xFFFF) | ((slope & 0xFFFF) << 16)


def smooth_table(segments, floor, rise):
    def sigma(level):
        return 16 * (floor + rise * math.sqrt(min(level, 1023) / 1023))

    words = []
    for segment in range(segments):
        base = round(sigma(segment * 1024 / segments))
        slope = round(sigma((segment + 1) * 1024 / segments)) - base
        words.append(table_word(base, slope))
    return words


def extreme_table(rng, segments):
    kinds = [
        lambda: table_word(rng.randint(600, 4000), -rng.randint(100, 550)),
        lambda: table_word(0, -rng.randint(1, 32768)),
        lambda: table_word(0, 0),
        lambda: table_word(65535, rng.randint(0, 32767)),
        lambda: table_word(65535, -32768),
        lambda: table_word(rng.randint(1, 60), rng.randint(-60, 60)),
        lambda: rng.getrandbits(32),
        lambda: table_word(1, 32767),
    ]
    return [kinds[segment % len(kinds)]() for segment in range(segments)]


# PICTURES

def clip(value):
    return max(0, min(1023, int(round(value))))


def picture(width, height, luma, blue, red):
    rows = []
    for row in range(height):
        pairs = []
        for column in range(width):
            pairs.append(join_pair([clip(luma(2 * column, row)), clip(luma(2 * column + 1, row)),
                                    clip(blue(column, row)), clip(red(column, row))]))
        rows.append(pairs)
    return rows


def textured(rng, width, height, noise=3.0, low=80, high=940):
    def luma(x, row):
        return low + (high - low) * x / (2 * width) + 30 * math.sin(row * 1.3 + x / 5) + rng.gauss(0, noise)

    def blue(column, row):
        return 512 + 200 * math.sin(column / 4 + row) + rng.gauss(0, noise)

    def red(column, row):
        return 480 - 150 * math.cos(column / 6 - row) + rng.gauss(0, noise)

    return picture(width, height, luma, blue, red)


def noisy_reference(rng, rows, noise, count_max=15, top=False):
    result = []
    for row in rows:
        beats = []
        for pair in row:
            components = [clip(value + rng.gauss(0, noise)) for value in split_pair(pair)]
            state = join_state(rng.randint(0, count_max), rng.randint(0, 15),
                               rng.randint(0, count_max), rng.randint(0, 15))
            word = join_pair(components) | (state << 40)
            if top:
                word |= rng.getrandbits(8) << 56
            beats.append(word)
        result.append(beats)
    return result


def copy_reference(rows):
    return [list(row) for row in rows]


# CASE

class Case:
    def __init__(self, name, segments, seed):
        self.name = name
        self.segments = segments
        self.rng = random.Random(seed)
        self.cycles = []
        self.beats = []
        self.operations = []
        self.result = None

    def at(self, edge):
        while len(self.cycles) <= edge:
            self.cycles.append({"valid": 0, "sof": 0, "eol": 0, "eof": 0, "data": 0,
                                "ref_en": 1, "wb_ready": 1, "reset": 0})
        return self.cycles[edge]

    def fill(self, field, start, stop, value):
        for edge in range(start, stop):
            self.at(edge)[field] = value

    def pair(self, edge, data, sof=0, eol=0, eof=0):
        cycle = self.at(edge)
        if cycle["valid"]:
            raise ModelError(f"{self.name}: two pairs at edge {edge}")
        cycle.update(valid=1, sof=sof, eol=eol, eof=eof, data=data)

    def line(self, edge, pairs, sof=False, eol=True, eof=False):
        for column, data in enumerate(pairs):
            last = column == len(pairs) - 1
            self.pair(edge + column, data, sof=int(sof and column == 0), eol=int(eol and last),
                      eof=int(eof and last))
        return edge + len(pairs)

    # A frame of rows, each row starting one period after the one before.
    def frame(self, start, rows, periods, eof=True):
        starts = [start]
        for index in range(1, len(rows)):
            starts.append(starts[-1] + periods[(index - 1) % len(periods)])
        for index, row in enumerate(rows):
            self.line(starts[index], row, sof=index == 0, eof=eof and index == len(rows) - 1)
        info = {"starts": starts, "eof": starts[-1] + len(rows[-1]) - 1}
        if len(rows) >= 2:
            info["virtual_end"] = info["eof"] + starts[-1] - starts[-2]
            info["next"] = info["virtual_end"] + SOF_SPACING
        return info

    def reset(self, edge, length=RESET_CYCLES):
        self.fill("reset", edge, edge + length, 1)
        return edge + length - 1 + 3

    # reference frame: tuser on the first beat, tlast on the last beat of each row
    def reference(self, rows, final_tlast=True):
        for row_index, row in enumerate(rows):
            for column, tdata in enumerate(row):
                last = column == len(row) - 1
                if row_index == len(rows) - 1 and not final_tlast:
                    last = False
                self.beats.append((tdata, int(row_index == 0 and column == 0), int(last)))

    # APB
    def write(self, start, address, data, setup=False):
        self.operations.append({"start": start, "write": 1, "address": address, "data": data, "setup": setup})
        return start + APB_SPACING

    def read(self, start, address, setup=False, check=True):
        self.operations.append({"start": start, "write": 0, "address": address, "data": 0, "setup": setup,
                                "check": check})
        return start + APB_SPACING

    def program(self, start=None, luma=None, chroma=None, gain=None, blend=None, ctrl=None):
        writes = []
        for base, table in ((LUMA, luma), (CHROMA, chroma)):
            if table is not None:
                items = table.items() if isinstance(table, dict) else enumerate(table)
                writes += [(base + 4 * index, word) for index, word in items]
        if gain is not None:
            writes.append((MOTION, gain))
        if blend is not None:
            weight, count_max, reset_level = blend
            writes.append((BLEND, weight | (count_max << 8) | (reset_level << 12)))
        if ctrl is not None:
            writes.append((CTRL, ctrl))
        edge = start
        for address, data in writes:
            if start is None:
                self.write(0, address, data, setup=True)
            else:
                edge = self.write(edge, address, data)
        return edge

    def status_check(self, start):
        edge = self.read(start, STATUS)
        edge = self.write(edge, STATUS, 7)
        self.read(edge, STATUS)
        return start + STATUS_CHECK_EDGES

    def ordered_operations(self):
        timed = sorted((operation for operation in self.operations if not operation["setup"]),
                       key=lambda operation: operation["start"])
        return [operation for operation in self.operations if operation["setup"]] + timed

    def build(self, strict=True):
        stim = [stim_word(**cycle) for cycle in self.cycles]
        self.result = Model(self.segments).run(stim, self.beats, self.ordered_operations(), strict=strict)
        length = max(len(stim), self.result["edges"] + 16)
        self.stim = stim + [IDLE_WORD] * (length - len(stim))
        return self.result

    def save(self, out, arguments):
        result = self.result
        folder = os.path.join(out, self.name)
        os.makedirs(folder, exist_ok=True)
        header = f"// generated by model/gen_cases.py {arguments}; do not edit\n"

        stream = result["wb"]
        beats = []
        for entry in self.beats:
            if entry[0] == "wb":
                entry = stream[entry[1]]
            beats.append(entry)

        def beat_line(beat):
            tdata, tuser, tlast = beat
            return f"{tuser | (tlast << 1) | (tdata << 2):017x}"

        def pix_line(pix):
            seen, below, sof, eol, eof, data = pix
            return f"{seen | (below << 32) | (sof << 64) | (eol << 65) | (eof << 66) | (data << 72):028x}"

        def apb_line(operation):
            word = (0 if operation["setup"] else operation["start"]) | (operation["write"] << 32)
            word |= (operation["address"] & 0xFFF) << 33
            word |= (operation["data"] & 0xFFFFFFFF) << 45
            word |= int(operation["error"]) << 77
            word |= int(not operation["write"] and operation.get("check", True)) << 78
            word |= int(operation["setup"]) << 79
            return f"{word:024x}"

        files = {
            "stim.memh": [f"{word:012x}" for word in self.stim],
            "ref.memh": [beat_line(beat) for beat in beats],
            "pix_out.memh": [pix_line(pix) for pix in result["pix"]],
            "wb.memh": [beat_line(beat) for beat in stream],
            "apb.memh": [apb_line(operation) for operation in result["apb"]],
        }
        counts = [len(files[name]) for name in ("stim.memh", "ref.memh", "pix_out.memh", "wb.memh", "apb.memh")]
        files["count.memh"] = [f"{value:08x}" for value in counts + [LATENCY]]
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(header)
                handle.write("".join(line + "\n" for line in lines))


def flags_between(result, start, stop):
    flags = 0
    for edge, events in result["flags"]:
        if start <= edge < stop:
            flags |= events
    return flags


def require(condition, message):
    if not condition:
        raise ModelError(message)


# WORKLOAD

def workload(segments):
    case = Case("workload", segments, seed=1)
    rng = case.rng
    width = 1024
    height = 6
    periods = [1111, 1112]
    luma_table = smooth_table(segments, 2.0, 3.0)
    chroma_table = smooth_table(segments, 1.5, 1.5)
    case.read(0, INFO, setup=True)
    case.program(luma=luma_table, chroma=chroma_table, gain=0x10, blend=(0x20, 15, 12), ctrl=ENABLE | UPDATE)

    # left edge, size and contrast in pixels and codes, ramp width, speed in pixels a frame
    objects = [(160, 260, 320, 24, 70), (760, 150, -140, 12, -52), (1180, 220, 70, 48, 36),
               (1560, 120, 34, 6, 88), (1840, 90, 180, 90, -40)]

    def profile(offset, size, ramp):
        return max(0.0, min(1.0, offset / ramp, (size - offset) / ramp))

    def scene(index):
        def luma(x, row):
            value = 140 + 0.34 * x + 28 * math.sin(row * 0.9 + x / 260)
            for left, size, contrast, ramp, speed in objects:
                value += contrast * profile(x - left - speed * index - 6 * row, size, ramp)
            return value + rng.gauss(0, 2.0 + 3.0 * math.sqrt(clip(value) / 1023))

        def blue(column, row):
            value = 512 + 130 * math.sin(column / 85 + 0.2 * index)
            for left, size, contrast, ramp, speed in objects:
                value += 0.3 * contrast * profile(2 * column - left - speed * index - 6 * row, size, ramp)
            return value + rng.gauss(0, 2.0)

        def red(column, row):
            value = 470 - 110 * math.cos(column / 120 - row / 3)
            for left, size, contrast, ramp, speed in objects:
                value -= 0.2 * contrast * profile(2 * column - left - speed * index - 6 * row, size, ramp)
            return value + rng.gauss(0, 2.0)

        return picture(width, height, luma, blue, red)

    # The first reference is the input itself with zero state; later ones
    # are the write-back of the frame before.
    edge = 24
    for index in range(3):
        rows = scene(index)
        if index == 0:
            case.reference(copy_reference(rows))
        else:
            first = (index - 1) * width * height
            case.beats += [("wb", first + position) for position in range(width * height)]
        info = case.frame(edge, rows, periods)
        edge = info["next"] + 300
    result = case.build()
    require(all(result["histogram"]), f"workload motion levels do not span 0..15: {result['histogram']}")
    require(len(result["wb"]) == 3 * width * height, "workload lost write-back beats")
    return case


# RASTER

def raster(segments):
    case = Case("raster", segments, seed=2)
    rng = case.rng
    case.program(luma=smooth_table(segments, 2.5, 4.0), chroma=smooth_table(segments, 2.0, 2.0), gain=0x18,
                 blend=(0x30, 12, 10), ctrl=ENABLE | UPDATE)

    def image(width, height):
        return textured(rng, width, height)

    def send(rows):
        case.reference(noisy_reference(rng, rows, 3.0))

    def good(start, width, height, periods):
        rows = image(width, height)
        send(rows)
        return case.frame(start, rows, periods)

    # line periods differing by one cycle, then the minimum vertical blanking
    info = good(16, 16, 4, [30, 31])
    info = good(info["next"], 16, 3, [31, 30])

    # one edge below the minimum: the frame is ignored
    rows = image(16, 3)
    send(rows)
    ignored = case.frame(info["next"] - 1, rows, [30])
    edge = case.status_check(ignored["eof"] + 20)

    # frame-size change
    info = good(edge, 24, 3, [38, 39])

    # one-line frame
    rows = image(12, 1)
    send(rows)
    single = info["next"] + 20
    case.line(single, rows[0], sof=True, eof=True)
    edge = case.status_check(single + 40)

    # minimum width
    info = good(edge, 8, 3, [22])

    # a cycle without a pair inside a line
    rows = image(16, 3)
    send(rows)
    start = info["next"] + 20
    case.line(start, rows[0], sof=True)
    case.line(start + 30, rows[1][:5], eol=False)
    case.line(start + 36, rows[1][5:])
    end = case.line(start + 60, rows[2], eof=True)
    edge = case.status_check(end + 20)

    info = good(edge, 16, 3, [30])

    # eol on the first line before pair 8
    rows = image(7, 3)
    send(rows)
    start = info["next"] + 20
    for index, row in enumerate(rows):
        end = case.line(start + 20 * index, row, sof=index == 0, eof=index == 2)
    edge = case.status_check(end + 20)

    info = good(edge, 16, 3, [30])

    # no eol on pair 1024
    long_rows = image(1026, 2)
    send([row[:16] for row in long_rows])
    start = info["next"] + 20
    case.line(start, long_rows[0], sof=True)
    end = case.line(start + 1040, long_rows[1], eof=True)
    edge = case.status_check(end + 20)

    info = good(edge, 16, 3, [30])

    # a later line that ends early, and one that runs past W
    for cut in (10, 20):
        rows = image(16, 3)
        send(rows)
        start = info["next"] + 20
        case.line(start, rows[0], sof=True)
        if cut < 16:
            case.line(start + 30, rows[1][:cut])
        else:
            case.line(start + 30, rows[1] + rows[1][:cut - 16])
        end = case.line(start + 60, rows[2], eof=True)
        edge = case.status_check(end + 20)
        info = good(edge, 16, 3, [30])

    # the next line 8 edges after eol, then exactly 9 edges
    rows = image(16, 3)
    send(rows)
    start = info["next"] + 20
    case.line(start, rows[0], sof=True)
    case.line(start + 30, rows[1])
    end = case.line(start + 30 + 16 - 1 + 8, rows[2], eof=True)
    edge = case.status_check(end + 20)
    info = good(edge, 16, 3, [16 + 8])

    # eof without eol
    rows = image(16, 3)
    send(rows)
    start = info["next"] + 20
    case.line(start, rows[0], sof=True)
    case.line(start + 30, rows[1])
    end = case.line(start + 60, rows[2][:4], eol=False, eof=True)
    edge = case.status_check(end + 20)

    # sof while the virtual row is pending
    info = good(edge, 16, 3, [30])
    rows = image(16, 3)
    send(rows)
    early = case.frame(info["eof"] + 5, rows, [30])
    edge = case.status_check(max(early["eof"], info["virtual_end"]) + 40)

    # pairs outside any frame
    info = good(edge, 16, 3, [30])
    stray = image(3, 1)[0]
    case.line(info["next"] + 10, stray, eol=False)
    edge = case.status_check(info["next"] + 40)

    # sof while a frame is open
    rows = image(16, 3)
    send(rows)
    open_frame = case.frame(edge, rows, [30], eof=False)
    rows = image(16, 3)
    send(rows)
    late = case.frame(open_frame["eof"] + 30, rows, [30])
    edge = case.status_check(late["eof"] + 40)
    info = good(edge, 16, 3, [30])

    # Pair 1 carries sof too, at the first edge at which the frame is open.
    # The unpacker counts it as a frame of its own, so the DMA marks its beat
    # with tuser as well to keep the next frame on its own reference.
    rows = image(16, 3)
    send(rows)
    tdata, _, tlast = case.beats[-47]
    case.beats[-47] = (tdata, 1, tlast)
    double = case.frame(info["next"] + 20, rows, [30])
    case.at(double["starts"][0] + 1)["sof"] = 1
    edge = case.status_check(double["eof"] + 40)
    info = good(edge, 16, 3, [30])

    # A sof pair with eol, then one with eof but no eol, each while an update
    # is pending. Neither makes a copy, so the next frame takes the shadow
    # words written after it, and a wrong copy would leave that frame with
    # the gain and BLEND written before.
    refused = []
    for marker, before, after in (("eol", (0x40, (0x80, 3, 5)), (0x0C, (0x18, 14, 13))),
                                  ("eof", (0x60, (0xC0, 2, 4)), (0x18, (0x30, 12, 10)))):
        gain, blend = before
        edge = case.program(info["next"] + 20, gain=gain, blend=blend, ctrl=ENABLE | UPDATE)
        rows = image(16, 3)
        send(rows)
        bad = case.frame(edge + 100, rows, [30])
        case.at(bad["starts"][0])[marker] = 1
        refused.append(bad)
        edge = case.read(bad["eof"] + 100, CTRL)
        gain, blend = after
        edge = case.program(edge, gain=gain, blend=blend)
        edge = case.status_check(edge)
        info = good(edge + 70, 16, 3, [30])

    info = good(info["next"] + 20, 16, 4, [31, 30])
    case.read(info["next"] + 40, STATUS)
    result = case.build()
    require(len(result["sofs"]) == 27, f"raster accepted {len(result['sofs'])} frames")
    require(not flags_between(result, double["starts"][0] + 2, result["edges"]) & REF_MISSING,
            "raster: the frames after the second sof lost their reference")
    for bad in refused:
        sof = bad["starts"][0]
        require(sof not in result["sofs"] and flags_between(result, sof + 1, sof + 2) == RASTER_ERROR,
                f"raster: the sof pair at edge {sof} with eol or eof was not refused")
        reads = [operation for operation in result["apb"] if operation["start"] == bad["eof"] + 100]
        require(reads[0]["data"] & UPDATE, f"raster: the update did not stay pending over the sof at edge {sof}")
    return case


def raster_period(segments):
    case = Case("raster_period", segments, seed=3)
    rng = case.rng
    case.program(luma=smooth_table(segments, 2.5, 4.0), chroma=smooth_table(segments, 2.0, 2.0),
                 ctrl=ENABLE | UPDATE)
    rows = textured(rng, 8, 2)
    case.reference(noisy_reference(rng, rows, 3.0))
    info = case.frame(16, rows, [20])

    # a line period of 65,536 cycles
    rows = textured(rng, 8, 2)
    case.reference(noisy_reference(rng, rows, 3.0))
    slow = case.frame(info["next"] + 20, rows, [65536])
    edge = case.status_check(slow["eof"] + 20)

    rows = textured(rng, 8, 3)
    case.reference(noisy_reference(rng, rows, 3.0))
    info = case.frame(edge, rows, [20])
    case.read(info["next"] + 40, STATUS)
    result = case.build()
    require(flags_between(result, slow["starts"][1], slow["starts"][1] + 2) == RASTER_ERROR,
            "raster_period: the long line period was not flagged")
    return case


# REFERENCE

def reference(segments):
    case = Case("reference", segments, seed=4)
    rng = case.rng
    settings = {"luma": smooth_table(segments, 2.0, 3.0), "chroma": smooth_table(segments, 1.5, 2.0),
                "gain": 0x14, "blend": (0x28, 14, 11)}
    case.program(ctrl=ENABLE | UPDATE, **settings)
    width = 32
    height = 5
    period = [48]
    marks = {}

    def image(columns=width, lines=height):
        return textured(rng, columns, lines, noise=4.0)

    def beats_of(rows, **options):
        return noisy_reference(rng, rows, 4.0, **options)

    def normal(start, columns=width, lines=height, top=False):
        rows = image(columns, lines)
        case.reference(beats_of(rows, top=top))
        return case.frame(start, rows, period)

    info = normal(16, top=True)

    # DMA underflow in line 1
    rows = image()
    case.reference(beats_of(rows))
    underflow = case.frame(info["next"] + 40, rows, period)
    case.fill("ref_en", underflow["starts"][1] + 6, underflow["starts"][1] + 16, 0)
    edge = case.status_check(underflow["virtual_end"] + 20)

    # frame-size change with the old reference size, then both at the new size
    rows = image(24, height)
    case.reference(beats_of(image()))
    info = case.frame(edge, rows, period)
    info = normal(info["next"] + 30, columns=24)

    # short and long reference lines
    rows = image(24, height)
    reference_rows = beats_of(rows)
    reference_rows[1] = reference_rows[1][:19]
    reference_rows[3] = reference_rows[3] + beats_of([rows[3][:3]])[0]
    case.reference(reference_rows)
    info = case.frame(info["next"] + 30, rows, period)

    # beats dropped before a tlast, and a tlast dropped
    rows = image()
    reference_rows = beats_of(rows)
    reference_rows[1] = reference_rows[1][:-3] + reference_rows[1][-1:]
    merged = reference_rows[3][:-2] + reference_rows[4]
    case.reference(reference_rows[:3] + [merged])
    info = case.frame(info["next"] + 30, rows, period)

    # beats dropped at the frame end
    rows = image()
    reference_rows = beats_of(rows)
    reference_rows[-1] = reference_rows[-1][:-3]
    case.reference(reference_rows, final_tlast=False)
    marks["late_before"] = len(case.beats)
    dropped_end = case.frame(info["next"] + 30, rows, period)

    # late first beat: the DMA offers the tuser beat one edge after sof
    rows = image()
    case.reference(beats_of(rows))
    late = case.frame(dropped_end["next"] + 30, rows, period)

    # short reference frame
    rows = image()
    case.reference(beats_of(rows)[:height - 2])
    info = case.frame(late["next"] + 30, rows, period)
    info = normal(info["next"] + 30)

    # core reset in line 2 of a frame
    rows = image()
    case.reference(beats_of(rows))
    marks["reset_frame"] = len(case.beats)
    interrupted = case.frame(info["next"] + 30, rows, period)
    reset_edge = interrupted["starts"][2] + 5
    case.fill("ref_en", interrupted["starts"][2] + 1, reset_edge + RESET_CYCLES, 0)
    case.fill("wb_ready", reset_edge, reset_edge + RESET_CYCLES, 0)
    for edge in range(reset_edge, interrupted["eof"] + 1):
        case.at(edge).update(valid=0, sof=0, eol=0, eof=0, data=0)
    first = case.reset(reset_edge)

    # after the reset: a frame with the reset values, then the filter again
    restart = first + 30
    rows = image()
    marks["after_reset"] = len(case.beats)
    case.reference(beats_of(rows))
    info = case.frame(restart, rows, period)
    edge = case.read(restart + 40, CTRL)
    edge = case.program(edge, ctrl=ENABLE | UPDATE, **{key: settings[key] for key in ("gain", "blend")})
    info = normal(max(info["next"], edge + 70) + 30)

    # one frame with the filter disabled
    edge = case.write(info["next"] + 20, CTRL, UPDATE)
    disabled = normal(edge + 70)
    edge = case.write(disabled["next"] + 20, CTRL, ENABLE | UPDATE)
    info = normal(edge + 70)

    # A core reset in line 2 with the DMA mid-line. The DMA pauses for three
    # short frames and then sends the rest of its frame without a tuser beat,
    # against the DMA rules. The eofs of the short frames keep the beat count
    # at most one frame behind, so those beats are discarded as late. The
    # next reference frame, which the DMA offers at once, then serves the
    # fourth frame, and the frame after it has none.
    rows = image()
    case.reference(beats_of(rows))
    stale = case.frame(info["next"] + 30, rows, period)
    second_reset = stale["starts"][2] + 5
    for edge in range(second_reset, stale["eof"] + 1):
        case.at(edge).update(valid=0, sof=0, eol=0, eof=0, data=0)
    case.fill("wb_ready", second_reset, second_reset + RESET_CYCLES, 0)
    first = case.reset(second_reset)
    short = case.frame(first, image(8, 2), [20])
    short = case.frame(short["next"], image(8, 2), [20])
    resume = short["next"]
    case.fill("ref_en", second_reset - 1, resume, 0)
    short = case.frame(resume + 10, image(8, 2), [20])
    edge = case.program(short["next"] + 20, ctrl=ENABLE | UPDATE,
                        **{key: settings[key] for key in ("gain", "blend")})
    wrapped = case.frame(edge + 70, image(), period)
    info = normal(wrapped["next"] + 30)
    marks["wrapped"] = wrapped
    case.read(info["next"] + 40, STATUS)

    # The DMA timing of two frames depends on what the model accepts: offer
    # the late frame's first beat only one edge after its sof, and keep six
    # beats of the interrupted frame after the reset.
    result = case.build()
    offered = result["accepted"][marks["late_before"] - 1] + 1
    case.fill("ref_en", offered, late["starts"][0] + 1, 0)
    result = case.build()
    sent = sum(1 for edge in result["accepted"] if edge < reset_edge)
    keep = min(sent + 6, marks["after_reset"])
    del case.beats[keep:marks["after_reset"]]
    result = case.build()
    require(result["accepted"][marks["late_before"]] == late["starts"][0] + 1,
            "reference: the late tuser beat is not accepted one edge after sof")
    wrapped = marks["wrapped"]
    require(not flags_between(result, wrapped["starts"][0], wrapped["eof"] + 2) & REF_MISSING,
            "reference: the fourth frame after the second reset lost its reference")
    require(flags_between(result, wrapped["next"], result["edges"]) & REF_MISSING,
            "reference: the frame after the fourth had a reference")
    return case


# WRITE-BACK

def writeback(segments):
    case = Case("writeback", segments, seed=5)
    rng = case.rng
    case.program(luma=smooth_table(segments, 2.0, 3.0), chroma=smooth_table(segments, 1.5, 2.0), gain=0x10,
                 blend=(0x20, 15, 12), ctrl=ENABLE | UPDATE)
    width = 24
    height = 4
    period = [64]
    frames = []

    def normal(start):
        rows = textured(rng, width, height)
        case.reference(noisy_reference(rng, rows, 3.0))
        info = case.frame(start, rows, period)
        frames.append(info)
        return info

    def presented(info, row, column):
        starts = info["starts"]
        below = starts[row + 1] if row + 1 < height else info["virtual_end"] - width + 1
        return below + column + LATENCY - 1

    # random stalls that the FIFO absorbs
    info = normal(16)
    for row in range(height):
        first = presented(info, row, 0)
        for edge in rng.sample(range(first, first + width), 3):
            case.at(edge)["wb_ready"] = 0
        for edge in range(first + width, first + width + 30):
            case.at(edge)["wb_ready"] = int(rng.random() < 0.6)
    absorbed = info

    # An overflow in row 1 whose last filler is accepted at the edge that
    # presents the first pair of row 2: that pair keeps its data.
    info = normal(info["next"] + 40)
    stall = presented(info, 1, 6)
    case.fill("wb_ready", stall, presented(info, 2, 0) - width + 6, 0)
    boundary = len(frames) - 1

    # an overflow in a line, then a stall through a line end
    info = normal(info["next"] + 40)
    stall = presented(info, 1, 6)
    case.fill("wb_ready", stall, stall + 8, 0)
    stall = presented(info, 2, 18)
    case.fill("wb_ready", stall, presented(info, 3, 5), 0)
    edge = case.status_check(info["virtual_end"] + 80)

    # a stall from the last row through the vertical blanking and over the
    # first pair of the next frame
    info = normal(edge)
    following = normal(info["next"] + 120)
    stall = presented(info, height - 1, 10)
    case.fill("wb_ready", stall, presented(following, 0, 3), 0)
    edge = case.status_check(following["virtual_end"] + 80)

    # a stall through the vertical blanking that ends at the first pair
    info = normal(edge)
    following = normal(info["next"] + 120)
    stall = presented(info, height - 1, 5)
    case.fill("wb_ready", stall, presented(following, 0, 0), 0)

    # A stall in the last row leaves fillers (H-1, 17) to (H-1, 23). A second
    # stall holds one of them on the stream over the first pair of the next
    # frame: first with fillers behind it, released before the FIFO fills,
    # then the last one, released after the new frame has overflowed.
    for hold, resume in ((2, 2), (5, 5)):
        info = normal(following["next"] + 40)
        following = normal(info["next"] + 120)
        stall = presented(info, height - 1, 14)
        case.fill("wb_ready", stall, stall + 4, 0)
        end = presented(info, height - 1, width - 1)
        case.fill("wb_ready", end + hold, presented(following, 0, 0) + resume, 0)
    info = normal(following["next"] + 40)
    case.read(info["next"] + 40, STATUS)

    result = case.build()
    end = presented(absorbed, height - 1, width) + 30
    require(not flags_between(result, 0, end) & WB_OVERFLOW, "writeback: the absorbed stalls overflowed")
    require(len(result["wb"]) < len(frames) * width * height, "writeback: no fillers were dropped")
    first = (boundary * height + 2) * width
    require(result["wb"][first - 1][0] == 0 and result["wb"][first][0] != 0,
            "writeback: the fillers of row 1 did not end at the first beat of row 2")
    require(result["kept_fillers"] >= 2, f"writeback: {result['kept_fillers']} fillers held over a frame start")
    return case


# TABLES

def tables(segments):
    case = Case("tables", segments, seed=6)
    rng = case.rng
    width = 32
    height = 4
    period = [48]
    case.program(luma=extreme_table(rng, segments), chroma=extreme_table(rng, segments), gain=255,
                 blend=(255, 15, 15), ctrl=ENABLE | UPDATE)

    def frame(start):
        rows = textured(rng, width, height, noise=24.0, low=0, high=1023)
        case.reference(noisy_reference(rng, rows, 40.0))
        return case.frame(start, rows, period)

    def some_words(count):
        return {rng.randrange(segments): rng.getrandbits(32) for _ in range(count)}

    info = frame(16)

    # gain 0, weight 0, COUNT_MAX 0, RESET_LEVEL 0, with UPDATE
    edge = info["next"] + 20
    edge = case.program(edge, luma=some_words(3), chroma=some_words(3), gain=0, blend=(0, 0, 0),
                        ctrl=ENABLE | UPDATE)
    edge = case.read(edge, CTRL)
    info = frame(edge + 70)

    # new values without UPDATE: the next frame keeps the old ones
    edge = info["next"] + 20
    luma = some_words(4)
    edge = case.program(edge, luma=luma, chroma=some_words(4), gain=255, blend=(255, 7, 8), ctrl=ENABLE)
    index = next(iter(luma))
    edge = case.read(edge, LUMA + 4 * index)
    edge = case.read(edge, CTRL)
    info = frame(edge + 70)

    # UPDATE alone copies what was written before
    edge = case.write(info["next"] + 20, CTRL, ENABLE | UPDATE)
    info = frame(edge + 70)

    # gain 1, weight 1, RESET_LEVEL 15, and words past the table
    edge = info["next"] + 20
    edge = case.program(edge, luma=some_words(6), chroma=some_words(6), gain=1, blend=(1, 15, 15),
                        ctrl=ENABLE | UPDATE)
    edge = case.write(edge, CHROMA + 4 * segments, 0x12345678)
    edge = case.read(edge, LUMA + 4 * segments)
    info = frame(edge + 70)

    # Sigma of 40 to 250 codes with gains of 128 and above. Each probe pair
    # differs from its reference in one component by an amount that puts
    # d x gain / sigma between 1 and 16 over a quiet picture, so the level of
    # that component alone sets the mask around it and every bit of the
    # product and the division reaches the written-back confidence.
    luma = [table_word(rng.randint(640, 4000), rng.randint(-300, 300)) for _ in range(segments)]
    chroma = [table_word(rng.randint(640, 4000), rng.randint(-300, 300)) for _ in range(segments)]

    def probe_frame(start, gain):
        rows = []
        references = []
        for row in range(height):
            pairs = []
            beats = []
            for column in range(width):
                reference = [rng.randint(0, 1023) for _ in range(4)]
                current = [clip(value + rng.randint(-1, 1)) for value in reference]
                if column % 3 == row % 3:
                    component = rng.choice((0, 1, 1, 2, 3, 3))
                    level = reference[component]
                    sigma = sigma_lookup(level, luma if component < 2 else chroma, segments)
                    low = -(-sigma // gain)
                    high = max(low, min(16 * sigma // gain, max(level, 1023 - level)))
                    difference = rng.randint(low, high)
                    current[component] = level + difference if level + difference <= 1023 else level - difference
                state = join_state(rng.randint(0, 15), rng.randint(0, 15), rng.randint(0, 15), rng.randint(0, 15))
                pairs.append(join_pair(current))
                beats.append(join_pair(reference) | (state << 40))
            rows.append(pairs)
            references.append(beats)
        case.reference(references)
        return case.frame(start, rows, period)

    edge = case.program(info["next"] + 20, luma=luma, chroma=chroma, gain=255, blend=(0x18, 15, 15),
                        ctrl=ENABLE | UPDATE)
    info = probe_frame(edge + 70, 255)
    edge = case.program(info["next"] + 20, gain=0x9C, ctrl=ENABLE | UPDATE)
    info = probe_frame(edge + 70, 0x9C)

    # smooth tables again, with a mid-range gain and weight
    edge = info["next"] + 20
    edge = case.program(edge, luma=smooth_table(segments, 1.0, 6.0), chroma=smooth_table(segments, 0.5, 3.0),
                        gain=0x30, blend=(0x11, 9, 6), ctrl=ENABLE | UPDATE)
    info = frame(edge + 70)
    case.read(info["next"] + 40, STATUS)
    case.read(info["next"] + 80, CTRL)
    case.build()
    return case


# CORE RESET

def core_reset(segments):
    case = Case("core_reset", segments, seed=7)
    rng = case.rng
    width = 40
    height = 5
    period = [60]
    luma = [table_word(rng.randint(8, 200), rng.randint(-8, 40)) for _ in range(segments)]
    chroma = [table_word(rng.randint(8, 200), rng.randint(-8, 40)) for _ in range(segments)]
    case.program(luma=luma, chroma=chroma, gain=rng.randint(1, 255),
                 blend=(rng.randint(0, 255), rng.randint(1, 15), rng.randint(1, 15)), ctrl=ENABLE | UPDATE)

    def rows_and_reference(lines=height):
        rows = textured(rng, width, lines, noise=5.0)
        case.reference(noisy_reference(rng, rows, 6.0))
        return rows

    # a frame that sets REF_MISSING and WB_OVERFLOW
    rows = rows_and_reference()
    info = case.frame(16, rows, period)
    case.fill("ref_en", info["starts"][2] + 10, info["starts"][2] + 16, 0)
    stall = info["starts"][3] + LATENCY - 1 + 4
    case.fill("wb_ready", stall, stall + 10, 0)
    case.read(info["virtual_end"] + 60, STATUS)

    # a frame cut by the reset, with a write-back stall and beats in flight
    rows = rows_and_reference()
    marks = {}
    cut = case.frame(info["next"] + 200, rows, period)
    reset_edge = cut["starts"][3] + 6
    case.fill("wb_ready", cut["starts"][2] + LATENCY + 2, reset_edge + RESET_CYCLES, 0)
    case.fill("ref_en", cut["starts"][3] + 1, reset_edge + RESET_CYCLES, 0)
    for edge in range(reset_edge, cut["eof"] + 1):
        case.at(edge).update(valid=0, sof=0, eol=0, eof=0, data=0)
    first = case.reset(reset_edge)

    # the first sof at the first edge that can take it, with reset values
    marks["after_reset"] = len(case.beats)
    rows = rows_and_reference(4)
    info = case.frame(first, rows, period)
    edge = case.read(first + 40, STATUS)
    edge = case.read(edge, CTRL)
    edge = case.read(edge, MOTION)
    edge = case.read(edge, BLEND)
    edge = case.read(edge, LUMA + 4 * 3)
    edge = case.read(edge, CHROMA + 4 * (segments - 1))
    edge = case.program(edge, gain=0x1C, blend=(0x40, 10, 9), ctrl=ENABLE | UPDATE)

    rows = rows_and_reference()
    info = case.frame(max(info["next"], edge + 70) + 20, rows, period)
    case.read(info["next"] + 40, STATUS)

    result = case.build()
    sent = sum(1 for edge in result["accepted"] if edge < reset_edge)
    keep = min(sent + 6, marks["after_reset"])
    del case.beats[keep:marks["after_reset"]]
    result = case.build()
    require(result["sofs"][2] == first, "core_reset: the first sof after reset was not taken at E3")
    return case


# REALIGNMENT

REFERENCE_LEAD = 40        # edges from the first offer of a reference frame to the sof of its frame


# Reference frame k carries count 1 + k % 14 and confidence 2 (k // 14 % 8)
# in every beat. With motion 0 the written-back count is one more and the
# confidence 8 + k // 14 % 8, so each written-back pair names the reference
# frame that it used. Count 1 with confidence 8 is a pair without one.
def label_state(label):
    count = 1 + label % 14
    confidence = 2 * (label // 14 % 8)
    return join_state(count, confidence, count, confidence)


def used_label(state):
    count, confidence = state & 15, (state >> 4) & 15
    if (count, confidence) == (1, 8):
        return None
    return count - 2 + 14 * (confidence - 8)


# output pair (row, column) of a whole frame by the edge of its pair below
def output_positions(info, width):
    places = {}
    starts = info["starts"]
    for row, start in enumerate(starts[1:]):
        for column in range(width):
            places[start + column] = (row, column)
    for column in range(width):
        places[info["virtual_end"] - width + 1 + column] = (len(starts) - 1, column)
    return places


# A DMA that offers beat j from edge windows[j] on, once beat j-1 is taken,
# whenever the FIFO takes a beat. The model reads the stimulus one edge at a
# time and a beat only when it accepts it, so the offer at each edge can
# follow what was accepted before it. The offers go into the case, and an
# ordinary build must then accept the beats at the same edges.
class PacedBeats(list):
    def __init__(self, beats):
        super().__init__(beats)
        self.taken = 0

    def __getitem__(self, index):
        self.taken = max(self.taken, index + 1)
        return super().__getitem__(index)


class PacedStimulus(list):
    def __init__(self, case, beats, windows):
        super().__init__(case.cycles)
        self.beats = beats
        self.windows = windows

    def __getitem__(self, edge):
        cycle = super().__getitem__(edge)
        taken = self.beats.taken
        cycle["ref_en"] = int(taken < len(self.windows) and edge >= self.windows[taken])
        return stim_word(**cycle)


def paced_build(case, windows):
    beats = PacedBeats(case.beats)
    paced = Model(case.segments).run(PacedStimulus(case, beats, windows), beats, case.ordered_operations())
    result = case.build()
    require(result["accepted"] == paced["accepted"] and len(result["accepted"]) == len(case.beats),
            f"{case.name}: the paced DMA schedule does not replay")
    return result


def realign(segments):
    case = Case("realign", segments, seed=8)
    rng = case.rng
    settings = {"gain": 0, "ctrl": ENABLE | UPDATE}
    case.program(luma=smooth_table(segments, 2.0, 3.0), chroma=smooth_table(segments, 1.5, 2.0), **settings)
    frames = []            # pixel frames in edge order
    references = []        # reference frames in stream order
    positions = {}         # edge of the pair below -> (frame, output row, column)
    scenarios = {}         # scenario -> frame number -> index in frames
    faults = []            # edges of the pairs that may set RASTER_ERROR
    resets = []

    # The label of a frame is its index in frames. The DMA offers the frame's
    # reference frame from its window on, or from edge 0 when it has none.
    def record(scenario, number, start, sent):
        label = len(frames)
        frames.append({"scenario": scenario, "number": number, "start": start, "own": label if sent else None})
        scenarios.setdefault(scenario, {})[number] = label
        return label

    def send(rows, label, window, tuser=True):
        first = len(case.beats)
        for row_index, row in enumerate(rows):
            for column, data in enumerate(row):
                components = [clip(value + rng.randint(-6, 6)) for value in split_pair(data)]
                tdata = join_pair(components) | (label_state(label) << 40)
                case.beats.append((tdata, int(tuser and row_index == 0 and column == 0),
                                   int(column == len(row) - 1)))
        references.append({"label": label, "first": first, "stop": len(case.beats), "window": window or 0})

    def pixel(scenario, number, start, width, height, period, sent=True, window=None, tuser=True, sof=True):
        label = record(scenario, number, start, sent)
        rows = textured(rng, width, height, noise=4.0)
        if sent:
            send(rows, label, window, tuser)
        info = case.frame(start, rows, [period])
        for edge, place in output_positions(info, width).items():
            positions[edge] = (label,) + place
        if not sof:
            case.at(start)["sof"] = 0
            faults.append((start, info["eof"]))
        return info

    def restart(edge):
        resets.append(edge)
        first = case.reset(edge)
        return case.program(first + 20, **settings) + 70

    def close(info):
        edge = case.read(info["next"] + 20, STATUS)
        return restart(edge + 80)

    # a) Frames 0 to 5 with line periods of W + 8 and W + 30. Reference frame
    # 1 has no tuser, and the DMA offers beats as fast as the FIFO takes them.
    edge = 16
    for number, (width, blanking) in enumerate(((16, 8), (10, 30), (24, 8), (13, 30), (20, 30), (11, 8))):
        info = pixel("a", number, edge, width, 5, width + blanking, tuser=number != 1)
        edge = info["next"] + 3 * width + 60
    edge = close(info)

    # Frames of b) to f): 12 pairs by 2 lines, a line period of 20 and 80
    # cycles of vertical blanking beyond the minimum. The DMA starts each
    # reference frame 40 cycles before the sof of its frame.
    def small(scenario, number, edge, **options):
        options.setdefault("window", edge - REFERENCE_LEAD)
        return pixel(scenario, number, edge, 12, 2, 20, **options)

    # b) no reference frame for frame 2, later none for frames 6 and 7
    for number in range(1, 11):
        info = small("b", number, edge, sent=number not in (2, 6, 7))
        edge = info["next"] + 80
    edge = close(info)

    # c) pixel frame 2 without sof, its reference frame sent as usual
    for number in range(1, 6):
        info = small("c", number, edge, sof=number != 2)
        edge = info["next"] + 80
    edge = close(info)

    # d) pixel frame 2 without sof and without a reference frame
    for number in range(1, 5):
        info = small("d", number, edge, sof=number != 2, sent=number != 2)
        edge = info["next"] + 80
    edge = close(info)

    # e) A sof at column 6 of line 1 of frame 2 aborts it and starts frame 3,
    # which the raster does not take. The DMA sends a reference frame for
    # every pixel frame, and then only for each stored frame, which leaves
    # out frame 3.
    for scenario in ("e", "e stored"):
        for number in range(1, 7):
            if number == 2:
                rows = textured(rng, 12, 2, noise=4.0)
                label = record(scenario, 2, edge, True)
                send(rows, label, edge - REFERENCE_LEAD)
                case.line(edge, rows[0], sof=True)
                case.line(edge + 20, rows[1][:6], eol=False)
                for column in range(6):
                    positions[edge + 20 + column] = (label, 0, column)
                edge += 26
            elif number == 3:
                info = small(scenario, 3, edge, sent=scenario == "e")
                faults.append((edge, info["eof"]))
                edge = info["next"] + 80
            else:
                info = small(scenario, number, edge)
                edge = info["next"] + 80
        edge = close(info)

    # f) the tuser beat of frame 2 offered one edge after its sof
    for number in range(1, 4):
        window = edge + 1 if number == 2 else edge - REFERENCE_LEAD
        info = small("f", number, edge, window=window)
        edge = info["next"] + 80
    edge = close(info)

    # g) The first reference frame after the reset has no tuser, and the DMA
    # offers beats as fast as the FIFO takes them from the end of the reset.
    opened = edge - 60
    for number in range(1, 6):
        info = pixel("g", number, edge, 12, 2, 20, window=opened, tuser=number != 1)
        edge = info["next"] + 80
    edge = close(info)

    # i) Frames of 17 pairs by 2 lines, a line period of W + 8 and 3WH + 60
    # cycles of vertical blanking beyond the minimum. Reference frame 1 has no
    # tuser and comes right after frame 0. The DMA then offers nothing until
    # the tuser beat of reference frame 2, which it offers at the edge that
    # samples the eof pair of frame 1, so that the beat leaves with that
    # pair's match, and from there reference frames 2 to 6 as fast as the
    # FIFO takes them.
    opened = edge - 60
    for number in range(0, 7):
        if number == 1:
            window = info["eof"] + 1
        elif number >= 2:
            window = tuser_edge
        else:
            window = opened
        info = pixel("i", number, edge, 17, 2, 25, window=window, tuser=number != 1)
        if number == 1:
            tuser_edge = info["eof"]
        edge = info["next"] + 3 * 17 * 2 + 60
    edge = close(info)

    # j) Frame 2 is one pair with sof, eol and eof, which the raster aborts.
    # Its one-beat reference frame has no tuser and comes after frame 1. The
    # tuser beat of reference frame 3 waits at the FIFO head for that pair,
    # and the DMA offers reference frames 3 to 6 as fast as the FIFO takes
    # them.
    for number in range(1, 7):
        if number == 2:
            rows = textured(rng, 1, 1, noise=4.0)
            label = record("j", 2, edge, True)
            send(rows, label, info["eof"] + 1, tuser=False)
            case.line(edge, rows[0], sof=True, eof=True)
            faults.append((edge, edge))
            ahead = edge - 10
            edge += 80
        else:
            info = small("j", number, edge, **({"window": ahead} if number > 2 else {}))
            edge = info["next"] + 80
    edge = close(info)

    # h) A core reset in line 2 of a frame of 4 lines whose reference frame
    # ends after line 1, so the beat count stands at line 2 when the reset
    # clears it, and the first frame after the reset has 2 lines.
    rows = textured(rng, 12, 4, noise=4.0)
    label = record("h", 0, edge, True)
    send(rows[:2], label, edge - REFERENCE_LEAD)
    cut = case.frame(edge, rows, [20])
    for place_edge, place in output_positions(cut, 12).items():
        positions[place_edge] = (label,) + place
    cut_edge = cut["starts"][2] + 9
    for stopped in range(cut_edge, cut["eof"] + 1):
        case.at(stopped).update(valid=0, sof=0, eol=0, eof=0, data=0)
    case.fill("wb_ready", cut_edge, cut_edge + RESET_CYCLES, 0)
    edge = restart(cut_edge)
    for number in range(1, 4):
        info = small("h", number, edge)
        edge = info["next"] + 80
    case.read(info["next"] + 20, STATUS)

    windows = []
    for reference in references:
        windows += [reference["window"]] * (reference["stop"] - reference["first"])
    result = paced_build(case, windows)
    accepted = result["accepted"]

    # the reference frame of every written-back pair
    require(len(result["wb"]) == len(result["pix"]), "realign: write-back beats and output pairs differ in number")
    used = [{} for _ in frames]
    for pix, beat in zip(result["pix"], result["wb"]):
        label, row, column = positions[pix[1]]
        state = (beat[0] >> 40) & 0xFFFF
        require(state >> 8 == state & 0xFF, f"realign: the pixels of pair ({row}, {column}) of frame {label} differ")
        used[label][(row, column)] = used_label(state & 0xFF)

    def name(scenario, number):
        return f"realign {scenario}: frame {number}"

    def own(scenario, numbers):
        for number in numbers:
            label = scenarios[scenario][number]
            require(used[label] and set(used[label].values()) == {label},
                    f"{name(scenario, number)} does not have its own reference frame")

    def without(scenario, numbers):
        for number in numbers:
            label = scenarios[scenario][number]
            require(used[label] and set(used[label].values()) == {None},
                    f"{name(scenario, number)} has a reference frame")

    def untaken(scenario, number):
        require(not used[scenarios[scenario][number]], f"{name(scenario, number)} was taken")

    own("a", [0, 3, 4, 5])
    own("b", [1, 4, 5, 9, 10])
    without("b", [2, 6, 7])
    own("c", [1, 4, 5])
    untaken("c", 2)
    own("d", [1, 3, 4])
    untaken("d", 2)
    for scenario in ("e", "e stored"):
        own(scenario, [1, 5, 6])
        untaken(scenario, 3)
    stored = [number for number, label in scenarios["e stored"].items() if (0, 0) in used[label]]
    require(stored == [1, 2, 4, 5, 6], f"realign e stored: frames {stored} stored")

    late = scenarios["f"][2]
    first = next(reference["first"] for reference in references if reference["label"] == late)
    require(accepted[first] == frames[late]["start"] + 1,
            "realign f: the tuser beat of frame 2 is not taken one edge after its sof")
    require({used[late][place] for place in used[late] if place[0] == 0} == {None}
            and {used[late][place] for place in used[late] if place[0] > 0} == {late},
            "realign f: frame 2 keeps the late tuser beat or loses more than line 0")
    own("f", [1, 3])
    own("g", [3, 4, 5])
    own("h", [1, 2, 3])
    own("i", [0, 3, 4, 5, 6])
    own("j", [1, 4, 5, 6])
    untaken("j", 2)
    late = scenarios["i"][2]
    first = next(reference["first"] for reference in references if reference["label"] == late)
    require(accepted[first] == tuser_edge,
            "realign i: the tuser beat of reference frame 2 is not taken at the eof pair of frame 1")

    for reset in resets:
        taken = [reference for reference in references if frames[reference["label"]]["start"] < reset]
        require(accepted[taken[-1]["stop"] - 1] < reset, f"realign: beats before the core reset at {reset} not taken")
    for edge, events in result["flags"]:
        require(not events & RASTER_ERROR or any(start < edge <= stop + 1 for start, stop in faults),
                f"realign: RASTER_ERROR at edge {edge}")
    for start, _ in faults:
        require(flags_between(result, start + 1, start + 2) & RASTER_ERROR,
                f"realign: the pair at edge {start} did not set RASTER_ERROR")
    return case


# FILLERS

def filler(segments):
    case = Case("filler", segments, seed=9)
    rng = case.rng
    width = 40
    height = 9
    period = [80]
    sigma = [table_word(8 * 16, 0)] * segments
    case.program(luma=sigma, chroma=sigma, gain=0x10, ctrl=ENABLE | UPDATE)
    scene = textured(rng, width, height, noise=0.0)
    size = width * height

    def shaken():
        return [[join_pair([clip(value + rng.randint(-3, 3)) for value in split_pair(pair)]) for pair in row]
                for row in scene]

    # The frame store returns each frame's write-back as the next reference.
    frames = []
    edge = 16
    for index in range(6):
        rows = shaken()
        if index == 0:
            case.reference(copy_reference(rows))
        else:
            case.beats += [("wb", (index - 1) * size + position) for position in range(size)]
        info = case.frame(edge, rows, period)
        frames.append((rows, info))
        edge = info["next"] + 40

        # a stall in the fifth frame while output pairs (4, 10) to (4, 15) are shown
        if index == 4:
            stall = info["starts"][5] + 10 + LATENCY
            case.fill("wb_ready", stall, stall + 6, 0)
            edge = case.status_check(edge)
    case.read(edge + 40, STATUS)
    result = case.build()

    require(len(result["wb"]) == len(frames) * size, "filler: write-back beats were dropped")
    fillers = {(4, column) for column in range(14, width)}
    written = [result["wb"][4 * size + position] for position in range(size)]
    found = {divmod(position, width) for position, beat in enumerate(written) if beat[0] & (2**56 - 1) == 0}
    require(found == fillers, f"filler: the fifth frame has fillers at {sorted(found)}")

    rows, info = frames[5]
    places = output_positions(info, width)
    for pix, beat in zip(result["pix"][5 * size:], result["wb"][5 * size:]):
        row, column = places[pix[1]]
        state = (beat[0] >> 40) & 0xFFFF
        counts = (state & 15, (state >> 8) & 15)
        if (row, column) in fillers:
            require(counts == (1, 1) and pix[5] == rows[row][column],
                    f"filler: pair ({row}, {column}) of the sixth frame does not restart unfiltered")
        else:
            require(counts == (6, 6), f"filler: pair ({row}, {column}) of the sixth frame lost its history")
    require(not flags_between(result, info["starts"][0], result["edges"]) & REF_MISSING,
            "filler: a filler returned as a reference set REF_MISSING")
    return case


CASES = {"workload": workload, "raster": raster, "raster_period": raster_period, "reference": reference,
         "writeback": writeback, "tables": tables, "core_reset": core_reset, "realign": realign, "filler": filler}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", type=int, default=32)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    arguments = parser.parse_args()
    text = f"--segments {arguments.segments}"
    for name in arguments.case or CASES:
        try:
            case = CASES[name](arguments.segments)
        except ModelError as error:
            sys.exit(f"gen_cases: {name}: {error}")
        case.save(arguments.out, text)
        result = case.result
        print(f"{name}: {len(case.stim)} edges, {len(result['pix'])} output pairs, "
              f"{len(result['wb'])} write-back beats, {len(case.beats)} reference beats, "
              f"{len(result['apb'])} APB operations")


if __name__ == "__main__":
    main()
