#!/usr/bin/env python3
"""Power window of a sign-off configuration"""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration")
    parser.add_argument("--from-ns", type=float, required=True, help="start of the stream window")
    parser.add_argument("--to-ns", type=float, required=True, help="end of the stream window")
    arguments = parser.parse_args()

    # read the configuration's own [power] table
    try:
        with open(arguments.config, "rb") as source:
            power = tomllib.load(source).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"power window: FAIL: {arguments.config}: {error}")
        return 1
    missing = [key for key in ("from_ns", "to_ns") if key not in power]
    if missing:
        print(f"power window: FAIL: {arguments.config} has no [power] {' or '.join(missing)}")
        return 1

    # compare with the window that the stream window check holds
    found = (float(power["from_ns"]), float(power["to_ns"]))
    wanted = (arguments.from_ns, arguments.to_ns)
    if found != wanted:
        print(f"power window: FAIL: {arguments.config} judges power from {found[0]} to {found[1]} ns, "
              f"the stream window is {wanted[0]} to {wanted[1]} ns")
        return 1
    print(f"power window: {arguments.config} judges power from {found[0]} to {found[1]} ns, the stream window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
