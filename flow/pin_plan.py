"""Outline and pin plan of a layout (flow/layout_l.toml, flow/layout_r.toml).

flow/floorplan.py builds the floorplan from the plan, and
scripts/check_floorplan.py checks a layout against the same plan, so both
read it through this module.
"""
import math
import tomllib
from pathlib import Path

ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42
# Pins on the top and bottom edges are Metal2, on the left and right edges
# Metal3, as on the L.
PIN_LAYER = {"top": "Metal2", "bottom": "Metal2", "left": "Metal3", "right": "Metal3"}


class PlanError(Exception):
    pass


def load(path):
    with open(path, "rb") as handle:
        plan = tomllib.load(handle)
    for key in ("layout", "shape", "segment"):
        if key not in plan:
            raise PlanError(f"{path}: no '{key}'")
    names = [segment["name"] for segment in plan["segment"]]
    if len(set(names)) != len(names):
        raise PlanError(f"{path}: segment names repeat")
    return plan


def port_key(name):
    base, _, rest = name.partition("[")
    return (base, int(rest.rstrip("]")) if rest else -1)


def expand(plan, ports):
    """The ports of each segment in plan order, from the design's port names
    (bit-blasted as 'name[3]'). Every port stands in exactly one segment."""
    left = {name for name in ports}
    order = sorted(ports, key=port_key)
    taken = {}
    result = []
    for segment in plan["segment"]:
        names = []
        for entry in segment["ports"]:
            if entry.endswith("*"):
                found = [name for name in order if name.startswith(entry[:-1])]
            elif "[" in entry:
                found = [entry] if entry in left or entry in taken else []
            else:
                found = [name for name in order if port_key(name)[0] == entry]
            if not found:
                raise PlanError(f"segment {segment['name']}: '{entry}' matches no port")
            for name in found:
                if name in taken:
                    raise PlanError(f"port {name} stands in segments {taken[name]} and {segment['name']}")
                taken[name] = segment["name"]
                left.discard(name)
            names += found
        result.append((segment, names))
    if left:
        raise PlanError(f"{len(left)} ports stand in no segment, such as {sorted(left)[:3]}")
    return result


def snap(value, grid, offset=0.0):
    return round(offset + round((value - offset) / grid) * grid, 4)


def rectangle_core(plan, width):
    """Core box of a rectangular die: whole rows, equal margins above and below."""
    height = plan["die_height"]
    core_height = plan["rows"] * ROW_HEIGHT
    margin_y = round((height - core_height) / 2, 4)
    margin_x = plan["core_margin_x"]
    return (margin_x, margin_y, round(width - margin_x, 4), round(margin_y + core_height, 4))


def track_offset_y(plan):
    """The y offset of the horizontal tracks that puts them on the same
    phase of every row as on a core whose rows start on a track."""
    if plan["shape"] != "rectangle":
        return 0.0
    margin_y = (plan["die_height"] - plan["rows"] * ROW_HEIGHT) / 2
    return round(margin_y - math.floor(margin_y / TRACK_Y + 1e-9) * TRACK_Y, 4)


def rectangle_pins(plan, ports, width):
    """Pin centres of a rectangular die: {name: (edge, x, y)}, and the names
    of each segment in plan order."""
    height = plan["die_height"]
    y_offset = track_offset_y(plan)
    length = {"left": height, "right": height, "top": width, "bottom": width}
    placed = {}
    last = {}
    segments = expand(plan, ports)
    for segment, names in segments:
        edge = segment["edge"]
        if edge not in length:
            raise PlanError(f"segment {segment['name']}: no edge '{edge}'")
        if "pitch" in segment:
            pitch = segment["pitch"]
            centre = segment["centre"] * length[edge]
            start = centre - pitch * len(names) / 2
            along = [start + pitch * (index + 0.5) for index in range(len(names))]
        else:
            if "after" in segment:
                low = last[segment["after"]] + segment["gap"]
                high = length[edge] - segment["end_margin"]
            elif "span_from_end" in segment:
                low, high = (length[edge] - value for value in segment["span_from_end"])
            else:
                low, high = segment["span"]
            step = (high - low) / len(names)
            along = [low + step * (index + 0.5) for index in range(len(names))]
        if segment["order"] in ("down", "left"):
            along = [low + high - a for a in along] if "pitch" not in segment else along[::-1]
        elif segment["order"] not in ("up", "right"):
            raise PlanError(f"segment {segment['name']}: no order '{segment['order']}'")
        last[segment["name"]] = max(along)
        for name, position in zip(names, along):
            if edge in ("top", "bottom"):
                x = snap(position, TRACK_X)
                y = height if edge == "top" else 0.0
            else:
                x = width if edge == "right" else 0.0
                y = snap(position, TRACK_Y, y_offset)
            placed[name] = (edge, x, y)
    return placed, segments


def segment_of(plan, name):
    """The plan segment that holds a port, or None."""
    base = port_key(name)[0]
    for segment in plan["segment"]:
        for entry in segment["ports"]:
            if entry.endswith("*") and name.startswith(entry[:-1]):
                return segment
            if entry == name or ("[" not in entry and entry == base):
                return segment
    return None
