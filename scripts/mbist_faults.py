#!/usr/bin/env python3
"""Memory test reports of the planted SRAM faults against their table"""

import argparse
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

COLUMNS = ["patch", "mbist", "pass", "fail", "sram", "address", "element", "background"]
FIELDS = ["pass", "fail", "sram", "address", "element", "background"]
SIMULATION_SECONDS = 600

REPORT_VALUE = re.compile(r"^mbist report: MBIST (0x[0-9a-fA-F]{8})$")
REPORT_FIELDS = re.compile(
    r"^mbist report: RUNNING (\d) DONE (\d) PASS (\d) FAIL (0x[0-9a-fA-F]+) \(\S+\) "
    r"FIRST_SRAM (\d+) \(\S+\) FIRST_BACKGROUND (\d) FIRST_ADDRESS (0x[0-9a-fA-F]+) FIRST_ELEMENT (\d+)$")


def encode(row):
    return (row["element"] << 24 | row["address"] << 16 | row["background"] << 15
            | row["sram"] << 12 | row["fail"] << 4 | row["pass"] << 2 | 1 << 1)


def read_table(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(words)} fields, {len(COLUMNS)} expected")
        row = {"patch": words[0], "line": number}
        try:
            for column, word in zip(COLUMNS[1:], words[1:]):
                row[column] = int(word, 0)
        except ValueError:
            raise ValueError(f"{path}:{number}: a field is not a number")
        if encode(row) != row["mbist"]:
            raise ValueError(f"{path}:{number}: fields encode to 0x{encode(row):08x}, not {words[1]}")
        rows.append(row)
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def parse_report(log):
    value = None
    fields = None
    for line in log.splitlines():
        match = REPORT_VALUE.match(line)
        if match:
            value = int(match.group(1), 16)
        match = REPORT_FIELDS.match(line)
        if match:
            running, done, passed, fail, sram, background, address, element = (int(group, 0) for group in match.groups())
            fields = {"running": running, "done": done, "pass": passed, "fail": fail, "sram": sram,
                      "address": address, "element": element, "background": background}
    return value, fields


def run_row(row, arguments, sources):
    name = row["patch"]
    folder = arguments.work / name
    shutil.rmtree(folder, ignore_errors=True)

    # copy the sources into a scratch folder
    for source in sources:
        target = folder / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)

    # plant the fault
    if name != "none":
        patch = (arguments.patches / f"{name}.patch").resolve()
        if not patch.is_file():
            return [f"{patch} is missing"]
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", str(patch)],
                                cwd=folder, capture_output=True, text=True)
        if result.returncode != 0:
            said = (result.stdout + result.stderr).strip().splitlines()
            return [f"{patch.name} does not apply: {said[-1] if said else 'patch said nothing'}"]

    # run the testbench
    command = shlex.split(arguments.simulator) + sources
    log_path = folder / "simulation.log"
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        return [f"the simulation did not end within {SIMULATION_SECONDS} s"]
    log = result.stdout + result.stderr
    log_path.write_text(log)
    for line in log.splitlines():
        if line.startswith("mbist report: MBIST") or line.startswith("mbist report: RUNNING"):
            print(f"mbist faults: {name}: {line[len('mbist report: '):]}")
    if result.returncode != 0:
        errors = [line for line in log.splitlines() if "rror" in line or "FAILED" in line or "atal" in line]
        return [f"the simulator exited with {result.returncode} ({log_path})"] + errors[:3]
    if "mbist report: finished" not in log:
        return [f"the testbench did not finish ({log_path})"]

    # compare with the table
    value, fields = parse_report(log)
    if value is None or fields is None:
        return [f"no report line in {log_path}"]
    problems = []
    if value != row["mbist"]:
        problems.append(f"MBIST 0x{value:08x}, table 0x{row['mbist']:08x}")
    if fields["running"] != 0 or fields["done"] != 1:
        problems.append(f"RUNNING {fields['running']} DONE {fields['done']}, expected 0 and 1")
    for field in FIELDS:
        if fields[field] != row[field]:
            problems.append(f"{field} 0x{fields[field]:x}, table 0x{row[field]:x}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=pathlib.Path, required=True)
    parser.add_argument("--patches", type=pathlib.Path, default=pathlib.Path("tests/faults"))
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the sources")
    parser.add_argument("--level", default="rtl", help="name of the RTL's level in the messages")
    parser.add_argument("--only", nargs="*", help="rows to run, by patch name")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()
    arguments.work = arguments.work.resolve()

    try:
        rows = read_table(arguments.table)
    except (OSError, ValueError) as error:
        print(f"mbist faults: FAIL: {error}")
        return 1
    if arguments.only:
        rows = [row for row in rows if row["patch"] in arguments.only]
        if len(rows) != len(arguments.only):
            print(f"mbist faults: FAIL: the table lacks a row of {' '.join(arguments.only)}")
            return 1
    missing = [source for source in arguments.sources if not pathlib.Path(source).is_file()]
    if missing:
        print(f"mbist faults: FAIL: missing sources {' '.join(missing)}")
        return 1

    runs = f"{len(rows)} run" + ("s" if len(rows) != 1 else "")
    print(f"mbist faults: {runs} of the {arguments.level} from {arguments.table}")
    failed = 0
    for row in rows:
        problems = run_row(row, arguments, arguments.sources)
        if problems:
            failed += 1
            print(f"mbist faults: FAIL: {row['patch']} (table line {row['line']}): {problems[0]}")
            for problem in problems[1:]:
                print(f"mbist faults:     {problem}")
        else:
            print(f"mbist faults: {row['patch']}: as in the table")

    if failed:
        print(f"mbist faults: FAIL: {failed} of {runs} of the {arguments.level} differ from the table")
        return 1
    print(f"mbist faults: all {runs} of the {arguments.level} as in the table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
