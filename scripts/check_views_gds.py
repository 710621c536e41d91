import re
import sys

import pya

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    failures += 0 if ok else 1


def finish():
    if failures:
        print(f"check_views: {failures} failed in the GDS")
    sys.exit(1 if failures else 0)


# Layer numbers of the kit's layer map
VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
SIGNAL_LABELS = {"M4": 40, "M5": 50, "M7": 70}
SUPPLY_LABELS = {"M9": 90}
LABEL_DATATYPE = 2
MACROS = {"fakeram_256x128": 4, "fakeram_256x64": 2}

with open(lef) as handle:
    abstract = handle.read()
size = [float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", abstract).groups()]
signal_pins = set(re.findall(r"PIN (\S+)\s+DIRECTION \w+ ;\s+USE SIGNAL", abstract))

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    verdict("gds", False, f"{gds} does not read: {error}")
    finish()

# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell("ess_slice")
box = top.dbbox() if top else pya.DBox()
verdict("gds", tops == ["ess_slice"] and abs(box.width() - size[0]) < 0.001 and abs(box.height() - size[1]) < 0.001,
        f"top cells {tops}, {box.width():.3f} x {box.height():.3f} um against the abstract's {size[0]:.3f} x {size[1]:.3f}")
if not top:
    finish()

# CELLS
# The kit gives the SRAMs as abstracts only, so their cells are empty. Every other cell has a layout.
placed = {}
for instance in top.each_inst():
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in MACROS]
macros = {name: (placed.get(name, 0), layout.cell(name) is not None and layout.cell(name).is_empty()) for name in MACROS}
verdict("gds_cells", not empty and all(count == MACROS[name] and hollow for name, (count, hollow) in macros.items()),
        f"{layout.cells()} cells, macros placed and empty: {macros}, other empty cells: {len(empty)} {empty[:4]}")


def count_shapes(layer, datatype, texts=False):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0, set()
    count = 0
    names = set()
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        if texts and shapes.shape().is_text():
            names.add(shapes.shape().text_string)
        shapes.next()
    return count, names


# VIAS
# A GDS streamed without the technology's LEF loses its vias with only a warning.
vias = {name: count_shapes(layer, 0)[0] for name, layer in VIAS.items()}
verdict("gds_vias", all(vias.values()), ", ".join(f"{name} {count}" for name, count in vias.items()))

# PIN LABELS
labels = set()
for layer in SIGNAL_LABELS.values():
    labels |= count_shapes(layer, LABEL_DATATYPE, True)[1]
supplies = set()
for layer in SUPPLY_LABELS.values():
    supplies |= count_shapes(layer, LABEL_DATATYPE, True)[1]
verdict("gds_labels", labels == signal_pins and supplies == {"VDD", "VSS"},
        f"{len(labels)} signal labels against {len(signal_pins)} abstract pins, "
        f"missing {sorted(signal_pins - labels)[:4]}, extra {sorted(labels - signal_pins)[:4]}, supplies {sorted(supplies)}")

finish()
