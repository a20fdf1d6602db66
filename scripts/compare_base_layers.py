#!/usr/bin/env python3
# =============================================================================
# compare_base_layers.py: components and base layers of two layouts
# =============================================================================
"""Usage: compare_base_layers.py --reference-def DEF --reference-gds GDS
                                 --def DEF --gds GDS
                                 [--layer-map LYP] [--report FILE]

Two layouts of one level keep the same base when every component has the
same master, place, orientation and mask shift in both DEFs, and every layer
below M1 holds the same flattened shapes under the top cell in both GDS
files. Each GDS must also place every master as often as its own DEF does.
A change of placement status alone (FIXED, PLACED, COVER) leaves the masks
as they are, so it is reported and does not fail. The exit status is 1 when
anything differs or cannot be read.

The layer map is the kit's KLayout layer properties file. It is looked up in
$KIT_DIR/KLayout, then build/kit/KLayout, then the platform under
$FLOW_HOME, unless --layer-map names it.
"""

import argparse
import collections
import fractions
import gzip
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

# -----------------------------------------------------------------------------
# Layers below M1, by their names in the kit's layer map
# -----------------------------------------------------------------------------
# Only the drawing purpose is compared. Pins, labels and blockages on the
# same numbers, the BOUNDARY and TEXT markers and the SRAMDRC rule marker
# carry no mask data.
BASE_LAYERS = (
    "well",
    "fin",
    "Gate",
    "Dummy",
    "GCut",
    "Active",
    "Nselect",
    "Pselect",
    "SLVT",
    "LVT",
    "SRAMVT",
    "SDT",
    "LIG",
    "LISD",
    # V0 lands on LIG and LISD under M1 and is drawn only inside the cells.
    # The router has no routing layer below M1, so it never draws V0.
    "V0",
)

LAYER_MAP_PLACES = (
    os.path.join(os.environ.get("KIT_DIR", "build/kit"), "KLayout", "asap7.lyp"),
    os.path.join("build", "kit", "KLayout", "asap7.lyp"),
    os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp"),
)

SCREEN_ITEMS  = 40
SAMPLE_SHAPES = 5
PLACEMENTS    = ("PLACED", "FIXED", "COVER")
TOKEN         = re.compile(r'"(?:[^"\\]|\\.)*"|[();]|[^\s();]+')


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF components
# -----------------------------------------------------------------------------
Component = collections.namedtuple("Component", "master status x y orient maskshift")


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_def(path):
    """DESIGN name and components of a DEF, places in microns."""
    design = None
    units = None
    declared = None
    ended = False
    section = []
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                units = int(words[3])
            elif words[0] == "COMPONENTS" and len(words) >= 2 and declared is None:
                declared = int(words[1])
                for line in stream:
                    if line.split()[:2] == ["END", "COMPONENTS"]:
                        break
                    section.append(line)
                else:
                    raise CheckError(f"{path}: COMPONENTS has no END")
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    if design is None:
        raise CheckError(f"{path}: no DESIGN statement, not a DEF")
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if not ended:
        raise CheckError(f"{path}: no END DESIGN, the file is cut short")

    components = {}
    statement = []
    for token in TOKEN.findall("".join(section)):
        if token != ";":
            statement.append(token)
            continue
        name, component = parse_component(path, statement, units)
        if name in components:
            raise CheckError(f"{path}: component {name} appears twice")
        components[name] = component
        statement = []
    if statement:
        raise CheckError(f"{path}: unterminated component: {' '.join(statement[:6])}")
    if len(components) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    return design, components


def parse_component(path, tokens, units):
    if len(tokens) < 3 or tokens[0] != "-":
        raise CheckError(f"{path}: unparsed component: {' '.join(tokens[:6])}")
    name, master = tokens[1], tokens[2]
    status, x, y, orient, maskshift = "UNPLACED", None, None, None, None

    # Each option runs from its plus sign to the next one
    options = []
    for token in tokens[3:]:
        if token == "+":
            options.append([])
        elif options:
            options[-1].append(token)
        else:
            raise CheckError(f"{path}: unparsed component {name}: {token}")
    for option in options:
        keyword = option[0] if option else ""
        if keyword in PLACEMENTS:
            if len(option) != 6 or option[1] != "(" or option[4] != ")":
                raise CheckError(f"{path}: unparsed place of {name}: {' '.join(option)}")
            status = keyword
            x = fractions.Fraction(int(option[2]), units)
            y = fractions.Fraction(int(option[3]), units)
            orient = option[5]
        elif keyword == "MASKSHIFT" and len(option) == 2:
            maskshift = option[1]
        elif keyword in ("UNPLACED", "SOURCE", "WEIGHT", "REGION", "EEQMASTER", "GENERATE",
                         "FOREIGN", "HALO", "ROUTEHALO", "PROPERTY"):
            pass
        else:
            raise CheckError(f"{path}: unparsed option of {name}: + {' '.join(option)}")
    return name, Component(master, status, x, y, orient, maskshift)


