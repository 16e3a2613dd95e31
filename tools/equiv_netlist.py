#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI"}
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "supply0", "supply1"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Copy of a layout netlist for the equivalence check")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--drop-cell", action="append", default=[],
                        help="cells with no logic view, such as bond pads (glob)")
    parser.add_argument("--scan-output", action="append", default=[],
                        help="instance whose input takes a chain end, INSTANCE:PIN (glob)")
    parser.add_argument("--through", action="append", default=["sg13g2_buf_*", "sg13g2_dlygate*"],
                        help="cells that pass a chain end on unchanged (glob)")
    parser.add_argument("--tie-cell", default="sg13g2_tielo:L_LO",
                        help="tie-low cell and its output pin")
    parser.add_argument("--def", dest="def_file",
                        help="layout whose supply nets give the pins that the netlist leaves out")
    parser.add_argument("--supply-instance", action="append", default=[],
                        help="instance whose supply pins are taken from the layout")
    return parser.parse_args()


def supply_connections(def_file, instances):
    """Pins of the given instances on nets that the layout marks as power or ground."""
    found = {name: {} for name in instances}
    statement = []
    section = None
    with open(def_file) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("NETS", "SPECIALNETS"):
                section = word
                continue
            if word == "END" and section:
                section = None
                continue
            if not section:
                continue
            if word == "-":
                statement = [line]
            elif statement:
                statement.append(line)
            if statement and line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                if not re.search(r"\+\s*USE\s+(POWER|GROUND)", text):
                    continue
                net = text.split()[1]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if instance in found:
                        found[instance][pin] = net
    return found


def drivers_of(statements):
    """Net to (cell, instance, connections) for every cell output."""
    drivers = {}
    for statement in statements:
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.groups()
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin in OUTPUTS & connections.keys():
            drivers[connections[pin]] = (cell, name.lstrip("\\"), connections)
    return drivers


def chain_end(net, drivers, through):
    """The register behind a net, through buffers and delay cells, or None."""
    for _ in range(16):
        if net not in drivers:
            return None
        cell, name, connections = drivers[net]
        if "CLK" in connections:
            return name
        if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in through):
            return None
        net = connections.get("A")
    return None


def main():
    arguments = parse_arguments()
    with open(arguments.netlist) as stream:
        text = stream.read()

    # NAMES
    # The reference joins flat names with dots where the router writes
    # slashes, so registers pair by name.
    text = re.sub(r"\\\S+", lambda match: match.group(0).replace("/", "."), text)

    supplies = {}
    if arguments.supply_instance:
        if not arguments.def_file:
            sys.exit("equiv_netlist: --supply-instance needs --def")
        supplies = supply_connections(arguments.def_file, arguments.supply_instance)

    tie_cell, tie_pin = arguments.tie_cell.split(":")
    scan_patterns = [pattern.split(":") for pattern in arguments.scan_output]
    statements = text.split(";")
    drivers = drivers_of(statements) if scan_patterns else {}
    declared = set(re.findall(r"^\s*wire\s+(\S+?)\s*;", text, re.M))
    new_wires = []
    new_cells = []
    dropped = 0
    tied = []
    restored = []
    connected = {name: set() for name in supplies}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.groups()
        bare = name.lstrip("\\")

        # CELLS WITHOUT LOGIC
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in arguments.drop_cell):
            statements[index] = None
            dropped += 1
            continue

        # CHAIN ENDS
        # The stitcher joins the last flop of each chain to a kept buffer
        # whose input the RTL ties low. The copy ties it low again, so the
        # test-mode mux onto the data pads is still compared. Only a register
        # may be cut off here, or a functional net would go unchecked.
        for pattern, pin in scan_patterns:
            if not fnmatch.fnmatchcase(bare, pattern):
                continue
            connection = re.search(r"\.%s\s*\(([^()]*)\)" % pin, body)
            if not connection:
                sys.exit(f"equiv_netlist: {bare} has no pin {pin}")
            register = chain_end(connection.group(1).strip(), drivers, arguments.through)
            if register is None:
                sys.exit(f"equiv_netlist: {bare}.{pin} is not driven by a register")
            tie_net = "equiv_tie_" + re.sub(r"\W", "_", bare)
            new_wires.append(tie_net)
            new_cells.append(f" {tie_cell} {tie_net}_cell (.{tie_pin}({tie_net}))")
            body = body[:connection.start(1)] + tie_net + body[connection.end(1):]
            statements[index] = statement[:match.start(3)] + body + statement[match.end(3):]
            tied.append((bare, register))

        # SUPPLY PINS
        # The netlist writer leaves out pins on power and ground nets, which
        # the PHY's views read as plain inputs. They are put back as the
        # layout connects them.
        if bare in supplies:
            present = set(PIN.findall(body))
            additions = []
            for pin, net in sorted(supplies[bare].items()):
                connected[bare].add(pin)
                if pin in present:
                    continue
                additions.append(f".{pin}({net})")
                if net not in declared:
                    declared.add(net)
                    new_wires.append(net)
                restored.append(f"{bare}.{pin}={net}")
            if additions:
                body = body.rstrip() + ",\n    " + ",\n    ".join(additions)
                statements[index] = statement[:match.start(3)] + body + statement[match.end(3):]

    for name, pins in connected.items():
        if not pins:
            sys.exit(f"equiv_netlist: the layout joins no supply net to {name}")
    if scan_patterns and not tied:
        sys.exit("equiv_netlist: no scan output buffer was found")

    text = "".join(piece + ";" for piece in statements[:-1] if piece is not None) + statements[-1]
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit("equiv_netlist: no endmodule")
    head, tail = text[:end], text[end:]
    header_end = head.find(";") + 1
    head = head[:header_end] + "".join(f"\n wire {net};" for net in new_wires) + head[header_end:]
    head = head.rstrip() + "\n" + "".join(f"{cell};\n" for cell in new_cells)
    with open(arguments.output, "w") as stream:
        stream.write(head + tail)

    print(f"cells without logic dropped: {dropped}")
    print(f"chain ends tied low: {len(tied)}")
    for name, net in sorted(tied, key=lambda entry: [int(part) if part.isdigit() else part
                                                     for part in re.split(r"(\d+)", entry[0])]):
        print(f"  {name} from {net}")
    print(f"supply pins put back: {len(restored)}")
    for entry in restored:
        print(f"  {entry}")


if __name__ == "__main__":
    main()
