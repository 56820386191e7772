#!/usr/bin/env python3
"""Stream window check"""

import argparse
import math
import os
import sys

TRANSFER_SIGNALS = ("cov_valid", "cov_ready")
BEAT_SIGNAL = "dose_valid"
NS_PER_UNIT = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
PROGRESS_BYTES = 64 << 20
LISTED_MISSES = 5


class Unreadable(Exception):
    pass


def timescale_ns(text):
    """Return a dump's time unit in ns from its $timescale text."""
    text = text.replace(" ", "")
    digits = text.rstrip("abcdefghijklmnopqrstuvwxyz")
    unit = text[len(digits):]
    if digits not in ("1", "10", "100") or unit not in NS_PER_UNIT:
        raise Unreadable(f"timescale '{text}' is not understood")
    return int(digits) * NS_PER_UNIT[unit]


class Dump:
    """A value change dump, read once for a few named signals of one scope."""

    def __init__(self, path, names, scope=None, label="stream window"):
        self.path = path
        self.names = list(names)
        self.label = label
        try:
            self.channel = open(path, "rb")
            self.size = os.fstat(self.channel.fileno()).st_size
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        self.scale_ns = None
        self.codes = {}
        self.widths = {}
        self.scope = None
        self.end_ns = None
        self._read_header(scope)

    def _read_header(self, wanted_scope):
        scopes = []
        found = {}
        tokens = []
        for number, raw in enumerate(self.channel, start=1):
            try:
                line = raw.decode("ascii").strip()
            except UnicodeDecodeError:
                raise Unreadable(f"{self.path} line {number} is not text")
            tokens.extend(line.split())
            if not tokens or tokens[-1] != "$end":
                if tokens and not tokens[0].startswith("$"):
                    raise Unreadable(f"{self.path} line {number}: '{line}' before the end of the definitions")
                continue
            keyword = tokens[0]
            if keyword == "$timescale":
                self.scale_ns = self._scale(" ".join(tokens[1:-1]), number)
            elif keyword == "$scope":
                if len(tokens) < 4:
                    raise Unreadable(f"{self.path} line {number}: a scope without a name")
                scopes.append(tokens[2])
            elif keyword == "$upscope":
                if not scopes:
                    raise Unreadable(f"{self.path} line {number}: $upscope outside any scope")
                scopes.pop()
            elif keyword == "$var":
                if len(tokens) < 6:
                    raise Unreadable(f"{self.path} line {number}: a $var with {len(tokens)} fields")
                name = tokens[4]
                if name in self.names:
                    found.setdefault(".".join(scopes), {})[name] = (tokens[3], int(tokens[2]))
            elif keyword == "$enddefinitions":
                break
            tokens = []
        else:
            raise Unreadable(f"{self.path} has no $enddefinitions")
        if self.scale_ns is None:
            raise Unreadable(f"{self.path} has no $timescale")

        # Pick the one scope that holds every signal
        if wanted_scope is not None:
            missing = [name for name in self.names if name not in found.get(wanted_scope, {})]
            if missing:
                raise Unreadable(f"{self.path} has no signal {', '.join(missing)} in scope {wanted_scope}")
            complete = [wanted_scope]
        else:
            complete = [scope for scope, signals in found.items() if len(signals) == len(self.names)]
        if not complete:
            best = max(found.values(), key=len, default={})
            missing = [name for name in self.names if name not in best]
            raise Unreadable(f"{self.path} has no signal {', '.join(missing)} in any scope with the others")
        if len(complete) > 1:
            raise Unreadable(f"{self.path} holds the signals in {len(complete)} scopes "
                             f"({', '.join(complete)}); give one with --scope")
        self.scope = complete[0]
        for name, (code, width) in found[self.scope].items():
            self.codes.setdefault(code, []).append(name)
            self.widths[name] = width

    def _scale(self, text, number):
        try:
            return timescale_ns(text)
        except Unreadable as error:
            raise Unreadable(f"{self.path} line {number}: {error}")

    def steps(self):
        """Yield each time in ns with the changes of the named signals at it."""
        time_ns = None
        changes = {}
        reported = 0
        for raw in self.channel:
            first = raw[:1]
            if first == b"#":
                try:
                    tick = int(raw[1:])
                except ValueError:
                    raise Unreadable(f"{self.path}: time '{raw.decode(errors='replace').strip()}' is not a number")
                if time_ns is not None:
                    if tick * self.scale_ns < time_ns:
                        raise Unreadable(f"{self.path}: time goes back to {tick * self.scale_ns} ns")
                    if changes:
                        yield time_ns, changes
                        changes = {}
                time_ns = tick * self.scale_ns
                if self.channel.tell() - reported >= PROGRESS_BYTES:
                    reported = self.channel.tell()
                    print(f"{self.label}: read {reported >> 20} of {self.size >> 20} MB, at {time_ns:.3f} ns")
                continue
            if first in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                code = raw[1:].strip().decode("ascii", "replace")
                value = first.decode().lower()
            elif first in (b"b", b"B"):
                parts = raw.split()
                if len(parts) != 2:
                    raise Unreadable(f"{self.path}: vector change '{raw.decode(errors='replace').strip()}' is not understood")
                code = parts[1].decode("ascii", "replace")
                value = parts[0][1:].decode("ascii", "replace").lower()
            elif first in (b"$", b"\n", b"\r", b"") or raw.strip() in (b"", b"$end"):
                continue
            elif first in (b"r", b"R", b"s", b"S"):
                continue
            else:
                raise Unreadable(f"{self.path}: line '{raw.decode(errors='replace').strip()}' is not understood")
            if code in self.codes:
                if time_ns is None:
                    raise Unreadable(f"{self.path}: a change before the first time")
                for name in self.codes[code]:
                    changes[name] = value
        if time_ns is None:
            raise Unreadable(f"{self.path} holds no time")
        if changes:
            yield time_ns, changes
        self.end_ns = time_ns
        self.channel.close()


