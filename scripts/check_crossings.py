#!/usr/bin/env python3
"""Check every clock crossing of a routed design against the clock and reset plan."""
import argparse
import json
import re
import sys

# clock net names as nextpnr reports them, and the plan's name for each
CLOCK_NAMES = [
    (r"^(\$glbnet\$)?clk_core$", "clk_core"),
    (r"^(\$glbnet\$)?(shell\.)?clk_tx$", "clk_tx"),
    (r"^(\$glbnet\$)?(shell\.)?clk_sdram$", "clk_sdram"),
    (r"^(\$glbnet\$)?(shell\.)?clk_sdram_fwd$", "clk_sdram_fwd"),
    (r"^(\$glbnet\$)?rgmii_rxc\[(?P<port>\d)\]", "rgmii_rxc[{port}]"),
    (r"^(\$glbnet\$)?(shell\.)?(link\.left\.sclk|clk_link_l)$", "clk_link_l"),
    (r"^(\$glbnet\$)?(shell\.)?(link\.sclk_right|link\.right\.sclk|clk_link_r)$", "clk_link_r"),
    (r"^(\$glbnet\$)?(shell\.)?(link_l_clk|clocks\.link_l_global$)", "eclk_link_l"),
    (r"^(\$glbnet\$)?(shell\.)?(link_r_clk|clocks\.link_r_global$)", "eclk_link_r"),
]

# synchronizer kinds of the plan and the source files of their cells
KINDS = {
    "fifo": ("cdc_fifo.sv", "cdc_fifo_reset.sv"),
    "two-flop": ("sync_bit.sv",),
    "toggle": ("toggle_sync.sv",),
    "reset": ("reset_sync.sv",),
}
SEQUENTIAL = ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC")
DATA_PORTS = ("DI", "M", "CE", "LSR")


class CheckError(Exception):
    pass


def plan_clock(name):
    for pattern, plan_name in CLOCK_NAMES:
        match = re.match(pattern, name)
        if match:
            return plan_name.format(**match.groupdict())
    raise CheckError(f"clock '{name}' has no name in the clock and reset plan")


def kind_of(text):
    text = text.lower()
    if "dual-clock fifo" in text:
        return "fifo"
    if "toggle handshake" in text:
        return "toggle"
    if "reset synchronizer" in text:
        return "reset"
    if "two-flop" in text:
        return "two-flop"
    if text.startswith("none"):
        return "none"
    raise CheckError(f"plan: unknown synchronizer '{text}'")


def clock_pattern(text):
    names = re.findall(r"``([^`]+)``", text)
    return [re.escape(name).replace(r"\[i\]", r"\[\d\]") for name in names]


def read_bound(text):
    """The bound of a row in ns, or None where the plan gives none."""
    match = re.fullmatch(r"([0-9]+(?:\.[0-9]+)?) ns", text)
    return float(match.group(1)) if match else None


def read_plan(path):
    """Rows of the plan's crossing table: (sources, destinations, kind, bound, crossing)."""
    with open(path) as f:
        text = f.read()
    table = re.search(r"\.\. list-table:: Clock crossings\n(.*?)(?=\n\S)", text, re.S)
    if not table:
        raise CheckError(f"{path}: no 'Clock crossings' table")
    rows = []
    for block in re.split(r"\n   \* - ", table.group(1))[1:]:
        cells = [re.sub(r"\s+", " ", cell).strip() for cell in re.split(r"\n     - ", block)]
        if len(cells) != 4:
            raise CheckError(f"{path}: crossing row '{cells[0]}' has {len(cells)} columns, not 4")
        if cells[0] == "Crossing":
            continue
        crossing, clocks, synchronizer, bound = cells
        if " to " in clocks:
            source_text, destination_text = clocks.split(" to ", 1)
        elif " and " in clocks:
            source_text = destination_text = clocks
        else:
            raise CheckError(f"{path}: cannot read the clocks of '{crossing}'")
        sources = [".*"] if source_text.startswith("every domain") else clock_pattern(source_text)
        destinations = clock_pattern(destination_text)
        rows.append((sources, destinations, kind_of(synchronizer), read_bound(bound), crossing))
    if not rows:
        raise CheckError(f"{path}: the crossing table has no rows")
    return rows


