#!/usr/bin/env python3
"""Put the shell netlist into a variant netlist that holds the shell as a black box."""
import argparse
import json
import sys

SHELL = "plasencia_shell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True, help="netlist of the top level and core, shell as black box")
    parser.add_argument("--shell", required=True, help="netlist of the shell alone")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.variant) as f:
        design = json.load(f)
    with open(args.shell) as f:
        shell = json.load(f)

    box = design["modules"].get(SHELL)
    if box is None or box.get("attributes", {}).get("blackbox") is None:
        sys.exit(f"merge_shell: {args.variant} has no black box {SHELL}")
    tops = [name for name, module in design["modules"].items() if "top" in module.get("attributes", {})]
    if len(tops) != 1:
        sys.exit(f"merge_shell: {args.variant} has {len(tops)} top modules")
    users = [cell for cell in design["modules"][tops[0]]["cells"].values() if cell["type"] == SHELL]
    if len(users) != 1:
        sys.exit(f"merge_shell: {tops[0]} instantiates {SHELL} {len(users)} times")

    body = shell["modules"].get(SHELL)
    if body is None:
        sys.exit(f"merge_shell: {args.shell} has no module {SHELL}")
    others = [name for name, module in shell["modules"].items()
              if name != SHELL and module.get("attributes", {}).get("blackbox") is None]
    if others:
        sys.exit(f"merge_shell: {args.shell} is not flat, it also defines {others[0]}")

    # the black box and the netlist must agree on every port and its width
    box_ports = {name: (port["direction"], len(port["bits"])) for name, port in box["ports"].items()}
    body_ports = {name: (port["direction"], len(port["bits"])) for name, port in body["ports"].items()}
    if box_ports != body_ports:
        differing = sorted(set(box_ports.items()) ^ set(body_ports.items()))
        sys.exit(f"merge_shell: ports of {SHELL} differ, first {differing[0]}")

    body = dict(body)
    body["attributes"] = {key: value for key, value in body.get("attributes", {}).items() if key != "top"}
    design["modules"][SHELL] = body
    with open(args.output, "w") as f:
        json.dump(design, f)
    print(f"merge_shell: {len(body['cells'])} shell cells and "
          f"{len(design['modules'][tops[0]]['cells']) - 1} top-level cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
