import copy
import os

from .hte_model import LANES, Context, Engine, expected_outputs, parse

GENERATOR = "model/gen_cases.py"

# script operations, as decoded in tb/hte_tb.sv
OP_END = 0
OP_CSR = 1
OP_CSR_WAIT = 2
OP_WAIT = 3
OP_WAIT_PS = 4
OP_RELEASE = 5
OP_DRAIN = 6
OP_RESET = 7
OP_WAIT_RESET_END = 8
OP_REG_RESET = 9
OP_WAIT_REG_RESET_END = 10
OP_ETH_READY = 11
OP_INPUT_GAP = 12
OP_CHECK_VALID = 13
OP_MEASURE = 14
OP_LATENCY = 15
OP_WAIT_READY = 16
OP_CHECK_READY = 17
OP_STEADY = 18
OP_LIMIT = 19
OP_READ_COUNTERS = 20

# register checks
CHECK_EXACT = 0
CHECK_ERR = 1
CHECK_EITHER = 2
CHECK_COUNTER = 3
CHECK_NONE = 4
CHECK_RESET = 5

READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2

NO_TAG = 0xFFFF
MAX_VARIANTS = 4

# memories of tb/hte_tb.sv
LIMITS = {"in_beats": 32768, "templates": 8192, "expect_beats": 32768,
          "expect_frames": 8192, "items": 16384, "script": 1024}

ITEM_END = 0
ITEM_FRAME = 1
ITEM_BARRIER = 2


def table_address(station):
    return 0x2000 | station


def context_address(lane, station, word):
    return (lane << 10) | (station << 1) | word


def counter_address(lane, station, word):
    return (lane << 10) | (1 << 9) | (station << 1) | word


