#!/usr/bin/env python3
"""Placed layout against its floorplan and scan targets (exit 1 on a miss, 2 on an unreadable input)."""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                    "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?+]?=\s*(.*?)\s*$")
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"settings {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            raise Unreadable(f"settings {path}:{number}: can't read '{line}'")
        settings[match.group(1)] = match.group(2)
    return settings


def need(settings, name):
    if name not in settings or not settings[name]:
        raise Unreadable(f"settings: {name} is not set")
    return settings[name]


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEFs, and the sites."""
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        for site in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(2))
            if size:
                sites[site.group(1)] = float(size.group(2))
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = block.group(1), block.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not kind:
                raise Unreadable(f"LEF {path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1), "pins": pins}
    return masters, sites


def def_section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF {path}: no {name} section")
    return [item.strip() for item in re.split(r"^\s*-\s", match.group(1), flags=re.M) if item.strip()]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable(f"DEF {path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    design = {"dbu": dbu, "die": [int(value) / dbu for value in die.groups()]}

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise Unreadable(f"DEF {path}: no rows")
    design["rows"] = [(row[0], *(int(value) for value in row[1:])) for row in rows]

    components = {}
    for item in def_section(text, "COMPONENTS", path):
        match = re.match(r"(\S+)\s+(\S+)(.*?);?$", item, re.S)
        if not match:
            raise Unreadable(f"DEF {path}: can't read component '{item[:60]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        halo = re.search(r"\+\s*HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / dbu for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    for item in def_section(text, "PINS", path):
        name = item.split()[0]
        net = re.search(r"\+\s*NET\s+(\S+)", item)
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", item)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[name] = {"net": net.group(1) if net else None,
                      "use": use.group(1) if use else "SIGNAL",
                      "layer": layer.group(1) if layer else None,
                      "x": int(place.group(2)) / dbu if place else None,
                      "y": int(place.group(3)) / dbu if place else None}
    design["pins"] = pins

    nets = {}
    for item in def_section(text, "NETS", path):
        name = item.split()[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        routed = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item)
        nets[name] = {"connections": connections, "layers": routed}
    design["nets"] = nets

    blockages = []
    blockage_match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockage_match:
        for item in re.split(r"^\s*-\s", blockage_match.group(1), flags=re.M):
            layer = re.search(r"LAYER\s+(\S+)", item)
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if layer and rect:
                blockages.append({"layer": layer.group(1), "except_pg": "EXCEPTPGNET" in item,
                                  "rect": [int(value) / dbu for value in rect.groups()]})
    design["blockages"] = blockages
    return design


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def box_of(component, master):
    x, y = component["x"], component["y"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        return (x, y, x + master["height"], y + master["width"])
    return (x, y, x + master["width"], y + master["height"])


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_utilization(checker, design, masters, sites, settings):
    target = float(need(settings, "CORE_UTILIZATION"))
    tolerance = float(need(settings, "CORE_UTILIZATION_TOLERANCE"))
    dbu = design["dbu"]
    core = [math.inf, math.inf, -math.inf, -math.inf]
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise Unreadable(f"no LEF for site {site}")
        core[0] = min(core[0], x / dbu)
        core[1] = min(core[1], y / dbu)
        core[2] = max(core[2], (x + count_x * step_x) / dbu)
        core[3] = max(core[3], y / dbu + sites[site])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # Hardened blocks named in the settings leave the count with their halos, so that a top
    # is measured on the area that its own cells can use.
    excluded_masters = settings.get("UTILIZATION_EXCLUDES", "").split()
    used = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']} ({name})")
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        if component["master"] in excluded_masters:
            halo = component["halo"] or [0.0] * 4
            x1, y1, x2, y2 = box_of(component, master)
            x1, y1 = max(x1 - halo[0], core[0]), max(y1 - halo[1], core[1])
            x2, y2 = min(x2 + halo[2], core[2]), min(y2 + halo[3], core[3])
            core_area -= max(0.0, x2 - x1) * max(0.0, y2 - y1)
            continue
        used += master["width"] * master["height"]
    utilization = 100.0 * used / core_area
    scope = f" outside {' '.join(excluded_masters)}" if excluded_masters else ""
    checker.result("utilization", abs(utilization - target) <= tolerance,
                   f"{utilization:.1f}% of {core_area:.0f} um2 of core{scope}, "
                   f"target {target:g} +- {tolerance:g}")


def check_halos(checker, design, masters, settings):
    expected = [float(value) for value in need(settings, "MACRO_PLACE_HALO").split()]
    macros = []
    problems = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            problems.append(f"{name} is not placed")
            continue
        halo = component["halo"]
        if halo is None or any(have + 1e-6 < want for have, want in zip(halo, expected * 2)):
            problems.append(f"{name} has halo {halo}, wants {expected}")
            halo = halo or [0.0] * 4
        x1, y1, x2, y2 = box_of(component, master)
        macros.append((name, x1 - halo[0], y1 - halo[1], x2 + halo[2], y2 + halo[3], (x1, y1, x2, y2)))
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first[5], second[5]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                problems.append(f"{first[0]} overlaps {second[0]}")
    intruders = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["x"] is None:
            continue
        x1, y1, x2, y2 = box_of(component, master)
        for macro in macros:
            if x1 < macro[3] - 1e-6 and macro[1] < x2 - 1e-6 and y1 < macro[4] - 1e-6 and macro[2] < y2 - 1e-6:
                intruders += 1
                if intruders <= 5:
                    problems.append(f"{name} lies in the halo of {macro[0]}")
    checker.result("halos", not problems,
                   f"{len(macros)} macros, halo {expected} um, {intruders} cells inside"
                   + ("; " + "; ".join(problems) if problems else ""))


def check_pin_sides(checker, design, settings):
    rules = [entry.split(":", 1) for entry in need(settings, "PIN_SIDES").split()]
    side_names = {"top", "bottom", "left", "right"}
    if any(len(rule) != 2 or rule[0] not in side_names for rule in rules):
        raise Unreadable(f"settings: PIN_SIDES '{settings['PIN_SIDES']}' is not side:pattern ...")
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    wrong = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        distances = {"left": pin["x"] - die_x1, "right": die_x2 - pin["x"],
                     "bottom": pin["y"] - die_y1, "top": die_y2 - pin["y"]}
        side = min(distances, key=distances.get)
        want = next((rule[0] for rule in rules if fnmatch.fnmatchcase(name, rule[1])), None)
        if want is None:
            wrong.append(f"{name} has no side in PIN_SIDES")
        elif side != want:
            wrong.append(f"{name} on the {side} edge, wants {want}")
    checker.result("pin sides", not wrong,
                   f"{counted} signal pins" + ("; " + "; ".join(wrong[:8]) + (" ..." if len(wrong) > 8 else "")
                                               if wrong else ", each on its side"))


def check_orientation(checker, design, masters, settings):
    rules = [entry.split(":") for entry in need(settings, "MACRO_ORIENTATION").split()]
    if any(len(rule) != 3 for rule in rules):
        raise Unreadable("settings: MACRO_ORIENTATION is not master:region:orientation ...")
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    middle_x, middle_y = (die_x1 + die_x2) / 2, (die_y1 + die_y2) / 2
    wrong = []
    counted = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        counted += 1
        x1, y1, x2, y2 = box_of(component, master)
        centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
        regions = {"*", "west" if centre_x < middle_x else "east", "south" if centre_y < middle_y else "north"}
        orientation = DEF_ORIENTATIONS.get(component["orient"], component["orient"])
        wanted = [rule[2] for rule in rules if rule[0] == component["master"] and rule[1] in regions]
        if not wanted:
            wrong.append(f"{name} ({component['master']}) has no rule")
        elif orientation not in wanted:
            wrong.append(f"{name} is {orientation}, wants {'/'.join(wanted)}")
    checker.result("macro orientation", not wrong and counted > 0,
                   f"{counted} macros" + ("; " + "; ".join(wrong) if wrong else ", as planned"))


def check_layers(checker, design, settings, limits_path):
    try:
        limits = tomllib.loads(Path(limits_path).read_text())
        top_layer = limits["routing"]["top_layer"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"limits {limits_path}: {error}")
    maximum = need(settings, "MAX_ROUTING_LAYER")
    need(settings, "MIN_ROUTING_LAYER")
    problems = []
    if maximum != top_layer:
        problems.append(f"MAX_ROUTING_LAYER is {maximum}, the specification's top layer is {top_layer}")
    top = layer_level(top_layer)
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and (layer_level(pin["layer"]) or 0) > top:
            problems.append(f"pin {name} on {pin['layer']}")
    wired = sum(1 for net in design["nets"].values() if net["layers"])
    for name, net in design["nets"].items():
        high = [layer for layer in net["layers"] if (layer_level(layer) or 0) > top]
        if high:
            problems.append(f"net {name} on {high[0]}")
            break
    checker.result("routing layers", not problems,
                   f"signal layers up to {maximum}, {wired} nets wired"
                   + ("; " + "; ".join(problems[:5]) if problems else ""))


def check_band(checker, design, settings):
    fraction = float(settings["M6_BAND_FRACTION"])
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    pitch = 0.064
    tracks = (die_y2 - die_y1) / pitch
    bands = [block for block in design["blockages"]
             if block["layer"] == "M6" and block["except_pg"]
             and abs(block["rect"][3] - die_y2) < 1e-3 and block["rect"][0] <= die_x1 + 1e-3
             and block["rect"][2] >= die_x2 - 1e-3]
    held = max(((block["rect"][3] - block["rect"][1]) / pitch for block in bands), default=0.0)
    checker.result("M6 band", held >= fraction * tracks - 1,
                   f"{held:.0f} of {tracks:.0f} M6 tracks along the north edge closed to signals, "
                   f"wants {fraction:.3f} of them")


def plain(name):
    return name.replace("\\", "")


def check_scan(checker, design, masters, settings):
    """Traces each chain from its scan input and returns the order, one row a stage."""
    specs = []
    for entry in need(settings, "SCAN_CHAINS").split():
        clock, count, first = entry.split(":")
        specs.append((clock, int(count), int(first)))
    sync_patterns = settings.get("SCAN_SYNC_FIRST_STAGE", "").split()
    components, nets, pins = design["components"], design["nets"], design["pins"]

    pin_nets = {}
    for net_name, net in nets.items():
        for instance, pin in net["connections"]:
            pin_nets[(instance, pin)] = net_name
    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("SDF")}
    latches = {name for name, component in components.items()
               if component["master"].startswith("DLL")}
    blocks = {name for name, component in components.items()
              if masters[component["master"]]["class"] == "BLOCK"}

    def direction(instance, pin):
        return masters[components[instance]["master"]]["pins"].get(pin, "INOUT")

    def followers(net_name, out_pin):
        """Next stages and the scan output port reached from a net, through buffers and inverters.

        A stage is a scan flop's SI, a lock-up latch's D or a block's scan input."""
        found, reached_out, seen = [], False, set()
        frontier = [net_name]
        for _ in range(64):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in nets[current]["connections"]:
                    if instance == "PIN":
                        reached_out |= pin == out_pin
                    elif pin == "SI" and instance in scan_flops:
                        found.append(("register", instance, pin))
                    elif pin == "D" and instance in latches:
                        found.append(("latch", instance, pin))
                    elif instance in blocks:
                        if re.fullmatch(r"scan_in\[\d+\]", pin):
                            found.append(("block", instance, pin))
                    elif direction(instance, pin) == "INPUT":
                        master = masters[components[instance]["master"]]
                        inputs = [p for p, d in master["pins"].items() if d == "INPUT"]
                        outputs = [p for p, d in master["pins"].items() if d == "OUTPUT"]
                        if len(inputs) == 1 and len(outputs) == 1 and (instance, outputs[0]) in pin_nets:
                            following.append(pin_nets[(instance, outputs[0])])
            frontier = following
        return found, reached_out

    def clock_of(flop):
        """The clock port behind a flop, through buffers, inverters and clock gates."""
        net_name = pin_nets.get((flop, "CLK"))
        for _ in range(64):
            if net_name is None:
                return None
            drivers = [(instance, pin) for instance, pin in nets[net_name]["connections"]
                       if instance == "PIN" or direction(instance, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin
            source = next((candidate for candidate in ("CLK", "A") if (instance, candidate) in pin_nets), None)
            net_name = pin_nets.get((instance, source)) if source else None
        return None

    # Chains of the level's own registers come from the settings. Any other scan input port
    # starts a chain that only passes through blocks, as the top wires the slices' chains.
    own_bits = {first + index: clock for clock, count, first in specs for index in range(count)}
    port_bits = [int(match.group(1)) for match in (re.fullmatch(r"scan_in\[(\d+)\]", name) for name in pins)
                 if match]
    through_bits = sorted(bit for bit in port_bits if bit not in own_bits)

    chained = {}
    lengths = defaultdict(list)
    order = []
    stitched = 0
    passed_through = 0
    block_orders = set()
    problems = []
    for bit in sorted(own_bits) + through_bits:
        clock = own_bits.get(bit)
        in_pin, out_pin = f"scan_in[{bit}]", f"scan_out[{bit}]"
        if in_pin not in pins or out_pin not in pins:
            problems.append(f"chain {bit}: port missing")
            continue
        net_name, length, last, complete = pins[in_pin]["net"], 0, None, False
        entered = []
        while True:
            if net_name not in nets:
                problems.append(f"chain {bit}: net {net_name} missing")
                break
            found, reached_out = followers(net_name, out_pin)
            if reached_out and not found:
                complete = True
                break
            if len(found) != 1:
                problems.append(f"chain {bit}: {len(found)} next stages after {plain(last or in_pin)}")
                break
            kind, instance, pin = found[0]
            key = (instance, pin) if kind == "block" else instance
            if key in chained:
                problems.append(f"chain {bit}: {plain(instance)} {pin} already in chain {chained[key]}")
                break
            chained[key] = bit

            if kind == "block":
                if clock:
                    problems.append(f"chain {bit} enters block {plain(instance)}")
                entered.append(plain(instance))
                order.append((bit, "-", f"{plain(instance)}/{pin}", "-", "block"))
                exit_pin = pin.replace("scan_in", "scan_out")
                if (instance, exit_pin) not in pin_nets:
                    problems.append(f"chain {bit}: {plain(instance)} {exit_pin} drives nothing")
                    break
                net_name = pin_nets[(instance, exit_pin)]
                continue

            # A through chain carries no cell of the level, lock-up latches included.
            stage_clock = clock_of(instance)
            if clock is None:
                problems.append(f"chain {bit}: {kind} {plain(instance)} on a hop between blocks")
            elif stage_clock != clock:
                problems.append(f"chain {bit}: {kind} {plain(instance)} is clocked by {stage_clock}, not {clock}")
            if kind == "register":
                length += 1
                last = instance
                order.append((bit, str(length), plain(instance), stage_clock or "-", "register"))
                output = "QN"
            else:
                order.append((bit, "-", plain(instance), stage_clock or "-", "latch"))
                output = "Q"
            if (instance, output) not in pin_nets:
                problems.append(f"chain {bit}: {plain(instance)} drives nothing")
                break
            net_name = pin_nets[(instance, output)]

        if clock is None:
            if complete and not entered:
                problems.append(f"chain {bit} is in no SCAN_CHAINS entry and passes no block")
            passed_through += complete
            block_orders.add(" > ".join(entered))
            continue
        stitched += complete
        lengths[clock].append(length)
        if last and any(fnmatch.fnmatchcase(plain(last), pattern) for pattern in sync_patterns):
            problems.append(f"chain {bit} ends on a synchronizer's first stage {plain(last)}")

    loose = scan_flops - set(chained)
    if loose:
        problems.append(f"{len(loose)} scan flops in no chain, such as {plain(sorted(loose)[0])}")
    stray = sorted(name for name in latches - set(chained) if plain(name).startswith("scan_lockup_"))
    if stray:
        problems.append(f"{len(stray)} lock-up latches in no chain, such as {plain(stray[0])}")
    for block in sorted(blocks):
        master = masters[components[block]["master"]]
        unchained = [pin for pin in master["pins"] if re.fullmatch(r"scan_in\[\d+\]", pin)
                     and (block, pin) not in chained]
        if unchained:
            problems.append(f"{plain(block)}: {len(unchained)} scan inputs in no chain, such as {unchained[0]}")
    for clock, values in lengths.items():
        if values and max(values) - min(values) > 1:
            problems.append(f"{clock} chains unbalanced ({min(values)} to {max(values)})")

    expected = sum(count for _, count, _ in specs)
    summary = ", ".join(f"{clock}: {' '.join(str(value) for value in values)}" for clock, values in lengths.items())
    traced_latches = sum(1 for row in order if row[4] == "latch")
    extra = ""
    if traced_latches:
        extra += f", {traced_latches} lock-up latches"
    if through_bits:
        extra += (f", {passed_through} of {len(through_bits)} chains through blocks "
                  f"({' / '.join(sorted(block_orders))})")
    checker.result("scan chains", not problems and stitched == expected and passed_through == len(through_bits),
                   f"{stitched} of {expected} chains stitched, "
                   f"{sum(sum(values) for values in lengths.values())} flops (lengths {summary})"
                   + extra + ("; " + "; ".join(problems[:6]) if problems else ""))
    return sorted(order, key=lambda row: row[0])


def write_order(path, order, def_file, passed):
    with open(path, "w") as stream:
        stream.write(f"# scan chain order of {def_file}, written by scripts/check_floorplan.py, "
                     f"chain check {'PASS' if passed else 'FAIL'}\n")
        stream.write("chain\tposition\tinstance\tclock\tkind\n")
        for row in order:
            stream.write("\t".join(str(value) for value in row) + "\n")


CHECKS = ("utilization", "halos", "pin-sides", "orientation", "layers", "band", "chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="the level's flow settings (make include)")
    parser.add_argument("--limits", help="the level's locked sign-off limits, for the layers check")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro")
    parser.add_argument("--only", nargs="+", choices=CHECKS, help="run these checks alone")
    parser.add_argument("--order-out", help="scan chain order table to write (TSV)")
    arguments = parser.parse_args()
    chosen = arguments.only or CHECKS
    if arguments.order_out and "chains" not in chosen:
        parser.error("--order-out needs the chains check")
    if "layers" in chosen and not arguments.limits:
        parser.error("the layers check needs --limits")
    label = "floorplan" + (f" ({', '.join(arguments.only)})" if arguments.only else "")

    # A table left from an earlier run must not outlive a run that cannot trace the chains.
    if arguments.order_out:
        Path(arguments.order_out).unlink(missing_ok=True)

    checker = Checker()
    try:
        settings = read_settings(arguments.settings)
        masters, sites = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        missing = {component["master"] for component in design["components"].values()} - set(masters)
        if missing:
            raise Unreadable(f"no LEF for {', '.join(sorted(missing)[:5])}")
        if "utilization" in chosen:
            check_utilization(checker, design, masters, sites, settings)
        if "halos" in chosen:
            check_halos(checker, design, masters, settings)
        if "pin-sides" in chosen:
            check_pin_sides(checker, design, settings)
        if "orientation" in chosen:
            check_orientation(checker, design, masters, settings)
        if "layers" in chosen:
            check_layers(checker, design, settings, arguments.limits)
        if "band" in chosen and "M6_BAND_FRACTION" in settings:
            check_band(checker, design, settings)
        if "chains" in chosen:
            failed_before = checker.failed
            order = check_scan(checker, design, masters, settings)
            if arguments.order_out:
                write_order(arguments.order_out, order, arguments.def_file, checker.failed == failed_before)
                print(f"NOTE scan chain order of {len(order)} stages in {arguments.order_out}")
    except Unreadable as error:
        print(f"ERROR {error}")
        print(f"{label}: {checker.passed} passed, {checker.failed + 1} failed")
        return 2
    print(f"{label}: {checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
