#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db
import numpy as np

# layer: stream layer and least gap in nm, from the kit's rules V4.S to V8.S
RULES = {
    "V4": (45, 33),
    "V5": (55, 33),
    "V6": (65, 45),
    "V7": (75, 45),
    "V8": (85, 57),
}
BUCKET_NM = 512
CHUNK = 200000


def cut_boxes(layout, top, layer_number):
    layer = layout.find_layer(layer_number, 0)
    if layer is None:
        return np.zeros((0, 4), dtype=np.int64), 0
    boxes = []
    odd = 0
    shapes = top.begin_shapes_rec(layer)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            polygon = shape.polygon.transformed(shapes.trans())
            if not polygon.is_box():
                odd += 1
            box = polygon.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
        shapes.next()
    if not boxes:
        return np.zeros((0, 4), dtype=np.int64), odd
    return np.unique(np.array(boxes, dtype=np.int64), axis=0), odd


def close_pairs(boxes, least_gap, bucket):
    # The gap of two cuts is the distance between their closest points, so a
    # gap at a cut's end or corner counts as one along its side. Cuts are
    # sorted into square buckets larger than a cut with its gap, so that every
    # close pair lies in one bucket or in two neighbours.
    largest = int(max((boxes[:, 2] - boxes[:, 0]).max(), (boxes[:, 3] - boxes[:, 1]).max()))
    bucket = max(bucket, largest + least_gap + 1)
    column = boxes[:, 0] // bucket
    row = boxes[:, 1] // bucket
    span = int(row.max() - row.min() + 3)
    key = (column - column.min() + 1) * span + (row - row.min() + 1)
    order = np.argsort(key, kind="stable")
    boxes = boxes[order]
    key = key[order]
    found = []
    for offset in (0, span - 1, span, span + 1, 1):
        for start in range(0, len(boxes), CHUNK):
            stop = min(start + CHUNK, len(boxes))
            target = key[start:stop] + offset
            low = np.searchsorted(key, target, side="left")
            high = np.searchsorted(key, target, side="right")
            if offset == 0:
                # each pair once within a bucket
                low = np.maximum(low, np.arange(start, stop) + 1)
            counts = np.maximum(high - low, 0)
            if counts.sum() == 0:
                continue
            first = np.repeat(np.arange(start, stop), counts)
            run_starts = np.repeat(low - np.cumsum(counts) + counts, counts)
            second = run_starts + np.arange(counts.sum())
            a = boxes[first]
            b = boxes[second]
            dx = np.maximum(0, np.maximum(b[:, 0] - a[:, 2], a[:, 0] - b[:, 2]))
            dy = np.maximum(0, np.maximum(b[:, 1] - a[:, 3], a[:, 1] - b[:, 3]))
            gap = np.hypot(dx, dy)
            close = gap < least_gap
            if close.any():
                found.append((a[close], b[close], gap[close]))
    if not found:
        return np.zeros((0, 4), dtype=np.int64), np.zeros((0, 4), dtype=np.int64), np.zeros(0)
    return (np.concatenate([each[0] for each in found]), np.concatenate([each[1] for each in found]),
            np.concatenate([each[2] for each in found]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", nargs="+", required=True, choices=sorted(RULES))
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"cuts: FAIL no cell {arguments.top} in {arguments.gds}")
    dbu_nm = layout.dbu * 1000
    failed = False
    lines = []
    for name in arguments.layers:
        layer_number, least_nm = RULES[name]
        boxes, odd = cut_boxes(layout, top, layer_number)
        if len(boxes) == 0:
            print(f"cuts: FAIL {name} has no cuts in {arguments.gds}")
            failed = True
            continue
        least_gap = least_nm / dbu_nm
        first, second, gaps = close_pairs(boxes, least_gap, round(BUCKET_NM / dbu_nm))
        overlapping = int((gaps == 0).sum())
        summary = f"{name}: {len(boxes)} cuts, {len(gaps)} pairs under {least_nm} nm"
        if overlapping:
            summary += f", {overlapping} of them touching or overlapping"
        if odd:
            summary += f", {odd} cuts that are not rectangles"
        print(f"cuts: {summary}")
        lines.append(summary)
        for a, b, gap in sorted(zip(first.tolist(), second.tolist(), gaps.tolist()), key=lambda each: each[2]):
            lines.append(f"{name} {gap * dbu_nm:.1f} nm between ({a[0] * layout.dbu:.3f} {a[1] * layout.dbu:.3f}"
                         f" {a[2] * layout.dbu:.3f} {a[3] * layout.dbu:.3f}) and ({b[0] * layout.dbu:.3f}"
                         f" {b[1] * layout.dbu:.3f} {b[2] * layout.dbu:.3f} {b[3] * layout.dbu:.3f}) um")
        if len(gaps) or odd:
            worst = gaps.min() * dbu_nm if len(gaps) else 0.0
            print(f"cuts: FAIL {name} smallest gap {worst:.1f} nm; places in {arguments.report}")
            failed = True
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("cuts: FAIL" if failed else "cuts: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
