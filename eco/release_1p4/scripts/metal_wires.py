#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# metal_wires.py   Cut and splice of the metal-only ECO's wiring
# ---------------------------------------------------------------------------

import argparse
import re
import sys

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']

# ---------------------------------------------------------------------------
# DEF nets
# ---------------------------------------------------------------------------


def split_nets(lines):
    """Head, net statements (name, lines) and tail of a DEF"""
    start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i, line in enumerate(lines) if line.startswith('END NETS'))
    nets = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith('- '):
            current = [line.split()[1], [line]]
            nets.append(current)
        else:
            current[1].append(line)
    return lines[:start + 1], nets, lines[end:]


def parse_net(text):
    """Pins, the options before the wiring, and the wiring elements"""
    text = text.strip().rstrip(';')
    head, _, routed = text.partition('+ ROUTED')
    pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head.split('+')[0])
    options = ['+' + option.rstrip() for option in head.split('+')[1:]]
    elements = [element.strip() for element in routed.split(' NEW ')] if routed else []
    return pins, options, [element for element in elements if element]


def parse_element(element):
    """Layer, points, via name and patch of one wiring element"""
    words = element.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = words[0]
    taper = 'TAPER' in words[1:2]
    points = []
    via = None
    patch = None
    i = 2 if taper else 1
    while i < len(words):
        if words[i] == '(':
            close = words.index(')', i)
            values = words[i + 1:close]
            i = close + 1
            if patch is not None:
                patch = [int(value) for value in values]
                continue
            x, y = values[0], values[1]
            x = points[-1][0] if x == '*' else int(x)
            y = points[-1][1] if y == '*' else int(y)
            points.append((x, y))
        elif words[i] == 'RECT':
            patch = []
            i += 1
        else:
            via = words[i]
            i += 1
    return layer, taper, points, via, patch


def format_net(name, pins, options, elements):
    lines = ['    - %s' % name + ''.join(' ( %s %s )' % pin for pin in pins) + (' ' + ' '.join(options) if options else '')]
    for index, element in enumerate(elements):
        lines.append(('      + ROUTED ' if index == 0 else '      NEW ') + element)
    lines[-1] += ' ;'
    return [line + '\n' for line in lines]


# ---------------------------------------------------------------------------
# Wire graph of one net
# ---------------------------------------------------------------------------


def via_layers(layer):
    below = LAYERS.index(layer)
    return layer, LAYERS[below + 1]


class Graph:
    """Nodes are (layer, x, y); each element is one edge or a patch"""

    def __init__(self, elements):
        self.elements = [parse_element(element) for element in elements]
        self.edges = []
        self.patches = {}
        nodes = {}
        for index, (layer, taper, points, via, patch) in enumerate(self.elements):
            if patch is not None:
                self.patches.setdefault((layer,) + points[0], []).append(index)
            elif via is not None:
                bottom, top = via_layers(layer)
                self.edges.append((index, (bottom,) + points[0], (top,) + points[0]))
            else:
                for first, second in zip(points, points[1:]):
                    self.edges.append((index, (layer,) + first, (layer,) + second))
            for point in points:
                nodes.setdefault(layer, set()).add(point)
                if via is not None:
                    nodes.setdefault(via_layers(layer)[1], set()).add(point)
        # Segments split at every node on them, so that T-junctions join
        split = []
        for index, first, second in self.edges:
            if first[0] != second[0]:
                split.append((index, first, second))
                continue
            layer = first[0]
            (x0, y0), (x1, y1) = first[1:], second[1:]
            inside = sorted(
                (point for point in nodes.get(layer, ())
                 if min(x0, x1) <= point[0] <= max(x0, x1) and min(y0, y1) <= point[1] <= max(y0, y1)
                 and (x0 == x1 == point[0] or y0 == y1 == point[1])),
                key=lambda point: abs(point[0] - x0) + abs(point[1] - y0))
            for a, b in zip(inside, inside[1:]):
                split.append((index, (layer,) + a, (layer,) + b))
        self.edges = split
        self.adjacent = {}
        for number, (index, first, second) in enumerate(self.edges):
            self.adjacent.setdefault(first, []).append(number)
            self.adjacent.setdefault(second, []).append(number)

    def pin_nodes(self, box):
        x0, y0, x1, y1 = box
        return [node for node in self.adjacent if node[0] == 'Metal1' and x0 <= node[1] <= x1 and y0 <= node[2] <= y1]