def matching_rows(rows, source, destination):
    """Rows that allow a path from source to destination.

    A FIFO sends its pointers both ways and a handshake returns its
    acknowledge, so their rows also match the reverse direction.
    """
    found = []
    for sources, destinations, kind, bound, crossing in rows:
        def listed(first, second):
            return (any(re.fullmatch(p, first) for p in sources)
                    and any(re.fullmatch(p, second) for p in destinations))
        if listed(source, destination) or (kind in ("fifo", "toggle") and listed(destination, source)):
            found.append((kind, bound, crossing))
    return found


def row_bound(listed, files):
    """Bound of the rows whose synchronizer the sink belongs to, or why there is none."""
    rows = [(kind, bound, crossing) for kind, bound, crossing in listed
            if kind in KINDS and set(KINDS[kind]).intersection(files)]
    if not rows:
        rows = listed
    if any(bound is None for _, bound, _ in rows):
        names = ", ".join(crossing for _, bound, crossing in rows if bound is None)
        return None, f"the plan gives no bound ({names})"
    return min(bound for _, bound, _ in rows), None


def source_file(cell):
    return [part.split(":")[0].split("/")[-1] for part in cell.get("attributes", {}).get("src", "").split("|")]


def edge_clock(event):
    match = re.match(r"(posedge|negedge) (.+)$", event or "")
    return match.group(2) if match else None


def clock_of_net(nets_by_bit, bits):
    if not bits or bits[0] not in nets_by_bit:
        return None
    return nets_by_bit[bits[0]]


