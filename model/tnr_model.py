from collections import deque

# CONSTANTS
LATENCY = 14
REF_DEPTH = 4
WB_DEPTH = 4
MIN_WIDTH = 8
MAX_WIDTH = 1024
SOF_SPACING = 18
LINE_GAP = 9
MAX_LINE_PERIOD = 65535
SEGMENTS_RANGE = range(32, 97)
RESET_RELEASE = 2          # edges E1 and E2 still in reset
APB_WINDOW = 100           # edges within which an APB operation lands
APB_SPACING = 40
APB_RESET_GAP = 20         # edges from a core reset to the next APB operation

# REGISTER MAP
CTRL = 0x000
STATUS = 0x004
MOTION = 0x008
BLEND = 0x00C
INFO = 0x010
LUMA = 0x400
CHROMA = 0x800

ENABLE = 1
UPDATE = 2
REF_MISSING = 1
WB_OVERFLOW = 2
RASTER_ERROR = 4

RESET_VALUES = {"enable": 0, "gain": 0x10, "weight": 0x20, "count_max": 15, "reset_level": 12}


class ModelError(Exception):
    pass


# ARITHMETIC
# These work on Python integers and on NumPy integer arrays alike, so the
# unit tests can sweep whole ranges through the same code.

def minimum(a, b):
    return a + (b < a) * (b - a)


def maximum(a, b):
    return a + (b > a) * (b - a)


def signed16(value):
    return ((value & 0xFFFF) ^ 0x8000) - 0x8000


def segment_position(level, segments):
    scaled = level * segments
    return scaled >> 10, (scaled >> 4) & 63


def sigma_lookup(level, table, segments):
    segment, fraction = segment_position(level, segments)
    word = table[segment]
    base = word & 0xFFFF
    slope = signed16(word >> 16)
    sigma = base + ((slope * fraction) >> 6)
    return minimum(maximum(sigma, 1), 65535)


def quotient(numerator, sigma):
    saturated = numerator >= (sigma << 4)
    remainder = numerator
    result = 0
    for bit in (3, 2, 1, 0):
        trial = sigma << bit
        take = remainder >= trial
        remainder = remainder - take * trial
        result = result + take * (1 << bit)
    return result + saturated * (15 - result)


