import os

# binds the locked cells and nothing else, as the first shell lock did, so a core flip-flop in the
# slice half of a locked LUT is left to the placer
for line in open(os.environ["FLOORPLAN_LOCK_IN"]):
    name, kind, site = line.split()
    if name in ctx.cells:
        ctx.bindBel(site, ctx.cells[name], STRENGTH_USER)
