from pathlib import Path

# Scale of each unit keyword, in ohms and picofarads
UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6, "PF": 1.0, "FF": 1e-3, "NF": 1e3}


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# A lane's netlist is flat, so a divider inside one of its names is part of
# the name. Below the lane's instance it must be escaped, or the timer looks
# for a module that is not there.
def escape_dividers(name, divider):
    out = []
    escaped = False
    for character in name:
        if character == divider and not escaped:
            out.append("\\")
        out.append(character)
        escaped = character == "\\" and not escaped
    return "".join(out)


# READING
# Header settings, name map and ports are kept. Nets are streamed, each with
# its sections as lists of words, so that a large top is never held whole.
class Spef:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise SpefError(f"{self.path} is missing")
        self.header = []
        self.settings = {}
        self.names = {}
        self.ports = []

    def nets(self):
        section = "header"
        net = None
        count = 0
        with self.path.open() as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = head
                elif head == "*R_NET":
                    raise SpefError(f"{self.path}: reduced net {words[1]} is not supported")
                elif head == "*D_NET":
                    net = {"name": words[1], "cap": float(words[2]), "*CONN": [], "*CAP": [], "*RES": []}
                    section = "*CONN"
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head
                elif head == "*END":
                    count += 1
                    yield net
                    net = None
                elif section == "header":
                    self.header.append(line.rstrip("\n"))
                    if head.startswith("*") and len(words) > 1:
                        self.settings[head[1:]] = words[1:]
                elif section == "*NAME_MAP":
                    self.names[head] = words[1]
                elif section == "*PORTS":
                    self.ports.append(words)
                elif net is not None:
                    net[section].append(words)
        if not count:
            raise SpefError(f"{self.path}: no net found")

    def unit(self, kind):
        scale, word = self.settings.get(f"{kind}_UNIT", ["1", "PF" if kind == "C" else "OHM"])
        return float(scale) * UNITS[word.upper()]

    @property
    def delimiter(self):
        return self.settings.get("DELIMITER", [":"])[0]

    @property
    def divider(self):
        return self.settings.get("DIVIDER", ["/"])[0]

    # A token as the object's name and the part after the delimiter (a pin or
    # a node number), both without escapes
    def resolve(self, token):
        name, delimiter, rest = token.partition(self.delimiter)
        return plain(self.names.get(name, name)), (plain(rest) if delimiter else None)

    def largest_name(self):
        return max((int(key[1:]) for key in self.names), default=0)


