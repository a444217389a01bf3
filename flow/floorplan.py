import os
import re

# nextpnr passes no arguments to a hook, so the settings come from the
# environment: FLOORPLAN_LOCK_IN names the shell lock to bind, and
# FLOORPLAN_LINK_SIDES=1 keeps each link side at its own edge in the
# placement that the lock is written from

# inclusive tile rectangles (x0, y0, x1, y1) beside each side's link pins and edge clock
RIGHT_LINK_AREA = (110, 44, 124, 80)
RIGHT_LINK_CELLS = re.compile(r"^shell\.(link\.right\.|link\.return_tx\.|clocks\.link_r_)")
LEFT_LINK_AREA = (2, 44, 16, 80)
LEFT_LINK_CELLS = re.compile(r"^shell\.(link\.left\.|clocks\.link_l_)")
LINK_SIDES = (("left_link", LEFT_LINK_AREA, LEFT_LINK_CELLS), ("right_link", RIGHT_LINK_AREA, RIGHT_LINK_CELLS))

SHELL_INSTANCE = "shell."
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# carry cells that the packer adds and names itself
FEED = re.compile(r"^\$nextpnr_CCU2C_\d+\$")

# logic site of a slice half (X60/Y79/SLICEC.K0, X60/Y79/SLICEC.FF1)
SLICE_SITE = re.compile(r"^(X\d+/Y\d+/SLICE[A-D])\.(K|FF)([01])$")


def is_shell_cell(name):
    """Cells of the shell instance, the pads and I/O logic of the ports, and the global buffers."""
    return name.startswith(SHELL_INSTANCE) or "$tr_io" in name or name.startswith("$gbuf$")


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


def driver(cell, port_name):
    if port_name not in cell.ports:
        return None
    net = cell.ports[port_name].net
    if net is None or net.driver.cell is None:
        return None
    return net.driver.cell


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


def keep_link_sides(ctx):
    for region, (x0, y0, x1, y1), pattern in LINK_SIDES:
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        constrained = 0
        for name, cell in ctx.cells:
            if cell.type not in LOGIC_TYPES:
                continue
            key = lock_key(cell)
            if key is None or not pattern.search(key.split("@")[0]):
                continue
            ctx.constrainCellToRegion(name, region)
            constrained += 1
        print(f"floorplan: {constrained} {region.replace('_', ' ')} cells kept in x {x0} to {x1}, y {y0} to {y1}")


def read_lock(path):
    lock = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 3:
                raise RuntimeError(f"floorplan: {path}:{number}: expected name, type and site")
            lock[fields[0]] = (fields[1], fields[2])
    if not lock:
        raise RuntimeError(f"floorplan: {path} holds no cells")
    return lock


def apply_lock(ctx, path):
    lock = read_lock(path)
    done = set()
    bound = 0
    unmatched = []
    refused = []
    for name, cell in ctx.cells:
        if name in done or cell.bel:
            continue
        key = lock_key(cell)
        if key is None:
            if FEED.search(name):
                continue
            key = name
        if not is_shell_cell(key.split("@")[0]):
            continue
        group = macro_members(ctx, cell) if cell.type in LOGIC_TYPES else [cell]
        done.update(member.name for member in group)
        entries = [(member, lock.get(lock_key(member) or "")) for member in group]
        if any(entry is None or entry[0] != member.type for member, entry in entries):
            unmatched.append(name)
            continue
        sites = [site for _, (_, site) in entries]
        if not all(ctx.checkBelAvail(site) for site in sites):
            refused.append(name)
            continue

        # a macro is bound whole or not at all, and a site whose slice becomes illegal is given back
        for member, (_, site) in entries:
            ctx.bindBel(site, member, STRENGTH_USER)
        if all(ctx.isBelLocationValid(site, False) for site in sites):
            bound += len(group)
        else:
            for site in sites:
                ctx.unbindBel(site)
            refused.append(name)
    print(f"floorplan: {bound} shell cells bound from {path}, {len(unmatched)} groups not in it or of another "
          f"type, {len(refused)} refused (site taken or slice illegal)")
    if unmatched or refused:
        first = (unmatched + refused)[0]
        raise RuntimeError(f"floorplan: the shell lock does not fit this netlist, first {first}")
    bind_partners(ctx)
    move_data_to_bypass(ctx)


def slice_half(bel):
    match = SLICE_SITE.match(str(bel))
    return (match.group(1), match.group(3)) if match else None


def bind_partners(ctx):
    """Bind every core cell that shares a slice half with a locked shell cell through a DI pin."""

    # The packer ties a flip-flop whose DI comes from a LUT to that LUT's slice half, and the
    # static placer leaves the flip-flop without a site when only the LUT is bound. Both are
    # therefore bound together, on the half that the lock gives the shell cell.
    pairs = []
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF":
            continue
        lut = driver(cell, "DI")
        if lut is None or lut.type != "TRELLIS_COMB":
            continue
        if bool(lut.bel) == bool(cell.bel):
            continue
        if lut.bel:
            pairs.append((cell, lut.bel, "FF"))
        else:
            pairs.append((lut, cell.bel, "K"))

    bound = []
    for cell, partner_site, kind in pairs:
        if cell.bel:
            continue
        half = slice_half(partner_site)
        if half is None:
            raise RuntimeError(f"floorplan: {cell.name} shares a slice with a cell at {partner_site}")
        site = f"{half[0]}.{kind}{half[1]}"
        if not ctx.checkBelAvail(site):
            raise RuntimeError(f"floorplan: {site} for {cell.name} is taken")
        ctx.bindBel(site, cell, STRENGTH_USER)
        if not ctx.isBelLocationValid(site, False):
            raise RuntimeError(f"floorplan: {cell.name} makes the slice at {site} illegal")
        bound.append(f"{cell.name} at {site}")
    for line in bound:
        print(f"floorplan: slice partner {line}")
    print(f"floorplan: {len(bound)} slice partners of shell cells bound")


def move_data_to_bypass(ctx):
    """Feed a bound flip-flop through M where its DI source is bound in another slice half."""

    # The packer gives DI to one of the flip-flops on a LUT output, and which one can differ
    # between the variants (shell.sdram.retention[1].fifo.wr_pointer_after[6]). DI can only be
    # reached from its own slice half, so a flip-flop that the lock puts elsewhere takes the same
    # net on M (SD 0), which is reached through the general routing.
    moved = []
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or not cell.bel:
            continue
        lut = driver(cell, "DI")
        if lut is None or not lut.bel or slice_half(lut.bel) == slice_half(cell.bel):
            continue
        if "M" in cell.ports and cell.ports["M"].net is not None:
            raise RuntimeError(f"floorplan: {name} at {cell.bel} takes DI from {lut.name} at {lut.bel} "
                               f"and its M is in use")
        net = cell.ports["DI"].net.name
        ctx.disconnectPort(name, "DI")
        if "M" not in cell.ports:
            cell.addInput("M")
        ctx.connectPort(net, name, "M")
        cell.setParam("SD", "0")
        moved.append(f"{name} at {cell.bel} from {lut.name} at {lut.bel}")
    for line in moved:
        print(f"floorplan: data on M for {line}")
    print(f"floorplan: {len(moved)} flip-flops moved from DI to M")


def main(ctx):
    if os.environ.get("FLOORPLAN_LINK_SIDES") == "1":
        keep_link_sides(ctx)
    if os.environ.get("FLOORPLAN_LOCK_IN"):
        apply_lock(ctx, os.environ["FLOORPLAN_LOCK_IN"])


# nextpnr runs this file with ctx defined, the scripts import it for the names
if "ctx" in globals():
    main(ctx)
