#!/usr/bin/env python3
"""Check an LPF against the package database and the pin and bank plan."""
import argparse
import json
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5"
IODB = f"{DATABASE}/LFE5U-85F/iodb.json"
TILEGRID = f"{DATABASE}/LFE5U-85F/tilegrid.json"
PACKAGE = "CABGA554"

BANK_VOLTS = {0: 3.3, 1: 3.3, 4: 3.3, 8: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}
SIDE_BANKS = {"top": {0, 1}, "right": {2, 3}, "bottom": {4, 8}, "left": {6, 7}}

IO_VOLTS = {
    "LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS33D": 3.3, "LVPECL33": 3.3, "LVPECL33E": 3.3,
    "LVCMOS25": 2.5, "LVCMOS25D": 2.5, "LVDS": 2.5, "LVDS25E": 2.5, "BLVDS25": 2.5,
    "BLVDS25E": 2.5, "MLVDS25": 2.5, "MLVDS25E": 2.5,
    "LVCMOS18": 1.8, "LVCMOS18D": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2,
}
DIFFERENTIAL = {"LVDS", "LVDS25E", "BLVDS25", "BLVDS25E", "MLVDS25", "MLVDS25E",
                "LVPECL33", "LVPECL33E", "LVCMOS33D", "LVCMOS25D", "LVCMOS18D"}

# boot flash in master SPI x4 mode
RESERVED_FUNCTIONS = ("CSSPIN", "D0", "D1", "D2", "D3")

SYSCONFIG_KEYS = {
    "SLAVE_SPI_PORT", "MASTER_SPI_PORT", "SLAVE_PARALLEL_PORT", "BACKGROUND_RECONFIG",
    "DONE_EX", "DONE_OD", "DONE_PULL", "MCCLK_FREQ", "TRANSFR", "CONFIG_IOVOLTAGE",
    "CONFIG_SECURE", "WAKE_UP", "COMPRESS_CONFIG", "CONFIG_MODE", "INBUF",
}

# name, width, direction, io type, banks, pin rule
PORTS = [
    ("clk_ref", 1, "input", "LVCMOS25", {6}, "pll"),
    ("reset_n", 1, "input", "LVCMOS25", {6}, None),
    ("irq_n", 1, "output", "LVCMOS25", {6}, None),
    ("rgmii_txc", 4, "output", "LVCMOS25", "rgmii", None),
    ("rgmii_tx_ctl", 4, "output", "LVCMOS25", "rgmii", None),
    ("rgmii_txd", 16, "output", "LVCMOS25", "rgmii", None),
    ("rgmii_rxc", 4, "input", "LVCMOS25", "rgmii", "pclk"),
    ("rgmii_rx_ctl", 4, "input", "LVCMOS25", "rgmii", None),
    ("rgmii_rxd", 16, "input", "LVCMOS25", "rgmii", None),
    ("mdc", 2, "output", "LVCMOS25", "rgmii", None),
    ("mdio", 2, "inout", "LVCMOS25", "rgmii", None),
    ("link_l_clk", 1, "input", "LVDS", {6}, "pclk"),
    ("link_l_data", 4, "input", "LVDS", {6}, None),
    ("link_r_clk", 1, "input", "LVDS", {3}, "pclk"),
    ("link_r_data", 4, "input", "LVDS", {3}, None),
    ("link_ret", 1, "output", "LVDS", {3}, None),
    ("sdram_clk", 1, "output", "LVCMOS33", {4, 8}, None),
    ("sdram_cke", 1, "output", "LVCMOS33", {4, 8}, None),
    ("sdram_cs_n", 1, "output", "LVCMOS33", {4, 8}, None),
    ("sdram_ras_n", 1, "output", "LVCMOS33", {4, 8}, None),
    ("sdram_cas_n", 1, "output", "LVCMOS33", {4, 8}, None),
    ("sdram_we_n", 1, "output", "LVCMOS33", {4, 8}, None),
    ("sdram_ba", 2, "output", "LVCMOS33", {4, 8}, None),
    ("sdram_a", 13, "output", "LVCMOS33", {4, 8}, None),
    ("sdram_dq", 64, "inout", "LVCMOS33", {0, 1}, None),
    ("sdram_dqm", 8, "output", "LVCMOS33", {0, 1}, None),
    ("qspi_sck", 1, "input", "LVCMOS25", {6}, None),
    ("qspi_cs_n", 1, "input", "LVCMOS25", {6}, None),
    ("qspi_io", 4, "inout", "LVCMOS25", {6}, None),
]

