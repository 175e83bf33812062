#!/usr/bin/env python3
"""Net wiring of the metal-only ECO, read and written as DEF routing."""

import argparse
import re
import sys


# Technology and DEF sections

VIA_BOTTOM_RECTS = {}

def read_tech(lef_path):
    widths = {}
    vias = {}
    layer = None
    via = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None and layer is None:
            layer = words[1]
            continue
        if words[0].upper() == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            continue
        if via is not None:
            if words[0] == "LAYER":
                vias[via].append(words[1].rstrip(";"))
            elif words[0] == "RECT" and len(vias[via]) == 1:
                VIA_BOTTOM_RECTS[via] = tuple(round(float(value) * 1000) for value in words[1:5])
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            continue
        if layer is not None:
            if words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return widths, {name: (layers[0], layers[-1]) for name, layers in vias.items() if len(layers) >= 3}


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def block_vias(lines):
    vias = {}
    start, end = section(lines, "VIAS")
    for line in lines[start + 1:end]:
        match = re.search(r"-\s+(\S+).*\+ LAYERS (\S+) \S+ (\S+)", line)
        if match:
            vias[match.group(1)] = (match.group(2), match.group(3))
    return vias


def rule_widths(lines):
    rules = {}
    start, end = section(lines, "NONDEFAULTRULES")
    rule = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif rule and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def plain(name):
    return name.replace("\\", "")


def net_entries(lines):
    """Entries of the NETS section: name, first line, last line (inclusive)."""
    start, end = section(lines, "NETS")
    entries = []
    index = start + 1
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries.append((lines[first].split()[1], first, index))
        index += 1
    return start, end, entries


# Routing of one net

def split_entry(text):
    """Header tokens (name, pins, attributes) and the routing tokens."""
    tokens = text.replace(";", " ; ").split()
    header = []
    routing = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            routing = tokens[index + 1:]
            break
        header.append(tokens[index])
        index += 1
    if routing and routing[-1] == ";":
        routing = routing[:-1]
    if header and header[-1] == ";":
        header = header[:-1]
    # Attributes that follow the wiring (+ USE after + ROUTED does not occur in write_def)
    return header, routing


def parse_routing(tokens, via_layers):
    """Paths as a list of elements: ('seg', layer, p1, p2, ext1, ext2),
    ('via', layer, p, name, other_layer), ('rect', layer, p, box)."""
    elements = []
    index = 0
    layer = None
    point = None
    point_ext = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            if point is not None:
                elements.append(("seg", layer, point, (x, y), point_ext, ext))
            point = (x, y)
            point_ext = ext
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            box = tuple(int(value) for value in tokens[index + 2:close])
            elements.append(("rect", layer, point, box))
            index = close + 1
            continue
        if token in via_layers:
            bottom, top = via_layers[token]
            other = top if layer == bottom else bottom
            if layer not in (bottom, top):
                raise ValueError("via %s on layer %s" % (token, layer))
            elements.append(("via", layer, point, token, other))
            layer = other
            point_ext = None
            index += 1
            continue
        raise ValueError("unexpected routing token %s" % token)
    return elements


def routing_text(elements):
    lines = []
    for element in elements:
        kind, layer = element[0], element[1]
        if kind == "seg":
            (x1, y1), (x2, y2), ext1, ext2 = element[2], element[3], element[4], element[5]
            first = "( %d %d%s )" % (x1, y1, "" if ext1 is None else " %d" % ext1)
            second = "( %d %d%s )" % (x2, y2, "" if ext2 is None else " %d" % ext2)
            lines.append("%s %s %s" % (layer, first, second))
        elif kind == "via":
            lines.append("%s ( %d %d ) %s" % (layer, element[2][0], element[2][1], element[3]))
        else:
            lines.append("%s ( %d %d ) RECT ( %d %d %d %d )" % ((layer,) + element[2] + element[3]))
    return lines


