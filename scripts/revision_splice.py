#!/usr/bin/env python3
"""Splice the routed nets of a metal-only change into the patched DEF, and
compare the result with the routed DEF of the start layout."""

import argparse
import re
import sys

STATEMENT = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\bNEW)\s")


def sections(text):
    """Return the text before NETS, its count line, its entries by name and the rest."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise ValueError("no NETS section")
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n(?=    - |$)", text[start.end():end.start()], re.M | re.S):
        entries[match.group(1)] = match.group(0)
    return text[:start.start()], start.group(0), entries, text[end.start():]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    return match.group(1) if match else ""


def special_entries(text):
    body = section(text, "SPECIALNETS")
    return {m.group(1): m.group(0) for m in re.finditer(r"^    - (\S+) .*?;\n(?=    - |$)", body, re.M | re.S)}


def via_layers(text, lefs):
    """Layers of each via, from the technology LEF and the DEF's VIAS."""
    layers = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = set()
            elif name and words[:1] == ["LAYER"]:
                layers[name].add(words[1].rstrip(";"))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    for match in re.finditer(r"^    - (\S+) (.*?);\n", section(text, "VIAS"), re.M | re.S):
        found = set(re.findall(r"\+ RECT (\S+)", match.group(2)))
        layer_list = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
        if layer_list:
            found.update(layer_list.groups())
        layers[match.group(1)] = found
    return layers


def items(entry, special=False):
    """Wire segments, rectangles and vias of one net entry, in absolute
    coordinates, each tagged with its layer."""
    found = []
    parts = STATEMENT.split(entry)
    for part in parts[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        position = 1
        width = None
        if special:
            width = tokens[1]
            position = 2
        last = None
        before = len(found)
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = values[0] if values[0] != "*" else last[0]
                y = values[1] if values[1] != "*" else last[1]
                point = (int(x), int(y), values[2] if len(values) > 2 else None)
                if last is not None:
                    found.append(("wire", layer, width, last, point))
                last = point
                position = close + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[position + 2:position + 6])
                found.append(("rect", layer, None, (last[0] + dx1, last[1] + dy1), (last[0] + dx2, last[1] + dy2)))
                position += 7
            elif token in ("MASK", "SHAPE", "STYLE", "TAPERRULE"):
                position += 2
            elif token in ("+", ";"):
                if tokens[position + 1:position + 2] in (["SHAPE"], ["MASK"]):
                    position += 1
                    continue
                break
            elif token in ("VIRTUAL", "TAPER"):
                position += 1
            else:
                found.append(("via", token, None, (last[0], last[1]), None))
                position += 1
        if last is not None and len(found) == before:
            found.append(("point", layer, width, last, None))
    return found


def by_layer(entries, vias, special=False):
    """Set of shapes per layer; a via counts on each of its layers."""
    shapes = {}
    for name, entry in entries.items():
        for item in items(entry, special):
            layers = vias.get(item[1], {item[1]}) if item[0] == "via" else {item[1]}
            for layer in layers:
                shapes.setdefault(layer, set()).add((name,) + item)
    return shapes


def components(text):
    body = section(text, "COMPONENTS")
    return {m.group(1): " ".join(m.group(0).split()) for m in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S)}


def splice(arguments):
    changed = open(arguments.nets).read().split()
    patched_text = open(arguments.patched).read()
    routed_text = open(arguments.routed).read()
    head, count, patched, tail = sections(patched_text)
    _, _, routed, _ = sections(routed_text)
    faults = []

    missing = [name for name in changed if name not in routed]
    # the held nets are special in the routed DEF, and listed there unwired
    extra = sorted(name for name in set(routed) - set(changed) if STATEMENT.search(routed[name]))
    if missing:
        faults.append(f"routed DEF lacks changed nets: {' '.join(missing[:10])}")
    if extra:
        faults.append(f"routed DEF has {len(extra)} wired regular nets outside the list, e.g. {extra[0]}")
    unknown = [name for name in changed if name not in patched]
    if unknown:
        faults.append(f"patched DEF lacks changed nets: {' '.join(unknown[:10])}")
    for name in changed:
        if name in routed and name in patched:
            header = lambda entry: entry.split("+ ROUTED")[0].split("+ USE")[0].split()
            if header(routed[name]) != header(patched[name]):
                faults.append(f"net {name} has other pins in the routed DEF")
    if faults:
        print("\n".join(faults))
        return 1

    # the held nets' vias, as the routing session wrote them back
    held = special_entries(routed_text)
    moved = 0
    for name, entry in patched.items():
        if name in changed or not STATEMENT.search(entry):
            continue
        start = {item for item in items(entry) if item[0] == "via"}
        kept = {item for item in items(held.get(name, ""), True) if item[0] == "via"}
        if start != kept:
            moved += 1
            if moved == 1:
                faults.append(f"net {name} has other vias as a held net: {len(start - kept)} missing, {len(kept - start)} extra")
    if moved:
        faults.append(f"{moved} held nets with other vias")
        print("\n".join(faults))
        return 1

    spliced = dict(patched)
    for name in changed:
        spliced[name] = routed[name]
    text = head + count + "".join(spliced.values()) + tail

    # the nets outside the list, and all outside NETS, must stay byte for byte
    check_head, _, check, check_tail = sections(text)
    if check_head != head or check_tail != tail or list(check) != list(patched):
        faults.append("spliced DEF differs outside the NETS entries")
    changed_set = set(changed)
    others = [name for name in patched if name not in changed_set and check[name] != patched[name]]
    if others:
        faults.append(f"{len(others)} nets outside the list changed, e.g. {others[0]}")
    if faults:
        print("\n".join(faults))
        return 1
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"spliced {len(changed)} nets into {arguments.out}")
    return 0


