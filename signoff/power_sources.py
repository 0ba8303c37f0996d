import re
import sys

STRIPE = re.compile(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")


# Each rail is fed at six points on its own TopMetal1 straps, at the north and
# south ends of the straps nearest x = W/6, W/2 and 5W/6, where the chip's
# TopMetal2 straps tap the block.
def main(path):
    units = 1000.0
    width = None
    straps = {}
    net = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                width = (numbers[2] - numbers[0]) / units
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                match = STRIPE.search(line)
                if match and net is not None:
                    x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                    if x0 == x1:
                        straps.setdefault(net, []).append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    if width is None or set(straps) != {"VDD", "VSS"}:
        sys.exit(f"no die area or no TopMetal1 straps of VDD and VSS in {path}")
    for rail in ("VDD", "VSS"):
        points = []
        for target in (width / 6, width / 2, 5 * width / 6):
            x, bottom, top = min(straps[rail], key=lambda strap: abs(strap[0] - target))
            points.append(["TopMetal1", round(x, 3), round(top - 1.0, 3)])
            points.append(["TopMetal1", round(x, 3), round(bottom + 1.0, 3)])
        text = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
        print(f"sources.{rail} = [{text}]")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: power_sources.py ROUTED.def")
    main(sys.argv[1])