def cut(graph, removed_box, kept_boxes, cut_layers):
    """Edges removed from a pin up to the first junction, on cut layers"""
    kept_nodes = set()
    for box in kept_boxes:
        kept_nodes.update(graph.pin_nodes(box))
    gone = set()
    frontier = graph.pin_nodes(removed_box)
    if not frontier:
        return None
    while frontier:
        node = frontier.pop()
        if node in kept_nodes:
            continue
        live = [number for number in graph.adjacent.get(node, []) if number not in gone]
        if len(live) != 1:
            continue
        number = live[0]
        index, first, second = graph.edges[number]
        if first[0] not in cut_layers or second[0] not in cut_layers:
            continue
        gone.add(number)
        frontier.append(second if first == node else first)
    return gone


def components(graph, gone, pins, boxes, cut_layers):
    """Groups of pins joined by the remaining edges, and the remaining edges
    that reach no pin"""
    parent = {}

    def find(node):
        while parent.get(node, node) != node:
            parent[node] = parent.get(parent[node], parent[node])
            node = parent[node]
        return node

    for number, (index, first, second) in enumerate(graph.edges):
        if number not in gone:
            parent[find(first)] = find(second)

    # Wires that touch are joined even without a common point
    half = 100
    spans = {}
    for number, (index, first, second) in enumerate(graph.edges):
        if number in gone or first[0] != second[0]:
            continue
        spans.setdefault(first[0], []).append((min(first[1], second[1]) - half, min(first[2], second[2]) - half,
                                               max(first[1], second[1]) + half, max(first[2], second[2]) + half,
                                               first))
    for number, (index, first, second) in enumerate(graph.edges):
        if number not in gone and first[0] != second[0]:
            for node in (first, second):
                spans.setdefault(node[0], []).append((node[1] - 2 * half, node[2] - 2 * half,
                                                      node[1] + 2 * half, node[2] + 2 * half, node))
    for node, indices in graph.patches.items():
        if any(number not in gone for number in graph.adjacent.get(node, [])):
            for index in indices:
                layer, taper, points, via, patch = graph.elements[index]
                x, y = points[0]
                spans.setdefault(layer, []).append((x + patch[0], y + patch[1], x + patch[2], y + patch[3], node))
    for layer, items in spans.items():
        for i, a in enumerate(items):
            for b in items[i + 1:]:
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    parent[find(a[4])] = find(b[4])
    pin_nodes = {pin: graph.pin_nodes(boxes[pin]) for pin in pins}
    for nodes in pin_nodes.values():
        for node in nodes[1:]:
            parent[find(node)] = find(nodes[0])
    groups = {}
    for pin in pins:
        nodes = pin_nodes[pin]
        root = find(nodes[0]) if nodes else ('pin',) + pin
        groups.setdefault(root, []).append(pin)
    islands = set()
    for number, (index, first, second) in enumerate(graph.edges):
        if number not in gone and find(first) not in groups:
            if first[0] in cut_layers and second[0] in cut_layers:
                islands.add(number)
    return list(groups.values()), islands


def clear(graph, box, cut_layers):
    """Edges on Metal1 and Metal2 over a pin that gains a connection"""
    x0, y0, x1, y1 = box
    found = set()
    for number, (index, first, second) in enumerate(graph.edges):
        if not {first[0], second[0]} & {'Metal1', 'Metal2'}:
            continue
        if first[0] not in cut_layers or second[0] not in cut_layers:
            continue
        low = (min(first[1], second[1]), min(first[2], second[2]))
        high = (max(first[1], second[1]), max(first[2], second[2]))
        if low[0] <= x1 and high[0] >= x0 and low[1] <= y1 and high[1] >= y0:
            found.add(number)
    return found