def place_text(component):
    if component.status == "UNPLACED":
        return "unplaced"
    return f"( {float(component.x):g} {float(component.y):g} ) {component.orient}"


def compare_components(reference, changed):
    """Failures and notes, each a list of (kind, text)."""
    failures = []
    notes = []
    for name in sorted(reference.keys() - changed.keys()):
        old = reference[name]
        failures.append(("removed", f"{name} {old.master} {place_text(old)}"))
    for name in sorted(changed.keys() - reference.keys()):
        new = changed[name]
        failures.append(("added", f"{name} {new.master} {place_text(new)}"))
    for name in sorted(reference.keys() & changed.keys()):
        old = reference[name]
        new = changed[name]
        if old == new:
            continue
        kinds = []
        if old.master != new.master:
            kinds.append("master")
        if (old.status == "UNPLACED") != (new.status == "UNPLACED"):
            kinds.append("unplaced" if new.status == "UNPLACED" else "placed")
        elif (old.x, old.y) != (new.x, new.y):
            kinds.append("moved")
        if old.orient != new.orient and "unplaced" not in kinds and "placed" not in kinds:
            kinds.append("flipped")
        if old.maskshift != new.maskshift:
            kinds.append("maskshift")
        if kinds:
            failures.append((",".join(kinds), f"{name} {old.master} {place_text(old)} -> {new.master} {place_text(new)}"))
        elif old.status != new.status:
            notes.append(("status", f"{name} {old.master} {old.status} -> {new.status}"))
    return failures, notes


# -----------------------------------------------------------------------------
# GDS layers
# -----------------------------------------------------------------------------
def find_layer_map(given):
    places = (given,) if given else LAYER_MAP_PLACES
    for place in places:
        if os.path.isfile(place):
            return place
    raise CheckError("no layer map in " + ", ".join(places))


def read_layer_map(path):
    """GDS layer and datatype of each base layer's drawing purpose."""
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise CheckError(f"{path}: unreadable layer map: {error}")
    drawing = {}
    for properties in root.iter("properties"):
        words = (properties.findtext("name") or "").split()
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if len(words) >= 2 and words[-1] == "drawing" and source:
            drawing[words[-2]] = (int(source.group(1)), int(source.group(2)))
    missing = [name for name in BASE_LAYERS if name not in drawing]
    if missing:
        raise CheckError(f"{path}: no drawing layer for {', '.join(missing)}, not the kit's layer map")
    return [(name, drawing[name]) for name in BASE_LAYERS]


def read_gds(db, path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: unreadable GDS: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path}: no cell {top_name}")
    if not top.is_top():
        raise CheckError(f"{path}: {top_name} is not a top cell")
    return layout, top


def placements(layout, top, layers):
    """Top-cell instances by cell, and the cells that draw a base layer."""
    indexes = [index for _, number in layers if (index := layout.find_layer(*number)) is not None]
    counts = collections.Counter()
    for instance in top.each_inst():
        counts[instance.cell.name] += instance.size()
    return counts, {name for name in counts
                    if any(not layout.cell(name).bbox(index).empty() for index in indexes)}


def check_pair(def_path, gds_path, components, layout, top, layers):
    """Masters placed in the DEF against cells placed in the GDS."""
    masters = collections.Counter(c.master for c in components.values() if c.status != "UNPLACED")
    counts, base_cells = placements(layout, top, layers)
    failures = []
    for name in sorted(set(masters) | base_cells):
        if masters[name] != counts[name]:
            failures.append(("pair", f"{name} placed {masters[name]} times in {def_path} and {counts[name]} in {gds_path}"))
    return failures


def sample(region, dbu):
    """A few differing shapes, as boxes in microns."""
    shapes, transform = region.begin_shapes_rec()
    boxes = []
    while not shapes.at_end() and len(boxes) < SAMPLE_SHAPES:
        box = shapes.shape().bbox().transformed(transform * shapes.trans())
        boxes.append(f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})")
        shapes.next()
    return " ".join(boxes)