PORT_CLOCKS = {"clk_ref": 25.0, "rgmii_rxc[0]": 125.0, "rgmii_rxc[1]": 125.0,
               "rgmii_rxc[2]": 125.0, "rgmii_rxc[3]": 125.0,
               "link_l_clk": 300.0, "link_r_clk": 300.0}
NET_CLOCKS = {"clk_tx": 125.0, "clk_core": 90.0, "clk_sdram": 133.333,
              "clk_sdram_fwd": 133.333}

NAME = r'"([A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?)"'
LOCATE_RE = re.compile(r"LOCATE\s+COMP\s+" + NAME + r'\s+SITE\s+"([A-Z]+\d+)"$')
IOBUF_RE = re.compile(r"IOBUF\s+PORT\s+" + NAME + r"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)$")
FREQ_RE = re.compile(r"FREQUENCY\s+(PORT|NET)\s+" + NAME + r"\s+(\d+(?:\.\d+)?)\s+MHz$")
BLOCK_RE = re.compile(r"BLOCK\s+(RESETPATHS|ASYNCPATHS)$")
SYSCONFIG_RE = re.compile(r"SYSCONFIG((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)$")


class Violations:
    def __init__(self, path):
        self.path = path
        self.items = []

    def add(self, line, message):
        where = f"{self.path}:{line}" if line else self.path
        self.items.append(f"{where}: {message}")


PIC_TILES = {
    "top": {"A": (1, 0, ("PICT0",)), "B": (1, 1, ("PICT1",))},
    "bottom": {"A": (0, 0, ("PICB0", "EFB0_PICB0", "EFB2_PICB0", "SPICB0")),
               "B": (0, 1, ("PICB1", "EFB1_PICB1", "EFB3_PICB1"))},
    "left": {"A": (0, 0, ("PICL0", "PICL0_DQS2")), "B": (0, 0, ("PICL0", "PICL0_DQS2")),
             "C": (2, 0, ("PICL2", "PICL2_DQS1", "MIB_CIB_LR")), "D": (2, 0, ("PICL2", "PICL2_DQS1", "MIB_CIB_LR"))},
    "right": {"A": (0, 0, ("PICR0", "PICR0_DQS2")), "B": (0, 0, ("PICR0", "PICR0_DQS2")),
              "C": (2, 0, ("PICR2", "PICR2_DQS1", "MIB_CIB_LR_A")),
              "D": (2, 0, ("PICR2", "PICR2_DQS1", "MIB_CIB_LR_A"))},
}


def load_tiles():
    with open(TILEGRID) as f:
        grid = json.load(f)
    tiles = {}
    for name, tile in grid.items():
        where = re.search(r"R(\d+)C(\d+)", name)
        tiles.setdefault((int(where.group(1)), int(where.group(2))), []).append(tile["type"])
    return tiles


def iologic_letters(kind, cache={}):
    if kind not in cache:
        try:
            with open(f"{DATABASE}/tiledata/{kind}/bits.db") as f:
                cache[kind] = set(re.findall(r"^\.config\w* IOLOGIC([A-D])\.", f.read(), re.M))
        except OSError:
            cache[kind] = set()
    return cache[kind]


def pic_tile(tiles, row, col, pio, bottom_row, right_col):
    """The tile that holds a PIO's IOLOGIC settings, found as nextpnr's bitstream writer finds it."""
    side = "top" if row == 0 else "bottom" if row == bottom_row else "left" if col == 0 else \
        "right" if col == right_col else None
    if side is None or pio not in PIC_TILES[side]:
        return None
    rows_on, cols_on, kinds = PIC_TILES[side][pio]
    if side == "top":
        row = 0
    found = [kind for kind in tiles.get((row + rows_on, col + cols_on), []) if kind in kinds]
    return found[0] if found else None