def compare(arguments):
    base_text = open(arguments.base).read()
    revised_text = open(arguments.revised).read()
    changed = set(open(arguments.nets).read().split())
    allowed = set()
    if arguments.allowed:
        allowed = {line.split()[0] for line in open(arguments.allowed) if line.strip() and not line.startswith("#")}
    vias = via_layers(base_text, arguments.lef)
    vias.update(via_layers(revised_text, []))
    _, _, base_nets, _ = sections(base_text)
    _, _, revised_nets, _ = sections(revised_text)
    faults = []

    # masks: shapes of every net and special net, per layer
    base_shapes = by_layer(base_nets, vias)
    revised_shapes = by_layer(revised_nets, vias)
    for layer, shapes in by_layer(special_entries(base_text), vias, True).items():
        base_shapes.setdefault(layer, set()).update(shapes)
    for layer, shapes in by_layer(special_entries(revised_text), vias, True).items():
        revised_shapes.setdefault(layer, set()).update(shapes)
    print(f"{'layer':8s} {'removed':>8s} {'added':>8s}")
    for layer in sorted(set(base_shapes) | set(revised_shapes), key=lambda name: (name[1:], name[0])):
        removed = base_shapes.get(layer, set()) - revised_shapes.get(layer, set())
        added = revised_shapes.get(layer, set()) - base_shapes.get(layer, set())
        if removed or added:
            print(f"{layer:8s} {len(removed):8d} {len(added):8d}")
            if layer in arguments.fixed:
                # only the nets that the edit must cut there may change a held mask
                stray = {shape for shape in removed | added if shape[0] not in allowed}
                owners = sorted({shape[0] for shape in removed | added})
                print(f"held layer {layer} changed by {', '.join(owners)}")
                if stray:
                    faults.append(f"layer {layer} changed on nets not allowed to: {len(stray)} shapes of "
                                  f"{', '.join(sorted({shape[0] for shape in stray}))}")
    outside = {shape[0] for layer in revised_shapes for shape in revised_shapes[layer] ^ base_shapes.get(layer, set())}
    outside -= changed
    if outside:
        faults.append(f"{len(outside)} nets outside the list changed shape, e.g. {sorted(outside)[0]}")

    base_cells = components(base_text)
    revised_cells = components(revised_text)
    if base_cells != revised_cells:
        differing = sorted(set(base_cells) ^ set(revised_cells)) or \
            sorted(name for name in base_cells if base_cells[name] != revised_cells[name])
        faults.append(f"components differ, e.g. {differing[0]}")
    else:
        print(f"components identical: {len(base_cells)}")

    # reuse of the start wiring by the changed nets
    counts = {"new": 0, "kept": 0, "rerouted": 0, "unwired": 0}
    for name in sorted(changed):
        old = {item for item in items(base_nets[name])} if name in base_nets else set()
        new = {item for item in items(revised_nets.get(name, ""))}
        if not new:
            counts["unwired"] += 1
            # a 3.0 net whose only load the edit moved keeps its driver alone
            pins = re.findall(r"\( (\S+) (\S+) \)", revised_nets.get(name, "").split(" + ")[0])
            if len([pin for pin in pins if not re.match(r"^-?\d+$", pin[0])]) > 1:
                faults.append(f"changed net {name} has no wiring")
            else:
                print(f"changed net {name} has its driver alone and no wiring")
        elif name not in base_nets or not old:
            counts["new"] += 1
        elif old & new:
            counts["kept"] += 1
            if arguments.verbose:
                print(f"{name}: kept {len(old & new)} of {len(old)} shapes, {len(new - old)} new")
        else:
            counts["rerouted"] += 1
            if arguments.verbose:
                print(f"{name}: rerouted, {len(new)} new shapes")
    print(f"changed nets {len(changed)}: new {counts['new']}, start wiring kept in part or whole "
          f"{counts['kept']}, rerouted whole {counts['rerouted']}, unwired {counts['unwired']}")
    if faults:
        print("\n".join(faults))
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--base", required=True)
    compare_parser.add_argument("--revised", required=True)
    compare_parser.add_argument("--nets", required=True)
    compare_parser.add_argument("--lef", nargs="+", default=[])
    compare_parser.add_argument("--fixed", nargs="+", default=["M6", "V6", "M7"])
    compare_parser.add_argument("--verbose", action="store_true")
    compare_parser.add_argument("--allowed", help="nets that may change the held layers, one a line")
    arguments = parser.parse_args()
    return splice(arguments) if arguments.command == "splice" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
