#!/usr/bin/env python3
"""Frozen floorplan of two routed DEFs: outline, pins, macros and the power grid."""

import argparse
import bisect
import hashlib
import re
import sys
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
GRID_USES = {"POWER", "GROUND"}
PLACEMENTS = {"FIXED", "PLACED", "COVER"}
WIRE_STATUSES = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SKIPPED = {"PROPERTYDEFINITIONS": "END", "NONDEFAULTRULES": "END", "STYLES": "END", "REGIONS": "END",
           "COMPONENTMASKSHIFT": None, "PINPROPERTIES": "END", "BLOCKAGES": "END", "SLOTS": "END",
           "FILLS": "END", "NETS": "END", "SCANCHAINS": "END", "GROUPS": "END", "BEGINEXT": "ENDEXT"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "ROW", "TRACKS", "GCELLGRID"}
QUOTED = re.compile(r'"[^"]*"|\S+')


class DefError(Exception):
    pass


class Statement:
    def __init__(self, tokens, starts, path):
        self.tokens = tokens
        self.starts = starts
        self.path = path

    def line(self, index):
        numbers = [number for _, number in self.starts]
        offsets = [offset for offset, _ in self.starts]
        return numbers[max(bisect.bisect_right(offsets, index) - 1, 0)]

    def error(self, index, message):
        index = min(index, len(self.tokens) - 1)
        near = " ".join(self.tokens[max(index - 3, 0):index + 4])
        raise DefError(f"{self.path} line {self.line(index)}: {message} (near '{near}')")


