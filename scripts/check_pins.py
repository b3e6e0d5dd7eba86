#!/usr/bin/env python3
# Pin and outline check against an abstract

import re
import sys
import time
from fractions import Fraction

USAGE = "usage: python3 scripts/check_pins.py REFERENCE.lef LAYOUT.def"
SHOWN_DIFFERENCES = 20
SUPPLY_USES = ("POWER", "GROUND")

# Map each DEF orientation about the pin location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.supply = False
        self.shapes = []

    def box(self):
        return (min(shape[1] for shape in self.shapes),
                min(shape[2] for shape in self.shapes),
                max(shape[3] for shape in self.shapes),
                max(shape[4] for shape in self.shapes))


TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')


def lef_tokens(path):
    with open(path) as lef:
        text = lef.read()
    line = 1
    last = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        if not match.group().startswith("#"):
            yield line, match.group()


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.line = 0

    def next(self, required=True):
        try:
            self.line, token = next(self.tokens)
        except StopIteration:
            if required:
                raise ParseError(f"{self.path}: unexpected end of file")
            return None
        return token

    def skip_statement(self, token):
        while token != ";":
            token = self.next()

    def skip_block(self, name):
        token = self.next()
        while True:
            if token == "END":
                token = self.next()
                if token == name:
                    return
            else:
                token = self.next()

    def number(self):
        token = self.next()
        try:
            return Fraction(token)
        except ValueError:
            raise ParseError(f"{self.path}:{self.line}: expected a number, found {token}")


def read_lef(path):
    reader = LefReader(path)
    database_units = None
    macros = {}

    # Walk the library statements
    token = reader.next(required=False)
    while token is not None:
        if token == "UNITS":
            token = reader.next()
            while token != "END":
                if token == "DATABASE":
                    reader.next()
                    database_units = reader.number()
                reader.skip_statement(token)
                token = reader.next()
            reader.next()
        elif token in ("PROPERTYDEFINITIONS", "SPACING"):
            reader.skip_block(token)
        elif token == "BEGINEXT":
            while token != "ENDEXT":
                token = reader.next()
        elif token in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            reader.skip_block(reader.next())
        elif token == "MACRO":
            name = reader.next()
            if name in macros:
                raise ParseError(f"{path}:{reader.line}: MACRO {name} given twice")
            macros[name] = read_lef_macro(reader, name)
        elif token == "END":
            if reader.next() == "LIBRARY":
                break
        else:
            reader.skip_statement(token)
        token = reader.next(required=False)

    if not macros:
        raise ParseError(f"{path}: no MACRO found")
    return database_units, macros


def read_lef_macro(reader, name):
    macro = {"size": None, "origin": (Fraction(0), Fraction(0)), "pins": {}, "line": reader.line}
    while True:
        token = reader.next()
        if token == "END":
            if reader.next() != name:
                raise ParseError(f"{reader.path}:{reader.line}: unexpected END in MACRO {name}")
            break
        elif token == "SIZE":
            width = reader.number()
            if reader.next() != "BY":
                raise ParseError(f"{reader.path}:{reader.line}: malformed SIZE")
            macro["size"] = (width, reader.number())
            reader.skip_statement(reader.next())
        elif token == "ORIGIN":
            macro["origin"] = (reader.number(), reader.number())
            reader.skip_statement(reader.next())
        elif token == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                raise ParseError(f"{reader.path}:{reader.line}: PIN {pin_name} given twice")
            macro["pins"][pin_name] = read_lef_pin(reader, pin_name)
        elif token in ("OBS", "DENSITY"):
            token = reader.next()
            while token != "END":
                reader.skip_statement(token)
                token = reader.next()
        else:
            reader.skip_statement(token)

    if macro["size"] is None:
        raise ParseError(f"{reader.path}: MACRO {name} has no SIZE")
    return macro