def compare_layers(db, reference, changed, layers, threads):
    """Per layer: name, number, verdict and details."""
    reference_layout, changed_layout = reference[0], changed[0]
    if reference_layout.dbu != changed_layout.dbu:
        raise CheckError(f"the GDS units differ: {reference_layout.dbu} um and {changed_layout.dbu} um")
    dbu = reference_layout.dbu

    # Via and other metal-only cells make most of the instances, and the
    # store would copy their hierarchy once per layer, so they go first.
    for layout, top in (reference, changed):
        indexes = [index for _, number in layers if (index := layout.find_layer(*number)) is not None]
        layout.delete_cells([cell.cell_index() for cell in layout.each_cell()
                             if cell.cell_index() != top.cell_index()
                             and all(cell.bbox(index).empty() for index in indexes)])

    # Both hierarchies share one store, so XOR works cell by cell
    store = db.DeepShapeStore()
    store.threads = threads
    results = []
    for name, number in layers:
        present = [layout.find_layer(*number) is not None for layout in (reference_layout, changed_layout)]
        if not any(present):
            results.append((name, number, "absent", ""))
            continue
        regions = []
        for layout, top in (reference, changed):
            index = layout.layer(db.LayerInfo(*number))
            regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            results.append((name, number, "same", ""))
        else:
            area = difference.area() * dbu * dbu
            results.append((name, number, "differs", f"{area:.4f} um2 differ, at {sample(difference, dbu)}"))
    return results


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Components and base layers of two layouts of one level.")
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--reference-gds", required=True)
    parser.add_argument("--def", dest="changed_def", required=True)
    parser.add_argument("--gds", dest="changed_gds", required=True)
    parser.add_argument("--layer-map")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=min(8, os.cpu_count() or 1))
    options = parser.parse_args()

    lines = []
    level = "layout"
    start = time.time()
    failed = 0
    try:
        import klayout.db as db

        reference_design, reference_components = read_def(options.reference_def)
        level, changed_components = read_def(options.changed_def)
        if reference_design != level:
            raise CheckError(f"the DEFs hold {reference_design} and {level}, not one level")
        layer_map = find_layer_map(options.layer_map)
        layers = read_layer_map(layer_map)
        reference = read_gds(db, options.reference_gds, level)
        changed = read_gds(db, options.changed_gds, level)

        # Components
        failures, notes = compare_components(reference_components, changed_components)
        failures += check_pair(options.reference_def, options.reference_gds, reference_components, *reference, layers)
        failures += check_pair(options.changed_def, options.changed_gds, changed_components, *changed, layers)
        lines.append(f"BASE {level} components {len(reference_components)} reference {len(changed_components)} new")
        lines += [f"BASE {level} FAIL {kind} {text}" for kind, text in failures]
        lines += [f"BASE {level} NOTE {kind} {text}" for kind, text in notes]
        failed += len(failures)

        # Layers below M1
        lines.append(f"BASE {level} layer map {layer_map}")
        differing = 0
        for name, (layer, datatype), verdict, details in compare_layers(db, reference, changed, layers, options.threads):
            label = f"{name} {layer}/{datatype}"
            if verdict == "differs":
                lines.append(f"BASE {level} FAIL layer {label}: {details}")
                differing += 1
            else:
                lines.append(f"BASE {level} layer {label} {verdict}")
        failed += differing

        if failed:
            lines.append(f"BASE {level} FAIL: {len(failures)} component findings, {differing} of {len(layers)} layers below M1 differ "
                         f"({time.time() - start:.0f} s)")
        else:
            lines.append(f"BASE {level} PASS: {len(changed_components)} components and {len(layers)} layers below M1 agree "
                         f"({time.time() - start:.0f} s)")
    except CheckError as error:
        lines.append(f"BASE {level} FAIL: {error}")
        failed += 1
    except Exception as error:
        lines.append(f"BASE {level} FAIL: the comparison stopped on {type(error).__name__}: {error}")
        failed += 1

    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    items = [line for line in lines if " FAIL " in line or " NOTE " in line]
    if options.report and len(items) > SCREEN_ITEMS:
        hidden = set(items[SCREEN_ITEMS:])
        lines = [line for line in lines if line not in hidden]
        lines.insert(-1, f"BASE {level} ... {len(items) - SCREEN_ITEMS} more items in {options.report}")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
