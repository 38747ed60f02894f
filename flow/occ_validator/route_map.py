#!/usr/bin/env python3
# ============================================================================
# route_map.py : demand maps of the top's global route
# ============================================================================
"""Bin the guides of the top's global route into demand maps.

Each guide box on a routing layer that spans several gcells in the layer's
direction counts one track on every gcell edge inside it. The share of a
gcell is the demand on its edges in one direction, over the tracks that the
layers of that direction offer there at their pitch, less the router's 25%
reserve. Supply wires are not taken off, so the maps show the demand against
the open grid of tracks; the router's own overflow report names the edges
that ran short. Banks close M2 to M6. The script writes two pictures
(east-west and north-south layers) and prints the demand at the strip's
busiest cut and on M7 over the north banks.
"""

import argparse
import subprocess
import sys

import numpy

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
RESERVE = 0.25
BANK_W, BANK_H = 138.024, 115.56


def read_def_banks(path):
    banks = []
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if " occ_bank " in line and ("FIXED" in line or "PLACED" in line):
                words = line.split()
                at = words.index("(")
                x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                banks.append((words[1], x, y))
            if line.startswith("DIEAREA"):
                words = line.split()
                die = (float(words[6]) / units, float(words[7]) / units)
    return banks, die


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("--picture", required=True, help="PNG stem; _ew and _ns are added")
    parser.add_argument("--strip", type=float, default=245.16, help="south edge of the strip (um)")
    args = parser.parse_args()

    banks, (die_w, die_h) = read_def_banks(args.def_file)
    if len(banks) != 8:
        sys.exit(f"route map: {len(banks)} banks in {args.def_file}, expected 8")

    rows = []
    with open(args.guides) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                sys.exit(f"route map: unparsed line: {line.strip()}")
            if words[0] in PITCH:
                rows.append((words[0], *map(float, words[1:])))
    if not rows:
        sys.exit("route map: no guides on routing layers")

    # Gcell size from the single-gcell boxes.
    sizes = [round(r[3] - r[1], 3) for r in rows if r[0] == "M2"]
    gcell = max(set(sizes), key=sizes.count)
    cols, lines = int(numpy.ceil(die_w / gcell)), int(numpy.ceil(die_h / gcell))
    usage = {layer: numpy.zeros((lines, cols)) for layer in PITCH}
    m7_cross = []
    north = [b for b in banks if b[2] > 100.0]
    m7_line = north[0][2] + BANK_H / 2
    crossings = {layer: numpy.zeros(cols + 1) for layer in HORIZONTAL}
    for layer, x0, y0, x1, y1 in rows:
        i0, i1 = int(round(x0 / gcell)), int(round(x1 / gcell)) - 1
        j0, j1 = int(round(y0 / gcell)), int(round(y1 / gcell)) - 1
        if layer in HORIZONTAL and i1 > i0:
            usage[layer][j0:j1 + 1, i0:i1 + 1] += 1
            if y0 >= args.strip:
                crossings[layer][i0 + 1] += 1
                crossings[layer][i1 + 1] -= 1
        if layer in VERTICAL and j1 > j0:
            usage[layer][j0:j1 + 1, i0:i1 + 1] += 1
            if layer == "M7" and y0 < m7_line < y1:
                m7_cross.append((x0 + x1) / 2)

    # Open tracks per gcell and direction.
    inside = numpy.zeros((lines, cols), dtype=bool)
    for _, bx, by in banks:
        inside[int(by / gcell):int((by + BANK_H) / gcell), int(bx / gcell):int((bx + BANK_W) / gcell)] = True
    def share(layers):
        demand = sum(usage[layer] for layer in layers)
        tracks = numpy.zeros((lines, cols))
        for layer in layers:
            open_tracks = numpy.full((lines, cols), gcell / PITCH[layer] * (1 - RESERVE))
            if layer != "M7":
                open_tracks[inside] = 0.0
            tracks += open_tracks
        with numpy.errstate(divide="ignore", invalid="ignore"):
            return numpy.where(tracks > 0, demand / tracks, numpy.where(demand > 0, 9.9, 0.0))

    for name, layers in (("ew", HORIZONTAL), ("ns", VERTICAL)):
        ratio = share(layers)
        picture(ratio, inside, f"{args.picture}_{name}")
        strip = ratio[int(args.strip / gcell):, :]
        print(f"{name}: gcells of the strip over 80% {numpy.mean(strip > 0.8) * 100:.2f}%, "
              f"over 100% {numpy.mean(strip > 1.0) * 100:.2f}%, highest {strip.max() * 100:.0f}%")

    # Wires across each vertical cut through the strip, at gcell edges.
    profile = {layer: numpy.cumsum(crossings[layer]) for layer in HORIZONTAL}
    total = sum(profile.values())
    busiest = int(numpy.argmax(total))
    usable = sum((die_h - args.strip) / PITCH[layer] * (1 - RESERVE) for layer in HORIZONTAL)
    print(f"busiest cut x = {busiest * gcell:.1f} um: "
          + ", ".join(f"{layer} {int(profile[layer][busiest])}" for layer in HORIZONTAL)
          + f", {int(total[busiest])} in all, {usable:.0f} tracks at the reserve "
          f"({total[busiest] / usable * 100:.0f}%)")
    m7_cross = numpy.array(m7_cross)
    for name, bx, by in sorted(north, key=lambda b: b[1]):
        over = m7_cross[(m7_cross >= bx) & (m7_cross < bx + BANK_W)]
        window = max(numpy.sum((over >= x) & (over < x + 5.0)) for x in numpy.arange(bx, bx + BANK_W - 5.0, 0.5))
        tracks = BANK_W / PITCH["M7"]
        print(f"M7 over {name} at y = {m7_line:.1f} um: {len(over)} wires, {tracks:.0f} tracks "
              f"({len(over) / tracks * 100:.0f}%), busiest 5 um {window} of {5.0 / PITCH['M7']:.0f}")


def picture(ratio, inside, stem, scale=3):
    # Blue (empty) through green and yellow to red (full); white over 100%.
    stops = numpy.array([[0.0, 0, 0, 128], [0.4, 0, 160, 255], [0.6, 0, 200, 0],
                         [0.8, 255, 220, 0], [1.0, 220, 0, 0]])
    value = numpy.clip(ratio, 0, 1.0)
    rgb = numpy.stack([numpy.interp(value, stops[:, 0], stops[:, c]) for c in (1, 2, 3)], axis=-1)
    rgb[ratio > 1.0] = (255, 255, 255)
    rgb[inside & (ratio == 0)] = (70, 70, 70)
    rgb = numpy.flipud(rgb).astype(numpy.uint8)
    rgb = rgb.repeat(scale, axis=0).repeat(scale, axis=1) if scale > 1 else rgb
    height, width, _ = rgb.shape
    ppm = f"{stem}.ppm"
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        handle.write(rgb.tobytes())
    subprocess.run(["convert", ppm, "-resize", "1280x", f"{stem}.png"], check=True)


if __name__ == "__main__":
    main()