def element_box(element, widths):
    kind, layer = element[0], element[1]
    if kind == "seg":
        (x1, y1), (x2, y2) = element[2], element[3]
        half = widths.get(layer, 0) // 2
        ext1 = half if element[4] is None else element[4]
        ext2 = half if element[5] is None else element[5]
        if (x1, y1) > (x2, y2):
            (x1, y1), (x2, y2), ext1, ext2 = (x2, y2), (x1, y1), ext2, ext1
        if y1 == y2:
            return (x1 - ext1, y1 - half, x2 + ext2, y2 + half)
        return (x1 - half, y1 - ext1, x2 + half, y2 + ext2)
    if kind == "via":
        x, y = element[2]
        return (x, y, x, y)
    x, y = element[2]
    dx1, dy1, dx2, dy2 = element[3]
    return (x + dx1, y + dy1, x + dx2, y + dy2)


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# Branch cut

def cut_branch(elements, removed_pins, kept_pins, widths):
    """Removes the branch that leads to the removed pins, from the pin up to
    the first junction or kept pin. Returns the kept elements and the
    removed ones."""

    def node_pins(node, pins):
        layer, x, y = node
        return any(pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                   for pin_layer, box in pins)

    # Segments split where another element ends on them
    nodes = set()
    for element in elements:
        if element[0] == "seg":
            nodes.add((element[1],) + element[2])
            nodes.add((element[1],) + element[3])
        elif element[0] == "via":
            nodes.add((element[1],) + element[2])
            nodes.add((element[4],) + element[2])
    edges = []
    for index, element in enumerate(elements):
        if element[0] == "seg":
            layer, (x1, y1), (x2, y2) = element[1], element[2], element[3]
            inner = sorted(node for node in nodes if node[0] == layer
                           and min(x1, x2) <= node[1] <= max(x1, x2) and min(y1, y2) <= node[2] <= max(y1, y2)
                           and (node[1] == x1 == x2 or node[2] == y1 == y2))
            for first, second in zip(inner, inner[1:]):
                edges.append((index, first, second))
        elif element[0] == "via":
            edges.append((index, (element[1],) + element[2], (element[4],) + element[2]))
    adjacent = {}
    for edge in edges:
        adjacent.setdefault(edge[1], []).append(edge)
        adjacent.setdefault(edge[2], []).append(edge)

    removed_edges = set()
    start = [node for node in adjacent if node_pins(node, removed_pins)]
    queue = list(start)
    visited = set()
    while queue:
        node = queue.pop()
        if node in visited or node_pins(node, kept_pins):
            continue
        live = [edge for edge in adjacent[node] if id(edge) not in removed_edges]
        if len(live) != 1:
            continue
        visited.add(node)
        edge = live[0]
        removed_edges.add(id(edge))
        queue.append(edge[2] if edge[1] == node else edge[1])

    # An element goes when every piece of it went
    pieces = {}
    for edge in edges:
        pieces.setdefault(edge[0], []).append(edge)
    removed_nodes = visited
    kept = []
    removed = []
    for index, element in enumerate(elements):
        if element[0] == "rect":
            anchor = (element[1],) + element[2]
            (removed if anchor in removed_nodes else kept).append(element)
            continue
        gone = [edge for edge in pieces.get(index, []) if id(edge) in removed_edges]
        if not gone:
            kept.append(element)
        elif len(gone) == len(pieces[index]):
            removed.append(element)
        else:
            # Part of a segment went: the rest stays as shorter segments
            for edge in pieces[index]:
                if id(edge) in removed_edges:
                    removed.append(("seg", element[1], edge[1][1:], edge[2][1:], None, None))
                else:
                    kept.append(("seg", element[1], edge[1][1:], edge[2][1:], None, None))
    touching = [element for element in kept
                if any(layer == element[1] and overlaps(element_box(element, widths), box) for layer, box in removed_pins)
                or (element[0] == "via" and node_pins((element[1],) + element[2], removed_pins))]
    # A wire of the net left on Metal2 straight over the freed pin takes the
    # via landing that a new connection needs.
    covering = [element for element in kept
                if element[0] != "via" and element[1] == "Metal2"
                and any(layer == "Metal1" and overlaps(element_box(element, widths), box) for layer, box in removed_pins)]
    return kept, removed, touching + covering


# Commands