def read_lef_pin(reader, name):
    pin = Pin(name)
    start = reader.line
    while True:
        token = reader.next()
        if token == "END":
            if reader.next() != name:
                raise ParseError(f"{reader.path}:{reader.line}: unexpected END in PIN {name}")
            break
        elif token == "USE":
            pin.supply = reader.next() in SUPPLY_USES
            reader.skip_statement(reader.next())
        elif token == "PORT":
            read_lef_port(reader, pin)
        else:
            reader.skip_statement(token)

    if not pin.shapes:
        raise ParseError(f"{reader.path}:{start}: PIN {name} has no RECT")
    return pin


def read_lef_port(reader, pin):
    layer = None
    while True:
        token = reader.next()
        if token == "END":
            return
        elif token == "LAYER":
            layer = reader.next()
            reader.skip_statement(reader.next())
        elif token == "RECT":
            corners = []
            token = reader.next()
            if token == "MASK":
                reader.next()
                token = reader.next()
            while token != ";":
                try:
                    corners.append(Fraction(token))
                except ValueError:
                    raise ParseError(f"{reader.path}:{reader.line}: PIN {pin.name} has an unsupported RECT ({token})")
                token = reader.next()
            if len(corners) != 4 or layer is None:
                raise ParseError(f"{reader.path}:{reader.line}: PIN {pin.name} has a malformed RECT")
            pin.shapes.append(normal_shape(layer, *corners))
        elif token in ("CLASS", "WIDTH"):
            reader.skip_statement(token)
        else:
            raise ParseError(f"{reader.path}:{reader.line}: PIN {pin.name} has an unsupported {token} in PORT")


def normal_shape(layer, x1, y1, x2, y2):
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_def(path):
    layout = {"design": None, "units": None, "die": None, "pins": {}, "declared": None}
    statement = []
    section = None
    pin_start = 0

    # Read the header and PINS only
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if section == "skip":
                if line.startswith("END "):
                    section = None
                continue
            if section is None and not statement:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] in ("COMPONENTS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                                "BLOCKAGES", "FILLS", "STYLES", "PROPERTYDEFINITIONS",
                                "COMPONENTMASKSHIFT", "SLOTS", "SPECIALNETS", "NETS", "SCANCHAINS"):
                    section = "skip"
                    continue
                if words[0] == "PINS":
                    section = "pins"
                    layout["declared"] = int(words[1])
                    continue
            if section == "pins" and line.startswith("END PINS"):
                layout["end"] = number
                break

            for token in line.split():
                if not statement:
                    pin_start = number
                statement.append(token)
                if token != ";":
                    continue
                if section == "pins":
                    read_def_pin(path, pin_start, statement, layout)
                else:
                    read_def_header(path, pin_start, statement, layout)
                statement = []

    if "end" not in layout:
        raise ParseError(f"{path}: no complete PINS section found")
    if layout["units"] is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS before PINS")
    if layout["die"] is None:
        raise ParseError(f"{path}: no DIEAREA before PINS")
    if not layout["pins"]:
        raise ParseError(f"{path}: no pins found")
    if layout["declared"] != len(layout["pins"]):
        raise ParseError(f"{path}: PINS declares {layout['declared']} pins, {len(layout['pins'])} found")
    return layout


def read_def_header(path, line, words, layout):
    if words[0] == "DESIGN":
        layout["design"] = words[1]
    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        layout["units"] = int(words[3])
    elif words[0] == "DIEAREA":
        points = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
        xs, ys = points[0::2], points[1::2]
        if len(points) not in (4, 8) or len(xs) != len(ys):
            raise ParseError(f"{path}:{line}: DIEAREA is not a rectangle")
        # Accept a four-point polygon only when it is a rectangle
        if len(points) == 8 and (len(set(xs)) != 2 or len(set(ys)) != 2
                                 or len(set(zip(xs, ys))) != 4):
            raise ParseError(f"{path}:{line}: DIEAREA is not a rectangle")
        layout["die"] = (min(xs), min(ys), max(xs), max(ys))


