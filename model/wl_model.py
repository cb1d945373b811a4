#!/usr/bin/env python3
"""Wavellite-NIR reference model"""

import random
import sys

STAMP_BITS = 48
STAMP_MASK = (1 << STAMP_BITS) - 1
WORD_BYTES = 16
STREAM_BYTES = WORD_BYTES - 1
SYNC_PERIOD = 256
# A record appended after 8 or more encoder cycles without one follows a pad,
# and one appended after 7 does not.
PAD_IDLE_CYCLES = 8
FIFO_CHANNELS = 6
CHANNELS = 8
CH_IRQ = 6
CH_PINS = 7

KIND_IRQ = 6
KIND_PINS = 7
KIND_SYNC = 8
KIND_SYNC_INVALID = 9
KIND_BASE = 10
KIND_START = 11
KIND_PAD = 15

DELTA_8 = 0
DELTA_16 = 1
DELTA_32 = 2
DELTA_NONE = 3
PAYLOAD_NONE = 0
PAYLOAD_32 = 1
PAYLOAD_64 = 2

FILLER_HEADER = 0x80

# Base payload bit set while the port count has no origin (after a port reset,
# until ev_start)
BASE_UNALIGNED = 1 << 63

# Cycles after the previous release within which a late record must appear.
LATE_SLACK = 32

PAYLOAD_BYTES = {PAYLOAD_NONE: 0, PAYLOAD_32: 4, PAYLOAD_64: 8}
DELTA_BYTES = {DELTA_8: 1, DELTA_16: 2, DELTA_32: 4, DELTA_NONE: 0}


class ModelError(Exception):
    pass


class Record:
    """One record of a port's stream.

    stamp is the port count that the record carries (modulo 2^48), time is
    the encoder cycle on one continuous axis, used only for the pad rule.
    hidden marks a payload that the model cannot predict (a base record at
    record start, or a timebase).
    """

    __slots__ = ("kind", "stamp", "payload", "hidden", "time")

    def __init__(self, kind, stamp=0, payload=0, hidden=False, time=0):
        self.kind = kind
        self.stamp = stamp & STAMP_MASK
        self.payload = payload
        self.hidden = hidden
        self.time = time

    def __repr__(self):
        return "Record(kind=%d, stamp=%d, payload=%#x%s)" % (
            self.kind, self.stamp, self.payload, ", hidden" if self.hidden else "")

    def __eq__(self, other):
        return (self.kind, self.stamp, self.payload) == (other.kind, other.stamp, other.payload)

    def has_stamp(self):
        return self.kind != KIND_PAD


def payload_size(kind):
    if kind < FIFO_CHANNELS or kind in (KIND_SYNC, KIND_SYNC_INVALID, KIND_BASE):
        return PAYLOAD_64
    if kind in (KIND_IRQ, KIND_PINS):
        return PAYLOAD_32
    if kind in (KIND_START, KIND_PAD):
        return PAYLOAD_NONE
    raise ModelError("no such record kind %d" % kind)


def has_delta(kind):
    return kind <= KIND_SYNC_INVALID


def delta_size(delta):
    if delta < 0 or delta > STAMP_MASK:
        raise ModelError("delta %d out of range" % delta)
    if delta < (1 << 8):
        return DELTA_8
    if delta < (1 << 16):
        return DELTA_16
    if delta < (1 << 32):
        return DELTA_32
    raise ModelError("delta %d does not fit 4 bytes" % delta)


def encode_record(record, previous_stamp):
    """Bytes of one record and a parallel list of flags: True where known."""
    kind = record.kind
    psize = payload_size(kind)
    if has_delta(kind):
        if previous_stamp is None:
            raise ModelError("record of kind %d has no previous stamp" % kind)
        delta = (record.stamp - previous_stamp) & STAMP_MASK
        dsize = delta_size(delta)
    else:
        delta = 0
        dsize = DELTA_NONE
    data = [kind | (dsize << 4) | (psize << 6)]
    known = [True]
    for i in range(DELTA_BYTES[dsize]):
        data.append((delta >> (8 * i)) & 0xFF)
        known.append(True)
    for i in range(PAYLOAD_BYTES[psize]):
        data.append((record.payload >> (8 * i)) & 0xFF)
        known.append(not record.hidden)
    if kind == KIND_BASE and not record.hidden and record.payload & ~BASE_UNALIGNED != record.stamp:
        raise ModelError("base payload must hold its stamp")
    return data, known


