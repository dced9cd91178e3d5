#!/usr/bin/env python3
"""Supply straps and via arrays of a routed level, from the SPECIALNETS of its DEF, and their check against the planned grid."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SECTIONS = ("VIAS", "COMPONENTS", "SPECIALNETS")
PLAN_COLUMNS = ("level", "net", "layer", "direction", "width", "pitch", "first", "count")
KINDS = {"STRIPE": "strap", "FOLLOWPIN": "rail", "DRCFILL": "patch"}
ROUTING = ("ROUTED", "FIXED", "COVER")
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "VOLTAGE")


class Unreadable(Exception):
    pass


def read_def(path, masters=()):
    """Units, die, via definitions, the special wiring of each net and the placement of the given masters."""
    units = None
    placements = {}
    die = None
    vias = {}
    wiring = defaultdict(list)
    section = None
    statement = []
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in SECTIONS:
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) > 2 and words[2] in masters:
                    statement = words
                elif not statement:
                    continue
                else:
                    statement += words
                if statement[-1] == ";":
                    at = statement.index("(")
                    placements[statement[1].replace("\\", "")] = (
                        statement[2], int(statement[at + 1]), int(statement[at + 2]), statement[at + 4])
                    statement = []
                continue
            statement += words
            if words[-1] != ";":
                continue
            try:
                if section == "VIAS":
                    name, via = via_definition(statement)
                    vias[name] = via
                else:
                    net, shapes = special_net(statement)
                    wiring[net] += shapes
            except (ValueError, IndexError) as error:
                raise Unreadable(f"{path}:{number}: can't read '{' '.join(statement[:12])} ...' ({error})")
            statement = []
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if not wiring:
        raise Unreadable(f"{path}: no special wiring")
    return units, die, vias, wiring, placements


def via_definition(words):
    name = words[1]
    metals, cuts, rows, columns, size = [], 0, None, None, None
    if "LAYERS" in words:
        at = words.index("LAYERS")
        metals = [words[at + 1], words[at + 3]]
        cut = words[at + 2]
        at = words.index("CUTSIZE")
        size = (int(words[at + 1]), int(words[at + 2]))
        rows, columns = 1, 1
        if "ROWCOL" in words:
            at = words.index("ROWCOL")
            rows, columns = int(words[at + 1]), int(words[at + 2])
        cuts = rows * columns
    else:
        cut = None
        for at, word in enumerate(words):
            if word == "RECT":
                layer = words[at + 1]
                box = [int(words[at + index]) for index in (3, 4, 7, 8)]
                if re.fullmatch(r"V\d+", layer):
                    cut = layer
                    cuts += 1
                    size = (box[2] - box[0], box[3] - box[1])
                elif layer not in metals:
                    metals.append(layer)
    if cut is None or len(metals) != 2:
        raise ValueError(f"via {name} has no cut between two metals")
    return name, {"metals": tuple(sorted(metals, key=layer_order)), "cut": cut, "cuts": cuts,
                  "rows": rows, "columns": columns, "size": size}


def special_net(words):
    """Wires as (layer, kind, width, x1, y1, x2, y2) and vias as (layer, kind, name, x, y)."""
    net = words[1]
    shapes = []
    routing = [at for at, word in enumerate(words) if word in ROUTING and words[at - 1] == "+"]
    if not routing:
        return net, shapes
    at = routing[0]
    for option in words[:at]:
        if option in ("RECT", "POLYGON", "VIA", "SHIELD"):
            raise ValueError(f"special wiring by {option} is not read")
    while at < len(words):
        if words[at] == ";":
            break
        if words[at] == "+" and words[at + 1] in NET_OPTIONS:
            at += 3
            continue
        if words[at] == "+" and words[at + 1] in ROUTING:
            at += 1
        if words[at] not in ROUTING + ("NEW",):
            raise ValueError(f"unexpected '{words[at]}'")
        layer, width = words[at + 1], int(words[at + 2])
        at += 3
        kind = "STRIPE"
        while words[at] == "+" and words[at + 1] in ("SHAPE", "STYLE"):
            if words[at + 1] == "SHAPE":
                kind = words[at + 2]
            at += 3
        points = []
        while words[at] == "(":
            close = words.index(")", at)
            values = words[at + 1:close]
            previous = points[-1] if points else (None, None)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            at = close + 1
            if words[at] not in ("(", "NEW", ";", "+"):
                name = words[at]
                at += 1
                repeat = (1, 1, 0, 0)
                if words[at] == "DO":
                    repeat = (int(words[at + 1]), int(words[at + 3]), int(words[at + 5]), int(words[at + 6]))
                    at += 7
                for column in range(repeat[0]):
                    for row in range(repeat[1]):
                        shapes.append(("via", layer, kind, name, x + column * repeat[2], y + row * repeat[3]))
        if not points:
            raise ValueError(f"no points after {layer} {width}")
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append(("wire", layer, kind, width, x1, y1, x2, y2))
    return net, shapes


def layer_order(name):
    match = re.fullmatch(r"[A-Za-z]+(\d+)", name)
    return (int(match.group(1)) if match else 99, name)


def pitch_of(centres):
    """The most common step between straps, and the number of straps off the grid it starts at the first."""
    steps = Counter(b - a for a, b in zip(centres, centres[1:]))
    if not steps:
        return None, 0
    pitch = min(steps, key=lambda step: (-steps[step], step))
    return pitch, sum(1 for centre in centres if (centre - centres[0]) % pitch)


def tabulate(units, vias, wiring):
    """Rows of straps, rails and patches by net, layer, kind and width, and rows of via arrays."""
    groups = defaultdict(list)
    placed = Counter()
    for net, shapes in wiring.items():
        for shape in shapes:
            if shape[0] == "via":
                _, layer, kind, name, x, y = shape
                placed[(net, name)] += 1
                continue
            _, layer, kind, width, x1, y1, x2, y2 = shape
            if kind == "DRCFILL" or width == 0:
                groups[(net, layer, "patch", width, "-")].append((0, 0, 0))
            elif y1 == y2:
                groups[(net, layer, KINDS.get(kind, kind.lower()), width, "horizontal")].append(
                    (y1, min(x1, x2), max(x1, x2)))
            elif x1 == x2:
                groups[(net, layer, KINDS.get(kind, kind.lower()), width, "vertical")].append(
                    (x1, min(y1, y2), max(y1, y2)))
            else:
                raise Unreadable(f"{net} has a diagonal wire on {layer}")

    def um(value):
        return f"{value / units:.3f}"

    straps = []
    for (net, layer, kind, width, direction), segments in sorted(
            groups.items(), key=lambda entry: (layer_order(entry[0][1]), entry[0][0], entry[0][2], entry[0][3])):
        if kind == "patch":
            straps.append({"net": net, "layer": layer, "kind": kind, "direction": "", "width": "",
                           "count": str(len(segments)), "pitch": "", "off pitch": "", "first": "", "last": "",
                           "extent": "", "segments": str(len(segments))})
            continue
        centres = sorted({segment[0] for segment in segments})
        pitch, off_pitch = pitch_of(centres)
        straps.append({"net": net, "layer": layer, "kind": kind, "direction": direction, "width": um(width),
                       "count": str(len(centres)), "pitch": um(pitch) if pitch else "",
                       "off pitch": str(off_pitch), "first": um(centres[0]), "last": um(centres[-1]),
                       "extent": f"{um(min(s[1] for s in segments))} to {um(max(s[2] for s in segments))}",
                       "segments": str(len(segments))})

    grouped = defaultdict(lambda: {"columns": set(), "names": set(), "placed": 0, "cuts": 0})
    for (net, name), count in placed.items():
        if name not in vias:
            raise Unreadable(f"via {name} of {net} is not defined in the DEF")
        via = vias[name]
        key = (net, via["metals"], via["size"], via["rows"] or 0)
        grouped[key]["columns"].add(via["columns"] if via["rows"] else via["cuts"])
        grouped[key]["names"].add(name)
        grouped[key]["placed"] += count
        grouped[key]["cuts"] += count * via["cuts"]
    arrays = []
    for (net, metals, size, rows), group in sorted(grouped.items(), key=lambda entry: (
            layer_order(entry[0][1][0]), entry[0][0], entry[0][3], min(entry[1]["columns"]))):
        columns = sorted(group["columns"])
        if not rows:
            shape = ", ".join(f"{count} cuts" for count in columns)
        elif len(columns) <= 3:
            shape = ", ".join(f"{rows} x {count}" for count in columns)
        else:
            shape = f"{rows} x {columns[0]} to {rows} x {columns[-1]}"
        arrays.append({"net": net, "layers": f"{metals[0]}-{metals[1]}", "cuts": shape,
                       "cut size": f"{um(size[0])} x {um(size[1])}", "vias": str(len(group["names"])),
                       "placed": str(group["placed"]), "cuts placed": str(group["cuts"])})
    return straps, arrays


def local_point(x, y, origin, orientation, width, height):
    """A point of the top in the coordinates of a block placed at origin with a DEF orientation."""
    dx, dy = x - origin[0], y - origin[1]
    flips = {"N": (False, False), "FS": (False, True), "FN": (True, False), "S": (True, True)}
    if orientation not in flips:
        raise Unreadable(f"orientation {orientation} is not handled")
    flip_x, flip_y = flips[orientation]
    return (width - dx if flip_x else dx), (height - dy if flip_y else dy)


def joins(top, block, master, layer):
    """Vias of the top on the block's straps of one layer, by instance and net."""
    units, _, vias, wiring, placements = top
    block_units, block_die, _, block_wiring, _ = block
    if block_units != units:
        raise Unreadable(f"{master} is in {block_units} units a um, the top in {units}")
    width, height = block_die[2] - block_die[0], block_die[3] - block_die[1]
    straps = defaultdict(list)
    for net, shapes in block_wiring.items():
        for shape in shapes:
            if shape[0] == "wire" and shape[1] == layer and shape[2] == "STRIPE" and shape[3] > 0:
                straps[net].append(shape[3:])
    if not straps:
        raise Unreadable(f"{master} has no straps on {layer}")
    instances = sorted(name for name, placement in placements.items() if placement[0] == master)
    if not instances:
        raise Unreadable(f"no instance of {master} in the top")

    rows, problems = [], []
    for name in instances:
        _, x0, y0, orientation = placements[name]
        for net in sorted(straps):
            reached, on, off = set(), 0, 0
            for shape in wiring.get(net, []):
                if shape[0] != "via" or vias[shape[3]]["metals"][0] != layer:
                    continue
                x, y = shape[4], shape[5]
                if not (x0 <= x <= x0 + width and y0 <= y <= y0 + height):
                    continue
                x, y = local_point(x, y, (x0, y0), orientation, width, height)
                hits = [strap for strap in straps[net] if on_strap(strap, x, y)]
                if hits:
                    on += 1
                    reached.add(hits[0])
                else:
                    off += 1
            total = len(straps[net])
            rows.append({"instance": name, "orientation": orientation,
                         "origin": f"{x0 / units:.3f}, {y0 / units:.3f}", "net": net, "vias": str(on + off),
                         "on straps": str(on), "straps reached": f"{len(reached)} of {total}"})
            if off:
                problems.append(f"{off} {layer} vias of {net} over {name} miss the block's {net} straps")
            if len(reached) < total:
                problems.append(f"{total - len(reached)} {layer} straps of {net} in {name} have no via from the top")
    return rows, problems


