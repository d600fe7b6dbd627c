# ---------------------------------------------------------------------------
# metal_route.py   New branches of the ECO, routed around held wires
# ---------------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, 'scripts')
from metal_wires import parse_element, parse_net, split_nets

out = os.environ['FLOW_DIR'] + '/metal'
env = os.environ

# The detailed router moves neighbours and clock trunks even when their
# wires are marked FIXED, so in this scratch session every wire becomes a
# special wire and only the new branches remain to be routed. The session
# reads the DEF, since the same steps on the database crash. The global
# router skips a net that has special wires, and the detailed router routes
# no net that has wires and sees no special wire of a net that it routes,
# so the wires of a net that gains branches are held on a special net of
# their own (held_NAME). A branch that lands on them, on a kept pin's via
# say, is then a short to the router but one net in the layout, so shorts
# between a net and its held wires are no errors.
tech = Tech()
tech.readLef(env['TECH_LEF'])
tech.readLef(env['CELL_LEF'])
for lef in env['MACRO_LEFS'].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(out + '/cut.def')
block = design.getBlock()
design.evalTclString('set_thread_count %s' % env['THREADS'])

# ---------------------------------------------------------------------------
# Plan and patches
# ---------------------------------------------------------------------------

routed = {}
for line in open(out + '/plan.txt'):
    words = line.split()
    if words and words[0] == 'route':
        routed[words[1]] = set(tuple(word.rsplit('/', 1)) for word in words[2:])

# Pins that join a net in the edit
joining = set()
for line in open(out + '/changes.txt'):
    words = line.split()
    if words and words[0] == 'add':
        joining.add((words[1], words[2], words[3]))

# Patches are no paths, so the path iterator leaves them out
_, nets, _ = split_nets(open(out + '/cut.def').readlines())
patches = {}
for name, text in nets:
    if 'RECT' not in ''.join(text):
        continue
    for element in parse_net(''.join(text))[2]:
        layer, taper, points, via, patch = parse_element(element)
        if patch is not None:
            (x, y), (x0, y0, x1, y1) = points[0], patch
            patches.setdefault(name, []).append((layer, x + x0, y + y0, x + x1, y + y1))

# ---------------------------------------------------------------------------
# Held wires
# ---------------------------------------------------------------------------

layers = {layer.getName(): layer for layer in tech.getDB().getTech().getLayers()}


def hold(net, shapes):
    swire = odb.dbSWire_create(net, 'ROUTED')
    for shape in shapes:
        odb.dbSBox_create(swire, *shape, 'NONE')


# The wires of a net that gains branches become pins of that net, one
# block pin for each connected piece, so that the new branches start from
# an existing shape of the net and every other net sees them. Cuts and
# the layers above the new branches are held on a special net of their own.
def boxes_of(shape):
    if isinstance(shape[0], odb.dbTechLayer):
        return [(shape[0], shape[1:])]
    via, x, y = shape
    found = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        found.append((layer, (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return found


def anchor(net, shapes):
    parts = [boxes_of(shape) for shape in shapes]
    parent = list(range(len(parts)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(parts)):
        for j in range(i + 1, len(parts)):
            if any(a[0] == b[0] and a[1][0] <= b[1][2] and b[1][0] <= a[1][2] and a[1][1] <= b[1][3]
                   and b[1][1] <= a[1][3] for a in parts[i] for b in parts[j]):
                parent[find(i)] = find(j)
    held = odb.dbNet_create(block, 'held_' + net.getName())
    held.setSpecial()
    swire = odb.dbSWire_create(held, 'ROUTED')
    pieces = {}
    for i, boxes in enumerate(parts):
        for layer, (x0, y0, x1, y1) in boxes:
            if layer.getName() in pin_layers:
                pieces.setdefault(find(i), []).append((layer, x0, y0, x1, y1))
            else:
                odb.dbSBox_create(swire, layer, x0, y0, x1, y1, 'NONE')
    for number, boxes in enumerate(pieces.values()):
        term = odb.dbBTerm_create(net, 'anchor_%s_%d' % (net.getName(), number))
        term.setIoType('INOUT')
        pin = odb.dbBPin_create(term)
        for layer, x0, y0, x1, y1 in boxes:
            odb.dbBox_create(pin, layer, x0, y0, x1, y1)
        pin.setPlacementStatus('FIRM')


pin_layers = set(env['METAL_CUT_LAYERS'].split())
held = 0
for net in block.getNets():
    if net.getSigType() in ('POWER', 'GROUND'):
        continue
    name = net.getName()
    wire = net.getWire()
    if wire is None:
        if name in routed:
            for iterm in list(net.getITerms()):
                if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in routed[name]:
                    iterm.disconnect()
        else:
            net.setSpecial()
        continue
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                shapes.append((item.getTechVia() or item.getVia(),) + tuple(item.getViaXY()))
            else:
                box = item.getBox()
                shapes.append((item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for layer, x0, y0, x1, y1 in patches.get(name, []):
        shapes.append((layers[layer], x0, y0, x1, y1))
    odb.dbWire_destroy(wire)

    # A pin stays a pin of the net if it joins it in the edit or if no wire
    # of the net is left on its shapes; otherwise the block pin of its piece
    # stands for it
    if name in routed:
        metal = [box for shape in shapes for layer, box in boxes_of(shape) if layer.getName() == 'Metal1']
        for iterm in list(net.getITerms()):
            pin = (iterm.getInst().getName(), iterm.getMTerm().getName())
            covered = any(x0 <= rect.xMax() and rect.xMin() <= x1 and y0 <= rect.yMax() and rect.yMin() <= y1
                          for layer, rect in iterm.getGeometries() if layer.getName() == 'Metal1'
                          for x0, y0, x1, y1 in metal)
            if (name,) + pin not in joining and covered:
                iterm.disconnect()
        anchor(net, shapes)
    else:
        hold(net, shapes)
        net.setSpecial()
    held += len(shapes)
print('metal_route: %d shapes held, %d nets to route' % (held, len(routed)))

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

design.evalTclString('set_routing_layers -signal %s-%s' % (env['METAL_GROUTE_BOTTOM'], env['METAL_ROUTE_TOP']))
design.evalTclString('global_route -allow_congestion -verbose')
design.evalTclString('set_routing_layers -signal %s-%s' % (env['METAL_ROUTE_BOTTOM'], env['METAL_ROUTE_TOP']))
design.evalTclString('detailed_route -output_drc %s/route_drc.rpt -verbose 1 -droute_end_iter %s' % (out, env.get('METAL_ROUTE_ITERATIONS', '64')))
design.evalTclString('write_def %s/routed.def' % out)
