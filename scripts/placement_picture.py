#!/usr/bin/env python3
"""Draw nextpnr's placed-cell SVG as a small PNG, each tile shaded by the cells placed in it."""
import argparse
import importlib.util
import re
import subprocess
import sys
import tempfile

import numpy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('svg')
    parser.add_argument('png')
    parser.add_argument('--pitch', type=float, default=50.0, help='tile pitch in SVG units')
    parser.add_argument('--pixels', type=int, default=6, help='pixels per tile')
    parser.add_argument('--floorplan', help='placement script whose region outlines are drawn')
    args = parser.parse_args()

    text = open(args.svg).read()
    box = re.search(r'viewBox="0 0 ([\d.]+) ([\d.]+)"', text)
    if not box:
        raise SystemExit(f'placement_picture: no viewBox in {args.svg}')
    columns = int(float(box.group(1)) / args.pitch) + 1
    rows = int(float(box.group(2)) / args.pitch) + 1
    occupied = numpy.zeros((rows, columns))
    empty = numpy.zeros((rows, columns))
    rectangle = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)" '
                           r'stroke="(#[0-9A-Fa-f]+)" fill="([^"]+)"/>')
    count = 0
    for match in rectangle.finditer(text):
        x, y, w, h = (float(value) for value in match.group(1, 2, 3, 4))
        target = empty if match.group(6) == 'none' else occupied
        target[int(y / args.pitch), int(x / args.pitch)] += 1
        count += match.group(6) != 'none'
    if count == 0:
        raise SystemExit(f'placement_picture: no placed cells in {args.svg}')

    # placed cells per tile against the fullest tiles
    share = numpy.minimum(occupied / max(numpy.percentile(occupied[occupied > 0], 99), 1), 1)
    tiles = numpy.full((rows, columns, 3), 255.0)
    sites = (occupied + empty) > 0
    tiles[sites] = numpy.stack([255 - 215 * share, 255 - 200 * share, 255 - 90 * share], axis=-1)[sites]
    image = numpy.kron(tiles, numpy.ones((args.pixels, args.pixels, 1))).astype(numpy.uint8)

    # region outlines
    regions = 0
    if args.floorplan:
        spec = importlib.util.spec_from_file_location('floorplan', args.floorplan)
        floorplan = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(floorplan)
        for _, box, _, _ in floorplan.REGIONS:
            if box is None:
                continue
            left, top = box[0] * args.pixels, box[1] * args.pixels
            right, bottom = (box[2] + 1) * args.pixels - 1, (box[3] + 1) * args.pixels - 1
            outline = [200, 30, 30]
            image[top, left:right + 1] = outline
            image[bottom, left:right + 1] = outline
            image[top:bottom + 1, left] = outline
            image[top:bottom + 1, right] = outline
            regions += 1
        if regions == 0:
            raise SystemExit(f'placement_picture: no region with a box in {args.floorplan}')

    height, width = image.shape[:2]
    with tempfile.NamedTemporaryFile(suffix='.ppm') as raster:
        raster.write(f'P6 {width} {height} 255\n'.encode() + image.tobytes())
        raster.flush()
        subprocess.run(['convert', raster.name, args.png], check=True)
    print(f'placement_picture: {count} placed cells and {regions} regions drawn into {args.png}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
