#!/usr/bin/env python3
"""Hold the placed fbcd and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict

# Targets
UTILIZATION_PCT = 50.0
# The outline is sized from the netlist and snapped to whole rows, which moves
# it by well under a point; two points leave room for netlist changes after
# the outline is fixed.
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
CORNER_SHARE = 0.1
ALLOWED_LAYERS = {f"M{n}" for n in range(1, 8)} | {f"V{n}" for n in range(0, 7)}
REMOVED_LAYERS = {"M8", "M9", "V7", "V8", "V9", "Pad"}
UPRIGHT = {"N", "S", "FN", "FS"}
PINS_EAST = {"FN", "S"}
PIN_SIDES = [
    (re.compile(r"^(req|tex)_"), "west", "PIN_LAYER_HORIZONTAL"),
    (re.compile(r"^(axi_|aclk$|arst_n$)"), "east", "PIN_LAYER_HORIZONTAL"),
    (re.compile(r"^(clk|rst_n)$"), "north-east", "PIN_LAYER_VERTICAL"),
    (re.compile(r"^scan_"), "south", "PIN_LAYER_VERTICAL"),
]
# Spare cells: reach of a group along a route, and the grid on which the
# standard-cell area is sampled
SPARE_DISTANCE_UM = 25.0
SPARE_SAMPLE_UM = 1.0
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
FIRST_SYNC_STAGE = re.compile(r"(^|[./])stage1($|[^A-Za-z0-9_])")
RESET_SYNC_FLOP = re.compile(r"(^|[./])stage[12]_n($|[^A-Za-z0-9_])")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def read_settings(paths):
    settings = {}
    lines = []
    for path in paths:
        lines += read_text(path).splitlines()
    path = " and ".join(paths)
    for line in lines:
        match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for name in ("CORE_UTILIZATION", "DIE_ASPECT", "SCAN_CHAINS", "MIN_ROUTING_LAYER",
                 "MIN_CLOCK_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PIN_LAYER_HORIZONTAL",
                 "PIN_LAYER_VERTICAL", "MACRO_HALO"):
        if name not in settings:
            raise Unreadable(f"{path}: no setting {name}")
    return settings


def read_lefs(paths):
    masters = {}
    grid = None
    for path in paths:
        text = read_text(path)
        found = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
        if found:
            grid = float(found.group(1))
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                masters["site " + match.group(1)] = (float(size.group(1)), float(size.group(2)), "SITE")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    if grid is None:
        raise Unreadable("no LEF gives a MANUFACTURINGGRID")
    return masters, grid


def read_cell_pins(paths):
    """Class and signal pins (direction and use) of each cell."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")
            cells[match.group(1)] = {"class": " ".join(kind.group(1).split()) if kind else "", "pins": pins}
    return cells


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path, masters):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    design = {"dbu": int(units.group(1)), "die": tuple(int(value) for value in die.groups())}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    design["rows"] = rows
    design["tracks"] = set(re.findall(r"^TRACKS\s+[XY]\s+\S+\s+DO\s+\d+\s+STEP\s+\d+\s+LAYER\s+(\S+)", text, re.M))

    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unread component: {statement[:80]}")
        name, master, rest = match.groups()
        if master not in masters:
            raise Unreadable(f"{path}: {name} is a {master}, which no LEF defines")
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[name] = {
            "master": master,
            "placed": (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS", path):
        match = re.match(r"-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not match:
            raise Unreadable(f"{path}: unread pin: {statement[:80]}")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "placed": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        }
    design["pins"] = pins

    design["special_layers"] = set(re.findall(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+([A-Za-z]\S*)\s+\d+",
                                              "\n".join(section(text, "SPECIALNETS", path))))

    nets = {}
    for statement in section(text, "NETS", path):
        match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unread net: {statement[:80]}")
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        nets[match.group(1)] = terminals
    design["nets"] = nets
    return design


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_outline(checks, design, scan_design, masters, settings, target, tolerance, ceiling=None):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    checks.expect("die aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                  f"{width:.3f} x {height:.3f} um, {width / height:.4f} against {ASPECT}")

    # The outline fixed at RTL freeze, held in the settings
    for name in ("DIE_WIDTH", "DIE_HEIGHT"):
        if not settings.get(name):
            raise Unreadable(f"the settings give no frozen outline {name}")
    frozen = (float(settings["DIE_WIDTH"]), float(settings["DIE_HEIGHT"]))
    checks.expect("frozen outline", abs(width - frozen[0]) < 0.001 and abs(height - frozen[1]) < 0.001
                  and x0 == 0 and y0 == 0,
                  f"die {width:.3f} x {height:.3f} um ({width * height:.1f} um2), "
                  f"settings {frozen[0]:.3f} x {frozen[1]:.3f} um")

    # Utilization at the floorplan: cells of the scan netlist (taps aside)
    # and macros over the core, read where the swap has been done and before
    # any repair.
    core_x0 = core_y0 = core_x1 = core_y1 = None
    for site, x, y, count_x, count_y, step_x, step_y in scan_design["rows"]:
        if "site " + site not in masters:
            raise Unreadable(f"no LEF defines the site {site}")
        site_x, site_y, kind = masters["site " + site]
        right = x + (count_x - 1) * step_x + round(site_x * dbu)
        top = y + (count_y - 1) * step_y + round(site_y * dbu)
        core_x0 = x if core_x0 is None else min(core_x0, x)
        core_y0 = y if core_y0 is None else min(core_y0, y)
        core_x1 = right if core_x1 is None else max(core_x1, right)
        core_y1 = top if core_y1 is None else max(core_y1, top)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / dbu / dbu
    area = 0.0
    for component in scan_design["components"].values():
        master = component["master"]
        if master.startswith("TAPCELL"):
            continue
        size_x, size_y, kind = masters[master]
        area += size_x * size_y
    utilization = 100.0 * area / core_area
    if ceiling is not None:
        checks.expect("utilization at the floorplan", utilization <= ceiling,
                      f"{utilization:.1f}% of {core_area:.0f} um2 (setting {settings['CORE_UTILIZATION']}), "
                      f"at most {ceiling}")
        return
    checks.expect("utilization at the floorplan",
                  abs(utilization - target) <= tolerance
                  and float(settings["CORE_UTILIZATION"]) == target,
                  f"{utilization:.1f}% of {core_area:.0f} um2 (setting {settings['CORE_UTILIZATION']}), "
                  f"target {target} +- {tolerance}")


def check_macros(checks, design, masters, grid):
    dbu = design["dbu"]
    grid_units = max(1, round(grid * dbu))
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]][2] == "BLOCK"}
    checks.expect("macros", len(macros) == 13, f"{len(macros)} found, 13 expected")

    boxes = []
    for name, component in sorted(macros.items()):
        if component["placed"] is None:
            checks.expect(f"macro {name}", False, "not placed")
            continue
        x, y, orient = component["placed"]
        size_x, size_y, kind = masters[component["master"]]
        checks.expect(f"macro {name} orientation", orient in UPRIGHT, f"{orient}, no 90 degree turn allowed")
        checks.expect(f"macro {name} grid", x % grid_units == 0 and y % grid_units == 0,
                      f"at ({x}, {y}) on a grid of {grid_units}")
        if re.match(r"^u_tbuf[./]", name):
            checks.expect(f"macro {name} pins", orient in PINS_EAST, f"{orient}, pins must face east")
        if re.match(r"^u_fetch[./].*u_stage[./]", name):
            checks.expect(f"macro {name} pins", orient not in PINS_EAST, f"{orient}, pins must face west")
        halo = component["halo"]
        checks.expect(f"macro {name} halo", halo is not None and min(halo) > 0, f"{halo}")
        left, bottom, right, top = halo if halo else (0, 0, 0, 0)
        width, height = round(size_x * dbu), round(size_y * dbu)
        boxes.append((name, x - left, y - bottom, x + width + right, y + height + top))

    intruders = defaultdict(list)
    for name, component in design["components"].items():
        size_x, size_y, kind = masters[component["master"]]
        if kind == "BLOCK" or component["placed"] is None:
            continue
        x, y, orient = component["placed"]
        cx1, cy1 = x + round(size_x * dbu), y + round(size_y * dbu)
        for macro, bx0, by0, bx1, by1 in boxes:
            if x < bx1 and cx1 > bx0 and y < by1 and cy1 > by0:
                intruders[macro].append(name)
    for macro, *box in boxes:
        cells = intruders.get(macro, [])
        checks.expect(f"keep-out of {macro}", not cells,
                      f"{len(cells)} cells inside" + (f", such as {cells[0]}" if cells else ""))