def read_pins(path):
    """Cut requests: 'cut NET', then 'removed LAYER x0 y0 x1 y1' and
    'kept LAYER x0 y0 x1 y1' lines for that net's pin shapes."""
    cuts = {}
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "cut":
            net = plain(words[1])
            cuts[net] = {"removed": [], "kept": []}
        else:
            cuts[net][words[0]].append((words[1], tuple(int(value) for value in words[2:6])))
    return cuts


def write_wires(out, name, elements):
    out.write("net %s\n" % name)
    for element in elements:
        kind, layer = element[0], element[1]
        if kind == "seg":
            out.write("path %s\n" % layer)
            for point, ext in ((element[2], element[4]), (element[3], element[5])):
                out.write("point %d %d%s\n" % (point[0], point[1], "" if ext is None else " %d" % ext))
        elif kind == "via":
            out.write("path %s\npoint %d %d\nvia %s\n" % (layer, element[2][0], element[2][1], element[3]))
        else:
            out.write("path %s\npoint %d %d\nrect %d %d %d %d\n" % ((layer,) + element[2] + element[3]))
    out.write("end\n")


def special_entry(header, elements, widths, rules):
    """A held net as special wiring, each shape exactly as the regular
    wiring draws it."""
    rule = None
    attributes = []
    index = 0
    while index < len(header):
        if header[index] == "+" and header[index + 1] == "NONDEFAULTRULE":
            rule = header[index + 2]
            index += 3
            continue
        attributes.append(header[index])
        index += 1
    lines = ["    " + " ".join(attributes)]
    paths = []
    for element in elements:
        kind, layer = element[0], element[1]
        if kind == "seg":
            width = rules.get(rule, {}).get(layer, widths[layer]) if rule else widths[layer]
            half = width // 2
            ext1 = half if element[4] is None else element[4]
            ext2 = half if element[5] is None else element[5]
            paths.append("%s %d ( %d %d %d ) ( %d %d %d )" % (layer, width, element[2][0], element[2][1], ext1,
                                                              element[3][0], element[3][1], ext2))
        elif kind == "via":
            paths.append("%s 0 ( %d %d ) %s" % (layer, element[2][0], element[2][1], element[3]))
        else:
            box = element_box(element, widths)
            lines.append("      + ROUTED + RECT %s ( %d %d ) ( %d %d )" % ((layer,) + box))
    for index, path in enumerate(paths):
        lines.insert(1 + index, ("      + ROUTED " if index == 0 else "      NEW ") + path)
    lines[-1] += " ;"
    return lines


def command_held(args):
    widths, via_layers = read_tech(args.tech_lef)
    lines = open(args.patched).read().split("\n")
    via_layers.update(block_vias(lines))
    rules = rule_widths(lines)
    routed = set(plain(name) for name in open(args.route).read().split())
    cuts = read_pins(args.cuts) if args.cuts else {}
    reroute = set(plain(name) for name in open(args.reroute).read().split()) if args.reroute else set()

    start, end, entries = net_entries(lines)
    regular = []
    special = []
    report = open(args.cut_report, "w")
    wires = open(args.cut_wires, "w")
    for name, first, last in entries:
        text = "\n".join(lines[first:last + 1])
        if plain(name) in routed:
            regular.extend(lines[first:last + 1])
            continue
        header, tokens = split_entry(text)
        elements = parse_routing(tokens, via_layers)
        if plain(name) in reroute and plain(name) not in cuts:
            regular.append("    " + " ".join(header) + " ;")
            continue
        if plain(name) in cuts:
            kept, removed, touching = cut_branch(elements, cuts[plain(name)]["removed"], cuts[plain(name)]["kept"], widths)
            if touching or not removed:
                report.write("reroute %s: %d shapes removed, %d still on or over the freed pin\n" % (name, len(removed), len(touching)))
                reroute.add(plain(name))
            layers = sorted(set(element[1] for element in removed) | set(element[4] for element in removed if element[0] == "via"))
            report.write("cut %s: %d of %d shapes removed, on %s\n" % (name, len(removed), len(elements), " ".join(layers)))
            for line in routing_text(removed):
                report.write("  removed %s\n" % line)
            write_wires(wires, name, kept)
            elements = kept
            if plain(name) in reroute:
                # A tie net whose wire blocks the freed pin is routed again
                # in full. Given its old wires as a start, the router left
                # spacing markers at them.
                regular.append("    " + " ".join(header) + " ;")
                continue
        special.extend(special_entry(header, elements, widths, rules))
    report.close()
    wires.close()

    special_start, special_end = section(lines, "SPECIALNETS")
    regular_count = len([1 for name, _, _ in entries if plain(name) in routed or plain(name) in reroute])
    count = int(lines[special_start].split()[1]) + len(entries) - regular_count
    out = lines[:special_start] + ["SPECIALNETS %d ;" % count] + lines[special_start + 1:special_end] + special
    out += [lines[special_end]] + lines[special_end + 1:start]
    out += ["NETS %d ;" % regular_count] + regular + lines[end:]
    open(args.scratch, "w").write("\n".join(out))