class Run:
    """Builds one run: frames per port, a register and control script, and
    the expected output of every frame."""

    def __init__(self, name, limit_cycles):
        self.name = name
        self.engine = Engine()
        self.in_beats = []
        self.templates = []
        self.template_ids = {}
        self.expect_beats = []
        self.variant_ranges = {}
        self.expect_records = []
        self.expect_ids = {}
        self.items = [[] for _ in range(8)]
        self.script = []
        self.segment = 0
        self.active = None
        self.pending = []
        self.tag_contexts = {0: Context()}
        self.current_tag = {}
        self.next_tag = 1
        self.counters_known = True
        self.add(OP_LIMIT, arg=limit_cycles)

    # script

    def add(self, op, flags=0, arg=0, address=0, wdata=0, expect=0, alternate=0):
        self.script.append((op, flags, arg, address, wdata, expect, alternate))

    def wait(self, cycles):
        self.add(OP_WAIT, arg=cycles)

    def wait_ps(self, picoseconds):
        self.add(OP_WAIT_PS, arg=picoseconds)

    def eth_ready(self, lanes, mode, percent=0):
        self.add(OP_ETH_READY, flags=lanes, arg=mode | (percent << 8))

    def input_gap(self, ports, percent):
        self.add(OP_INPUT_GAP, flags=ports, arg=percent)

    # frames

    def tag_of(self, lane, station):
        return self.current_tag.get((lane, station), 0)

    def template(self, frame):
        key = id(frame)
        if key in self.template_ids:
            return self.template_ids[key]
        start = len(self.in_beats)
        for beat in frame.beats:
            self.in_beats.append((int.from_bytes(beat.data, "little"), beat.keep, beat.user, beat.last))
        index = len(self.templates)
        self.templates.append((start, len(frame.beats), frame))
        self.template_ids[key] = index
        return index

    def frame(self, port, frame, gap=0, stall_beat=0, stall_cycles=0, station=None):
        """Queue a frame on a port for the segment being built. With a
        station given, the bench sends the frame as that station's; only a
        frame that is not translated, and so uses no context, may be sent
        that way."""
        if self.active is None:
            self.open_segment()
        template = self.template(frame)
        override = 0
        if station is not None:
            if parse(frame.payload(), frame.length()).translatable:
                raise ValueError("a translated frame sent for another station")
            override = 0x100 | station
        item = [port, ITEM_FRAME, template, None, gap, stall_beat, stall_cycles, override]
        self.items[port].append(item)
        self.pending.append(item)
        return item

    def open_segment(self):
        self.segment += 1
        self.active = {"tags": {}, "reset": False, "released": False}
        for port in range(8):
            self.items[port].append([port, ITEM_BARRIER, self.segment, 0, 0, 0, 0, 0])
        self.segment_table = list(self.engine.table)

    def release(self, at_reset_end=False):
        """Let the ports send the segment built so far, now or at the end
        of the clk reset under way."""
        if self.active is None:
            self.open_segment()
        self.active["released"] = True
        self.active["table"] = list(self.engine.table)
        self.active["start_tags"] = dict(self.current_tag)
        self.add(OP_RELEASE, flags=int(at_reset_end), arg=self.segment)

    def drain(self, timeout=20000):
        self.add(OP_DRAIN, arg=timeout)
        if self.active is None:
            return
        segment = self.active
        for item in self.pending:
            frame = self.templates[item[2]][2]
            if item[7]:
                station = item[7] & 0xFF
                item[3] = self.expect(item[2], segment["table"][frame.station], [0])
                if not segment["reset"]:
                    self.engine.count(segment["table"][station], station, frame.length())
                continue
            lane = segment["table"][frame.station]
            tags = [segment["start_tags"].get((lane, frame.station), 0)]
            for tag in segment["tags"].get((lane, frame.station), []):
                if tag not in tags:
                    tags.append(tag)
            if segment["reset"] and 0 not in tags:
                tags.append(0)
            item[3] = self.expect(item[2], lane, tags)
            if not segment["reset"]:
                self.engine.count(lane, frame.station, frame.length())
        self.pending = []
        self.active = None

    def expect(self, template, lane, tags):
        key = (template, lane, tuple(tags))
        if key in self.expect_ids:
            return self.expect_ids[key]
        frame = self.templates[template][2]
        variants = []
        for tag in tags:
            for beats in expected_outputs(frame, self.tag_contexts[tag]):
                start = len(self.expect_beats)
                for beat in beats:
                    self.expect_beats.append((int.from_bytes(beat.data, "little"), beat.keep, beat.user, beat.last))
                variants.append((tag, start, len(beats)))
        if len(variants) > MAX_VARIANTS:
            raise ValueError(f"{self.name}: {len(variants)} variants for one frame")
        index = len(self.expect_records)
        self.expect_records.append((lane, frame.station, frame.length(), variants))
        self.expect_ids[key] = index
        return index

    # registers

    def csr(self, write, address, wdata=0, check=None, wait=True, expect=None, alternate=0,
            after_reset=False, decoy=None):
        """One register access. The expected response comes from the model
        unless given. A write judged against a reset is refused, so the model
        does not apply it. With a decoy address, the bench moves csr_addr
        there and inverts csr_wdata when reg_rst_n cuts the access off."""
        tag = NO_TAG
        if check == CHECK_RESET:
            err, rdata = False, 0
        else:
            err, rdata = self.engine.access(write, address, wdata)
        if check is None:
            check = CHECK_EXACT
            if not write and (address >> 13) == 0 and (address >> 9) & 1:
                check = CHECK_COUNTER
        if expect is not None:
            rdata = expect
        if write and not err and check != CHECK_RESET and (address >> 13) == 0 and not (address >> 9) & 1 and address & 1:
            lane = (address >> 10) & 7
            station = (address >> 1) & 0xFF
            tag = self.next_tag
            self.next_tag += 1
            self.tag_contexts[tag] = copy.deepcopy(self.engine.context(lane, station))
            self.current_tag[(lane, station)] = tag
            if self.active is not None and self.active["released"]:
                self.active["tags"].setdefault((lane, station), []).append(tag)
        if write and not err and address >> 13 and self.active is not None and self.active["released"]:
            raise ValueError("table written under traffic")
        flags = int(write) | (check << 4) | (int(wait) << 8) | (int(err) << 9) | (int(after_reset) << 11)
        if decoy is not None:
            flags |= 1 << 12
            alternate = decoy
        traffic = self.active is not None and self.active["released"]
        if write and (address >> 13) == 0 and (address >> 9) & 1 and traffic:
            self.counters_known = False
        if check == CHECK_COUNTER and self.counters_known and not traffic:
            flags |= 1 << 10
        self.add(OP_CSR, flags=flags, arg=tag, address=address, wdata=wdata,
                 expect=rdata, alternate=alternate)
        return err, rdata

    def csr_wait(self):
        self.add(OP_CSR_WAIT)

    def read_all_counters(self):
        """Both counter words of every station that had a frame since the
        last reset, judged by the bench against the frames it saw."""
        self.add(OP_READ_COUNTERS)

    # resets

    def reset(self, cycles=6, offset_ps=100):
        """Pulse rst_n. The model follows at once: frames in flight are
        open, so counters are judged by the bench alone until the next
        quiet reset."""
        in_traffic = self.active is not None and self.active["released"]
        if in_traffic:
            for item in self.pending:
                station = item[7] & 0xFF if item[7] else self.templates[item[2]][2].station
                if self.engine.table[station] != station % LANES:
                    raise ValueError("reset under traffic with a moved station")
            self.active["reset"] = True
            self.counters_known = False
        else:
            self.counters_known = True
        self.engine.reset()
        self.current_tag = {}
        self.add(OP_RESET, flags=offset_ps, arg=cycles)

    def wait_reset_end(self):
        self.add(OP_WAIT_RESET_END)

    def reg_reset(self, cycles=5, offset_ps=700):
        self.add(OP_REG_RESET, flags=offset_ps, arg=cycles)

    def wait_reg_reset_end(self):
        self.add(OP_WAIT_REG_RESET_END)

    # files

    def write(self, root, seed):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        for port in range(8):
            self.items[port].append([port, ITEM_END, 0, 0, 0, 0, 0, 0])
        self.add(OP_END)
        for port_items in self.items:
            for item in port_items:
                if item[1] == ITEM_FRAME and item[3] is None:
                    raise ValueError(f"{self.name}: frame queued but never drained")

        counts = {"in_beats": len(self.in_beats), "templates": len(self.templates),
                  "expect_beats": len(self.expect_beats), "expect_frames": len(self.expect_records),
                  "items": sum(len(port_items) for port_items in self.items), "script": len(self.script)}
        for name, count in counts.items():
            if count > LIMITS[name]:
                raise ValueError(f"{self.name}: {count} {name}, the bench holds {LIMITS[name]}")

        header = f"// generated by {GENERATOR} (seed {seed}); do not edit"

        def dump(name, rows, fields):
            path = os.path.join(folder, name)
            with open(path, "w") as out:
                out.write(header + "\n")
                for row in rows:
                    word = 0
                    for value, width in zip(row, fields):
                        word = (word << width) | (int(value) & ((1 << width) - 1))
                    digits = (sum(fields) + 3) // 4
                    out.write(f"{word:0{digits}x}\n")

        beat_fields = (1, 16, 16, 128)
        dump("in_beats.hex", [(last, user, keep, data) for data, keep, user, last in self.in_beats], beat_fields)
        dump("templates.hex", [(start, count) for start, count, _ in self.templates], (20, 12))
        dump("expect_beats.hex", [(last, user, keep, data) for data, keep, user, last in self.expect_beats],
             (1, 40, 16, 128))
        rows = []
        for lane, station, length, variants in self.expect_records:
            row = [len(variants), lane, station, length]
            for index in range(MAX_VARIANTS):
                tag, start, count = variants[index] if index < len(variants) else (NO_TAG, 0, 0)
                row += [tag, start, count]
            rows.append(row)
        dump("expect_frames.hex", rows, (4, 4, 8, 16) + (16, 20, 12) * MAX_VARIANTS)
        items = [item for port_items in self.items for item in port_items]
        dump("items.hex", [(port, kind, template, expect or 0, gap, stall_beat, stall_cycles, override)
                           for port, kind, template, expect, gap, stall_beat, stall_cycles, override in items],
             (4, 4, 16, 16, 16, 8, 8, 16))
        dump("script.hex", self.script, (8, 16, 32, 16, 64, 64, 64))
        dump("sizes.hex", [(len(self.in_beats),), (len(self.templates),), (len(self.expect_beats),),
                           (len(self.expect_records),), (len(items),), (len(self.script),)], (32,))
        return folder
