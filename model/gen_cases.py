"""Writes the testbench's cases into tests/cases/, one folder a run.

Run as python3 -m model.gen_cases from the project's root.
"""

import os
import random
import sys

from .cases import (CHECK_EITHER, CHECK_NONE, CHECK_RESET, OP_CHECK_READY, OP_CHECK_VALID,
                    OP_LATENCY, OP_MEASURE, OP_STEADY, OP_WAIT_READY,
                    READY_HIGH, READY_LOW, READY_RANDOM, Run, context_address,
                    counter_address, table_address)
from .frames import ipv4_packet, mac, make_frame, wlan_header
from .hte_model import LANES, parse

SEED = 20261219
ALL = 0xFF


class Factory:
    """Frames of one run, with a fixed transmitter address per station."""

    def __init__(self, rng):
        self.rng = rng
        self.station_mac = [mac(rng) for _ in range(256)]

    def flags(self, port):
        return (self.rng.getrandbits(4) << 3) | port

    def data(self, station, port, ds=0, qos=False, ht=False, protected=False,
             ext_iv=False, mesh_ae=None, llc="rfc1042", ethertype=0x0800,
             ihl=5, good=True, ip_version=4, payload=20, subtype=None,
             cut=None, bad_keep=None, sof_inside=False, ta_match=True,
             total=None, version=0, order=None, body=None, l4=None):
        rng = self.rng
        a2 = self.station_mac[station] if ta_match else mac(rng)
        header, _ = wlan_header(rng, to_ds=ds >> 1, from_ds=ds & 1, qos=qos, ht=ht,
                                protected=protected, ext_iv=ext_iv, mesh_ae=mesh_ae,
                                version=version, subtype=subtype, llc=llc,
                                ethertype=ethertype, addresses={"a2": a2}, order=order)
        if total is not None:
            payload = max(0, total - len(header) - (4 * ihl if ethertype == 0x0800 else 0))
        if body is None and ethertype == 0x0800:
            body = ipv4_packet(rng, payload, ihl, good, ip_version, l4)
        elif body is None:
            body = bytes(rng.getrandbits(8) for _ in range(payload))
        data = header + body
        if cut is not None:
            data = data[:cut]
        return make_frame(rng, data, station, self.flags(port), bad_keep, sof_inside)

    def other(self, station, port, kind, length):
        """Frames that are not data: management, control, Null, QoS Null,
        version 1 and extension type."""
        rng = self.rng
        fc0 = {
            "management": 0x80,
            "control": 0xD4,
            "null": 0x48,
            "qos_null": 0xC8,
            "version1": 0x09,
            "extension": 0x0C,
        }[kind]
        data = bytearray(rng.getrandbits(8) for _ in range(length))
        if length > 0:
            data[0] = fc0
        if length > 1:
            data[1] &= 0x3F
        if length > 10:
            data[10:16] = self.station_mac[station][:max(0, min(6, length - 10))]
        return make_frame(rng, bytes(data), station, self.flags(port))

    def random_valid(self):
        """Keyword arguments of a random translatable header."""
        rng = self.rng
        ds = rng.randrange(4)
        qos = rng.random() < 0.6
        options = dict(ds=ds, qos=qos)
        if qos:
            options["ht"] = rng.random() < 0.3
            modes = [None, 0]
            if ds == 1:
                modes.append(1)
            if ds == 3:
                modes.append(2)
            options["mesh_ae"] = rng.choice(modes)
        if rng.random() < 0.3:
            options["protected"] = True
            options["ext_iv"] = rng.random() < 0.5
        options["llc"] = rng.choice(["rfc1042", "rfc1042", "bridge"])
        return options


def header_variants():
    """Every translatable combination of DS bits, QoS, HT control (or the
    Order bit alone without QoS), security header and mesh address
    extension."""
    variants = []
    for ds in range(4):
        for qos in (False, True):
            for ht in (False, True):
                for protected, ext_iv in ((False, False), (True, False), (True, True)):
                    modes = [None]
                    if qos:
                        modes.append(0)
                        if ds == 1:
                            modes.append(1)
                        if ds == 3:
                            modes.append(2)
                    for mesh_ae in modes:
                        variants.append(dict(ds=ds, qos=qos, ht=ht and qos, order=ht, protected=protected,
                                             ext_iv=ext_iv, mesh_ae=mesh_ae))
    return variants


def invalid_mesh_variants():
    variants = []
    for ds in range(4):
        variants.append(dict(ds=ds, qos=True, mesh_ae=3))
        if ds != 1:
            variants.append(dict(ds=ds, qos=True, mesh_ae=1))
        if ds != 3:
            variants.append(dict(ds=ds, qos=True, mesh_ae=2))
    return variants


def set_context(run, lane, station, ta, tci, tag_en, high=0):
    run.csr(True, context_address(lane, station, 0), ta | (high << 48))
    run.csr(True, context_address(lane, station, 1), tci | (tag_en << 16) | (high << 17))


def preset_contexts(run, factory, stations):
    """Contexts with the tag on and off and the transmitter address
    matching and not, for the given stations in their reset lanes."""
    rng = factory.rng
    for index, station in enumerate(stations):
        match = index % 2 == 0
        ta = int.from_bytes(factory.station_mac[station], "little") if match else rng.getrandbits(48)
        set_context(run, station % LANES, station, ta, rng.getrandbits(16), (index >> 1) & 1,
                    rng.getrandbits(15))


def read_counters(run, lane, station):
    run.csr(False, counter_address(lane, station, 0))
    run.csr(False, counter_address(lane, station, 1))


