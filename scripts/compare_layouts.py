import argparse
import fnmatch
import collections
import re
import sys


def read_sections(path):
    sections = {}
    current = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None:
                if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS"):
                    current = words[0]
                    body = []
                elif words:
                    sections.setdefault("HEADER", []).append(line.strip())
                continue
            if words[:2] == ["END", current]:
                sections[current] = body
                current = None
                continue
            body.append(line)
    return sections


# each '- NAME ... ;' statement of a section, by name
def statements(lines):
    result = {}
    name = None
    parts = []
    for line in lines:
        stripped = line.strip()
        if name is None:
            if not stripped.startswith("- "):
                continue
            name = stripped.split()[1]
            parts = [stripped]
        else:
            parts.append(stripped)
        if stripped.endswith(";"):
            result[name] = " ".join(parts)
            name = None
    return result


def via_layers(tech_lef, vias_section):
    layers = {}
    current = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                current = words[1]
                layers[current] = []
            elif current and words[:1] == ["LAYER"]:
                layers[current].append(words[1])
            elif current and words[:1] == ["END"] and words[1:2] == [current]:
                current = None
    for text in statements(vias_section).values():
        name = text.split()[1]
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            layers[name] = list(match.groups())
        else:
            layers[name] = sorted(set(re.findall(r"\+ RECT (\S+)", text)))
    return layers


def cut_layer(names):
    cuts = [name for name in names if name.startswith("V")]
    return cuts[0] if cuts else names[0]


# the shapes of a net's wiring (segments, vias and patches) and its wire
# length on each layer
def parse_wiring(text):
    shapes = collections.Counter()
    length = collections.Counter()
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    layer = None
    width = ""
    last = None
    in_route = False

    def start_path(position):
        nonlocal layer, width, last, in_route
        in_route = True
        layer = tokens[position]
        width = ""
        last = None
        position += 1
        if position < len(tokens) and tokens[position].isdigit():
            width = tokens[position]
            position += 1
        return position

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = start_path(index + 2)
            elif keyword in ("SHAPE", "MASK", "STYLE") and in_route:
                index += 3
            else:
                in_route = False
                index += 2
            continue
        if not in_route:
            index += 1
            continue
        if token == "NEW":
            index = start_path(index + 1)
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y, values[2] if len(values) > 2 else "")
            if last is not None and (x, y) != (last[0], last[1]):
                shapes[("segment", layer, width) + tuple(sorted([last, point]))] += 1
                length[layer] += abs(x - last[0]) + abs(y - last[1])
            last = point
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 2:end]]
            shapes[("rect", layer, last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])] += 1
            index = end + 1
        elif token == "VIRTUAL":
            index = tokens.index(")", index) + 1
        elif token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "MASK", "STYLE"):
            index += 2
        elif token == ";":
            break
        else:
            # a via at the last point, with its array or orientation
            extra = ()
            index += 1
            if index < len(tokens) and tokens[index] == "DO":
                extra = tuple(tokens[index:index + 7])
                index += 7
            elif index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                extra = (tokens[index],)
                index += 1
            shapes[("via", token, last[0], last[1]) + extra] += 1
    return shapes, length


def shape_layers(shape, vias):
    if shape[0] == "via":
        return vias.get(shape[1], [shape[1]])
    return [shape[1]]


def shape_layer(shape, vias):
    if shape[0] == "via":
        return cut_layer(vias.get(shape[1], [shape[1]]))
    return shape[1]