# Record streams


def order_key(record):
    """Oldest stamp first, channels 0 to 7 on ties, the sync record last."""
    rank = record.kind if record.kind <= CH_PINS else 8
    return (record.time, rank)


def schedule(records):
    """Encoder cycle of every record: one event record a cycle, a due sync
    record in the same cycle as an event record."""
    last_event = None
    for record in records:
        if record.kind in (KIND_SYNC, KIND_SYNC_INVALID):
            ready = record.time if last_event is None else max(record.time, last_event)
            record.time = ready
        else:
            ready = record.time if last_event is None else max(record.time, last_event + 1)
            record.time = ready
            last_event = ready
    return records


class PortStimulus:
    """Events of one port, in port cycles after ev_start (cycle 1 and up).

    events holds (cycle, channel, value); channels 0 to 5 are FIFO pushes,
    6 and 7 the new interrupt vector and pin value.
    """

    def __init__(self, port, irq=0, pins=0, end_cycle=0):
        self.port = port
        self.irq = irq
        self.pins = pins
        self.events = []
        self.end_cycle = end_cycle

    def push(self, cycle, channel, value):
        self.events.append((cycle, channel, value))

    def sorted_events(self):
        return sorted(self.events, key=lambda e: (e[0], e[1]))

    def check(self):
        seen = set()
        irq = self.irq
        pins = self.pins
        for cycle, channel, value in self.sorted_events():
            if cycle < 1:
                raise ModelError("port %d: event before cycle 1" % self.port)
            if (cycle, channel) in seen:
                raise ModelError("port %d: two events of channel %d at %d" % (self.port, channel, cycle))
            seen.add((cycle, channel))
            if channel == CH_IRQ:
                if value == irq:
                    raise ModelError("port %d: interrupt vector unchanged at %d" % (self.port, cycle))
                irq = value
            elif channel == CH_PINS:
                if value == pins:
                    raise ModelError("port %d: pins unchanged at %d" % (self.port, cycle))
                pins = value
            if self.end_cycle and cycle > self.end_cycle:
                raise ModelError("port %d: event after the end cycle" % self.port)


def record_stream(stimulus, record_start=None, base_known=False, sync_payload=None, unaligned=False):
    """Records of one recording: base and levels at record start, the start
    record at ev_start, events, and sync records up to the end cycle.

    record_start is the port count when recording starts; the bench cannot
    know it, so the base payload is hidden unless base_known.  unaligned marks
    a count without origin (no ev_start since the port's reset).  sync_payload
    maps a sync stamp to a timebase value; without it the payload is hidden.
    """
    stimulus.check()
    start_count = 100 if record_start is None else record_start
    prefix_time = -10 ** 6
    records = [
        Record(KIND_BASE, start_count, start_count | (BASE_UNALIGNED if unaligned else 0),
               hidden=not base_known, time=prefix_time),
        Record(KIND_IRQ, start_count, stimulus.irq, time=prefix_time),
        Record(KIND_PINS, start_count, stimulus.pins, time=prefix_time),
    ]
    schedule(records)
    body = [Record(KIND_START, 0, time=0)]
    for cycle, channel, value in stimulus.sorted_events():
        body.append(Record(channel, cycle, value, time=cycle))
    end = stimulus.end_cycle or max([e[0] for e in stimulus.events] + [0])
    for stamp in range(0, end + 1, SYNC_PERIOD):
        if sync_payload is None:
            body.append(Record(KIND_SYNC, stamp, 0, hidden=True, time=stamp))
        else:
            body.append(Record(KIND_SYNC, stamp, sync_payload(stamp), time=stamp))
    start = body[0]
    rest = sorted(body[1:], key=order_key)
    return records + schedule([start] + rest)