def check_pins(checks, design, settings):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    corner_x = x1 - CORNER_SHARE * (x1 - x0)
    corner_y = y1 - CORNER_SHARE * (y1 - y0)
    misses = []
    for name, pin in sorted(design["pins"].items()):
        if pin["placed"] is None:
            misses.append(f"{name} not placed")
            continue
        x, y = pin["placed"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        rule = next((entry for entry in PIN_SIDES if entry[0].search(name)), None)
        if rule is None:
            misses.append(f"{name} has no side rule")
            continue
        pattern, wanted, layer_setting = rule
        if wanted == "north-east":
            ok = (side == "north" and x >= corner_x) or (side == "east" and y >= corner_y)
            layer = settings["PIN_LAYER_VERTICAL"] if side == "north" else settings["PIN_LAYER_HORIZONTAL"]
        else:
            ok = side == wanted
            layer = settings[layer_setting]
        if not ok:
            misses.append(f"{name} on the {side} edge at ({x / dbu:.2f}, {y / dbu:.2f}), wanted {wanted}")
        elif pin["layer"] != layer:
            misses.append(f"{name} on {pin['layer']}, wanted {layer}")
    checks.expect("pin sides and layers", not misses,
                  f"{len(design['pins'])} pins" + (f", {len(misses)} misses: " + "; ".join(misses[:5]) if misses else ""))


def read_chains(path):
    chains = []
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$", line)
        if header:
            current = {"index": int(header.group(1)), "domain": header.group(2), "scan_in": header.group(3),
                       "scan_out": header.group(4), "length": int(header.group(5)), "flops": []}
            chains.append(current)
        elif current is not None and re.match(r"^\S+$", line):
            current["flops"].append(line)
        else:
            raise Unreadable(f"{path}:{number}: unread line")
    return chains


def check_chains(checks, design, chains, settings, spares=False):
    components = design["components"]
    count = int(settings["SCAN_CHAINS"])
    checks.expect("chain count", sorted(chain["index"] for chain in chains) == list(range(count)),
                  f"{len(chains)} chains, {count} expected")

    # Connectivity, from each pin to the nets on it
    net_of = {}
    loads = defaultdict(list)
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))

    def is_buffer(inst):
        return inst != "PIN" and re.match(r"^(BUF|HB)", components[inst]["master"]) is not None

    # Repair also drives a high-fanout link from a clock inverter
    # (CKINVDC), which inverts as INV does.
    def is_inverter(inst):
        return inst != "PIN" and re.match(r"^(CK)?INV", components[inst]["master"]) is not None

    def reaches(net, target, inverted=False, depth=0):
        """Whether net reaches the pin target through buffers and pairs of
        inverters, which repair may put into a chain link."""
        for inst, pin in loads.get(net, []):
            if (inst, pin) == target:
                if not inverted:
                    return True
                continue
            if depth < 16 and pin == "A" and (is_buffer(inst) or is_inverter(inst)) and (inst, "Y") in net_of:
                if reaches(net_of[(inst, "Y")], target, inverted != is_inverter(inst), depth + 1):
                    return True
        return False

    def driver(net):
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return inst, pin
            elif pin in ("Y", "GCLK", "QN", "Q"):
                return inst, pin
        return None

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            found = driver(net)
            if found is None:
                return None
            source, pin = found
            if source == "PIN":
                return pin
            if pin == "GCLK":
                net = net_of.get((source, "CLK"))
            elif pin == "Y" and is_buffer(source):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    on_chain = set()
    lengths = defaultdict(list)
    for chain in chains:
        label = f"chain {chain['index']}"
        flops = chain["flops"]
        problems = []
        if len(flops) != chain["length"] or not flops:
            problems.append(f"{len(flops)} flops listed for a length of {chain['length']}")
        if chain["scan_in"] != f"scan_in[{chain['index']}]" or chain["scan_out"] != f"scan_out[{chain['index']}]":
            problems.append(f"on {chain['scan_in']} and {chain['scan_out']}")
        for flop in flops:
            if flop not in components:
                problems.append(f"{flop} is not in the layout")
                break
            if not components[flop]["master"].startswith("SDF"):
                problems.append(f"{flop} is no scan flop")
                break
        if problems:
            checks.expect(label, False, "; ".join(problems))
            continue
        on_chain.update(flops)
        lengths[chain["domain"]].append(len(flops))

        links = [(("PIN", chain["scan_in"]), net_of.get(("PIN", chain["scan_in"])), (flops[0], "SI"))]
        for before, after in zip(flops, flops[1:]):
            links.append(((before, "QN"), net_of.get((before, "QN")), (after, "SI")))
        links.append(((flops[-1], "QN"), net_of.get((flops[-1], "QN")), ("PIN", chain["scan_out"])))
        broken = [f"{source[0]} to {target[0]}" for source, net, target in links
                  if net is None or not reaches(net, target)]
        checks.expect(f"{label} stitching", not broken,
                      f"{len(flops)} flops from {chain['scan_in']} to {chain['scan_out']}"
                      + (f", {len(broken)} breaks such as {broken[0]}" if broken else ""))

        domains = defaultdict(int)
        for flop in flops:
            domains[clock_root(flop)] += 1
        checks.expect(f"{label} clock domain", set(domains) == {chain["domain"]},
                      ", ".join(f"{count} on {domain}" for domain, count in domains.items()))
        checks.expect(f"{label} end", not FIRST_SYNC_STAGE.search(flops[-1]),
                      f"ends on {flops[-1]}")

    for domain, values in lengths.items():
        checks.expect(f"chain lengths on {domain}", max(values) - min(values) <= 1,
                      ", ".join(str(value) for value in values))

    # Spare flops stay off the chains until a fix takes them.
    spare_flops = {name for name, c in components.items()
                   if spares and SPARE_NAME.match(name) and re.match(r"^(SDF|DFF)", c["master"])}
    left_out = [name for name, c in components.items()
                if c["master"].startswith("SDF") and name not in on_chain and name not in spare_flops]
    plain = [name for name, c in components.items()
             if re.match(r"^(DFF|DHL|DLL)", c["master"]) and not RESET_SYNC_FLOP.search(name)
             and name not in spare_flops]
    checks.expect("every flop on a chain", not left_out and not plain,
                  f"{len(on_chain)} on chains, {len(left_out)} scan flops left out, "
                  f"{len(plain)} flops not swapped" + (f", such as {(left_out + plain)[0]}" if left_out or plain else "")
                  + (f", {len(spare_flops)} spare flops off the chains" if spares else ""))


