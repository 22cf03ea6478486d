# Floorplan regions, run by nextpnr-ecp5 --pre-place
import re

# Tile columns run from 0 (left pins) to 126 (right pins) and rows from 0 (top pins) to 95.
# The MACs of ports 0 to 3 sit by the left bank and those of ports 4 to 7 by the right bank,
# across block RAM rows 22, 46 and 70, and the SRAM engine sits along the SRAM pins on the top
# edge, which span columns 6 to 116.
REGIONS = {
    "left_ports": (1, 20, 18, 74),
    "right_ports": (106, 125, 18, 74),
    "sram_engine": (16, 110, 1, 16),
}


def region_of(name):
    match = re.match(r"core\.port_path\[(\d)\]\.(receive|transmit)\.", name)
    if match:
        return "left_ports" if int(match[1]) < 4 else "right_ports"
    if name.startswith("core.lookup.engine."):
        return "sram_engine"
    return None


for region, (x0, x1, y0, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

placed = {region: 0 for region in REGIONS}
for name, cell in ctx.cells:
    region = region_of(name)
    if region is not None:
        ctx.constrainCellToRegion(name, region)
        placed[region] += 1

for region, count in placed.items():
    print(f"floorplan: {count} cells in {region} {REGIONS[region]}")
