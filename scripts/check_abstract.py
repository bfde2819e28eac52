"""Check a block's abstract LEF against its GDS and the hand-off rules.

The abstract must leave the keep-out corner free of every shape, pin and
obstruction alike, on every layer; describe the outline without that corner
as OVERLAP obstructions, last in OBS; close each layer named with --closed
over the whole outline outside the corner, but for a gap round each pin of
that layer no wider than the layer's minimum spacing; on each layer named
with --grid, obstruct exactly the layout's own shapes of that layer and
nothing more; and obstruct every layout shape of a closed layer that is not a
pin. Every line of the LEF must be understood, or the check fails.
"""

import argparse
import re
import sys

import klayout.db as db

# The minimum spacing of each layer in sky130hd's technology LEF, the widest gap
# that an obstruction may leave round a pin of its own layer
PIN_GAPS = "li1:0.17,met1:0.14,met2:0.14,met3:0.3,met4:0.3,met5:1.6"

# Drawing layers of sky130 by LEF name (GDS layer, datatype)
GDS_LAYERS = {
    "li1": (67, 20),
    "met1": (68, 20),
    "met2": (69, 20),
    "met3": (70, 20),
    "met4": (71, 20),
    "met5": (72, 20),
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef", help="abstract LEF of the block")
parser.add_argument("gds", help="the block's GDS, whose top cell the LEF describes")
parser.add_argument("--macro", default="htp_core")
parser.add_argument("--keepout", type=float, required=True,
                    help="side of the north-west keep-out corner in um")
parser.add_argument("--closed", default="li1,met1,met2,met3,met4",
                    help="layers closed over the outline outside the corner")
parser.add_argument("--grid", default="met5", help="layers obstructed by their drawn shapes only")
parser.add_argument("--pin-gap", default=PIN_GAPS,
                    help="widest gap in um that each layer's obstruction may leave round a pin of its own, "
                    "as layer:um pairs")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

DBU = 1000  # LEF coordinates in nm


class LefError(Exception):
    pass


def tokens(path):
    """Words of the LEF with their line numbers, comments dropped."""
    out = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                out.append((word, number))
    return out


class Parser:
    def __init__(self, words):
        self.words = words
        self.at = 0

    def peek(self):
        if self.at >= len(self.words):
            raise LefError("file ends inside a statement")
        return self.words[self.at][0]

    def take(self, expected=None):
        word, line = self.words[self.at] if self.at < len(self.words) else (None, "end")
        if word is None or (expected is not None and word != expected):
            raise LefError(f"line {line}: expected {expected or 'a word'}, found {word}")
        self.at += 1
        return word

    def line(self):
        return self.words[min(self.at, len(self.words) - 1)][1]

    def statement(self):
        """Words up to the next ';', which is taken."""
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            raise LefError(f"line {self.line()}: '{word}' is not a number")

    def geometry(self, shapes, closing, order=None):
        """LAYER, RECT and POLYGON statements of a PORT or OBS up to END."""
        layer = None
        while True:
            word = self.take()
            if word == "END":
                if closing:
                    self.take(closing)
                return
            if word == "LAYER":
                rest = self.statement()
                if not rest:
                    raise LefError(f"line {self.line()}: LAYER without a name")
                layer = rest[0]
                if order is not None:
                    order.append(layer)
                continue
            if word in ("RECT", "POLYGON"):
                rest = self.statement()
                if rest and rest[0] == "MASK":
                    rest = rest[2:]
                values = [round(self.number(value) * DBU) for value in rest]
                if layer is None:
                    raise LefError(f"line {self.line()}: {word} before any LAYER")
                if word == "RECT":
                    if len(values) != 4:
                        raise LefError(f"line {self.line()}: RECT needs four numbers")
                    shape = db.Polygon(db.Box(*values))
                else:
                    if len(values) < 6 or len(values) % 2:
                        raise LefError(f"line {self.line()}: POLYGON needs pairs of numbers")
                    shape = db.Polygon([db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)])
                shapes.setdefault(layer, []).append(shape)
                continue
            raise LefError(f"line {self.line()}: '{word}' is not understood in a PORT or OBS")


