#!/usr/bin/env python3
"""Rysy-PCE: fails unless a block's LEF has another's outline and pins, pin by pin and in the same order."""
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

# pin statements that don't bear on where the block is placed and wired
UNCOMPARED = re.compile(r"ANTENNA\w*|TAPERRULE|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY|MUSTJOIN|PROPERTY")
PORT_STATEMENTS = ("LAYER", "RECT", "POLYGON", "VIA", "CLASS", "WIDTH", "PATH")


class LefError(Exception):
    pass


def statements(text):
    """(line, words) of every statement, a block's opening and closing words counted as one."""
    words = []
    start = None
    for index, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            if start is None:
                start = index
            if word == ";":
                yield start, words
                words, start = [], None
                continue
            words.append(word)
            if words[0] in ("PIN", "MACRO") and len(words) == 2 or words == ["PORT"] or words == ["OBS"] \
                    or words[0] == "END" and len(words) == 2 or words == ["UNITS"]:
                yield start, words
                words, start = [], None
        # a bare END closes PORT, OBS and UNITS blocks on its own line
        if words == ["END"]:
            yield start, words
            words, start = [], None
    if words:
        raise LefError(f"line {start}: statement not ended: {' '.join(words[:6])}")


def number(line, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"line {line}: {word} is not a number")


def values(line, words):
    """A statement's words, its numbers as decimals so that 125.01 and 125.010 are equal."""
    return tuple(number(line, word) if re.fullmatch(r"-?[\d.]+", word) else word for word in words)


def read_lef(path):
    """{name, outline, pins} of the file's one macro."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LefError(str(error))
    macros = []
    items = iter(statements(text))
    for line, words in items:
        if words[0] != "MACRO":
            continue
        macro = {"name": words[1], "outline": {}, "pins": []}
        macros.append(macro)
        for line, words in items:
            if words == ["END", macro["name"]]:
                break
            if words[0] == "PIN":
                macro["pins"].append(read_pin(words[1], items))
            elif words == ["OBS"]:
                for line, words in items:
                    if words == ["END"]:
                        break
            elif words[0] in ("SIZE", "ORIGIN", "FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                macro["outline"][words[0]] = values(line, words[1:])
            elif words[0] != "PROPERTY":
                raise LefError(f"line {line}: unparsed statement in MACRO {macro['name']}: {' '.join(words[:6])}")
        else:
            raise LefError(f"MACRO {macro['name']} not ended")
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, one expected")
    macros[0]["outline"].setdefault("ORIGIN", (Decimal(0), Decimal(0)))
    return macros[0]


def read_pin(name, items):
    pin = {"name": name, "DIRECTION": None, "USE": "SIGNAL", "SHAPE": None, "ports": []}
    for line, words in items:
        if words == ["END", name]:
            return pin
        if words[0] in ("DIRECTION", "USE", "SHAPE"):
            pin[words[0]] = " ".join(words[1:])
        elif words == ["PORT"]:
            shapes = []
            layer = None
            for line, words in items:
                if words == ["END"]:
                    break
                if words[0] not in PORT_STATEMENTS:
                    raise LefError(f"line {line}: unparsed statement in PIN {name}: {' '.join(words[:6])}")
                if words[0] == "LAYER":
                    layer = words[1]
                else:
                    shapes.append((layer, *values(line, words)))
            pin["ports"].append(shapes)
        elif not UNCOMPARED.fullmatch(words[0]):
            raise LefError(f"line {line}: unparsed statement in PIN {name}: {' '.join(words[:6])}")
    raise LefError(f"PIN {name} not ended")


class Report:
    def __init__(self, design, reference):
        self.design = design
        self.reference = reference
        self.failed = 0

    def item(self, name, ok, detail=""):
        print(f"{self.design} {name} as {self.reference}'s: {'PASS' if ok else 'FAIL'}{' (' + detail + ')' if detail else ''}")
        self.failed += not ok


def text(words):
    return " ".join(f"{word.normalize():f}" if isinstance(word, Decimal) else word for word in words)


def compare(report, reference, block):
    report.item("LEF macro name", block["name"] == reference["name"], block["name"])
    differ = [f"{key} {text(block['outline'].get(key, ()))} against {text(reference['outline'].get(key, ()))}"
              for key in sorted(set(reference["outline"]) | set(block["outline"]))
              if block["outline"].get(key) != reference["outline"].get(key)]
    size = text(reference["outline"].get("SIZE", ()))
    report.item("LEF outline", not differ and "SIZE" in reference["outline"], "; ".join(differ[:3]) or size)

    names = [pin["name"] for pin in block["pins"]]
    reference_names = [pin["name"] for pin in reference["pins"]]
    missing = [name for name in reference_names if name not in names]
    extra = [name for name in names if name not in reference_names]
    if missing or extra:
        detail = (f"missing {' '.join(missing[:5])}" if missing else "") + ("; " if missing and extra else "") \
            + (f"not in the reference {' '.join(extra[:5])}" if extra else "")
    elif names != reference_names:
        index = next(index for index, (name, other) in enumerate(zip(names, reference_names)) if name != other)
        detail = f"pin {index + 1} is {names[index]}, not {reference_names[index]}"
    else:
        detail = f"{len(names)} pins"
    report.item("LEF pin names and order", names == reference_names and bool(names), detail)

    pins = {pin["name"]: pin for pin in block["pins"]}
    common = [pin for pin in reference["pins"] if pin["name"] in pins]
    wrong = [f"{pin['name']} {pins[pin['name']][key]} against {pin[key]}"
             for pin in common for key in ("DIRECTION", "USE", "SHAPE") if pins[pin["name"]][key] != pin[key]]
    report.item("LEF pin directions and uses", not wrong, f"{len(wrong)} differ, {'; '.join(wrong[:3])}" if wrong else "")

    moved = [pin["name"] for pin in common if pins[pin["name"]]["ports"] != pin["ports"]]
    shapes = sum(len(port) for pin in common for port in pin["ports"])
    layers = sorted({shape[0] for pin in common for port in pin["ports"] for shape in port if shape[0]})
    if moved:
        first = next(pin for pin in common if pin["name"] == moved[0])
        detail = (f"{len(moved)} of {len(common)} pins differ: {' '.join(moved[:5])}; {moved[0]} "
                  f"{describe(pins[moved[0]]['ports'])} against {describe(first['ports'])}")
    else:
        detail = f"{shapes} shapes on {' '.join(layers)}"
    report.item("LEF pin layers and shapes", not moved and shapes > 0, detail)


def describe(ports):
    return ", ".join(f"{shape[0]} {text(shape[1:])}" for port in ports for shape in port)[:120] or "no shapes"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("reference", help="the LEF whose pins must be matched")
parser.add_argument("lef")
parser.add_argument("--name", default="the reference", help="the reference's name in the report, a release for example")
args = parser.parse_args()

try:
    reference = read_lef(args.reference)
except LefError as error:
    print(f"error: {args.reference}: {error}")
    sys.exit(1)
try:
    block = read_lef(args.lef)
except LefError as error:
    print(f"error: {args.lef}: {error}")
    sys.exit(1)

report = Report(block["name"], args.name)
compare(report, reference, block)
print(f"{block['name']} against {args.name}: {report.failed} failed")
sys.exit(1 if report.failed else 0)
