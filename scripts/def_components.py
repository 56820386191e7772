"""DEF component reader"""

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
