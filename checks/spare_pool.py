import argparse
import re
import sys

import numpy as np

GATES = {
    "inv1": "sg13g2_inv_1",
    "inv2": "sg13g2_inv_2",
    "buf1": "sg13g2_buf_1",
    "buf4": "sg13g2_buf_4",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "xnor2": "sg13g2_xnor2_1",
}
FULL_SET = set(GATES.values())
FLOP_MASTER = "sg13g2_sdfrbpq_1"
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
TIE_MEMBER = re.compile(r"tie\d$")
SPARE = re.compile(r"spare_c(\d{3})_([a-z0-9]+)$")
FANOUT_LIMIT = 8  # per tie cell, from the kit
COMPACT_UM = 60.0
SWAPPED = {"E", "W", "FE", "FW"}
SUPPLY_USES = {"POWER", "GROUND"}

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*?);\s*$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)(?!\S)")
STATUS_WORD = re.compile(r"\b(PLACED|FIXED|COVER)\b")


class DefError(Exception):
    pass


# LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if macro is None:
                    # PROPERTYDEFINITIONS also has lines that begin with MACRO, but they end in a semicolon.
                    if key == "MACRO" and len(words) == 2:
                        macro_name = words[1]
                        macro = macros[macro_name] = {"class": "", "size": None, "pins": {}}
                    continue
                if key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif words[1] == macro_name:
                        macro = pin = None
                elif pin is None:
                    if key == "CLASS":
                        macro["class"] = " ".join(words[1:]).rstrip(";").strip()
                    elif key == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif key == "PIN":
                        pin_name = words[1]
                        pin = macro["pins"][pin_name] = {"direction": "", "use": "SIGNAL"}
                elif key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
    return macros


def excluded(master, macro):
    kind = macro["class"]
    if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        return True
    if kind.startswith(("BLOCK", "ENDCAP")):
        return True
    return kind in ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP")


# DEF

def read_components(source, header, scale, macros, spares, logic, faults):
    declared = int(header.split()[1])
    count = 0
    statement = ""
    for line in source:
        if not statement and line.startswith("END COMPONENTS"):
            if count != declared:
                faults.append(f"COMPONENTS declares {declared}, {count} listed")
            return count
        statement += line
        if ";" not in line:
            continue
        text, statement = statement, ""
        count += 1
        match = COMPONENT.match(text)
        if not match:
            faults.append(f"component not parsed: {text.strip()[:120]}")
            continue
        name, master, rest = match.groups()
        placement = PLACEMENT.search(rest)
        if placement is None and STATUS_WORD.search(rest):
            faults.append(f"component not parsed: {text.strip()[:120]}")
            continue
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            faults.append(f"master {master} of {name} not in the LEF")
            continue
        if placement is None:
            status, x, y, orient = "UNPLACED", 0, 0, "N"
        else:
            status, x, y, orient = placement.groups()
        width, height = macro["size"]
        if orient in SWAPPED:
            width, height = height, width
        centre = (int(x) / scale + width / 2, int(y) / scale + height / 2)
        if name.startswith("spare_"):
            spares[name] = {"master": master, "status": status, "centre": centre}
        elif status != "UNPLACED" and not excluded(master, macro):
            logic["names"].append(name)
            logic["centres"].append(centre)
    raise DefError("COMPONENTS section has no END")


def read_nets(source, header, spares, connections, faults):
    declared = int(header.split()[1])
    count = 0
    net = None
    pins = []
    collecting = False

    def close():
        if net is not None and any(instance in spares for instance, _ in pins):
            connections[net] = list(pins)

    for line in source:
        text = line.lstrip()
        if text.startswith("- "):
            close()
            count += 1
            words = text.split()
            net = words[1]
            pins = []
            collecting = True
            words = words[2:]
        elif text.startswith("END NETS"):
            close()
            if count != declared:
                faults.append(f"NETS declares {declared}, {count} listed")
            return count
        elif collecting:
            words = text.split()
        else:
            continue

        # Connections come before the first option, so scanning stops at the first "+" or ";".
        index = 0
        while index < len(words):
            if words[index] in ("+", ";"):
                collecting = False
                break
            end = words.index(")", index) if ")" in words[index:] else -1
            if words[index] != "(" or end < index + 3:
                faults.append(f"net {net} not parsed: {text.strip()[:120]}")
                collecting = False
                break
            pins.append((words[index + 1], words[index + 2]))
            index = end + 1
    raise DefError("NETS section has no END")