# Words


class Word:
    __slots__ = ("port", "data", "known", "close_time")

    def __init__(self, port, data, known, close_time):
        self.port = port
        self.data = data
        self.known = known
        self.close_time = close_time

    def value(self):
        return sum(b << (8 * i) for i, b in enumerate(self.data))

    def mask(self):
        return sum(1 << i for i, k in enumerate(self.known) if k)


def filler_word():
    return Word(None, [FILLER_HEADER] + [0] * STREAM_BYTES, [True] * WORD_BYTES, None)


def pack(records, port, stop=True):
    """Records to 128-bit words: a header byte and 15 stream bytes each."""
    words = []
    current = []
    known = []
    first_start = 0
    previous_stamp = None
    last_time = None

    def close(time):
        nonlocal current, known, first_start
        header = first_start | (port << 4)
        data = [header] + current + [0] * (STREAM_BYTES - len(current))
        flags = [True] + known + [False] * (STREAM_BYTES - len(known))
        words.append(Word(port, data, flags, time))
        current = []
        known = []
        first_start = 0

    def add_bytes(data, flags, time, starts_record):
        nonlocal first_start
        for i, (b, k) in enumerate(zip(data, flags)):
            if i == 0 and starts_record and first_start == 0:
                first_start = len(current) + 1
            current.append(b)
            known.append(k)
            if len(current) == STREAM_BYTES:
                close(time)

    def pad(time):
        add_bytes([KIND_PAD | (DELTA_NONE << 4)], [True], time, True)
        if current:
            close(time)

    for record in records:
        if last_time is not None and current:
            idle = record.time - last_time - 1
            if idle >= PAD_IDLE_CYCLES:
                pad(last_time + PAD_IDLE_CYCLES + 1)
        data, flags = encode_record(record, previous_stamp)
        add_bytes(data, flags, record.time, True)
        if record.has_stamp():
            previous_stamp = record.stamp
        last_time = record.time
    if stop and current:
        pad(last_time + PAD_IDLE_CYCLES + 1)
    return words


def unpack(words, port=None):
    """Words of one port back to records, checking every header."""
    records = []
    stream = []
    previous_stamp = None
    for index, word in enumerate(words):
        data = word.data if isinstance(word, Word) else [(word >> (8 * i)) & 0xFF for i in range(WORD_BYTES)]
        header = data[0]
        if header == FILLER_HEADER:
            if any(data[1:]):
                raise ModelError("word %d: filler word with data" % index)
            continue
        if header & 0x80:
            raise ModelError("word %d: header %#x" % (index, header))
        if port is not None and (header >> 4) & 7 != port:
            raise ModelError("word %d: port index %d, expected %d" % (index, (header >> 4) & 7, port))
        offset = header & 0xF
        expected_offset = 0
        pending = _pending_bytes(stream)
        if pending < STREAM_BYTES:
            expected_offset = pending + 1
        if offset != expected_offset:
            raise ModelError("word %d: first record at %d, expected %d" % (index, offset, expected_offset))
        stream.extend(data[1:])
        while True:
            parsed = _parse_one(stream)
            if parsed is None:
                break
            kind, delta, payload, length = parsed
            if kind == KIND_PAD:
                del stream[:]
                records.append(Record(KIND_PAD))
                break
            del stream[:length]
            if kind == KIND_BASE:
                stamp = payload & STAMP_MASK
            elif kind == KIND_START:
                stamp = 0
            else:
                if previous_stamp is None:
                    raise ModelError("record of kind %d before any base or start" % kind)
                stamp = (previous_stamp + delta) & STAMP_MASK
            previous_stamp = stamp
            records.append(Record(kind, stamp, payload))
    if stream:
        raise ModelError("stream ends inside a record")
    return records


