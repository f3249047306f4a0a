from dataclasses import dataclass, field

LANES = 8
STATIONS = 256
BEAT_BYTES = 16

IDENTITY = (0x48544530 << 32) | LANES

# output sideband bits
FIRST = 1 << 16
TRANSLATED = 1 << 17
TAGGED = 1 << 18
IPV4 = 1 << 19
IPV4_GOOD = 1 << 20
RUNT = 1 << 21
BAD_KEEP = 1 << 22
TA_MISMATCH = 1 << 23
SUM_SHIFT = 24

# mesh control length by address extension mode
MESH_LENGTH = {0: 6, 1: 12, 2: 18}

LLC_RFC1042 = bytes([0xAA, 0xAA, 0x03, 0x00, 0x00, 0x00])
LLC_BRIDGE = bytes([0xAA, 0xAA, 0x03, 0x00, 0x00, 0xF8])


def keep_run(keep):
    """Number of contiguous ones of a tkeep value counted from bit 0."""
    count = 0
    while count < BEAT_BYTES and (keep >> count) & 1:
        count += 1
    return count


@dataclass
class Beat:
    data: bytes
    keep: int
    user: int = 0
    last: bool = False


@dataclass
class InputFrame:
    """A frame as offered on a wlan port: beats with data and tkeep."""
    beats: list
    station: int
    flags: int

    def length(self):
        return BEAT_BYTES * (len(self.beats) - 1) + keep_run(self.beats[-1].keep)

    def payload(self):
        body = b"".join(beat.data for beat in self.beats)
        return body[:self.length()]

    def bad_keep(self):
        for beat in self.beats[:-1]:
            if beat.keep != 0xFFFF:
                return True
        keep = self.beats[-1].keep
        run = keep_run(keep)
        return run == 0 or keep != (1 << run) - 1


@dataclass
class Context:
    words: list = field(default_factory=lambda: [0, 0])

    @property
    def ta(self):
        return self.words[0] & ((1 << 48) - 1)

    @property
    def tci(self):
        return self.words[1] & 0xFFFF

    @property
    def tag_en(self):
        return (self.words[1] >> 16) & 1


@dataclass
class Header:
    """Result of the header parse. runt is True, False or None (left open)."""
    length: int
    runt: object
    data_frame: bool
    translatable: bool
    header_length: int = 0
    ethertype: int = 0
    da: bytes = b""
    sa: bytes = b""
    a2: bytes = b""


def ones_sum(data, start=0):
    total = start
    for offset in range(0, len(data), 2):
        high = data[offset]
        low = data[offset + 1] if offset + 1 < len(data) else 0
        total += (high << 8) | low
        total = (total & 0xFFFF) + (total >> 16)
    return total


def parse(data, n):
    """Parse the 802.11 header of the first n bytes of data."""
    if n < 2:
        return Header(n, True, False, False)

    fc0 = data[0]
    fc1 = data[1]
    version = fc0 & 3
    ftype = (fc0 >> 2) & 3
    subtype = (fc0 >> 4) & 15
    to_ds = fc1 & 1
    from_ds = (fc1 >> 1) & 1
    protected = (fc1 >> 6) & 1
    order = (fc1 >> 7) & 1
    data_frame = version == 0 and ftype == 2 and not subtype & 4

    def done(runt, translatable=False, **fields):
        if not data_frame and runt is not None:
            # whether a frame other than data calls for fields past
            # sequence control is not said; only the first 24 bytes are firm
            if runt != (n < 24):
                runt = None
        return Header(n, runt, data_frame, translatable and data_frame, **fields)

    offset = 24
    if n < offset:
        return done(True)

    if to_ds and from_ds:
        offset += 6
        if n < offset:
            return done(True)

    qos = subtype & 8
    mesh_present = False
    if qos:
        offset += 2
        if n < offset:
            return done(True)
        mesh_present = data[offset - 1] & 1
        if order:
            offset += 4
            if n < offset:
                return done(True)

    if protected:
        if n < offset + 4:
            return done(True)
        ext_iv = (data[offset + 3] >> 5) & 1
        offset += 8 if ext_iv else 4
        if n < offset:
            return done(True)

    ae = None
    if mesh_present:
        if n < offset + 1:
            return done(True)
        ae = data[offset] & 3
        mesh_offset = offset
        if ae not in MESH_LENGTH:
            # no length is given for AE 11: a short frame is left open
            return done(False if n >= offset + 18 + 8 else None)
        offset += MESH_LENGTH[ae]
        if n < offset:
            return done(True)

    offset += 8
    if n < offset:
        return done(True)
    header_length = offset

    def address(at):
        return bytes(data[at:at + 6])

    a1 = address(4)
    a2 = address(10)
    a3 = address(16)
    ds = (to_ds, from_ds)
    if ae in (None, 0):
        if ds == (0, 0):
            da, sa = a1, a2
        elif ds == (0, 1):
            da, sa = a1, a3
        elif ds == (1, 0):
            da, sa = a3, a2
        else:
            da, sa = a3, address(24)
        ae_valid = True
    elif ae == 1 and ds == (0, 1):
        da, sa = a1, address(mesh_offset + 6)
        ae_valid = True
    elif ae == 2 and ds == (1, 1):
        da, sa = address(mesh_offset + 6), address(mesh_offset + 12)
        ae_valid = True
    else:
        da, sa = b"", b""
        ae_valid = False

    llc = bytes(data[header_length - 8:header_length - 2])
    llc_ok = llc in (LLC_RFC1042, LLC_BRIDGE)
    ethertype = (data[header_length - 2] << 8) | data[header_length - 1]
    return done(False, ae_valid and llc_ok, header_length=header_length,
                ethertype=ethertype, da=da, sa=sa, a2=a2)


