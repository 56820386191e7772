#!/usr/bin/env python3
"""Times of the workload run's load, stream and throughput window"""

import argparse
import sys

from stream_window import Dump, Unreadable, rising_edges

CAL_BASE = 0x400
CAL_WORDS = 256
CAL_REGISTERS = 2 * CAL_WORDS
SIGNALS = ["clk", "rclk", "rst_n", "cov_valid", "cov_ready", "dose_valid",
           "reg_req", "reg_ack", "reg_write", "reg_addr"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="value change dump of the workload run")
    parser.add_argument("--first-beat", type=int, default=256, help="beat that opens the throughput window")
    parser.add_argument("--beats", type=int, default=2048, help="beats from the first to the last of the window")
    parser.add_argument("--scope", help="scope of the design's ports in the dump")
    args = parser.parse_args()

    def fail(text):
        print(f"workload times: FAIL: {text}")
        sys.exit(1)

    print(f"workload times: reading {args.vcd}")
    try:
        dump = Dump(args.vcd, SIGNALS, args.scope, label="workload times")
    except Unreadable as error:
        fail(str(error))

    # Collect the core edges, transfers and beats
    edges = []
    transfers = []
    beats = []

    # Count only after the power-up reset ends, as the bench does
    released = []

    def on_edge(time_ns, values):
        edges.append(time_ns)
        if not released:
            return
        if values["cov_valid"] == "1" and values["cov_ready"] == "1":
            transfers.append(len(edges) - 1)
        if values["dose_valid"] == "1":
            beats.append(len(edges) - 1)

    # Collect the register accesses. A request held high through an
    # acknowledge starts the next access at once, so an access starts at the
    # later of its request's rise and the last acknowledge.
    accesses = []
    previous = {name: "x" for name in SIGNALS}
    request_ns = None
    ack_ns = None
    try:
        for time_ns, changes in dump.steps():
            if previous["clk"] == "0" and changes.get("clk") == "1":
                on_edge(time_ns, previous)
            if previous["rst_n"] == "0" and changes.get("rst_n") == "1" and not released:
                released.append(time_ns)
            if previous["reg_req"] == "0" and changes.get("reg_req") == "1":
                request_ns = time_ns
            if previous["reg_ack"] == "0" and changes.get("reg_ack") == "1" and request_ns is not None:
                address = changes.get("reg_addr", previous["reg_addr"])
                write = changes.get("reg_write", previous["reg_write"])
                accesses.append({"request": max(request_ns, ack_ns or 0.0), "ack": time_ns, "end": None,
                                 "write": write == "1",
                                 "address": int(address, 2) if set(address) <= {"0", "1"} else None})
                ack_ns = time_ns
            if previous["reg_ack"] == "1" and changes.get("reg_ack") == "0" and accesses:
                accesses[-1]["end"] = time_ns
            previous.update(changes)
    except Unreadable as error:
        fail(str(error))
    if len(edges) < 2:
        fail("the core clock rises fewer than twice")
    period = edges[1] - edges[0]
    print(f"workload times: {len(edges)} rising edges of clk, period {period:.3f} ns, dump ends at {dump.end_ns:.3f} ns")

    # Calibration load
    loads = [access for access in accesses
             if access["write"] and access["address"] is not None and CAL_BASE <= access["address"] < CAL_BASE + CAL_REGISTERS]
    if len(loads) != CAL_REGISTERS:
        fail(f"{len(loads)} calibration writes, expected {CAL_REGISTERS}")
    load_start = loads[0]["request"]
    load_end = loads[-1]["end"]
    if load_end is None:
        fail("the last calibration write's acknowledge never falls")
    load_from = max(edge for edge in edges if edge <= load_start)
    load_to = min(edge for edge in edges if edge >= load_end)
    later = [access for access in accesses if access["request"] > loads[-1]["request"]]
    print(f"workload times: {len(accesses)} register accesses, {len(loads)} of them calibration writes")
    print(f"workload times: calibration load from {load_start:.3f} ns (first request) to {load_end:.3f} ns "
          f"(last acknowledge falls), {load_end - load_start:.3f} ns")
    for access in later[:2]:
        kind = "write" if access["write"] else "read"
        print(f"workload times: next access, {kind} of {access['address']:#05x}, request {access['request']:.3f} ns, "
              f"acknowledge falls {access['end']:.3f} ns")

    # Stream and throughput window
    if not transfers or not beats:
        fail(f"{len(transfers)} transfers and {len(beats)} beats")
    last_beat = args.first_beat + args.beats
    if len(beats) <= last_beat:
        fail(f"{len(beats)} beats, the window needs beat {last_beat}")
    if not released:
        fail("the core reset is never released")
    print(f"workload times: core reset released at {released[0]:.3f} ns")
    print(f"workload times: {len(transfers)} transfers, first cycle ends {edges[transfers[0]]:.3f} ns, "
          f"last cycle ends {edges[transfers[-1]]:.3f} ns")
    print(f"workload times: {len(beats)} beats, first cycle ends {edges[beats[0]]:.3f} ns, "
          f"last cycle ends {edges[beats[-1]]:.3f} ns")
    start_edge = beats[args.first_beat]
    end_edge = beats[last_beat]
    stream_from = edges[start_edge - 1]
    stream_to = edges[end_edge]
    cycles = end_edge - start_edge + 1
    print(f"workload times: beat {args.first_beat} in the cycle {stream_from:.3f} to {edges[start_edge]:.3f} ns, "
          f"beat {last_beat} in the cycle {edges[end_edge - 1]:.3f} to {stream_to:.3f} ns")
    print(f"workload times: bench window {edges[end_edge] - edges[start_edge]:.3f} ns between the edges that "
          f"sample beats {args.first_beat} and {last_beat}, {end_edge - start_edge} cycles")
    print(f"window stream --from-ns {stream_from:.3f} --to-ns {stream_to:.3f} "
          f"({cycles} cycles, {stream_to - stream_from:.3f} ns)")
    print(f"window load --from-ns {load_from:.3f} --to-ns {load_to:.3f} "
          f"({round((load_to - load_from) / period)} cycles, {load_to - load_from:.3f} ns)")
    print(f"window whole --from-ns 0 --to-ns {dump.end_ns:.3f}")


if __name__ == "__main__":
    main()
