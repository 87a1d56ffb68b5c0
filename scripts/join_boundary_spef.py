import argparse
import re
import sys


# OpenSTA keeps the parasitics that read_spef -path gives a partition apart from
# the top's, so a net that crosses a partition pin would see only one side's
# wire. Each such net is written here as one network under the top's net name,
# with the partition's part of the port's net behind each partition pin. The
# partition part's coupling capacitance goes to ground, as read_spef does.


class Spef:
    def __init__(self, path):
        self.path = path
        self.units = {}
        self.names = {}
        self.nets = {}
        self.read()

    def name(self, token):
        # "*12:A" or "*12" through the name map, other names as written
        if token.startswith("*"):
            head, colon, tail = token.partition(":")
            if head in self.names:
                return self.names[head] + colon + tail
        return token

    def read(self):
        section = None
        net = None
        with open(self.path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
                    self.units[key] = (float(words[1]), words[2].upper())
                elif key == "*NAME_MAP":
                    section = "map"
                elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = None
                elif key == "*D_NET":
                    net = {"name": self.name(words[1]), "conn": [], "cap": [], "res": []}
                    self.nets[net["name"]] = net
                    section = None
                elif key == "*CONN":
                    section = "conn"
                elif key == "*CAP":
                    section = "cap"
                elif key == "*RES":
                    section = "res"
                elif key == "*END":
                    net = None
                    section = None
                elif key.startswith("*") and section == "conn" and key in ("*I", "*P"):
                    net["conn"].append([key, self.name(words[1])] + words[2:])
                elif section == "map":
                    self.names[words[0]] = words[1]
                elif section == "cap" and net is not None:
                    net["cap"].append([self.name(word) for word in words[1:-1]] + [float(words[-1])])
                elif section == "res" and net is not None:
                    net["res"].append([self.name(words[1]), self.name(words[2]), float(words[3])])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's own SPEF")
    parser.add_argument("--partition", required=True, help="the partition's SPEF")
    parser.add_argument("--instances", required=True, nargs="+", help="partition instance names")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    top = Spef(options.top)
    part = Spef(options.partition)
    # the partition's values in the top's units
    scales = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
    factor = {}
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in top.units or key not in part.units:
            sys.exit(f"{key} missing in {options.top} or {options.partition}")
        (top_value, top_unit), (part_value, part_unit) = top.units[key], part.units[key]
        if top_unit not in scales or part_unit not in scales:
            sys.exit(f"unknown unit in {key}: {top_unit} or {part_unit}")
        factor[key] = part_value * scales[part_unit] / (top_value * scales[top_unit])

    # partition port to the partition's net that carries it
    port_net = {}
    for net in part.nets.values():
        for entry in net["conn"]:
            if entry[0] == "*P":
                port_net[entry[1]] = net

    instance_pin = re.compile(r"^(%s):(.+)$" % "|".join(re.escape(name) for name in options.instances))
    joined = 0
    missing = []
    with open(options.out, "w") as target:
        target.write('*SPEF "ieee 1481-1999"\n*DESIGN "cdr_top"\n*DATE ""\n*VENDOR ""\n*PROGRAM "join_boundary_spef.py"\n'
                     '*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n')
        for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
            value, unit = top.units.get(key, (1.0, "NS"))
            target.write(f"{key} {value:g} {unit}\n")
        target.write("*L_UNIT 1 HENRY\n\n")
        for net in top.nets.values():
            crossings = []
            for entry in net["conn"]:
                match = instance_pin.match(entry[1]) if entry[0] == "*I" else None
                if match:
                    crossings.append(match.groups())
            if not crossings:
                continue
            conn = [list(entry) for entry in net["conn"]]
            caps = [list(entry) for entry in net["cap"]]
            ress = [list(entry) for entry in net["res"]]
            for index, (instance, port) in enumerate(crossings):
                inner = port_net.get(port)
                if inner is None:
                    missing.append(f"{instance}:{port}")
                    continue
                node_base = 1000000 * (index + 1)

                def rename(token):
                    head, colon, tail = token.rpartition(":")
                    if not colon:
                        # a port node of the partition is the top's instance pin
                        return f"{instance}:{token}"
                    if head == inner["name"] and tail.isdigit():
                        return f"{net['name']}:{node_base + int(tail)}"
                    return f"{instance}/{token}"

                for entry in inner["conn"]:
                    if entry[0] == "*I":
                        conn.append(["*I", rename(entry[1])] + entry[2:])
                local = {rename(entry[1]) for entry in inner["conn"]} | {rename(entry[0]) for entry in inner["res"]} \
                    | {rename(entry[1]) for entry in inner["res"]}
                for entry in inner["cap"]:
                    nodes = [rename(node) for node in entry[:-1]]
                    if len(nodes) == 2:
                        nodes = [node for node in nodes if node in local][:1] or nodes[:1]
                    caps.append(nodes + [entry[-1] * factor["*C_UNIT"]])
                for entry in inner["res"]:
                    ress.append([rename(entry[0]), rename(entry[1]), entry[2] * factor["*R_UNIT"]])
            total = sum(entry[-1] for entry in caps)
            target.write(f"*D_NET {net['name']} {total:.6g}\n*CONN\n")
            for entry in conn:
                target.write(" ".join(entry) + "\n")
            target.write("*CAP\n")
            for number, entry in enumerate(caps, 1):
                target.write(f"{number} " + " ".join(entry[:-1]) + f" {entry[-1]:.6g}\n")
            target.write("*RES\n")
            for number, entry in enumerate(ress, 1):
                target.write(f"{number} {entry[0]} {entry[1]} {entry[2]:.6g}\n")
            target.write("*END\n\n")
            joined += 1

    print(f"joined {joined} nets across {' '.join(options.instances)}")
    if missing:
        print(f"partition pins without a net of their own in {options.partition}: {' '.join(missing)}")


if __name__ == "__main__":
    main()