def read_changes(path):
    """Logged moves and the pin boxes of every net that they touch"""
    moves = []
    boxes = {}
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        words = line.split()
        if words[0] == 'new':
            moves.append(('new', words[1], None))
        elif words[0] == 'pin':
            boxes[(words[2], words[3])] = tuple(int(word) for word in words[4:8])
        else:
            moves.append((words[0], words[1], (words[2], words[3])))
    return moves, boxes


def element_text(layer, taper, first, second):
    return '%s%s ( %d %d ) ( %d %d )' % (layer, ' TAPER' if taper else '', first[0], first[1], second[0], second[1])


def step_cut(args):
    head, nets, tail = split_nets(open(args.def_in).readlines())
    moves, boxes = read_changes(args.changes)
    created = {net for action, net, pin in moves if action == 'new'}
    removed = {}
    added = {}
    for action, net, pin in moves:
        if action == 'cut':
            removed.setdefault(net, []).append(pin)
        elif action == 'add':
            added.setdefault(net, []).append(pin)
    landings = [(net, pin) for net, pins in added.items() for pin in pins]
    cut_layers = set(args.cut_layers.split())
    report = open(args.report, 'w')

    # First pass: cuts, cleared landings and the remaining pieces of every
    # touched net
    results = {}
    failures = []
    for name, text in nets:
        tie = name.startswith(args.tie_prefix)
        if name not in removed and name not in added and not tie:
            continue
        pins, options, elements = parse_net(''.join(text))
        pins = [tuple(pin) for pin in pins]
        new_pins = [pin for pin in added.get(name, []) if pin in pins]
        old_pins = [pin for pin in pins if pin not in new_pins]
        graph = Graph(elements)
        gone = set()
        for pin in removed.get(name, []):
            if pin in pins or not elements:
                continue
            found = cut(graph, boxes[pin], [boxes[p] for p in old_pins], cut_layers)
            if found is None:
                failures.append(f'{name}: no wire lands on {pin[0]}/{pin[1]}')
                continue
            gone |= found
            report.write(f'cut {name} {pin[0]}/{pin[1]}: {len(found)} edges\n')
        if (name in removed or tie) and elements:
            for net, pin in landings:
                if net == name:
                    continue
                room = args.tie_clearance if tie else args.clearance
                x0, y0, x1, y1 = boxes[pin]
                found = clear(graph, (x0 - room, y0 - room, x1 + room, y1 + room), cut_layers) - gone
                if found:
                    gone |= found
                    report.write(f'clear {name} over {pin[0]}/{pin[1]}: {len(found)} edges\n')
        if not gone and name not in added:
            continue
        # Dangling ends go too, down to the pins, since a via's pad alone
        # breaks the minimum area; then the pieces that hold no pin
        pin_nodes = {node for pin in pins for node in graph.pin_nodes(boxes[pin])}
        while True:
            dangling = set()
            for node, numbers in graph.adjacent.items():
                live = [number for number in numbers if number not in gone]
                if len(live) == 1 and node not in pin_nodes:
                    index, first, second = graph.edges[live[0]]
                    if first[0] in cut_layers and second[0] in cut_layers:
                        dangling.add(live[0])
            if not dangling:
                break
            gone |= dangling
        groups, islands = components(graph, gone, old_pins, boxes, cut_layers) if elements else ([old_pins], set())
        gone |= islands

        results[name] = (pins, options, elements, graph, gone, new_pins, old_pins, groups)

    skipped = set()
    if args.anchors_skipped:
        for line in open(args.anchors_skipped):
            if line.strip() and not line.startswith('#'):
                skipped.add(tuple(line.split()[:2]))

    # Second pass: the nets written again, with their plan
    plan = open(args.plan, 'w')
    plan.write('# Generated by scripts/metal_wires.py: nets routed in the scratch session and the pins kept on them\n')
    out = head[:]
    for name, text in nets:
        if name not in results:
            out.extend(text)
            continue
        pins, options, elements, graph, gone, new_pins, old_pins, groups = results[name]

        # Elements of removed edges go; a segment that lost part of its
        # length is written again as the parts that remain
        survivors = {}
        counts = {}
        for number, (index, first, second) in enumerate(graph.edges):
            counts[index] = counts.get(index, 0) + 1
            if number not in gone:
                survivors.setdefault(index, []).append((first, second))
        kept = []
        for index, element in enumerate(elements):
            layer, taper, points, via, patch = graph.elements[index]
            if patch is not None:
                node = (layer,) + points[0]
                if any(number not in gone for number in graph.adjacent.get(node, [])):
                    kept.append(element)
            elif index not in survivors:
                continue
            elif via is not None or len(survivors[index]) == counts[index]:
                kept.append(element)
            else:
                kept.extend(element_text(layer, taper, first[1:], second[1:]) for first, second in survivors[index])
        out.extend(format_net(name, pins, options, kept))

        # One old pin of each remaining piece, the nearest to the new pins or
        # the cleared place, anchors the branches that join them
        if name in created:
            plan.write('route %s %s\n' % (name, ' '.join('%s/%s' % pin for pin in pins)))
            continue
        if not new_pins and len(groups) < 2:
            continue
        targets = new_pins or [pin for group in groups for pin in group]
        x = sum((boxes[p][0] + boxes[p][2]) / 2 for p in targets) / len(targets)
        y = sum((boxes[p][1] + boxes[p][3]) / 2 for p in targets) / len(targets)
        anchors = [min([p for p in group if p not in skipped] or group,
                       key=lambda p: abs((boxes[p][0] + boxes[p][2]) / 2 - x) +
                       abs((boxes[p][1] + boxes[p][3]) / 2 - y)) for group in groups]
        if len(groups) > 1:
            report.write(f'join {name}: {len(groups)} pieces\n')
        plan.write('route %s %s\n' % (name, ' '.join('%s/%s' % pin for pin in anchors + new_pins)))
    out.extend(tail)
    open(args.def_out, 'w').writelines(out)
    if failures:
        sys.exit('metal_wires: ' + '; '.join(failures))


