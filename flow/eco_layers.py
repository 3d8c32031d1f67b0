#!/usr/bin/env python3
"""Layers of the ECO's nets"""

import re
import sys


def net_layers(def_path, names):
    layers = {}
    inside = False
    current = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                continue
            if current not in names:
                continue
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", line):
                layers.setdefault(current, set()).add(layer)
            for lower, upper in re.findall(r"\)\s+VIA(\d)(\d)\w*", line):
                layers.setdefault(current, set()).add(f"V{lower}")
    return layers


def main():
    def_path, report_path = sys.argv[1:3]
    names = set()
    with open(report_path) as handle:
        for line in handle:
            match = re.match(r"\d+ nets to route again: (.*)", line)
            if match:
                names.update(name.strip() for name in match.group(1).split(","))
    if not names:
        raise SystemExit(f"eco layers: no rerouted nets in {report_path}")
    layers = net_layers(def_path, names)
    missing = sorted(names - set(layers))
    by_layer = {}
    for net, used in layers.items():
        for layer in used:
            by_layer.setdefault(layer, []).append(net)
    print(f"eco layers: {len(layers)} of the {len(names)} rerouted nets carry wires in {def_path}")
    for layer in sorted(by_layer):
        print(f"eco layers: {layer:8} {len(by_layer[layer]):3} nets")
    if missing:
        print(f"eco layers: no wires on {', '.join(missing)}")


if __name__ == "__main__":
    main()
