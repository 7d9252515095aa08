#!/usr/bin/env python3
"""Reference model of the Agena-FFE feature engine.

Descriptors and configuration changes go in, in transfer order, and the vectors
come out in the order in which their flows end, which is also their order within
each bank. Timing, backpressure and the register interface are not modelled, except
for STALL_COUNT, which counts from the port and enable levels given clock by clock.
"""

import argparse
import sys
from dataclasses import dataclass, field

TS_BITS = 32
MAX_RECORDS = 32
MAX_LENGTH = 2047
NUM_SLOTS = 1024
DEFAULT_BANKS = 4
RELEASES = ("1.0", "1.1")


@dataclass
class Descriptor:
    slot: int
    ts: int = 0
    length: int = 64
    direction: int = 0
    end: bool = False

    @classmethod
    def from_word(cls, word):
        return cls(
            ts=word & 0xFFFF_FFFF,
            slot=(word >> 32) & 0x3FF,
            length=(word >> 42) & 0x3FFF,
            direction=(word >> 56) & 1,
            end=bool((word >> 57) & 1),
        )

    def word(self):
        return (
            (self.ts & 0xFFFF_FFFF)
            | (self.slot & 0x3FF) << 32
            | (self.length & 0x3FFF) << 42
            | (self.direction & 1) << 56
            | int(self.end) << 57
        )


@dataclass
class Vector:
    slot: int
    count: int
    end_flag: bool
    end_limit: bool
    bursts: tuple
    longest: tuple
    last_ts: int
    records: list = field(default_factory=list)

    def beats(self):
        header = (
            (self.last_ts & 0xFFFF_FFFF)
            | self.slot << 32
            | self.count << 42
            | int(self.end_flag) << 48
            | int(self.end_limit) << 49
            | self.bursts[0] << 50
            | self.longest[0] << 56
            | self.bursts[1] << 62
            | self.longest[1] << 68
        )
        padded = self.records + [0] * (MAX_RECORDS - len(self.records))
        low = sum(r << (16 * i) for i, r in enumerate(padded[:16]))
        high = sum(r << (16 * i) for i, r in enumerate(padded[16:]))
        return header, low, high

    @classmethod
    def from_beats(cls, header, low, high):
        count = (header >> 42) & 0x3F
        records = [(low >> (16 * i)) & 0xFFFF for i in range(16)]
        records += [(high >> (16 * i)) & 0xFFFF for i in range(16)]
        return cls(
            slot=(header >> 32) & 0x3FF,
            count=count,
            end_flag=bool((header >> 48) & 1),
            end_limit=bool((header >> 49) & 1),
            bursts=((header >> 50) & 0x3F, (header >> 62) & 0x3F),
            longest=((header >> 56) & 0x3F, (header >> 68) & 0x3F),
            last_ts=header & 0xFFFF_FFFF,
            records=records[:count],
        )

    def bank(self, num_banks=DEFAULT_BANKS):
        return self.slot % num_banks


def gap_code(ts, ts_prev, unit):
    d = (ts - ts_prev) % (1 << TS_BITS)
    if d == 0:
        return 0
    leading = d.bit_length() - 1
    if leading < unit:
        return 0
    return min(15, leading - unit + 1)


def make_record(length, direction, gap):
    return min(length, MAX_LENGTH) | (direction & 1) << 11 | (gap & 0xF) << 12


def burst_counters(records):
    bursts = [0, 0]
    longest = [0, 0]
    run = 0
    previous = None
    for record in records:
        direction = (record >> 11) & 1
        if direction == previous:
            run += 1
        else:
            bursts[direction] += 1
            run = 1
            previous = direction
        longest[direction] = max(longest[direction], run)
    return tuple(bursts), tuple(longest)


class FeatureEngine:
    def __init__(self, limit=32, gap_unit=0, num_banks=DEFAULT_BANKS):
        self.num_banks = num_banks
        self.limit = 32
        self.gap_unit = 0
        self.set_limit(limit)
        self.set_gap_unit(gap_unit)
        self.slots = {}
        self.vectors = []

    # configuration; refused writes leave the value unchanged
    def set_limit(self, limit):
        if not 1 <= limit <= MAX_RECORDS:
            return False
        self.limit = limit
        return True

    def set_gap_unit(self, unit):
        self.gap_unit = unit & 0x1F
        return True

    def push(self, desc):
        if isinstance(desc, int):
            desc = Descriptor.from_word(desc)
        elif isinstance(desc, dict):
            desc = Descriptor(**desc)

        flow = self.slots.setdefault(desc.slot, {"records": [], "last_ts": 0})
        records = flow["records"]
        gap = gap_code(desc.ts, flow["last_ts"], self.gap_unit) if records else 0
        records.append(make_record(desc.length, desc.direction, gap))
        flow["last_ts"] = desc.ts

        count = len(records)
        by_count = count >= self.limit or count == MAX_RECORDS
        if not (desc.end or by_count):
            return None

        bursts, longest = burst_counters(records)
        vector = Vector(
            slot=desc.slot,
            count=count,
            end_flag=desc.end,
            end_limit=not desc.end,
            bursts=bursts,
            longest=longest,
            last_ts=desc.ts,
            records=list(records),
        )
        del self.slots[desc.slot]
        self.vectors.append(vector)
        return vector

    def vectors_of_bank(self, bank):
        return [v for v in self.vectors if v.bank(self.num_banks) == bank]

    def vectors_of_slot(self, slot):
        return [v for v in self.vectors if v.slot == slot]