def bridges(old, new):
    """Short segments from each end of a new branch that meets the old wire
    inside a pad or a via's metal, not at a point of it, to the nearest old
    point in line with it, so that the extraction joins them"""
    points = {}
    for element in old:
        layer, taper, vertices, via, patch = parse_element(element)
        for vertex in vertices:
            points.setdefault(layer, set()).add(vertex)
            if via is not None:
                points.setdefault(via_layers(layer)[1], set()).add(vertex)
    on_old = Graph(old)
    added = []
    for element in new:
        layer, taper, vertices, via, patch = parse_element(element)
        ends = [(layer, vertex) for vertex in vertices]
        if via is not None:
            ends += [(via_layers(layer)[1], vertex) for vertex in vertices]
        for end_layer, (x, y) in ends:
            if (x, y) in points.get(end_layer, ()):
                continue
            if any(a[0] == end_layer and min(a[1], b[1]) <= x <= max(a[1], b[1]) and
                   min(a[2], b[2]) <= y <= max(a[2], b[2]) and (a[1] == b[1] == x or a[2] == b[2] == y)
                   for index, a, b in on_old.edges if a[0] == b[0]):
                continue
            near = [(abs(px - x) + abs(py - y), px, py) for px, py in points.get(end_layer, ())
                    if (px == x or py == y) and 0 < abs(px - x) + abs(py - y) <= 600]
            if near:
                distance, px, py = min(near)
                added.append('%s ( %d %d ) ( %d %d )' % (end_layer, x, y, px, py))
    return added


def unique(elements):
    """Each segment and via once, the first copy kept; a branch that runs
    along an old segment of its own net repeats it, and the extraction does
    not join the two copies"""
    seen = set()
    kept = []
    for element in elements:
        layer, taper, vertices, via, patch = parse_element(element)
        key = (layer, via, tuple(sorted(vertices))) if patch is None else element
        if key not in seen:
            seen.add(key)
            kept.append(element)
    return kept


