import bisect
import os
import sys

import odb
from openroad import Design, Tech

here = os.path.dirname(os.path.abspath(__file__))
stage = os.environ["ECO_STAGE"]
database = os.path.join(os.environ["ECO_DB"], stage + ".odb")
out_dir = os.environ["ECO_OUT"]
threads = os.environ.get("NUM_CORES", "4")
os.environ["FLOW_BUILD"] = out_dir

tech = Tech()
design = Design(tech)
design.readDb(database)
design.evalTclString(f"source {here}/../../flow/common.tcl")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
design.evalTclString(f"set_thread_count {threads}")
block = design.getBlock()
out = open(os.path.join(out_dir, f"access_{stage}.txt"), "w")


def say(*words):
    print(*words, file=out, flush=True)


def um(value):
    return f"{value / block.getDbUnitsPerMicron():.3f}"


# PINS
pins = []
if os.environ.get("ECO_PINS"):
    for line in open(os.environ["ECO_PINS"]):
        name = line.strip()
        if not name:
            continue
        iterm = block.findITerm(name) or block.findITerm(name.replace("\\", ""))
        if iterm is None:
            sys.exit(f"pin {name} is not in {database}")
        pins.append(iterm)

# Fillers are gone in the route of the changed nets, and they were not yet
# placed when the detailed route ran its pin access.
design.evalTclString("remove_fillers")


# WIRE POINTS
# Vias and segment ends of a net's wire, and those that lie on a pin.
def wire_points(net):
    points = []
    wire = net.getWire()
    if wire is None:
        return points
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        points.append((path.point.x(), path.point.y(), path.layer.getName()))
        while paths.getNextShape(shape):
            points.append((shape.point.x(), shape.point.y(), shape.layer.getName() if shape.layer else ""))
    return points


def on_shapes(shapes, x, y, layer=None):
    return any(rect.xMin() <= x <= rect.xMax() and rect.yMin() <= y <= rect.yMax()
               for shape_layer, rect in shapes if layer is None or shape_layer.getName() == layer)


def landings(iterm, points):
    shapes = iterm.getGeometries()
    return sorted({(x, y) for x, y, layer in points if on_shapes(shapes, x, y)})


# WORKERS
# The router's workers are 7 gcells square. Their edges move by 0, -2 and
# -5 gcells in the first three passes. A point on an edge lies in both
# workers, as the router's box test includes the edge.
gcells = block.getGCellGrid()
xs, ys = list(gcells.getGridX()), list(gcells.getGridY())
passes = (0, -2, -5)


def edges(lines, offset):
    chosen = [lines[i] for i in range(len(lines)) if (i - offset) % 7 == 0]
    if chosen[0] != lines[0]:
        chosen.insert(0, lines[0])
    return chosen


worker_edges = [(edges(xs, offset), edges(ys, offset)) for offset in passes]


def spans(lines, value):
    return [(low, high) for low, high in zip(lines, lines[1:]) if low <= value <= high]


def workers(number, x, y):
    lines_x, lines_y = worker_edges[number]
    return [(x1, y1, x2, y2) for x1, x2 in spans(lines_x, x) for y1, y2 in spans(lines_y, y)]


def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def on_edge(box, point):
    return point[0] in (box[0], box[2]) or point[1] in (box[1], box[3])


# Crossings of the vertical M1 and horizontal M2 tracks on the part of the
# pin's shapes inside a worker
tech_db = block.getTech()
tracks_x = sorted(block.findTrackGrid(tech_db.findLayer("M1")).getGridX())
tracks_y = sorted(block.findTrackGrid(tech_db.findLayer("M2")).getGridY())


def count_between(lines, low, high):
    return bisect.bisect_right(lines, high) - bisect.bisect_left(lines, low)


def track_crossings(iterm, box):
    total = 0
    for layer, rect in iterm.getGeometries():
        x1, y1 = max(rect.xMin(), box[0]), max(rect.yMin(), box[1])
        x2, y2 = min(rect.xMax(), box[2]), min(rect.yMax(), box[3])
        if x1 <= x2 and y1 <= y2:
            total += count_between(tracks_x, x1, x2) * count_between(tracks_y, y1, y2)
    return total


# ACCESS POINTS
# A stored point is relative to the instance's location in its oriented
# frame. The points of one master pin are written in one run of ids, which
# can hold several pin-access classes, so only the points that fall on the
# instance's own pin shapes are taken as its class.
def point_runs():
    runs = {}
    start = None
    previous = None
    for ap in sorted(block.getAccessPoints(), key=lambda point: point.getId()):
        pin = ap.getMPin()
        key = (pin.getMaster().getName(), pin.getId()) if pin else None
        if key != previous:
            start = ap.getId()
            previous = key
        runs[ap.getId()] = start
    members = {}
    for ap in block.getAccessPoints():
        members.setdefault(runs[ap.getId()], []).append(ap)
    return runs, members