def on_strap(strap, x, y):
    width, x1, y1, x2, y2 = strap
    if y1 == y2:
        return abs(y - y1) * 2 <= width and min(x1, x2) <= x <= max(x1, x2)
    return abs(x - x1) * 2 <= width and min(y1, y2) <= y <= max(y1, y2)


def rst_table(rows, columns):
    widths = [max(len(column), *(len(row[column]) for row in rows)) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(row[column].ljust(width) for column, width in zip(columns, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def write_tables(level, source, units, die, straps, arrays, joined, out):
    title = f"Supply straps of {level}"
    die_text = f"{die[2] / units:.3f} x {die[3] / units:.3f} um"
    text = [title, "=" * len(title), "",
            f"Written by scripts/grid_straps.py (make grid-tables) from the special nets of {source}.",
            f"The die is {die_text}.",
            "Coordinates are in um from the die's lower left corner. First and last are the centre lines of",
            "the first and last strap, the extent runs along the straps, and a strap cut in pieces counts",
            "once in count and once a piece in segments. Off pitch counts the straps that miss the grid",
            "that the pitch starts at the first strap. Patches are fill shapes of the grid generator,",
            "counted only.", "",
            rst_table(straps, ("net", "layer", "kind", "direction", "width", "count", "pitch", "off pitch", "first",
                               "last", "extent", "segments")),
            "", "Via arrays", "----------", "",
            rst_table(arrays, ("net", "layers", "cuts", "cut size", "vias", "placed", "cuts placed")), ""]
    for master, layer, rows in joined:
        heading = f"Vias onto the {layer} straps of {master}"
        text += [heading, "-" * len(heading), "",
                 f"Each via of the top whose lower layer is {layer} and that lies over an instance is taken back",
                 f"into the block's own coordinates through the instance's orientation and must land on one of",
                 f"the block's {layer} straps of its own net.", "",
                 rst_table(rows, ("instance", "orientation", "origin", "net", "vias", "on straps", "straps reached")),
                 ""]
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(text))


def read_plan(path):
    """Rows of the first simple table in the document whose header holds every plan column."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for start, line in enumerate(lines):
        if not re.fullmatch(r"=+( +=+)+", line) or start + 2 >= len(lines):
            continue
        spans = [match.span() for match in re.finditer(r"=+", line)]

        def cells(text):
            cut = [text[begin:(spans[index + 1][0] if index + 1 < len(spans) else len(text))]
                   for index, (begin, _) in enumerate(spans)]
            return [cell.strip() for cell in cut]

        header = [cell.lower().split(" (")[0] for cell in cells(lines[start + 1])]
        if not set(PLAN_COLUMNS) <= set(header) or lines[start + 2] != line:
            continue
        rows = []
        for number in range(start + 3, len(lines)):
            text = lines[number]
            if text == line:
                return rows
            if not text.strip():
                continue
            values = dict(zip(header, cells(text)))
            if not values["level"]:
                raise Unreadable(f"{path}:{number + 1}: a plan row runs over more than one line")
            rows.append((number + 1, values))
        raise Unreadable(f"{path}: the plan table at line {start + 1} has no closing rule")
    raise Unreadable(f"{path}: no table with the columns {', '.join(PLAN_COLUMNS)}")


def check(plan_rows, built, tolerance):
    """Each planned row against the built straps of its level, net and layer."""
    passed = failed = 0
    for number, plan in plan_rows:
        level = plan["level"]
        label = f"{level} {plan['net']} {plan['layer']}"
        if level not in built:
            continue
        matches = [row for row in built[level] if row["net"] == plan["net"] and row["layer"] == plan["layer"]
                   and row["kind"] != "patch"]
        problems = []
        if len(matches) != 1:
            problems.append(f"{len(matches)} groups of straps built, one expected")
        else:
            row = matches[0]
            for column in ("direction", "width", "pitch", "first", "count"):
                want = plan[column]
                have = row[column]
                if want in ("", "-", "\\-"):
                    continue
                if column in ("direction",):
                    same = want.lower() == have.lower()
                else:
                    try:
                        same = abs(float(want.replace(",", "")) - float(have)) <= tolerance
                    except ValueError:
                        same = want == have
                if not same:
                    problems.append(f"{column} {have} built, {want} planned")
        if problems:
            print(f"FAIL grid plan {label} (line {number}): {'; '.join(problems)}")
            failed += 1
        else:
            passed += 1
    for level in built:
        if not any(plan["level"] == level for _, plan in plan_rows):
            print(f"FAIL grid plan {level}: no planned row")
            failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"),
                        help="a level and its routed DEF")
    parser.add_argument("--join", nargs=3, action="append", default=[], metavar=("TOP", "BLOCK", "LAYER"),
                        help="check the vias of level TOP onto the LAYER straps of its instances of level BLOCK")
    parser.add_argument("--out", help="folder for NAME_straps.rst")
    parser.add_argument("--source", help="the layouts' name in the tables, {level} standing for the level, "
                        "instead of the DEF's path")
    parser.add_argument("--plan", help="document holding the planned grid table, to check against")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="um")
    arguments = parser.parse_args()

    masters = defaultdict(set)
    for top, block, _ in arguments.join:
        masters[top].add(block)
    layouts, built, problems = {}, {}, []
    try:
        for level, path in arguments.level:
            layouts[level] = read_def(path, masters[level])
        for level, path in arguments.level:
            units, die, vias, wiring, _ = layouts[level]
            straps, arrays = tabulate(units, vias, wiring)
            built[level] = straps
            joined = []
            for top, block, layer in arguments.join:
                if top == level:
                    if block not in layouts:
                        raise Unreadable(f"--join names {block}, which no --level gives")
                    rows, missed = joins(layouts[top], layouts[block], block, layer)
                    joined.append((block, layer, rows))
                    problems += missed
                    on = sum(int(row["on straps"]) for row in rows)
                    print(f"{level}: {on} {layer} vias on the straps of {len(rows) // 2} {block} instances")
            if arguments.out:
                out = Path(arguments.out) / f"{level}_straps.rst"
                source = arguments.source.format(level=level) if arguments.source else path
                write_tables(level, source, units, die, straps, arrays, joined, out)
                print(f"{level}: {len(straps)} strap groups and {len(arrays)} via arrays in {out}")
        plan_rows = read_plan(arguments.plan) if arguments.plan else None
    except Unreadable as error:
        print(f"ERROR grid straps: {error}")
        if arguments.plan:
            print("grid plan: 0 passed, 1 failed")
        return 2

    if plan_rows is None:
        for problem in problems:
            print(f"NOTE grid joins: {problem}")
        return 0
    passed, failed = check(plan_rows, built, arguments.tolerance)
    for problem in problems:
        print(f"FAIL grid joins: {problem}")
    if arguments.join:
        passed, failed = (passed, failed + 1) if problems else (passed + 1, failed)
    print(f"grid plan: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
