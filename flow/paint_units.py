"""Standard cells painted by unit"""

import struct
import sys
import zlib
from pathlib import Path

import numpy


def read_ppm(path):
    data = path.read_bytes()
    magic, size, depth, pixels = data.split(b"\n", 3)
    if magic != b"P6" or depth != b"255":
        sys.exit(f"paint_units: {path} is not an 8-bit binary PPM")
    width, height = (int(value) for value in size.split())
    return numpy.frombuffer(pixels, dtype=numpy.uint8)[: width * height * 3].reshape(height, width, 3).copy()


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def colour(text):
    return [int(text[index:index + 2], 16) for index in (1, 3, 5)]


# Weights that average source pixels into a smaller grid, by overlap
def shrink_matrix(source, target):
    scale = source / target
    weights = numpy.zeros((target, source))
    for row in range(target):
        start, end = row * scale, (row + 1) * scale
        for column in range(int(start), min(source, int(numpy.ceil(end)))):
            weights[row, column] = min(end, column + 1) - max(start, column)
    return weights / weights.sum(axis=1, keepdims=True)


def main():
    folder, large_path, small_path, small_width = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]), int(sys.argv[4])

    # Read the frame of the base pictures and the palette
    frame = {}
    palette = {}
    for line in (folder / "units_frame.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "colour":
            palette[int(fields[1])] = colour(fields[2])
        else:
            frame[fields[0]] = [float(value) for value in fields[1:]]
    left, bottom, right, top = frame["area"]
    resolution = frame["resolution"][0]
    marked = int(frame["marked"][0])
    grey = int(frame["grey"][0])

    # Read the cells, grey ones first so that the units lie on top
    cells = numpy.loadtxt(folder / "units_cells.txt", ndmin=2)
    cells = cells[numpy.argsort(cells[:, 0] != grey, kind="stable")]
    print(f"paint_units: {len(cells)} cells, {int((cells[:, 0] == grey).sum())} of them grey")

    images = {}
    for name in ("labelled", "plain"):
        image = read_ppm(folder / f"units_{name}.ppm")
        height, width, _ = image.shape
        columns = numpy.clip(((cells[:, [1, 3]] - left) / resolution), 0, width - 1)
        rows = numpy.clip(((top - cells[:, [4, 2]]) / resolution), 0, height - 1)
        for (unit, *_), (x0, x1), (y0, y1) in zip(cells, columns, rows):
            x0, x1, y0, y1 = int(x0), max(int(x0) + 1, int(round(x1))), int(y0), max(int(y0) + 1, int(round(y1)))
            if int(unit) == marked:
                # Draw gates and synchronizers as boxed marks, or they vanish
                middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2
                image[max(0, middle_y - 4):middle_y + 5, max(0, middle_x - 4):middle_x + 5] = 0
                image[max(0, middle_y - 3):middle_y + 4, max(0, middle_x - 3):middle_x + 4] = palette[int(unit)]
            else:
                image[y0:y1, x0:x1] = palette[int(unit)]
        images[name] = image

    write_png(large_path, images["labelled"])
    print(f"paint_units: wrote {large_path} ({images['labelled'].shape[1]} x {images['labelled'].shape[0]})")

    # Crop the plain picture to the die and shrink it
    die_left, die_bottom, die_right, die_top = frame["crop"]
    plain = images["plain"]
    x0, x1 = int((die_left - left) / resolution), int((die_right - left) / resolution)
    y0, y1 = int((top - die_top) / resolution), int((top - die_bottom) / resolution)
    crop = plain[y0:y1, x0:x1].astype(float)
    small_height = round(small_width * crop.shape[0] / crop.shape[1])
    across, down = shrink_matrix(crop.shape[1], small_width), shrink_matrix(crop.shape[0], small_height)
    small = numpy.stack([down @ crop[:, :, channel] @ across.T for channel in range(3)], axis=2)
    write_png(small_path, numpy.clip(small.round(), 0, 255).astype(numpy.uint8))
    print(f"paint_units: wrote {small_path} ({small_width} x {small_height})")


if __name__ == "__main__":
    main()