def quotient_exact(numerator, sigma):
    return minimum(numerator // sigma, 15)


def component_level(current, reference, table, segments, gain):
    difference = abs(current - reference)
    return quotient(difference * gain, sigma_lookup(reference, table, segments))


def gain_factor(count, mask, weight):
    base = (256 + ((count + 1) >> 1)) // (count + 1)
    pull = minimum(mask * weight, 256)
    return base + (((256 - base) * pull) >> 8)


def blend(current, reference, factor):
    return reference + ((factor * (current - reference) + 128) >> 8)


def next_count(count, mask, count_max, reset_level):
    return (mask < reset_level) * minimum(count + 1, count_max)


def next_confidence(confidence, mask):
    return (confidence + (15 - mask) + 1) >> 1


# PAIR AND BEAT FORMATS

def split_pair(word):
    return [(word >> (10 * index)) & 0x3FF for index in range(4)]


def join_pair(components):
    word = 0
    for index, value in enumerate(components):
        word |= (value & 0x3FF) << (10 * index)
    return word


def split_state(state):
    return state & 15, (state >> 4) & 15, (state >> 8) & 15, (state >> 12) & 15


def join_state(count0, confidence0, count1, confidence1):
    return count0 | (confidence0 << 4) | (count1 << 8) | (confidence1 << 12)


def pair_levels(current, reference, params, segments):
    cur = split_pair(current)
    ref = split_pair(reference)
    tables = (params["luma"], params["luma"], params["chroma"], params["chroma"])
    levels = [component_level(cur[j], ref[j], tables[j], segments, params["gain"]) for j in range(4)]
    chroma = max(levels[2], levels[3])
    return max(levels[0], chroma), max(levels[1], chroma)


def blend_pair(current, reference, state, mask0, mask1, params):
    cur = split_pair(current)
    ref = split_pair(reference)
    count0, confidence0, count1, confidence1 = split_state(state)
    weight = params["weight"]
    luma0 = gain_factor(count0, mask0, weight)
    luma1 = gain_factor(count1, mask1, weight)
    chroma = gain_factor(min(count0, count1), max(mask0, mask1), weight)
    factors = (luma0, luma1, chroma, chroma)
    pair = join_pair([blend(cur[j], ref[j], factors[j]) for j in range(4)])
    count_max = params["count_max"]
    reset_level = params["reset_level"]
    new_state = join_state(next_count(count0, mask0, count_max, reset_level),
                           next_confidence(confidence0, mask0),
                           next_count(count1, mask1, count_max, reset_level),
                           next_confidence(confidence1, mask1))
    return pair, new_state


# STIMULUS WORD

def stim_word(valid=0, sof=0, eol=0, eof=0, data=0, ref_en=0, wb_ready=1, reset=0):
    return (valid | (sof << 1) | (eol << 2) | (eof << 3) | ((data & (2**40 - 1)) << 4)
            | (ref_en << 44) | (wb_ready << 45) | (reset << 46))


def decode_stim(word):
    return {"valid": word & 1, "sof": (word >> 1) & 1, "eol": (word >> 2) & 1, "eof": (word >> 3) & 1,
            "data": (word >> 4) & (2**40 - 1), "ref_en": (word >> 44) & 1, "wb_ready": (word >> 45) & 1,
            "reset": (word >> 46) & 1}


IDLE_WORD = stim_word()


# REGISTER FILE

class Registers:
    def __init__(self, segments):
        self.segments = segments
        self.shadow_tables = {"luma": [None] * segments, "chroma": [None] * segments}
        self.active_tables = {"luma": [None] * segments, "chroma": [None] * segments}
        self.reset()

    def reset(self):
        self.shadow = dict(RESET_VALUES)
        self.active = dict(RESET_VALUES)
        self.update = False
        self.status = 0

    def copy(self):
        self.active = dict(self.shadow)
        for name in self.shadow_tables:
            self.active_tables[name] = list(self.shadow_tables[name])
        self.update = False

    def params(self):
        params = dict(self.active)
        params["luma"] = tuple(self.active_tables["luma"])
        params["chroma"] = tuple(self.active_tables["chroma"])
        return params

    def decode(self, address):
        address &= 0xFFC
        if address in (CTRL, STATUS, MOTION, BLEND, INFO):
            return address, None
        for base, name in ((LUMA, "luma"), (CHROMA, "chroma")):
            index = (address - base) >> 2
            if base <= address < base + 0x400 and index < self.segments:
                return name, index
        return None, None

    def read(self, address):
        target, index = self.decode(address)
        if target is None:
            return 0, True
        if target == CTRL:
            return self.shadow["enable"] | (UPDATE if self.update else 0), False
        if target == STATUS:
            return self.status, False
        if target == MOTION:
            return self.shadow["gain"], False
        if target == BLEND:
            return (self.shadow["weight"] | (self.shadow["count_max"] << 8)
                    | (self.shadow["reset_level"] << 12)), False
        if target == INFO:
            return self.segments | (LATENCY << 8), False
        word = self.shadow_tables[target][index]
        if word is None:
            raise ModelError(f"read of table word {target}[{index}] that was never written")
        return word, False

    def write(self, address, data):
        target, index = self.decode(address)
        if target is None or target == INFO:
            return True
        if target == CTRL:
            self.shadow["enable"] = data & ENABLE
            if data & UPDATE:
                self.update = True
        elif target == STATUS:
            self.status &= ~data & 7
        elif target == MOTION:
            self.shadow["gain"] = data & 0xFF
        elif target == BLEND:
            self.shadow["weight"] = data & 0xFF
            self.shadow["count_max"] = (data >> 8) & 15
            self.shadow["reset_level"] = (data >> 12) & 15
        else:
            self.shadow_tables[target][index] = data & 0xFFFFFFFF
        return False


# REFERENCE UNPACKER

def compare_position(beat, pair):
    frame_difference = (beat[0] - pair[0]) & 3
    if frame_difference == 1:
        return 1
    if frame_difference != 0:
        return -1
    if beat[1:] < pair[1:]:
        return -1
    return 0 if beat[1:] == pair[1:] else 1


class ReferenceUnpacker:
    def __init__(self):
        self.reset()

    def reset(self):
        self.fifo = deque()
        self.ready = False
        self.pair_frame = 0
        self.pair_line = 0
        self.pair_column = 0
        self.pair_open = False
        self.beat_frame = 0
        self.beat_line = 0
        self.beat_column = 0
        self.clean_count = True
        self.before_ok = False
        self.lines_before = 0
        self.skip_next = False
        self.stray_wait = False

    def push(self, tdata, tuser, tlast):
        self.fifo.append((tdata, tuser, tlast))

    # Beat positions are counted as beats leave the FIFO, since the frame
    # count can be realigned while beats wait in it.
    def head_position(self):
        if self.fifo[0][1]:
            return ((self.beat_frame + 1 + self.skip_next) & 3, 0, 0)
        return (self.beat_frame, self.beat_line, self.beat_column)

    def pop(self):
        frame, line, column = self.head_position()
        beat = self.fifo.popleft()
        if beat[1]:
            self.lines_before = self.beat_line
            self.before_ok = self.clean_count and self.beat_column == 0
            self.clean_count = False
            self.skip_next = False
        if beat[2]:
            line = min(line + 1, 2047)
            column = 0
        else:
            column = min(column + 1, 1023)
        self.beat_frame, self.beat_line, self.beat_column = frame, line, column
        return beat

    def expected(self):
        if self.pair_open:
            return (self.pair_frame, self.pair_line, self.pair_column)
        return ((self.pair_frame + 1) & 3, 0, 0)

    # Stage 1 of a pair, or of a cycle without one. Returns the beat that
    # serves the pair, or None.
    def match(self, pair, taken_before=True):
        if pair is None or not (pair["sof"] or self.pair_open):
            order = compare_position(self.head_position(), self.expected()) if self.fifo else 1
            waiting = order == 0 and self.fifo[0][1]
            if pair is not None:
                # A frame that lost its sof while its reference frame waited
                # for it from its first pair
                self.stray_wait = self.stray_wait and waiting
                if self.stray_wait and pair["eof"]:
                    self.pair_frame = (self.pair_frame + 1) & 3
            if order < 0:
                self.pop()
            return None

        self.stray_wait = True
        if pair["sof"]:
            self.pair_frame = (self.pair_frame + 1) & 3
            self.pair_line = 0
            self.pair_column = 0
            self.pair_open = True
        position = (self.pair_frame, self.pair_line, self.pair_column)
        if pair["eol"]:
            self.pair_line = min(self.pair_line + 1, 2047)
            self.pair_column = 0
        else:
            self.pair_column = min(self.pair_column + 1, 1023)
        if pair["eof"]:
            self.pair_open = False

        beat = None
        if self.fifo:
            order = compare_position(self.head_position(), position)
            if order <= 0:
                beat = self.pop()
                if order < 0 or beat[2] != pair["eol"]:
                    beat = None

        # At an eof the beat count is brought level with the pairs when beats
        # came in since the last eof, or when the pair before was not taken,
        # and to one frame behind them otherwise. Line and column are then
        # cleared to tell the next eof.
        if pair["eof"]:
            # Exactly this frame's height of beats without tuser before the
            # tuser beat of this frame, counted from a clean start: they were
            # a reference frame whose tuser was lost, so the stream is a frame
            # ahead and the next tuser beat starts the frame after next. A
            # tuser beat that leaves with this pair is judged too.
            lost = (self.before_ok and self.beat_frame == position[0]
                    and self.lines_before == min(position[1] + 1, 2047))
            if (self.beat_line, self.beat_column) != (0, 0) or not taken_before or self.skip_next:
                self.beat_frame = position[0]
            else:
                self.beat_frame = (position[0] - 1) & 3
            self.beat_line = 0
            self.beat_column = 0
            self.skip_next = lost
            self.clean_count = beat is not None and pair["eol"]
            self.before_ok = False
        return beat


# RASTER CONTROL

class Frame:
    def __init__(self):
        self.width = None
        self.params = None
        self.levels = {}       # (row, pixel) -> motion level
        self.delay = {}        # (row, column) -> (cur, ref, state)

    def mask(self, row, pixel):
        best = 0
        for near_row in (row - 1, row, row + 1):
            for near_pixel in (pixel - 1, pixel, pixel + 1):
                if 0 <= near_pixel < 2 * self.width:
                    best = max(best, self.levels.get((near_row, near_pixel), 0))
        return best


class Raster:
    def __init__(self):
        self.reset()

    def reset(self):
        self.open = False
        self.frame = None
        self.row = 0
        self.column = 0
        self.line_start = None
        self.previous_line_start = None
        self.last_eol = None
        self.last_input = None

    def abort(self):
        self.open = False
        return {"error": True}

    # Stage 1 of the input register loaded at `edge`. Returns what the raster
    # did: error, taken (row, column), frame start, virtual row.
    def step(self, edge, pair):
        if pair is None:
            if self.open and self.column > 0:
                return self.abort()
            return {}

        if pair["sof"]:
            if self.open:
                return self.abort()
            if self.last_input is not None and edge - self.last_input < SOF_SPACING:
                return {"error": True}
            if self.last_eol is not None and edge - self.last_eol < LINE_GAP:
                return {"error": True}
            if pair["eol"] or pair["eof"]:
                return {"error": True}
            self.open = True
            self.frame = Frame()
            self.row = 0
            self.column = 0
            self.line_start = edge
            self.previous_line_start = None
            return self.take(edge, pair, frame_start=True)

        if not self.open:
            return {"error": True}

        if self.column == 0:
            if edge - self.last_eol < LINE_GAP or edge - self.line_start > MAX_LINE_PERIOD:
                return self.abort()
            self.row += 1
            self.previous_line_start = self.line_start
            self.line_start = edge

        if self.row == 0:
            if pair["eol"] and self.column + 1 < MIN_WIDTH:
                return self.abort()
            if not pair["eol"] and self.column + 1 == MAX_WIDTH:
                return self.abort()
        elif pair["eol"] != (self.column == self.frame.width - 1):
            return self.abort()
        if pair["eof"] and (not pair["eol"] or self.row == 0):
            return self.abort()
        return self.take(edge, pair, frame_start=False)

    def take(self, edge, pair, frame_start):
        result = {"taken": (self.row, self.column), "frame": self.frame, "frame_start": frame_start}
        self.last_input = edge
        if pair["eol"]:
            if self.row == 0:
                self.frame.width = self.column + 1
            self.last_eol = edge
            self.column = 0
        else:
            self.column += 1
        if pair["eof"]:
            self.open = False
            period = self.line_start - self.previous_line_start
            first = self.line_start + period
            result["virtual"] = (self.row + 1, first)
            self.last_input = first + self.frame.width - 1
        return result


# WRITE-BACK

class WriteBack:
    def __init__(self):
        self.kept = 0          # fillers kept on the stream over a frame start
        self.reset()

    def reset(self):
        self.fifo = deque()
        self.fillers = deque()
        self.held = False      # a filler on the stream was not accepted at this edge

    def valid(self):
        return bool(self.fifo or self.fillers)

    def head(self):
        if self.fifo:
            return self.fifo[0]
        if self.fillers:
            tuser, tlast = self.fillers[0]
            return (0, tuser, tlast)
        return None

    def handshake(self, ready):
        self.held = not ready and not self.fifo and bool(self.fillers)
        if not (ready and self.valid()):
            return None
        beat = self.head()
        if self.fifo:
            self.fifo.popleft()
        else:
            self.fillers.popleft()
        return beat

    # A beat from the output stage, after this edge's handshake. Returns True
    # when it starts a run of fillers.
    def offer(self, tdata, tuser, tlast):
        # A new frame drops the pending fillers. One already on the stream
        # cannot be withdrawn, so it stays in the FIFO ahead of the new beat.
        if tuser:
            if self.held:
                self.fifo.append((0,) + self.fillers[0])
                self.kept += 1
            self.fillers.clear()
        if self.fillers:
            self.fillers.append((tuser, tlast))
            return False
        if len(self.fifo) < WB_DEPTH:
            self.fifo.append((tdata, tuser, tlast))
            return False
        self.fillers.append((tuser, tlast))
        return True


# CYCLE MODEL

class Model:
    def __init__(self, segments):
        if segments not in SEGMENTS_RANGE:
            raise ModelError(f"SEGMENTS {segments} outside {SEGMENTS_RANGE.start}..{SEGMENTS_RANGE.stop - 1}")
        self.segments = segments
        self.registers = Registers(segments)
        self.raster = Raster()
        self.unpacker = ReferenceUnpacker()
        self.writeback = WriteBack()
        self.histogram = [0] * 16
        self.reset_core()

        # The core idles out of reset for several cycles before edge 0.
        self.unpacker.ready = True

    def reset_core(self):
        self.registers.reset()
        self.raster.reset()
        self.unpacker.reset()
        self.writeback.reset()
        self.input_register = None
        self.output_register = None
        self.taken_before = False
        self.outputs = {}
        self.hold = 0

    def idle(self):
        return (not self.outputs and self.input_register is None and self.output_register is None
                and not self.writeback.valid())

    # STAGE 1 DATAPATH
    def stage1(self, edge, pair, decision, beat):
        frame = decision["frame"]
        row, column = decision["taken"]
        params = frame.params
        current = pair["data"]
        event = 0
        filler = beat is not None and beat[0] & (2**56 - 1) == 0
        if params["enable"] and beat is not None and not filler:
            reference = beat[0] & (2**40 - 1)
            state = (beat[0] >> 40) & 0xFFFF
        else:
            reference = current
            state = 0
            if params["enable"] and beat is None:
                event = REF_MISSING
        for table in ("luma", "chroma"):
            if None in params[table]:
                raise ModelError(f"edge {edge}: active {table} table used before it was written")
        level0, level1 = pair_levels(current, reference, params, self.segments)
        self.histogram[level0] += 1
        self.histogram[level1] += 1
        frame.levels[(row, 2 * column)] = level0
        frame.levels[(row, 2 * column + 1)] = level1
        frame.delay[(row, column)] = (current, reference, state)
        if row > 0:
            self.schedule(edge, frame, row, column)
        return event

    def schedule(self, edge, frame, row, column, virtual=False):
        last = column == frame.width - 1
        if edge + LATENCY - 1 in self.outputs:
            raise ModelError(f"edge {edge}: two pairs in one pipeline slot")
        self.outputs[edge + LATENCY - 1] = {
            "frame": frame, "row": row - 1, "column": column, "below": edge,
            "sof": row == 1 and column == 0, "eol": last, "eof": virtual and last}

    # OUTPUT STAGE
    def output_stage(self, job):
        frame = job["frame"]
        row = job["row"]
        column = job["column"]
        current, reference, state = frame.delay[(row, column)]
        mask0 = frame.mask(row, 2 * column)
        mask1 = frame.mask(row, 2 * column + 1)
        pair, new_state = blend_pair(current, reference, state, mask0, mask1, frame.params)
        return pair, new_state

    # APB
    def apply(self, operation):
        if operation["write"]:
            operation["error"] = self.registers.write(operation["address"], operation["data"])
        else:
            operation["data"], operation["error"] = self.registers.read(operation["address"])

    def run(self, stim, beats, operations, strict=True):
        operations = [dict(operation) for operation in operations]
        for operation in operations:
            if operation.get("setup"):
                self.apply(operation)
        timed = [operation for operation in operations if not operation.get("setup")]
        for first, second in zip(timed, timed[1:]):
            if strict and second["start"] - first["start"] < APB_SPACING:
                raise ModelError(f"APB operations at edges {first['start']} and {second['start']} too close")
        queue = deque(timed)
        self.stream_edges = []

        pix = []
        stream = []
        resolved = []
        sent = 0
        ref_valid_previous = False
        accepted_previous = False
        accepted_sofs = []
        resets = []
        flag_events = []
        accepted_edges = []
        edge = 0
        while edge < len(stim) or not self.idle() or queue:
            if edge > len(stim) + 1_000_000:
                raise ModelError("model did not drain")
            inputs = decode_stim(stim[edge] if edge < len(stim) else IDLE_WORD)
            ref_valid = sent < len(beats) and bool(inputs["ref_en"] or (ref_valid_previous and not accepted_previous))
            ref_ready = self.unpacker.ready
            wb_ready = inputs["wb_ready"]
            if self.output_register is not None:
                pix.append((edge,) + self.output_register)

            accepted = False
            events = 0
            if inputs["reset"]:
                if self.output_register is not None:
                    raise ModelError(f"edge {edge}: reset asserted while an output pair is shown")
                if ref_valid and ref_ready:
                    raise ModelError(f"edge {edge}: reset asserted during a reference handshake")
                if self.writeback.valid() and wb_ready:
                    raise ModelError(f"edge {edge}: reset asserted during a write-back handshake")
                self.reset_core()
                self.hold = RESET_RELEASE
                resets.append(edge)
            elif self.hold:
                self.hold -= 1
            else:
                accepted = ref_valid and ref_ready
                events = self.edge(edge, inputs, accepted, beats, sent, stream, resolved, accepted_sofs)

            if accepted:
                sent += 1
                accepted_edges.append(edge)
            ref_valid_previous = ref_valid
            accepted_previous = accepted

            # APB operations land within APB_WINDOW edges of their start
            while queue and queue[0]["start"] == edge:
                operation = queue.popleft()
                if self.hold or inputs["reset"]:
                    raise ModelError(f"edge {edge}: APB operation while the core is in reset")
                self.apply(operation)

            # a flag event wins over a clear in the same edge
            if events:
                self.registers.status |= events
                flag_events.append((edge, events))

            if queue and queue[0]["start"] < edge:
                raise ModelError(f"APB operation start {queue[0]['start']} out of order")
            edge += 1

        # Nothing that the operation could see or change may happen within its
        # window, so its outcome does not depend on when exactly it lands.
        for operation in timed if strict else []:
            start = operation["start"]
            stop = start + APB_WINDOW
            target = self.registers.decode(operation["address"])[0]
            for reset in resets:
                if start - APB_RESET_GAP <= reset <= stop:
                    raise ModelError(f"APB operation at {start} may meet the core reset at {reset}")
            for sof in accepted_sofs:
                if (operation["write"] or target == CTRL) and start - 2 <= sof <= stop + 2:
                    raise ModelError(f"APB operation at {start} may race the frame-start copy of the sof at {sof}")
            if target != STATUS:
                continue
            if operation["write"]:
                sensitive = operation["data"] & 7
            elif operation.get("check", True):
                sensitive = ~operation["data"] & 7
            else:
                sensitive = 0
            for event_edge, flags in flag_events:
                if sensitive & flags and start <= event_edge <= stop:
                    raise ModelError(f"STATUS access at {start} may race a flag event at {event_edge}")
        return {"pix": pix, "wb": stream, "wb_edges": self.stream_edges, "ref": resolved, "apb": operations,
                "edges": edge, "sofs": accepted_sofs, "resets": resets, "flags": flag_events,
                "accepted": accepted_edges, "histogram": list(self.histogram),
                "kept_fillers": self.writeback.kept}

    def resolve(self, entry, stream):
        if entry[0] == "wb":
            index = entry[1]
            if index >= len(stream):
                raise ModelError(f"reference beat refers to write-back beat {index} that is not yet sent")
            tdata, tuser, tlast = stream[index]
            return tdata, tuser, tlast
        tdata, tuser, tlast = entry
        return tdata, tuser, tlast

    # One normal edge of the core. Returns the status events of the edge.
    def edge(self, edge, inputs, accepted, beats, sent, stream, resolved, accepted_sofs):
        events = 0

        handshake = self.writeback.handshake(inputs["wb_ready"])
        if handshake is not None:
            stream.append(handshake)
            self.stream_edges.append(edge)

        # stage 1 of the pair in the input register
        pair = self.input_register
        decision = self.raster.step(edge - 1, pair)
        if decision.get("error"):
            events |= RASTER_ERROR
        if decision.get("frame_start"):
            accepted_sofs.append(edge - 1)
            if self.registers.update:
                self.registers.copy()
            decision["frame"].params = self.registers.params()
        beat = self.unpacker.match(pair, self.taken_before)
        self.taken_before = "taken" in decision
        if accepted:
            entry = self.resolve(beats[sent], stream)
            resolved.append(entry)
            self.unpacker.push(*entry)
        self.unpacker.ready = len(self.unpacker.fifo) < REF_DEPTH
        if "taken" in decision:
            events |= self.stage1(edge - 1, pair, decision, beat)
        if "virtual" in decision:
            frame = decision["frame"]
            row, first = decision["virtual"]
            for column in range(frame.width):
                self.schedule(first + column, frame, row, column, virtual=True)

        # output register and write-back beat
        job = self.outputs.pop(edge, None)
        if job is None:
            self.output_register = None
        else:
            data, state = self.output_stage(job)
            self.output_register = (job["below"], int(job["sof"]), int(job["eol"]), int(job["eof"]), data)
            if self.writeback.offer(data | (state << 40), int(job["sof"]), int(job["eol"])):
                events |= WB_OVERFLOW

        # input register
        if inputs["valid"]:
            self.input_register = {key: inputs[key] for key in ("sof", "eol", "eof", "data")}
        else:
            self.input_register = None
        return events
