# Slow clock leaf for scripts/clock_report

import re
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python clock_slow_leaf.py FINAL.odb BAD.odb")
source, target = sys.argv[1], sys.argv[2]
repeater = re.compile(r"(BUF|INV|CKINV|HB)")

print(f"clock_slow_leaf: reading {source}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
port = block.findBTerm("core_clk")
if port is None or port.getNet() is None:
    sys.exit("clock_slow_leaf: no core_clk port")

# Walk the free-running tree below core_clk
nets = [port.getNet()]
leaves = []
for net in nets:
    sinks = 0
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if repeater.match(inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets.append(output.getNet())
        elif not inst.getMaster().getName().startswith("ICG"):
            sinks += 1
    driver = net.getFirstOutput()
    if sinks and driver is not None and driver.getInst().getMaster().getName().startswith("BUF"):
        leaves.append((sinks, net.getName(), net, driver.getInst()))
if not leaves:
    sys.exit("clock_slow_leaf: no buffer-driven leaf below core_clk")
print(f"clock_slow_leaf: {len(nets)} tree nets, {len(leaves)} buffer-driven leaves", flush=True)

# Pick the leaf with the most sinks
# Its driver is the one that a weaker master slows most, so the net must go over the limit.
sinks, name, net, inst = max(leaves, key=lambda leaf: (leaf[0], leaf[1]))
old = inst.getMaster()

# Swap its driver to the smallest buffer of the same library
buffers = [master for master in old.getLib().getMasters() if master.getName().startswith("BUF")]
new = min(buffers, key=lambda master: (master.getWidth() * master.getHeight(), master.getName()))
if new.getName() == old.getName():
    sys.exit(f"clock_slow_leaf: {inst.getName()} is already {old.getName()}")
if not inst.swapMaster(new):
    sys.exit(f"clock_slow_leaf: {inst.getName()} could not take {new.getName()}")

odb.write_db(db, target)
print(f"clock_slow_leaf: {name} slowed, {inst.getName()} from {old.getName()} to {new.getName()}, "
      f"{sinks} sinks, in {target}", flush=True)
