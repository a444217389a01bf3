#!/usr/bin/env python3
"""Write the shell placement of a placed design, compare the shell placement of two, or their shell netlists."""
import argparse
import importlib.util
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("floorplan", os.path.join(HERE, "..", "flow", "floorplan.py"))
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)


SHELL_MODULE = "plasencia_shell"


class LockError(Exception):
    pass


class Design:
    """Cells of a placed nextpnr JSON with the drivers and users of every net bit."""

    def __init__(self, path):
        with open(path) as f:
            design = json.load(f)
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise LockError(f"{path}: expected one top module, found {len(modules)}")
        self.path = path
        self.cells = next(iter(modules.values()))["cells"]
        self.drivers, self.users = {}, {}
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if direction == "output":
                        self.drivers[bit] = name
                    else:
                        self.users.setdefault(bit, []).append((name, port))

    def driver(self, name, port):
        bits = self.cells[name].get("connections", {}).get(port, [])
        return self.drivers.get(bits[0]) if bits else None

    def carry_next(self, name, port):
        bits = self.cells[name].get("connections", {}).get(port, [])
        if not bits:
            return None
        if port == "FCI":
            return self.drivers.get(bits[0])
        for user, user_port in self.users.get(bits[0], []):
            if user_port == "FCI":
                return user
        return None

    def key_of(self, name):
        if not floorplan.FEED.search(name):
            return name
        for port, step in (("FCO", -1), ("FCI", 1)):
            offset, current = 0, name
            for _ in range(8):
                current = self.carry_next(current, port)
                if current is None:
                    break
                offset += step
                if not floorplan.FEED.search(current):
                    return f"{current}@{offset}"
        return None

    def site(self, name):
        return self.cells[name].get("attributes", {}).get("NEXTPNR_BEL")


def shell_placement(path):
    """Shell cells of a placed nextpnr JSON as {key: (type, site)}."""
    design = Design(path)
    placement = {}
    unplaced = []
    for name, cell in design.cells.items():
        key = design.key_of(name)
        if key is None or not floorplan.is_shell_cell(key.split("@")[0]):
            continue
        site = design.site(name)
        if not site:
            unplaced.append(name)
            continue
        placement[key] = (cell["type"], site)
    if unplaced:
        raise LockError(f"{path}: {len(unplaced)} shell cells not placed, first {unplaced[0]}")
    if not placement:
        raise LockError(f"{path}: no shell cells found")
    return placement


def netlist_cells(path):
    """Cells of the shell module of a hierarchical netlist as {name: type}, and its ports."""
    with open(path) as f:
        modules = json.load(f).get("modules", {})
    shell = modules.get(SHELL_MODULE)
    if shell is None:
        raise LockError(f"{path}: no module {SHELL_MODULE}")
    if "blackbox" in shell.get("attributes", {}):
        raise LockError(f"{path}: {SHELL_MODULE} is still a black box")
    users = [name for module in modules.values() for name, cell in module.get("cells", {}).items()
             if cell.get("type") == SHELL_MODULE]
    if len(users) != 1:
        raise LockError(f"{path}: {SHELL_MODULE} is instantiated {len(users)} times")
    cells = {name: cell["type"] for name, cell in shell.get("cells", {}).items()}
    if not cells:
        raise LockError(f"{path}: {SHELL_MODULE} has no cells")
    ports = {name: (port["direction"], len(port["bits"])) for name, port in shell.get("ports", {}).items()}
    return users[0], cells, ports


def netlist(args):
    """Compare the shell cells and ports of two synthesized netlists."""
    first_instance, first, first_ports = netlist_cells(args.first)
    second_instance, second, second_ports = netlist_cells(args.second)
    differences = []
    if first_instance != second_instance:
        differences.append(f"instance name {first_instance} against {second_instance}")
    for name in sorted(set(first_ports) | set(second_ports)):
        if first_ports.get(name) != second_ports.get(name):
            differences.append(f"port {name}: {first_ports.get(name)} against {second_ports.get(name)}")
    for name in sorted(set(first) | set(second)):
        if name not in second:
            differences.append(f"only in {args.first}: {name} {first[name]}")
        elif name not in first:
            differences.append(f"only in {args.second}: {name} {second[name]}")
        elif first[name] != second[name]:
            differences.append(f"type of {name}: {first[name]} against {second[name]}")
    for line in differences[:args.show]:
        print(line)
    if len(differences) > args.show:
        print(f"... and {len(differences) - args.show} more")
    print(f"shell_lock: {len(first)} and {len(second)} shell cells in the netlists, {len(differences)} differences")
    return 1 if differences else 0