def read_def_pin(path, line, words, layout):
    where = f"{path}:{line}"
    if words[0] != "-" or len(words) < 3:
        raise ParseError(f"{where}: malformed pin statement")
    pin = Pin(words[1])
    if pin.name in layout["pins"]:
        raise ParseError(f"{where}: pin {pin.name} given twice")
    ports = [{"shapes": [], "place": None}]
    index = 2

    # Walk the pin options
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1]
        index += 2
        if keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword == "SPECIAL":
            pin.supply = True
        elif keyword == "USE":
            pin.supply = pin.supply or words[index] in SUPPLY_USES
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            try:
                x1, y1, x2, y2 = (int(words[index + offset]) for offset in (1, 2, 5, 6))
                if [words[index + offset] for offset in (0, 3, 4, 7)] != ["(", ")", "(", ")"]:
                    raise ValueError
            except (ValueError, IndexError):
                raise ParseError(f"{where}: pin {pin.name} has a malformed LAYER shape")
            ports[-1]["shapes"].append((layer, x1, y1, x2, y2))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            try:
                x, y = int(words[index + 1]), int(words[index + 2])
                orientation = words[index + 4]
                if words[index] != "(" or words[index + 3] != ")":
                    raise ValueError
            except (ValueError, IndexError):
                raise ParseError(f"{where}: pin {pin.name} has a malformed {keyword}")
            if orientation not in ORIENTATIONS:
                raise ParseError(f"{where}: pin {pin.name} has orientation {orientation}")
            ports[-1]["place"] = (x, y, orientation)
            index += 5
        elif keyword in ("POLYGON", "VIA"):
            raise ParseError(f"{where}: pin {pin.name} has an unsupported {keyword} shape")

    # Place every port shape on the die
    die_x, die_y = layout["die"][:2] if layout["die"] else (0, 0)
    for port in ports:
        if not port["shapes"]:
            raise ParseError(f"{where}: pin {pin.name} has a port without shapes")
        if port["place"] is None:
            raise ParseError(f"{where}: pin {pin.name} is not placed")
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin.shapes.append(normal_shape(layer, ax + x - die_x, ay + y - die_y,
                                           bx + x - die_x, by + y - die_y))
    layout["pins"][pin.name] = pin


def microns(value, units):
    text = f"{float(Fraction(value) / units):.6f}".rstrip("0")
    whole, _, fraction = text.partition(".")
    return f"{whole}.{fraction.ljust(3, '0')}"


def format_shape(shape, units):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({microns(x1, units)} {microns(y1, units)}) ({microns(x2, units)} {microns(y2, units)})"