def station_sweep(run, factory):
    """One short frame from every port for every station, so that each
    port's view of each table entry is used."""
    rng = factory.rng
    for port in range(8):
        frame = factory.data(port, port, cut=rng.randint(1, 16))
        for station in range(256):
            run.frame(port, frame, station=(station + 32 * port) % 256)
    run.release()
    run.drain()


def minimum_frame(factory, station, port):
    rng = factory.rng
    options = factory.random_valid()
    if rng.random() < 0.1:
        options["ethertype"] = 0x86DD
    return factory.data(station, port, total=rng.randint(64, 128),
                        ta_match=rng.random() < 0.5, **options)


# runs

def workload(seed):
    run = Run("workload", 40000)
    factory = Factory(random.Random(seed))
    rng = factory.rng
    preset_contexts(run, factory, [port + 8 * k for port in range(8) for k in range(4)])

    for port in range(8):
        frames = [minimum_frame(factory, port + 8 * rng.randrange(32), port) for _ in range(16)]
        for index in range(136):
            run.frame(port, frames[index % 16])
    run.release()
    run.add(OP_MEASURE, flags=0, arg=800, address=16)
    run.drain()
    for port in range(8):
        read_counters(run, port, port)
    lane_checks(run, factory)
    return run


def header_lengths(factory):
    """One translatable header for every header length S."""
    by_length = {}
    for options in header_variants():
        probe = factory.data(0, 0, payload=40, **options)
        length = parse(probe.payload(), probe.length()).header_length
        by_length.setdefault(length, options)
    return by_length