def connections(module, direction):
    """Cells on each net bit of a module, as drivers (direction "output") or as users."""
    found = {}
    for name, cell in module.get("cells", {}).items():
        for port, bits in cell.get("connections", {}).items():
            if (cell.get("port_directions", {}).get(port) == "output") != (direction == "output"):
                continue
            for bit in bits:
                found.setdefault(bit, []).append((name, cell["type"], port))
    return found


def boundary(args):
    """List the shell outputs that a LUT drives, and the cells that share a slice half across the boundary."""
    with open(args.netlist) as f:
        modules = json.load(f).get("modules", {})
    shell = modules.get(SHELL_MODULE)
    if shell is None:
        raise LockError(f"{args.netlist}: no module {SHELL_MODULE}")
    instances = [(name, cell) for module in modules.values() for name, cell in module.get("cells", {}).items()
                 if cell.get("type") == SHELL_MODULE]
    parents = [module for module in modules.values()
               if any(cell.get("type") == SHELL_MODULE for cell in module.get("cells", {}).values())]
    if len(instances) != 1 or len(parents) != 1:
        raise LockError(f"{args.netlist}: {SHELL_MODULE} is instantiated {len(instances)} times")
    instance, shell_cell = instances[0]
    shell_drivers, shell_users = connections(shell, "output"), connections(shell, "input")
    top_drivers, top_users = connections(parents[0], "output"), connections(parents[0], "input")

    lut_bits = {}
    partners = []
    for port, info in shell["ports"].items():
        outside = shell_cell["connections"][port]
        for index, bit in enumerate(info["bits"]):
            if info["direction"] == "output":
                source = shell_drivers.get(bit, [(None, None, None)])[0]
                if source[1] != "LUT4":
                    continue
                lut_bits[port] = lut_bits.get(port, 0) + 1
                for name, kind, pin in top_users.get(outside[index], []):
                    if kind == "TRELLIS_FF" and pin == "DI":
                        partners.append(f"{instance}.{source[0]} ({port}[{index}]) drives {name}")
            else:
                source = top_drivers.get(outside[index], [(None, None, None)])[0]
                if source[1] != "LUT4":
                    continue
                for name, kind, pin in shell_users.get(bit, []):
                    if kind == "TRELLIS_FF" and pin == "DI":
                        partners.append(f"{source[0]} ({port}[{index}]) drives {instance}.{name}")

    for port in sorted(lut_bits):
        print(f"shell_lock: {port}: {lut_bits[port]} bits driven by a LUT")
    for line in partners:
        print(f"shell_lock: slice partner: {line}")
    print(f"shell_lock: {sum(lut_bits.values())} shell output bits driven by a LUT, {len(partners)} slice partners")
    return 0


def write(args):
    placement = shell_placement(args.placed)
    with open(args.lock, "w") as f:
        for key in sorted(placement):
            kind, site = placement[key]
            f.write(f"{key} {kind} {site}\n")
    print(f"shell_lock: {len(placement)} shell cells of {args.placed} written to {args.lock}")
    return 0


def compare(args):
    first = shell_placement(args.first)
    second = shell_placement(args.second)
    differences = []
    for key in sorted(set(first) | set(second)):
        if key not in second:
            differences.append(f"only in {args.first}: {key} {first[key][0]} {first[key][1]}")
        elif key not in first:
            differences.append(f"only in {args.second}: {key} {second[key][0]} {second[key][1]}")
        elif first[key] != second[key]:
            differences.append(f"moved: {key} {first[key][1]} -> {second[key][1]}")
    for line in differences[:args.show]:
        print(line)
    if len(differences) > args.show:
        print(f"... and {len(differences) - args.show} more")
    same = sum(1 for key in first if second.get(key) == first[key])
    print(f"shell_lock: {len(first)} and {len(second)} shell cells, {same} on the same site, "
          f"{len(differences)} differences")
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("placed")
    writer.add_argument("lock")
    checker = commands.add_parser("compare")
    checker.add_argument("first")
    checker.add_argument("second")
    checker.add_argument("--show", type=int, default=20)
    checker.add_argument("--expect-fail", action="store_true")
    netlists = commands.add_parser("netlist")
    netlists.add_argument("first")
    netlists.add_argument("second")
    netlists.add_argument("--show", type=int, default=20)
    netlists.add_argument("--expect-fail", action="store_true")
    edges = commands.add_parser("boundary")
    edges.add_argument("netlist")
    args = parser.parse_args()
    try:
        result = {"write": write, "compare": compare, "netlist": netlist, "boundary": boundary}[args.command](args)
    except (LockError, OSError, ValueError, KeyError) as error:
        print(f"shell_lock: cannot check: {error}")
        return 1
    if args.command in ("compare", "netlist") and args.expect_fail:
        print("shell_lock: bad input rejected" if result else "shell_lock: bad input was accepted")
        return 0 if result else 1
    return result


if __name__ == "__main__":
    sys.exit(main())