def standard_cell_points(design, masters, step):
    """Points of the core on a grid that lie in a row and outside every macro
    with its halo."""
    dbu = design["dbu"]
    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        site_x, site_y, kind = masters["site " + site]
        rows.append((x, y, x + (count_x - 1) * step_x + round(site_x * dbu),
                     y + (count_y - 1) * step_y + round(site_y * dbu)))
    keep_outs = []
    for component in design["components"].values():
        size_x, size_y, kind = masters[component["master"]]
        if kind != "BLOCK" or component["placed"] is None:
            continue
        x, y, orient = component["placed"]
        left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
        keep_outs.append((x - left, y - bottom, x + round(size_x * dbu) + right, y + round(size_y * dbu) + top))
    x0, y0 = min(row[0] for row in rows), min(row[1] for row in rows)
    x1, y1 = max(row[2] for row in rows), max(row[3] for row in rows)
    grid = round(step * dbu)
    points = []
    for y in range(y0 + grid // 2, y1, grid):
        spans = [(row[0], row[2]) for row in rows if row[1] <= y < row[3]]
        blocked = [box for box in keep_outs if box[1] <= y < box[3]]
        for x in range(x0 + grid // 2, x1, grid):
            if any(left <= x < right for left, right in spans) \
                    and not any(box[0] <= x < box[2] for box in blocked):
                points.append((x / dbu, y / dbu))
    return points


def check_spares(checks, design, scan_design, masters, cells, group_spec, distance, units, unit_area):
    dbu = design["dbu"]
    components = design["components"]

    # The set of one group
    expected = Counter()
    for entry in group_spec.split():
        match = re.match(r"^(\S+):(\d+)$", entry)
        if not match or match.group(1) not in cells:
            raise Unreadable(f"spare group entry {entry} is no CELL:COUNT of the LEFs")
        expected[match.group(1)] += int(match.group(2))
    ties = {master for master in expected if cells[master]["class"] in ("CORE TIELOW", "CORE TIEHIGH")}
    if not any(cells[master]["class"] == "CORE TIELOW" for master in ties):
        raise Unreadable("the spare group has no tie-low cell")
    checks.expect("spare distance setting", distance <= SPARE_DISTANCE_UM,
                  f"{distance} um, at most {SPARE_DISTANCE_UM}")

    groups = defaultdict(dict)
    misnamed = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or component["placed"] is None:
            misnamed.append(name)
            continue
        groups[int(match.group(1))][name] = component
    checks.expect("spare names", bool(groups) and not misnamed,
                  f"{sum(len(group) for group in groups.values())} spare cells in {len(groups)} groups"
                  + (f", {len(misnamed)} unplaced or not named spare_g<N>_<kind>_<index>, such as {misnamed[0]}"
                     if misnamed else ""))
    if not groups:
        return

    # Count: each unit's share by its cells at the scan netlist, at least one
    wanted = 0
    shares = []
    for pattern in units.split():
        area = sum(masters[c["master"]][0] * masters[c["master"]][1] for name, c in scan_design["components"].items()
                   if fnmatch.fnmatchcase(name, pattern) and masters[c["master"]][2] != "BLOCK"
                   and not c["master"].startswith("TAPCELL"))
        if area == 0:
            raise Unreadable(f"no cell of the scan DEF matches the spare unit {pattern}")
        share = max(1, math.floor(area / unit_area + 0.5))
        shares.append(f"{pattern} {share}")
        wanted += share
    count = sum(len(group) for group in groups.values())
    size = sum(expected.values())
    missing = sorted(set(range(max(groups) + 1)) - set(groups))
    checks.expect("spare count", len(groups) >= wanted and count == len(groups) * size and not missing,
                  f"{count} cells in {len(groups)} groups of {size}, at least {wanted} groups among the units "
                  f"({', '.join(shares)})"
                  + (f", missing groups: {', '.join(str(number) for number in missing[:5])}" if missing else ""))

    # Set and connections of each group
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net
    clock_net = net_of.get(("PIN", "clk"))
    wrong_set = []
    wrong_pins = []
    for number, group in sorted(groups.items()):
        have = Counter(component["master"] for component in group.values())
        if have != expected:
            missing = expected - have
            extra = have - expected
            wrong_set.append(f"group {number}" + (f" lacks {dict(missing)}" if missing else "")
                             + (f" has extra {dict(extra)}" if extra else ""))
        tie_nets = {net_of.get((name, pin)) for name, component in group.items() if component["master"] in ties
                    for pin, (direction, use) in cells[component["master"]]["pins"].items() if direction == "OUTPUT"}
        tie_nets.discard(None)
        for name, component in sorted(group.items()):
            if component["master"] in ties:
                continue
            for pin, (direction, use) in sorted(cells[component["master"]]["pins"].items()):
                if use in ("POWER", "GROUND"):
                    continue
                net = net_of.get((name, pin))
                if direction == "OUTPUT" and net is not None:
                    wrong_pins.append(f"{name}/{pin} drives {net}")
                elif direction == "INPUT" and use == "CLOCK" and (net is None or net != clock_net):
                    wrong_pins.append(f"{name}/{pin} is on {net}, not on the clock")
                elif direction == "INPUT" and use != "CLOCK" and net not in tie_nets:
                    wrong_pins.append(f"{name}/{pin} is on {net}, not on a tie cell of group {number}")
    checks.expect("spare group set", not wrong_set,
                  f"{len(groups) - len(wrong_set)} of {len(groups)} groups hold "
                  + " ".join(f"{master}:{number}" for master, number in sorted(expected.items()))
                  + (f"; {len(wrong_set)} do not, such as {wrong_set[0]}" if wrong_set else ""))
    checks.expect("spare connections", not wrong_pins,
                  "inputs on the group's tie cells, clock pins on clk, outputs open"
                  + (f"; {len(wrong_pins)} pins otherwise, such as {wrong_pins[0]}" if wrong_pins else ""))

    # Spread: a point reaches a group when every cell of the group lies
    # within the distance along x plus y.
    extremes = []
    for group in groups.values():
        sums = []
        differences = []
        for component in group.values():
            x, y, orient = component["placed"]
            size_x, size_y, kind = masters[component["master"]]
            centre_x, centre_y = x / dbu + size_x / 2, y / dbu + size_y / 2
            sums.append(centre_x + centre_y)
            differences.append(centre_x - centre_y)
        extremes.append((min(sums), max(sums), min(differences), max(differences)))
    points = standard_cell_points(design, masters, SPARE_SAMPLE_UM)
    if not points:
        raise Unreadable("no standard-cell point found in the placed DEF")
    worst = (0.0, None)
    for x, y in points:
        reach = min(max(x + y - low_sum, high_sum - x - y, x - y - low_difference, high_difference - x + y)
                    for low_sum, high_sum, low_difference, high_difference in extremes)
        if reach > worst[0]:
            worst = (reach, (x, y))
    gap, place = worst
    checks.expect("spare spread", gap <= distance,
                  f"{len(points)} standard-cell points every {SPARE_SAMPLE_UM} um, the farthest at "
                  f"({place[0]:.1f}, {place[1]:.1f}) um is {gap:.1f} um from a whole group, at most {distance}")


def check_layers(checks, design, settings):
    chosen = {settings[name] for name in ("MIN_ROUTING_LAYER", "MIN_CLOCK_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                                          "PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL")}
    checks.expect("layers in the settings", chosen <= ALLOWED_LAYERS, ", ".join(sorted(chosen)))
    used = design["tracks"] | design["special_layers"] | {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    checks.expect("layers in the layout", not (used & REMOVED_LAYERS) and used <= ALLOWED_LAYERS,
                  ", ".join(sorted(used)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", required=True,
                        help="flow/layout.mk, then the files whose settings replace its own")
    parser.add_argument("--utilization-target", type=float, default=UTILIZATION_PCT)
    parser.add_argument("--utilization-tolerance", type=float, default=UTILIZATION_TOLERANCE_PCT)
    parser.add_argument("--utilization-ceiling", type=float,
                        help="an upper bound in place of the target and tolerance, for an outline kept from another release")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--scan-def", required=True, help="DEF after the scan swap, before repair")
    parser.add_argument("--chains", required=True, help="chain order written by the scan stage")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--spares", metavar="GROUP",
                        help="cells of one spare group as CELL:COUNT words; checks the spare cells too")
    parser.add_argument("--spare-distance", type=float, default=SPARE_DISTANCE_UM,
                        help="largest distance in um along x plus y from a standard-cell point to a whole group")
    parser.add_argument("--spare-units", default="", help="instance name patterns of the units that get groups")
    parser.add_argument("--spare-unit-area", type=float, default=0.0, help="um2 of a unit's cells for each group")
    args = parser.parse_args()
    if args.spares is not None and (not args.spare_units.split() or args.spare_unit_area <= 0):
        parser.error("--spares needs --spare-units and a positive --spare-unit-area")

    checks = Checks()
    try:
        settings = read_settings(args.settings)
        masters, grid = read_lefs(args.lef)
        design = read_def(args.def_file, masters)
        scan_design = read_def(args.scan_def, masters)
        chains = read_chains(args.chains)
        check_outline(checks, design, scan_design, masters, settings,
                      args.utilization_target, args.utilization_tolerance, args.utilization_ceiling)
        check_macros(checks, design, masters, grid)
        check_pins(checks, design, settings)
        check_chains(checks, design, chains, settings, spares=args.spares is not None)
        check_layers(checks, design, settings)
        if args.spares is not None:
            check_spares(checks, design, scan_design, masters, read_cell_pins(args.lef), args.spares,
                         args.spare_distance, args.spare_units, args.spare_unit_area)
    except Unreadable as error:
        print(f"FAIL  input: {error}")
        checks.failed += 1
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
