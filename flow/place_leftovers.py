# The static placer of nextpnr-ecp5 0.11.1 can leave a cell without a site and say nothing, and the
# router then stops on an assertion (bel != BelId()). The run is stopped here instead, with the cells
# named. A flip-flop whose DI comes from a LUT that is bound alone is the known case.

missing = []
for name, cell in ctx.cells:
    if not cell.bel:
        missing.append(f"{name} ({cell.type})")

print(f"place_leftovers: {len(missing)} cells without a site after placement")
for line in missing[:20]:
    print(f"place_leftovers: no site for {line}")
if missing:
    raise RuntimeError(f"place_leftovers: {len(missing)} cells were not placed, first {missing[0]}")
