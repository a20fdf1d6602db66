#!/usr/bin/env python3
# =============================================================================
# spare_picture.py: spare cells marked on a layout picture
# =============================================================================
"""Usage: spare_picture.py LAYOUT_PNG SPARE_LIST OUTPUT_PNG

The layout picture is dimmed, and each spare cluster is drawn on it as the
cells' boxes grown by a few pixels, so that a cluster shows at the picture's
scale. The spare list is the one that layout_picture.tcl writes beside the
layout picture. The exit status is 1 when it holds no spare cell, or when the
die's edges are not where its area puts them on the picture.
"""

import os
import sys

import klayout.lay as lay

DIM      = 0.55
GROW     = 3
FILL     = (255, 230, 0)
OUTLINE  = (0, 0, 0)
DARK     = 24
PROBE    = 3


# -----------------------------------------------------------------------------
# Spare list
# -----------------------------------------------------------------------------

def read_list(path):
    figures = {}
    spares = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("area", "die") and len(fields) == 5:
                figures[fields[0]] = [float(value) for value in fields[1:]]
            elif fields[0] == "width" and len(fields) == 2:
                figures["width"] = int(fields[1])
            elif fields[0] == "spare" and len(fields) == 6:
                spares.append((fields[1], [float(value) for value in fields[2:]]))
            else:
                raise SystemExit(f"{path}: line not understood: {line.strip()}")
    for key in ("area", "width", "die"):
        if key not in figures:
            raise SystemExit(f"{path}: no {key} line")
    return figures, spares


# -----------------------------------------------------------------------------
# Die to pixel mapping
# -----------------------------------------------------------------------------
# save_image scales the given area to the picture's width, with y running
# down from the area's top edge.

class Mapping:
    def __init__(self, area, width):
        self.left = area[0]
        self.top = area[3]
        self.scale = width / (area[2] - area[0])
        self.height = (area[3] - area[1]) * self.scale

    def x(self, microns):
        return (microns - self.left) * self.scale

    def y(self, microns):
        return (self.top - microns) * self.scale


def dark(pixel):
    return max((pixel >> 16) & 255, (pixel >> 8) & 255, pixel & 255) < DARK


def dark_share(picture, points):
    points = list(points)
    return sum(dark(picture.pixel(x, y)) for x, y in points) / len(points)


def check_die_edges(picture, mapping, die):
    """The margin outside the die is background and the die is drawn over.

    Pins cover part of the margin, so the outside is judged on all four
    sides together, and the inside on each side alone.
    """
    left, right = int(mapping.x(die[0])), int(mapping.x(die[2]))
    top, bottom = int(mapping.y(die[3])), int(mapping.y(die[1]))
    if left < PROBE or top < PROBE or right + PROBE >= picture.width() \
            or bottom + PROBE >= picture.height():
        return [f"die at pixels {left} to {right} and {top} to {bottom}, "
                f"no margin left in {picture.width()} x {picture.height()}"]
    across = range(left + (right - left) // 10, right - (right - left) // 10)
    down = range(top + (bottom - top) // 10, bottom - (bottom - top) // 10)
    sides = {
        "west":  lambda offset: ((left + offset, y) for y in down),
        "east":  lambda offset: ((right - offset, y) for y in down),
        "north": lambda offset: ((x, top + offset) for x in across),
        "south": lambda offset: ((x, bottom - offset) for x in across),
    }
    faults = []
    outside = []
    for side, line in sides.items():
        inside_share = dark_share(picture, line(PROBE))
        outside.append(dark_share(picture, line(-PROBE)))
        if inside_share > 0.1:
            faults.append(f"{side} edge: {inside_share:.0%} background inside the die")
    if sum(outside) / len(outside) < 0.5:
        faults.append(f"margin: {sum(outside) / len(outside):.0%} background outside the die")
    return faults


# -----------------------------------------------------------------------------
# Markers
# -----------------------------------------------------------------------------

def clusters(spares):
    """Cells grouped by the cluster field of their name (spare_CLUSTER_ROLE)."""
    groups = {}
    for name, box in spares:
        fields = name.split("_")
        key = fields[1] if len(fields) > 2 else name
        groups.setdefault(key, []).append(box)
    return groups


def marker_mask(boxes, mapping, width, height):
    mask = set()
    for x0, y0, x1, y1 in boxes:
        column_low = max(int(mapping.x(x0)) - GROW, 0)
        column_high = min(int(mapping.x(x1)) + GROW, width - 1)
        row_low = max(int(mapping.y(y1)) - GROW, 0)
        row_high = min(int(mapping.y(y0)) + GROW, height - 1)
        for row in range(row_low, row_high + 1):
            for column in range(column_low, column_high + 1):
                mask.add((column, row))
    return mask


def rgb(color):
    return 0xff000000 | (color[0] << 16) | (color[1] << 8) | color[2]


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__)
    layout_png, spare_list, output_png = argv[1:]
    for path in (layout_png, spare_list):
        if not os.path.isfile(path):
            raise SystemExit(f"{path}: not written")

    figures, spares = read_list(spare_list)
    if not spares:
        raise SystemExit(f"{spare_list}: no spare cell in the layout")

    picture = lay.PixelBuffer.read_png(layout_png)
    width, height = picture.width(), picture.height()
    mapping = Mapping(figures["area"], figures["width"])
    if width != figures["width"] or abs(height - mapping.height) > 1:
        raise SystemExit(f"{layout_png}: {width} x {height} pixels, expected "
                         f"{figures['width']} x {mapping.height:.0f}")
    faults = check_die_edges(picture, mapping, figures["die"])
    if faults:
        raise SystemExit(f"{layout_png}: die not where the area puts it: " + "; ".join(faults))

    # Dimmed layout
    for row in range(height):
        for column in range(width):
            pixel = picture.pixel(column, row)
            channels = ((pixel >> 16) & 255, (pixel >> 8) & 255, pixel & 255)
            picture.set_pixel(column, row, rgb([int(value * DIM) for value in channels]))

    # Spare clusters
    # Each cluster gets its own outline, drawn over its neighbours' fill, so
    # that clusters a few pixels apart stay apart.
    groups = clusters(spares)
    for boxes in groups.values():
        mask = marker_mask(boxes, mapping, width, height)
        for column, row in mask:
            picture.set_pixel(column, row, rgb(FILL))
        for column, row in mask:
            for step_x, step_y in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                neighbour_x, neighbour_y = column + step_x, row + step_y
                if (neighbour_x, neighbour_y) not in mask \
                        and 0 <= neighbour_x < width and 0 <= neighbour_y < height:
                    picture.set_pixel(neighbour_x, neighbour_y, rgb(OUTLINE))

    # A failed write leaves the previous picture in place, and the exit
    # status says so.
    partial = output_png + ".partial"
    picture.write_png(partial)
    if os.path.getsize(partial) == 0:
        raise SystemExit(f"{partial}: empty picture")
    os.replace(partial, output_png)
    print(f"{output_png}: {len(spares)} spare cells in {len(groups)} clusters marked")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