def rising_edges(dump, clock, on_edge):
    """Call on_edge(time_ns, values) at each rising clock edge with the values just before it."""
    values = {name: "x" for name in dump.names}
    for time_ns, changes in dump.steps():
        if values[clock] == "0" and changes.get(clock) == "1":
            on_edge(time_ns, values)
        values.update(changes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="value change dump of the workload run")
    parser.add_argument("--clock", required=True, help="core clock port")
    parser.add_argument("--from-ns", type=float, required=True, help="rising clock edge that starts the window")
    parser.add_argument("--to-ns", type=float, required=True, help="rising clock edge that ends the window")
    parser.add_argument("--scope", help="scope of the design's ports in the dump")
    args = parser.parse_args()

    def fail(text):
        print(f"stream window: FAIL: {text}")
        sys.exit(1)

    if not (math.isfinite(args.from_ns) and math.isfinite(args.to_ns)) or args.from_ns < 0 or args.to_ns <= args.from_ns:
        fail(f"window {args.from_ns} to {args.to_ns} ns is empty or negative")

    print(f"stream window: reading {args.vcd} for cycles of {args.clock} from {args.from_ns} to {args.to_ns} ns")
    names = [args.clock, *TRANSFER_SIGNALS, BEAT_SIGNAL]
    try:
        dump = Dump(args.vcd, names, args.scope)
    except Unreadable as error:
        fail(str(error))
    for name in names:
        if dump.widths[name] != 1:
            fail(f"{name} in {dump.scope} is {dump.widths[name]} bits wide, expected 1")
    print(f"stream window: signals {', '.join(names)} in {dump.scope}, time unit {dump.scale_ns * 1e3:g} ps")

    # Judge each cycle by the values before the rising edge that ends it
    tolerance = max(dump.scale_ns / 2, 1e-6)
    edges = []
    cycles = []

    def on_edge(time_ns, values):
        edges.append(time_ns)
        if args.from_ns + tolerance < time_ns <= args.to_ns + tolerance:
            transfer = all(values[name] == "1" for name in TRANSFER_SIGNALS)
            beat = values[BEAT_SIGNAL] == "1"
            cycles.append((time_ns, transfer, beat))

    try:
        rising_edges(dump, args.clock, on_edge)
    except Unreadable as error:
        fail(str(error))
    print(f"stream window: {len(edges)} rising edges of {args.clock} in a dump that ends at {dump.end_ns:.3f} ns")

    # Hold the window to the dump and to the clock edges
    if not edges:
        fail(f"{args.clock} never rises in the dump")
    if args.to_ns > dump.end_ns + tolerance:
        fail(f"window ends at {args.to_ns} ns, after the dump's end at {dump.end_ns:.3f} ns")
    for label, bound in (("starts", args.from_ns), ("ends", args.to_ns)):
        nearest = min(edges, key=lambda edge: abs(edge - bound))
        if abs(nearest - bound) > tolerance:
            fail(f"window {label} at {bound} ns, which is no rising edge of {args.clock} (nearest {nearest:.3f} ns)")
    if not cycles:
        fail("window holds no clock cycle")

    # Count the cycles without a transfer or a beat
    transfers = sum(1 for _, transfer, _ in cycles if transfer)
    beats = sum(1 for _, _, beat in cycles if beat)
    period = (cycles[-1][0] - args.from_ns) / len(cycles)
    first_start = args.from_ns
    last_start = cycles[-2][0] if len(cycles) > 1 else args.from_ns
    summary = (f"{len(cycles)} cycles of {args.clock} ({period:.3f} ns), first {first_start:.3f} to {cycles[0][0]:.3f} ns, "
               f"last {last_start:.3f} to {cycles[-1][0]:.3f} ns, {transfers} transfers, {beats} beats")
    misses = [(time_ns, transfer, beat) for time_ns, transfer, beat in cycles if not (transfer and beat)]
    if misses:
        listed = ", ".join(f"{time_ns:.3f} ns ({'transfer' if transfer else 'no transfer'}, {'beat' if beat else 'no beat'})"
                           for time_ns, transfer, beat in misses[:LISTED_MISSES])
        fail(f"{len(misses)} of {len(cycles)} cycles lack a transfer or a beat, ending at {listed}"
             f"{' and more' if len(misses) > LISTED_MISSES else ''}; {summary}")
    print(f"stream window: PASS: {summary}")


if __name__ == "__main__":
    main()
