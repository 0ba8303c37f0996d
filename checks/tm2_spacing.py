import sys

import klayout.db as kdb

# TM2.bR: beside a TopMetal2 line wider than 5 um, over a parallel run of
# more than 50 um, the space is at least 5 um. Supply straps count too.
TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main(gds_path, report_path):
    layout = kdb.Layout()
    layout.read(gds_path)
    # The merged GDS can hold unused library cells beside the block, so the block is taken by name when present.
    top = layout.cell("btt_top") if layout.cell("btt_top") is not None else layout.top_cell()
    dbu = layout.dbu
    index = layout.find_layer(*TOP_METAL2)
    if index is None:
        shapes = kdb.Region()
    else:
        shapes = kdb.Region(top.begin_shapes_rec(index))
    shapes.merge()
    count = shapes.count()

    # Wide parts: what survives an opening by the width limit.
    limit = int(round(WIDE_UM / dbu))
    wide = shapes.sized(-limit // 2).sized(limit // 2) & shapes
    pairs = wide.separation_check(
        shapes - wide, int(round(SPACE_UM / dbu)), False, kdb.Metrics.Projection,
        None, int(round(RUN_UM / dbu)), None)
    among_wide = wide.space_check(
        int(round(SPACE_UM / dbu)), False, kdb.Metrics.Projection,
        None, int(round(RUN_UM / dbu)), None)
    violations = pairs.count() + among_wide.count()

    with open(report_path, "w") as report:
        report.write(f"TopMetal2 shapes {count}, wide {wide.count()}, TM2.bR violations {violations}\n")
    print(f"TopMetal2 shapes {count}, wide {wide.count()}, TM2.bR violations {violations}")
    return 1 if violations else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: tm2_spacing.py GDS REPORT")
    sys.exit(main(sys.argv[1], sys.argv[2]))
