# ----------------------------------------------------------------------
# lef_shapes.py   LEF reading and rectangle arithmetic for the abstract
# ----------------------------------------------------------------------
import re

# Rectangles are (x0, y0, x1, y1) tuples in database units


def to_units(text, units):
    return int(round(float(text) * units))


def to_microns(value, units):
    return ("%.4f" % (value / units)).rstrip("0").rstrip(".")


# Routing layers in order, each with the largest spacing that it asks of a
# neighbour, which is the wide-metal spacing where the layer has a table
def read_clearances(tech_lef):
    layers = []
    clearances = {}
    layer = None
    routing = False
    table = False
    with open(tech_lef) as handle:
        for line in handle:
            fields = line.split("#")[0].replace(";", " ; ").split()
            if not fields:
                continue
            if fields[0] == "LAYER" and len(fields) == 2 and layer is None:
                layer, routing, table = fields[1], False, False
                continue
            if layer is None:
                continue
            if fields[0] == "END" and len(fields) >= 2 and fields[1] == layer:
                if routing:
                    layers.append(layer)
                layer = None
                continue
            if fields[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif fields[0] == "SPACINGTABLE":
                table = True
            elif fields[0] == "SPACING" and len(fields) >= 2 and not table:
                clearances[layer] = max(clearances.get(layer, 0.0), float(fields[1]))
            elif fields[0] == "WIDTH" and table:
                values = [float(value) for value in fields[2:] if re.match(r"^[\d.]+$", value)]
                if values:
                    clearances[layer] = max(clearances.get(layer, 0.0), max(values))
                if ";" in fields:
                    table = False
            elif fields[0] not in ("WIDTH", "PARALLELRUNLENGTH") and table:
                table = False
    return layers, {name: clearances.get(name, 0.0) for name in layers}


# The one macro of a block abstract, with each pin's and the obstructions'
# rectangles by layer
def read_macro(path):
    macro = {"name": None, "units": 1000, "size": None, "origin": (0, 0), "pins": {}, "obstructions": []}
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "DATABASE" and len(fields) >= 3:
                macro["units"] = int(float(fields[2]))
            elif keyword == "MACRO":
                macro["name"] = fields[1]
            elif keyword == "SIZE" and section is None:
                units = macro["units"]
                macro["size"] = (to_units(fields[1], units), to_units(fields[3], units))
            elif keyword == "ORIGIN" and section is None:
                units = macro["units"]
                macro["origin"] = (to_units(fields[1], units), to_units(fields[2], units))
            elif keyword == "PIN":
                section = "pin"
                pin = {"use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][fields[1]] = pin
            elif keyword == "USE" and section == "pin":
                pin["use"] = fields[1]
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = fields[1]
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER" and section in ("pin", "obs"):
                layer = fields[1]
            elif keyword == "RECT" and section in ("pin", "obs"):
                units = macro["units"]
                values = [value for value in fields[1:] if value != "MASK"]
                rect = tuple(to_units(value, units) for value in values[-4:])
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obstructions"].append((layer, rect))
            elif keyword == "END" and section == "pin" and len(fields) >= 2 and fields[1] in macro["pins"]:
                section = None
            elif keyword == "END" and section == "obs" and len(fields) == 1:
                section = None
    return macro


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def bloat(rect, amount, limit):
    return (max(rect[0] - amount, limit[0]), max(rect[1] - amount, limit[1]),
            min(rect[2] + amount, limit[2]), min(rect[3] + amount, limit[3]))


def _swap(rect):
    return (rect[1], rect[0], rect[3], rect[2])


# Cut into slabs along x at every hole edge, take the free spans of each
# slab in y, and join neighbouring slabs whose spans are equal
def _subtract_in_slabs(rect, holes):
    holes = [hole for hole in holes if overlaps(rect, hole)]
    edges = sorted({rect[0], rect[2]} | {max(rect[0], min(rect[2], x)) for hole in holes for x in (hole[0], hole[2])})
    pieces = []
    open_spans = {}
    for left, right in zip(edges, edges[1:]):
        cuts = sorted((max(hole[1], rect[1]), min(hole[3], rect[3])) for hole in holes if hole[0] < right and left < hole[2])
        spans = []
        bottom = rect[1]
        for low, high in cuts:
            if low > bottom:
                spans.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < rect[3]:
            spans.append((bottom, rect[3]))
        still_open = {}
        for span in spans:
            still_open[span] = open_spans.pop(span, left)
        for span, start in open_spans.items():
            pieces.append((start, span[0], left, span[1]))
        open_spans = still_open
    for span, start in open_spans.items():
        pieces.append((start, span[0], rect[2], span[1]))
    return pieces


# The rectangle less the holes, as few rectangles as either slab direction
# gives
def subtract(rect, holes):
    along_x = _subtract_in_slabs(rect, holes)
    along_y = [_swap(piece) for piece in _subtract_in_slabs(_swap(rect), [_swap(hole) for hole in holes])]
    return sorted(along_y if len(along_y) < len(along_x) else along_x)


def free_area(rect, holes):
    return sum(area(piece) for piece in subtract(rect, holes))
