# Two rules of the kit measured on the merged top GDS, through the partitions
# Sign-off reads a partition as a black box and trims its shapes near the
# edge, which leaves pieces that break M3.d and M4.d, so the minimum area of
# Metal3 and Metal4 is counted here on the whole merged layout. TopMetal2
# lines wider than 5 um keep 5 um from any neighbour they run beside for over
# 50 um (TM2.bR).
# usage: klayout -b -r scripts/top_gds_rules.py -rd gds=GDS -rd report=FILE
import sys
import pya

layers = {"Metal3": (30, 0), "Metal4": (50, 0)}
limit_um2 = 0.144

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
store = pya.DeepShapeStore()
failures = 0
lines = []
for name, (number, datatype) in layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        lines.append(f"min_area: FAIL {name} ({number}/{datatype}) is not in {gds}")
        failures += 1
        continue
    region = pya.Region(top.begin_shapes_rec(index), store).merged()
    small = region.with_area(0, int(limit_um2 / layout.dbu / layout.dbu), False)
    count = small.count()
    lines.append(f"min_area: {name} {region.count()} merged shapes, {count} under {limit_um2} um2")
    for polygon in small.each():
        box = polygon.bbox()
        lines.append(f"min_area:   {name} {polygon.area() * layout.dbu ** 2:.4f} um2 at "
                     f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})")
    failures += count

# TopMetal2 wide-line spacing
wide_um = 5.0
spacing_um = 5.0
run_um = 50.0
index = layout.find_layer(134, 0)
if index is None:
    lines.append(f"tm2_spacing: FAIL TopMetal2 (134/0) is not in {gds}")
    failures += 1
else:
    topmetal2 = pya.Region(top.begin_shapes_rec(index)).merged()
    half = int(wide_um / 2 / layout.dbu)
    wide = topmetal2.sized(-half).sized(half) & topmetal2
    near = wide.separation_check(topmetal2 - wide, int(spacing_um / layout.dbu), False, pya.Metrics.Projection,
                           None, int(run_um / layout.dbu), None)
    near += wide.space_check(int(spacing_um / layout.dbu), False, pya.Metrics.Projection,
                       None, int(run_um / layout.dbu), None)
    lines.append(f"tm2_spacing: {topmetal2.count()} TopMetal2 shapes, {wide.count()} wide parts, "
                 f"{near.count()} pairs closer than {spacing_um} um over {run_um} um")
    for pair in near.each():
        box = pair.bbox()
        lines.append(f"tm2_spacing:   {pair.distance() * layout.dbu:.3f} um at "
                     f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})")
    failures += near.count()

lines.append("gds_rules: PASS" if failures == 0 else f"gds_rules: FAIL {failures} markers")
with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
