# Joined wires of split nets

import itertools
import os
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import split_nets  # noqa: E402

database = os.environ["JOIN_DB"]
extract_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "extract_routed.tcl")
decoder_ops = odb.dbWireDecoder


def split_in(path, spef):
    """Extract one database and list its split nets."""
    print(f"join: extracting {path}", flush=True)
    environment = dict(os.environ, EXTRACT_DB=path, EXTRACT_SPEF=spef)
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-no_init", "-no_splash", "-exit",
               "-threads", os.environ.get("NUM_CORES", "4"), extract_script]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(spef):
        print(result.stdout[-3000:])
        sys.exit(f"join: FAIL extraction of {path} ended with {result.returncode}")
    count, split = split_nets.split_nets(spef)
    for net, groups in split:
        split_nets.report(spef, net, groups)
    print(f"join: {count} nets extracted, {len(split)} split", flush=True)
    return [net["name"] for net, groups in split]


def read_paths(wire):
    """Decode a wire into its paths, each a layer, a wire type and its points, vias, rectangles and pins."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    while True:
        opcode = decoder.next()
        if opcode == decoder_ops.END_DECODE:
            return paths
        if opcode == decoder_ops.PATH:
            paths.append({"layer": decoder.getLayer(), "type": decoder.getWireType(), "items": []})
        elif opcode == decoder_ops.POINT:
            x, y = decoder.getPoint()
            paths[-1]["items"].append(("point", x, y))
        elif opcode == decoder_ops.TECH_VIA:
            paths[-1]["items"].append(("tech_via", decoder.getTechVia()))
        elif opcode == decoder_ops.VIA:
            paths[-1]["items"].append(("via", decoder.getVia()))
        elif opcode == decoder_ops.RECT:
            # The rectangle's four offsets follow its opcode in the wire's data.
            index = decoder.getJunctionId()
            paths[-1]["items"].append(("rect",) + tuple(wire.getData(index + offset) for offset in range(4)))
        elif opcode == decoder_ops.ITERM:
            paths[-1]["items"].append(("iterm", decoder.getITerm()))
        elif opcode == decoder_ops.BTERM:
            paths[-1]["items"].append(("bterm", decoder.getBTerm()))
        else:
            sys.exit(f"join: FAIL wire of {wire.getNet().getName()} holds opcode {opcode}, which this step does not copy")


def write_paths(net, paths):
    """Encode the paths as the net's new wire and return its raw data."""
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        encoder.newPath(path["layer"], path["type"])
        for item in path["items"]:
            if item[0] == "point":
                encoder.addPoint(item[1], item[2])
            elif item[0] == "tech_via":
                encoder.addTechVia(item[1])
            elif item[0] == "via":
                encoder.addVia(item[1])
            elif item[0] == "rect":
                encoder.addRect(*item[1:])
            elif item[0] == "iterm":
                encoder.addITerm(item[1])
            else:
                encoder.addBTerm(item[1])
    encoder.end()
    return raw_data(wire)


def raw_data(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def segment(path):
    """The two ends of a path that is one straight segment and nothing more."""
    items = path["items"]
    if len(items) != 2 or any(item[0] != "point" for item in items):
        return None
    (_, x1, y1), (_, x2, y2) = items
    if (x1 == x2) == (y1 == y2):
        return None
    return (x1, y1), (x2, y2)


def joinable(first, second):
    """The far ends of two paths that continue each other in a straight line, or None."""
    if first["layer"] != second["layer"] or first["type"] != second["type"]:
        return None
    ends = (segment(first), segment(second))
    if None in ends:
        return None
    shared = set(ends[0]) & set(ends[1])
    if len(shared) != 1:
        return None
    middle = shared.pop()
    (x1, y1), (x2, y2) = [point for pair in ends for point in pair if point != middle]
    if x1 == x2 == middle[0] and min(y1, y2) < middle[1] < max(y1, y2):
        return (x1, y1), (x2, y2)
    if y1 == y2 == middle[1] and min(x1, x2) < middle[0] < max(x1, x2):
        return (x1, y1), (x2, y2)
    return None


def join(paths):
    """Join collinear segments that meet end to end until none is left, and return the joints."""
    joints = []
    joined = True
    while joined:
        joined = False
        for first, second in itertools.combinations(range(len(paths)), 2):
            far = joinable(paths[first], paths[second])
            if far is None:
                continue
            middle = (set(segment(paths[first])) & set(segment(paths[second]))).pop()
            joints.append((paths[first]["layer"].getName(), middle))
            # Both segments have the same width and the default extension, so the joined one covers their metal.
            paths[first]["items"] = [("point",) + far[0], ("point",) + far[1]]
            del paths[second]
            joined = True
            break
    return joints


def rectangles(paths):
    """Each segment of the paths as a rectangle on its layer, with the default extension at both ends."""
    shapes = []
    for path in paths:
        half = path["layer"].getWidth() // 2
        points = [item[1:] for item in path["items"] if item[0] == "point"]
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((path["layer"].getName(), min(x1, x2) - half, min(y1, y2) - half,
                           max(x1, x2) + half, max(y1, y2) + half))
    return shapes


def cells(shapes, xs, ys):
    """The cells of the grid on xs and ys that the rectangles cover."""
    covered = set()
    for layer, left, bottom, right, top in shapes:
        for x in xs[xs.index(left):xs.index(right)]:
            for y in ys[ys.index(bottom):ys.index(top)]:
                covered.add((layer, x, y))
    return covered


def same_metal(before, after):
    """Whether two sets of paths cover the same area on every layer."""
    first = rectangles(before)
    second = rectangles(after)
    xs = sorted({shape[1] for shape in first + second} | {shape[3] for shape in first + second})
    ys = sorted({shape[2] for shape in first + second} | {shape[4] for shape in first + second})
    return cells(first, xs, ys) == cells(second, xs, ys)


# Find the split nets
split_spef = database.replace(".odb", "_split.spef")
names = split_in(database, split_spef)
if not names:
    print("join: PASS no net is split")
    sys.exit(0)

# Join each split net's segments, after a round trip of its wire unchanged
# The extraction orders each wire into trees before it reads it. Where the router wrote two collinear segments that
# meet end to end at a branch point, that ordering can miss the joint, depending on the order of the router's paths,
# and the net is read in parts although its metal is connected. One segment in their place covers the same metal.
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"join: FAIL net {name} is not in {database}")
    original = raw_data(net.getWire())
    paths = read_paths(net.getWire())
    if write_paths(net, paths) != original:
        sys.exit(f"join: FAIL the wire of {name} does not encode back to its own data")
    before = [dict(path, items=list(path["items"])) for path in paths]
    joints = join(paths)
    if not same_metal(before, paths):
        sys.exit(f"join: FAIL the joined wire of {name} does not cover the metal of the router's wire")
    write_paths(net, paths)
    for layer, (x, y) in joints:
        print(f"join: {name}: {layer} segments joined through ({x / units:.3f}, {y / units:.3f}) um")
    if not joints:
        print(f"join: {name}: no collinear segments meet end to end")

# Write the database and extract it again
temporary = database + ".joined"
odb.write_db(db, temporary)
os.replace(temporary, database)
left = split_in(database, database.replace(".odb", "_joined.spef"))
if left:
    sys.exit(f"join: FAIL {len(left)} nets still split: {' '.join(left)}")
print(f"join: PASS {len(names)} split nets joined")
