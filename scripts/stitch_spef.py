#!/usr/bin/env python3
"""Top SPEF with the partitions' port nets joined into the top nets that cross their edges."""

import argparse
import re
import sys

PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
UNIT = re.compile(r"\*C_UNIT\s+(\S+)\s+(\S+)")


class Spef:
    """Header, name map and net blocks of one SPEF file."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.blocks = []
        block = None
        section = "header"
        with open(path) as source:
            for line in source:
                if line.startswith("*D_NET"):
                    block = [line]
                    self.blocks.append(block)
                    section = "nets"
                    continue
                if section == "nets":
                    if block is None and not line.strip():
                        continue
                    if block is None:
                        raise SystemExit(f"stitch-spef: {path}: text outside a net: {line.strip()}")
                    block.append(line)
                    if line.startswith("*END"):
                        block = None
                    continue
                self.header.append(line)
                if line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                    section = "header"
                elif section == "map" and line.startswith("*"):
                    key, name = line.split(None, 1)
                    self.names[key] = name.strip()
        if block is not None:
            raise SystemExit(f"stitch-spef: {path}: the last net has no *END")
        units = [UNIT.match(line) for line in self.header if line.startswith("*C_UNIT")]
        if len(units) != 1 or units[0] is None:
            raise SystemExit(f"stitch-spef: {path}: no single *C_UNIT line")
        scale = {"PF": 1e-12, "FF": 1e-15}.get(units[0][2].upper())
        if scale is None:
            raise SystemExit(f"stitch-spef: {path}: capacitance unit {units[0][2]} not known")
        self.farads = float(units[0][1]) * scale

    def name(self, text):
        """Resolve a mapped name (*12) to its text."""
        if text.startswith("*"):
            if text not in self.names:
                raise SystemExit(f"stitch-spef: {self.path}: {text} is not in the name map")
            return self.names[text]
        return text


def parse_net(block, path):
    """Split a net block into its name, connections, capacitors and resistors."""
    net = block[0].split()[1]
    connections, capacitors, resistors = [], [], []
    section = None
    for line in block[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
            continue
        if section == "*CONN" and fields[0] in ("*I", "*P"):
            connections.append(fields)
        elif section == "*CAP" and len(fields) in (3, 4):
            capacitors.append(fields[1:])
        elif section == "*RES" and len(fields) == 4:
            resistors.append(fields[1:])
        else:
            raise SystemExit(f"stitch-spef: {path}: net {net}: unparsed line: {line.strip()}")
    return net, connections, capacitors, resistors


def split_node(node):
    """Node text into (object, pin or index); a port node has no pin."""
    head, colon, tail = node.rpartition(":")
    if not colon:
        return node, None
    return head, tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top = Spef(arguments.top)
    partition = Spef(arguments.partition)
    ratio = partition.farads / top.farads

    # Partition port nets by port name
    ports = {}
    for block in partition.blocks:
        net, connections, capacitors, resistors = parse_net(block, partition.path)
        names = [partition.name(fields[1]) for fields in connections if fields[0] == "*P"]
        for port in names:
            if port in ports:
                raise SystemExit(f"stitch-spef: {partition.path}: port {port} is on two nets")
            ports[port] = (net, names, connections, capacitors, resistors)

    stitched = 0
    with open(arguments.out, "w") as out:
        out.writelines(top.header)
        for block in top.blocks:
            net, connections, capacitors, resistors = parse_net(block, top.path)
            crossings = []
            kept = []
            for fields in connections:
                instance, pin = split_node(fields[1])
                if fields[0] == "*I" and top.name(instance) in PARTITIONS:
                    crossings.append((top.name(instance), pin, fields[1]))
                else:
                    kept.append(fields)
            if not crossings:
                out.writelines(block)
                continue

            # Partition nodes are renamed into the flat hierarchy. The partition's port node becomes the
            # top's node on the partition pin, which joins the two trees.
            for instance, pin, junction in crossings:
                if pin not in ports:
                    raise SystemExit(f"stitch-spef: {partition.path}: no net on port {pin} of {instance}")
                inner, port_names, inner_connections, inner_capacitors, inner_resistors = ports[pin]
                if len(port_names) != 1:
                    raise SystemExit(f"stitch-spef: port {pin} shares a net with {port_names}")

                def rename(node, inner=inner, pin=pin, junction=junction, instance=instance):
                    head, tail = split_node(node)
                    if tail is None:
                        name = partition.name(head)
                        return junction if name == pin else None
                    return f"{instance}/{partition.name(head)}:{tail}"

                for fields in inner_connections:
                    if fields[0] == "*I":
                        kept.append([fields[0], rename(fields[1])] + fields[2:])
                for fields in inner_capacitors:
                    # Coupling to another net is grounded at this net's node, as the timer does by default.
                    if len(fields) == 3:
                        local = [node for node in fields[:2] if node.startswith(inner + ":") or rename(node) == junction]
                        if not local:
                            local = [node for node in fields[:2] if split_node(node)[1] is not None
                                     and any(node == c[1] for c in inner_connections)]
                        if not local:
                            raise SystemExit(f"stitch-spef: net {inner} of {instance}: coupling {fields} has no node on the net")
                        fields = [local[0], fields[2]]
                    capacitors.append([rename(fields[0]), f"{float(fields[1]) * ratio:g}"])
                for fields in inner_resistors:
                    resistors.append([rename(fields[0]), rename(fields[1]), fields[2]])
            for node in [fields[0] for fields in capacitors] + [n for fields in resistors for n in fields[:2]]:
                if node is None:
                    raise SystemExit(f"stitch-spef: net {net}: a partition node could not be placed in the top")

            total = sum(float(fields[-1]) for fields in capacitors)
            out.write(f"*D_NET {net} {total:g}\n*CONN\n")
            for fields in kept:
                out.write(" ".join(fields) + "\n")
            out.write("*CAP\n")
            for index, fields in enumerate(capacitors, 1):
                out.write(f"{index} {' '.join(fields)}\n")
            out.write("*RES\n")
            for index, fields in enumerate(resistors, 1):
                out.write(f"{index} {' '.join(fields)}\n")
            out.write("*END\n\n")
            stitched += 1
    print(f"stitch-spef: {stitched} nets joined across partition edges into {arguments.out}")
    if stitched == 0:
        sys.exit("stitch-spef: no net crosses a partition edge")


if __name__ == "__main__":
    main()