def _pending_bytes(stream):
    """Bytes still owed to a record that started before the next word."""
    if not stream:
        return 0
    length = _record_length(stream[0])
    return length - len(stream)


def _record_length(header):
    kind = header & 0xF
    dsize = (header >> 4) & 3
    psize = (header >> 6) & 3
    if psize == 3:
        raise ModelError("header %#x: payload size 3" % header)
    if kind in (12, 13, 14):
        raise ModelError("header %#x: no such kind" % header)
    if payload_size(kind) != psize or (dsize == DELTA_NONE) == has_delta(kind):
        raise ModelError("header %#x: sizes do not fit the kind" % header)
    return 1 + DELTA_BYTES[dsize] + PAYLOAD_BYTES[psize]


def _parse_one(stream):
    if not stream:
        return None
    header = stream[0]
    length = _record_length(header)
    if len(stream) < length:
        return None
    kind = header & 0xF
    dsize = (header >> 4) & 3
    n = DELTA_BYTES[dsize]
    delta = sum(stream[1 + i] << (8 * i) for i in range(n))
    if has_delta(kind) and delta_size(delta) != dsize:
        raise ModelError("delta %d not in its smallest size" % delta)
    payload = sum(stream[1 + n + i] << (8 * i) for i in range(length - 1 - n))
    if kind == KIND_BASE and (payload & ~BASE_UNALIGNED) >> STAMP_BITS:
        raise ModelError("base payload has bits above 47 other than 63")
    return kind, delta, payload, length


# Replay


class Release:
    """One record as the cluster sees it in replay.

    cycle is the port count (after ev_start) of the edge at which the cluster
    samples it, None for a record released before the start record.  A late
    record has window (earliest, latest) instead.
    """

    __slots__ = ("channel", "value", "cycle", "late", "latest")

    def __init__(self, channel, value, cycle, late=False, latest=None):
        self.channel = channel
        self.value = value
        self.cycle = cycle
        self.late = late
        self.latest = latest

    def __repr__(self):
        return "Release(channel=%d, value=%#x, cycle=%s%s)" % (
            self.channel, self.value, self.cycle, ", late" if self.late else "")


def releases(records):
    """Release of every FIFO, interrupt and pin record of one port.

    The port starts unaligned and releases each record as it is unpacked
    (cycle None).  A start record aligns it; a base record with the unaligned
    bit set makes it unaligned again.  Aligned, a record goes out on its
    stamp; one whose stamp the count has passed (stamp 0 among them, because
    the port learns of ev_start only at that edge) gets a window that opens at
    the last release on time and is LATE_SLACK cycles long.
    """
    out = []
    aligned = False
    count = None
    group = set()
    for record in records:
        kind = record.kind
        if kind == KIND_START:
            aligned = True
            count = 0
            group = set()
            continue
        if kind == KIND_BASE:
            if record.payload & BASE_UNALIGNED:
                aligned = False
            elif not aligned:
                raise ModelError("an aligned base record before any start record needs a second ev_start")
            continue
        if kind > CH_PINS:
            continue
        if not aligned:
            out.append(Release(kind, record.payload, None))
            continue
        stamp = record.stamp
        if stamp > count or (stamp == count and stamp > 0 and kind not in group):
            if stamp != count:
                group = set()
            count = stamp
            group.add(kind)
            out.append(Release(kind, record.payload, stamp))
        else:
            out.append(Release(kind, record.payload, count, late=True, latest=count + LATE_SLACK))
    return out


def interleave(streams, periods_ps, lags_ps):
    """Trace image: the words of every port in the order in which a recording
    at these port periods would have placed them in the log."""
    tagged = []
    for port, words in streams.items():
        for index, word in enumerate(words):
            close = word.close_time
            if close < 0:
                when = -1
            else:
                when = close * periods_ps[port] + lags_ps[port]
            tagged.append((when, port, index, word))
    tagged.sort(key=lambda t: (t[0], t[1], t[2]))
    image = [t[3] for t in tagged]
    if len(image) % 2:
        image.append(filler_word())
    return image


# Self-test


