# With the shell lock bound, the static placer of nextpnr-ecp5 0.11.1 can end
# with a few core flip-flops unplaced, and the router then stops on an
# assertion (bel != BelId()). A flip-flop that takes its data from a LUT must
# sit in that LUT's slice half, so it goes beside its LUT, and an unlocked LUT
# may move with it. A locked shell cell is never moved, and a cell that finds
# no legal site stops the run.

import re


def driving_lut(cell):
    if cell.type != "TRELLIS_FF" or "DI" not in cell.ports or cell.ports["DI"].net is None:
        return None
    lut = cell.ports["DI"].net.driver.cell
    if lut is None or lut.type != "TRELLIS_COMB" or not lut.bel:
        return None
    return lut


def location(bel):
    match = re.match(r"^X(\d+)/Y(\d+)/(SLICE[A-D])\.(K|FF)([01])$", str(bel))
    return (int(match.group(1)), int(match.group(2)), match.group(3), match.group(5)) if match else None


def movable(cell):
    return cell.belStrength in (STRENGTH_WEAK, STRENGTH_STRONG)


def try_bind(pairs):
    """Bind (cell, site) pairs, keeping them only if every site stays legal."""
    bound = []
    for cell, site in pairs:
        if not ctx.checkBelAvail(site):
            break
        ctx.bindBel(site, cell, STRENGTH_WEAK)
        bound.append(site)
    if len(bound) == len(pairs) and all(ctx.isBelLocationValid(site, False) for site in bound):
        return True
    for site in bound:
        ctx.unbindBel(site)
    return False


def place_with_lut(cell, lut, free, depth):
    """Put the flip-flop beside its LUT, moving unlocked flip-flops out of that slice if they conflict."""
    x, y, slice_name, index = location(lut.bel)
    site = f"X{x}/Y{y}/{slice_name}.FF{index}"
    if try_bind([(cell, site)]):
        return f"beside its LUT at {site}"
    if depth >= 2:
        return None

    # flip-flops of one slice share their clock, set/reset and enable, so unlocked ones make room
    evicted = []
    for other in (f"X{x}/Y{y}/{slice_name}.FF0", f"X{x}/Y{y}/{slice_name}.FF1"):
        occupant = ctx.getBoundBelCell(other)
        if occupant is not None and movable(occupant):
            ctx.unbindBel(other)
            evicted.append((occupant, other))
    if evicted and try_bind([(cell, site)]):
        for occupant, _ in evicted:
            place(occupant, free, depth + 1)
        return f"beside its LUT at {site}, moving {', '.join(o.name for o, _ in evicted)}"
    for occupant, other in evicted:
        ctx.bindBel(other, occupant, STRENGTH_WEAK)

    # a LUT that is not locked can move with the flip-flop to the nearest free slice half
    if not movable(lut):
        return None
    old = lut.bel
    candidates = []
    for bel in free.get("TRELLIS_FF", []):
        spot = location(bel)
        if spot is not None and ctx.checkBelAvail(bel):
            candidates.append((abs(spot[0] - x) + abs(spot[1] - y), spot))
    candidates.sort()
    for _, (fx, fy, fslice, findex) in candidates[:2000]:
        comb = f"X{fx}/Y{fy}/{fslice}.K{findex}"
        if not ctx.checkBelAvail(comb):
            continue
        ctx.unbindBel(old)
        if try_bind([(lut, comb), (cell, f"X{fx}/Y{fy}/{fslice}.FF{findex}")]):
            return f"with its LUT {lut.name} at X{fx}/Y{fy}/{fslice}"
        ctx.bindBel(old, lut, STRENGTH_WEAK)
    return None


def place(cell, free, depth=0):
    lut = driving_lut(cell)
    if lut is not None:
        where = place_with_lut(cell, lut, free, depth)
        if where is None:
            raise RuntimeError(f"place_leftovers: no legal site beside {lut.name} for {cell.name}")
        print(f"place_leftovers: {cell.name} placed {where}")
        return
    for bel in free.get(cell.type, []):
        if try_bind([(cell, bel)]):
            print(f"place_leftovers: {cell.name} ({cell.type}) placed at {bel}")
            return
    raise RuntimeError(f"place_leftovers: no free site for {cell.name} ({cell.type})")


missing = []
for name, cell in ctx.cells:
    if not cell.bel:
        missing.append(name)
print(f"place_leftovers: {len(missing)} cells without a site after placement")

free = {}
if missing:
    for bel in ctx.getBels():
        if ctx.checkBelAvail(bel):
            free.setdefault(ctx.getBelType(bel), []).append(bel)

for name in missing:
    place(ctx.cells[name], free)