def structure(routed, rows):
    """Trace every flop input back through logic to the flops that launch it."""
    modules = routed.get("modules", {})
    if len(modules) != 1:
        raise CheckError(f"routed design has {len(modules)} top modules, expected one")
    module = next(iter(modules.values()))
    cells = module["cells"]
    names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net.get("bits", []):
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver[bit] = (name, port)

    def clock(name, port="CLK"):
        bits = cells[name].get("connections", {}).get(port, [])
        if not bits or bits[0] not in names:
            raise CheckError(f"{name} has no clock on {port}")
        return plan_clock(names[bits[0]])

    # the RTL file of an instance, for cells that only name a techmap file
    instance_files = {}
    for name, cell in cells.items():
        rtl = [f for f in source_file(cell) if f.endswith(".sv")]
        if rtl and "." in name:
            instance_files.setdefault(name.rsplit(".", 1)[0], set()).update(rtl)

    def files_of(name):
        rtl = [f for f in source_file(cells[name]) if f.endswith(".sv")]
        prefix = name
        while not rtl and "." in prefix:
            prefix = prefix.rsplit(".", 1)[0]
            rtl = sorted(instance_files.get(prefix, []))
        return rtl

    # launch domains of a net: {(clock, launching cell, through logic, through a gate, through memory)}
    # A gate is a cell with two or more changing inputs, which can glitch. A
    # LUT of one signal (an inverter) cannot, so a reset synchronizer may take
    # a pin or a flop through one.
    memo = {}

    def changing(bits):
        return [b for b in bits if isinstance(b, int)]

    def launches(bit, depth=0):
        if not isinstance(bit, int):
            return set()
        if bit in memo:
            return memo[bit]
        memo[bit] = set()
        found = set()
        if bit in driver:
            name, port = driver[bit]
            cell = cells[name]
            kind = cell["type"]
            mode = str(cell.get("parameters", {}).get("MODE", ""))
            if kind == "TRELLIS_FF":
                found.add((clock(name), name, False, False, False))
            elif kind == "DP16KD":
                # in the 36-bit pseudo dual-port mode both halves of the read
                # data leave on DOA and DOB and port B's clock reads them
                read_port = "CLKB" if port.startswith("DOB") else "CLKA"
                if not cell.get("connections", {}).get(read_port):
                    read_port = "CLKA" if read_port == "CLKB" else "CLKB"
                found.add((clock(name, read_port), name, False, False, False))
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                found.add((clock(name), name, False, False, False))
            elif kind == "TRELLIS_COMB" and depth < 64:
                inputs = [cell.get("connections", {}).get(p, [])[:1] for p in
                          ("A", "B", "C", "D", "FCI", "FXA", "FXB")]
                gate = len([b for bits in inputs for b in changing(bits)]) > 1
                for bits in inputs:
                    for source_bit in bits:
                        for domain, source, _, gated, memory in launches(source_bit, depth + 1):
                            found.add((domain, source, True, gate or gated, memory))
                if mode == "DPRAM":
                    found.add((clock(name, "WCK"), name, True, True, True))
        memo[bit] = found
        return found

    crossings, failures = [], []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        capture = clock(name)
        files = files_of(name)
        for port in DATA_PORTS:
            bits = cell.get("connections", {}).get(port, [])
            if not bits:
                continue
            for domain, source, logic, gate, memory in sorted(launches(bits[0])):
                if domain == capture:
                    continue
                line = f"{domain} -> {capture}: {source} -> {name}.{port}"
                crossings.append(line)
                listed = matching_rows(rows, domain, capture)
                kinds = {kind for kind, _, _ in listed}
                if not listed:
                    failures.append(f"{line}: clock pair not in the plan")
                    continue
                if memory:
                    if "fifo" not in kinds or "cdc_fifo.sv" not in files_of(source):
                        failures.append(f"{line}: memory written on {domain} is read outside a listed FIFO")
                    continue
                allowed = {module for kind in kinds if kind in KINDS for module in KINDS[kind]}
                if not allowed.intersection(files):
                    failures.append(f"{line}: ends in {', '.join(files) or 'no source file'}, not in a "
                                    f"synchronizer the plan lists ({', '.join(sorted(kinds))})")
                elif "reset_sync.sv" in files and port == "LSR":
                    if gate:
                        failures.append(f"{line}: the reset synchronizer's input passes a gate")
                elif logic:
                    failures.append(f"{line}: logic between the domains")

    # A block RAM port is written and addressed on its own clock only, so any
    # other domain at its data, address or enable pins is a crossing that no
    # row of the plan can list.
    for name, cell in cells.items():
        if cell["type"] != "DP16KD":
            continue
        parameters = cell.get("parameters", {})
        wide = str(parameters.get("DATA_WIDTH_A", "")).lstrip("0") in ("100100", "36")
        for pin, bits in sorted(cell.get("connections", {}).items()):
            if cell.get("port_directions", {}).get(pin, "input") != "input" or not bits:
                continue
            if pin in ("CLKA", "CLKB") or pin.startswith("RST") or not isinstance(bits[0], int):
                continue
            side = "A" if (wide and pin.startswith("DI")) else pin.rstrip("0123456789")[-1]
            if side not in ("A", "B"):
                continue
            port_clock = clock(name, f"CLK{side}")
            role = "write" if pin.startswith(("DI", "WE")) or (wide and side == "A") else "address and enable"
            for domain, source, _, _, _ in sorted(launches(bits[0])):
                if domain == port_clock:
                    continue
                line = f"{domain} -> {port_clock}: {source} -> {name}.{pin}"
                crossings.append(line)
                failures.append(f"{line}: crosses into the block RAM {role} pins of {port_clock}")
    return crossings, failures


