# Clock trunk fixtures for scripts/clock_trunk_report
# Run inside openroad -python: clock_trunk_fixture.py VARIANT OUT.odb

import os
import sys

import odb

# Check the arguments
# Every variant but good plants one wire that the report must list as outside M5-M6, and
# prints it in the report's own words.
VARIANTS = ("good", "hop", "m4", "jog")
if len(sys.argv) != 3 or sys.argv[1] not in VARIANTS:
    sys.exit(f"usage: clock_trunk_fixture.py {{{','.join(VARIANTS)}}} OUT.odb")
variant, target = sys.argv[1], sys.argv[2]
print(f"clock_trunk_fixture: building the {variant} fixture")

# Read the kit
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
db = odb.dbDatabase.create()
for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef"):
    path = os.path.join(kit, name)
    if not os.path.isfile(path):
        sys.exit(f"clock_trunk_fixture: missing kit file {path}")
    odb.read_lef(db, path)
tech = db.getTech()
layer = {name: tech.findLayer(name) for name in ("M1", "M2", "M3", "M4", "M5", "M6")}
via = {name: tech.findVia(name) for name in ("VIA12", "VIA23", "VIA34", "VIA45", "VIA56")}
units = tech.getDbUnitsPerMicron()


def dbu(microns):
    return int(round(microns * units))


def microns(value):
    return f"{value / units:.3f}"


# Make the block
chip = odb.dbChip.create(db, tech)
block = odb.dbBlock.create(chip, "clock_trunk_fixture")
block.setDieArea(odb.Rect(0, 0, dbu(20), dbu(8)))

# Place the tree
# Leaves 0 and 1 abut, so that their A pins sit 0.648 um apart on one row.
cells = {
    "root": ("BUFx12f_ASAP7_75t_L", 1.08),
    "leaf0": ("BUFx8_ASAP7_75t_L", 4.32),
    "leaf1": ("BUFx8_ASAP7_75t_L", 4.968),
    "leaf2": ("BUFx8_ASAP7_75t_L", 10.8),
    "leaf3": ("BUFx8_ASAP7_75t_L", 15.12),
}
instances = {}
for name, (master, x) in cells.items():
    instances[name] = odb.dbInst.create(block, db.findMaster(master), name)
    instances[name].setLocation(dbu(x), dbu(2.16))
    instances[name].setPlacementStatus("PLACED")

# Connect the nets
port_net = odb.dbNet.create(block, "core_clk")
port_net.setSigType("CLOCK")
port = odb.dbBTerm.create(port_net, "core_clk")
port.setIoType("INPUT")
port_pin = odb.dbBPin.create(port)
port_spine = dbu(6.0)
odb.dbBox.create(port_pin, layer["M6"], 0, port_spine - 16, dbu(0.2), port_spine + 16)
port_pin.setPlacementStatus("FIRM")
instances["root"].findITerm("A").connect(port_net)

trunk_net = odb.dbNet.create(block, "clk_trunk")
trunk_net.setSigType("CLOCK")
instances["root"].findITerm("Y").connect(trunk_net)
for index in range(4):
    leaf = instances[f"leaf{index}"]
    leaf.findITerm("A").connect(trunk_net)
    flop = odb.dbInst.create(block, db.findMaster("DFFHQNx1_ASAP7_75t_L"), f"flop{index}")
    flop.setLocation(leaf.getLocation()[0], dbu(2.7 + 0.27 * index))
    flop.setPlacementStatus("PLACED")
    leaf_net = odb.dbNet.create(block, f"clk_leaf{index}")
    leaf_net.setSigType("CLOCK")
    leaf.findITerm("Y").connect(leaf_net)
    flop.findITerm("CLK").connect(leaf_net)


# Find where a via lands on a pin: the middle of its tallest M1 bar
def pin_point(inst, pin):
    bars = [box for shape_layer, box in inst.findITerm(pin).getGeometries() if shape_layer.getName() == "M1"]
    bar = max(bars, key=lambda box: box.dy())
    return (bar.xMin() + bar.xMax()) // 2, (bar.yMin() + bar.yMax()) // 2