class Cursor:
    def __init__(self, statement):
        self.statement = statement
        self.tokens = statement.tokens
        self.index = 0

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("statement ends early")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def number(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            try:
                return float(token)
            except ValueError:
                self.index -= 1
                self.fail(f"'{token}' is not a number")

    def point(self, previous=None, extension=False):
        self.take("(")
        values = []
        while self.peek() != ")":
            token = self.peek()
            if token == "*" and previous is not None and len(values) < 2:
                self.take()
                values.append(previous[len(values)])
            else:
                values.append(self.number())
        self.take(")")
        if len(values) != 2 and not (extension and len(values) == 3):
            self.fail(f"a point of {len(values)} values")
        return tuple(values)

    def choice(self, allowed, what):
        token = self.take()
        if token not in allowed:
            self.index -= 1
            self.fail(f"'{token}' is no {what}")
        return token

    def fail(self, message):
        self.statement.error(self.index, message)


def words_of(line):
    return QUOTED.findall(line) if '"' in line else line.split()


def statements(lines, path, section):
    tokens = []
    starts = []
    for number, line in lines:
        words = words_of(line)
        if not words or words[0].startswith("#"):
            continue
        if not tokens and words[0] == "END":
            if words[1:2] != [section]:
                raise DefError(f"{path} line {number}: '{line.strip()}' inside {section}")
            return
        starts.append((len(tokens), number))
        tokens.extend(words)
        if tokens[-1] == ";":
            yield Statement(tokens[:-1], starts, path)
            tokens = []
            starts = []
    raise DefError(f"{path}: the file ends inside {section}, with no END {section}")


def header_statement(first, lines, path):
    tokens = []
    starts = []
    number, words = first
    while True:
        starts.append((len(tokens), number))
        tokens.extend(words)
        if tokens[-1] == ";":
            return Statement(tokens[:-1], starts, path)
        try:
            number, line = next(lines)
        except StopIteration:
            raise DefError(f"{path}: the file ends inside the {tokens[0]} statement")
        words = words_of(line)


def skip_section(name, words, number, lines, path):
    end = SKIPPED[name]
    if end is None:
        if words[-1] != ";":
            raise DefError(f"{path} line {number}: {name} does not end on its line")
        return
    for _, line in lines:
        found = line.split()
        if found and found[0] == end and (end == "ENDEXT" or found[1:2] == [name]):
            return
    raise DefError(f"{path}: the file ends inside {name}, with no {end} {name}")


def declared_count(words, number, path):
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise DefError(f"{path} line {number}: cannot read the {words[0]} count from '{' '.join(words)}'")
    return int(words[1])


# Pins

def parse_pin(statement):
    cursor = Cursor(statement)
    cursor.take("-")
    name = cursor.take()
    pin = {"net": None, "special": False, "direction": None, "use": None, "ports": []}

    def current_port():
        if not pin["ports"]:
            pin["ports"].append({"shapes": [], "placement": None})
        return pin["ports"][-1]

    while cursor.peek() is not None:
        cursor.take("+")
        keyword = cursor.take()
        if keyword == "NET":
            pin["net"] = cursor.take()
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = cursor.choice(DIRECTIONS, "pin direction")
        elif keyword == "USE":
            pin["use"] = cursor.choice(USES, "pin use")
        elif keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            pin[keyword.lower()] = cursor.take()
        elif keyword == "PORT":
            pin["ports"].append({"shapes": [], "placement": None})
        elif keyword in ("LAYER", "POLYGON"):
            shape = [keyword, cursor.take()]
            while cursor.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                shape += [cursor.take(), cursor.number()]
            while cursor.peek() == "(":
                shape.append(cursor.point())
            points = sum(isinstance(item, tuple) for item in shape)
            if points != 2 if keyword == "LAYER" else points < 3:
                cursor.fail(f"a {keyword} of {plural(points, 'point')}")
            current_port()["shapes"].append(tuple(shape))
        elif keyword == "VIA":
            shape = ["VIA", cursor.take()]
            if cursor.peek() == "MASK":
                shape += [cursor.take(), cursor.number()]
            shape.append(cursor.point())
            current_port()["shapes"].append(tuple(shape))
        elif keyword in PLACEMENTS:
            port = current_port()
            if port["placement"] is not None:
                cursor.fail("a second placement for one port")
            port["placement"] = (keyword, cursor.point(), cursor.choice(ORIENTS, "orientation"))
        else:
            cursor.index -= 1
            cursor.fail(f"pin keyword '{keyword}' is not understood")
    return name, pin


# Components

def parse_component(statement):
    cursor = Cursor(statement)
    cursor.take("-")
    name = cursor.take()
    master = cursor.take()
    component = {"master": master, "status": "UNPLACED", "location": None, "orient": None,
                 "halo": None, "routehalo": None}
    while cursor.peek() is not None:
        cursor.take("+")
        keyword = cursor.take()
        if keyword in PLACEMENTS:
            component["status"] = keyword
            component["location"] = cursor.point()
            component["orient"] = cursor.choice(ORIENTS, "orientation")
        elif keyword == "UNPLACED":
            component["status"] = keyword
        elif keyword in ("EEQMASTER", "SOURCE", "MASKSHIFT", "WEIGHT", "REGION"):
            cursor.take()
        elif keyword == "HALO":
            soft = ("SOFT",) if cursor.peek() == "SOFT" else ()
            cursor.index += len(soft)
            component["halo"] = soft + tuple(str(cursor.number()) for _ in range(4))
        elif keyword == "ROUTEHALO":
            component["routehalo"] = (cursor.number(), cursor.take(), cursor.take())
        elif keyword == "PROPERTY":
            cursor.take()
            cursor.take()
            while cursor.peek() not in (None, "+"):
                cursor.take()
                cursor.take()
        else:
            cursor.index -= 1
            cursor.fail(f"component keyword '{keyword}' is not understood")
    return name, component


# Special nets

def parse_path(cursor, status, shield):
    segments = []
    while True:
        layer = cursor.take()
        width = cursor.number()
        attributes = []
        while cursor.peek() == "+" and cursor.peek(1) in ("SHAPE", "STYLE", "MASK"):
            cursor.take()
            attributes.append((cursor.take(), cursor.take()))
        elements = []
        previous = None
        while True:
            token = cursor.peek()
            if token is None or token in ("NEW", "+"):
                break
            if token == "(":
                previous = cursor.point(previous, extension=True)
                elements.append(previous)
            elif token == "MASK":
                cursor.take()
                elements.append(("MASK", cursor.number()))
            elif token in (")", ";"):
                cursor.fail(f"'{token}' in a wire")
            else:
                via = ["VIA", cursor.take()]
                if cursor.peek() in ORIENTS:
                    via.append(cursor.take())
                if cursor.peek() == "DO":
                    cursor.take()
                    via += ["DO", cursor.number()]
                    cursor.take("BY")
                    via += ["BY", cursor.number()]
                    cursor.take("STEP")
                    via += ["STEP", cursor.number(), cursor.number()]
                elements.append(tuple(via))
        if not elements or elements[0][0] in ("VIA", "MASK"):
            cursor.fail(f"a wire on {layer} that does not start with a point")
        segments.append((status, shield, layer, width, tuple(attributes), tuple(elements)))
        if cursor.peek() != "NEW":
            return segments
        cursor.take()


def parse_special_net(statement):
    cursor = Cursor(statement)
    cursor.take("-")
    name = cursor.take()
    net = {"use": None, "connections": [], "attributes": [], "wires": []}
    while cursor.peek() == "(":
        cursor.take()
        connection = []
        while cursor.peek() != ")":
            connection.append(cursor.take())
        cursor.take(")")
        net["connections"].append(tuple(connection))
    status, shield = "ROUTED", None
    pending = []
    while cursor.peek() is not None:
        cursor.take("+")
        keyword = cursor.take()
        if keyword in WIRE_STATUSES:
            status = keyword
            shield = cursor.take() if keyword == "SHIELD" else None
            if cursor.peek() != "+":
                net["wires"] += parse_path(cursor, status, shield)
        elif keyword in ("SHAPE", "MASK"):
            pending.append((keyword, cursor.take()))
        elif keyword == "RECT":
            shape = ("RECT", status, shield, tuple(pending), cursor.take(), cursor.point(), cursor.point())
            net["wires"].append(shape)
            pending = []
        elif keyword == "POLYGON":
            layer = cursor.take()
            points = []
            while cursor.peek() == "(":
                points.append(cursor.point())
            if len(points) < 3:
                cursor.fail("a polygon of fewer than three points")
            net["wires"].append(("POLYGON", status, shield, tuple(pending), layer, tuple(points)))
            pending = []
        elif keyword == "VIA":
            via = cursor.take()
            orient = cursor.take() if cursor.peek() in ORIENTS else "N"
            points = []
            while cursor.peek() == "(":
                points.append(cursor.point())
            if not points:
                cursor.fail(f"via {via} without a point")
            net["wires"].append(("VIA", status, shield, tuple(pending), via, orient, tuple(points)))
            pending = []
        elif keyword == "USE":
            net["use"] = cursor.choice(USES, "net use")
        elif keyword in ("SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "VOLTAGE"):
            net["attributes"].append((keyword, cursor.take()))
        elif keyword == "FIXEDBUMP":
            net["attributes"].append((keyword,))
        elif keyword == "PROPERTY":
            while cursor.peek() not in (None, "+"):
                net["attributes"].append((keyword, cursor.take(), cursor.take()))
        else:
            cursor.index -= 1
            cursor.fail(f"special net keyword '{keyword}' is not understood")
    if pending:
        cursor.fail("SHAPE or MASK with no shape after it")
    return name, net


# Reading a DEF

def read_def(path, macro_masters):
    design = {"path": path, "name": None, "units": None, "die": None, "pins": {}, "macros": {},
              "others": {}, "grid": {}, "signal_nets": [], "vias": {}}
    seen = set()
    ended = False
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = words_of(line)
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if ended:
                raise DefError(f"{path} line {number}: '{line.strip()}' after END DESIGN")
            if keyword in seen and keyword in ("DESIGN", "UNITS", "DIEAREA", "VIAS", "PINS", "COMPONENTS", "SPECIALNETS"):
                raise DefError(f"{path} line {number}: a second {keyword}")
            seen.add(keyword)

            if keyword == "END" and words[1:] == ["DESIGN"]:
                ended = True
            elif keyword in HEADER:
                header_statement((number, words), lines, path)
            elif keyword == "DESIGN":
                design["name"] = header_statement((number, words), lines, path).tokens[1:]
            elif keyword == "UNITS":
                tokens = header_statement((number, words), lines, path).tokens
                if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 4 or not tokens[3].isdigit():
                    raise DefError(f"{path} line {number}: cannot read the units from '{line.strip()}'")
                design["units"] = int(tokens[3])
            elif keyword == "DIEAREA":
                cursor = Cursor(header_statement((number, words), lines, path))
                cursor.take("DIEAREA")
                points = []
                while cursor.peek() is not None:
                    points.append(cursor.point())
                if len(points) < 2:
                    cursor.fail("a die area of fewer than two points")
                design["die"] = tuple(points)
            elif keyword == "VIAS":
                declared = declared_count(words, number, path)
                for statement in statements(lines, path, keyword):
                    if statement.tokens[0] != "-" or len(statement.tokens) < 2:
                        statement.error(0, "a via that does not start with '- NAME'")
                    design["vias"][statement.tokens[1]] = tuple(statement.tokens[2:])
                if len(design["vias"]) != declared:
                    raise DefError(f"{path}: VIAS declares {declared} and holds {len(design['vias'])}")
            elif keyword == "PINS":
                declared = declared_count(words, number, path)
                for statement in statements(lines, path, keyword):
                    name, pin = parse_pin(statement)
                    if name in design["pins"]:
                        statement.error(1, f"pin {name} a second time")
                    design["pins"][name] = pin
                if len(design["pins"]) != declared:
                    raise DefError(f"{path}: PINS declares {declared} and holds {len(design['pins'])}")
            elif keyword == "COMPONENTS":
                declared = declared_count(words, number, path)
                count = 0
                for statement in statements(lines, path, keyword):
                    name, component = parse_component(statement)
                    count += 1
                    if name in design["macros"] or name in design["others"]:
                        statement.error(1, f"component {name} a second time")
                    if component["master"] in macro_masters:
                        design["macros"][name] = component
                    else:
                        design["others"][name] = component["master"]
                if count != declared:
                    raise DefError(f"{path}: COMPONENTS declares {declared} and holds {count}")
            elif keyword == "SPECIALNETS":
                declared = declared_count(words, number, path)
                count = 0
                for statement in statements(lines, path, keyword):
                    name, net = parse_special_net(statement)
                    count += 1
                    if name in design["grid"] or name in design["signal_nets"]:
                        statement.error(1, f"special net {name} a second time")

                    # Untyped special nets are compared with the grid, because they can't be told apart from it.
                    if net["use"] is None or net["use"] in GRID_USES:
                        design["grid"][name] = net
                    else:
                        design["signal_nets"].append(name)
                if count != declared:
                    raise DefError(f"{path}: SPECIALNETS declares {declared} and holds {count}")
            elif keyword in SKIPPED:
                skip_section(keyword, words, number, lines, path)
            else:
                raise DefError(f"{path} line {number}: '{line.strip()}' is not understood")

    missing = [name for name in ("DESIGN", "UNITS", "DIEAREA", "PINS", "COMPONENTS", "SPECIALNETS") if name not in seen]
    if missing:
        raise DefError(f"{path}: no {', '.join(missing)} section")
    if not ended:
        raise DefError(f"{path}: no END DESIGN, so the file is cut short")
    if not design["pins"]:
        raise DefError(f"{path}: no pins")
    if not design["macros"]:
        raise DefError(f"{path}: no component of master {', '.join(sorted(macro_masters))}")
    if not design["grid"]:
        raise DefError(f"{path}: no special net of USE POWER or GROUND")
    for name, net in design["grid"].items():
        if not net["wires"]:
            raise DefError(f"{path}: grid net {name} has no wires")
    return design


# Comparison

def text(value):
    if isinstance(value, tuple):
        if all(isinstance(item, (int, float)) for item in value):
            return "( " + " ".join(str(item) for item in value) + " )"
        return " ".join(text(item) for item in value)
    if value is None:
        return "none"
    return str(value)


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def groups_text(items):
    return " ".join("( " + " ".join(item) + " )" for item in items) or "none"


def segment_text(segment):
    if segment[0] in ("RECT", "POLYGON", "VIA"):
        return text(tuple(item for item in segment if item not in (None, ())))
    status, shield, layer, width, attributes, elements = segment
    parts = [status] + ([shield] if shield else []) + [layer, str(width)]
    parts += [f"{key} {value}" for key, value in attributes]
    parts += [text(element) for element in elements]
    return " ".join(parts)


def compare_fields(label, first, second, fields, report):
    for field in fields:
        if first[field] != second[field]:
            report(f"{label}: {field} {text(first[field])} in base, {text(second[field])} in final")


def compare_pins(base, final, report):
    for name in sorted(set(base) | set(final)):
        if name not in final:
            report(f"pin {name}: in base only")
            continue
        if name not in base:
            report(f"pin {name}: in final only")
            continue
        # The net behind a pin is the netlist's, and port buffering renames it, so it is not compared.
        first, second = base[name], final[name]
        compare_fields(f"pin {name}", first, second, ("special", "direction", "use"), report)
        for key in sorted((set(first) | set(second)) - {"net", "special", "direction", "use", "ports"}):
            if first.get(key) != second.get(key):
                report(f"pin {name}: {key} {first.get(key)} in base, {second.get(key)} in final")
        if len(first["ports"]) != len(second["ports"]):
            report(f"pin {name}: {len(first['ports'])} ports in base, {len(second['ports'])} in final")
        for index, (old, new) in enumerate(zip(first["ports"], second["ports"]), 1):
            if old["placement"] != new["placement"]:
                report(f"pin {name}: port {index} placed {text(old['placement'])} in base, {text(new['placement'])} in final")
            old_shapes, new_shapes = Counter(old["shapes"]), Counter(new["shapes"])
            for shape in sorted(old_shapes - new_shapes, key=repr):
                report(f"pin {name}: port {index} shape {text(shape)} in base only")
            for shape in sorted(new_shapes - old_shapes, key=repr):
                report(f"pin {name}: port {index} shape {text(shape)} in final only")


def compare_macros(base, final, report):
    fields = ("master", "status", "location", "orient", "halo", "routehalo")
    for name in sorted(set(base["macros"]) | set(final["macros"])):
        if name not in final["macros"]:
            other = final["others"].get(name)
            report(f"macro {name}: in base only" + (f", final has it as {other}" if other else ""))
        elif name not in base["macros"]:
            other = base["others"].get(name)
            report(f"macro {name}: in final only" + (f", base has it as {other}" if other else ""))
        else:
            compare_fields(f"macro {name}", base["macros"][name], final["macros"][name], fields, report)


def compare_grid(base, final, examples, report):
    counts = {"base": 0, "final": 0}
    for name in sorted(set(base["grid"]) | set(final["grid"])):
        if name not in final["grid"]:
            report(f"grid {name}: in base only, {len(base['grid'][name]['wires'])} wire segments")
            continue
        if name not in base["grid"]:
            report(f"grid {name}: in final only, {len(final['grid'][name]['wires'])} wire segments")
            continue
        first, second = base["grid"][name], final["grid"][name]
        counts["base"] += len(first["wires"])
        counts["final"] += len(second["wires"])
        compare_fields(f"grid {name}", first, second, ("use",), report)
        for field in ("connections", "attributes"):
            if Counter(first[field]) != Counter(second[field]):
                report(f"grid {name}: {field} {groups_text(first[field])} in base, {groups_text(second[field])} in final")
        old, new = Counter(first["wires"]), Counter(second["wires"])
        only_base, only_final = old - new, new - old
        if only_base or only_final:
            report(f"grid {name}: {sum(only_base.values())} of {len(first['wires'])} wire segments in base only, "
                   f"{sum(only_final.values())} of {len(second['wires'])} in final only", 0)
        for side, extra in (("base", only_base), ("final", only_final)):
            listed = sorted(extra.elements(), key=repr)
            for index, segment in enumerate(listed):
                if index < examples:
                    report(f"grid {name}: {side} only: {segment_text(segment)}")
                else:
                    report(f"grid {name}: {len(listed) - examples} more in {side} only", len(listed) - examples)
                    break

    used = set()
    for design in (base, final):
        for net in design["grid"].values():
            for segment in net["wires"]:
                if segment[0] == "VIA":
                    used.add(segment[4])
                elif segment[0] not in ("RECT", "POLYGON"):
                    used.update(element[1] for element in segment[5] if element[0] == "VIA")
    for via in sorted(used):
        first, second = base["vias"].get(via), final["vias"].get(via)
        if first != second:
            report(f"grid via {via}: defined as {text(first)} in base, {text(second)} in final")
    lef_vias = sorted(via for via in used if via not in base["vias"] and via not in final["vias"])
    return counts, used, lef_vias


# Digest of one DEF's frozen floorplan, on the same items that the comparison reads

def frozen_items(design):
    pins = {}
    for name, pin in design["pins"].items():
        fields = {key: value for key, value in pin.items() if key not in ("net", "ports")}
        ports = [(port["placement"], sorted(port["shapes"], key=repr)) for port in pin["ports"]]
        pins[name] = (sorted(fields.items()), ports)
    macro_fields = ("master", "status", "location", "orient", "halo", "routehalo")
    macros = {name: tuple(component[field] for field in macro_fields)
              for name, component in design["macros"].items()}
    grid = {}
    used = set()
    for name, net in design["grid"].items():
        grid[name] = (net["use"], sorted(net["connections"], key=repr), sorted(net["attributes"], key=repr),
                      sorted(net["wires"], key=repr))
        for segment in net["wires"]:
            if segment[0] == "VIA":
                used.add(segment[4])
            elif segment[0] not in ("RECT", "POLYGON"):
                used.update(element[1] for element in segment[5] if element[0] == "VIA")
    vias = {via: design["vias"].get(via) for via in used}
    return (design["name"], design["units"], design["die"], sorted(pins.items()), sorted(macros.items()),
            sorted(grid.items()), sorted(vias.items(), key=repr))


def frozen_digest(design):
    return hashlib.sha256(repr(frozen_items(design)).encode()).hexdigest()


class Report:
    def __init__(self):
        self.groups = Counter()
        self.group = None

    def __call__(self, message, weight=1):
        print(message)
        self.groups[self.group] += weight


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"DEF COMPARE FAIL: {message}")
        sys.exit(1)


def main():
    parser = Parser(description="Compares the frozen floorplan of two routed DEFs, or prints its digest.")
    parser.add_argument("base")
    parser.add_argument("final", nargs="?")
    parser.add_argument("--digest", action="store_true",
                        help="print the SHA-256 of the base DEF's outline, pins, macros and grid, and compare none")
    parser.add_argument("--macro-master", action="append", default=None,
                        help="master of a block macro, repeatable or comma separated (default fakeram_256x64)")
    parser.add_argument("--examples", type=int, default=10, help="grid segments listed per net and side")
    arguments = parser.parse_args()
    masters = set()
    for option in arguments.macro_master or ["fakeram_256x64"]:
        masters.update(name for name in option.split(",") if name)

    if arguments.digest == (arguments.final is not None):
        parser.error("give two DEFs to compare, or one with --digest")
    paths = [arguments.base] if arguments.digest else [arguments.base, arguments.final]

    designs = []
    problems = []
    for path in paths:
        try:
            designs.append(read_def(path, masters))
        except DefError as error:
            problems.append(str(error))
        except (OSError, UnicodeDecodeError) as error:
            problems.append(f"cannot read {path}: {error}")
        except Exception as error:
            problems.append(f"crash while reading {path}: {type(error).__name__}: {error}")
    if problems:
        for problem in problems:
            print(f"def compare: {problem}")
        print(f"DEF COMPARE FAIL: {plural(len(problems), 'DEF')} could not be read")
        sys.exit(1)
    if arguments.digest:
        print(f"{frozen_digest(designs[0])}  {arguments.base}")
        return
    base, final = designs

    report = Report()
    report.group = "outline"
    for field in ("name", "units", "die"):
        if base[field] != final[field]:
            report(f"outline: {field} {text(base[field])} in base, {text(final[field])} in final")
    report.group = "pins"
    compare_pins(base["pins"], final["pins"], report)
    report.group = "macros"
    compare_macros(base, final, report)
    report.group = "grid"
    counts, used, lef_vias = compare_grid(base, final, arguments.examples, report)

    print(f"pins: {len(base['pins'])} in base, {len(final['pins'])} in final, {plural(report.groups['pins'], 'difference')}")
    print(f"macros: {len(base['macros'])} in base, {len(final['macros'])} in final "
          f"(masters {', '.join(sorted(masters))}), {plural(report.groups['macros'], 'difference')}")
    signal = sorted(set(base["signal_nets"]) | set(final["signal_nets"]))
    print(f"grid: nets {', '.join(sorted(base['grid']))} in base and {', '.join(sorted(final['grid']))} in final, "
          f"{counts['base']} and {counts['final']} wire segments, {len(used)} vias, {plural(report.groups['grid'], 'difference')}"
          + (f", signal special nets not compared: {len(signal)}" if signal else ""))
    if lef_vias:
        print(f"grid: {len(lef_vias)} vias come from the LEF and are compared by name only: {', '.join(lef_vias)}")
    print(f"outline: units {base['units']} and {final['units']}, die {text(base['die'])} and {text(final['die'])}, "
          f"{plural(report.groups['outline'], 'difference')}")
    total = sum(report.groups.values())
    if total:
        print(f"DEF COMPARE FAIL: {plural(total, 'difference')}")
        sys.exit(1)
    print("DEF COMPARE PASS")


if __name__ == "__main__":
    main()