def edge_orders(pins, width, height):
    edges = {"left": [], "right": [], "bottom": [], "top": [], "inside": []}
    for pin in pins.values():
        if pin.supply:
            continue
        x1, y1, x2, y2 = pin.box()
        if x1 == 0:
            edges["left"].append((y1 + y2, pin.name))
        elif x2 == width:
            edges["right"].append((y1 + y2, pin.name))
        elif y1 == 0:
            edges["bottom"].append((x1 + x2, pin.name))
        elif y2 == height:
            edges["top"].append((x1 + x2, pin.name))
        else:
            edges["inside"].append((x1 + x2 + y1 + y2, pin.name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def compare(macro, layout):
    units = layout["units"]
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    differences = []

    # Compare the outline
    size = tuple(value * units for value in macro["size"])
    if size != (width, height):
        differences.append(f"outline: layout {microns(width, units)} x {microns(height, units)} um, "
                           f"reference {microns(size[0], units)} x {microns(size[1], units)} um")

    # Compare the pin names
    reference = macro["pins"]
    layout_pins = layout["pins"]
    for name in sorted(set(reference) - set(layout_pins)):
        differences.append(f"pin {name}: missing from the layout")
    for name in sorted(set(layout_pins) - set(reference)):
        differences.append(f"pin {name}: not in the reference")

    # Bring reference shapes to layout database units
    origin_x, origin_y = macro["origin"]
    scaled = {}
    for name, pin in reference.items():
        copy = Pin(name)
        copy.supply = pin.supply
        copy.shapes = [(layer, (x1 + origin_x) * units, (y1 + origin_y) * units,
                        (x2 + origin_x) * units, (y2 + origin_y) * units)
                       for layer, x1, y1, x2, y2 in pin.shapes]
        scaled[name] = copy

    # Compare supply class, layers and shapes
    for name in sorted(set(reference) & set(layout_pins)):
        expected, found = scaled[name], layout_pins[name]
        if expected.supply != found.supply:
            differences.append(f"pin {name}: supply pin in one view only")
        expected_shapes, found_shapes = sorted(expected.shapes), sorted(found.shapes)
        if expected_shapes == found_shapes:
            continue
        if len(expected_shapes) != len(found_shapes):
            differences.append(f"pin {name}: {len(found_shapes)} shapes in the layout, "
                               f"{len(expected_shapes)} in the reference")
            continue
        for want, have in zip(expected_shapes, found_shapes):
            if want != have:
                differences.append(f"pin {name}: layout {format_shape(have, units)}, "
                                   f"reference {format_shape(want, units)} um")
                break

    # Compare the pin order along each edge
    expected_order = edge_orders(scaled, size[0], size[1])
    found_order = edge_orders(layout_pins, width, height)
    for edge in expected_order:
        want, have = expected_order[edge], found_order[edge]
        if want == have:
            continue
        position = next((index for index, (a, b) in enumerate(zip(want, have)) if a != b),
                        min(len(want), len(have)))
        label = "interior order" if edge == "inside" else f"{edge} edge order"
        differences.append(f"{label}: {len(have)} pins in the layout, {len(want)} in the reference, "
                           f"first difference at position {position + 1} "
                           f"(layout {have[position] if position < len(have) else 'none'}, "
                           f"reference {want[position] if position < len(want) else 'none'})")
    return differences, expected_order


def main():
    if len(sys.argv) != 3:
        print(USAGE, file=sys.stderr)
        return 2
    lef_path, def_path = sys.argv[1:]
    start = time.monotonic()

    # Read both views
    try:
        print(f"check_pins: reading {lef_path}")
        reference_units, macros = read_lef(lef_path)
        print(f"check_pins: reading {def_path} up to END PINS")
        layout = read_def(def_path)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"check_pins: cannot parse: {error}", file=sys.stderr)
        return 2

    # Pick the macro of the layout's design
    if layout["design"] in macros:
        macro_name = layout["design"]
    elif len(macros) == 1:
        macro_name = next(iter(macros))
    else:
        print(f"check_pins: cannot parse: no MACRO {layout['design']} in {lef_path}", file=sys.stderr)
        return 2
    macro = macros[macro_name]
    units = layout["units"]
    die = layout["die"]
    print(f"check_pins: reference MACRO {macro_name}, {len(macro['pins'])} pins, "
          f"database units {reference_units} per um")
    print(f"check_pins: layout DESIGN {layout['design']}, {len(layout['pins'])} pins, "
          f"{units} units per um, read through line {layout['end']}")

    differences, order = compare(macro, layout)
    if layout["design"] != macro_name:
        differences.insert(0, f"design name: layout {layout['design']}, reference {macro_name}")
    supplies = sorted(name for name, pin in macro["pins"].items() if pin.supply)
    print(f"check_pins: supply pins {' '.join(supplies) or 'none'} compared by shape set, outside the edge order")
    print("check_pins: reference signal pins per edge " +
          ", ".join(f"{edge} {len(names)}" for edge, names in order.items()))
    print(f"check_pins: compared in {time.monotonic() - start:.2f} s")

    # Report the result
    outline = f"outline {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um"
    if differences:
        for line in differences[:SHOWN_DIFFERENCES]:
            print(f"check_pins: DIFFERENCE {line}")
        if len(differences) > SHOWN_DIFFERENCES:
            print(f"check_pins: {len(differences) - SHOWN_DIFFERENCES} more differences not shown")
        print(f"check_pins: {len(layout['pins'])} pins, {outline}: {len(differences)} differences")
        return 1
    print(f"check_pins: {len(layout['pins'])} pins, {outline}: all equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
