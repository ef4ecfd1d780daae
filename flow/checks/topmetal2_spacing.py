# TopMetal2 spacing of wide lines (the kit's recommended rule TM2.bR) on a level's GDS
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the level's final GDS, or its DEF")
parser.add_argument("--lef", action="append", default=[], help="LEF files that a DEF needs")
parser.add_argument("--map", help="the platform's map of DEF layers to GDS layers, for a DEF")
parser.add_argument("--macro", action="append", default=[],
                    help="GDS of a hardened block, merged into its cell of the same name")
parser.add_argument("--report", required=True)
args = parser.parse_args()

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side over 50 um
layer = (134, 0)
wider_than = 5.0
space = 5.0
run = 50.0

layout = db.Layout()
options = db.LoadLayoutOptions()
if args.gds.endswith(".def"):
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    if args.map:
        options.lefdef_config.map_file = args.map
try:
    layout.read(args.gds, options)
    for path in args.macro:
        layout.read(path)
except RuntimeError as error:
    print(f"cannot read the layout: {error}")
    sys.exit(1)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"{args.gds} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]
dbu = layout.dbu
index = layout.find_layer(*layer)
if index is None:
    metal = db.Region()
else:
    metal = db.Region(top.begin_shapes_rec(index))
metal.merge()

# Wide parts: what survives shrinking by half the width and growing back
half = int(round(wider_than / 2 / dbu))
wide = (metal.sized(-half).sized(half)) & metal
wide_edges = wide.edges()

# Every close pair with a long enough facing run, kept where a wide line faces the other edge over the run
def facing(part, other):
    direction = part.d()
    length = direction.length()
    if length == 0:
        return 0.0
    ends = []
    for point in (other.p1, other.p2):
        offset = point - part.p1
        ends.append((offset.x * direction.x + offset.y * direction.y) / length)
    low, high = max(0.0, min(ends)), min(length, max(ends))
    return max(0.0, high - low)

pairs = metal.space_check(int(round(space / dbu)), False, db.Region.Euclidian, None,
                          int(round(run / dbu)) + 1, None)
violations = []
for pair in pairs.each():
    longest = 0.0
    for edge, other in ((pair.first, pair.second), (pair.second, pair.first)):
        for part in (db.Edges([edge]) & wide_edges).each():
            longest = max(longest, facing(part, other))
    if longest * dbu > run:
        violations.append((pair.to_dtype(dbu), longest * dbu, pair.distance() * dbu))

# Report
widths = [min(box.width(), box.height()) * dbu for box in (polygon.bbox() for polygon in wide.each())]
lines = [
    f"TopMetal2 spacing of wide lines in {args.gds} (cell {top.name})",
    f"TopMetal2 shapes {metal.count()}, wide parts {wide.count()}"
    + (f", widest {max(widths):.2f} um" if widths else ""),
    f"rule: {space} um where a line is wider than {wider_than} um and the run exceeds {run} um",
]
for pair, length, distance in violations[:20]:
    lines.append(f"violation: {distance:.3f} um over {length:.1f} um at {pair}")
if len(violations) > 20:
    lines.append(f"and {len(violations) - 20} more")
lines.append(f"violations {len(violations)}")
lines.append("FAIL" if violations else "PASS")
with open(args.report, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if violations else 0)
