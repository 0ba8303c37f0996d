import os
import re
import sys

import numpy as np

from spare_pool import FULL_SET, GATES, SPARE, TIE_MEMBER

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)[^)]*\)")
OPTION = re.compile(r"\s[+;](?=\s|$)")
NOT_LOGIC = ("spare_", "FILLER_", "ANTENNA_", "TAP_", "PHY_")
NOT_LOGIC_MASTERS = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna", "RM_IHPSG13_")


def walk(source):
    section = None
    buffer = []
    collecting = False
    for line in source:
        if line.startswith(("COMPONENTS ", "NETS ")):
            section = line.split()[0]
            yield "line", [line], None
        elif line.startswith("END ") or section is None:
            section = None
            yield "line", [line], None
        elif section == "COMPONENTS":
            buffer.append(line)
            if ";" in line:
                yield "component", buffer, buffer[0].split()[1:3]
                buffer = []
        elif line.lstrip().startswith("- ") or collecting:
            if line.lstrip().startswith("- "):
                buffer = []
            buffer.append(line)
            words = line.split()
            collecting = "+" not in words and ";" not in words
            if not collecting:
                # Only the connections ahead of the first option are pins.
                head = OPTION.split(" " + "".join(buffer).split(None, 2)[2], 1)[0]
                yield "net", buffer, PIN.findall(head)
        else:
            yield "route", [line], None


def choose_cluster(clusters, logic):
    centres = {}
    for number, members in clusters.items():
        gates = [position for member, master, position in members if member in GATES]
        masters = {master for member, master, _ in members if member in GATES}
        if masters >= FULL_SET:
            centres[number] = np.mean(gates, axis=0)
    candidates = [number for number in centres if any(member == "flop" for member, _, _ in clusters[number])]
    if len(centres) < 2 or not candidates:
        return None, 0.0

    # Take the cluster whose loss leaves the largest distance to the next full cluster.
    names = sorted(centres)
    targets = np.array([centres[name] for name in names])
    points = np.array(logic, dtype=float)
    reach = np.zeros(len(names))
    for start in range(0, len(points), 4096):
        block = points[start:start + 4096]
        span = np.abs(block[:, None, 0] - targets[None, :, 0]) + np.abs(block[:, None, 1] - targets[None, :, 1])
        order = np.argsort(span, axis=1)[:, :2]
        np.maximum.at(reach, order[:, 0], span[np.arange(len(block)), order[:, 1]])
    best = {name: reach[names.index(name)] for name in candidates}
    chosen = max(best, key=best.get)
    return chosen, best[chosen]


def main(def_path, out_dir):
    clusters = {}
    logic = []
    chosen = None
    open_target = None
    dropped_nets = set()
    scale = 1000.0

    # FIRST PASS
    with open(def_path) as source:
        for kind, lines, info in walk(source):
            if kind == "component":
                name, master = info
                match = SPARE.match(name)
                placed = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", "".join(lines))
                position = (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else (0.0, 0.0)
                if match:
                    clusters.setdefault(match.group(1), []).append((match.group(2), master, position))
                elif placed and not name.startswith(NOT_LOGIC) and not master.startswith(NOT_LOGIC_MASTERS):
                    logic.append(position)
            elif kind == "line" and lines[0].startswith("UNITS DISTANCE MICRONS"):
                scale = float(lines[0].split()[3])
            elif kind == "line" and lines[0].startswith("END COMPONENTS"):
                chosen, gap = choose_cluster(clusters, logic)
            elif kind == "net":
                members = [(SPARE.match(instance), instance, pin) for instance, pin in info]
                ties = [instance for match, instance, pin in members
                        if match and TIE_MEMBER.match(match.group(2)) and pin in ("L_LO", "L_HI")]
                if chosen and any(instance.startswith(f"spare_c{chosen}_") for instance in ties):
                    dropped_nets.add(lines[0].split()[1])
                gates = [(instance, pin) for match, instance, pin in members if match and match.group(2) in GATES]
                if open_target is None and ties and gates:
                    open_target = (lines[0].split()[1],) + gates[0]
    if chosen is None or open_target is None:
        sys.exit("no full cluster with a flop beside another full cluster, or no tied spare gate input")

    # SECOND PASS
    os.makedirs(out_dir, exist_ok=True)
    prefix = f"spare_c{chosen}_"
    removed_pin = re.compile(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)\s?")
    open_net, open_instance, open_pin = open_target
    open_pin_pattern = re.compile(r"\(\s*" + re.escape(open_instance) + r"\s+" + re.escape(open_pin) + r"\s*\)\s?")
    removed_count = len(clusters[chosen])
    with open(def_path) as source, \
            open(os.path.join(out_dir, "cluster_removed.def"), "w") as removed, \
            open(os.path.join(out_dir, "input_open.def"), "w") as opened:
        dropping = False
        for kind, lines, info in walk(source):
            text = "".join(lines)
            if kind == "line" and text.startswith("COMPONENTS "):
                removed.write(f"COMPONENTS {int(text.split()[1]) - removed_count} ;\n")
            elif kind == "line" and text.startswith("NETS "):
                removed.write(f"NETS {int(text.split()[1]) - len(dropped_nets)} ;\n")
            elif kind == "component":
                if not info[0].startswith(prefix):
                    removed.write(text)
            elif kind == "net":
                dropping = lines[0].split()[1] in dropped_nets
                if not dropping:
                    removed.write(removed_pin.sub("", text))
                if lines[0].split()[1] == open_net:
                    text = open_pin_pattern.sub("", text, count=1)
            elif not (kind == "route" and dropping):
                removed.write(text)
            opened.write(text)

    print(f"cluster_removed.def: spare_c{chosen} removed ({removed_count} components, {len(dropped_nets)} tie nets), "
          f"the cells nearest to it are then up to {gap:.1f} um from a full cluster")
    print(f"input_open.def: {open_instance} {open_pin} taken off net {open_net}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: spare_faults.py DEF OUTDIR")
    main(*sys.argv[1:])