def parse(path, macro_name):
    words = tokens(path)
    p = Parser(words)
    macro = None
    while p.at < len(words):
        word = p.take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            p.statement()
        elif word == "UNITS":
            while p.peek() != "END":
                p.statement()
            p.take("END")
            p.take("UNITS")
        elif word == "MACRO":
            name = p.take()
            if macro is not None:
                raise LefError(f"line {p.line()}: a second MACRO {name}")
            macro = {"name": name, "pins": {}, "obs": {}, "obs_order": [], "size": None, "origin": (0.0, 0.0)}
            parse_macro(p, macro)
        elif word == "END":
            p.take("LIBRARY")
            if p.at != len(words):
                raise LefError(f"line {p.line()}: words after END LIBRARY")
        else:
            raise LefError(f"line {p.line()}: '{word}' is not understood at the top")
    if macro is None or macro["name"] != macro_name:
        raise LefError(f"no MACRO {macro_name}")
    if macro["size"] is None:
        raise LefError("the MACRO has no SIZE")
    return macro


def parse_macro(p, macro):
    while True:
        word = p.take()
        if word == "END":
            p.take(macro["name"])
            return
        if word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ"):
            p.statement()
        elif word == "ORIGIN":
            rest = p.statement()
            macro["origin"] = (p.number(rest[0]), p.number(rest[1]))
        elif word == "SIZE":
            rest = p.statement()
            if len(rest) != 3 or rest[1] != "BY":
                raise LefError(f"line {p.line()}: SIZE must read 'SIZE w BY h'")
            macro["size"] = (round(p.number(rest[0]) * DBU), round(p.number(rest[2]) * DBU))
        elif word == "PIN":
            name = p.take()
            shapes = macro["pins"].setdefault(name, {})
            while True:
                inner = p.take()
                if inner == "END":
                    p.take(name)
                    break
                if inner == "PORT":
                    if p.peek() == "CLASS":
                        p.take()
                        p.statement()
                    p.geometry(shapes, None)
                elif inner in ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                               "GROUNDSENSITIVITY", "TAPERRULE") or inner.startswith("ANTENNA"):
                    p.statement()
                else:
                    raise LefError(f"line {p.line()}: '{inner}' is not understood in PIN {name}")
        elif word == "OBS":
            p.geometry(macro["obs"], None, macro["obs_order"])
        else:
            raise LefError(f"line {p.line()}: '{word}' is not understood in MACRO {macro['name']}")


def region(polygons):
    result = db.Region()
    for polygon in polygons:
        result.insert(polygon)
    result.merge()
    return result


def describe(reg, limit=3):
    boxes = [polygon.bbox() for polygon in reg.each()][:limit]
    text = ", ".join(f"({b.left / DBU:g} {b.bottom / DBU:g} {b.right / DBU:g} {b.top / DBU:g})" for b in boxes)
    return f"{reg.count()} shapes, {reg.area() / DBU / DBU:.3f} um2, such as {text}"


results = []


def item(name, ok, detail):
    results.append((name, ok, detail))


try:
    macro = parse(arguments.lef, arguments.macro)
except (LefError, OSError) as error:
    with open(arguments.report, "w") as report:
        report.write(f"abstract check: cannot read {arguments.lef}: {error}\nabstract check: FAILED\n")
    print(f"abstract check: cannot read {arguments.lef}: {error}", file=sys.stderr)
    sys.exit(1)

width, height = macro["size"]
keepout = round(arguments.keepout * DBU)
outline = db.Region(db.Box(0, 0, width, height))
corner = db.Region(db.Box(0, height - keepout, keepout, height))
allowed = outline - corner
item("origin", macro["origin"] == (0.0, 0.0), f"ORIGIN {macro['origin'][0]:g} {macro['origin'][1]:g}")

# Shapes by layer, pins and obstructions apart
pins = {}
for name, shapes in macro["pins"].items():
    for layer, polygons in shapes.items():
        pins.setdefault(layer, []).extend(polygons)
pin_regions = {layer: region(polygons) for layer, polygons in pins.items()}
obs_regions = {layer: region(polygons) for layer, polygons in macro["obs"].items()}
item("pins", len(macro["pins"]) > 0, f"{len(macro['pins'])} pins")

# Nothing in the keep-out corner, on any layer
for kind, regions in (("pin", pin_regions), ("obstruction", obs_regions)):
    for layer in sorted(regions):
        inside = regions[layer] & corner
        item(f"corner {kind} {layer}", inside.is_empty(),
             "none" if inside.is_empty() else describe(inside))
        outside = regions[layer] - outline
        item(f"outline {kind} {layer}", outside.is_empty(),
             "inside" if outside.is_empty() else "beyond the outline: " + describe(outside))