def _round_trip(stimulus, rng):
    records = record_stream(stimulus, record_start=rng.randrange(1, 200), base_known=True,
                            sync_payload=lambda s: 0x1234_0000_0000 + s)
    words = pack(records, stimulus.port)
    decoded = [r for r in unpack(words, stimulus.port) if r.kind != KIND_PAD]
    if decoded != records:
        for a, b in zip(decoded, records):
            if a != b:
                raise ModelError("round trip: %r != %r" % (a, b))
        raise ModelError("round trip: %d records, expected %d" % (len(decoded), len(records)))
    return records, words


def _self_test():
    rng = random.Random(7)

    # random streams
    for trial in range(200):
        stimulus = PortStimulus(trial % 8, irq=rng.getrandbits(32), pins=rng.getrandbits(32))
        cycle = 20
        irq = stimulus.irq
        pins = stimulus.pins
        while cycle < 900:
            burst = rng.random() < 0.5
            for _ in range(rng.randrange(1, 12)):
                for channel in range(FIFO_CHANNELS):
                    if rng.random() < 0.3:
                        stimulus.push(cycle, channel, rng.getrandbits(64))
                if rng.random() < 0.2:
                    irq ^= 1 << rng.randrange(32)
                    stimulus.push(cycle, CH_IRQ, irq)
                if rng.random() < 0.2:
                    pins ^= 1 << rng.randrange(32)
                    stimulus.push(cycle, CH_PINS, pins)
                cycle += rng.randrange(1, 4) if burst else 1
            cycle += rng.choice([1, 2, 3, 4, 13, 20, 300, 70000])
        stimulus.end_cycle = cycle
        _round_trip(stimulus, rng)
    print("model: 200 random streams round trip")

    # delta sizes at their edges
    for delta, size in ((0, DELTA_8), (255, DELTA_8), (256, DELTA_16), (65535, DELTA_16),
                        (65536, DELTA_32), ((1 << 32) - 1, DELTA_32)):
        data, _ = encode_record(Record(2, 1000 + delta, 9), 1000)
        if (data[0] >> 4) & 3 != size or len(data) != 1 + DELTA_BYTES[size] + 8:
            raise ModelError("delta %d: header %#x" % (delta, data[0]))
    print("model: delta sizes")

    # ordering across the 48-bit wrap, with a sync falling due at zero
    near = STAMP_MASK - 20
    body = [Record(step % 6, near + step, step, time=step) for step in (5, 10, 19, 20, 21, 22, 40)]
    body.append(Record(KIND_SYNC, near + 21, 0x77, time=21))
    body = schedule(sorted(body, key=order_key))
    records = [Record(KIND_BASE, near, near, time=-100)] + body
    stamps = [r.stamp for r in records]
    if stamps != [near, near + 5, near + 10, near + 19, near + 20, 0, 0, 1, 19]:
        raise ModelError("wrap order: %r" % stamps)
    if records[6].kind != KIND_SYNC:
        raise ModelError("wrap: sync not last at stamp 0")
    decoded = [r for r in unpack(pack(records, 3), 3) if r.kind != KIND_PAD]
    if decoded != records:
        raise ModelError("wrap round trip")
    print("model: order across the counter wrap")

    # replay: late records after a base record that moves the count back
    records = [Record(KIND_BASE, 50, 50 | BASE_UNALIGNED), Record(KIND_IRQ, 50, 1), Record(KIND_PINS, 50, 2),
               Record(KIND_START, 0), Record(0, 30, 5), Record(1, 30, 6), Record(KIND_BASE, 20, 20),
               Record(2, 25, 7), Record(3, 60, 8)]
    out = releases(records)
    if [r.cycle for r in out] != [None, None, 30, 30, 30, 60] or not out[4].late:
        raise ModelError("late rule: %r" % out)
    print("model: late rule")
    print("model self-test PASS")


if __name__ == "__main__":
    try:
        _self_test()
    except ModelError as error:
        print("model self-test FAIL: %s" % error)
        sys.exit(1)
