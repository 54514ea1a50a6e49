"""The GDS view against the LEF view: top cell, outline and pin labels."""

import argparse
import sys

import klayout.db as kdb


def read_lef(path):
    """Macro name, size, origin and pins (direction, use, and rectangles by layer) of a one-macro LEF."""
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second macro {words[1]}")
                macro = words[1]
            elif macro is None:
                continue
            elif in_port:
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    pins[pin]["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif keyword == "END":
                    in_port = False
                else:
                    raise ValueError(f"{path}:{number}: unparsed port shape: {line.strip()}")
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            elif pin is not None and keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and keyword == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and keyword == "PORT":
                in_port = True
            elif pin is not None and keyword == "END" and words[1:] == [pin]:
                pin = None
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro, size, origin, pins


def label_layers(technology_file):
    """GDS layer and datatype of each routing layer's labels, from the platform's KLayout technology."""
    technology = kdb.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    layers = {}
    outline = None
    for line in config.layer_map.to_string().splitlines():
        name, _, target = (part.strip() for part in line.partition(":"))
        if "/" not in target:
            continue
        number, datatype = (int(value) for value in target.split("/"))
        if name.endswith(config.labels_suffix):
            layers[name[: -len(config.labels_suffix)]] = (number, datatype)
        elif name == config.cell_outline_layer:
            outline = (number, datatype)
    if not layers or outline is None:
        raise ValueError(f"{technology_file}: no label layers or no outline layer in the LEF/DEF layer map")
    return layers, outline


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    arguments = parser.parse_args()

    problems = []
    try:
        macro, size, origin, pins = read_lef(arguments.lef)
        layers, outline_layer = label_layers(arguments.tech)
        layout = kdb.Layout()
        layout.read(arguments.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"READBACK GDS FAIL: {error}")
        sys.exit(1)

    # Top cell
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"READBACK GDS FAIL: {len(tops)} top cells ({' '.join(cell.name for cell in tops)})")
        sys.exit(1)
    top = tops[0]
    if top.name != macro:
        problems.append(f"top cell {top.name} is not the LEF macro {macro}")

    # Outline. The LEF/DEF reader draws the die area as a box on the outline layer, which is the block's
    # boundary as the LEF gives it; the bounding box of all shapes is only checked to lie within it.
    unit = layout.dbu
    # LEF shapes are shifted by the ORIGIN to the placement point, which is the GDS cell's origin.
    expected = kdb.DBox(origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])
    outline_index = layout.find_layer(*outline_layer)
    boxes = [] if outline_index is None else [shape.dbbox() for shape in top.shapes(outline_index).each()]
    if len(boxes) != 1:
        problems.append(f"{len(boxes)} outline shapes on {outline_layer[0]}/{outline_layer[1]}, not one")
    elif boxes[0] != expected:
        problems.append(f"outline {boxes[0]} is not the LEF's {expected}")
    bbox = top.dbbox()
    if not expected.contains(bbox.p1) or not expected.contains(bbox.p2):
        problems.append(f"shapes reach {bbox}, beyond the LEF's {expected}")

    # Labels of the top cell on every layer
    by_layer = {value: name for name, value in layers.items()}
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.dtext
            labels.append((text.string, (info.layer, info.datatype), text.x, text.y))
    found = {name: [] for name in pins}
    for name, layer, x, y in labels:
        if layer not in by_layer:
            problems.append(f"label {name} on {layer[0]}/{layer[1]}, which is no label layer")
        elif name not in pins:
            problems.append(f"label {name} on {by_layer[layer]} at ({x:.3f}, {y:.3f}) is no LEF pin")
        else:
            found[name].append((by_layer[layer], x, y))

    # Every LEF pin labelled on its own layer, inside its own shape
    supplies = 0
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            supplies += 1
        pin_layers = {rect[0] for rect in pin["rects"]}
        if not found[name]:
            problems.append(f"pin {name} ({', '.join(sorted(pin_layers))}) has no label")
        for layer, x, y in found[name]:
            if layer not in pin_layers:
                problems.append(f"label {name} is on {layer}, the LEF pin on {', '.join(sorted(pin_layers))}")
                continue
            inside = any(rect[0] == layer and rect[1] + origin[0] <= x <= rect[3] + origin[0]
                         and rect[2] + origin[1] <= y <= rect[4] + origin[1] for rect in pin["rects"])
            if not inside:
                problems.append(f"label {name} at ({x:.3f}, {y:.3f}) on {layer} lies outside the LEF pin")

    for problem in problems:
        print(f"FAIL gds: {problem}")
    if problems:
        print(f"READBACK GDS FAIL: {len(problems)} problems")
        sys.exit(1)
    print(f"READBACK GDS PASS: top cell {top.name}, outline {expected.width():g} x {expected.height():g} um "
          f"at the origin, {len(pins)} LEF pins ({supplies} supplies) with {len(labels)} labels, each on the "
          f"pin's layer inside its shape (database unit {unit:g} um)")


if __name__ == "__main__":
    main()
