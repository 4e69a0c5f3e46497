# Floorplan checks of one level: openroad -python -exit scripts/check_floorplan.py bank|top ODB

import re
import sys

import odb

LEVELS = {
    "bank": {"config": "flow/bank/config.mk", "utilization": (48.0, 62.0), "top_layer": "M6"},
    # The top has no utilization target of its own, so its window only catches a broken floorplan.
    "top": {"config": "flow/top/config.mk", "utilization": (30.0, 75.0), "top_layer": "M7"},
}
SLVT_SHARE = 28.0
CHANNEL_WIDTH = 12.0
PARTITION = "eresma_bank"
TOP_PIN_SIDES = [
    ("fill_", "west"),
    ("lookup_resp_valid", "notch_horizontal"),
    ("lookup_hit", "notch_horizontal"),
    ("lookup_type", "notch_horizontal"),
    ("lookup_target", "notch_horizontal"),
    ("lookup_", "notch_vertical"),
    ("axi_", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("scan_", "south"),
]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def config_value(path, name):
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+%s\s*\??=\s*(.*?)\s*$" % name, line)
            if match:
                return match.group(1)
    return None


def bounds(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


if len(sys.argv) != 3 or sys.argv[1] not in LEVELS:
    sys.exit("usage: check_floorplan.py bank|top ODB")
level = sys.argv[1]
settings = LEVELS[level]

db = odb.dbDatabase.create()
db = odb.read_db(db, sys.argv[2])
tech = db.getTech()
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType().startswith("CORE")
         and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]

# Utilization
row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
utilization = 100.0 * cell_area / row_area
low, high = settings["utilization"]
print("utilization %.1f%% (%d cells, %.0f um2 over %.0f um2 of rows)"
      % (utilization, len(cells), cell_area / dbu / dbu, row_area / dbu / dbu))
if not low <= utilization <= high:
    fail("utilization %.1f%% is outside %.0f%% to %.0f%%" % (utilization, low, high))

# Vt share
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
share = 100.0 * slvt / len(cells)
print("SLVT %d of %d cells (%.1f%%)" % (slvt, len(cells), share))
if share > SLVT_SHARE:
    fail("SLVT share %.1f%% is over %.0f%%" % (share, SLVT_SHARE))

# Keep-outs around macros
halo_x = round(float(config_value(settings["config"], "MACRO_ROWS_HALO_X")) * dbu)
halo_y = round(float(config_value(settings["config"], "MACRO_ROWS_HALO_Y")) * dbu)
for macro in macros:
    x0, y0, x1, y1 = bounds(macro.getBBox())
    keepout = (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)
    inside = [inst.getName() for inst in cells if inst.isPlaced() and overlaps(bounds(inst.getBBox()), keepout)]
    if inside:
        fail("%d cells inside the halo of %s, such as %s" % (len(inside), macro.getName(), inside[0]))

# Macro orientation and grid
grid = tech.getManufacturingGrid()
core = block.getCoreArea()
core_center = (core.xMin() + core.xMax()) // 2
for macro in macros:
    x, y = macro.getLocation()
    if x % grid or y % grid:
        fail("%s at (%d, %d) is off the manufacturing grid" % (macro.getName(), x, y))
    if level == "top":
        if macro.getMaster().getName() == PARTITION and macro.getOrient() != "R0":
            fail("partition %s is %s, not R0" % (macro.getName(), macro.getOrient()))
        continue
    box = bounds(macro.getBBox())
    pins = [bounds(iterm.getBBox()) for iterm in macro.getITerms() if iterm.getSigType() == "SIGNAL"]
    on_west = all(pin[0] == box[0] for pin in pins)
    on_east = all(pin[2] == box[2] for pin in pins)
    logic_east = (box[0] + box[2]) // 2 < core_center
    if not (on_east if logic_east else on_west):
        fail("%s (%s) turns its pins away from the logic" % (macro.getName(), macro.getOrient()))

# Plain channels between partitions
partitions = [bounds(inst.getBBox()) for inst in macros if inst.getMaster().getName() == PARTITION]
for a in partitions:
    for b in partitions:
        if a[1] < b[3] and b[1] < a[3] and a[2] <= b[0]:
            gap, between = b[0] - a[2], (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
        elif a[0] < b[2] and b[0] < a[2] and a[3] <= b[1]:
            gap, between = b[1] - a[3], (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
        else:
            continue
        if any(overlaps(c, between) for c in partitions if c is not a and c is not b):
            continue
        if gap > CHANNEL_WIDTH * dbu:
            fail("channel of %.2f um between partitions at (%.1f, %.1f)"
                 % (gap / dbu, between[0] / dbu, between[1] / dbu))

# Pin sides
width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
notch_x, notch_y = die.xMin() + width // 2, die.yMin() + height // 2
tolerance = dbu // 20
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    if level == "bank":
        side = "north"
    else:
        side = next((side for prefix, side in TOP_PIN_SIDES if name.startswith(prefix)), None)
        if side is None:
            fail("pin %s has no side in the table" % name)
            continue
    for bpin in bterm.getBPins():
        x0, y0, x1, y1 = bounds(bpin.getBBox())
        placed = {
            "north": y1 == die.yMax(),
            "south": y0 == die.yMin(),
            "west": x0 == die.xMin(),
            "notch_vertical": abs(x1 - notch_x) <= tolerance and y0 >= notch_y,
            "notch_horizontal": abs(y1 - notch_y) <= tolerance and x0 >= notch_x,
        }[side]
        if not placed:
            fail("pin %s at (%.2f, %.2f) is not on the %s edge"
                 % (name, x0 / dbu, y0 / dbu, side.replace("_", " ")))

# Routing layers
top_layer = tech.findLayer(settings["top_layer"])
configured = config_value(settings["config"], "MAX_ROUTING_LAYER")
if configured != settings["top_layer"]:
    fail("MAX_ROUTING_LAYER is %s, not %s" % (configured, settings["top_layer"]))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top_layer.getRoutingLevel():
                fail("pin %s is on %s" % (bterm.getName(), box.getTechLayer().getName()))
above = {}
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder.begin(net.getWire())
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            layer = decoder.getTechVia().getTopLayer() if opcode == odb.dbWireDecoder.TECH_VIA \
                else decoder.getVia().getTopLayer()
        else:
            layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top_layer.getRoutingLevel():
            above[net.getName()] = layer.getName()
        opcode = decoder.next()
for name, layer in sorted(above.items()):
    fail("signal net %s has wire on %s" % (name, layer))

if failures:
    print("check_floorplan %s: %d failures" % (level, len(failures)))
    sys.exit(1)
print("check_floorplan %s: PASS" % level)
