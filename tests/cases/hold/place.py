# the gate sits far from the register pair, so the gated clock reaches the
# capture register long after the data from its neighbour
sites = {
    "launch_TRELLIS_FF_Q": "X20/Y40/SLICEA.FF0",
    "q_TRELLIS_FF_Q": "X21/Y40/SLICEA.FF0",
    "clk_capture_LUT4_Z": "X100/Y80/SLICEA.K0",
}

for name in ("launch_TRELLIS_FF_Q", "q_TRELLIS_FF_Q"):
    if name not in ctx.cells:
        raise RuntimeError(f"place.py: cell {name} not in the netlist")

for name, site in sites.items():
    if name in ctx.cells:
        ctx.bindBel(site, ctx.cells[name], STRENGTH_USER)
        print(f"place.py: {name} bound to {site}")
