from .hte_model import (BEAT_BYTES, LLC_BRIDGE, LLC_RFC1042, Beat, InputFrame,
                        ones_sum)

SOF = 1 << 15


def mac(rng):
    return bytes(rng.getrandbits(8) for _ in range(6))


def wlan_header(rng, to_ds=0, from_ds=0, qos=False, ht=False, protected=False,
                ext_iv=False, mesh_ae=None, version=0, ftype=2, subtype=None,
                llc="rfc1042", ethertype=0x0800, addresses=None, order=None):
    """802.11 header up to and including LLC/SNAP; returns (bytes, fields).
    Without QoS the Order bit is random unless given, and adds no HT control."""
    if subtype is None:
        subtype = 8 if qos or mesh_ae is not None else 0
    qos = bool(subtype & 8)
    fc0 = version | (ftype << 2) | (subtype << 4)
    fc1 = to_ds | (from_ds << 1) | (rng.getrandbits(4) << 2 & 0x3C)
    if protected:
        fc1 |= 0x40
    if qos:
        order = ht
    elif order is None:
        order = rng.random() < 0.5
    if order:
        fc1 |= 0x80

    fields = dict(addresses or {})
    for name in ("a1", "a2", "a3", "a4", "a5", "a6"):
        fields.setdefault(name, mac(rng))

    header = bytearray([fc0, fc1, rng.getrandbits(8), rng.getrandbits(8)])
    header += fields["a1"] + fields["a2"] + fields["a3"]
    header += bytes([rng.getrandbits(8), rng.getrandbits(8)])
    if to_ds and from_ds:
        header += fields["a4"]
    if qos:
        qos_high = rng.getrandbits(8) & 0xFE
        if mesh_ae is not None:
            qos_high |= 1
        header += bytes([rng.getrandbits(8), qos_high])
        if ht:
            header += bytes(rng.getrandbits(8) for _ in range(4))
    if protected:
        key_id = rng.getrandbits(8) & 0xC0 | (0x20 if ext_iv else 0)
        header += bytes([rng.getrandbits(8), rng.getrandbits(8), rng.getrandbits(8), key_id])
        if ext_iv:
            header += bytes(rng.getrandbits(8) for _ in range(4))
    if mesh_ae is not None:
        flags = rng.getrandbits(8) & 0xFC | mesh_ae
        header += bytes([flags, rng.getrandbits(8)])
        header += bytes(rng.getrandbits(8) for _ in range(4))
        if mesh_ae == 1:
            header += fields["a4"]
        elif mesh_ae == 2:
            header += fields["a5"] + fields["a6"]
        elif mesh_ae == 3:
            header += bytes(rng.getrandbits(8) for _ in range(12))
    if llc == "rfc1042":
        header += LLC_RFC1042
    elif llc == "bridge":
        header += LLC_BRIDGE
    else:
        header += bytes(llc)
    header += bytes([ethertype >> 8, ethertype & 0xFF])
    return bytes(header), fields


def ipv4_packet(rng, payload_length, ihl=5, good=True, version=4, payload=None):
    """IPv4 header (with options when ihl > 5) and payload, random unless
    given."""
    if payload is not None:
        payload_length = len(payload)
    total = 4 * ihl + payload_length
    header = bytearray([(version << 4) | ihl, rng.getrandbits(8), total >> 8, total & 0xFF])
    header += bytes(rng.getrandbits(8) for _ in range(4))
    header += bytes([rng.randint(1, 255), rng.choice([6, 17, 1, 47])])
    header += b"\0\0"
    header += bytes(rng.getrandbits(8) for _ in range(8 + 4 * (ihl - 5)))
    checksum = 0xFFFF ^ ones_sum(bytes(header))
    if not good:
        checksum ^= 1 << rng.randrange(16)
    header[10] = checksum >> 8
    header[11] = checksum & 0xFF
    if payload is None:
        payload = bytes(rng.getrandbits(8) for _ in range(payload_length))
    return bytes(header) + payload


def make_frame(rng, data, station, flags, bad_keep=None, sof_inside=False):
    """Cut bytes into beats. bad_keep: None, 'middle', ('middle', index),
    'last' or 'zero_last'.
    Bytes past the frame end on the last beat are random."""
    beats = []
    length = len(data)
    count = max(1, (length + BEAT_BYTES - 1) // BEAT_BYTES)
    for index in range(count):
        chunk = data[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        filler = bytes(rng.getrandbits(8) for _ in range(BEAT_BYTES - len(chunk)))
        beats.append(Beat(chunk + filler, keep))

    if isinstance(bad_keep, tuple) and count > 1:
        index = min(bad_keep[1], count - 2)
        beats[index].keep = rng.getrandbits(16) & 0x7FFF
    elif bad_keep == "middle" and count > 1:
        index = rng.randrange(count - 1)
        beats[index].keep = rng.getrandbits(16) & 0x7FFF
    elif bad_keep == "last":
        last = beats[-1]
        run = length - BEAT_BYTES * (count - 1)
        if run < BEAT_BYTES - 1:
            # a hole after the run: the length stays, the rule is broken
            last.keep |= 1 << rng.randrange(run + 1, BEAT_BYTES)
        else:
            last.keep = 0xFFFF & ~(1 << rng.randrange(0, BEAT_BYTES))
    elif bad_keep == "zero_last":
        beats.append(Beat(bytes(rng.getrandbits(8) for _ in range(BEAT_BYTES)), 0))

    for index, beat in enumerate(beats):
        user = station | (flags << 8)
        if index == 0:
            user |= SOF
        elif sof_inside and index == len(beats) // 2:
            user |= SOF
        else:
            # station and flags are read on the first beat only
            user = rng.getrandbits(15)
        beat.user = user
        beat.last = index == len(beats) - 1
    return InputFrame(beats, station, flags)