def split_segments(elements):
    """Segments cut at every point where another element of the net meets
    them, so that each branch starts at a vertex of the wire it joins; a
    branch that starts inside a segment is otherwise a separate piece to
    the extraction."""
    points = {}
    parsed = []
    for element in elements:
        words = element.replace('(', ' ( ').replace(')', ' ) ').split()
        parsed.append(words)
        layer, taper, vertices, via, patch = parse_element(element)
        for vertex in vertices:
            points.setdefault(layer, set()).add(vertex)
            if via is not None:
                points.setdefault(via_layers(layer)[1], set()).add(vertex)
    out = []
    for element, words in zip(elements, parsed):
        layer, taper, vertices, via, patch = parse_element(element)
        if via is not None or patch is not None or len(vertices) != 2:
            out.append(element)
            continue
        groups = []
        i = 0
        while i < len(words):
            if words[i] == '(':
                close = words.index(')', i)
                groups.append(words[i + 1:close])
                i = close + 1
            else:
                i += 1
        ends = [group[2] if len(group) > 2 else None for group in groups]
        (x0, y0), (x1, y1) = vertices
        inside = sorted((point for point in points.get(layer, ())
                         if point not in vertices and min(x0, x1) <= point[0] <= max(x0, x1)
                         and min(y0, y1) <= point[1] <= max(y0, y1)
                         and (x0 == x1 == point[0] or y0 == y1 == point[1])),
                        key=lambda point: abs(point[0] - x0) + abs(point[1] - y0))
        if not inside:
            out.append(element)
            continue
        chain = [(x0, y0)] + inside + [(x1, y1)]
        for k, (first, second) in enumerate(zip(chain, chain[1:])):
            start = ' %s' % ends[0] if k == 0 and ends[0] else ''
            stop = ' %s' % ends[1] if k == len(chain) - 2 and ends[1] else ''
            out.append('%s%s ( %d %d%s ) ( %d %d%s )' % (layer, ' TAPER' if taper else '', first[0], first[1],
                                                          start, second[0], second[1], stop))
    return out


def step_splice(args):
    """New branches of the scratch session added to the nets of the cut DEF"""
    _, routed_nets, _ = split_nets(open(args.routed).readlines())
    plan = {}
    for line in open(args.plan):
        words = line.split()
        if words and words[0] == 'route':
            plan[words[1]] = words[2:]
    branches = {}
    for name, text in routed_nets:
        if name in plan:
            branches[name] = parse_net(''.join(text))[2]
    # A net that only joins pieces may find them touching already
    joined = {net for action, net, pin in read_changes(args.changes)[0] if action in ('add', 'new')}
    missing = [name for name in plan if not branches.get(name) and name in joined]
    moves, boxes = read_changes(args.changes)
    apart = []

    # The router's own findings, except shorts between a net and its held
    # wires, which are one net in the layout
    findings = []
    if args.drc:
        text = open(args.drc).read()
        for kind, sources, where in re.findall(r'violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = (.*)', text):
            names = [word[4:] for word in sources.split() if word.startswith('net:')]
            if kind == 'Short' and len(names) == 2 and \
                    ('held_' + names[0] == names[1] or 'held_' + names[1] == names[0]):
                continue
            findings.append(f'{kind} {" ".join(names)} {where.strip()}')
    if findings:
        sys.exit('metal_wires: the router left ' + '; '.join(findings))
    head, nets, tail = split_nets(open(args.def_in).readlines())
    out = head[:]
    report = open(args.report, 'w')
    report.write('%-28s %8s %8s %8s %6s %6s\n' % ('net', 'Metal1', 'Metal2', 'Metal3', 'Via1', 'Via2'))
    for name, text in nets:
        if name not in branches:
            out.extend(text)
            continue
        pins, options, elements = parse_net(''.join(text))
        pins = [tuple(pin) for pin in pins]
        wiring = unique(split_segments(elements + bridges(elements, branches[name]) + branches[name]))
        out.extend(format_net(name, pins, options, wiring))
        groups, _ = components(Graph(wiring), set(), pins, boxes, set(LAYERS))
        if len(groups) > 1:
            apart.append('%s (%s)' % (name, ' | '.join(' '.join('%s/%s' % pin for pin in group) for group in groups)))
        lengths = {'Metal1': 0, 'Metal2': 0, 'Metal3': 0, 'Via1': 0, 'Via2': 0}
        for element in branches[name]:
            layer, taper, points, via, patch = parse_element(element)
            if layer not in ('Metal1', 'Metal2', 'Metal3'):
                sys.exit(f'metal_wires: {name} has a new branch on {layer}')
            if via is not None:
                lengths['Via' + layer[-1]] += 1
            elif patch is None:
                lengths[layer] += sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        report.write('%-28s %8.2f %8.2f %8.2f %6d %6d\n' % (
            name, lengths['Metal1'] / 1000, lengths['Metal2'] / 1000, lengths['Metal3'] / 1000,
            lengths['Via1'], lengths['Via2']))
    out.extend(tail)
    open(args.def_out, 'w').writelines(out)
    if missing:
        sys.exit('metal_wires: no new wiring for ' + ' '.join(sorted(missing)))
    if apart:
        sys.exit('metal_wires: pins left apart on ' + '; '.join(apart))