def load_iodb():
    with open(IODB) as f:
        db = json.load(f)
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    tiles = load_tiles()
    bottom_row = max(row for row, _ in tiles)
    right_col = max(col for _, col in tiles)
    pins = {}
    for name, loc in db["packages"][PACKAGE].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        tile = pic_tile(tiles, loc["row"], loc["col"], loc["pio"], bottom_row, right_col)
        pins[name] = dict(row=loc["row"], col=loc["col"], pio=loc["pio"], bank=m["bank"],
                          functions=m.get("function", "").split("/"),
                          tile=tile, iologic=tile is not None and loc["pio"] in iologic_letters(tile))
    return pins


def complement(pins, name):
    p = pins[name]
    other = {"A": "B", "C": "D"}.get(p["pio"])
    for n, q in pins.items():
        if (q["row"], q["col"], q["pio"]) == (p["row"], p["col"], other):
            return n
    return None


def expected_ports():
    ports = {}
    for name, width, direction, io_type, banks, rule in PORTS:
        for bit in range(width):
            bit_name = f"{name}[{bit}]" if width > 1 else name
            if banks == "rgmii":
                per_port = 4 if name in ("rgmii_txd", "rgmii_rxd") else 1
                side = bit // per_port if name not in ("mdc", "mdio") else 2 * bit
                bank_set = {7} if side < 2 else {2}
            else:
                bank_set = banks
            ports[bit_name] = dict(direction=direction, io_type=io_type, banks=bank_set, rule=rule)
    return ports


def statements(text, bad):
    line_no = 0
    buffer = ""
    start = None
    for raw in text.splitlines():
        line_no += 1
        line = raw.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if start is None:
            start = line_no
        buffer += " " + line
        while ";" in buffer:
            command, buffer = buffer.split(";", 1)
            command = " ".join(command.split())
            if command:
                yield start, command
            start = line_no if buffer.strip() else None
    if buffer.strip():
        bad.add(start, f"statement without ';' at end of file: '{' '.join(buffer.split())}'")


def parse(text, bad):
    locates, iobufs, freqs = {}, {}, {}
    for line, command in statements(text, bad):
        m = LOCATE_RE.match(command)
        if m:
            locates.setdefault(m.group(1), []).append((line, m.group(2)))
            continue
        m = IOBUF_RE.match(command)
        if m:
            attrs = {}
            for word in m.group(2).split():
                key, value = word.split("=", 1)
                if key in attrs:
                    bad.add(line, f"IOBUF {m.group(1)}: {key} given twice")
                attrs[key] = value
            iobufs.setdefault(m.group(1), []).append((line, attrs))
            continue
        m = FREQ_RE.match(command)
        if m:
            freqs.setdefault((m.group(1), m.group(2)), []).append((line, float(m.group(3))))
            continue
        if BLOCK_RE.match(command):
            continue
        m = SYSCONFIG_RE.match(command)
        if m:
            for word in m.group(1).split():
                if word.split("=", 1)[0] not in SYSCONFIG_KEYS:
                    bad.add(line, f"unknown SYSCONFIG key in '{command}'")
            continue
        bad.add(line, f"cannot parse '{command}'")
    return locates, iobufs, freqs


def check_iobuf(bad, line, port, spec, attrs):
    io_type = attrs.get("IO_TYPE")
    if io_type is None:
        bad.add(line, f"{port}: IOBUF has no IO_TYPE")
        return
    if io_type not in IO_VOLTS:
        bad.add(line, f"{port}: unknown IO_TYPE {io_type}")
    if io_type != spec["io_type"]:
        bad.add(line, f"{port}: IO_TYPE {io_type}, the plan gives {spec['io_type']}")
    output = spec["direction"] in ("output", "inout")
    differential = io_type in DIFFERENTIAL
    for key, value in attrs.items():
        if key == "IO_TYPE":
            continue
        if key == "DRIVE":
            if value not in ("4", "8", "12", "16"):
                bad.add(line, f"{port}: DRIVE={value} is not 4, 8, 12 or 16")
            if not output or IO_VOLTS.get(io_type) != 3.3 or differential:
                bad.add(line, f"{port}: DRIVE is settable only on 3.3 V single-ended outputs")
        elif key == "SLEWRATE":
            if value not in ("FAST", "SLOW"):
                bad.add(line, f"{port}: SLEWRATE={value} is not FAST or SLOW")
            if not output or differential:
                bad.add(line, f"{port}: SLEWRATE on a port that drives no single-ended output")
        elif key == "PULLMODE":
            if value not in ("UP", "DOWN", "NONE"):
                bad.add(line, f"{port}: PULLMODE={value} is not UP, DOWN or NONE")
            if differential and value != "NONE":
                bad.add(line, f"{port}: PULLMODE={value} on a differential port")
        elif key == "OPENDRAIN":
            if value not in ("ON", "OFF"):
                bad.add(line, f"{port}: OPENDRAIN={value} is not ON or OFF")
            if not output or differential:
                bad.add(line, f"{port}: OPENDRAIN on a port that drives no single-ended output")
        elif key == "DIFFRESISTOR":
            if value not in ("OFF", "100"):
                bad.add(line, f"{port}: DIFFRESISTOR={value} is not OFF or 100")
            if not differential or spec["direction"] != "input":
                bad.add(line, f"{port}: DIFFRESISTOR on a port that is not a differential input")
        else:
            bad.add(line, f"{port}: unknown IOBUF attribute {key}")


