# Floorplan checks of one level, or macro placement against a reference layout

import os
import re
import sys

import odb

LEVELS = {
    "bank": {"config": "flow/bank/config.mk", "utilization": (48.0, 62.0), "top_layer": "M6"},
    # The banks and the notch set the top's outline, not its logic. The plan puts about 2,125 um2
    # of cells on about 17,500 um2 of rows (12%), so the window runs from half to twice that: a
    # floorplan that keeps rows under the banks or in the channels falls below it, and one that
    # lost the west column's rows lies above it.
    "top": {"config": "flow/top/config.mk", "utilization": (6.0, 24.0), "top_layer": "M7"},
}
SLVT_SHARE = 28.0
CHANNEL_WIDTH = 12.0
SCAN_CHAINS = 4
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


def placed_macros(path):
    if not os.path.isfile(path):
        sys.exit("check_floorplan compare: %s does not exist" % path)
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        sys.exit("check_floorplan compare: cannot read %s" % path)
    found = {}
    for inst in database.getChip().getBlock().getInsts():
        if inst.getMaster().getType() == "BLOCK":
            x, y = inst.getLocation()
            found[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(), inst.isPlaced())
    return found, database.getChip().getBlock().getDbUnitsPerMicron()


def compare_macros(reference_path, path):
    reference, dbu = placed_macros(reference_path)
    placed, _ = placed_macros(path)
    if not reference:
        fail("%s holds no macros" % reference_path)
    for name in sorted(set(reference) | set(placed)):
        if name not in placed:
            fail("macro %s is missing" % name)
            continue
        if name not in reference:
            fail("macro %s is new" % name)
            continue
        master, x, y, orient, is_placed = placed[name]
        was = reference[name]
        where = "%s %s at (%.3f, %.3f) %s" % (name, master, x / dbu, y / dbu, orient)
        if not is_placed:
            fail("%s is not placed" % where)
        elif (master, x, y, orient) != was[:4]:
            fail("%s, was %s at (%.3f, %.3f) %s" % (where, was[0], was[1] / dbu, was[2] / dbu, was[3]))
        else:
            print("same " + where)
    if failures:
        print("check_floorplan compare: %d failures" % len(failures))
        sys.exit(1)
    print("check_floorplan compare: PASS (%d macros)" % len(reference))
    sys.exit(0)


# Macros of a layout against those of its reference (the final revision against the base)
if len(sys.argv) == 4 and sys.argv[1] == "compare":
    compare_macros(sys.argv[2], sys.argv[3])

if len(sys.argv) != 3 or sys.argv[1] not in LEVELS:
    sys.exit("usage: check_floorplan.py bank|top ODB, or check_floorplan.py compare REFERENCE_ODB ODB")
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

# Scan chains (bank): each runs from scan_in[k] to scan_out[k] through buffers, inverters and
# lockup latches, every scan flop is on one chain, and the lengths differ by two at most.
if level == "bank":
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    stitched = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        scan_in = block.findBTerm("scan_in[%d]" % chain)
        scan_out = block.findBTerm("scan_out[%d]" % chain)
        net = scan_in.getNet() if scan_in else None
        length, latches, ends = 0, 0, False
        while net is not None:
            found, pending, seen = [], [net], set()
            while pending:
                current = pending.pop()
                if current.getName() in seen:
                    continue
                seen.add(current.getName())
                if scan_out and scan_out.getNet() and current.getName() == scan_out.getNet().getName():
                    ends = True
                for iterm in current.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                    master = inst.getMaster().getName()
                    if inst.getName() in scan_flops and pin == "SI":
                        found.append(inst)
                    elif re.match(r"(BUF|INV|HB)", master) or (master.startswith("DLL") and pin == "D"):
                        latches += master.startswith("DLL")
                        pending.extend(out.getNet() for out in inst.getITerms()
                                       if out.isOutputSignal() and out.getNet() is not None)
            if len(found) != 1 or found[0].getName() in stitched:
                break
            stitched.add(found[0].getName())
            length += 1
            net = found[0].findITerm("QN").getNet()
        lengths.append(length)
        print("scan chain %d: %d flops, %d lockup latches" % (chain, length, latches))
        if not ends:
            fail("scan chain %d does not reach scan_out[%d]" % (chain, chain))
        if latches == 0:
            fail("scan chain %d leaves the bank without a lockup latch" % chain)
    missing = len(scan_flops - stitched)
    if missing:
        fail("%d scan flops are on no chain" % missing)
    if lengths and max(lengths) - min(lengths) > 2:
        fail("scan chains are unbalanced: %s" % lengths)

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