def command_routed(args):
    widths, via_layers = read_tech(args.tech_lef)
    lines = open(args.routed).read().split("\n")
    via_layers.update(block_vias(lines))
    wanted = set(plain(name) for name in open(args.route).read().split())
    out = open(args.wires, "w")
    found = set()
    for name, first, last in net_entries(lines)[2]:
        if plain(name) not in wanted:
            continue
        header, tokens = split_entry("\n".join(lines[first:last + 1]))
        elements = parse_routing(tokens, via_layers)
        if not elements and header.count("(") > 1:
            sys.exit("def_wires: %s was not routed" % name)
        write_wires(out, name, elements)
        found.add(plain(name))
    missing = wanted - found
    if missing:
        sys.exit("def_wires: no routing for %s" % " ".join(sorted(missing)))


def command_compare(args):
    """Nets whose wiring differs between two DEFs, with the layers of the
    shapes that were added or removed."""
    widths, via_layers = read_tech(args.tech_lef)
    routing = []
    for path in (args.before, args.after):
        lines = open(path).read().split("\n")
        via_layers.update(block_vias(lines))
        nets = {}
        for name, first, last in net_entries(lines)[2]:
            header, tokens = split_entry("\n".join(lines[first:last + 1]))
            nets[plain(name)] = parse_routing(tokens, via_layers)
        routing.append(nets)
    before, after = routing
    out = open(args.report, "w")
    layers = {}
    changed = 0
    for name in sorted(set(before) | set(after)):
        old = set(before.get(name, []))
        new = set(after.get(name, []))
        if old == new:
            continue
        changed += 1
        for sign, shapes in (("-", old - new), ("+", new - old)):
            for element in shapes:
                touched = [element[1]]
                if element[0] == "via":
                    touched = [element[3]]
                for layer in touched:
                    layers.setdefault(layer, [0, 0])[0 if sign == "+" else 1] += 1
        out.write("%s: %d shapes added, %d removed\n" % (name, len(new - old), len(old - new)))
    allowed = set(plain(name) for name in open(args.allowed).read().split()) if args.allowed else None
    if allowed is not None:
        unexpected = [name for name in sorted(set(before) | set(after))
                      if set(before.get(name, [])) != set(after.get(name, [])) and name not in allowed]
        for name in unexpected:
            out.write("held net changed: %s\n" % name)
    # Masks: the same shape moved from one net to another changes no mask.
    masks = {}
    for sign, nets in (("-", before), ("+", after)):
        for elements in nets.values():
            for element in elements:
                key = element[3] if element[0] == "via" else element[1]
                masks.setdefault(key, {}).setdefault(element, [0, 0])[0 if sign == "-" else 1] += 1
    changed_masks = []
    for key in sorted(masks):
        added = sum(max(0, count[1] - count[0]) for count in masks[key].values())
        removed = sum(max(0, count[0] - count[1]) for count in masks[key].values())
        if added or removed:
            changed_masks.append("%s +%d -%d" % (key, added, removed))
    out.write("shapes added and removed by layer, whatever their net: %s\n" % ", ".join(changed_masks))
    print("def_wires: shapes added and removed by layer, whatever their net: %s" % ", ".join(changed_masks))
    # Metal1 under the Via1 landings that came or went, against the pin
    # shapes of the changed nets
    if args.pins:
        pins = []
        for line in open(args.pins):
            words = line.split()
            if words and words[0] == "Metal1":
                pins.append(tuple(int(value) for value in words[1:5]))
        landings = 0
        outside = 0
        for key in sorted(masks):
            for element, count in sorted(masks[key].items()):
                if count[0] == count[1] or element[0] != "via" or element[3] not in VIA_BOTTOM_RECTS \
                        or "Metal1" not in (element[1], element[4]):
                    continue
                landings += 1
                x0, y0, x1, y1 = VIA_BOTTOM_RECTS[element[3]]
                x, y = element[2]
                points = [(x + px, y + py) for px in range(x0, x1 + 1, 10) for py in range(y0, y1 + 1, 10)]
                if not all(any(box[0] <= px <= box[2] and box[1] <= py <= box[3] for box in pins) for px, py in points):
                    outside += 1
                    out.write("Metal1 landing of %s %s at (%d %d) reaches outside the pin shapes\n" % (
                        element[3], "added" if count[1] > count[0] else "removed", x, y))
        out.write("Via1 landings added or removed %d, of which %d reach outside the pin shapes on Metal1\n" % (landings, outside))
        print("def_wires: %d Via1 landings added or removed, %d of them reach outside the pin shapes on Metal1" % (landings, outside))
    summary = "nets with changed wiring %d; shapes added and removed by layer: %s" % (
        changed, ", ".join("%s +%d -%d" % (layer, counts[0], counts[1]) for layer, counts in sorted(layers.items())))
    out.write(summary + "\n")
    out.close()
    print("def_wires: " + summary)
    if allowed is not None and unexpected:
        sys.exit("def_wires: %d held nets changed their wiring, first %s" % (len(unexpected), unexpected[0]))


