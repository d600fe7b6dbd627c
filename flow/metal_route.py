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
# router skips a net that has special wires, so those of a net that gains
# branches are added after global routing.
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


held = 0
later = {}
for net in block.getNets():
    if net.getSigType() in ('POWER', 'GROUND'):
        continue
    name = net.getName()
    if name in routed:
        for iterm in list(net.getITerms()):
            if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in routed[name]:
                iterm.disconnect()
    wire = net.getWire()
    if wire is None:
        if name not in routed:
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
    held += len(shapes)
    if name in routed:
        later[name] = shapes
    else:
        hold(net, shapes)
        net.setSpecial()
print('metal_route: %d shapes held, %d nets to route' % (held, len(routed)))

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

design.evalTclString('set_routing_layers -signal %s-%s' % (env['METAL_GROUTE_BOTTOM'], env['METAL_ROUTE_TOP']))
design.evalTclString('global_route -allow_congestion -verbose')

# The held wires of a net that gains branches join it once it has its
# guides, so that the detailed router takes them as its own
for name, shapes in later.items():
    hold(block.findNet(name), shapes)
design.evalTclString('set_routing_layers -signal %s-%s' % (env['METAL_ROUTE_BOTTOM'], env['METAL_ROUTE_TOP']))
design.evalTclString('detailed_route -output_drc %s/route_drc.rpt -verbose 1 -droute_end_iter %s' % (out, env.get('METAL_ROUTE_ITERATIONS', '64')))
design.evalTclString('write_def %s/routed.def' % out)
