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

    # read the [power] tables of the configuration and the files it includes
    power = {}
    pending = [arguments.config]
    while pending:
        path = pending.pop(0)
        try:
            with open(path, "rb") as source:
                config = tomllib.load(source)
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"power window: FAIL: {path}: {error}")
            return 1
        for key, value in config.get("power", {}).items():
            if key in ("from_ns", "to_ns") and key in power:
                print(f"power window: FAIL: {path} sets [power] {key} again")
                return 1
            power.setdefault(key, value)
        included = config.get("include", [])
        pending += [included] if isinstance(included, str) else included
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
