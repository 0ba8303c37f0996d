#!/usr/bin/env python3
"""Place the spare-cell clusters over the routed layout."""
import argparse
import re
import sys

import numpy as np

BIN_UM = 5.0

# CLUSTER MIX
GATES = [
    ("inv1", "sg13g2_inv_1"), ("inv2", "sg13g2_inv_2"), ("buf1", "sg13g2_buf_1"), ("buf4", "sg13g2_buf_4"),
    ("nand2", "sg13g2_nand2_1"), ("nor2", "sg13g2_nor2_1"), ("a21oi", "sg13g2_a21oi_1"),
    ("o21ai", "sg13g2_o21ai_1"), ("xnor2", "sg13g2_xnor2_1"),
]
FLOP = ("flop", "sg13g2_sdfrbpq_1")
TIE = "sg13g2_tielo"
TIE_FANOUT = 8


def read_lef(paths):
    sizes, blocks, inputs = {}, set(), {}
    for path in paths:
        macro, pin, direction, use = None, None, None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    inputs[macro] = 0
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if direction == "INPUT" and use == "SIGNAL":
                        inputs[macro] += 1
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks, inputs


def read_def(path):
    components, blockages, regions, rows = [], [], [], []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    rect = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    section = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("BLOCKAGES "):
                section = "blockages"
            elif line.startswith("REGIONS "):
                section = "regions"
            elif line.startswith("END "):
                if line.startswith("END COMPONENTS"):
                    break
                section = None
            elif section == "components" and line.lstrip().startswith("-"):
                match = component.match(line)
                if not match:
                    sys.exit(f"cannot read component line: {line.strip()}")
                name, master, _, x, y, orient = match.groups()
                components.append((name, master, int(x) / 1000.0, int(y) / 1000.0, orient))
            elif section in ("blockages", "regions"):
                match = rect.search(line)
                if match and ("PLACEMENT" in line or section == "regions"):
                    box = [int(value) / 1000.0 for value in match.groups()]
                    (blockages if section == "blockages" else regions).append(box)
    if not components or not rows:
        sys.exit("the DEF has no components or no rows")
    return components, blockages, regions, rows


def diamond(radius):
    span = np.arange(-radius, radius + 1)
    return (np.abs(span)[:, None] + np.abs(span)[None, :] <= radius).astype(float)


def fft_length(length):
    # The smallest length of at least the given one with no prime factor above 5, where the FFT is fastest
    best = None
    power2 = 1
    while power2 < 2 * length:
        power3 = power2
        while power3 < 2 * length:
            power5 = power3
            while power5 < length:
                power5 *= 5
            best = power5 if best is None else min(best, power5)
            power3 *= 3
        power2 *= 2
    return best


KERNEL_SPECTRA = {}


def coverage(mask, kernel):
    # Sum of mask over the kernel centred on every bin, by FFT. Any transform length of at least the mask's plus the
    # kernel's less one gives the same linear convolution; the kernel's spectrum is reused for each length.
    radius = kernel.shape[0] // 2
    shape = (fft_length(mask.shape[0] + 2 * radius), fft_length(mask.shape[1] + 2 * radius))
    key = (kernel.shape, kernel.tobytes(), shape)
    if key not in KERNEL_SPECTRA:
        KERNEL_SPECTRA[key] = np.fft.rfft2(kernel, shape)
    spectrum = np.fft.rfft2(mask, shape) * KERNEL_SPECTRA[key]
    full = np.fft.irfft2(spectrum, shape)
    return np.rint(full[radius:radius + mask.shape[0], radius:radius + mask.shape[1]])


DIAMONDS = {}


def reach_mask(shape, place, radius):
    # For a place on the grid, a view into one large diamond for each shape and radius, shifted to the place
    row, column = place
    if not (0 <= row < shape[0] and 0 <= column < shape[1]):
        rows, cols = np.ogrid[:shape[0], :shape[1]]
        return np.abs(rows - row) + np.abs(cols - column) <= radius
    key = (shape, radius)
    if key not in DIAMONDS:
        rows, cols = np.ogrid[-shape[0]:shape[0], -shape[1]:shape[1]]
        DIAMONDS[key] = np.abs(rows) + np.abs(cols) <= radius
    return DIAMONDS[key][shape[0] - row:2 * shape[0] - row, shape[1] - column:2 * shape[1] - column]


PLACES = {}


def nearest(candidates, place, limit):
    key = id(candidates)
    if key not in PLACES or PLACES[key][0] is not candidates:
        PLACES[key] = (candidates, np.nonzero(candidates))
    lines, columns = PLACES[key][1]
    distance = np.abs(lines - place[0]) + np.abs(columns - place[1])
    if distance.size == 0 or distance.min() > limit:
        return None
    index = int(np.argmin(distance))
    return int(lines[index]), int(columns[index])


