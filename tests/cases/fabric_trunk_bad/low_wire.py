# an M5 wire on fabric_clk's root net, under the middle of its longest trunk wire and away from its pins
import odb

tech = block.getTech()
dbu = block.getDbUnitsPerMicron()

port_net = block.findBTerm("fabric_clk").getNet()
root = None
for iterm in port_net.getITerms():
    if iterm.isInputSignal():
        for output in iterm.getInst().getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                root = output.getNet()
if root is None or root.getWire() is None:
    raise RuntimeError("fault: fabric_clk has no routed root net")

longest = None
paths = odb.dbWirePathItr()
paths.begin(root.getWire())
path = odb.dbWirePath()
while paths.getNextPath(path):
    item = odb.dbWirePathShape()
    while paths.getNextShape(item):
        shape = item.shape
        if shape.isVia() or item.layer.getName() not in ("M6", "M7"):
            continue
        size = max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
        if longest is None or size > longest[0]:
            longest = (size, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
if longest is None or longest[0] < 8 * dbu:
    raise RuntimeError("fault: fabric_clk's root net has no trunk wire of 8 um")

_, x1, y1, x2, y2 = longest
x, y = (x1 + x2) // 2, (y1 + y2) // 2
encoder = odb.dbWireEncoder()
encoder.append(root.getWire())
encoder.newPath(tech.findLayer("M5"), "ROUTED")
if x2 - x1 >= y2 - y1:
    encoder.addPoint(x - 2 * dbu, y)
    encoder.addPoint(x + 2 * dbu, y)
else:
    encoder.addPoint(x, y - 2 * dbu)
    encoder.addPoint(x, y + 2 * dbu)
encoder.end()
print(f"fault: {root.getName()} gets a 4 um M5 wire at {x / dbu:.3f}, {y / dbu:.3f} um")
