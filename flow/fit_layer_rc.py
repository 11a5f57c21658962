#!/usr/bin/env python3
# Layer capacitance fit from a routed database
import re
import sys

import numpy as np

if len(sys.argv) != 3:
    sys.exit("usage: flow/fit_layer_rc.py ROUTED.def EXTRACTED.spef")
def_file, spef_file = sys.argv[1], sys.argv[2]

layers = ["Metal2", "Metal3", "Metal4", "Metal5"]
platform = np.array([1.69121e-4, 1.82832e-4, 1.66454e-4, 8.57431e-5])
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
segment = re.compile(r"(?:\+ ROUTED|NEW)\s+(Metal\d)\s+(?:\d+\s+)?(.*)")


def plain(name):
    return name.replace("\\", "")


# sum the routed length of each net by layer
print(f"fit: reading {def_file}")
lengths = {}
with open(def_file) as stream:
    in_nets = False
    net = None
    for line in stream:
        if line.startswith("NETS"):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            net = plain(text.split()[1])
            lengths[net] = np.zeros(len(layers))
            continue
        match = segment.match(text)
        if not match or net is None or match.group(1) not in layers:
            continue
        points = point.findall(match.group(2).split("RECT")[0])
        if len(points) < 2:
            continue
        x0, y0 = float(points[0][0]), float(points[0][1])
        x1 = x0 if points[1][0] == "*" else float(points[1][0])
        y1 = y0 if points[1][1] == "*" else float(points[1][1])
        lengths[net][layers.index(match.group(1))] += (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
if not lengths:
    sys.exit("fit: no routed nets found")

# read the total wire capacitance of each net
print(f"fit: reading {spef_file}")
names = {}
capacitance = {}
with open(spef_file) as stream:
    in_map = False
    for line in stream:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
                continue
            if line.strip():
                in_map = False
        if line.startswith("*D_NET"):
            _, key, value = line.split()[:3]
            capacitance[plain(names.get(key, key))] = float(value)
if not capacitance:
    sys.exit("fit: no nets found in the SPEF")

# Fit signal nets of 20 um and more. Clock nets are left out, because they carry a rule of their own.
rows = []
values = []
for net, length in lengths.items():
    if net not in capacitance or length.sum() < 20 or "clk" in net or "clock" in net:
        continue
    rows.append(length)
    values.append(capacitance[net])
if len(rows) < 1000:
    sys.exit(f"fit: only {len(rows)} nets matched between the DEF and the SPEF")
rows = np.array(rows)
values = np.array(values)
fitted, *_ = np.linalg.lstsq(rows, values, rcond=None)

# report the fit against the platform's values
print(f"fit: {len(values)} nets, routed um by layer " + ", ".join(f"{layer} {total:.0f}" for layer, total in zip(layers, rows.sum(0))))
for layer, old, new in zip(layers, platform, fitted):
    print(f"fit: {layer} platform {old:.3e} pF/um, fitted {new:.3e} pF/um")
long_nets = rows.sum(1) > 300
for label, model in (("platform", platform), ("fitted", fitted)):
    ratio = rows @ model / values
    print(f"fit: {label:8s} estimate over extraction, median {np.median(ratio):.2f}, total {(rows @ model).sum() / values.sum():.2f}, "
          f"nets over 300 um median {np.median(ratio[long_nets]):.2f} ({long_nets.sum()} nets)")
