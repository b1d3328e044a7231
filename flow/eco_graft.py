"""Target netlist of a late change: the start's netlist with the change's own logic joined to it.

The change's logic is a module synthesized alone. Its inputs are joined to nets of the start, its spliced outputs
take over a pin of the start from the net that drove it, and its flip-flops become scan flops named as the
change's synthesis of the whole design names them. Flops listed as gated are put on leaves of clock gates whose
sinks are all named alike, nearest the registers that they serve, and those gates take the change's widened
enable; flops listed as beside a register take that register's leaf. Every other cell of the start is written back as it was.
"""

import argparse
import json
import math
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*?);", re.M)
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def base_name(name):
    return name.split("$", 1)[0]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        start = self.text.index("module ")
        body = self.text[self.text.index(";", start) + 1:]
        self.instances = {}
        for match in INSTANCE.finditer(body):
            kind, name, pins = match.groups()
            if kind in ("input", "output", "wire", "assign", "module"):
                continue
            self.instances[plain(name)] = (kind, {pin: plain(net) for pin, net in CONNECTION.findall(pins)})
        self.ports = {}
        for direction, _, high, low, names in DECLARATION.findall(body):
            for name in names.split(","):
                name = plain(name)
                if direction in ("input", "output"):
                    width = int(high) - int(low) + 1 if high else 0
                    self.ports[name] = (direction, width)
        self.by_base = {}
        for name, (kind, pins) in self.instances.items():
            self.by_base.setdefault(base_name(name), []).append(name)

    def register(self, base):
        names = [name for name in self.by_base.get(base, []) if "Q" in self.instances[name][1]]
        if len(names) != 1:
            raise SystemExit("eco-graft: %d registers named %s in the netlist" % (len(names), base))
        return names[0]

    def pin_net(self, reference):
        instance, pin = reference.rsplit("/", 1)
        name = self.register(instance)
        net = self.instances[name][1].get(pin)
        if net is None:
            raise SystemExit("eco-graft: %s has no net on %s" % (name, pin))
        return name, net


def read_positions(path):
    positions = {}
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.S):
        positions[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return positions


def bit_names(port, width):
    return [port] if width == 0 else ["%s[%d]" % (port, bit) for bit in range(width)]


def clock_leaves(start):
    """Leaf nets below each clock gate, as {gate: [(net, driver, sinks)]}, through buffers only."""
    loads = {}
    drivers = {}
    for name, (kind, pins) in start.instances.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "GCLK"):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    gates = {}
    for name, (kind, pins) in start.instances.items():
        if "GCLK" not in pins:
            continue
        leaves = []
        nets = [(pins["GCLK"], name)]
        while nets:
            net, driver = nets.pop()
            sinks = []
            for load, pin in loads.get(net, []):
                load_kind, load_pins = start.instances[load]
                if re.match(r"sg13g2_buf_", load_kind) and pin == "A":
                    nets.append((load_pins["X"], load))
                elif pin == "CLK":
                    sinks.append(load)
            if sinks:
                leaves.append((net, driver, sinks))
        gates[name] = leaves
    return gates


