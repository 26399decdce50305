# one break of each manufacturability rule, made on the block in memory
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


# reserved M6 track dropped
# the topmost one goes, so that the layer falls one short of its quarter
m6_tracks = sorted(((box.yMin() + box.yMax()) // 2, obstruction)
                   for obstruction, box in ((obstruction, obstruction.getBBox()) for obstruction in block.getObstructions())
                   if box.getTechLayer() is not None and box.getTechLayer().getName() == "M6")
dropped, obstruction = m6_tracks.pop()
odb.dbObstruction_destroy(obstruction)
print(f"fault: the reserved M6 track at y = {dropped / dbu:.3f} um is dropped")

# signal wire on a reserved M6 track
tracks = [centre for centre, _ in m6_tracks]
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    long_segments = [shape for shape in segments(net, {"M6"}) if shape[3] - shape[1] >= 2 * dbu]
    if long_segments:
        _, x1, y1, x2, y2 = long_segments[0]
        track = min(tracks, key=lambda centre: abs(centre - (y1 + y2) // 2))
        add_segment(net, "M6", (x1 + dbu // 2, track), (x2 - dbu // 2, track))
        print(f"fault: {net.getName()} gets an M6 wire on the reserved track at y = {track / dbu:.3f} um")
        break

# padding site taken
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
# a loose segment under the middle third of the longest trunk wire, far from every pin. The trunk is the
# core_clk port's net, the net that the port's load drives and the nets that its loads drive. The nets with
# the clock_trunk routing rule include the SRAM clock wires too, which are no trunk, and on build R7 the
# longest of those took the segment, so the fault broke no trunk rule.
def driven(nets):
    found = []
    for net in nets:
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None and output.getNet() not in found:
                    found.append(output.getNet())
    return found


port_net = block.findBTerm("core_clk").getNet()
root_nets = driven([port_net])
trunk_nets = [port_net] + root_nets + [net for net in driven(root_nets) if net not in root_nets]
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
