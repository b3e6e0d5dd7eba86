"""Cells that an ECO added, removed, moved or resized, from the two DEF files"""

import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from paint_units import read_ppm, write_png  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^(FILLER|TAP|PHY_EDGE|WELLTAP)")


def read_components(path):
    """Master and placement of every instance in the COMPONENTS section, fill and taps aside."""
    cells = {}
    units = None
    inside = False
    pending = None
    with open(path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            if pending is not None:
                pending += " " + line.strip()
            else:
                pending = line.strip()
            if not pending.endswith(";"):
                continue
            match = COMPONENT.match(pending)
            pending = None
            if match is None:
                sys.exit(f"cell_changes: unparsed component in {path}")
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            location = (int(place.group(1)), int(place.group(2))) if place else None
            cells[name] = (master, location)
    if units is None or not cells:
        sys.exit(f"cell_changes: no units or components in {path}")
    return cells, units


def main():
    start_path, final_path, report_path = sys.argv[1:4]
    start, units = read_components(start_path)
    final, _ = read_components(final_path)
    logic = {name for name in set(start) | set(final) if not FILL.match(name)}

    added = sorted(name for name in logic if name in final and name not in start)
    removed = sorted(name for name in logic if name in start and name not in final)
    kept = [name for name in logic if name in start and name in final]
    moved = sorted(name for name in kept if start[name][1] != final[name][1])
    resized = sorted(name for name in kept if start[name][0] != final[name][0])

    with open(report_path, "w") as report:
        for kind, names, cells in (("added", added, final), ("removed", removed, start),
                                   ("moved", moved, final), ("resized", resized, final)):
            for name in names:
                master, location = cells[name]
                x, y = (value / units for value in location) if location else (0.0, 0.0)
                report.write(f"{kind} {name} {master} {x:.3f} {y:.3f}\n")
    for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        print(f"cell_changes: {len(names):6d} cells {kind}")

    # Mark the changes on a picture of the final layout
    if len(sys.argv) > 4:
        frame_path, picture_path, marked_path = sys.argv[4:7]
        frame = dict(line.split(None, 1) for line in Path(frame_path).read_text().splitlines())
        left, bottom, right, top = (float(value) for value in frame["area"].split())
        resolution = float(frame["resolution"])
        image = read_ppm(Path(picture_path))
        height, width, _ = image.shape
        colours = {"removed": (40, 90, 255), "added": (255, 40, 40), "resized": (255, 200, 0)}
        for kind in ("added", "resized", "removed"):
            for line in Path(report_path).read_text().splitlines():
                fields = line.split()
                if fields[0] != kind:
                    continue
                column = int((float(fields[3]) - left) / resolution)
                row = int((top - float(fields[4])) / resolution)
                if not (0 <= column < width and 0 <= row < height):
                    continue
                # Draw removed cells smaller, on top, since they lie among the added ones
                size = 2 if kind == "removed" else 3
                image[max(0, row - size - 1):row + size + 2, max(0, column - size - 1):column + size + 2] = 0
                image[max(0, row - size):row + size + 1, max(0, column - size):column + size + 1] = colours[kind]
        write_png(Path(marked_path), image)
        print(f"cell_changes: wrote {marked_path} ({width} x {height})")


if __name__ == "__main__":
    main()