def command_layers(args):
    """The highest metal that each named net's wiring reaches."""
    widths, via_layers = read_tech(args.tech_lef)
    lines = open(args.def_file).read().split("\n")
    via_layers.update(block_vias(lines))
    order = [layer for layer in widths if layer.startswith(("Metal", "TopMetal"))]
    wanted = set(plain(name) for name in open(args.nets).read().split())
    out = open(args.out, "w")
    for name, first, last in net_entries(lines)[2]:
        if plain(name) not in wanted:
            continue
        header, tokens = split_entry("\n".join(lines[first:last + 1]))
        layers = set()
        for element in parse_routing(tokens, via_layers):
            layers.add(element[1])
            if element[0] == "via":
                layers.add(element[4])
        top = max([order.index(layer) + 1 for layer in layers if layer in order] or [0])
        out.write("%s %d\n" % (name, top))
    out.close()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("held")
    held.add_argument("--tech-lef", required=True)
    held.add_argument("--patched", required=True)
    held.add_argument("--route", required=True)
    held.add_argument("--cuts")
    held.add_argument("--reroute")
    held.add_argument("--scratch", required=True)
    held.add_argument("--cut-wires", required=True)
    held.add_argument("--cut-report", required=True)
    routed = commands.add_parser("routed")
    routed.add_argument("--tech-lef", required=True)
    routed.add_argument("--routed", required=True)
    routed.add_argument("--route", required=True)
    routed.add_argument("--wires", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--tech-lef", required=True)
    compare.add_argument("--before", required=True)
    compare.add_argument("--after", required=True)
    compare.add_argument("--report", required=True)
    compare.add_argument("--allowed")
    compare.add_argument("--pins")
    layers = commands.add_parser("layers")
    layers.add_argument("--tech-lef", required=True)
    layers.add_argument("--def", dest="def_file", required=True)
    layers.add_argument("--nets", required=True)
    layers.add_argument("--out", required=True)
    args = parser.parse_args()
    {"held": command_held, "routed": command_routed, "compare": command_compare,
     "layers": command_layers}[args.command](args)


if __name__ == "__main__":
    main()