def step_blocked(args):
    """Spare cells with a pin under another net's Metal1 or Metal2"""
    boxes = {}
    for line in open(args.pins):
        words = line.split()
        if words and words[0] == 'pin':
            boxes.setdefault(words[1], []).append(tuple(int(word) for word in words[3:7]))
    margin = args.clearance
    grid = {}
    step = 20000
    for inst, pin_boxes in boxes.items():
        for x0, y0, x1, y1 in pin_boxes:
            for gx in range((x0 - margin) // step, (x1 + margin) // step + 1):
                for gy in range((y0 - margin) // step, (y1 + margin) // step + 1):
                    grid.setdefault((gx, gy), []).append((inst, (x0 - margin, y0 - margin, x1 + margin, y1 + margin)))
    blocked = {}
    _, nets, _ = split_nets(open(args.def_in).readlines())
    for name, text in nets:
        if name.startswith(args.tie_prefix):
            continue
        for element in parse_net(''.join(text))[2]:
            layer, taper, points, via, patch = parse_element(element)
            if layer not in ('Metal1', 'Metal2') and not (via and layer == 'Metal2'):
                continue
            if patch is not None:
                continue
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            low = (min(xs), min(ys))
            high = (max(xs), max(ys))
            for gx in range(low[0] // step, high[0] // step + 1):
                for gy in range(low[1] // step, high[1] // step + 1):
                    for inst, (x0, y0, x1, y1) in grid.get((gx, gy), []):
                        if low[0] <= x1 and high[0] >= x0 and low[1] <= y1 and high[1] >= y0:
                            blocked.setdefault(inst, set()).add(name)
    with open(args.out, 'w') as out:
        out.write('# Generated by scripts/metal_wires.py: spare cells with a pin under the wire of another net\n')
        for inst in sorted(blocked):
            out.write('%s %s\n' % (inst, ' '.join(sorted(blocked[inst]))))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='step', required=True)
    cut_parser = sub.add_parser('cut')
    cut_parser.add_argument('--def-in', required=True)
    cut_parser.add_argument('--changes', required=True)
    cut_parser.add_argument('--cut-layers', default='Metal1 Metal2 Metal3')
    cut_parser.add_argument('--clearance', type=int, default=300)
    cut_parser.add_argument('--tie-prefix', default='spare_')
    cut_parser.add_argument('--tie-clearance', type=int, default=1000)
    cut_parser.add_argument('--anchors-skipped', default='')
    cut_parser.add_argument('--def-out', required=True)
    cut_parser.add_argument('--plan', required=True)
    cut_parser.add_argument('--report', required=True)
    splice_parser = sub.add_parser('splice')
    splice_parser.add_argument('--def-in', required=True)
    splice_parser.add_argument('--routed', required=True)
    splice_parser.add_argument('--plan', required=True)
    splice_parser.add_argument('--changes', required=True)
    splice_parser.add_argument('--drc', default='')
    splice_parser.add_argument('--def-out', required=True)
    splice_parser.add_argument('--report', required=True)
    blocked_parser = sub.add_parser('blocked')
    blocked_parser.add_argument('--def-in', required=True)
    blocked_parser.add_argument('--pins', required=True)
    blocked_parser.add_argument('--clearance', type=int, default=300)
    blocked_parser.add_argument('--tie-prefix', default='spare_')
    blocked_parser.add_argument('--out', required=True)
    args = parser.parse_args()
    if args.step == 'cut':
        step_cut(args)
    elif args.step == 'blocked':
        step_blocked(args)
    else:
        step_splice(args)


if __name__ == '__main__':
    main()
