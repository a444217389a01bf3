import re

# A placed design loaded with --no-pack keeps no clock constraints, because
# nextpnr puts them on the nets before the global buffers and derives the link
# side clocks while packing. Put them on the global nets again from the LPF.
LPF = "constraints/plasencia.lpf"
DERIVED = {"shell.link.left.sclk": 150.0, "shell.link.sclk_right": 150.0}

frequency = dict(DERIVED)
with open(LPF) as f:
    for line in f:
        match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHz', line)
        if match:
            frequency[match.group(1)] = float(match.group(2))

constrained = []
for name, net in ctx.nets:
    match = re.match(r"^\$glbnet\$(.+?)(\$TRELLIS_IO_IN)?$", name)
    if match and match.group(1) in frequency:
        ctx.addClock(name, frequency[match.group(1)])
        constrained.append(name)
print(f"placed_clocks: {len(constrained)} global clock nets constrained")