def choose_leaves(start, positions, gated, count):
    """Leaves for `count` flops: under gates that clock only the named sinks, nearest the named registers."""
    near = [positions[name] for name in start.instances
            if any(name.startswith(prefix) for prefix in gated["near"]) and name in positions
            and "Q" in start.instances[name][1]]
    if not near:
        raise SystemExit("eco-graft: no register of %s placed" % gated["near"])
    centre = (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))
    candidates = []
    for gate, leaves in clock_leaves(start).items():
        if not leaves or not all(sink.startswith(gated["sinks"]) for _, _, sinks in leaves for sink in sinks):
            continue
        for net, driver, sinks in leaves:
            room = gated["leaf_limit"] - len(sinks)
            if room > 0 and driver in positions:
                x, y = positions[driver]
                candidates.append((math.hypot(x - centre[0], y - centre[1]), gate, net, room))
    chosen = []
    for reach, gate, net, room in sorted(candidates):
        for _ in range(room):
            if len(chosen) < count:
                chosen.append((gate, net, reach))
    if len(chosen) < count:
        raise SystemExit("eco-graft: clock leaves take %d of %d flops" % (len(chosen), count))
    return centre, chosen


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="start netlist")
    parser.add_argument("--start-def", required=True, help="start DEF, for the places of leaves and registers")
    parser.add_argument("--change", required=True, help="the change's logic, synthesized alone")
    parser.add_argument("--design", required=True, help="the change's synthesis of the whole design, for names")
    parser.add_argument("--spec", required=True, help="joins of the change's ports (JSON)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args(argv)

    with open(args.spec) as handle:
        spec = json.load(handle)
    start = Netlist(args.start)
    change = Netlist(args.change)
    design = Netlist(args.design)
    positions = read_positions(args.start_def)
    prefix = spec["prefix"]

    # Nets of the change's port bits in the start
    nets = {}
    for port, join in spec["inputs"].items():
        direction, width = change.ports[port]
        for bit, name in enumerate(bit_names(port, width)):
            if "port" in join:
                nets[name] = join["port"]
            else:
                reference = join["pin"].replace("{bit}", str(bit + join.get("offset", 0)))
                nets[name] = start.pin_net(reference)[1]
    rewired = {}
    for port, splice in spec["splices"].items():
        instance, pin = splice["pin"].rsplit("/", 1)
        instance, old = start.pin_net(splice["pin"])
        nets[port] = old
        nets[splice["output"]] = prefix + "." + splice["output"]
        rewired[(instance, pin)] = nets[splice["output"]]

    # Registers named as the whole design's synthesis names them
    names = {}
    for name, (kind, pins) in change.instances.items():
        if "Q" not in pins:
            names[name] = prefix + "." + name
            continue
        base = base_name(name)
        for source, target in spec["registers"].items():
            if base == source or base.startswith(source + "[") or (source.endswith(".") and base.startswith(source)):
                base = target + base[len(source):]
                break
        else:
            raise SystemExit("eco-graft: register %s has no name in the design" % name)
        names[name] = design.register(base)
        if names[name] in start.instances:
            raise SystemExit("eco-graft: %s is already in the start" % names[name])

    # Clock leaves of the gated registers, and the gates whose enable widens
    leaf_of = {}
    gates = []
    centre = None
    chosen = []
    gated = spec.get("gated")
    if gated:
        flops = sorted(name for name in change.instances if any(
            base_name(names[name]).startswith(register) for register in gated["registers"]))
        centre, chosen = choose_leaves(start, positions, gated, len(flops))
        leaf_of = {flop: net for flop, (gate, net, reach) in zip(flops, chosen)}
        gates = sorted(set(gate for gate, net, reach in chosen))
        enable_nets = set(start.instances[gate][1]["GATE"] for gate in gates)
        nets[gated["input"]] = sorted(enable_nets)[0]
        nets[gated["output"]] = prefix + "." + gated["output"]
        for gate in gates:
            rewired[(gate, "GATE")] = nets[gated["output"]]

    # Other flops take the leaf of a register that they stand beside
    for name in change.instances:
        for register, neighbour in spec.get("beside", {}).items():
            if base_name(names.get(name, "")).startswith(register):
                leaf_of[name] = start.pin_net(neighbour + "/CLK")[1]
    # Instances of the change
    lines = []
    new_nets = set(value for value in nets.values() if value.startswith(prefix + "."))
    for name, (kind, pins) in sorted(change.instances.items()):
        connections = {}
        for pin, net in pins.items():
            if net in nets:
                connections[pin] = nets[net]
            elif net in change.ports:
                raise SystemExit("eco-graft: port %s is not joined" % net)
            else:
                connections[pin] = prefix + "." + net
                new_nets.add(connections[pin])
        if "Q" in pins:
            if kind not in SCAN_TWIN:
                raise SystemExit("eco-graft: no scan twin for %s (%s)" % (name, kind))
            kind = SCAN_TWIN[kind]
            connections["SCE"] = "scan_en"
            connections["SCD"] = connections["Q"]
            if name in leaf_of:
                connections["CLK"] = leaf_of[name]
        text = ",\n    ".join(".%s(%s)" % (pin, escaped(net)) for pin, net in sorted(connections.items()))
        lines.append(" %s %s (%s);" % (kind, escaped(names[name]), text))

    # Pins of the start that the change takes over
    text = start.text
    for (instance, pin), net in sorted(rewired.items()):
        pattern = re.compile(r"(^\s*\w+\s+%s\s*\((?:(?!\);).)*?\.%s\()\s*(\\\S+\s|[^()]*?)\s*(\))"
                             % (re.escape(escaped(instance).strip()), pin), re.S | re.M)
        text, replaced = pattern.subn(lambda match: match.group(1) + escaped(net) + match.group(3), text, count=1)
        if replaced != 1:
            raise SystemExit("eco-graft: pin %s/%s not found" % (instance, pin))

    end = text.rindex("endmodule")
    wires = "".join(" wire %s;\n" % escaped(net) for net in sorted(new_nets))
    text = text[:end] + wires + "\n".join(lines) + "\n" + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)

    print("eco-graft: %d cells, %d of them flip-flops, from %s" % (
        len(change.instances), sum("Q" in pins for _, pins in change.instances.values()), args.change))
    print("eco-graft: %d pins of the start rewired, clock gates widened: %s" % (
        len(rewired), " ".join(gates) if gates else "none"))
    if chosen:
        print("eco-graft: gated flops on %d leaves around (%.0f, %.0f) um, farthest leaf %.0f um away" % (
            len(set(net for _, net, _ in chosen)), centre[0], centre[1], max(reach for _, _, reach in chosen)))
    for flop in sorted(leaf_of):
        print("eco-graft: %s on %s" % (names[flop], leaf_of[flop]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
