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

    def build(self, strict=True):
        stim = [stim_word(**cycle) for cycle in self.cycles]
        timed = sorted((operation for operation in self.operations if not operation["setup"]),
                       key=lambda operation: operation["start"])
        operations = [operation for operation in self.operations if operation["setup"]] + timed
        self.result = Model(self.segments).run(stim, self.beats, operations, strict=strict)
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

def realignment(name, segments, seed, stored):
    case = Case(name, segments, seed=seed)
    rng = case.rng
    case.program(luma=smooth_table(segments, 2.0, 3.0), chroma=smooth_table(segments, 1.5, 2.0), gain=0x14,
                 blend=(0x28, 14, 11), ctrl=ENABLE | UPDATE)
    width = 24
    height = 4
    period = 40
    lead = 1               # edges from the offer of a beat to its pair
    store = {}             # (row, column) -> the frame store's beat
    written = []           # position of each write-back beat
    frames = []            # last pair edge of each pixel frame
    offers = []            # earliest offer edge of each beat
    faults = []

    def image(lines=height):
        return textured(rng, width, lines, noise=4.0)

    def loose(pairs):
        return noisy_reference(rng, [pairs], 4.0)[0]

    # The frame store holds the write-back of each position from the last
    # stored frame that reached it.
    def reference_rows(rows):
        if not stored:
            return noisy_reference(rng, rows, 4.0)
        if not store:
            return copy_reference(rows)
        return [[store[(row, column)] for column in range(width)] for row in range(len(rows))]

    # A beat whose markers a fault changes carries data of its own, which no
    # pair can use.
    def marked(item, pair, tuser, tlast):
        if isinstance(item, tuple):
            item = loose([pair])[0]
        return (item, tuser, tlast)

    # The DMA is paced by the pixels. It offers beat c of line r no earlier
    # than one edge before pair c of that line, and a reference frame no
    # earlier than the edge after the last pair of the frame before, so an
    # unpacker that discards beats faster, as release 1.1's does after a
    # fault, cannot draw the next reference frame in early.
    def send(beat_rows, start, late=None):
        release = frames[-1] + 1 if frames else 0
        for row_index, row in enumerate(beat_rows):
            for column, item in enumerate(row):
                if not isinstance(item, tuple):
                    item = (item, int(row_index == 0 and column == 0), int(column == len(row) - 1))
                case.beats.append(item)
                edge = start + row_index * period + column - lead
                if late and row_index == late[0] and column >= late[1]:
                    edge += late[2]
                offers.append(max(edge, release))

    def send_per_pixel(rows, start):
        if not stored:
            send(reference_rows(rows), start)

    def keep(lines):
        for row in range(lines):
            for column in range(width):
                store[(row, column)] = ("wb", len(written))
                written.append((row, column))

    def taken_frame(start, rows, beat_rows, late=None):
        send(beat_rows, start, late)
        info = case.frame(start, rows, [period])
        frames.append(info["eof"])
        keep(height)
        return info

    def clean(start):
        rows = image()
        return taken_frame(start, rows, reference_rows(rows))

    # two clean frames after each fault
    def fault(label, start, lossy=None):
        faults.append({"name": label, "start": start, "last": frames[-1], "lossy": lossy})
        info = clean(frames[-1] + period + SOF_SPACING + 30)
        return clean(info["next"] + 20)

    # clean start
    edge = 16
    for _ in range(3):
        info = clean(edge)
        edge = info["next"] + 20
    case.read(edge, STATUS)
    edge += 120

    # sof where line 2 of an open frame would start
    rows = image()
    send(reference_rows(rows), edge)
    case.line(edge, rows[0], sof=True)
    frames.append(case.line(edge + period, rows[1]) - 1)
    keep(1)
    rows = image()
    send_per_pixel(rows, edge + 2 * period)
    info = case.frame(edge + 2 * period, rows, [period])
    frames.append(info["eof"])
    info = fault("early sof", edge)
    edge = info["next"] + 20

    # reference frame without tuser
    rows = image()
    beat_rows = reference_rows(rows)
    beat_rows[0][0] = marked(beat_rows[0][0], rows[0][0], 0, 0)
    taken_frame(edge, rows, beat_rows)
    info = fault("tuser missing", edge, lossy=True)

    # sof while the flush row of the frame before is pending
    rows = image()
    start = info["virtual_end"] + 5
    send_per_pixel(rows, start)
    frames.append(case.frame(start, rows, [period])["eof"])
    info = fault("refused sof", start)
    edge = info["next"] + 20

    # a cycle without a pair in line 0
    rows = image()
    send_per_pixel(rows, edge)
    case.line(edge, rows[0][:10], sof=True, eol=False)
    case.line(edge + 11, rows[0][10:])
    for row in range(1, height):
        last = case.line(edge + row * period, rows[row], eof=row == height - 1) - 1
    frames.append(last)
    info = fault("first line aborted", edge)
    edge = info["next"] + 20

    # one-line frame
    rows = image(1)
    send_per_pixel(rows, edge)
    frames.append(case.line(edge, rows[0], sof=True, eof=True) - 1)
    info = fault("one line", edge)
    edge = info["next"] + 20

    # DMA eight edges late from pair 6 of line 2
    rows = image()
    taken_frame(edge, rows, reference_rows(rows), late=(2, 6, 8))
    info = fault("DMA late", edge, lossy=True)
    edge = info["next"] + 20

    # short and long reference lines
    rows = image()
    beat_rows = reference_rows(rows)
    beat_rows[1] = beat_rows[1][:17] + [marked(beat_rows[1][17], rows[1][17], 0, 1)]
    taken_frame(edge, rows, beat_rows)
    info = fault("short line", edge, lossy=True)
    edge = info["next"] + 20
    rows = image()
    beat_rows = reference_rows(rows)
    extra = loose(rows[3][:3])
    beat_rows[2] = (beat_rows[2][:-1] + [marked(beat_rows[2][-1], rows[2][-1], 0, 0)]
                    + [(extra[0], 0, 0), (extra[1], 0, 0), (extra[2], 0, 1)])
    taken_frame(edge, rows, beat_rows)
    info = fault("long line", edge, lossy=True)
    edge = info["next"] + 20

    # short and long reference frames
    rows = image()
    taken_frame(edge, rows, reference_rows(rows)[:height - 2])
    info = fault("short frame", edge, lossy=True)
    edge = info["next"] + 20
    rows = image()
    taken_frame(edge, rows, reference_rows(rows) + [loose(rows[0])])
    info = fault("long frame", edge, lossy=False)
    edge = info["next"] + 20

    # tlast lost at the end of line 1, then an extra tlast in the last line
    rows = image()
    beat_rows = reference_rows(rows)
    beat_rows[1][-1] = marked(beat_rows[1][-1], rows[1][-1], 0, 0)
    taken_frame(edge, rows, beat_rows)
    info = fault("tlast lost", edge, lossy=True)
    edge = info["next"] + 20
    rows = image()
    beat_rows = reference_rows(rows)
    beat_rows[3][20] = marked(beat_rows[3][20], rows[3][20], 0, 1)
    taken_frame(edge, rows, beat_rows)
    info = fault("extra tlast", edge, lossy=True)
    edge = info["next"] + 20

    # three beats lost inside line 1
    rows = image()
    beat_rows = reference_rows(rows)
    beat_rows[1] = beat_rows[1][:8] + beat_rows[1][11:]
    taken_frame(edge, rows, beat_rows)
    info = fault("beats lost", edge, lossy=True)
    case.read(info["next"] + 20, STATUS)

    # offer edges
    schedule = []
    for offer in offers:
        schedule.append(max(offer, schedule[-1] + 1) if schedule else offer)
    case.at(schedule[-1])
    case.fill("ref_en", 0, len(case.cycles), 0)
    for edge in schedule:
        case.at(edge)["ref_en"] = 1
    result = case.build()
    require(result["accepted"] == schedule, f"{name}: the FIFO held back a reference beat")

    positions = []
    row, column, line_end = 0, 0, False
    for _, _, sof, eol, _, _ in result["pix"]:
        if sof:
            row, column = 0, 0
        elif line_end:
            row, column = row + 1, 0
        else:
            column += 1
        line_end = eol
        positions.append((row, column))
    require(len(result["wb"]) == len(positions) and positions == written,
            f"{name}: the write-back stream does not hold the stored positions")

    starts = [fault_mark["start"] for fault_mark in faults] + [result["edges"]]
    require(not flags_between(result, 0, starts[0] + 1) & REF_MISSING,
            f"{name}: a frame before the first fault lost its reference")
    for index, fault_mark in enumerate(faults):
        label = fault_mark["name"]
        after = [sof for sof in result["sofs"] if sof > fault_mark["last"]]
        require(len(after) >= 2 and not flags_between(result, after[1] + 1, starts[index + 1] + 1) & REF_MISSING,
                f"{name}: a frame from the second after the {label} fault lost its reference")
        if fault_mark["lossy"] is not None:
            missing = flags_between(result, fault_mark["start"] + 1, fault_mark["last"] + 2) & REF_MISSING
            require(bool(missing) == fault_mark["lossy"],
                    f"{name}: the {label} frame {'lost' if missing else 'kept'} its reference")
    return case


def realign(segments):
    return realignment("realign", segments, seed=8, stored=False)


def realign_stored(segments):
    return realignment("realign_stored", segments, seed=9, stored=True)


CASES = {"workload": workload, "raster": raster, "raster_period": raster_period, "reference": reference,
         "writeback": writeback, "tables": tables, "core_reset": core_reset, "realign": realign,
         "realign_stored": realign_stored}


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
