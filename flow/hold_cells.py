#!/usr/bin/env python3
"""Where the hold cells of a routed netlist sit: what each chain of them ends on, and, for the scan stitches, whether
the two flops hang on the same clock gate and how far apart their clock arrivals are.

  hold_cells.py stitches NETLIST CHAINS PAIRS        write the stitch pairs for the arrival report
  hold_cells.py report NETLIST CHAINS PAIRS ARRIVALS write the summary

A line that cannot be read, a pair without an arrival or a netlist without hold cells ends the run with an error.
"""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
HOLD = re.compile(r"hold\d+$")


def fail(message):
    sys.exit(f"hold_cells.py: {message}")


def read_netlist(path):
    text = open(path).read()
    cells, driver, loads = {}, {}, collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        cells[name] = master
        for pin, net in CONNECTION.findall(body):
            net = net.strip().lstrip("\\")
            if master.startswith("RM_"):
                output = pin.startswith(("A_DOUT", "B_DOUT"))
            else:
                output = pin in OUTPUTS
            if output:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    listed = len(re.findall(r"^\s*(?:sg13g2_\w+|RM_IHPSG13_\w+)\s", text, re.M))
    if listed != len(cells):
        fail(f"{path}: {listed} cell lines, {len(cells)} read")
    pin_net = {}
    for net, pins in loads.items():
        for pin in pins:
            pin_net[pin] = net
    return cells, driver, loads, pin_net


def clock_gate(cells, driver, pin_net, name):
    # The clock gate or port above a register, through the tree's buffers, inverters and delay cells
    net = pin_net.get((name, "CLK"))
    for _ in range(100):
        if net is None:
            return "none"
        if net not in driver:
            return "port " + net
        source, _ = driver[net]
        master = cells[source]
        if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            return "gate " + source
        if not master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_clkbuf", "sg13g2_clkinv", "sg13g2_dlygate")):
            return f"{master} {source}"
        net = pin_net.get((source, "A"))
    fail(f"the clock of {name} climbs more than 100 cells")


def read_chains(path, cells):
    # Consecutive elements of each chain, lockup latches left out with their two stitches
    pairs, previous = [], None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        if line.startswith("chain "):
            previous = None
            continue
        words = line.split()
        if len(words) != 3:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        name = words[0].replace("\\", "")
        if name not in cells:
            fail(f"{path}:{number}: {name} is not in the netlist")
        if cells[name].startswith("sg13g2_dllrq"):
            previous = None
            continue
        if previous is not None:
            pairs.append((previous, name))
        previous = name
    if not pairs:
        fail(f"{path}: no stitches")
    return pairs


def hold_chains(cells, driver, loads, pin_net):
    # Each chain of hold cells: its source pin, the pins it ends on and its length
    outputs = {name: net for net, (name, _) in driver.items() if HOLD.match(name)}
    if not outputs:
        fail("no hold cells in the netlist")
    chains = []
    for name, net in outputs.items():
        source = driver.get(pin_net.get((name, "A")))
        if source and HOLD.match(source[0]):
            continue
        ends, stack, length = [], [name], 0
        while stack:
            cell = stack.pop()
            length += 1
            for load in loads.get(outputs[cell], []):
                if HOLD.match(load[0]):
                    stack.append(load[0])
                else:
                    ends.append(load)
        chains.append((source, ends, length))
    return len(outputs), chains


def kind(cells, pin):
    if pin is None:
        return "port"
    name, port = pin
    return f"{cells[name]}.{port}"


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ("stitches", "report"):
        fail(__doc__)
    mode, netlist, chain_file, pair_file = sys.argv[1:5]
    cells, driver, loads, pin_net = read_netlist(netlist)
    pairs = read_chains(chain_file, cells)
    gates = {name: clock_gate(cells, driver, pin_net, name) for pair in pairs for name in pair}

    if mode == "stitches":
        with open(pair_file, "w") as out:
            for launch, capture in pairs:
                out.write(f"{launch} {capture}\n")
        return

    arrivals = []
    for number, line in enumerate(open(sys.argv[5]), 1):
        words = line.split()
        try:
            arrivals.append((float(words[0]), float(words[1])))
        except (ValueError, IndexError):
            fail(f"{sys.argv[5]}:{number}: no arrival in '{line.strip()}'")
    if len(arrivals) != len(pairs):
        fail(f"{len(pairs)} stitches, {len(arrivals)} arrival lines")

    count, chains = hold_chains(cells, driver, loads, pin_net)
    ends = collections.Counter()
    held = set()
    for source, end_pins, _ in chains:
        for name, port in end_pins:
            ends[kind(cells, (name, port))] += 1
            if port == "SCD" and source is not None:
                held.add((source[0], name))
    lengths = collections.Counter(length for _, _, length in chains)

    print(f"hold cells {count} in {len(chains)} chains; chain lengths "
          + ", ".join(f"{length}: {number}" for length, number in sorted(lengths.items())))
    print("pins the chains end on: " + ", ".join(f"{pin} {number}" for pin, number in ends.most_common(6)))
    sources = collections.Counter()
    for source, end_pins, _ in chains:
        if source is None:
            continue
        name, _ = source
        origin = pin_net.get((name, "A")) if cells[name].startswith("sg13g2_buf") else None
        if origin is not None and origin not in driver:
            sources["input port " + re.sub(r"\[\d+\]$", "", origin)] += 1
    for origin, number in sources.most_common(3):
        print(f"chains behind the buffer of {origin}: {number}")

    groups = collections.defaultdict(list)
    for (launch, capture), (launch_time, capture_time) in zip(pairs, arrivals):
        skew = capture_time - launch_time
        if abs(skew) > 10:
            continue  # a falling-edge flop, half a period away
        crossing = gates[launch] != gates[capture]
        groups[(crossing, (launch, capture) in held)].append(skew)
    # Mean clock arrival of the stitched flops under each gate or clock port (rising-edge flops)
    times = collections.defaultdict(dict)
    for (launch, capture), (launch_time, capture_time) in zip(pairs, arrivals):
        for name, time in ((launch, launch_time), (capture, capture_time)):
            if time < 10:
                times[gates[name]][name] = time
    means = sorted((sum(values.values()) / len(values), gate) for gate, values in times.items())
    print(f"clock arrival at fast, mean of each gate's or port's stitched flops: {len(means)} gates and ports, "
          f"{means[0][0]:.3f} ns ({means[0][1]}) to {means[-1][0]:.3f} ns ({means[-1][1]})")
    gated = [mean for mean, gate in means if gate.startswith("gate ")]
    print(f"  gates alone: {len(gated)}, {gated[0]:.3f} to {gated[-1]:.3f} ns")
    print("scan stitches (lockup latches left out): capture less launch clock arrival, ns")
    for crossing in (False, True):
        for with_hold in (False, True):
            skews = sorted(groups.get((crossing, with_hold), []))
            label = f"{'across clock gates' if crossing else 'under one gate'}, {'with' if with_hold else 'without'} hold cells"
            if not skews:
                print(f"  {label}: 0")
                continue
            n = len(skews)
            print(f"  {label}: {n}, min {skews[0]:.3f} p10 {skews[n // 10]:.3f} median {skews[n // 2]:.3f} "
                  f"p90 {skews[9 * n // 10]:.3f} max {skews[-1]:.3f}")


if __name__ == "__main__":
    main()
