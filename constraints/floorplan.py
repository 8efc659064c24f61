# ============================================================================
# floorplan.py : nextpnr placement regions of the production top
# ============================================================================
# Run by nextpnr-ecp5 --pre-place. Tiles are X 2 to 124 and Y 2 to 93, Y
# growing downwards. Multiplier rows lie at Y 10, 34 and 58 and block RAM rows
# at Y 22, 46, 70 and 82, each 52 sites across the die.

# Regions: name, X0, Y0, X1, Y1 (inclusive). The host link and the sys_clk
# side of the readout sit by the RGMII pins in bank 1, at the top of the die,
# with the readout FIFO's block RAM, so the packetizer's FIFO read and stream
# decisions stay local. Wider regions per polarization were tried and left the
# static placer's legaliser without end (run record "Full-size place and
# route", run 6).
# The aligner reads the four crossing FIFOs in one cycle. Without a region
# the FIFOs sat by their pins on both sides of the die and the aligner between
# them, so the loop of an input on the far side, from its head register
# through the read request into the FIFO's pointers, crossed the die twice
# (run record "Full-size place and route", runs 12 and 13). Each head now sits
# in its capture channel and closes that loop beside its FIFO, so only
# registered signals pass between aligner and head. The aligner, the four
# FIFOs and their heads still share a region in the middle of the die; the
# FIFOs' write sides reach it from the pins in cap_clk.
REGIONS = [
    ("host_link", 50, 2, 112, 30),
    ("capture_core", 40, 44, 88, 63),
]

# Cell name prefixes, the first match wins
PLACEMENT = [
    ("u_net.",                    "host_link"),
    ("u_readout.u_packetizer.",   "host_link"),
    ("u_readout.u_fifo.memory",   "host_link"),
    ("u_stream_slice.",           "host_link"),
    ("u_capture.u_aligner.",      "capture_core"),
]

# The crossing FIFO and aligner head of each capture input
PLACEMENT += [(f"u_capture.g_channel[{index}].u_channel.{unit}.", "capture_core")
              for index in range(4) for unit in ("u_fifo", "u_head")]

PLACEABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")

# Sites per region and type
boxes = {name: (x0, y0, x1, y1) for name, x0, y0, x1, y1 in REGIONS}
sites = {name: {} for name in boxes}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in PLACEABLE:
        continue
    loc = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1) in boxes.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            sites[name][kind] = sites[name].get(kind, 0) + 1

for name, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Cells that the packer ties together (carry chains, wide LUTs, LUT RAM with
# its write logic) must share a region, or legalisation never ends. They are
# joined here through their dedicated ports, and each group takes the region
# that most of its named members have.
TIED_DRIVERS = {"FCO", "OFX0", "OFX1", "WDO0", "WDO1", "WDO2", "WDO3",
                "WADO0", "WADO1", "WADO2", "WADO3", "WCKO", "WREO"}
TIED_SINKS = {"FCI", "FXA", "FXB", "WD0", "WD1", "WD2", "WD3",
              "WAD0", "WAD1", "WAD2", "WAD3", "WCK", "WRE"}

group = {}


def root(name):
    while group.get(name, name) != name:
        group[name] = group.get(group[name], group[name])
        name = group[name]
    return name


for net_name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    for user in net.users:
        if user.cell is None:
            continue
        if driver.port in TIED_DRIVERS and user.port in TIED_SINKS:
            a, b = root(driver.cell.name), root(user.cell.name)
            if a != b:
                group[b] = a


def region_of(cell_name):
    for prefix, region in PLACEMENT:
        if cell_name.startswith(prefix):
            return region
    return None


votes = {}
for cell_name, cell in ctx.cells:
    if cell.type in PLACEABLE:
        region = region_of(cell_name)
        if region is not None:
            tally = votes.setdefault(root(cell_name), {})
            tally[region] = tally.get(region, 0) + 1
group_region = {key: max(tally, key=tally.get) for key, tally in votes.items()}

# Constrain
used = {name: {} for name in boxes}
for cell_name, cell in ctx.cells:
    if cell.type not in PLACEABLE or cell.bel is not None:
        continue
    region = group_region.get(root(cell_name))
    if region is not None:
        ctx.constrainCellToRegion(cell_name, region)
        used[region][cell.type] = used[region].get(cell.type, 0) + 1

# Multipliers by clock. The four MULT18X18D of a DSP block (nine tiles,
# MULT18_0 and _1 at its first two tiles, MULT18_4 and _5 at its fifth and
# sixth) share four clock lines, and nextpnr times every register of a
# MULT18X18D on the clock of its CLK0. A block holding multipliers of two
# clocks would have one of them timed on the other's clock (run record
# "Full-size place and route", run 12). Each clock but dsp_clk therefore gets
# blocks of its own, next to where its unit is placed, and no dsp_clk
# multiplier may use them. The regions are built from bels: a rectangle on a
# tile without multipliers, with the blocks' multiplier sites added.
MULT_OFFSET = {"MULT18_0": 0, "MULT18_1": 1, "MULT18_4": 4, "MULT18_5": 5}
MULT_BLOCKS = {"solver_clk": [(87, 34)]}
MULT_DEFAULT = "dsp_clk"

mult_bels = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "MULT18X18D":
        loc = ctx.getBelLocation(bel)
        site = str(bel).split("/")[-1]
        mult_bels.append((bel, (loc.x - MULT_OFFSET[site], loc.y)))

# The multiplier regions join the site and use counts of the rectangular
# regions, so the shortage check below covers them too
mult_region = {}
for clock in list(MULT_BLOCKS) + [MULT_DEFAULT]:
    mult_region[clock] = "mult_" + clock
    sites[mult_region[clock]] = {"MULT18X18D": 0}
    used[mult_region[clock]] = {}
    ctx.createRectangularRegion(mult_region[clock], 0, 0, 0, 0)
for bel, block in mult_bels:
    owner = next((clock for clock, blocks in MULT_BLOCKS.items() if block in blocks), MULT_DEFAULT)
    ctx.addBelToRegion(mult_region[owner], bel)
    sites[mult_region[owner]]["MULT18X18D"] += 1
for clock, blocks in MULT_BLOCKS.items():
    if sites[mult_region[clock]]["MULT18X18D"] != 4 * len(blocks):
        raise RuntimeError(f"floorplan: blocks of {clock} hold {sites[mult_region[clock]]['MULT18X18D']} multiplier sites")

for cell_name, cell in ctx.cells:
    if cell.type != "MULT18X18D":
        continue
    clocks = set()
    for port in ("CLK0", "CLK1", "CLK2", "CLK3"):
        net = cell.ports[port].net if port in cell.ports else None
        if net is not None and "PACKER" not in net.name:
            clocks.add(net.name)
    owners = {clock for clock in mult_region for net in clocks if net.endswith(clock)}
    if len(clocks) != 1 or len(owners) != 1:
        raise RuntimeError(f"floorplan: multiplier {cell_name} has clocks {sorted(clocks)}")
    region = mult_region[owners.pop()]
    ctx.constrainCellToRegion(cell_name, region)
    used[region]["MULT18X18D"] = used[region].get("MULT18X18D", 0) + 1

# A region short of a site type leaves the placer searching without end, so
# stop here instead
short = []
for name in sites:
    for kind, count in sorted(used[name].items()):
        free = sites[name].get(kind, 0)
        print(f"floorplan: {name:14s} {kind:13s} {count:6d} of {free:6d}")
        if count > free:
            short.append(f"{name} {kind} {count} > {free}")
if short:
    raise RuntimeError("floorplan: regions short of sites: " + ", ".join(short))