class StallCounter:
    """STALL_COUNT, with one call of clock() for each clk cycle.

    enable is the clk copy of CTRL.enable, 0 from rst_n until a configuration
    transfer brings the register's value.
    """

    def __init__(self, release="1.1"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release!r}, expected one of {RELEASES}")
        self.release = release
        self.value = 0

    def clock(self, desc_valid, desc_ready, enable):
        stalled = desc_valid and not desc_ready
        # Release 1.1 counts back-pressure only: a disabled engine's clocks are left out
        if self.release != "1.0":
            stalled = stalled and enable
        if stalled:
            self.value = (self.value + 1) & 0xFFFF_FFFF
        return self.value

    def reset(self):
        self.value = 0


def count_stalls(clocks, release="1.1"):
    """STALL_COUNT after clocks of (desc_valid, desc_ready, enable), from rst_n."""
    counter = StallCounter(release)
    for desc_valid, desc_ready, enable in clocks:
        counter.clock(desc_valid, desc_ready, enable)
    return counter.value


# text input, shared with the test cases

def parse_number(text):
    return int(text, 0)


def parse_fields(tokens):
    fields = {}
    for token in tokens:
        if "=" in token:
            key, value = token.split("=", 1)
            fields[key] = parse_number(value)
        else:
            fields[token] = 1
    return fields


def descriptor_from_fields(fields, line_number):
    known = {"slot", "ts", "len", "dir", "end"}
    unknown = set(fields) - known
    if unknown or "slot" not in fields:
        raise ValueError(f"line {line_number}: bad descriptor fields {sorted(unknown) or 'slot'}")
    return Descriptor(
        slot=fields["slot"],
        ts=fields.get("ts", 0),
        length=fields.get("len", 64),
        direction=fields.get("dir", 0),
        end=bool(fields.get("end", 0)),
    )


def read_events(lines):
    """Yield ("desc", Descriptor) and ("config", dict) events from case text."""
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        keyword, *tokens = line.split()
        if keyword == "desc":
            yield "desc", descriptor_from_fields(parse_fields(tokens), number)
        elif keyword == "raw":
            if len(tokens) != 1:
                raise ValueError(f"line {number}: raw takes one word")
            yield "desc", Descriptor.from_word(parse_number(tokens[0]))
        elif keyword == "run":
            fields = parse_fields(tokens)
            count = fields.pop("count")
            step = fields.pop("step", 1)
            for i in range(count):
                desc = descriptor_from_fields(dict(fields, end=0), number)
                desc.ts = (desc.ts + i * step) & 0xFFFF_FFFF
                yield "desc", desc
        elif keyword == "config":
            fields = parse_fields(tokens)
            if set(fields) - {"limit", "gap_unit"}:
                raise ValueError(f"line {number}: unknown configuration field")
            yield "config", fields
        elif keyword in ("idle", "exp_ready", "check"):
            continue
        else:
            raise ValueError(f"line {number}: unknown keyword {keyword!r}")


def run_case(lines, num_banks=DEFAULT_BANKS):
    engine = FeatureEngine(num_banks=num_banks)
    for kind, item in read_events(lines):
        if kind == "desc":
            engine.push(item)
        else:
            if "limit" in item:
                engine.set_limit(item["limit"])
            if "gap_unit" in item:
                engine.set_gap_unit(item["gap_unit"])
    return engine


def format_vector(vector, num_banks):
    cause = "end" if vector.end_flag else "limit"
    records = " ".join(f"{r:04x}" for r in vector.records)
    return (
        f"bank={vector.bank(num_banks)} slot={vector.slot} count={vector.count} cause={cause} "
        f"ts=0x{vector.last_ts:08x} bursts={vector.bursts[0]},{vector.bursts[1]} "
        f"longest={vector.longest[0]},{vector.longest[1]} records={records}"
    )


def main(argv=None):
    parser = argparse.ArgumentParser(description="Agena-FFE reference model")
    parser.add_argument("case", help="descriptor file, or - for standard input")
    parser.add_argument("--banks", type=int, default=DEFAULT_BANKS, choices=(2, 4))
    parser.add_argument("--beats", action="store_true", help="print the three export beats")
    args = parser.parse_args(argv)

    if args.case == "-":
        lines = sys.stdin.readlines()
    else:
        with open(args.case) as handle:
            lines = handle.readlines()
    engine = run_case(lines, args.banks)

    for vector in engine.vectors:
        if args.beats:
            print(" ".join(f"{beat:064x}" for beat in vector.beats()))
        else:
            print(format_vector(vector, args.banks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