# MERGING
# The top's SPEF sees each lane as a cell, and the lane's SPEF ends at its
# ports. The timer keeps one network for each flat net, so a lane read with
# read_spef -path replaces the top's half of every net that crosses a lane pin
# (or the other way round) and leaves the far loads unannotated. Here each
# crossing net becomes one network, in which the lane pin is an inner node of
# the top's net and the lane's port net hangs from it.
def merge(top_path, lane_path, instances, out_path):
    lane = Spef(lane_path)
    lane_nets = list(lane.nets())
    lane_ports = {plain(words[0]) for words in lane.ports}
    port_nets = {}
    for net in lane_nets:
        found = [plain(words[1]) for words in net["*CONN"] if words[0] == "*P"]
        if len(found) > 1:
            raise SpefError(f"{lane_path}: net {net['name']} joins the ports {', '.join(found)}")
        if found:
            port_nets[found[0]] = net
    port_of_net = {lane.resolve(net["name"])[0]: port for port, net in port_nets.items()}

    # First pass over the top: the lane pins on each net, and its largest node
    top = Spef(top_path)
    crossings = {}
    largest = {}
    for net in top.nets():
        pins = []
        for words in net["*CONN"]:
            name, pin = top.resolve(words[1])
            if words[0] == "*I" and name in instances:
                if pin not in lane_ports:
                    raise SpefError(f"{top_path}: {name} has a pin {pin} that the lane's SPEF lacks")
                pins.append((name, pin))
        if pins:
            crossings[net["name"]] = pins
            largest[net["name"]] = node_largest(net, net["name"], top.delimiter)
    for key in ("DIVIDER", "DELIMITER", "BUS_DELIMITER"):
        if top.settings.get(key) != lane.settings.get(key):
            raise SpefError(f"*{key} differs between {top_path} and {lane_path}")
    delimiter = top.delimiter
    divider = top.divider
    capacitance = lane.unit("C") / top.unit("C")
    resistance = lane.unit("R") / top.unit("R")

    # Node numbers: each lane pin takes the next free number of its top net,
    # followed by room for the inner nodes of the lane's port net
    junction = {}
    for net_name, pins in crossings.items():
        index = largest[net_name] + 1
        for instance, port in pins:
            junction[(instance, port)] = (net_name, index)
            port_net = port_nets.get(port)
            index += 1 + (node_largest(port_net, port_net["name"], lane.delimiter) if port_net else 0)
    lane_span = lane.largest_name() + 1
    offsets = {instance: top.largest_name() + 1 + number * lane_span for number, instance in enumerate(instances)}

    # A lane output that nothing reads in the top has no net in the top's
    # SPEF. Its port net keeps its own name, and the port becomes one more
    # inner node of it.
    alone = {}
    for instance in instances:
        for port, net in port_nets.items():
            if (instance, port) not in junction:
                alone[(instance, port)] = node_largest(net, net["name"], lane.delimiter) + 1

    # A net's own name, as the header of its section
    def lane_name(token, instance):
        reference, separator, tail = token.partition(lane.delimiter)
        if reference in lane.names:
            return f"*{offsets[instance] + int(reference[1:])}{separator}{tail}"
        return f"{instance}{divider}{escape_dividers(reference, divider)}{separator}{tail}"

    # A node: a port, a pin or an inner node of a net
    def lane_token(token, instance):
        name, rest = lane.resolve(token)
        if rest is None and name in lane_ports:
            if (instance, name) in alone:
                return f"{lane_name(port_nets[name]['name'], instance)}{delimiter}{alone[(instance, name)]}"
            net_name, base = junction[(instance, name)]
            return f"{net_name}{delimiter}{base}"
        if name in port_of_net and rest is not None and rest.isdigit() and (instance, port_of_net[name]) in junction:
            net_name, base = junction[(instance, port_of_net[name])]
            return f"{net_name}{delimiter}{base + int(rest)}"
        return lane_name(token, instance)

    def top_token(token):
        name, pin = top.resolve(token)
        if (name, pin) in junction:
            net_name, base = junction[(name, pin)]
            return f"{net_name}{delimiter}{base}"
        return token

    # Lane pins leave the top's connections and lane ports the lane's, since
    # both have become inner nodes
    def rename(net, kind, rewrite, scale):
        lines = []
        for words in net[kind]:
            if kind != "*CONN":
                lines.append([*map(rewrite, words[1:-1]), f"{float(words[-1]) * scale:.6g}"])
            elif words[0] == "*P" and rewrite is not top_token:
                continue
            elif words[0] == "*I" and rewrite is top_token and top.resolve(words[1])[0] in instances:
                continue
            else:
                lines.append([words[0], rewrite(words[1]), *words[2:]])
        return lines

    out_path = Path(out_path)
    with out_path.open("w") as out:
        # Header, names and ports
        for line in top.header:
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for key, name in top.names.items():
            out.write(f"{key} {name}\n")
        for instance in instances:
            for key, name in lane.names.items():
                out.write(f"*{offsets[instance] + int(key[1:])} {instance}{divider}{escape_dividers(name, divider)}\n")
        out.write("\n*PORTS\n")
        for words in top.ports:
            out.write(" ".join(words) + "\n")

        # Top nets, each joined with the lane port nets that it meets
        for net in Spef(top_path).nets():
            total = net["cap"]
            conn = rename(net, "*CONN", top_token, 1.0)
            caps = rename(net, "*CAP", top_token, 1.0)
            resistors = rename(net, "*RES", top_token, 1.0)
            for instance, port in crossings.get(net["name"], []):
                port_net = port_nets.get(port)
                if port_net is None:
                    continue
                rewrite = lambda token, instance=instance: lane_token(token, instance)  # noqa: E731
                total += port_net["cap"] * capacitance
                conn += rename(port_net, "*CONN", rewrite, 1.0)
                caps += rename(port_net, "*CAP", rewrite, capacitance)
                resistors += rename(port_net, "*RES", rewrite, resistance)
            write_net(out, net["name"], total, conn, caps, resistors)

        # Inner nets of every lane
        for instance in instances:
            rewrite = lambda token, instance=instance: lane_token(token, instance)  # noqa: E731
            for net in lane_nets:
                ports = [plain(words[1]) for words in net["*CONN"] if words[0] == "*P"]
                if ports and (instance, ports[0]) in junction:
                    continue
                write_net(out, lane_name(net["name"], instance), net["cap"] * capacitance,
                          rename(net, "*CONN", rewrite, 1.0), rename(net, "*CAP", rewrite, capacitance),
                          rename(net, "*RES", rewrite, resistance))

    return {"crossing_pins": len(junction), "crossing_nets": len(crossings), "lane_nets": len(lane_nets),
            "unread_lane_outputs": len(alone)}


def node_largest(net, name, delimiter):
    found = 0
    for words in net["*CAP"] + net["*RES"]:
        for token in words[1:-1]:
            head, _, tail = token.rpartition(delimiter)
            if head == name and tail.isdigit():
                found = max(found, int(tail))
    return found


def write_net(out, name, cap, conn, caps, resistors):
    out.write(f"\n*D_NET {name} {cap:.6g}\n*CONN\n")
    for words in conn:
        out.write(" ".join(words) + "\n")
    for title, lines in (("*CAP", caps), ("*RES", resistors)):
        if lines:
            out.write(f"{title}\n")
            for number, words in enumerate(lines, 1):
                out.write(f"{number} {' '.join(words)}\n")
    out.write("*END\n")