def check(report, routed, rows):
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            raise CheckError(f"report has no '{section}' section (run nextpnr with --report and "
                             "--detailed-timing-report)")
    # nextpnr writes the sections empty when it never ran its timing analysis
    if not report["fmax"] or not report["detailed_net_timings"]:
        raise CheckError("report has no clocks or no net timings, so timing analysis did not run")
    modules = routed.get("modules", {})
    if len(modules) != 1:
        raise CheckError(f"routed design has {len(modules)} top modules, expected one")
    cells = next(iter(modules.values()))["cells"]

    for name in report["fmax"]:
        plan_clock(name)

    crossings = []
    failures = []
    for net in report["detailed_net_timings"]:
        launch = edge_clock(net.get("event"))
        if launch is None:
            continue
        for endpoint in net["endpoints"]:
            capture = edge_clock(endpoint.get("event"))
            if capture is None or capture == launch:
                continue
            source, destination = plan_clock(launch), plan_clock(capture)
            if source == destination:
                continue
            delay = max(endpoint["delay"]) if isinstance(endpoint["delay"], list) else endpoint["delay"]
            driver = cells.get(net["driver"], {})
            sink = cells.get(endpoint["cell"], {})
            files = source_file(sink)
            line = (f"{source} -> {destination}: {net['driver']} -> {endpoint['cell']}.{endpoint['port']} "
                    f"{delay:.2f} ns")
            crossings.append(line)
            listed = matching_rows(rows, source, destination)
            if sink.get("type") == "DP16KD":
                failures.append(f"{line}: crosses into the block RAM pins of {destination}")
                continue
            if not listed:
                failures.append(f"{line}: clock pair not in the plan")
                continue
            if driver.get("type") not in SEQUENTIAL:
                failures.append(f"{line}: driven by {driver.get('type', 'an unknown cell')}, not a flop")
            if endpoint["port"] not in DATA_PORTS or sink.get("type") != "TRELLIS_FF":
                failures.append(f"{line}: ends on {sink.get('type')} port {endpoint['port']}, not a flop")
            kinds = {kind for kind, _, _ in listed}
            if "none" in kinds and len(kinds) == 1:
                failures.append(f"{line}: the plan allows no path between these clocks")
                continue
            allowed = {name for kind in kinds if kind in KINDS for name in KINDS[kind]}
            if not allowed.intersection(files):
                failures.append(f"{line}: ends in {', '.join(files) or 'no source file'}, not in a "
                                f"synchronizer the plan lists ({', '.join(sorted(kinds))})")
            bound, missing = row_bound(listed, files)
            if missing:
                failures.append(f"{line}: {missing}")
            elif delay > bound:
                failures.append(f"{line}: over the bound of {bound:.2f} ns")

    for path in report["critical_paths"]:
        launch, capture = edge_clock(path["from"]), edge_clock(path["to"])
        if launch is None or capture is None:
            continue
        source, destination = plan_clock(launch), plan_clock(capture)
        if source == destination:
            continue
        steps = [step["type"] for step in path["path"]]
        total = sum(step["delay"] for step in path["path"])
        start = path["path"][0]["from"]["cell"]
        end = path["path"][-1]["to"]["cell"]
        line = f"worst {source} -> {destination}: {start} -> {end} {total:.2f} ns"
        crossings.append(line)
        listed = matching_rows(rows, source, destination)
        if not listed:
            failures.append(f"{line}: clock pair not in the plan")
            continue
        if steps.count("routing") != 1 or "logic" in steps:
            failures.append(f"{line}: {steps.count('logic')} logic and {steps.count('routing')} routing "
                            "steps, expected one routing step")
        bound, missing = row_bound(listed, source_file(cells.get(end, {})))
        if missing:
            failures.append(f"{line}: {missing}")
        elif total > bound:
            failures.append(f"{line}: over the bound of {bound:.2f} ns")
    return crossings, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", default="doc/clock_reset_plan.rst")
    parser.add_argument("--report", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--structure-only", action="store_true",
                        help="check the netlist alone, without routed delays (not a sign-off check)")
    parser.add_argument("--routed", required=True, help="nextpnr --write JSON")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    parser.add_argument("--expect-reason", metavar="TEXT",
                        help="pass only if a failure contains TEXT (implies --expect-fail)")
    args = parser.parse_args()

    try:
        if not args.report and not args.structure_only:
            raise CheckError("no --report given")
        rows = read_plan(args.plan)
        with open(args.routed) as f:
            routed = json.load(f)
        crossings, failures = structure(routed, rows)
        if not args.structure_only:
            with open(args.report) as f:
                report = json.load(f)
            routed_crossings, routed_failures = check(report, routed, rows)
            crossings += routed_crossings
            failures += routed_failures
    except (CheckError, OSError, ValueError, KeyError) as error:
        crossings, failures = [], [f"cannot check: {error}"]

    for line in crossings:
        print(line)
    for line in failures:
        print(f"FAIL {line}")
    print(f"check_crossings: {len(crossings)} crossing arcs, {len(failures)} failures")
    if args.expect_reason:
        if any(args.expect_reason in line for line in failures):
            print(f"check_crossings: bad input rejected ({args.expect_reason})")
            return 0
        print(f"check_crossings: no failure says '{args.expect_reason}'")
        return 1
    if args.expect_fail:
        if failures:
            print("check_crossings: bad input rejected")
            return 0
        print("check_crossings: bad input was accepted")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