def lattice_cover(targets, candidates, radius, step):
    # Diamonds of Manhattan radius r centred on the points (a r, b r) with a + b even tile the plane, so the cover
    # starts from that lattice, each point moved to the nearest free place, and fills what the moves left open.
    best = None
    for row_offset in range(0, radius, step):
        for column_offset in range(0, radius, step):
            chosen = []
            for a in range(-1, targets.shape[0] // radius + 2):
                for b in range(-1, targets.shape[1] // radius + 2):
                    if (a + b) % 2:
                        continue
                    place = (row_offset + a * radius, column_offset + b * radius)
                    if not np.any(targets & reach_mask(targets.shape, place, radius)):
                        continue
                    moved = nearest(candidates[0], place, radius // 2) or nearest(candidates[1], place, radius // 2)
                    if moved is not None and moved not in chosen:
                        chosen.append(moved)
            chosen = prune(targets, fill(targets, candidates, radius, chosen), radius)
            if best is None or len(chosen) < len(best):
                best = chosen
    return improve(targets, candidates, radius, best)


def improve(targets, candidates, radius, chosen, rounds=60):
    # Take out a place and its two nearest, fill greedily and prune; keep the result unless it is larger
    generator = np.random.default_rng(12)
    for _ in range(rounds):
        centre = chosen[generator.integers(len(chosen))]
        order = sorted(chosen, key=lambda place: abs(place[0] - centre[0]) + abs(place[1] - centre[1]))
        trial = [place for place in chosen if place not in order[:3]]
        trial = prune(targets, fill(targets, candidates, radius, trial), radius)
        if len(trial) <= len(chosen):
            chosen = trial
    return chosen


def fill(targets, candidates, radius, chosen):
    kernel = diamond(radius)
    uncovered = targets.astype(float)
    for place in chosen:
        uncovered[reach_mask(targets.shape, place, radius)] = 0
    while uncovered.sum() > 0:
        reach = coverage(uncovered, kernel)
        score = np.where(candidates[0], reach, -1.0)
        best = np.unravel_index(np.argmax(score), score.shape)
        if score[best] <= 0:
            score = np.where(candidates[1], reach, -1.0)
            best = np.unravel_index(np.argmax(score), score.shape)
        if score[best] <= 0:
            sys.exit(f"{int(uncovered.sum())} logic bins cannot be reached from any candidate place")
        chosen.append((int(best[0]), int(best[1])))
        uncovered[reach_mask(targets.shape, best, radius)] = 0
    return chosen


def prune(targets, chosen, radius):
    # Drop a place whose bins all lie within reach of the others, last chosen first
    rows, cols = np.ogrid[:targets.shape[0], :targets.shape[1]]
    reach = [(np.abs(rows - r) + np.abs(cols - c) <= radius) & targets for r, c in chosen]
    counts = np.sum(reach, axis=0)
    kept = list(range(len(chosen)))
    for index in reversed(range(len(chosen))):
        if np.all(counts[reach[index]] >= 2):
            counts = counts - reach[index]
            kept.remove(index)
    return [chosen[index] for index in kept]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--cluster-um", type=float, default=200.0)
    parser.add_argument("--flop-um", type=float, default=400.0)
    parser.add_argument("--margin-um", type=float, default=5.0)
    parser.add_argument("--flop-margin-um", type=float, default=30.0)
    args = parser.parse_args()

    sizes, blocks, inputs = read_lef(args.lefs)
    components, blockages, regions, rows = read_def(args.def_file)
    core_x0 = min(row[0] for row in rows) / 1000.0
    core_y0 = min(row[1] for row in rows) / 1000.0
    core_x1 = max(row[0] + row[2] * row[3] for row in rows) / 1000.0
    core_y1 = max(row[1] for row in rows) / 1000.0 + 3.78
    columns = int(np.ceil((core_x1 - core_x0) / BIN_UM))
    lines = int(np.ceil((core_y1 - core_y0) / BIN_UM))

    def to_bin(x, y):
        return (min(lines - 1, max(0, int((y - core_y0) / BIN_UM))),
                min(columns - 1, max(0, int((x - core_x0) / BIN_UM))))

    # LOGIC AND DENSITY
    logic = np.zeros((lines, columns), bool)
    cell_area = np.zeros((lines, columns))
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"{master} of {name} is not in the LEF")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master in blocks:
            macros.append((x, y, x + width, y + height))
            continue
        if master.startswith(("sg13g2_fill_", "sg13g2_decap_")) or name.startswith("spare_"):
            continue
        line, column = to_bin(x + width / 2, y + height / 2)
        logic[line, column] = True
        cell_area[line, column] += width * height

    # KEEP-OUT
    # Clusters stay off the SRAMs and their halos, the pin blockages, the read-register fences and the channels
    # between stacked SRAMs, where the read data and deflection buses pass.
    keep_out = np.zeros((lines, columns), bool)

    def block(x0, y0, x1, y1):
        top, left = to_bin(x0, y0)
        bottom, right = to_bin(x1, y1)
        keep_out[top:bottom + 1, left:right + 1] = True

    for x0, y0, x1, y1 in macros:
        block(x0 - 15, y0 - 15, x1 + 15, y1 + 15)
    for x0, y0, x1, y1 in blockages + regions:
        block(x0 - 10, y0 - 10, x1 + 10, y1 + 10)
    channels = 0
    for index, (ax0, ay0, ax1, ay1) in enumerate(macros):
        for bx0, by0, bx1, by1 in macros[index + 1:]:
            left, right = max(ax0, bx0), min(ax1, bx1)
            gap_low, gap_high = (ay1, by0) if ay1 <= by0 else (by1, ay0)
            if right > left and 0 < gap_high - gap_low <= 80:
                block(left, gap_low, right, gap_high)
                channels += 1
    block(core_x0, core_y0, core_x0 + 10, core_y1)
    block(core_x1 - 10, core_y0, core_x1, core_y1)
    block(core_x0, core_y0, core_x1, core_y0 + 10)
    block(core_x0, core_y1 - 10, core_x1, core_y1)

    # A place needs room: the 40 um square around it below 75% standard-cell area where the layout allows, else
    # below 85%, and below 55% for a flop
    window = coverage(cell_area, np.ones((8, 8))) / (64 * BIN_UM * BIN_UM)
    clear = ~coverage(keep_out.astype(float), np.ones((4, 4))).astype(bool)
    candidates = (clear & (window <= 0.75), clear & (window <= 0.85))

    # CLUSTERS AND FLOPS
    # Distances are Manhattan from the cell's centre to the cluster's centre. The planned reach leaves the margin for
    # the bin size and for the legalizer, which spreads a cluster over a few rows and may take a flop, which needs
    # 16.8 um of free row, some tens of um away.
    gate_radius = int((args.cluster_um - args.margin_um - BIN_UM) / BIN_UM)
    flop_radius = int((args.flop_um - args.flop_margin_um - BIN_UM) / BIN_UM)
    clusters = lattice_cover(logic, candidates, gate_radius, 6)
    flop_candidates = (np.zeros_like(logic), np.zeros_like(logic))
    for line, column in clusters:
        flop_candidates[0][line, column] = window[line, column] <= 0.55
        flop_candidates[1][line, column] = True
    flops = set(lattice_cover(logic, flop_candidates, flop_radius, 12))

    # BUDGET
    gate_area = sum(sizes[master][0] * sizes[master][1] for _, master in GATES)
    gate_inputs = sum(inputs[master] for _, master in GATES)
    gate_ties = -(-gate_inputs // TIE_FANOUT)
    flop_ties = -(-(gate_inputs + inputs[FLOP[1]]) // TIE_FANOUT)
    tie_area = sizes[TIE][0] * sizes[TIE][1]
    flop_area = sizes[FLOP[1]][0] * sizes[FLOP[1]][1]
    count = len(clusters) * (len(GATES) + gate_ties) + len(flops) * (1 + flop_ties - gate_ties)
    area = len(clusters) * (gate_area + gate_ties * tie_area) + len(flops) * (flop_area + (flop_ties - gate_ties) * tie_area)

    with open(args.plan, "w") as plan:
        plan.write("# Generated by flow/spare_plan.py from the routed DEF.\n")
        plan.write(f"# clusters {len(clusters)} flops {len(flops)} cells {count} area_um2 {area:.1f}\n")
        plan.write(f"# gate reach {gate_radius * BIN_UM:.0f} um, flop reach {flop_radius * BIN_UM:.0f} um, "
                   f"{channels} SRAM channels kept clear\n")
        plan.write("# cluster x_um y_um flop ties\n")
        for index, (line, column) in enumerate(sorted(clusters, key=lambda place: (place[0], place[1]))):
            x = core_x0 + (column + 0.5) * BIN_UM
            y = core_y0 + (line + 0.5) * BIN_UM
            has_flop = (line, column) in flops
            plan.write(f"spare_c{index:03d} {x:.2f} {y:.2f} {int(has_flop)} {flop_ties if has_flop else gate_ties}\n")
    print(f"{len(clusters)} clusters, {len(flops)} with a flop, {count} cells, {area:.1f} um2")


if __name__ == "__main__":
    main()
