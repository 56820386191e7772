#!/usr/bin/env python3
"""Cut a value change dump to a time window"""

import argparse
import os
import sys

from stream_window import PROGRESS_BYTES, Unreadable, timescale_ns


def change_of(raw):
    """Return the code and value text of a value change line, or None for other lines."""
    first = raw[:1]
    if first in b"01xzXZuU" and first:
        return raw[1:].strip(), raw.strip()
    if first in (b"b", b"B", b"r", b"R"):
        parts = raw.split()
        if len(parts) != 2:
            raise Unreadable(f"vector change '{raw.decode(errors='replace').strip()}' is not understood")
        return parts[1], raw.strip()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="value change dump of the whole run")
    parser.add_argument("--from-ns", type=float, required=True, help="start of the window")
    parser.add_argument("--to-ns", type=float, required=True, help="end of the window")
    parser.add_argument("--output", required=True, help="dump of the window, which starts at time 0")
    args = parser.parse_args()

    def fail(text):
        print(f"vcd window: FAIL: {text}")
        sys.exit(1)

    if args.from_ns < 0 or args.to_ns <= args.from_ns:
        fail(f"window {args.from_ns} to {args.to_ns} ns is empty or negative")
    try:
        source = open(args.vcd, "rb")
        size = os.fstat(source.fileno()).st_size
    except OSError as error:
        fail(f"cannot read {args.vcd}: {error.strerror}")
    print(f"vcd window: cutting {args.vcd} to {args.from_ns} to {args.to_ns} ns")

    # Copy the definitions
    header = []
    scale = None
    codes = set()
    statement = []
    for raw in source:
        header.append(raw)
        statement.extend(raw.split())
        if not statement or statement[-1] != b"$end":
            continue
        keyword = statement[0]
        try:
            if keyword == b"$timescale":
                scale = timescale_ns(b" ".join(statement[1:-1]).decode())
            elif keyword == b"$var":
                if len(statement) < 6:
                    raise Unreadable(f"a $var with {len(statement)} fields")
                codes.add(statement[3])
        except Unreadable as error:
            fail(f"{args.vcd}: {error}")
        statement = []
        if keyword == b"$enddefinitions":
            break
    else:
        fail(f"{args.vcd} has no $enddefinitions")
    if scale is None:
        fail(f"{args.vcd} has no $timescale")
    if not codes:
        fail(f"{args.vcd} defines no variable")
    start_tick = round(args.from_ns / scale)
    end_tick = round(args.to_ns / scale)
    if abs(start_tick * scale - args.from_ns) > 1e-6 or abs(end_tick * scale - args.to_ns) > 1e-6:
        fail(f"window {args.from_ns} to {args.to_ns} ns is not on the dump's time unit of {scale} ns")

    # Hold the values up to the window's start, then write them as its initial values
    values = {}
    tick = None
    last_tick = None
    written = 0
    reported = 0
    try:
        output = open(args.output, "wb")
    except OSError as error:
        fail(f"cannot write {args.output}: {error.strerror}")
    with output:
        output.write(b"$comment window %s to %s ns of %s $end\n" % (str(args.from_ns).encode(), str(args.to_ns).encode(),
                                                                   args.vcd.encode()))
        output.writelines(header)
        try:
            for raw in source:
                if raw[:1] == b"#":
                    try:
                        next_tick = int(raw[1:])
                    except ValueError:
                        raise Unreadable(f"time '{raw.decode(errors='replace').strip()}' is not a number")
                    if tick is not None and next_tick < tick:
                        raise Unreadable(f"time goes back to {next_tick}")
                    if next_tick > start_tick and (tick is None or tick <= start_tick):
                        missing = len(codes) - len(values)
                        if missing:
                            raise Unreadable(f"{missing} variables have no value at {args.from_ns} ns")
                        output.write(b"#0\n$dumpvars\n")
                        output.writelines(line + b"\n" for line in values.values())
                        output.write(b"$end\n")
                        print(f"vcd window: {len(values)} initial values at {args.from_ns} ns")
                    tick = next_tick
                    if tick > end_tick:
                        break
                    if tick > start_tick:
                        output.write(b"#%d\n" % (tick - start_tick))
                        last_tick = tick
                    if source.tell() - reported >= PROGRESS_BYTES:
                        reported = source.tell()
                        print(f"vcd window: read {reported >> 20} of {size >> 20} MB, at {tick * scale:.3f} ns")
                    continue
                change = change_of(raw)
                if change is None:
                    if raw.strip() and not raw.startswith(b"$"):
                        raise Unreadable(f"line '{raw.decode(errors='replace').strip()}' is not understood")
                    continue
                code, line = change
                if code not in codes:
                    raise Unreadable(f"a change of the unknown variable {code.decode(errors='replace')}")
                if tick is None:
                    raise Unreadable("a change before the first time")
                if tick <= start_tick:
                    values[code] = line
                else:
                    output.write(line + b"\n")
                    written += 1
        except Unreadable as error:
            fail(f"{args.vcd}: {error}")
        if tick is None or tick < end_tick:
            fail(f"{args.vcd} ends at {0 if tick is None else tick * scale:.3f} ns, before the window's end at {args.to_ns} ns")
        if last_tick != end_tick:
            output.write(b"#%d\n" % (end_tick - start_tick))
    print(f"vcd window: PASS: wrote {args.output}, {written} changes in {args.to_ns - args.from_ns:.3f} ns")


if __name__ == "__main__":
    main()