def check_site(bad, line, port, spec, site, pins, io_type):
    pin = pins[site]
    bank = pin["bank"]
    functions = pin["functions"]
    if bank not in spec["banks"]:
        wanted = ", ".join(str(b) for b in sorted(spec["banks"]))
        bad.add(line, f"{port}: pin {site} is in bank {bank}, the plan gives bank {wanted}")
    reserved = [f for f in functions if f in RESERVED_FUNCTIONS]
    # the I/O registers of every port sit in IOLOGIC, which ecppack can write only where the database has its bits
    if not pin["iologic"]:
        bad.add(line, f"{port}: pin {site} sits in tile {pin['tile'] or 'none found'}, "
                      f"whose IOLOGIC the Trellis database does not describe")
    if reserved:
        bad.add(line, f"{port}: pin {site} is the boot flash pin {'/'.join(functions)}")
    rule = spec["rule"]
    if rule == "pclk" and not any(re.fullmatch(rf"PCLKT{bank}_[01]", f) for f in functions):
        bad.add(line, f"{port}: pin {site} ({'/'.join(functions) or 'no function'}) "
                      f"is not a PCLKT pin of bank {bank}")
    if rule == "pll" and not any(re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", f) for f in functions):
        bad.add(line, f"{port}: pin {site} ({'/'.join(functions) or 'no function'}) "
                      f"is not a PLL input pin")
    if io_type in DIFFERENTIAL:
        if bank not in SIDE_BANKS["left"] | SIDE_BANKS["right"]:
            bad.add(line, f"{port}: differential pin {site} is not on the left or right side")
        if pin["pio"] != "A":
            bad.add(line, f"{port}: differential pin {site} is PIO{pin['pio']}, "
                          f"true LVDS needs the A pin of an A/B pair")


def check(lpf_path, pins):
    bad = Violations(lpf_path)
    try:
        text = open(lpf_path).read()
    except OSError as error:
        bad.add(None, f"cannot read: {error}")
        return bad, None
    locates, iobufs, freqs = parse(text, bad)
    ports = expected_ports()

    for name in sorted(set(locates) | set(iobufs)):
        if name not in ports:
            line = (locates.get(name) or iobufs.get(name))[0][0]
            bad.add(line, f"{name} is not a top-level port of the plan")

    owner = {}
    for port, spec in ports.items():
        located = locates.get(port, [])
        buffers = iobufs.get(port, [])
        if len(located) != 1:
            lines = ", ".join(str(line) for line, _ in located)
            bad.add(located[0][0] if located else None,
                    f"{port}: located {len(located)} times" + (f" (lines {lines})" if located else ""))
        if len(buffers) != 1:
            bad.add(buffers[0][0] if buffers else None, f"{port}: {len(buffers)} IOBUF statements")
        attrs = buffers[0][1] if buffers else {}
        if buffers:
            check_iobuf(bad, buffers[0][0], port, spec, attrs)
        if not located:
            continue
        line, site = located[0]
        if site not in pins:
            bad.add(line, f"{port}: {site} is not a user pin of {PACKAGE}")
            continue
        io_type = attrs.get("IO_TYPE", spec["io_type"])
        check_site(bad, line, port, spec, site, pins, io_type)
        used = [site]
        if io_type in DIFFERENTIAL:
            negative = complement(pins, site)
            if negative is None:
                bad.add(line, f"{port}: pin {site} has no complement pin in {PACKAGE}")
            else:
                used.append(negative)
        for pin in used:
            if pin in owner:
                bad.add(line, f"{port}: pin {pin} is already used by {owner[pin][0]} (line {owner[pin][1]})")
            else:
                owner[pin] = (port, line)
        spec["site"] = site
        spec["io_type_used"] = io_type

    volts = {}
    for port, spec in ports.items():
        if "site" not in spec or spec["io_type_used"] not in IO_VOLTS:
            continue
        bank = pins[spec["site"]]["bank"]
        volts.setdefault(bank, {}).setdefault(IO_VOLTS[spec["io_type_used"]], []).append(port)
    for bank, by_volts in sorted(volts.items()):
        if len(by_volts) > 1:
            detail = "; ".join(f"{v} V: {', '.join(p[:3])}{' ...' if len(p) > 3 else ''}"
                               for v, p in sorted(by_volts.items()))
            bad.add(None, f"bank {bank} mixes VCCIO levels ({detail})")
        for v, members in by_volts.items():
            if BANK_VOLTS.get(bank) != v:
                bad.add(None, f"bank {bank} is a {BANK_VOLTS.get(bank)} V bank, "
                              f"{members[0]} needs {v} V")

    expected = {("PORT", n): f for n, f in PORT_CLOCKS.items()}
    expected.update({("NET", n): f for n, f in NET_CLOCKS.items()})
    for key, given in sorted(freqs.items()):
        if key not in expected:
            bad.add(given[0][0], f"FREQUENCY {key[0]} {key[1]} is not a clock of the plan")
    for key, mhz in sorted(expected.items()):
        given = freqs.get(key, [])
        if len(given) != 1:
            bad.add(given[0][0] if given else None,
                    f"FREQUENCY {key[0]} {key[1]}: given {len(given)} times, expected once")
            continue
        line, value = given[0]
        if abs(value - mhz) > mhz * 1e-4:
            bad.add(line, f"FREQUENCY {key[0]} {key[1]} is {value:g} MHz, the plan gives {mhz:g} MHz")

    return bad, (ports, owner)


def check_netlist(bad, path):
    with open(path) as f:
        netlist = json.load(f)
    tops = [m for m, body in netlist["modules"].items()
            if str(body.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        bad.add(None, f"{path}: expected one top module, found {len(tops)}")
        return
    given = {}
    for name, port in netlist["modules"][tops[0]]["ports"].items():
        given[name] = (len(port["bits"]), port["direction"])
    wanted = {name: (width, direction) for name, width, direction, *_ in PORTS}
    for name in sorted(set(given) | set(wanted)):
        if name not in given:
            bad.add(None, f"{path}: top module {tops[0]} has no port {name}")
        elif name not in wanted:
            bad.add(None, f"{path}: top module port {name} is not in the plan")
        elif given[name] != wanted[name]:
            bad.add(None, f"{path}: port {name} is {given[name][0]} bits {given[name][1]}, "
                          f"the plan gives {wanted[name][0]} bits {wanted[name][1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    parser.add_argument("--netlist", help="yosys JSON whose top-level ports must match the plan")
    args = parser.parse_args()

    try:
        pins = load_iodb()
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"check_pins.py: cannot load {IODB}: {error}")
    bad, result = check(args.lpf, pins)
    if args.netlist:
        try:
            check_netlist(bad, args.netlist)
        except (OSError, KeyError, ValueError) as error:
            bad.add(None, f"cannot read netlist {args.netlist}: {error}")

    if bad.items:
        for item in bad.items:
            print(item)
        sys.exit(f"check_pins.py: {len(bad.items)} violations in {args.lpf}")

    ports, owner = result
    banks = {}
    for pin in owner:
        banks[pins[pin]["bank"]] = banks.get(pins[pin]["bank"], 0) + 1
    usage = ", ".join(f"bank {b} {n}" for b, n in sorted(banks.items()))
    print(f"check_pins.py: {args.lpf}: {len(ports)} ports on {len(owner)} of {len(pins)} pins ({usage})")


if __name__ == "__main__":
    main()
