import hashlib
import os
import re
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
METAL = re.compile(r"(Metal[1-5]|Via[1-4])\.")

# a layer's digest sums, over every shape of the flattened layer and modulo a prime, a hash of the
# shape's outline times X^x Y^y at its lower left corner. Moving a cell multiplies its sum by X^dx Y^dy,
# so each cell is summed once for each orientation it is placed in, and the top sum equals the flat one.
PRIME = 2 ** 127 - 1
X = int.from_bytes(hashlib.sha256(b"x").digest(), "big") % PRIME
Y = int.from_bytes(hashlib.sha256(b"y").digest(), "big") % PRIME

# klayout's orientation codes 0 to 7
ORIENTATIONS = [db.Trans(code, False, 0, 0) if code < 4 else db.Trans(code - 4, True, 0, 0) for code in range(8)]


def layer_names():
    path = Path(os.environ["PDK_ROOT"]) / LAYER_PROPERTIES
    names = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)", node.findtext("source") or "")
        if match and node.findtext("name"):
            names[(int(match.group(1)), int(match.group(2)))] = node.findtext("name")
    return names


def metal_numbers(names):
    """GDS layer numbers of Metal1 to Metal5 and Via1 to Via4; every datatype on them counts."""
    return {layer for (layer, _), name in names.items() if METAL.match(name)}


def label(layer, names):
    return f"{layer[0]}/{layer[1]} {names.get(layer, 'unnamed')}"


POWERS = ({}, {})


def shift(x, y):
    """X^x Y^y, with the powers kept because cells stand on few distinct rows and sites."""
    factors = []
    for base, powers, exponent in ((X, POWERS[0], x), (Y, POWERS[1], y)):
        if exponent not in powers:
            powers[exponent] = pow(base, exponent, PRIME)
        factors.append(powers[exponent])
    return factors[0] * factors[1] % PRIME


def series(ratio, count):
    if ratio == 1:
        return count % PRIME
    return (pow(ratio, count, PRIME) - 1) * pow(ratio - 1, -1, PRIME) % PRIME


def outline_hash(text):
    return int.from_bytes(hashlib.blake2b(text.encode(), digest_size=16).digest(), "big") % PRIME


def contour(points):
    """Points from the lowest left one, clockwise, so that any start and direction give one text."""
    start = points.index(min(points))
    points = points[start:] + points[:start]
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if area > 0:
        points = points[:1] + points[1:][::-1]
    return " ".join(f"{x},{y}" for x, y in points)


def shape_term(shape, orientation):
    if shape.is_text():
        text = shape.text.transformed(orientation)
        return outline_hash("text " + text.string) * shift(text.x, text.y) % PRIME
    polygon = None
    if shape.is_box():
        box = shape.box
    else:
        polygon = shape.polygon
        if polygon is None:
            raise ValueError(f"shape {shape} has no outline")
        box = polygon.bbox() if polygon.is_box() else None

    # rectangles, which most wires are, without walking their points
    if box is not None:
        box = box.transformed(orientation)
        outline = f"0,0 0,{box.height()} {box.width()},{box.height()} {box.width()},0"
        return outline_hash(outline) * shift(box.left, box.bottom) % PRIME

    polygon = polygon.transformed(orientation)
    left, bottom = polygon.bbox().left, polygon.bbox().bottom
    hull = [(point.x - left, point.y - bottom) for point in polygon.each_point_hull()]
    holes = sorted(contour([(point.x - left, point.y - bottom) for point in polygon.each_point_hole(index)])
                   for index in range(polygon.holes()))
    outline = " | ".join([contour(hull)] + holes)
    return outline_hash(outline) * shift(left, bottom) % PRIME


class LayerDigests:
    """Digests of every layer of one GDS, independent of record dates, cell names and order, and hierarchy."""

    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(str(path))
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells")
        self.top = tops[0].cell_index()
        self.placements = {}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers.setdefault((info.layer, info.datatype), []).append(index)

    def children(self, cell, code):
        """Placements of a cell's children in one orientation of the cell: weight and count by child and orientation."""
        key = (cell, code)
        if key in self.placements:
            return self.placements[key]
        orientation = ORIENTATIONS[code]
        found = {}
        for instance in self.layout.cell(cell).each_inst():
            array = instance.cell_inst
            if array.is_complex():
                raise ValueError(f"{self.layout.cell(cell).name} places {instance.cell.name} scaled or at an angle")
            placed = orientation * array.trans if code else array.trans
            displacement = placed.disp
            weight = shift(displacement.x, displacement.y)
            count = 1
            if array.is_regular_array():
                for step, steps in ((array.a, array.na), (array.b, array.nb)):
                    step = orientation * step
                    weight = weight * series(shift(step.x, step.y), steps) % PRIME
                    count *= steps
            entry = found.setdefault((array.cell_index, placed.rot), [0, 0])
            entry[0] = (entry[0] + weight) % PRIME
            entry[1] += count
        self.placements[key] = found
        return found

    def digest(self, layer):
        """Sum and number of shapes of the flattened layer, or None when it holds none."""
        indexes = self.layers.get(layer, [])
        memo = {}

        def cell_sum(cell, code):
            key = (cell, code)
            if key in memo:
                return memo[key]
            total, count = 0, 0
            for index in indexes:
                for shape in self.layout.cell(cell).shapes(index).each():
                    total += shape_term(shape, ORIENTATIONS[code])
                    count += 1
            for (child, child_code), (weight, placed) in self.children(cell, code).items():
                child_total, child_count = cell_sum(child, child_code)
                total += weight * child_total
                count += placed * child_count
            memo[key] = (total % PRIME, count)
            return memo[key]

        total, count = cell_sum(self.top, 0)
        if count == 0:
            return None
        return f"{total:032x}", count