# Draw a stack from a pin to M5 and a drop to the M6 spine
# The encoder's patches are offsets from the last point. The M2 patch brings the VIA12
# landing to the layer's minimum area, and the M4 step offsets VIA45 by half an M5 pitch.
def stack(encoder, point, spine, m2_patch=False, m4_step=0, m3_jog=0):
    x, y = point
    encoder.newPath(layer["M1"], "ROUTED")
    encoder.addPoint(x, y)
    encoder.addTechVia(via["VIA12"])
    if m2_patch:
        encoder.addRect(-19, -9, 19, 9)
    encoder.addTechVia(via["VIA23"])
    if m3_jog:
        y += m3_jog
        encoder.addPoint(x, y)
    encoder.addTechVia(via["VIA34"])
    if m4_step:
        x += m4_step
        encoder.addPoint(x, y)
    encoder.addTechVia(via["VIA45"])
    encoder.addPoint(x, spine)
    encoder.addTechVia(via["VIA56"])
    return x


def spine(encoder, spine_y, x_values):
    encoder.newPath(layer["M6"], "ROUTED")
    encoder.addPoint(min(x_values), spine_y)
    encoder.addPoint(max(x_values), spine_y)


# Route the port net on M6 to the root buffer
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire.create(port_net))
root_drop = stack(encoder, pin_point(instances["root"], "A"), port_spine)
spine(encoder, port_spine, [dbu(0.1), root_drop])
encoder.end()

# Route the trunk net, planting the variant's bad wire
trunk_spine = dbu(5.0)
points = {name: pin_point(instances[name], "Y" if name == "root" else "A") for name in cells}
planted = None
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire.create(trunk_net))
drops = [stack(encoder, points["root"], trunk_spine, m2_patch=True)]

if variant == "jog":
    x, y = points["leaf0"]
    drops.append(stack(encoder, points["leaf0"], trunk_spine, m3_jog=dbu(0.3)))
    planted = ("M3", (x, y), (x, y + dbu(0.3)))
else:
    drops.append(stack(encoder, points["leaf0"], trunk_spine))

# Hop from leaf1's pin on M2 to leaf0's stack
if variant == "hop":
    (x0, y0), (x1, y1) = points["leaf0"], points["leaf1"]
    encoder.newPath(layer["M1"], "ROUTED")
    encoder.addPoint(x1, y1)
    encoder.addTechVia(via["VIA12"])
    encoder.addPoint(x0, y0)
    planted = ("M2", (x0, y0), (x1, y1))
else:
    drops.append(stack(encoder, points["leaf1"], trunk_spine))

# Run from leaf2's pin on M4 to leaf3's stack
if variant == "m4":
    (x2, y2), x3 = points["leaf2"], points["leaf3"][0]
    encoder.newPath(layer["M1"], "ROUTED")
    encoder.addPoint(x2, y2)
    for name in ("VIA12", "VIA23", "VIA34"):
        encoder.addTechVia(via[name])
    encoder.addPoint(x3, y2)
    planted = ("M4", (x2, y2), (x3, y2))
else:
    drops.append(stack(encoder, points["leaf2"], trunk_spine))

drops.append(stack(encoder, points["leaf3"], trunk_spine, m4_step=24))
spine(encoder, trunk_spine, drops)
encoder.end()

# Write the database, naming its generator
odb.dbStringProperty.create(block, "generated_by", f"tests/cases/clock_trunk_fixture.py {variant}")
odb.write_db(db, target)
if planted:
    name, start, end = planted
    print(f"clock_trunk_fixture: planted wire on {name} from ({microns(start[0])}, {microns(start[1])}) "
          f"to ({microns(end[0])}, {microns(end[1])}) in {trunk_net.getName()}")
print(f"clock_trunk_fixture: wrote {target}")