# The outline without the corner as OVERLAP obstructions
overlap = obs_regions.get("OVERLAP", db.Region())
difference = overlap ^ allowed
item("overlap", not overlap.is_empty() and difference.is_empty(),
     "missing" if overlap.is_empty() else
     ("the outline without the corner" if difference.is_empty() else "differs: " + describe(difference)))
# OVERLAP last: a reader without that layer drops what follows it in OBS
order = macro["obs_order"]
after = order[order.index("OVERLAP") + 1:] if "OVERLAP" in order else []
item("overlap last", not after, "last in OBS" if not after else f"followed by {', '.join(after)}")

# The GDS's drawn shapes of each layer
layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.macro)
if top is None:
    item("gds", False, f"no cell {arguments.macro} in {arguments.gds}")
    top_ok = False
else:
    top_ok = True
    box = top.bbox()
    scale = layout.dbu * DBU
    item("gds outline", round(box.width() * scale) <= width and round(box.height() * scale) <= height,
         f"{box.width() * layout.dbu:g} x {box.height() * layout.dbu:g} um within SIZE")


def drawn(layer, where=None):
    """Drawn shapes of a layer in LEF units, within the region 'where' if given."""
    gds_layer = layout.find_layer(*GDS_LAYERS[layer])
    result = db.Region()
    if gds_layer is None:
        return result
    scale = layout.dbu * DBU
    if where is None or where.count() > 1000:
        boxes = [outline.bbox()]
    else:
        boxes = [polygon.bbox() for polygon in where.each()]
    for box in boxes:
        search = db.Box(round(box.left / scale), round(box.bottom / scale),
                        round(box.right / scale), round(box.top / scale))
        shapes = db.Region(top.begin_shapes_rec_overlapping(gds_layer, search))
        result += shapes.transformed(db.ICplxTrans(scale))
    result.merge()
    return result if where is None else result & where


gaps = {}
for pair in arguments.pin_gap.split(","):
    layer, value = pair.split(":")
    gaps[layer] = round(float(value) * DBU)
for layer in [name for name in arguments.closed.split(",") if name]:
    obstruction = obs_regions.get(layer, db.Region())
    own_pins = pin_regions.get(layer, db.Region())
    # Closed over the outline outside the corner, but for gaps round its pins
    open_area = allowed - obstruction - own_pins
    beyond = open_area - own_pins.sized(gaps.get(layer, 0))
    item(f"closed {layer}", beyond.is_empty(),
         "closed but for pin gaps" if beyond.is_empty() else "open away from pins: " + describe(beyond))
    # Every drawn shape of the layer is obstructed or a pin, or lies in a pin's gap
    if top_ok:
        uncovered = outline - obstruction
        shapes = drawn(layer, uncovered) - own_pins.sized(gaps.get(layer, 0))
        item(f"covers {layer}", shapes.is_empty(),
             "every drawn shape" if shapes.is_empty() else "drawn but not obstructed: " + describe(shapes))

for layer in [name for name in arguments.grid.split(",") if name]:
    obstruction = obs_regions.get(layer, db.Region())
    own_pins = pin_regions.get(layer, db.Region())
    if not top_ok:
        continue
    shapes = drawn(layer)
    extra = (obstruction + own_pins) - shapes
    item(f"grid {layer} only", not shapes.is_empty() and extra.is_empty(),
         "no drawn shapes" if shapes.is_empty() else
         ("no more than the drawn shapes" if extra.is_empty() else "beyond the drawn shapes: " + describe(extra)))
    missed = shapes - obstruction - own_pins.sized(gaps.get(layer, 0))
    item(f"grid {layer} covered", missed.is_empty(),
         f"{shapes.count()} drawn shapes obstructed" if missed.is_empty() else "not obstructed: " + describe(missed))

failed = [result for result in results if not result[1]]
with open(arguments.report, "w") as report:
    report.write(f"abstract check of {arguments.lef} against {arguments.gds}, keep-out {arguments.keepout:g} um\n")
    for name, ok, detail in results:
        report.write(f"{'PASS' if ok else 'FAIL'} {name}: {detail}\n")
    report.write(f"abstract check: {len(results) - len(failed)} passed, {len(failed)} failed\n")
print(f"abstract check: {len(results) - len(failed)} passed, {len(failed)} failed ({arguments.report})")
for name, ok, detail in failed[:20]:
    print(f"FAIL {name}: {detail}")
sys.exit(1 if failed else 0)
