# LEF abstract of stx with the monitor keep-out left open, run with openroad -python
import argparse
import collections
import os
import sys
from decimal import Decimal

import odb

# Layers of the abstract
WELL_LAYERS = ("nwell", "pwell")
LOWER_LAYERS = ("li1", "met1", "met2", "met3")
STRAP_LAYER = "met4"
TOP_LAYER = "met5"


# openroad -python prints a traceback for sys.exit, so a failure leaves through os._exit.
def fail(message):
    print(f"abstract_lef: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"can't read {path}")
    return database.getChip().getBlock()


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def die_box(block):
    return box(block.getDieArea())


# The keep-out is the one large hard placement blockage, found as flow/place.tcl finds it.
def keepout_box(block):
    least = 100 * block.getDbUnitsPerMicron()
    found = [box(blockage.getBBox()) for blockage in block.getBlockages()
             if not blockage.isSoft() and blockage.getBBox().getDX() > least and blockage.getBBox().getDY() > least]
    if len(found) != 1:
        raise ValueError(f"{len(found)} keep-out blockages found, expected 1")
    return found[0]


# Via shapes, one box per layer, moved to the via's place
def via_boxes(via, x, y):
    for item in via.getBoxes():
        yield item.getTechLayer().getName(), (item.xMin() + x, item.yMin() + y, item.xMax() + x, item.yMax() + y)


# Patches of a routed wire (RECT in DEF). The path iterator leaves them out, and the decoder's
# RECT offsets can't be read from Python, so the offsets come from the wire's own opcodes (14 is
# the codec's RECT under its mask 0x1F) and the decoder gives the point and layer of each.
def wire_patches(wire):
    patches = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            patches.append(tuple(wire.getData(index + offset) for offset in range(4)))
    if not patches:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    found = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = patches[found]
            found += 1
            yield decoder.getLayer().getName(), (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
    if found != len(patches):
        raise ValueError(f"wire of {wire.getNet().getName()}: {len(patches)} patches, {found} decoded")


def signal_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                yield from via_boxes(item.getTechVia() or item.getVia(), *item.getViaXY())
            else:
                yield item.getTechLayer().getName(), box(item)
    yield from wire_patches(wire)


def special_shapes(net):
    for swire in net.getSWires():
        for item in swire.getWires():
            if item.isVia():
                yield from via_boxes(item.getTechVia() or item.getBlockVia(), *item.getViaXY())
            else:
                yield item.getTechLayer().getName(), box(item)


def pin_shapes(block):
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for item in bpin.getBoxes():
                yield item.getTechLayer().getName(), box(item)


def instance_shapes(inst):
    iterator = odb.dbInstShapeItr(True)
    iterator.begin(inst, odb.dbInstShapeItr.ALL)
    shape = odb.dbShape()
    while iterator.next(shape):
        if shape.getTechLayer() is not None:
            yield shape.getTechLayer().getName(), box(shape)


# Every shape of the block on the given layers, as {layer: [box]}. A filter on instance
# bounding boxes (bloated by a micron for the wells) can skip instances that can't matter.
def block_shapes(block, layers, instance_filter=None, kinds=("signal", "special", "pin", "instance")):
    shapes = collections.defaultdict(list)
    for net in block.getNets():
        if "signal" in kinds:
            for layer, rect in signal_shapes(net):
                if layer in layers:
                    shapes[layer].append(rect)
        if "special" in kinds:
            for layer, rect in special_shapes(net):
                if layer in layers:
                    shapes[layer].append(rect)
    if "pin" in kinds:
        for layer, rect in pin_shapes(block):
            if layer in layers:
                shapes[layer].append(rect)
    if "instance" in kinds:
        margin = block.getDbUnitsPerMicron()
        for inst in block.getInsts():
            outline = box(inst.getBBox())
            outline = (outline[0] - margin, outline[1] - margin, outline[2] + margin, outline[3] + margin)
            if instance_filter is not None and not instance_filter(inst, outline):
                continue
            for layer, rect in instance_shapes(inst):
                if layer in layers:
                    shapes[layer].append(rect)
    return shapes


def masters_on(block, layer):
    found = []
    for master in {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}.values():
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        if any(item.getTechLayer() is not None and item.getTechLayer().getName() == layer for item in boxes):
            found.append(master)
    return found


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def clip(rect, limit):
    return (max(rect[0], limit[0]), max(rect[1], limit[1]), min(rect[2], limit[2]), min(rect[3], limit[3]))


# The die less a rectangle inside it, as the bands below and above it and the pieces either side
def die_less(die, hole):
    pieces = [
        (die[0], die[1], die[2], hole[1]),
        (die[0], hole[3], die[2], die[3]),
        (die[0], hole[1], hole[0], hole[3]),
        (hole[2], hole[1], die[2], hole[3]),
    ]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


# Union of rectangles as rectangles: cut into horizontal slabs at every edge, join the
# intervals in each slab, then extend each interval upward while the next slab has it too.
def merge(rects):
    rects = sorted(set(rects), key=lambda rect: (rect[1], rect[0], rect[3], rect[2]))
    edges = sorted({rect[1] for rect in rects} | {rect[3] for rect in rects})
    merged = []
    open_rects = {}
    active = []
    next_rect = 0
    for bottom, top in zip(edges, edges[1:]):
        while next_rect < len(rects) and rects[next_rect][1] <= bottom:
            active.append(rects[next_rect])
            next_rect += 1
        active = [rect for rect in active if rect[3] > bottom]
        intervals = []
        for left, right in sorted((rect[0], rect[2]) for rect in active):
            if intervals and left <= intervals[-1][1]:
                intervals[-1][1] = max(intervals[-1][1], right)
            else:
                intervals.append([left, right])
        still_open = {}
        for left, right in intervals:
            still_open[(left, right)] = open_rects.pop((left, right), bottom)
        for (left, right), start in open_rects.items():
            merged.append((left, start, right, bottom))
        open_rects = still_open
    for (left, right), start in open_rects.items():
        merged.append((left, start, right, edges[-1]))
    return sorted(merged, key=lambda rect: (rect[1], rect[0], rect[3], rect[2]))


def obstructions(block):
    die = die_box(block)
    keepout = keepout_box(block)
    outside = die_less(die, keepout)
    layers = set(WELL_LAYERS + LOWER_LAYERS + (STRAP_LAYER, TOP_LAYER))
    # Instances count only over the keep-out, or everywhere when their master has met5.
    top_masters = {master.getName() for master in masters_on(block, TOP_LAYER)}
    shapes = block_shapes(block, layers, instance_filter=lambda inst, outline: overlaps(outline, keepout)
                          or inst.getMaster().getName() in top_masters)
    result = {}
    for layer in WELL_LAYERS + LOWER_LAYERS + (STRAP_LAYER,):
        inside = [clip(rect, keepout) for rect in shapes.get(layer, []) if overlaps(rect, keepout)]
        result[layer] = outside + merge(inside)
    result[TOP_LAYER] = merge(shapes.get(TOP_LAYER, []))
    result["OVERLAP"] = outside
    return result


def microns(value, dbu):
    text = format(Decimal(value) / Decimal(dbu), "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def write_lef(block, path):
    dbu = block.getDbUnitsPerMicron()
    die = die_box(block)
    name = block.getName()

    def rect_line(rect):
        x0, y0, x1, y1 = (microns(value - origin, dbu) for value, origin in zip(rect, die[:2] * 2))
        return f"        RECT  {x0} {y0} {x1} {y1} ;"

    lines = [
        "# Abstract of stx, written by flow/abstract_lef.py",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"    DATABASE MICRONS {dbu} ;",
        "END UNITS",
        "",
        f"MACRO {name}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {name} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {microns(die[2] - die[0], dbu)} BY {microns(die[3] - die[1], dbu)} ;",
        "  SYMMETRY X Y ;",
    ]

    # Pins
    for bterm in block.getBTerms():
        lines += [f"  PIN {bterm.getName()}", f"    DIRECTION {bterm.getIoType()} ;", f"    USE {bterm.getSigType()} ;"]
        for bpin in bterm.getBPins():
            lines.append("    PORT")
            layer = None
            for item in bpin.getBoxes():
                if item.getTechLayer().getName() != layer:
                    layer = item.getTechLayer().getName()
                    lines.append(f"      LAYER {layer} ;")
                lines.append(rect_line(box(item)))
            lines.append("    END")
        lines.append(f"  END {bterm.getName()}")

    # Obstructions
    lines.append("  OBS")
    for layer, rects in obstructions(block).items():
        if rects:
            lines.append(f"    LAYER {layer} ;")
            lines += [rect_line(rect) for rect in rects]
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    with open(path, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--lef", required=True, help="abstract to write")
    arguments = parser.parse_args()
    block = read_block(arguments.db)
    try:
        write_lef(block, arguments.lef)
    except ValueError as error:
        fail(str(error))
    print(f"abstract_lef: wrote {arguments.lef}")
    sys.stdout.flush()
    os._exit(0)
