# ============================================================================
# def_text.py
# Outline, rows and pins read from a DEF
# ============================================================================

import hashlib
import re
from dataclasses import dataclass

# Each orientation as a map of an offset (x, y) about the placement point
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


@dataclass
class Die:
    design: str
    dbu: int
    points: list
    box: tuple
    site: str


@dataclass
class Pin:
    name: str
    direction: str
    use: str
    layer: str
    box: tuple


def layout_id(path):
    """The DEF's file name and the head of its SHA-256, which name the layout."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return f"{path.rsplit('/', 1)[-1]}, sha256 {digest.hexdigest()[:16]}"


def read_die(path):
    design, dbu, points, site = None, None, None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            elif words[0] == "ROW" and site is None:
                site = words[2]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                break
    if None in (design, dbu, points):
        raise ValueError(f"{path}: no DESIGN, UNITS or DIEAREA before the components")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return Die(design, dbu, points, (min(xs), min(ys), max(xs), max(ys)), site)


def read_pins(path):
    """Every pin shape of the PINS section, in absolute DEF units."""
    text = []
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if inside:
                text.append(line)
    pins = []
    for statement in " ".join(text).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-":
            continue
        name, direction, use = words[1], "INPUT", "SIGNAL"
        shapes, port = [], []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                direction = words[index + 1]
            elif word == "USE":
                use = words[index + 1]
            elif word == "PORT":
                shapes.extend(port)
                port = []
            elif word == "LAYER":
                layer = words[index + 1]
                corners = [int(value) for value in words[index + 2:index + 6]]
                port.append([layer, corners, None])
                index += 5
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 3]
                for shape in port:
                    shape[2] = (x, y, orientation)
                index += 3
            index += 1
        shapes.extend(port)
        for layer, (x0, y0, x1, y1), place in shapes:
            if place is None:
                continue
            x, y, orientation = place
            turn = ORIENTATIONS[orientation]
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = [x + dx for dx, _ in corners]
            ys = [y + dy for _, dy in corners]
            pins.append(Pin(name, direction, use, layer, (min(xs), min(ys), max(xs), max(ys))))
    return pins


def vertical_layers(tech_lef):
    """Routing layers whose preferred direction in the technology LEF is vertical."""
    found, layer = set(), None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["DIRECTION", "VERTICAL"] and layer:
                found.add(layer)
    return found