def class_points(iterm, runs, members):
    preferred = iterm.getPrefAccessPoints()
    if not preferred:
        return [], []
    shapes = iterm.getGeometries()
    left, bottom = iterm.getInst().getLocation()
    points = []
    for ap in members[runs[preferred[0].getId()]]:
        x, y = ap.getPoint()
        if on_shapes(shapes, left + x, bottom + y, ap.getLayer().getName()):
            points.append((left + x, bottom + y, ap.getLayer().getName(), ap in preferred))
    first = []
    for ap in preferred:
        x, y = ap.getPoint()
        first.append((left + x, bottom + y, ap.getLayer().getName(), True))
    return first, points


def report_points(mode):
    runs, members = point_runs()
    for iterm in pins:
        inst = iterm.getInst()
        preferred, points = class_points(iterm, runs, members)
        say(f"CLASS {mode} {iterm.getName()} index {inst.getPinAccessIdx()} points {len(points)}")
        for x, y, layer, chosen in sorted(points):
            say(f"AP {mode} {iterm.getName()} {'pref' if chosen else 'other'} {um(x)} {um(y)} {layer}")
        for x, y, layer, chosen in preferred:
            if (x, y, layer, chosen) not in points:
                say(f"AP {mode} {iterm.getName()} pref_off_pin {um(x)} {um(y)} {layer}")
    return runs, members


# LISTED PINS
rows = list(block.getRows())
site_width = rows[0].getSite().getWidth()
reach = block.micronsToDbu(3)
for iterm in pins:
    inst = iterm.getInst()
    box = inst.getBBox()
    row = next((r for r in rows if r.getBBox().yMin() == box.yMin()), None)
    column = (box.xMin() - row.getBBox().xMin()) / site_width if row else None
    say(f"PIN {iterm.getName()} net {iterm.getNet().getName()} master {inst.getMaster().getName()}"
        f" at {um(box.xMin())} {um(box.yMin())} {inst.getOrient()} row {row.getName() if row else None} site {column}")
    for layer, rect in iterm.getGeometries():
        say(f"SHAPE {iterm.getName()} {layer.getName()} {um(rect.xMin())} {um(rect.yMin())} {um(rect.xMax())}"
            f" {um(rect.yMax())}")

    # Neighbours in the row
    for other in block.getInsts():
        other_box = other.getBBox()
        if other != inst and other_box.yMin() == box.yMin() and other_box.xMax() >= box.xMin() - reach \
                and other_box.xMin() <= box.xMax() + reach:
            say(f"NEAR {iterm.getName()} {other.getName()} {other.getMaster().getName()} {um(other_box.xMin())}"
                f" {um(other_box.xMax())} {other.getOrient()}")

    # Wire of the pin's net around the pin
    pin_box = iterm.getBBox()
    margin = block.micronsToDbu(0.5)
    for x, y, layer in wire_points(iterm.getNet()):
        if pin_box.xMin() - margin <= x <= pin_box.xMax() + margin and \
                pin_box.yMin() - margin <= y <= pin_box.yMax() + margin:
            say(f"PATH {iterm.getName()} {um(x)} {um(y)} {layer}")
    for x, y in landings(iterm, wire_points(iterm.getNet())):
        say(f"WIRE {iterm.getName()} {um(x)} {um(y)}")
        for number in range(len(passes)):
            for worker in workers(number, x, y):
                say(f"WORKER {iterm.getName()} pass {number} {um(worker[0])} {um(worker[1])} {um(worker[2])}"
                    f" {um(worker[3])}{' edge' if on_edge(worker, (x, y)) else ''}")


# EVERY PIN WITH A WIRE
# A wire point of a kept net on one of its pins takes the pin into every
# worker that holds the point. Each such worker is listed when it holds
# none of the pin's class points or not its preferred point.
def check_landings(mode, runs, members):
    counts = {}
    strip = set()
    listing = open(os.path.join(out_dir, f"landings_{stage}_{mode}.txt"), "w")
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        net_points = wire_points(net)
        for iterm in net.getITerms():
            preferred, points = class_points(iterm, runs, members)
            if not preferred:
                continue
            for number in range(len(passes)):
                for point in landings(iterm, net_points):
                    for worker in workers(number, *point):
                        has_class = any(inside(worker, ap) for ap in points)
                        has_pref = any(inside(worker, ap) for ap in preferred)
                        if has_class and has_pref:
                            continue
                        place = "edge" if on_edge(worker, point) else "inside"
                        kind = "pref" if has_class else "class"
                        counts.setdefault((kind, number, place), set()).add(iterm.getName())
                        if place == "edge":
                            strip.add(iterm.getName())
                        print(f"CANDIDATE {kind} pass {number} {place} {iterm.getName()} at {um(point[0])}"
                              f" {um(point[1])} worker {um(worker[0])} {um(worker[1])} {um(worker[2])} {um(worker[3])}"
                              f" crossings {track_crossings(iterm, worker)}", file=listing)
    listing.close()
    for (kind, number, place), names in sorted(counts.items()):
        say(f"CANDIDATES {mode} no {kind} point, pass {number}, wire point {place}: {len(names)} pins")
    with open(os.path.join(out_dir, f"strip_{stage}_{mode}.txt"), "w") as listing:
        for name in sorted(strip):
            print(name, file=listing)
    say(f"STRIP {mode} {len(strip)} pins")


report_points("stored")
design.evalTclString("pin_access")
check_landings("router", *report_points("router"))
out.close()
