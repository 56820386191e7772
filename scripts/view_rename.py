#!/usr/bin/env python3
"""Hand-off copy under another cell name"""

import argparse
import pathlib
import re
import sys


class RenameError(Exception):
    pass


def rename_line(text, pattern, replacement, path, what):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise RenameError(f"{path}: {len(found)} {what} lines, expected one")
    return re.sub(pattern, replacement, text, flags=re.M)


def rename_netlist(source, target, old, new):
    text = source.read_text()
    if re.search(r"^module\s+" + re.escape(new) + r"\b", text, re.M):
        raise RenameError(f"{source}: already has a module {new}")
    text = rename_line(text, r"^(module\s+)" + re.escape(old) + r"\b", r"\g<1>" + new, source, f"module {old}")
    target.write_text(text)


def rename_parasitics(source, target, old, new):
    text = source.read_text()
    text = rename_line(text, r'^(\*DESIGN\s+)"' + re.escape(old) + '"', r'\g<1>"' + new + '"', source, f"*DESIGN {old}")
    target.write_text(text)


def rename_layout(source, target, old, new):
    try:
        import klayout.db as db
    except ImportError as error:
        raise RenameError(f"cannot rename the GDS top cell without KLayout's Python module: {error}")
    layout = db.Layout()
    layout.read(str(source))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise RenameError(f"{source}: top cells {tops}, expected {old} alone")
    if layout.cell(new) is not None:
        raise RenameError(f"{source}: already has a cell {new}")
    layout.cell(old).name = new
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    args = parser.parse_args()

    renamers = {".v": rename_netlist, ".spef": rename_parasitics, ".gds": rename_layout}
    renamer = renamers.get(args.source.suffix)
    try:
        if renamer is None:
            raise RenameError(f"{args.source}: no renaming for {args.source.suffix or 'a file without suffix'}")
        if not args.source.is_file():
            raise RenameError(f"{args.source} is missing")
        renamer(args.source, args.target, args.old, args.new)
    except (RenameError, OSError) as error:
        args.target.unlink(missing_ok=True)
        print(f"views: FAIL {error}")
        sys.exit(1)
    print(f"views: wrote {args.target}, {args.old} renamed {args.new}")


if __name__ == "__main__":
    main()
