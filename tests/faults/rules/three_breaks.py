# one break of each manufacturability rule on the block in memory: a signal wire along a reserved M6
# track, a logic cell moved into the padding site of a pin-dense cell, and a trunk segment on M4 or M5
import odb

tech = block.getTech()
dbu = block.getDbUnitsPerMicron()


def segments(net, layer_names):
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            if not item.shape.isVia() and item.layer.getName() in layer_names:
                shape = item.shape
                found.append((item.layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


def add_segment(net, layer_name, start, end):
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(tech.findLayer(layer_name), "ROUTED")
    encoder.addPoint(*start)
    encoder.addPoint(*end)
    encoder.end()


# signal wire on a reserved M6 track
tracks = sorted((box.yMin() + box.yMax()) // 2 for box in (obstruction.getBBox() for obstruction in block.getObstructions())
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "M6")
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    long_segments = [shape for shape in segments(net, {"M6"}) if shape[3] - shape[1] >= 2 * dbu]
    if long_segments:
        _, x1, y1, x2, y2 = long_segments[0]
        track = min(tracks, key=lambda center: abs(center - (y1 + y2) // 2))
        add_segment(net, "M6", (x1 + dbu // 2, track), (x2 - dbu // 2, track))
        print(f"fault: {net.getName()} gets an M6 wire on the reserved track at y = {track / dbu:.3f} um")
        break

# padding site taken
site = block.getRows()[0].getSite().getWidth()
rows = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced() or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    signal_pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))
    rows.setdefault(inst.getLocation()[1], []).append((inst.getLocation()[0], signal_pins >= 5, inst.getName(), inst))
moved = None
for bottom in sorted(rows):
    cells = sorted(rows[bottom], key=lambda cell: cell[0])
    for (left, dense, name, inst), (_, neighbour_dense, neighbour_name, neighbour) in zip(cells, cells[1:]):
        if dense and not neighbour_dense:
            right = left + inst.getMaster().getWidth()
            neighbour.setLocation(right, bottom)
            moved = (name, neighbour_name)
            break
    if moved:
        break
print(f"fault: {moved[1]} moved against the right edge of {moved[0]}, into its padding site")

# trunk wire below M6
trunk_nets = [net for net in block.getNets()
              if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == "clock_trunk"]
layer, x1, y1, x2, y2, net = max(((*shape, net) for net in trunk_nets for shape in segments(net, {"M6", "M7"})),
                                 key=lambda found: max(found[3] - found[1], found[4] - found[2]))
low_layer = {"M6": "M4", "M7": "M5"}[layer]
if tech.findLayer(layer).getDirection() == "HORIZONTAL":
    third = (x2 - x1) // 3
    middle = (y1 + y2) // 2
    add_segment(net, low_layer, (x1 + third, middle), (x2 - third, middle))
else:
    third = (y2 - y1) // 3
    middle = (x1 + x2) // 2
    add_segment(net, low_layer, (middle, y1 + third), (middle, y2 - third))
print(f"fault: trunk net {net.getName()} gets a {third / dbu:.1f} um {low_layer} segment under its longest {layer} wire")