def connections(text):
    head = text.split(" + ")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changed", required=True, help="file with the nets that the change touched, one a line")
    parser.add_argument("--frozen-layers", required=True, help="layers that no shape may change on, e.g. 'V6 M7 M8'")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cells", help="file with the cells that a functional change adds or removes, one a line")
    parser.add_argument("--fill", nargs="*", default=[], help="masters of fill cells, which a functional change may replace")
    arguments = parser.parse_args()

    start = read_sections(arguments.start)
    final = read_sections(arguments.final)
    for name, sections in (("start", start), ("final", final)):
        for section in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            if section not in sections:
                sys.exit(f"{name} layout has no {section} section")
    with open(arguments.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    frozen = set(arguments.frozen_layers.split())
    vias = via_layers(arguments.tech_lef, start.get("VIAS", []) + final.get("VIAS", []))
    lines = []
    failures = []

    # cells
    def cell_states(sections):
        states = {}
        for name, text in statements(sections["COMPONENTS"]).items():
            words = text.replace("(", " ").replace(")", " ").split()
            state = [words[2]]
            for keyword in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                if keyword in words:
                    position = words.index(keyword)
                    state += words[position:position + 4] if keyword != "UNPLACED" else [keyword]
            states[name] = tuple(state)
        return states

    def is_fill(state):
        return any(fnmatch.fnmatch(state[0], pattern) for pattern in arguments.fill)

    cells_start = {name: state for name, state in cell_states(start).items() if not is_fill(state)}
    cells_final = {name: state for name, state in cell_states(final).items() if not is_fill(state)}
    listed_cells = set()
    if arguments.cells:
        with open(arguments.cells) as handle:
            listed_cells = {line.split()[0] for line in handle if line.strip()}
    added = sorted(set(cells_final) - set(cells_start))
    removed = sorted(set(cells_start) - set(cells_final))
    remastered = sorted(name for name in set(cells_start) & set(cells_final) if cells_start[name][0] != cells_final[name][0])
    moved = sorted(name for name in set(cells_start) & set(cells_final)
                   if cells_start[name][0] == cells_final[name][0] and cells_start[name] != cells_final[name])
    lines.append(f"cells: {len(cells_start)} at the start, {len(added)} added, {len(removed)} removed, "
                 f"{len(remastered)} of another cell, {len(moved)} moved")
    for kind, names in (("added", added), ("removed", removed), ("remastered", remastered), ("moved", moved)):
        unlisted = [name for name in names if kind not in ("added", "removed") or name not in listed_cells]
        for name in unlisted[:20]:
            failures.append(f"FAIL cells/{kind} {name}")
    if arguments.cells:
        missing = sorted(listed_cells - set(added) - set(removed))
        for name in missing[:20]:
            failures.append(f"FAIL cells/listed {name}: listed as added or removed, and neither")

    # pins and the rest of the header
    if statements(start["PINS"]) != statements(final["PINS"]):
        failures.append("FAIL layout/pins the block's pins differ")
    header_start = [line for line in start.get("HEADER", []) if not line.startswith("#")]
    header_final = [line for line in final.get("HEADER", []) if not line.startswith("#")]
    if header_start != header_final:
        failures.append("FAIL layout/outline die, rows or tracks differ")

    # supply nets
    special_start = statements(start["SPECIALNETS"])
    special_final = statements(final["SPECIALNETS"])
    for name in sorted(set(special_start) | set(special_final)):
        before, _ = parse_wiring(special_start.get(name, ""))
        after, _ = parse_wiring(special_final.get(name, ""))
        if before != after:
            difference = (after - before) + (before - after)
            layers = sorted({shape_layer(shape, vias) for shape in difference})
            failures.append(f"FAIL nets/special {name}: {sum(difference.values())} shapes differ on {' '.join(layers)}")
    lines.append(f"supply nets: {len(special_start)} compared")

    # signal nets
    nets_start = statements(start["NETS"])
    nets_final = statements(final["NETS"])
    unchanged_differ = collections.Counter()
    changed_shapes = collections.Counter()
    length_change = collections.Counter()
    frozen_changes = collections.Counter()
    rerouted = 0
    for name in sorted(set(nets_start) | set(nets_final)):
        text_start = nets_start.get(name, "")
        text_final = nets_final.get(name, "")
        if text_start == text_final:
            continue
        before, length_before = parse_wiring(text_start)
        after, length_after = parse_wiring(text_final)
        difference = (after - before) + (before - after)
        if name not in changed:
            if connections(text_start) != connections(text_final):
                failures.append(f"FAIL nets/unlisted {name}: its pins changed")
            if difference:
                for shape in difference:
                    unchanged_differ[shape_layer(shape, vias)] += difference[shape]
                failures.append(f"FAIL nets/unchanged {name}: {sum(difference.values())} shapes differ")
            continue
        if difference:
            rerouted += 1
        for shape, count in (after - before).items():
            changed_shapes[(shape_layer(shape, vias), "added")] += count
        for shape, count in (before - after).items():
            changed_shapes[(shape_layer(shape, vias), "removed")] += count
        for layer in set(length_before) | set(length_after):
            length_change[layer] += length_after[layer] - length_before[layer]
        for shape, count in difference.items():
            for layer in shape_layers(shape, vias):
                if layer in frozen:
                    frozen_changes[layer] += count

    lines.append(f"signal nets: {len(nets_start)} at the start, {len(nets_final)} after, "
                 f"{len(changed)} listed as changed, {rerouted} of them with other wiring")
    layers = sorted({layer for layer, _ in changed_shapes} | set(length_change) | set(unchanged_differ),
                    key=lambda name: (int(re.sub(r"\D", "", name) or 0), name))
    lines.append("layer   changed nets: shapes added, removed, wire added (um)   unchanged nets: shapes differing")
    for layer in layers:
        wire = f"{length_change[layer] / arguments.dbu:+.2f}" if layer.startswith("M") else ""
        lines.append(f"{layer:6s}  {changed_shapes[(layer, 'added')]:6d} {changed_shapes[(layer, 'removed')]:6d} "
                     f"{wire:>10s}   {unchanged_differ[layer]:6d}")
    total = sum(value for layer, value in length_change.items() if layer.startswith("M"))
    lines.append(f"wire added on changed nets: {total / arguments.dbu:.2f} um")
    lines.append(f"shapes changed on {' '.join(sorted(frozen))}: {sum(frozen_changes.values())}")
    for layer, count in sorted(frozen_changes.items()):
        failures.append(f"FAIL layers/frozen {layer}: {count} shapes of changed nets differ")

    lines += failures
    lines.append("FAIL layout comparison" if failures else "pass: only the changed nets differ, and none on the frozen layers")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