# Pins clear of the supply straps on their own layer
# A strap that runs on in the pin's own track and ends short of it leaves the pin no room to be
# reached on that layer: at the top, M5 pins under the M5 straps, end to end 0.056 um apart,
# held detailed routing at about 50 violations. Such a strap must end at least 0.5 um away, and
# a strap beside a pin must keep the layer's spacing.
straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.getTechLayer() is not None:
                straps.append((sbox.getTechLayer().getName(), bounds(sbox)))
end_clearance = int(0.5 * dbu)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            x0, y0, x1, y1 = bounds(box)
            for strap_layer, (sx0, sy0, sx1, sy1) in straps:
                if strap_layer != layer.getName():
                    continue
                if layer.getDirection() == "VERTICAL":
                    across, along = max(sx0 - x1, x0 - sx1), max(sy0 - y1, y0 - sy1)
                else:
                    across, along = max(sy0 - y1, y0 - sy1), max(sx0 - x1, x0 - sx1)
                if (across < 0 and along < end_clearance) or (along < 0 and across < layer.getSpacing()):
                    fail("pin %s on %s stands %.3f um from the end of a supply strap"
                         % (bterm.getName(), layer.getName(), along / dbu))
                    break



def chain_step(net, chain, depth=0):
    """The next element of a scan chain on this net, through repair buffers: (kind, instance, net)."""
    if any(bterm.getName() == "scan_out[%d]" % chain for bterm in net.getBTerms()):
        return "port", None, net
    buffers = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            return "flop", inst, inst.findITerm("QN").getNet()
        if master.startswith("DLL") and pin == "D":
            return "latch", inst, inst.findITerm("Q").getNet()
        if master == PARTITION and pin == "scan_in[%d]" % chain:
            return "bank", inst, inst.findITerm("scan_out[%d]" % chain).getNet()
        if master.startswith(("BUF", "INV")) and inst.findITerm("Y").getNet() is not None:
            buffers.append(inst)
    if depth < 8:
        for inst in buffers:
            found = chain_step(inst.findITerm("Y").getNet(), chain, depth + 1)
            if found[0] is not None:
                return found
    return None, None, None


def check_top_chains():
    flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDFH")}
    banks = sorted(inst.getName() for inst in macros if inst.getMaster().getName() == PARTITION)
    stitched = set()
    lengths = []
    for chain in range(4):
        net = block.findBTerm("scan_in[%d]" % chain).getNet()
        previous, count, passed = None, 0, []
        kind = None
        while net is not None:
            kind, inst, net = chain_step(net, chain)
            if kind in (None, "port"):
                break
            if kind == "flop":
                if inst.getName() in stitched:
                    fail("scan chain %d passes %s twice" % (chain, inst.getName()))
                    break
                stitched.add(inst.getName())
                count += 1
            if kind == "bank":
                if previous not in (None, "bank"):
                    fail("scan chain %d enters %s from a top %s" % (chain, inst.getName(), previous))
                passed.append(inst.getName())
            if kind == "flop" and "first_stage" in inst.getName():
                following = chain_step(net, chain)[1]
                partner = inst.getName().replace("first_stage", "data_out")
                if following is None or following.getName() != partner:
                    fail("scan chain %d goes from synchronizer stage %s to another flop"
                         % (chain, inst.getName()))
            previous = kind
        if kind != "port":
            fail("scan chain %d does not reach scan_out[%d]" % (chain, chain))
        elif previous != "flop":
            fail("scan chain %d reaches scan_out[%d] from a %s, not a flop" % (chain, chain, previous))
        if passed != banks:
            fail("scan chain %d passes %s, not %s" % (chain, ", ".join(passed), ", ".join(banks)))
        lengths.append(count)
    print("scan chains: %s top flops of %d" % (" + ".join(map(str, lengths)), len(flops)))
    if stitched != flops:
        fail("%d top flops are on no scan chain" % len(flops - stitched))
    if max(lengths) - min(lengths) > max(2, max(lengths) // 100):
        fail("scan chains differ in length by %d flops" % (max(lengths) - min(lengths)))


def check_top_rows():
    keepouts = [bounds(inst.getBBox()) for inst in macros]
    keepouts += [bounds(blockage.getBBox()) for blockage in block.getBlockages()]
    for row in block.getRows():
        box = bounds(row.getBBox())
        hit = next((k for k in keepouts if overlaps(box, k)), None)
        if hit is not None:
            fail("row %s overlaps a macro or channel at (%.1f, %.1f)"
                 % (row.getName(), hit[0] / dbu, hit[1] / dbu))


if level == "top":
    check_top_rows()
    check_top_chains()

if failures:
    print("check_floorplan %s: %d failures" % (level, len(failures)))
    sys.exit(1)
print("check_floorplan %s: PASS" % level)
