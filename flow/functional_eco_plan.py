#!/usr/bin/env python3
"""Plans the release 1.1 edit of release 1.0's routed netlist.

The registers that the 1.1 netlist has and the routed netlist lacks are
added, with the gates of their next-state cones and of the output ports that
they drive. A cone is copied back to the registers, macros and ports that
both designs share, so that no routed cell is removed or rewired apart from
the port buffers that the new logic now drives and the scan inputs where the
new flops join a chain. The plan is written as Tcl for the ECO stage.
"""

import argparse
import collections
import gzip
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
TIES = {"1'b0": "TIELOx1_ASAP7_75t_R", "1'h0": "TIELOx1_ASAP7_75t_R", "1'b1": "TIEHIx1_ASAP7_75t_R", "1'h1": "TIEHIx1_ASAP7_75t_R"}
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"


class PlanError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    """{master: {pin: direction}} from LEF files."""
    directions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.cells = {}
        self.inputs, self.outputs = set(), set()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                names = re.sub(r"\[\d+:\d+\]", " ", statement.split(None, 1)[1])
                widths = re.findall(r"\[(\d+):(\d+)\]", statement)
                ports = [plain(name) for name in names.replace(",", " ").split()]
                side = self.inputs if words[0] == "input" else self.outputs
                for port in ports:
                    if widths:
                        high, low = map(int, widths[0])
                        side.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                    else:
                        side.add(port)
                continue
            if words[0] in KEYWORDS:
                if words[0] == "assign":
                    raise PlanError(f"{path}: assign statements are not expected: {statement.strip()[:80]}")
                continue
            match = STATEMENT.match(statement.replace("\n", " ") + " ")
            if not match:
                raise PlanError(f"{path}: statement not understood: {' '.join(words)[:120]}")
            master, name, body = match[1], plain(match[2]), match[3]
            if master not in directions:
                raise PlanError(f"{path}: no LEF view of {master} ({name})")
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body + " ") if net}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise PlanError(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise PlanError(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver.setdefault(port, ("port", port))

    def is_register(self, name):
        return re.match(r"(DFF|SDF)", self.cells[name][0]) is not None

    def net_of(self, name, pin):
        return self.cells[name][1].get(pin)


def register_base(name):
    return re.sub(r"\[\d+\]\$[^.]*$", "", name)


def plan(new, old, chains_path, report):
    added_registers = sorted(name for name in new.cells if new.is_register(name) and name not in old.cells)
    missing = sorted(name for name in old.cells if old.is_register(name) and name not in new.cells)
    if missing:
        raise PlanError(f"registers of the routed design that 1.1 lacks: {', '.join(missing[:5])}")
    if not added_registers:
        raise PlanError("the 1.1 netlist adds no register")
    added = set(added_registers)

    # output ports whose 1.1 driver reaches a new register
    def reaches(net, seen):
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or net in seen:
            return False
        seen.add(net)
        name = driver[0]
        if name in added:
            return True
        if new.is_register(name) or not re.search(r"_ASAP7_", new.cells[name][0]):
            return False
        pins = new.cells[name][1]
        return any(reaches(other, seen) for pin, other in pins.items() if new.driver.get(other) != (name, pin))

    ports = sorted(port for port in new.outputs if reaches(port, set()))
    if not ports:
        raise PlanError("no output port is driven by the new registers")

    copied = {}          # new netlist cell: name in the edit
    nets = {}            # new netlist net: ("old", name) or ("new", name)
    order = []
    count = collections.Counter()

    def edit_name(name):
        unit, _, local = name.rpartition(".")
        return f"{unit}.eco{local}" if unit else f"eco{local}"

    def anchor(net):
        """The routed net that carries the same signal as the 1.1 net."""
        if net in nets:
            return nets[net]
        if net in TIES:
            tie = f"eco_tie_{net[-1]}"
            if tie not in copied.values():
                copied[net] = tie
                order.append((tie, TIES[net], {"H" if net[-1] == "1" else "L": ("new", tie + "_net")}))
                count["tie"] += 1
            nets[net] = ("new", tie + "_net")
            return nets[net]
        driver = new.driver.get(net)
        if driver is None:
            raise PlanError(f"1.1 net {net} has no driver")
        name, pin = driver
        if name == "port":
            # An input port reaches the logic through its port buffer.
            loads = old.loads.get(net, [])
            if len(loads) == 1 and re.match(r"BUF", old.cells[loads[0][0]][0]):
                buffer = loads[0][0]
                nets[net] = ("old", old.net_of(buffer, "Y"))
            else:
                nets[net] = ("old", net)
            count["port anchors"] += 1
            return nets[net]
        if name in added:
            nets[net] = ("new", edit_net(net))
            return nets[net]
        if new.is_register(name) or not re.search(r"_ASAP7_", new.cells[name][0]):
            # a register or macro of both designs
            if name not in old.cells:
                raise PlanError(f"{name} of the 1.1 netlist is not in the routed design")
            routed = old.net_of(name, pin)
            if routed is None:
                raise PlanError(f"{name}/{pin} is unconnected in the routed design")
            nets[net] = ("old", routed)
            count["register and macro anchors"] += 1
            return nets[net]
        copy(name)
        return nets[net]

    edit_nets = {}

    def edit_net(net):
        if net not in edit_nets:
            edit_nets[net] = f"eco_net_{len(edit_nets)}"
        return edit_nets[net]

    def copy(name):
        if name in copied:
            return
        master, pins = new.cells[name]
        copied[name] = edit_name(name)
        for pin, net in pins.items():
            if (name, pin) == new.driver.get(net):
                nets[net] = ("new", edit_net(net))
        connections = {}
        for pin, net in sorted(pins.items()):
            if (name, pin) == new.driver.get(net):
                connections[pin] = nets[net]
            else:
                connections[pin] = anchor(net)
        order.append((copied[name], master, connections))
        count["gates"] += 1

    # new registers: their next state, clock from a register of the same
    # array or unit, and the scan enable of that register
    siblings = {}
    existing = [name for name in old.cells if old.is_register(name)]
    by_base = collections.defaultdict(list)
    for name in existing:
        by_base[register_base(name)].append(name)
    flops = []
    for name in added_registers:
        master, pins = new.cells[name]
        base = register_base(name)
        clock = pins.get("CLK")
        candidates = sorted(by_base.get(base, []))
        if not candidates:
            unit = name.split(".")[0]
            candidates = sorted(other for other in existing if other.split(".")[0] == unit
                                and new.net_of(other, "CLK") == clock)
        if not candidates:
            raise PlanError(f"no register of the routed design shares the clock of {name}")
        sibling = candidates[0]
        siblings[name] = sibling
        flop_nets = {"D": anchor(pins["D"]), "QN": ("new", edit_net(pins["QN"])),
                     "CLK": ("old", old.net_of(sibling, "CLK")), "SE": ("old", old.net_of(sibling, "SE"))}
        for pin in ("CLK", "SE"):
            if flop_nets[pin][1] is None:
                raise PlanError(f"{sibling}/{pin} is unconnected in the routed design")
        flops.append([name, SCAN_FLOP, flop_nets])
        count["registers"] += 1

    # ports: the routed port buffer now takes the new logic
    rewired = []
    for port in ports:
        driver = old.driver.get(port)
        if driver is None or driver[0] == "port":
            raise PlanError(f"routed output {port} has no driver")
        buffer = driver[0]
        if not re.match(r"BUF", old.cells[buffer][0]):
            raise PlanError(f"routed output {port} is driven by {old.cells[buffer][0]}, not by a port buffer")
        source = port
        source_driver = new.driver.get(source)
        if source_driver and source_driver[0] in new.cells and re.match(r"BUF", new.cells[source_driver[0]][0]):
            source = new.net_of(source_driver[0], "A")
        rewired.append((buffer, "A", old.net_of(buffer, "A"), anchor(source), port))

    # scan: each group of new flops follows its sibling in the sibling's chain
    chains, header = read_chains(chains_path)
    position = {flop: (index, at) for index, chain in chains.items() for at, flop in enumerate(chain["flops"])}
    groups = collections.defaultdict(list)
    for name, _, _ in flops:
        groups[siblings[name]].append(name)
    scan_rewired = []
    flop_nets = {name: nets_ for name, _, nets_ in flops}
    for sibling, members in sorted(groups.items()):
        if sibling not in position:
            raise PlanError(f"{sibling} is on no scan chain")
        index = position[sibling][0]
        chain = chains[index]
        at = chain["flops"].index(sibling)
        if at + 1 >= len(chain["flops"]):
            raise PlanError(f"{sibling} ends chain {index}")
        following = chain["flops"][at + 1]
        link = old.net_of(following, "SI")
        if link is None:
            raise PlanError(f"{following} has no scan input")
        previous = ("old", link)
        for member in members:
            flop_nets[member]["SI"] = previous
            previous = flop_nets[member]["QN"]
        scan_rewired.append((following, "SI", link, previous, f"chain {index}"))
        chain["flops"][at + 1:at + 1] = members

    lines = [
        "# Edit of release 1.0's routed netlist for release 1.1",
        "# Generated by flow/functional_eco_plan.py; not edited by hand.",
    ]
    made = set()

    def net_ref(ref):
        kind, net = ref
        if kind == "new" and net not in made:
            made.add(net)
            lines.append(f"eco_net {tcl(net)}")
        return tcl(net)

    for name, master, connections in order:
        lines.append(f"eco_cell {tcl(name)} {master}")
    for name, master, _ in flops:
        lines.append(f"eco_cell {tcl(name)} {master}")
    for name, master, connections in order + [tuple(flop) for flop in flops]:
        for pin, ref in sorted(connections.items()):
            lines.append(f"eco_connect {tcl(name)} {pin} {net_ref(ref)}")
    for inst, pin, was, ref, why in rewired + scan_rewired:
        lines.append(f"eco_reconnect {tcl(inst)} {pin} {tcl(was)} {net_ref(ref)}")

    summary = {
        "registers": len(flops),
        "gates": count["gates"] + count["tie"],
        "ports": len(rewired),
        "scan links": len(scan_rewired),
    }
    report_lines = [f"plan: {key} {value}" for key, value in summary.items()]
    report_lines.append(f"plan: cells added {len(flops) + count['gates'] + count['tie']}")
    report_lines += [f"plan: port {port} from {ref[1]} through {buffer}" for buffer, _, _, ref, port in rewired]
    report_lines += [f"plan: {why}: {len(groups[sibling])} flops after {sibling}" for sibling, (_, _, _, _, why)
                     in zip(sorted(groups), scan_rewired)]
    masters = collections.Counter(master for _, master, _ in order)
    report_lines += [f"plan: gate {master} {number}" for master, number in sorted(masters.items())]
    return lines, chains, header, report_lines


def tcl(name):
    return "{" + name + "}"


def read_chains(path):
    chains, header, current = {}, [], None
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("#"):
            header.append(line)
        elif line.startswith("chain "):
            _, index, domain, scan_in, scan_out, length = line.split()
            current = chains[int(index)] = {"domain": domain, "in": scan_in, "out": scan_out, "length": int(length), "flops": []}
        elif line.strip():
            current["flops"].append(line.strip().replace("\\", ""))
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise PlanError(f"chain {index} lists {len(chain['flops'])} flops against its length {chain['length']}")
    return chains, header


def write_chains(path, chains, header):
    with open(path, "w") as out:
        out.write("\n".join(header) + "\n")
        for index in sorted(chains):
            chain = chains[index]
            out.write(f"chain {index} {chain['domain']} {chain['in']} {chain['out']} {len(chain['flops'])}\n")
            for flop in chain["flops"]:
                out.write(re.sub(r"([\[\]])", r"\\\1", flop) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--new", required=True, help="the 1.1 synthesized netlist")
    parser.add_argument("--routed", required=True, help="release 1.0's routed netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()
    try:
        directions = read_directions(arguments.lef)
        new = Netlist(arguments.new, directions)
        old = Netlist(arguments.routed, directions)
        lines, chains, header, report_lines = plan(new, old, arguments.chains, None)
    except (PlanError, OSError) as error:
        print(f"plan: FAIL: {error}", file=sys.stderr)
        return 1
    with open(arguments.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    write_chains(arguments.chains_out, chains, header)
    print("\n".join(report_lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