def read_def(path, macros):
    spares = {}
    logic = {"names": [], "centres": []}
    connections = {}
    faults = []
    scale = None
    sections = set()
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                if scale is None:
                    raise DefError("no UNITS DISTANCE MICRONS ahead of COMPONENTS")
                read_components(source, line, scale, macros, spares, logic, faults)
                sections.add("COMPONENTS")
            elif line.startswith("NETS "):
                read_nets(source, line, spares, connections, faults)
                sections.add("NETS")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise DefError(f"no {section} section")
    return spares, logic, connections, faults


# RULES

def plural(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def nearest(points, targets):
    distance = np.empty(len(points))
    which = np.empty(len(points), dtype=int)
    for start in range(0, len(points), 4096):
        block = points[start:start + 4096]
        span = np.abs(block[:, None, 0] - targets[None, :, 0]) + np.abs(block[:, None, 1] - targets[None, :, 1])
        pick = span.argmin(axis=1)
        which[start:start + len(block)] = pick
        distance[start:start + len(block)] = span[np.arange(len(block)), pick]
    return distance, which


def check(args):
    lines = []
    failed = []

    def say(text):
        lines.append(text)

    def rule(label, ok, text, details=()):
        say(f"{'PASS' if ok else 'FAIL'} {label}: {text}")
        for detail in list(details)[:12]:
            say(f"    {detail}")
        if len(details) > 12:
            say(f"    ... {len(details) - 12} more")
        if not ok:
            failed.append(label)

    macros = read_lef(args.lef)
    spares, logic, connections, faults = read_def(args.def_file, macros)
    say(f"layout {args.def_file}: {len(spares)} spare instances, {len(logic['names'])} placed logic cells")
    rule("parse", not faults, "every component and net read" if not faults else plural(len(faults), "fault"), faults)
    if not spares:
        rule("found", False, "no spare instance (spare_cNNN_MEMBER) in COMPONENTS")
        return lines, failed

    # Names and clusters
    clusters = {}
    naming = []
    for name, spare in sorted(spares.items()):
        match = SPARE.match(name)
        if not match:
            naming.append(f"{name}: name is not spare_cNNN_MEMBER")
            continue
        number, member = match.groups()
        master = spare["master"]
        if member in GATES:
            role, expected = "gate", {GATES[member]}
        elif member == "flop":
            role, expected = "flop", {FLOP_MASTER}
        elif TIE_MEMBER.match(member):
            role, expected = "tie", set(TIE_OUTPUTS)
        else:
            naming.append(f"{name}: unknown member {member}")
            continue
        if master not in expected:
            naming.append(f"{name}: master {master}, expected {' or '.join(sorted(expected))}")
            continue
        spare["role"] = role
        spare["cluster"] = f"spare_c{number}"
        clusters.setdefault(spare["cluster"], []).append(name)
    rule("names", not naming, f"{len(spares)} spares in {len(clusters)} clusters", naming)
    known = {name: spare for name, spare in spares.items() if "role" in spare}

    # Pin to net map
    nets_of = {}
    unknown = []
    for net, pins in connections.items():
        for instance, pin_name in pins:
            if instance not in known:
                continue
            nets_of.setdefault((instance, pin_name), []).append(net)
            if pin_name not in macros[known[instance]["master"]]["pins"]:
                unknown.append(f"net {net}: {instance} has no pin {pin_name}")
    if unknown:
        rule("pins", False, f"{len(unknown)} spare pins on nets are not in the LEF", unknown)

    def signal_pins(spare, direction):
        pins = macros[spare["master"]]["pins"]
        return [name for name, pin in sorted(pins.items())
                if pin["direction"] == direction and pin["use"] not in SUPPLY_USES]

    def tie_output(instance):
        spare = known.get(instance)
        return TIE_OUTPUTS[spare["master"]] if spare and spare["role"] == "tie" else None

    # Tied inputs
    tie_faults = []
    input_count = 0
    tie_nets = set()
    for name, spare in sorted(known.items()):
        if spare["role"] == "tie":
            tie_nets.update(nets_of.get((name, tie_output(name)), []))
            continue
        for pin_name in signal_pins(spare, "INPUT"):
            input_count += 1
            nets = nets_of.get((name, pin_name), [])
            if not nets:
                tie_faults.append(f"{name} {pin_name}: open")
            elif len(nets) > 1:
                tie_faults.append(f"{name} {pin_name}: on {len(nets)} nets")
            tie_nets.update(nets)

    loads_of = {}
    low_nets = set()
    for net in sorted(tie_nets):
        drivers = []
        loads = 0
        others = []
        for instance, pin_name in connections[net]:
            if pin_name == tie_output(instance):
                drivers.append(instance)
            elif instance in known and pin_name in signal_pins(known[instance], "INPUT"):
                loads += 1
            else:
                others.append(f"{instance} {pin_name}")
        loads_of[net] = loads
        if len(drivers) == 1 and known[drivers[0]]["master"] == "sg13g2_tielo":
            low_nets.add(net)
        if len(drivers) != 1:
            tie_faults.append(f"net {net}: {len(drivers)} spare tie outputs")
        if others:
            tie_faults.append(f"net {net}: also carries {', '.join(others[:4])}")
        if loads > FANOUT_LIMIT:
            tie_faults.append(f"net {net}: {loads} spare inputs, limit {FANOUT_LIMIT}")
    rule("inputs", not tie_faults,
         f"{input_count} spare input pins on {len(tie_nets)} tie nets, "
         + (f"at most {FANOUT_LIMIT} each" if not tie_faults else plural(len(tie_faults), "fault")), tie_faults)

    # Spare flops held in reset
    flop_faults = []
    for name, spare in sorted(known.items()):
        if spare["role"] != "flop":
            continue
        for pin_name in signal_pins(spare, "INPUT"):
            if not set(nets_of.get((name, pin_name), [])) & low_nets:
                flop_faults.append(f"{name} {pin_name}: not tied low")
    flop_count = sum(spare["role"] == "flop" for spare in known.values())
    rule("flop inputs", not flop_faults,
         f"every input of {flop_count} spare flops tied low" if not flop_faults
         else f"{len(flop_faults)} inputs of {flop_count} spare flops not tied low", flop_faults)

    # Open outputs and used ties
    open_faults = []
    output_count = 0
    for name, spare in sorted(known.items()):
        if spare["role"] == "tie":
            nets = nets_of.get((name, tie_output(name)), [])
            if not any(loads_of.get(net) for net in nets):
                open_faults.append(f"{name}: unused tie")
            continue
        for pin_name in signal_pins(spare, "OUTPUT"):
            output_count += 1
            for net in nets_of.get((name, pin_name), []):
                open_faults.append(f"{name} {pin_name}: on net {net}")
    rule("outputs", not open_faults,
         f"{output_count} spare outputs open, every tie used" if not open_faults
         else f"{plural(len(open_faults), 'fault')} on {output_count} spare outputs and the ties", open_faults)

    # Count and area
    by_master = {}
    for spare in spares.values():
        entry = by_master.setdefault(spare["master"], [0, 0.0])
        width, height = macros[spare["master"]]["size"]
        entry[0] += 1
        entry[1] += width * height
    total_area = sum(area for _, area in by_master.values())
    if args.expect is None:
        say(f"NOTE count: {len(spares)} spare instances, {total_area:.1f} um2 (no --expect given)")
    else:
        rule("count", len(spares) == args.expect,
             f"{len(spares)} spare instances, {args.expect} expected, {total_area:.1f} um2")
    say(f"    {'master':<20} {'count':>6} {'area um2':>10}")
    for master, (number, area) in sorted(by_master.items()):
        say(f"    {master:<20} {number:>6} {area:>10.1f}")

    kinds = {"full": [], "full with flop": [], "incomplete": []}
    for cluster, members in sorted(clusters.items()):
        masters = {known[name]["master"] for name in members if known[name]["role"] == "gate"}
        has_flop = any(known[name]["role"] == "flop" for name in members)
        if masters == FULL_SET:
            kinds["full with flop" if has_flop else "full"].append(cluster)
        else:
            kinds["incomplete"].append(cluster)
    say(f"    {'cluster kind':<20} {'clusters':>8} {'cells':>6} {'area um2':>10}")
    for kind, names in kinds.items():
        members = [member for cluster in names for member in clusters[cluster]]
        area = sum(np.prod(macros[known[member]["master"]]["size"]) for member in members)
        say(f"    {kind:<20} {len(names):>8} {len(members):>6} {area:>10.1f}")
    lacking = {}
    for cluster in kinds["incomplete"]:
        masters = {known[name]["master"] for name in clusters[cluster] if known[name]["role"] == "gate"}
        lacking.setdefault(", ".join(sorted(FULL_SET - masters)), []).append(cluster)
    for missing, names in sorted(lacking.items()):
        say(f"    incomplete without {missing}:")
        for start in range(0, len(names), 8):
            say(f"        {' '.join(names[start:start + 8])}")

    # Placement status
    unplaced = sorted(name for name, spare in spares.items() if spare["status"] == "UNPLACED")
    rule("placed", not unplaced, f"{len(spares) - len(unplaced)} of {len(spares)} spares placed or fixed", unplaced)

    # Cluster centres from placed gate members
    centres = {}
    for cluster, members in clusters.items():
        points = [known[name]["centre"] for name in members
                  if known[name]["role"] == "gate" and known[name]["status"] != "UNPLACED"]
        if points:
            centres[cluster] = np.mean(points, axis=0)

    # Spread over the logic
    points = np.array(logic["centres"], dtype=float).reshape(-1, 2)
    full = [cluster for cluster in kinds["full"] + kinds["full with flop"] if cluster in centres]
    flops = sorted(name for name, spare in known.items()
                   if spare["role"] == "flop" and spare["status"] != "UNPLACED")
    for label, targets, names, limit in (
            ("spread", [centres[cluster] for cluster in full], full, args.cluster_um),
            ("flop spread", [known[name]["centre"] for name in flops], flops, args.flop_um)):
        if not len(points):
            rule(label, False, "no placed logic cell")
            continue
        if not targets:
            rule(label, False, f"no placed {'full cluster' if label == 'spread' else 'spare flop'}")
            continue
        distance, which = nearest(points, np.array(targets, dtype=float))
        worst = int(distance.argmax())
        over = int((distance > limit).sum())
        rule(label, over == 0,
             f"largest {distance[worst]:.1f} um ({logic['names'][worst]} to {names[which[worst]]}), "
             f"{over} of {len(points)} logic cells over {limit:g} um")

    # Reach by unit
    # Gates keep no unit in their names, so each unit is represented by its registers.
    if full and flops and len(points):
        cluster_points = np.array([centres[cluster] for cluster in full], dtype=float)
        flop_points = np.array([known[name]["centre"] for name in flops], dtype=float)
        units = {}
        for name, centre in zip(logic["names"], points):
            if "." in name:
                units.setdefault(re.sub(r"\\?\[\d+\\?\]", "", name.split(".")[0]), []).append(centre)
        say(f"    {'unit':<18} {'registers':>9} {'clusters within':>20} {'flops within':>20}")
        say(f"    {'':<18} {'':>9} {f'{args.cluster_um:g} um, min/median':>20} {f'{args.flop_um:g} um, min/median':>20}")
        for unit, centres_of_unit in sorted(units.items()):
            unit_points = np.array(centres_of_unit)
            near_clusters = (np.abs(unit_points[:, None, :] - cluster_points[None, :, :]).sum(axis=2)
                             <= args.cluster_um).sum(axis=1)
            near_flops = (np.abs(unit_points[:, None, :] - flop_points[None, :, :]).sum(axis=2)
                          <= args.flop_um).sum(axis=1)
            cluster_text = f"{int(near_clusters.min())}/{int(np.median(near_clusters))}"
            flop_text = f"{int(near_flops.min())}/{int(np.median(near_flops))}"
            say(f"    {unit:<18} {len(unit_points):>9} {cluster_text:>20} {flop_text:>20}")

    # Compactness
    compact_faults = []
    largest = (0.0, "none")
    for cluster, members in sorted(clusters.items()):
        if cluster not in centres:
            compact_faults.append(f"{cluster}: no placed gate member to centre on")
            continue
        for name in members:
            if known[name]["status"] == "UNPLACED":
                continue
            span = float(np.abs(np.array(known[name]["centre"]) - centres[cluster]).sum())
            largest = max(largest, (span, name))
            if span > COMPACT_UM:
                compact_faults.append(f"{name}: {span:.1f} um from {cluster} centre")
    rule("compact", not compact_faults,
         f"largest {largest[0]:.1f} um ({largest[1]}), limit {COMPACT_UM:g} um", compact_faults)
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description="Spare-cell pool check on a routed DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lef", metavar="LEF", nargs="+")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", type=int)
    parser.add_argument("--cluster-um", type=float, default=200.0)
    parser.add_argument("--flop-um", type=float, default=400.0)
    args = parser.parse_args()

    try:
        lines, failed = check(args)
    except (OSError, ValueError, IndexError, DefError) as error:
        lines, failed = [f"FAIL read: {error}"], ["read"]
    lines.append(f"SPARE FAIL: {', '.join(failed)}" if failed else "SPARE PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.report, "w") as report:
        report.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
