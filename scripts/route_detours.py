"""Detours of global routes: each net's guide box against its pins' box.

Run with openroad -python: route_detours.py DATABASE GUIDES. A net whose
guides span more than 200 um beyond the box of its pins (plus one gcell) is
listed; the ratio of the two boxes' half perimeters is counted in bins.
"""
import collections
import sys

from openroad import Design, Tech


def guide_boxes(path):
    boxes = {}
    name = None
    with open(path) as guides:
        for line in guides:
            text = line.strip()
            if text == "(":
                continue
            if text == ")":
                name = None
                continue
            if name is None:
                name = text
                boxes[name] = [float("inf"), float("inf"), float("-inf"), float("-inf")]
                continue
            x0, y0, x1, y1, _ = text.split()
            box = boxes[name]
            box[0] = min(box[0], int(x0))
            box[1] = min(box[1], int(y0))
            box[2] = max(box[2], int(x1))
            box[3] = max(box[3], int(y1))
    return boxes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: route_detours.py DATABASE GUIDES")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    boxes = guide_boxes(sys.argv[2])
    if not boxes:
        sys.exit("route_detours: no guides read")
    gcell = 15 * dbu
    bins = collections.Counter()
    listed = []
    matched = 0
    for net in block.getNets():
        name = net.getName()
        if name not in boxes or net.getSigType() in ("POWER", "GROUND"):
            continue
        points = [term.getBBox() for term in net.getITerms()] + [term.getBBox() for term in net.getBTerms()]
        if len(points) < 2:
            continue
        matched += 1
        xs = [(box.xMin() + box.xMax()) // 2 for box in points]
        ys = [(box.yMin() + box.yMax()) // 2 for box in points]
        pins = max(xs) - min(xs) + max(ys) - min(ys) + gcell
        guide = boxes[name]
        route = guide[2] - guide[0] + guide[3] - guide[1]
        ratio = route / pins
        bins["under 1.5" if ratio < 1.5 else "1.5 to 2" if ratio < 2 else "2 to 3" if ratio < 3 else "3 or more"] += 1
        if route - pins > 200 * dbu:
            listed.append(((route - pins) / dbu, name))
    if not matched:
        sys.exit("route_detours: no net of the database has guides")
    listed.sort(reverse=True)
    print(f"nets with guides and two or more pins: {matched}")
    print("guide box over pin box:", ", ".join(f"{key} {bins[key]}" for key in
                                            ("under 1.5", "1.5 to 2", "2 to 3", "3 or more")))
    print(f"nets over 200 um beyond their pins' box: {len(listed)}, "
          f"{sum(extra for extra, _ in listed) / 1000:.1f} mm in all")
    for extra, name in listed[:10]:
        print(f"  {extra:7.0f} um  {name}")


if __name__ == "__main__":
    main()
