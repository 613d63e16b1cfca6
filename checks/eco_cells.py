#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

IGNORED_MASTERS = ["FILLER*", "DECAP*", "TAPCELL*"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
QUOTED_TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.cells = {}
        self.ignored = 0


def parse_component(tokens, where):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"{where}: component statement not understood: {' '.join(tokens[:8])}")
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    last = len(tokens) - 1
    while index < last:
        if tokens[index] != "+" or index + 1 >= last:
            raise DefError(f"{where}: unexpected '{tokens[index]}' in component {name}")
        keyword = tokens[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            location = tokens[index + 2:index + 7]
            if len(location) < 5 or location[0] != "(" or location[3] != ")" or location[4] not in ORIENTATIONS:
                raise DefError(f"{where}: location of component {name} not understood")
            try:
                place = (int(location[1]), int(location[2]), location[4])
            except ValueError:
                raise DefError(f"{where}: location of component {name} not understood") from None
            index += 7
        else:
            # other attributes (SOURCE, WEIGHT, HALO, PROPERTY..) do not enter the count
            if keyword == "UNPLACED":
                place = None
            index += 2
            while index < last and tokens[index] != "+":
                index += 1
    return name, master, place


def read_layout(path, ignore):
    layout = Layout(path)
    ignored_by_master = {}
    declared = None
    parsed = 0
    pending = []
    pending_line = 0
    closed = False

    def add(tokens, number):
        nonlocal parsed
        name, master, place = parse_component(tokens, f"{path}:{number}")
        parsed += 1
        skip = ignored_by_master.get(master)
        if skip is None:
            skip = ignored_by_master[master] = bool(ignore.match(master))
        if skip:
            layout.ignored += 1
        elif name in layout.cells:
            raise DefError(f"{path}:{number}: component {name} given twice")
        else:
            layout.cells[name] = (master, place)

    try:
        with open(path, encoding="utf-8") as lines:
            for number, line in enumerate(lines, 1):
                if '"' in line:
                    words = QUOTED_TOKENS.findall(line)
                else:
                    words = line.split("#", 1)[0].split()
                if not words:
                    continue

                # header, up to the components
                if declared is None:
                    if words[0] == "DESIGN" and len(words) >= 2:
                        layout.design = words[1]
                    elif words[0] == "UNITS" and len(words) >= 4:
                        layout.units = words[3]
                    elif words[0] == "COMPONENTS":
                        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                            raise DefError(f"{path}:{number}: COMPONENTS line not understood")
                        declared = int(words[1])
                    continue

                # components, one statement per line as usually written, or spread over several
                if words[0] == "END":
                    if words[1:2] != ["COMPONENTS"]:
                        raise DefError(f"{path}:{number}: {' '.join(words)} inside the COMPONENTS section")
                    if pending:
                        raise DefError(f"{path}:{number}: COMPONENTS section ends inside a statement")
                    closed = True
                    break
                if not pending and words[-1] == ";" and words.count(";") == 1:
                    add(words, number)
                    continue
                for word in words:
                    if not pending:
                        pending_line = number
                    pending.append(word)
                    if word == ";":
                        add(pending, pending_line)
                        pending = []

        # only the tail of the rest is read, which tells whether the writer finished the file
        with open(path, "rb") as raw:
            raw.seek(0, 2)
            raw.seek(max(0, raw.tell() - 4096))
            tail = raw.read().decode("utf-8", errors="replace").split()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror or error}") from None
    except UnicodeDecodeError:
        raise DefError(f"{path}: not a DEF text file") from None

    if layout.design is None:
        raise DefError(f"{path}: no DESIGN statement")
    if declared is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if not closed:
        raise DefError(f"{path}: COMPONENTS section not closed by END COMPONENTS")
    if tail[-3:] != ["END", "DESIGN", ";"] and tail[-2:] != ["END", "DESIGN"]:
        raise DefError(f"{path}: file does not end with END DESIGN, so it may be cut short")
    if parsed == 0:
        raise DefError(f"{path}: empty COMPONENTS section")
    if parsed != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared} components, {parsed} found")
    if not layout.cells:
        raise DefError(f"{path}: all {parsed} components are of ignored masters")
    return layout


def describe(place):
    if place is None:
        return "unplaced"
    return f"( {place[0]} {place[1]} ) {place[2]}"


def compare(base, eco):
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, (master, place) in eco.cells.items():
        before = base.cells.get(name)
        if before is None:
            changes["added"].append(f"{name} {master} {describe(place)}")
        elif before[0] != master:
            changes["resized"].append(f"{name} {before[0]} to {master}")
        elif before[1] != place:
            changes["moved"].append(f"{name} {master} {describe(before[1])} to {describe(place)}")
    for name, (master, place) in base.cells.items():
        if name not in eco.cells:
            changes["removed"].append(f"{name} {master} {describe(place)}")
    return changes


def main():
    parser = argparse.ArgumentParser(
        description="Count the cells that an ECO adds, removes, resizes or moves between two DEFs of a design. "
        "A resized cell that also moved counts once, as resized. Exit 0 within the limit, 1 over it, "
        "2 when a DEF cannot be read.")
    parser.add_argument("base", help="DEF before the ECO")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--limit", type=int, default=250, help="most cells the ECO may change (default 250)")
    parser.add_argument("--ignore", action="append", metavar="PATTERN",
                        help=f"master pattern left out of the count, may be repeated "
                        f"(default {' '.join(IGNORED_MASTERS)})")
    parser.add_argument("--show", type=int, default=5, help="cells listed per class (default 5)")
    options = parser.parse_args()

    patterns = options.ignore or IGNORED_MASTERS
    ignore = re.compile("|".join(fnmatch.translate(pattern) for pattern in patterns))
    try:
        base = read_layout(options.base, ignore)
        eco = read_layout(options.eco, ignore)
        if base.design != eco.design:
            raise DefError(f"designs differ: {base.design} in {base.path}, {eco.design} in {eco.path}")
        if base.units != eco.units:
            raise DefError(f"DEF units differ: {base.units} in {base.path}, {eco.units} in {eco.path}")
    except DefError as error:
        print(f"ECO CELLS CANNOT RUN: {error}")
        return 2

    for layout, role in ((base, "base"), (eco, "eco")):
        print(f"{role}: {layout.path}, design {layout.design}, {len(layout.cells)} cells, "
              f"{layout.ignored} of masters {', '.join(patterns)} ignored")

    changes = compare(base, eco)
    for change, cells in changes.items():
        print(f"{change:8} {len(cells)}")
        for cell in cells[:options.show]:
            print(f"    {cell}")
        if len(cells) > options.show:
            print(f"    and {len(cells) - options.show} more")

    total = sum(len(cells) for cells in changes.values())
    print(f"{'total':8} {total}")
    if total > options.limit:
        print(f"ECO CELLS FAIL: changed {total}, over the limit of {options.limit}")
        return 1
    print(f"ECO CELLS PASS: changed {total}, limit {options.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
