import os
import re

# nextpnr passes no arguments to a hook, so the settings come from the
# environment: FLOORPLAN_LOCK_IN, FLOORPLAN_REPORT, and FLOORPLAN_SHELL_ONLY=1
# for trials that leave the core cells free

# inclusive tile rectangles (x0, y0, x1, y1); rows 22, 46, 70 and 82 hold only block RAM
SHELL_REGIONS = {
    "mac_left": [(2, 2, 11, 45), (12, 22, 19, 22)],
    "mac_right": [(115, 2, 124, 45), (107, 22, 114, 22)],
    "link_left": [(2, 47, 4, 78)],
    "link_right": [(122, 47, 124, 78)],
    "sdram_top": [(22, 2, 104, 6), (44, 22, 82, 22)],
    "command_left": [(10, 88, 13, 93)],
    "command_right": [(113, 88, 116, 93)],
    "command_mid_left": [(18, 40, 19, 45)],
    "command_mid_right": [(107, 40, 108, 45)],
    "shell_centre": [(52, 60, 76, 85)],
}

CORRIDORS = {
    "corridor_link_left": [(5, 47, 28, 48)],
    "corridor_link_right": [(98, 47, 121, 48)],
    "corridor_sdram": [(63, 7, 64, 30)],
}

# corridors that a shell unit may also fill
CORRIDOR_USERS = {
    "link_left": ["corridor_link_left"],
    "link_right": ["corridor_link_right"],
    "sdram_top": ["corridor_sdram"],
}

# instance names of the top level, first match wins
UNITS = [
    (r"^ports\[[01]\]\.mac\.", "mac_left"),
    (r"^ports\[[23]\]\.mac\.", "mac_right"),
    (r"^management\[0\]\.", "mac_left"),
    (r"^management\[1\]\.", "mac_right"),
    (r"^clocks\.(rx_monitor|rx_sync|rx_reset)\[[01]\]", "mac_left"),
    (r"^clocks\.(rx_monitor|rx_sync|rx_reset)\[[23]\]", "mac_right"),
    (r"^clocks\.link_l_", "link_left"),
    (r"^clocks\.link_r_", "link_right"),
    (r"^clocks\.", "shell_centre"),
    (r"^link\.left\.", "link_left"),
    (r"^link\.(right|return_tx)\.", "link_right"),
    (r"^link\.", "shell_centre"),
    (r"^registers\.", "shell_centre"),
    (r"^sdram\.", "sdram_top"),
]
UNIT_PATTERNS = [(re.compile(pattern), region) for pattern, region in UNITS]

COMMAND_PINS = re.compile(r"^sdram_(a|ba|cke|cs_n|ras_n|cas_n|we_n)(\[\d+\])?\$tr_io\$IOL$")
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
CORE = "core"

# carry cells that the packer adds and names itself
FEED = re.compile(r"^\$nextpnr_CCU2C_\d+\$")


def shell_region(name):
    for pattern, region in UNIT_PATTERNS:
        if pattern.search(name):
            return region
    return None


def is_shell_cell(name):
    return shell_region(name) is not None or "$tr_io" in name or name.startswith("$gbuf$")


