"""DEF component reader"""

import os
import re


class DefError(Exception):
    pass


# Read name, master, status, place and orientation of every component, and
# hold the list to the count that the section declares.
def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise DefError(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))

    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"cannot read the component '{' '.join(words[:6])}' in {path}")
        name, master = words[1], words[2]
        status, x, y, orient = "UNPLACED", "-", "-", "-"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                    raise DefError(f"cannot read the place of {name} in {path}")
                status, x, y, orient = word, words[index + 2], words[index + 3], words[index + 5]
        if name in components:
            raise DefError(f"{name} is listed twice in {path}")
        components[name] = (master, status, x, y, orient)
    if len(components) != declared:
        raise DefError(f"{path} declares {declared} components and lists {len(components)}")
    return components


# Read the masters of CLASS BLOCK from LEF files.
def read_block_masters(paths):
    masters = set()
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        macro = None
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:2] == ["END", macro]:
                macro = None
            elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                masters.add(macro)
    return masters


# Read the number of SRAMs that the design holds from the environment.
def sram_count():
    value = os.environ.get("SRAM_COUNT", "")
    if not value.isdigit():
        raise DefError("SRAM_COUNT is not set")
    return int(value)