@dataclass
class Outcome:
    """Output bytes and status of one frame; runt may be None (either)."""
    data: bytes
    status: int
    last_status: int
    runt: object


def translate(frame, context):
    """Translate one input frame with the station context it uses."""
    n = frame.length()
    data = frame.payload()
    header = parse(data, n)
    bad = frame.bad_keep()
    last_status = BAD_KEEP if bad else 0

    if not header.translatable:
        return Outcome(data, 0, last_status, header.runt)

    s = header.header_length
    out = bytearray(header.da + header.sa)
    status = TRANSLATED
    if context.tag_en:
        out += bytes([0x81, 0x00, context.tci >> 8, context.tci & 0xFF])
        status |= TAGGED
    out += bytes([header.ethertype >> 8, header.ethertype & 0xFF])
    out += data[s:]
    if header.a2 != context.ta.to_bytes(6, "little"):
        status |= TA_MISMATCH

    if header.ethertype == 0x0800:
        status |= IPV4
        if n > s:
            version = data[s] >> 4
            ihl = data[s] & 15
            end = s + 4 * ihl
            if version == 4 and ihl >= 5 and end <= n:
                if ones_sum(data[s:end]) == 0xFFFF:
                    last_status |= IPV4_GOOD
                last_status |= ones_sum(data[end:n]) << SUM_SHIFT

    return Outcome(bytes(out), status, last_status, False)


def output_beats(outcome, station, flags, runt):
    """Pack an outcome into output beats; runt is the value chosen."""
    data = outcome.data
    count = max(1, (len(data) + BEAT_BYTES - 1) // BEAT_BYTES)
    base = station | (flags << 8) | outcome.status
    if runt:
        base |= RUNT
    beats = []
    for index in range(count):
        chunk = data[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        user = base
        if index == 0:
            user |= FIRST
        last = index == count - 1
        if last:
            user |= outcome.last_status
        beats.append(Beat(chunk.ljust(BEAT_BYTES, b"\0"), keep, user, last))
    return beats


def expected_outputs(frame, context):
    """Every permitted output of a frame: one list of beats, or two where
    the runt bit is left open."""
    outcome = translate(frame, context)
    flags = 0x80 | frame.flags
    if outcome.runt is None:
        choices = [False, True]
    else:
        choices = [outcome.runt]
    return [output_beats(outcome, frame.station, flags, runt) for runt in choices]


class Engine:
    """Register and frame state of the whole engine."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.table = [station % LANES for station in range(STATIONS)]
        self.contexts = [[Context() for _ in range(STATIONS)] for _ in range(LANES)]
        self.counters = [[[0, 0] for _ in range(STATIONS)] for _ in range(LANES)]
        # None: nothing held; "unknown": a reset left it open
        self.held = ["unknown"] * LANES

    def lane_of(self, station):
        return self.table[station]

    def context(self, lane, station):
        return self.contexts[lane][station]

    def access(self, write, address, wdata=0):
        """One register access: returns (err, rdata)."""
        mask64 = (1 << 64) - 1
        wdata &= mask64
        if address >> 13:
            low = address & 0x1FFF
            if low < STATIONS:
                if write:
                    lane = wdata & 7
                    if lane >= LANES:
                        return True, 0
                    self.table[low] = lane
                    return False, 0
                return False, self.table[low]
            if low in (0x100, 0x101):
                if write:
                    return True, 0
                return False, IDENTITY if low == 0x100 else 1
            return True, 0

        lane = (address >> 10) & 7
        counters = (address >> 9) & 1
        station = (address >> 1) & 0xFF
        word = address & 1
        if lane >= LANES:
            return True, 0
        if counters:
            if write:
                self.counters[lane][station][word] = wdata
                return False, 0
            return False, self.counters[lane][station][word]

        context = self.contexts[lane][station]
        if not write:
            return False, context.words[word]
        if word == 0:
            self.held[lane] = (station, wdata)
            return False, 0
        held = self.held[lane]
        if held == "unknown":
            raise ValueError("word 1 written after a reset before any word 0")
        if held is not None and held[0] == station:
            context.words[0] = held[1]
        context.words[1] = wdata
        return False, 0

    def count(self, lane, station, length):
        mask64 = (1 << 64) - 1
        words = self.counters[lane][station]
        words[0] = (words[0] + 1) & mask64
        words[1] = (words[1] + (length & 0xFFFF)) & mask64
