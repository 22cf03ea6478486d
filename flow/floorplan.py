# Floorplan regions and block RAM sites, run by nextpnr-ecp5 --pre-place
import csv
import os
import re

# Tile columns run from 0 (left pins) to 126 (right pins) and rows from 0 (top pins) to 95. The MACs
# of ports 0 to 3 sit by the left bank and those of ports 4 to 7 by the right bank, across block RAM
# rows 22, 46 and 70, and the SRAM engine sits along the SRAM pins on the top edge, which span
# columns 6 to 116. Within it, the registers that take the read word from the input registers, and
# the syndrome registers behind them, are held in the columns of the check and decode, so that the
# hop from a pin at either end is the one with a cycle of its own. The reader of port 0 is held
# between rows 46 and 66, right of the left MAC region, because its queue's block RAMs on rows 22,
# 46 and 82 pulled its copy sequencing apart into two clusters 30 rows apart. The punt hand-off is
# held together in the middle of the die, between the parsers of both sides, the punt engine and the
# host registers, because its grant loop and request multiplexer spread over 70 columns when placed
# freely.
REGIONS = {
    "left_ports": (1, 20, 18, 74),
    "right_ports": (106, 125, 18, 74),
    "sram_engine": (16, 110, 1, 16),
    "sram_check": (60, 96, 1, 10),
    "port_0_reader": (21, 44, 46, 66),
    "punt_handoff": (62, 90, 42, 66),
}


# Block RAMs stand in groups of four every nine columns along rows 22, 46, 70 and 82. Slice j
# (bits 36j to 36j+35) of all eleven cell buffer banks is kept in three neighbouring groups,
# slices 0 to 3 along row 46 and 4 to 7 along row 70, so that each write bit reaches eleven
# block RAMs close together and each read bit is ORed over eleven banks in one place.
EBR_GROUPS = [(4, 10), (13, 19), (22, 28), (31, 37), (40, 46), (49, 55), (58, 64), (69, 75),
              (78, 84), (87, 93), (96, 102), (105, 111), (114, 120)]

for slice_index in range(8):
    row, first = (46, 1) if slice_index < 4 else (70, 0)
    groups = EBR_GROUPS[first + 3 * (slice_index % 4):first + 3 * (slice_index % 4) + 3]
    REGIONS[f"buffer_slice_{slice_index}"] = (groups[0][0], groups[-1][1], row, row)


# Reset synchronizers kept beside the logic that they reset: the receive and transmit domains' in
# their port's MAC region, the SRAM clock's in sram_engine. Placement and the check of the 17 below
# both use this one pattern.
SYNCHRONIZER = re.compile(r"clocks\.(?:(?P<domain>(?:rx|tx)_domain\[(?P<port>\d)\])\."
                          r"|(?P<sram>sram_reset)(?:_sync\.|_TRELLIS_FF))")


def region_of(name):
    match = re.match(r"core\.buffer\.banks\[\d+\]\.slices\[(\d)\]\.memory\.0\.0$", name)
    if match:
        return f"buffer_slice_{match[1]}"
    match = re.match(r"core\.port_path\[(\d)\]\.(receive|transmit)\.", name)
    if match:
        return "left_ports" if int(match[1]) < 4 else "right_ports"
    match = SYNCHRONIZER.match(name)
    if match:
        if match["sram"]:
            return "sram_engine"
        return "left_ports" if int(match["port"]) < 4 else "right_ports"
    if re.match(r"core\.lookup\.engine\.(?:read_word|syndrome_(?:lower|upper|data))", name):
        return "sram_check"
    if name.startswith("core.lookup.engine."):
        return "sram_engine"
    if name.startswith("core.handoff."):
        return "punt_handoff"
    if name.startswith("core.readers.ports[0].reader."):
        return "port_0_reader"
    return None


# Fix every block RAM on its site from the generated table, so that the global placer spreads the
# logic around block RAMs that will not move. Left to the placer, the block RAMs are snapped to
# their four rows half way through and drag their nets with them. EBR_SITES=none places them
# freely, to make a new table.
def fixed_sites(names):
    path = os.environ.get("EBR_SITES", "constraints/ebr_sites.csv")
    block_rams = {name for name, type_name in names if type_name == "DP16KD"}
    if path == "none" or not any(name.startswith("core.buffer.") for name in block_rams):
        return {}
    with open(path) as table:
        sites = {row["cell"]: row["site"] for row in csv.DictReader(line for line in table if not line.startswith("#"))}
    missing = sorted(block_rams - sites.keys())
    unknown = sorted(sites.keys() - block_rams)
    if missing or unknown:
        raise RuntimeError(f"floorplan: block RAMs without a site {missing[:4]} ({len(missing)}), "
                           f"sites of missing block RAMs {unknown[:4]} ({len(unknown)}), remake {path}")
    return sites


if "ctx" in globals():
    for region, (x0, x1, y0, y1) in REGIONS.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)

    placed = {region: 0 for region in REGIONS}
    names = []
    synchronizers = set()
    for name, cell in ctx.cells:
        names.append((name, str(cell.type)))
        region = region_of(name)
        if region is not None:
            ctx.constrainCellToRegion(name, region)
            placed[region] += 1
            match = SYNCHRONIZER.match(name)
            if match:
                synchronizers.add(match["domain"] or match["sram"])
    print(f"floorplan: {len(synchronizers)} reset synchronizers beside their domains")

    for region, count in placed.items():
        print(f"floorplan: {count} cells in {region} {REGIONS[region]}")

    # A renamed cell would leave its region empty without a word, so the whole design must fill each
    # region (the skeleton has none of these units and fills none).
    if any(name.startswith("core.buffer.") for name, _ in names):
        empty = [region for region, count in placed.items() if count == 0]
        wrong = [region for region in placed if region.startswith("buffer_slice_") and placed[region] != 11]
        if empty or wrong:
            raise RuntimeError(f"floorplan: regions empty {empty}, buffer slices without eleven block RAMs {wrong}")

    # The same for the reset synchronizers of the eight receive and eight transmit domains and of
    # the SRAM clock, which every image with the I/O ring has.
    if any(name.startswith("clocks.") for name, _ in names) and len(synchronizers) != 17:
        raise RuntimeError(f"floorplan: {len(synchronizers)} of 17 reset synchronizers found: {sorted(synchronizers)}")

    sites = fixed_sites(names)
    for name, site in sites.items():
        ctx.cells[name].setAttr("BEL", site)
    print(f"floorplan: {len(sites)} block RAMs on fixed sites")
