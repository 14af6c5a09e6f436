# Wires and vias of a DEF against its GDS

import argparse
import collections
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
parser.add_argument("--lef", required=True, help="technology LEF, for its vias")
parser.add_argument("--report", required=True)
args = parser.parse_args()

# Read the layer map and the layer types
with open(args.tech) as tech:
    layer_map = {name: (int(number), int(datatype))
                 for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", tech.read())}
with open(args.lef) as lef:
    lef_text = lef.read()
cut_layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+CUT\s*;", lef_text, re.M))

# Cuts and metal layers of each via
cuts_of = {}
metals_of = {}
for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\b", lef_text, re.M | re.S):
    cuts_of[name] = collections.Counter()
    metals_of[name] = []
    for layer, rects in re.findall(r"^\s*LAYER\s+(\S+)\s*;((?:\s*(?:RECT|POLYGON)[^;]*;)*)", body, re.M):
        if layer in cut_layers:
            cuts_of[name][layer] += len(re.findall(r"RECT|POLYGON", rects))
        else:
            metals_of[name].append(layer)

# Count the DEF's wires, patches, vias and pins
expected = collections.Counter()
with open(args.def_file) as def_file:
    text = def_file.read()
vias_section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
for entry in (vias_section.group(1).split(";") if vias_section else []):
    words = entry.split()
    if len(words) < 2:
        continue
    name = words[1]
    if "VIARULE" in words:
        bottom, cut, upper = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        rows, columns = 1, 1
        if "ROWCOL" in words:
            rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
        cuts_of[name] = collections.Counter({cut: rows * columns})
        metals_of[name] = [bottom, upper]
    else:
        layers = [words[position + 1] for position, word in enumerate(words) if word in ("RECT", "POLYGON")]
        cuts_of[name] = collections.Counter(layer for layer in layers if layer in cut_layers)
        metals_of[name] = [layer for layer in dict.fromkeys(layers) if layer not in cut_layers]


def count_wiring(section, special):
    unknown = collections.Counter()
    for statement in section.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        position, layer, wiring, last = 0, None, False, None
        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer, wiring, last = words[position + 1], True, None
                position += 2
                if special and position < len(words) and re.fullmatch(r"-?\d+", words[position]):
                    position += 1
            elif word == "+":
                keyword = words[position + 1] if position + 1 < len(words) else ""
                if keyword in ("SHAPE", "STYLE", "MASK", "WIDTH"):
                    position += 3
                elif keyword in ("RECT", "POLYGON") and special:
                    expected[words[position + 2]] += 1
                    wiring = False
                    position += 3
                elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    position += 1
                else:
                    wiring = False
                    position += 2
            elif not wiring:
                position += 1
            elif word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                point = [None if value == "*" else int(value) for value in values[:2]]
                if last is not None:
                    point = [last[axis] if point[axis] is None else point[axis] for axis in (0, 1)]
                    expected[layer] += 1
                last = point
                position = end + 1
            elif word == "RECT":
                expected[layer] += 1
                position = words.index(")", position) + 1
            elif word == "VIRTUAL":
                end = words.index(")", position)
                last = [int(value) for value in words[position + 2:end][:2]]
                position = end + 1
            elif word in ("MASK", "TAPERRULE"):
                position += 2
            elif word == "TAPER":
                position += 1
            elif word in cuts_of:
                repeat = 1
                following = words[position + 1:position + 9]
                if "DO" in following:
                    at = following.index("DO")
                    repeat = int(following[at + 1]) * int(following[at + 3])
                for cut, count in cuts_of[word].items():
                    expected[cut] += count * repeat
                others = [metal for metal in metals_of[word] if metal != layer]
                layer = others[0] if others else layer
                position += 1
            else:
                if re.fullmatch(r"[A-Za-z_]\S*", word) and word not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    unknown[word] += 1
                position += 1
    return unknown


unknown = collections.Counter()
for name in ("SPECIALNETS", "NETS"):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if found:
        unknown += count_wiring(found.group(1), name == "SPECIALNETS")
pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
for layer in re.findall(r"\+\s*(?:LAYER|POLYGON)\s+(\S+)", pins.group(1) if pins else ""):
    expected[layer] += 1
del text

# Count the GDS's shapes in the top cell and in the vias that it places
# The via cells are shared with the blocks, so only the top's own instances
# of them count.
layout = db.Layout()
layout.read(args.gds)
if not layout.has_cell(args.top):
    sys.exit(f"shapes: {args.gds} has no cell {args.top}")
top = layout.cell(args.top)
indexes = {name: layout.find_layer(*layer_map[name]) for name in expected if name in layer_map}
indexes = {name: index for name, index in indexes.items() if index is not None}
via_cuts = {}
for cell in layout.each_cell():
    if cell.name.upper().startswith("VIA"):
        via_cuts[cell.cell_index()] = {name: cell.shapes(index).size() for name, index in indexes.items() if name in cut_layers}
found = collections.Counter()
for instance in top.each_inst():
    cuts = via_cuts.get(instance.cell_index)
    if cuts:
        repeat = instance.na * instance.nb if instance.is_regular_array() else 1
        for name, count in cuts.items():
            found[name] += count * repeat
for name, index in indexes.items():
    for shape in top.shapes(index).each(db.Shapes.SAll - db.Shapes.STexts):
        found[name] += shape.path.num_points() - 1 if shape.is_path() else 1

# Report each layer
lines = [f"{'layer':8} {'DEF':>10} {'GDS':>10}  result"]
lost = []
for name in sorted(expected, key=lambda layer: (layer_map.get(layer, (999, 0)), layer)):
    if name not in layer_map:
        result = "not in the layer map"
        lost.append(name)
    elif found[name] < expected[name]:
        result = f"LOST {expected[name] - found[name]}"
        lost.append(name)
    elif found[name] > expected[name]:
        result = f"{found[name] - expected[name]} more"
    else:
        result = "same"
    lines.append(f"{name:8} {expected[name]:>10} {found[name]:>10}  {result}")
if unknown:
    lines.append("words of the DEF's wiring that were not read: " + ", ".join(f"{word} ({count})" for word, count in unknown.most_common(8)))
    lost.append("unread wiring")
lines.append(f"shapes: {'FAIL, lost on ' + ', '.join(lost) if lost else 'PASS'}")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if lost else 0)