def lane_checks(run, factory):
    """The lane's own sign-off runs the workload alone, so the run goes on
    past the throughput figure through what a lane does besides translating
    back to back: frames that pass unchanged, frame starts held in the
    window, a stalled output, counter accesses between frame updates and a
    reset with the output stalled. Port p feeds lane p."""
    rng = factory.rng
    by_length = header_lengths(factory)

    def station_for(port):
        return port + 8 * rng.randrange(4)

    # frames that pass unchanged between translated ones: an LLC/SNAP
    # header that differs from both in its last byte at every S, runts
    # that end in their first beat, and frames that are not data
    for port in range(8):
        frames = []
        for length, options in sorted(by_length.items()):
            last = rng.choice([0x01, 0x08, 0x80, 0xF0, 0xF9, 0xFF])
            llc = bytes([0xAA, 0xAA, 0x03, 0x00, 0x00, last])
            frames.append(factory.data(station_for(port), port, llc=llc, payload=rng.randint(0, 60), **options))
        for cut in range(1, 17):
            frames.append(factory.data(station_for(port), port, cut=cut, **factory.random_valid()))
        for kind in ("management", "control", "null"):
            frames.append(factory.other(station_for(port), port, kind, rng.randint(10, 90)))
        rng.shuffle(frames)
        for frame in frames:
            run.frame(port, frame)
            if rng.random() < 0.5:
                run.frame(port, minimum_frame(factory, station_for(port), port))
    run.release()
    run.drain()

    # a gap in the first beats holds a frame's start at the window exit, so
    # the next frame waits there for the 8-cycle spacing with its own beats
    # piling up behind it
    for port in range(8):
        for stall_beat in (1, 2, 3, 4):
            for follower in ("short", "long", "long"):
                run.frame(port, factory.data(station_for(port), port, total=rng.randint(30, 130),
                                             **factory.random_valid()),
                          stall_beat=stall_beat, stall_cycles=rng.randint(8, 20))
                if follower == "short":
                    frame = factory.data(station_for(port), port, cut=rng.randint(1, 40), **factory.random_valid())
                else:
                    frame = factory.data(station_for(port), port, total=rng.randint(96, 200),
                                         **factory.random_valid())
                run.frame(port, frame)
    run.release()
    run.drain()

    # an output that stops at random under a mix of lengths
    run.eth_ready(ALL, READY_RANDOM, 40)
    for port in range(8):
        for _ in range(20):
            if rng.random() < 0.3:
                frame = factory.data(station_for(port), port, cut=rng.randint(1, 60), **factory.random_valid())
            else:
                frame = factory.data(station_for(port), port, total=rng.randint(40, 200),
                                     **factory.random_valid())
            run.frame(port, frame)
    run.release()
    run.drain()
    run.eth_ready(ALL, READY_HIGH)

    # frame updates one cycle apart (eight beats, then one) while the
    # counters of a station with no frames in flight are read at every phase
    idle = 248
    for lane in range(8):
        run.csr(True, counter_address(lane, idle + lane, 0), 0x1000 + lane)
        run.csr(True, counter_address(lane, idle + lane, 1), 0x20000 + lane)
    for port in range(8):
        long_frame = factory.data(port + 8, port, total=128, **factory.random_valid())
        short_frame = factory.data(port + 16, port, cut=rng.randint(1, 16), **factory.random_valid())
        for _ in range(150):
            run.frame(port, long_frame)
            run.frame(port, short_frame)
    run.release()
    run.wait(40)
    for step in range(40):
        lane = 0 if step % 2 == 0 else (step // 2) % 8
        run.csr(False, counter_address(lane, idle + lane, (step // 2) % 2))
        run.wait_ps(211 * (step % 7))
    run.drain()
    for lane in range(8):
        read_counters(run, lane, idle + lane)
        read_counters(run, lane, lane + 8)
        read_counters(run, lane, lane + 16)

    # rst_n while every output is held stalled, then the cleared contexts
    # and counters, read back and used by frames
    run.eth_ready(ALL, READY_LOW)
    for port in range(8):
        for _ in range(10):
            run.frame(port, minimum_frame(factory, station_for(port), port))
    run.release()
    run.wait(300)
    run.add(OP_CHECK_VALID, flags=ALL)
    run.reset(cycles=5, offset_ps=300)
    run.wait_reset_end()
    run.eth_ready(ALL, READY_HIGH)
    run.drain()
    for lane in range(8):
        run.csr(False, context_address(lane, lane, 0))
        run.csr(False, context_address(lane, lane, 1))
        run.csr(False, context_address(lane, lane + 8, 0))
    for port in range(8):
        for k in range(2):
            run.frame(port, minimum_frame(factory, port + 8 * k, port))
    run.release()
    run.drain()
    read_counters(run, 0, 0)
    read_counters(run, 0, 8)


def latency(seed):
    run = Run("latency", 40000)
    factory = Factory(random.Random(seed))
    rng = factory.rng
    preset_contexts(run, factory, [port + 8 * k for port in range(8) for k in range(4)])

    frames = []
    for options in header_variants():
        frames.append(("valid", options))
    for options in invalid_mesh_variants():
        frames.append(("invalid", options))
    for kind in ("runt", "empty", "long", "other", "badllc", "single"):
        frames.append((kind, {}))
    rng.shuffle(frames)

    run.add(OP_LATENCY, arg=1)
    for index, (kind, options) in enumerate(frames):
        port = index % 8
        station = port + 8 * rng.randrange(4)
        if kind in ("valid", "invalid"):
            frame = factory.data(station, port, payload=rng.randint(0, 90),
                                 llc=rng.choice(["rfc1042", "bridge"]), **options)
        elif kind == "runt":
            frame = factory.data(station, port, cut=rng.randint(24, 31))
        elif kind == "empty":
            frame = factory.data(station, port, cut=0)
        elif kind == "long":
            frame = factory.data(station, port, payload=400)
        elif kind == "other":
            frame = factory.other(station, port, "management", 90)
        elif kind == "badllc":
            frame = factory.data(station, port, llc=bytes([0xAA, 0xAA, 0x03, 0x00, 0x00, 0x01]))
        else:
            frame = factory.data(station, port, cut=12)
        run.frame(port, frame, gap=40 if index >= 8 else 0)
    run.release()
    run.drain()
    run.add(OP_LATENCY, arg=0)
    return run


def uniform(seed):
    run = Run("uniform", 40000)
    factory = Factory(random.Random(seed))
    rng = factory.rng
    for port in range(8):
        frames = [minimum_frame(factory, rng.randrange(256), port) for _ in range(24)]
        for index in range(150):
            run.frame(port, frames[index % 24])
    run.release()
    run.add(OP_MEASURE, flags=1, arg=640, address=12)
    run.drain()
    return run


def long_frames(seed):
    run = Run("long", 40000)
    factory = Factory(random.Random(seed))
    rng = factory.rng
    set_context(run, 7, 7, 0, 0x6123, 1)

    def long_frame(station, port):
        return factory.data(station, port, total=1500, ds=rng.randrange(4),
                            qos=True, mesh_ae=0, payload=0)

    # one port into the farthest lane
    for port, station in ((0, 7), (5, 15)):
        frames = [long_frame(station, port) for _ in range(2)]
        for index in range(6):
            run.frame(port, frames[index % 2])
        run.release()
        run.wait(40)
        run.add(OP_STEADY, flags=1 << port, arg=1)
        run.wait(420)
        run.add(OP_STEADY, flags=1 << port, arg=0)
        run.drain()

    # every port into its own lane
    for port in range(8):
        frame = long_frame(port + 8, port)
        for _ in range(4):
            run.frame(port, frame)
    run.release()
    run.wait(40)
    run.add(OP_STEADY, flags=ALL, arg=1)
    run.wait(300)
    run.add(OP_STEADY, flags=ALL, arg=0)
    run.drain()
    read_counters(run, 7, 7)
    read_counters(run, 7, 15)
    return run


def headers(seed):
    run = Run("headers", 60000)
    factory = Factory(random.Random(seed))
    rng = factory.rng
    stations = [port + 8 * k for port in range(8) for k in range(4)]
    preset_contexts(run, factory, stations)

    def station_for(port):
        return port + 8 * rng.randrange(4)

    frames = []
    for options in header_variants():
        for llc in ("rfc1042", "bridge"):
            for parity in (0, 1):
                frames.append(dict(options, llc=llc, payload=2 * rng.randint(0, 30) + parity,
                                   ta_match=rng.random() < 0.5))
    for options in invalid_mesh_variants():
        frames.append(dict(options, payload=rng.randint(20, 60)))
    for ihl in range(5, 16):
        for good in (True, False):
            frames.append(dict(factory.random_valid(), ihl=ihl, good=good, payload=rng.randint(0, 40)))
    for l4 in (b"", b"\0", b"\0\0", b"\xff\xff", b"\xff\xff\x00\x01", b"\x80\x00\x80\x00",
               b"\xff", b"\xff\xfe\x00\x01", bytes(33)):
        frames.append(dict(factory.random_valid(), l4=l4))
    frames.append(dict(ethertype=0x86DD, payload=61))
    frames.append(dict(ethertype=0x0806, payload=28, llc="bridge"))
    frames.append(dict(ip_version=6, payload=30))
    frames.append(dict(ihl=4, payload=30))
    frames.append(dict(ihl=3, payload=10))
    rng.shuffle(frames)

    run.input_gap(ALL, 15)
    for index, options in enumerate(frames):
        port = index % 8
        run.frame(port, factory.data(station_for(port), port, **options))

    # five beats, then tvalid low for 20 cycles: the IPv4 header of a mesh
    # frame is still missing when the window is full
    run.frame(2, factory.data(station_for(2), 2, ds=3, qos=True, mesh_ae=2, payload=50),
              stall_beat=5, stall_cycles=20)
    run.frame(3, factory.data(station_for(3), 3, ds=0, qos=False, ihl=15, payload=33,
                              good=False), stall_beat=5, stall_cycles=20)
    run.frame(4, factory.data(station_for(4), 4, ds=1, qos=True, mesh_ae=1, ihl=9, payload=8),
              stall_beat=5, stall_cycles=20)
    run.frame(5, factory.data(station_for(5), 5, ds=3, qos=True, ht=True, protected=True,
                              ext_iv=True, mesh_ae=2, payload=40), stall_beat=5, stall_cycles=20)
    run.release()
    run.drain()
    for station in stations[::3]:
        read_counters(run, station % LANES, station)
    run.read_all_counters()
    return run


def same_station(seed):
    run = Run("station", 40000)
    factory = Factory(random.Random(seed))
    rng = factory.rng

    # counters near the carry out of the low half and near the wrap
    run.csr(True, counter_address(2, 10, 0), (1 << 64) - 7)
    run.csr(True, counter_address(2, 10, 1), 0xFFFFF000)
    run.csr(True, counter_address(1, 17, 0), 0xFFFFFFFE)
    run.csr(True, counter_address(1, 17, 1), 0x00000001FFFFFFF0)
    set_context(run, 1, 17, int.from_bytes(factory.station_mac[17], "little"), 0x2001, 1)

    def short(station, port):
        return factory.data(station, port, total=rng.randint(40, 128), **factory.random_valid())

    patterns = {
        2: [10] * 40,
        0: [17] * 30,
        1: [17] * 30,
        3: [3, 11] * 15,
        4: [4, 4, 12, 12] * 8,
        5: [5, 13, 21] * 10,
        6: [6, 14, 6, 6, 14] * 6,
        7: [23] * 30,
    }
    for port, stations in patterns.items():
        for station in stations:
            run.frame(port, short(station, port))
    run.release()

    # reads under traffic: every frame already out is counted, no frame
    # taken after the acknowledge is
    run.wait(100)
    run.csr(False, counter_address(2, 10, 1))
    run.csr(False, counter_address(1, 17, 0))
    run.wait(60)
    run.csr(False, counter_address(5, 13, 1))
    run.drain()

    for lane, station in ((2, 10), (1, 17), (3, 3), (3, 11), (4, 4), (4, 12), (5, 5),
                          (5, 13), (5, 21), (6, 6), (6, 14), (7, 23)):
        read_counters(run, lane, station)

    # the same again with the input gaps that spread frames apart
    run.input_gap(ALL, 30)
    for port, stations in patterns.items():
        for station in stations[:12]:
            run.frame(port, short(station, port))
    run.release()
    run.drain()
    for lane, station in ((2, 10), (1, 17), (5, 21), (6, 14)):
        read_counters(run, lane, station)

    # short frames of one station bunched behind a stalled output, on every
    # lane, then released at once
    run.input_gap(ALL, 0)
    for stall in (READY_LOW, READY_RANDOM):
        run.eth_ready(ALL, stall, 60)
        for port in range(8):
            station = port + 8 * (3 + stall)
            for _ in range(12):
                run.frame(port, factory.data(station, port, total=rng.randint(14, 40), **factory.random_valid()))
        run.release()
        run.wait(260)
        run.eth_ready(ALL, READY_HIGH)
        run.drain()
        for port in range(8):
            read_counters(run, port, port + 8 * (3 + stall))
    run.read_all_counters()
    return run


def registers(seed):
    run = Run("registers", 90000)
    factory = Factory(random.Random(seed))
    rng = factory.rng

    # identity, status and the refused top addresses
    run.csr(False, 0x2100)
    run.csr(False, 0x2101)
    for address in (0x2100, 0x2101):
        run.csr(True, address, rng.getrandbits(64))
    for address in (0x2102, 0x2103, 0x2180, 0x21FF, 0x2200, 0x2300, 0x2800, 0x3000,
                    0x3100, 0x3FFF, 0x2F00):
        run.csr(False, address)
        run.csr(True, address, rng.getrandbits(64))
    run.csr(False, 0x2100)

    # station table: reset values, writes, unused bits
    for station in rng.sample(range(256), 24):
        run.csr(False, table_address(station))
    moved = {}
    for station in rng.sample(range(256), 16):
        lane = rng.randrange(8)
        run.csr(True, table_address(station), lane | (rng.getrandbits(61) << 3))
        moved[station] = lane
    for station in moved:
        run.csr(False, table_address(station))

    for station in range(256):
        run.csr(True, table_address(station), (station % LANES) ^ 7)
    for station in range(256):
        run.csr(False, table_address(station))
    station_sweep(run, factory)
    for station, lane in moved.items():
        run.csr(True, table_address(station), lane)

    # contexts: every bit, lanes and words apart
    for _ in range(24):
        lane = rng.randrange(8)
        station = rng.randrange(256)
        words = [rng.getrandbits(64), rng.getrandbits(64)]
        run.csr(True, context_address(lane, station, 0), words[0])
        run.csr(True, context_address(lane, station, 1), words[1])
        run.csr(False, context_address(lane, station, 0))
        run.csr(False, context_address(lane, station, 1))
    for pattern in (0, (1 << 64) - 1, 0x5555555555555555, 0xAAAAAAAAAAAAAAAA):
        run.csr(True, context_address(6, 255, 0), pattern)
        run.csr(True, context_address(6, 255, 1), pattern ^ ((1 << 64) - 1))
        run.csr(False, context_address(6, 255, 0))
        run.csr(False, context_address(6, 255, 1))

    # word 0 is held until word 1 of its station
    run.csr(True, context_address(3, 40, 0), 0x1111)
    run.csr(False, context_address(3, 40, 0))
    run.csr(True, context_address(3, 41, 1), 0x2222)
    run.csr(False, context_address(3, 41, 0))
    run.csr(False, context_address(3, 40, 0))
    run.csr(True, context_address(3, 40, 0), 0x3333)
    run.csr(True, context_address(5, 40, 0), 0x4444)
    run.csr(True, context_address(3, 40, 1), 0x5555)
    run.csr(False, context_address(3, 40, 0))
    run.csr(False, context_address(3, 40, 1))
    run.csr(True, context_address(5, 40, 1), 0x6666)
    run.csr(False, context_address(5, 40, 0))
    run.csr(False, context_address(5, 40, 1))

    # counters: every bit of both words
    for _ in range(16):
        lane = rng.randrange(8)
        station = rng.randrange(256)
        for word in (0, 1):
            run.csr(True, counter_address(lane, station, word), rng.getrandbits(64))
        read_counters(run, lane, station)
    for pattern in ((1 << 64) - 1, 0x8000000000000001, 0x00000000FFFFFFFF):
        run.csr(True, counter_address(0, 0, 1), pattern)
        run.csr(False, counter_address(0, 0, 1))

    # frames follow the written table and contexts
    steer = list(moved.items())[:8]
    for index, (station, lane) in enumerate(steer):
        set_context(run, lane, station, int.from_bytes(factory.station_mac[station], "little"),
                    rng.getrandbits(16), index & 1)
        run.csr(True, counter_address(lane, station, 0), 100 * index)
    for index, (station, lane) in enumerate(steer):
        port = index
        for _ in range(4):
            run.frame(port, factory.data(station, port, payload=rng.randint(10, 60),
                                         **factory.random_valid()))
    run.release()
    run.drain()
    for station, lane in steer:
        read_counters(run, lane, station)
    run.csr(False, 0x2101)
    return run


def races(seed):
    run = Run("races", 80000)
    factory = Factory(random.Random(seed))
    rng = factory.rng

    def station_mac(station):
        return int.from_bytes(factory.station_mac[station], "little")

    # two lanes a round, so that every lane has its race
    for round_index, lanes in enumerate(((5, 3), (0, 6), (1, 4), (2, 7))):
        races = [lane + 8 * (1 + round_index) for lane in lanes]
        others = [lane + 8 * (5 + round_index) for lane in lanes]
        for lane, race, other in zip(lanes, races, others):
            set_context(run, lane, race, station_mac(race), 0x0ACE + round_index, 1)
            set_context(run, lane, other, 0, 0x0123, 0)

        for port in range(8):
            side = port // 4
            for _ in range(10):
                station = races[side] if rng.random() < 0.7 else others[side]
                run.frame(port, factory.data(station, port, total=rng.randint(30, 120),
                                             ta_match=True, **factory.random_valid()))
        run.input_gap(ALL, 15 * round_index)
        run.release()
        run.wait(60 + 17 * round_index)

        # a new context, a counter clear and a held word under traffic
        for lane, race, other in zip(lanes, races, others):
            run.csr(True, context_address(lane, race, 0), rng.getrandbits(48))
            run.wait_ps(5000 + 1700 * round_index)
            run.csr(True, context_address(lane, race, 1), rng.getrandbits(16) | (1 << 16))
            run.csr(True, counter_address(lane, race, 0), 0)
            run.csr(True, counter_address(lane, race, 1), 0)
            run.csr(False, counter_address(lane, race, 0))
            run.csr(True, context_address(lane, race, 0), 0x0123456789AB)
            run.csr(True, context_address(lane, other, 1), rng.getrandbits(16) | (1 << 16))
            run.csr(False, context_address(lane, race, 0))
            run.csr(True, context_address(lane, race, 0), station_mac(race))
            run.csr(True, context_address(lane, race, 1), rng.getrandbits(16) | ((round_index & 1) << 16))
            run.csr(True, counter_address(lane, race, 0), 1000 * (round_index + 1))
            run.csr(True, counter_address(lane, race, 1), 0xFFFFFFFF00000000 + round_index)
            run.csr(False, counter_address(lane, race, 1))
            run.csr(True, counter_address(lane, other, 0), 77)

        # writes that the next frames carry out of the low half, at every
        # phase of the update
        for step in range(6):
            lane, race = lanes[step % 2], races[step % 2]
            run.wait_ps(2300 + 1900 * step)
            run.csr(True, counter_address(lane, race, 1), 0x00000002FFFFFF00 + 0x21 * step)
            run.csr(True, counter_address(lane, race, 0), 0xFFFFFFFE + step, wait=step % 3 == 0)
        run.csr(False, counter_address(lanes[0], races[0], 1))
        run.drain()

        for lane, race, other in zip(lanes, races, others):
            run.csr(False, context_address(lane, race, 0))
            run.csr(False, context_address(lane, race, 1))
            run.csr(False, context_address(lane, other, 1))
            read_counters(run, lane, race)
            read_counters(run, lane, other)

    # each lane in turn fed by every port, while counters of its stations
    # are written and read back, so that writes meet updates at every phase
    for lane in range(8):
        frames = [factory.data(lane + 8 * (1 + port % 2), port, total=rng.randint(100, 128),
                               **factory.random_valid()) for port in range(8)]
        for port in range(8):
            for _ in range(10):
                run.frame(port, frames[port])
        run.release()
        for step in range(6):
            station = lane + 8 * (1 + step % 2)
            word = (step >> 1) % 2
            value = 0x00000001FFFFFF80 + 0x11 * step if word else 0xFFFFFFF0 + step
            run.csr(True, counter_address(lane, station, word), value)
            run.csr(False, counter_address(lane, station, word))
            run.wait_ps(700 * step)
        run.drain()
    run.read_all_counters()
    return run


def resets(seed):
    run = Run("resets", 80000)
    factory = Factory(random.Random(seed))
    rng = factory.rng

    def traffic(ports, count, stations=None):
        for port in ports:
            for _ in range(count):
                # station 9 is moved in the table between resets
                station = rng.choice(range(10, 256)) if stations is None else rng.choice(stations)
                run.frame(port, factory.data(station, port, total=rng.randint(20, 120),
                                             **factory.random_valid()))

    # rst_n alone in mid-traffic, at three phases of clk; a register access
    # is offered in the first reg_clk cycle after the reset ends, while every
    # port holds its next beat
    run.csr(True, table_address(9), 4)
    run.csr(False, table_address(9))
    run.csr(True, table_address(9), 1)
    for index, offset in enumerate((100, 300, 650)):
        traffic(range(7), 16)
        run.release()
        run.wait(150 + 37 * index)
        run.reset(cycles=5 + index, offset_ps=offset)
        run.csr(False, 0x2101, check=CHECK_RESET, expect=1, alternate=1, after_reset=True)
        run.csr(False, table_address(9), check=CHECK_RESET, expect=1, alternate=1)
        run.drain()
        run.csr(False, 0x2101)
        run.csr(False, table_address(9))
        read_counters(run, 1, 9)
        run.csr(True, table_address(9), 3)

    # an idle port whose first beat is offered in the first cycle after the
    # reset ends
    run.reset(cycles=4, offset_ps=400)
    traffic([7], 6, stations=[7, 15])
    run.release(at_reset_end=True)
    run.csr(False, 0x2100, check=CHECK_RESET, expect=0x4854453000000008,
            alternate=0x4854453000000008, after_reset=True)
    run.add(OP_WAIT_READY, arg=300)
    run.drain()
    run.csr(False, table_address(9))
    run.csr(False, context_address(7, 7, 1))

    # rst_n while lane 3 is held full by eth3_tready
    set_context(run, 3, 3, 0, 0x3003, 1)
    run.eth_ready(1 << 3, READY_LOW)
    traffic([3], 12, stations=[3, 11])
    run.release()
    run.wait(300)
    run.add(OP_CHECK_VALID, flags=1 << 3)
    run.reset(cycles=6, offset_ps=250)
    run.wait_reset_end()
    run.eth_ready(1 << 3, READY_HIGH)
    run.drain()
    run.csr(False, context_address(3, 3, 1))
    traffic([3, 4], 8, stations=[3, 11, 19])
    run.release()
    run.drain()
    read_counters(run, 3, 3)
    read_counters(run, 3, 11)

    # an access in progress when rst_n falls, and accesses during the clear
    run.csr(False, 0x2100, check=CHECK_RESET, expect=0x4854453000000008,
            alternate=0x4854453000000008, wait=False)
    run.wait(2)
    run.reset(cycles=4, offset_ps=500)
    run.csr_wait()
    run.csr(True, counter_address(2, 2, 0), 5, check=CHECK_RESET)
    run.csr(False, counter_address(2, 2, 0), check=CHECK_RESET, expect=0, alternate=0)
    run.wait(300)
    run.add(OP_CHECK_READY)
    run.csr(False, 0x2101)

    # reg_rst_n alone under traffic: during a read, then during a write
    set_context(run, 4, 12, 0xABCDEF, 0x4444, 1)
    traffic(range(8), 30)
    run.release()
    run.wait(80)
    run.csr(False, context_address(4, 12, 1), check=CHECK_NONE, wait=False)
    run.wait_ps(4000)
    run.reg_reset(cycles=5)
    run.csr(False, 0x2100)
    run.csr(False, context_address(4, 12, 1))
    run.csr(True, counter_address(6, 6, 0), 0x66, wait=False)
    run.wait_ps(2500)
    run.reg_reset(cycles=6, offset_ps=1300)
    run.csr(False, 0x2101)
    run.csr(False, counter_address(6, 6, 0), check=CHECK_NONE)

    # reg_rst_n at every phase of a read, each followed by a read that must
    # complete
    for step in range(12):
        run.csr(False, 0x2100, check=CHECK_NONE, wait=False)
        run.wait_ps(500 + 2300 * step)
        run.reg_reset(cycles=4, offset_ps=300 + 150 * step)
        run.csr(False, table_address(step))
    run.drain()

    # reg_rst_n at every phase of a counter write while lane 6 is busy, with
    # the words moved to another counter during the reset; the write is
    # made whole or not at all, and the other counter stays 0
    traffic(range(8), 20, stations=[6, 14, 22, 30])
    run.release()
    for step in range(12):
        target = counter_address(6, 8 * step + 1, 0)
        decoy = counter_address(6, 8 * step + 2, 0)
        run.csr(True, target, 0x5A00 + step, check=CHECK_NONE, wait=False, decoy=decoy)
        run.wait_ps(300 + 900 * step)
        run.reg_reset(cycles=4, offset_ps=200 + 250 * step)
        run.csr(False, decoy)
        run.csr(False, target, check=CHECK_EITHER, expect=0x5A00 + step, alternate=0)
    run.drain()
    run.csr(False, context_address(4, 12, 0))
    run.read_all_counters()
    return run


def errors(seed):
    run = Run("errors", 60000)
    factory = Factory(random.Random(seed))
    rng = factory.rng
    preset_contexts(run, factory, [port + 8 * k for port in range(8) for k in range(2)])
    frames = []

    # runts ending inside each field of the longest header
    longest = dict(ds=3, qos=True, ht=True, protected=True, ext_iv=True, mesh_ae=2)
    bounds = [0, 2, 4, 10, 16, 22, 24, 30, 32, 36, 44, 62, 70]
    for start, end in zip(bounds, bounds[1:]):
        for cut in sorted({start + 1, rng.randrange(start, end), end - 1}):
            if cut < end:
                frames.append(("data", dict(longest, cut=cut)))
    for options in header_variants()[::3]:
        frames.append(("data", dict(options, cut=rng.randint(1, 69))))
    frames.append(("data", dict(ds=0, cut=31)))
    frames.append(("data", dict(ds=0, cut=32, payload=0)))
    frames.append(("data", dict(ds=0, cut=33)))
    frames.append(("data", dict(ds=2, ihl=5, cut=32 + 19)))
    frames.append(("data", dict(cut=0)))
    frames.append(("data", dict(cut=0)))

    # tkeep broken on a middle beat, on the last beat, and an empty last beat
    for bad in ("middle", "last", "zero_last"):
        for _ in range(6):
            frames.append(("data", dict(factory.random_valid(), payload=rng.randint(10, 80), bad_keep=bad)))

    for lane in range(8):
        for index in range(7):
            frames.append(("lane", dict(lane=lane, options=dict(factory.random_valid(), total=120 + lane,
                                                                bad_keep=("middle", index)))))

    # frames that are not data
    for kind in ("management", "control", "null", "qos_null", "version1", "extension"):
        for length in (10, 23, 24, 30, 40, 90, 150):
            frames.append(("other", dict(kind=kind, length=length)))
    frames.append(("data", dict(subtype=4, payload=30)))
    frames.append(("data", dict(subtype=12, payload=30)))
    frames.append(("data", dict(version=2, payload=30)))

    # no RFC 1042 or bridge-tunnel LLC/SNAP header
    for llc in ([0xAA, 0xAA, 0x03, 0x00, 0x00, 0x01], [0xAA, 0xAA, 0x03, 0x00, 0x0C, 0x07],
                [0xAB, 0xAA, 0x03, 0x00, 0x00, 0x00], [0xAA, 0xAB, 0x03, 0x00, 0x00, 0x00],
                [0xAA, 0xAA, 0x13, 0x00, 0x00, 0x00], [0xAA, 0xAA, 0x03, 0x80, 0x00, 0x00],
                [0xE0, 0xE0, 0x03, 0xFF, 0xFF, 0x00]):
        frames.append(("data", dict(factory.random_valid(), llc=bytes(llc))))

    # IPv4 headers that are not good
    for _ in range(8):
        frames.append(("data", dict(factory.random_valid(), good=False, ihl=rng.randint(5, 8),
                                    payload=rng.randint(0, 50))))
    frames.append(("data", dict(ihl=15, payload=2, cut=32 + 59)))
    frames.append(("data", dict(ip_version=5, payload=20)))
    for options in invalid_mesh_variants():
        frames.append(("data", dict(options, payload=rng.randint(30, 60))))
    rng.shuffle(frames)

    run.input_gap(0x0F, 10)
    for index, (kind, options) in enumerate(frames):
        port = index % 8
        station = port + 8 * rng.randrange(4)
        if kind == "data":
            frame = factory.data(station, port, **options)
        elif kind == "lane":
            frame = factory.data(options["lane"] + 8 * rng.randrange(4), port, **options["options"])
        else:
            frame = factory.other(station, port, **options)
        run.frame(port, frame)
    run.release()
    run.drain()

    # frame ends around the header length S, every S on a lane of its own
    run.input_gap(ALL, 0)
    by_length = header_lengths(factory)
    for index, (length, options) in enumerate(sorted(by_length.items())):
        port = index % 8
        station = port + 8 * rng.randrange(4)
        whole = factory.data(station, port, payload=40, **options).payload()
        for extra in (-1, 0, 1, 2, 7, 8, 15, 16, 17):
            run.frame(port, make_frame(rng, whole[:length + extra], station, factory.flags(port)))

    # a broken tkeep in the window next to short frames of the same lane
    for port in range(8):
        for index in range(6):
            station = port + 8 * rng.randrange(4)
            run.frame(port, factory.data(station, port, total=120, bad_keep=("middle", index),
                                         **factory.random_valid()))
            run.frame(port, factory.data(station, port, total=rng.randint(10, 48), **factory.random_valid()))
    run.release()
    run.drain()

    # broken tkeep of every kind in frames of 1 to 10 beats, back to back,
    # then with gaps and a stalled output
    for spread in (0, 1):
        run.input_gap(ALL, 25 * spread)
        run.eth_ready(ALL, READY_RANDOM if spread else READY_HIGH, 30)
        for port in range(8):
            for _ in range(24):
                station = port + 8 * rng.randrange(4)
                bad = rng.choice([None, "middle", "middle", "last", "zero_last"])
                total = rng.randint(1, 160)
                if bad == "middle":
                    bad = ("middle", rng.randrange(10))
                run.frame(port, factory.data(station, port, total=total, bad_keep=bad, cut=total,
                                             **factory.random_valid()))
        run.release()
        run.drain()
    run.eth_ready(ALL, READY_HIGH)

    # every length from S - 1 to S + 17 for every S, on every lane
    for port in range(8):
        for length, options in sorted(by_length.items()):
            station = port + 8 * rng.randrange(4)
            whole = factory.data(station, port, payload=40, **options).payload()
            for extra in range(-1, 18):
                run.frame(port, make_frame(rng, whole[:length + extra], station, factory.flags(port)))
    run.release()
    run.drain()

    # a clean frame of every header length with a broken first beat right
    # behind it, so that the bad beat stands in the window and the delay
    # line while the clean frame's last beat is shifted; then again with
    # a stalled output
    for stall in (READY_HIGH, READY_RANDOM):
        run.eth_ready(ALL, stall, 40)
        for port in range(8):
            for length, options in sorted(by_length.items()):
                for _ in range(2):
                    station = port + 8 * rng.randrange(4)
                    run.frame(port, factory.data(station, port, payload=rng.randint(0, 80), **options))
                    station = port + 8 * rng.randrange(4)
                    if rng.random() < 0.5:
                        bad = factory.data(station, port, cut=rng.randint(1, 15), bad_keep="last")
                    else:
                        bad = factory.data(station, port, payload=rng.randint(0, 60), bad_keep=("middle", 0),
                                           **factory.random_valid())
                    run.frame(port, bad)
        run.release()
        run.drain()
    run.eth_ready(ALL, READY_HIGH)

    # an input gap in the first beats of a frame holds its start in the
    # lane, and a short frame right behind it must still start 8 cycles
    # after it
    for port in range(8):
        for stall_beat in (1, 2, 3, 4):
            for _ in range(3):
                station = port + 8 * rng.randrange(4)
                run.frame(port, factory.data(station, port, total=rng.randint(40, 130), **factory.random_valid()),
                          stall_beat=stall_beat, stall_cycles=rng.randint(8, 24))
                station = port + 8 * rng.randrange(4)
                run.frame(port, factory.data(station, port, cut=rng.randint(1, 40), **factory.random_valid()))
    run.release()
    run.drain()

    for port in range(8):
        read_counters(run, port, port)
        read_counters(run, port, port + 8)
    run.read_all_counters()
    station_sweep(run, factory)
    return run


def backpressure(seed):
    run = Run("backpressure", 60000)
    factory = Factory(random.Random(seed))
    rng = factory.rng

    # four stations on each lane with their own tags
    for lane in range(8):
        for k in range(4):
            station = lane + 8 * k
            set_context(run, lane, station, int.from_bytes(factory.station_mac[station], "little"),
                        rng.getrandbits(16), 0 if k == 1 else 1)

    for lane in range(8):
        run.eth_ready(1 << lane, READY_RANDOM, 20 + 8 * lane)
    run.input_gap(ALL, 10)
    for port in range(8):
        for _ in range(48):
            station = rng.randrange(32)
            frame = factory.data(station, port, total=rng.randint(20, 80), **factory.random_valid())
            run.frame(port, frame)
    run.release()
    run.drain(40000)

    # long stops on one lane, then a burst
    run.eth_ready(ALL, READY_HIGH)
    run.eth_ready(1 << 0, READY_RANDOM, 90)
    for port in range(4):
        for _ in range(12):
            station = 8 * rng.randrange(4)
            run.frame(port, factory.data(station, port, total=rng.randint(16, 96), **factory.random_valid()))
    run.release()
    run.wait(400)
    run.eth_ready(1 << 0, READY_HIGH)
    run.drain()
    for lane in range(8):
        for k in range(4):
            if (lane + k) % 3 == 0:
                read_counters(run, lane, lane + 8 * k)
    run.read_all_counters()
    return run


def mixed(seed):
    run = Run("mixed", 80000)
    factory = Factory(random.Random(seed))
    rng = factory.rng

    for phase in range(3):
        # move some stations, rewrite some contexts, while quiet
        for _ in range(6):
            station = rng.randrange(64)
            lane = rng.randrange(8)
            run.csr(True, table_address(station), lane)
            set_context(run, lane, station, int.from_bytes(factory.station_mac[station], "little")
                        if rng.random() < 0.5 else rng.getrandbits(48), rng.getrandbits(16),
                        rng.getrandbits(1))
        run.input_gap(ALL, 10 * phase)
        run.eth_ready(ALL, READY_RANDOM, 10 * phase)
        for port in range(8):
            for _ in range(14):
                station = rng.randrange(64)
                choice = rng.random()
                if choice < 0.7:
                    frame = factory.data(station, port, payload=rng.randint(0, 200),
                                         ta_match=rng.random() < 0.5,
                                         sof_inside=rng.random() < 0.1,
                                         ihl=rng.choice([5, 5, 5, 6, 15]),
                                         good=rng.random() < 0.8, **factory.random_valid())
                elif choice < 0.8:
                    frame = factory.data(station, port, cut=rng.randint(0, 70), **factory.random_valid())
                elif choice < 0.9:
                    frame = factory.other(station, port, rng.choice(["management", "control", "null"]),
                                          rng.randint(10, 100))
                else:
                    frame = factory.data(station, port, bad_keep=rng.choice(["middle", "last", "zero_last"]),
                                         payload=rng.randint(0, 100), **factory.random_valid())
                run.frame(port, frame, gap=rng.choice([0, 0, 0, 3, 11]))
        run.release()
        run.wait(200)
        run.csr(False, counter_address(rng.randrange(8), rng.randrange(64), 1))
        run.drain(40000)
        run.eth_ready(ALL, READY_HIGH)
        for _ in range(6):
            station = rng.randrange(64)
            read_counters(run, run.engine.table[station], station)
    run.read_all_counters()
    return run


RUNS = [workload, latency, uniform, long_frames, headers, same_station, registers,
        races, resets, errors, backpressure, mixed]


def main():
    root = os.path.join("tests", "cases")
    total = 0
    for index, build in enumerate(RUNS):
        run = build(SEED + index)
        folder = run.write(root, SEED + index)
        size = sum(os.path.getsize(os.path.join(folder, name)) for name in os.listdir(folder))
        total += size
        print(f"{run.name:14s} {len(run.templates):5d} frames {len(run.script):5d} ops {size // 1024:6d} KiB")
    print(f"total {total // 1024} KiB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