def inside(rectangles, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


def region_rectangles(region):
    rectangles = list(SHELL_REGIONS[region])
    for corridor in CORRIDOR_USERS.get(region, []):
        rectangles += CORRIDORS[corridor]
    return rectangles


def bel_x(cell):
    bel = cell.attrs["BEL"] if "BEL" in cell.attrs else cell.bel
    match = re.match(r"X(\d+)/Y(\d+)/", str(bel or ""))
    return int(match.group(1)) if match else None


def driver(cell, port_name):
    if port_name not in cell.ports:
        return None
    net = cell.ports[port_name].net
    if net is None or net.driver.cell is None:
        return None
    return net.driver.cell


def command_stages(ctx):
    """Find the command registers behind each command pin and the side of the pin."""
    stages = {}
    for name, cell in ctx.cells:
        if not COMMAND_PINS.match(name):
            continue
        x = bel_x(cell)
        if x is None:
            raise RuntimeError(f"floorplan: {name} has no site")
        side = "left" if x < 63 else "right"
        last = driver(cell, "TXDATA0")
        if last is None or last.type != "TRELLIS_FF":
            raise RuntimeError(f"floorplan: no register drives {name}")
        stages[last.name] = f"command_{side}"
        first = driver(last, "M") or driver(last, "DI")
        if first is not None and first.type == "TRELLIS_FF":
            stages[first.name] = f"command_mid_{side}"
    return stages


def build_regions(ctx):
    capacity = {}
    for name in list(SHELL_REGIONS) + [CORE]:
        ctx.createRectangularRegion(name, 1, 1, 0, 0)
        capacity[name] = {kind: 0 for kind in LOGIC_TYPES}
    corridor_rectangles = [r for rects in CORRIDORS.values() for r in rects]
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in LOGIC_TYPES:
            continue
        loc = ctx.getBelLocation(bel)
        owners = [region for region in SHELL_REGIONS if inside(region_rectangles(region), loc.x, loc.y)]
        if not owners and inside(corridor_rectangles, loc.x, loc.y):
            continue
        for owner in owners or [CORE]:
            ctx.addBelToRegion(owner, bel)
            capacity[owner][kind] += 1
    return capacity


def assign(ctx):
    stages = command_stages(ctx)
    wanted = {}
    feeds = []
    for name, cell in ctx.cells:
        if cell.type not in LOGIC_TYPES:
            continue
        if FEED.search(name):
            feeds.append(cell)
            continue
        wanted[name] = stages.get(name) or shell_region(name) or CORE

    # A packer carry cell can be the root of its chain, and the placers search
    # sites around the root, so it must carry the region of the rest of the chain.
    for cell in feeds:
        key = lock_key(cell)
        if key is None:
            raise RuntimeError(f"floorplan: carry cell {cell.name} has no named cell in its chain")
        wanted[cell.name] = wanted[key.split("@")[0]]
    return wanted


# site lock

def carry_next(cell, port_name):
    if port_name not in cell.ports or cell.ports[port_name].net is None:
        return None
    net = cell.ports[port_name].net
    if port_name == "FCI":
        return net.driver.cell
    for user in net.users:
        if user.port == "FCI":
            return user.cell
    return None


def lock_key(cell):
    """Name a packer carry cell by the nearest named cell of its chain and the distance."""
    if not FEED.search(cell.name):
        return cell.name
    for port_name, step in (("FCO", -1), ("FCI", 1)):
        offset = 0
        current = cell
        for _ in range(8):
            current = carry_next(current, port_name)
            if current is None:
                break
            offset += step
            if not FEED.search(current.name):
                return f"{current.name}@{offset}"
    return None


def macro_members(ctx, cell):
    """Cells that nextpnr places as one macro with this one (carry chains, distributed RAM)."""
    members = {cell.name: cell}
    frontier = [cell]
    while frontier:
        current = frontier.pop()
        neighbours = [carry_next(current, "FCI"), carry_next(current, "FCO")]
        if current.type == "TRELLIS_RAMW" and current.name.endswith("$RAMW_SLICE"):
            # the packer names the four RAM LUTs of a write port after it
            stem = current.name[:-len("$RAMW_SLICE")]
            neighbours += [ctx.cells[f"{stem}$DPRAM_COMB{i}"] for i in range(4)
                           if f"{stem}$DPRAM_COMB{i}" in ctx.cells]
        elif "MODE" in current.params and str(current.params["MODE"]) == "DPRAM":
            for port_name in ("WAD0", "WAD1", "WAD2", "WAD3", "WD"):
                neighbours.append(driver(current, port_name))
        for neighbour in neighbours:
            if neighbour is not None and neighbour.name not in members and neighbour.type in LOGIC_TYPES:
                members[neighbour.name] = neighbour
                frontier.append(neighbour)
    return list(members.values())


def read_lock(path):
    lock = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 3:
                raise RuntimeError(f"floorplan: {path}:{number}: expected name, type and site")
            lock[fields[0]] = (fields[1], fields[2])
    return lock


def apply_lock(ctx, path):
    lock = read_lock(path)
    done = set()
    bound = unmatched = refused = 0
    for name, cell in ctx.cells:
        if name in done or cell.bel:
            continue
        if FEED.search(name):
            key = lock_key(cell)
            if key is None or not is_shell_cell(key.split("@")[0]):
                continue
        elif not is_shell_cell(name):
            continue
        group = macro_members(ctx, cell) if cell.type in LOGIC_TYPES else [cell]
        done.update(member.name for member in group)
        entries = [(member, lock.get(lock_key(member) or "")) for member in group]
        if any(entry is None or entry[0] != member.type for member, entry in entries):
            unmatched += len(group)
            continue
        sites = [site for _, (_, site) in entries]
        if not all(ctx.checkBelAvail(site) for site in sites):
            refused += len(group)
            continue

        # a macro is bound whole or not at all, and a site whose slice becomes illegal is given back
        for member, (_, site) in entries:
            ctx.bindBel(site, member, STRENGTH_USER)
        if all(ctx.isBelLocationValid(site, False) for site in sites):
            bound += len(group)
        else:
            for site in sites:
                ctx.unbindBel(site)
            refused += len(group)
    print(f"floorplan: {bound} shell cells bound from {path}, {unmatched} not in it or of another type, "
          f"{refused} refused (site taken or slice illegal)")


def main(ctx):
    capacity = build_regions(ctx)
    wanted = assign(ctx)
    if os.environ.get("FLOORPLAN_SHELL_ONLY") == "1":
        wanted = {name: region for name, region in wanted.items() if region != CORE}
    need = {region: {kind: 0 for kind in LOGIC_TYPES} for region in capacity}
    for name, region in wanted.items():
        ctx.constrainCellToRegion(name, region)
        need[region][ctx.cells[name].type] += 1

    lines = ["region             LUT4 need/have    FF need/have      RAMW need/have   EBR need/have"]
    overflow = []
    for region in capacity:
        row = [f"{region:18}"]
        for kind in LOGIC_TYPES:
            row.append(f"{need[region][kind]:7}/{capacity[region][kind]:<7}")
            if need[region][kind] > capacity[region][kind]:
                overflow.append(f"{region} {kind}")
        lines.append(" ".join(row))
    report = "\n".join(lines)
    print(report)
    if os.environ.get("FLOORPLAN_REPORT"):
        with open(os.environ["FLOORPLAN_REPORT"], "w") as f:
            f.write(report + "\n")
    if overflow:
        raise RuntimeError("floorplan: regions over capacity: " + ", ".join(overflow))

    if os.environ.get("FLOORPLAN_LOCK_IN"):
        apply_lock(ctx, os.environ["FLOORPLAN_LOCK_IN"])


# nextpnr runs this file with ctx defined, the scripts import it for the unit table
if "ctx" in globals():
    main(ctx)
