# Checks a LEF abstract of stx against its routed database, run with openroad -python
import argparse
import collections
import os
import sys
from decimal import Decimal

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import abstract_lef as query  # noqa: E402

METAL_LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")
LOWER_LAYERS = ("li1", "met1", "met2", "met3")
BUCKET = 20000


def fail(message):
    print(f"check_lef: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


# LEF reading
# Only the statements an abstract needs are read. Anything else in the macro is a fault,
# because a statement that is skipped could hide a shape.
class Macro:
    def __init__(self):
        self.name = None
        self.size = None
        self.macro_class = None
        self.pins = {}
        self.obstructions = collections.defaultdict(list)


def tokens(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0].replace(";", " ; ")
            for token in line.split():
                yield number, token


def read_lef(path):
    stream = tokens(path)
    dbu = None
    macros = []
    library_ended = False

    def statement(first):
        words = [first]
        for _, token in stream:
            if token == ";":
                return words
            words.append(token)
        raise ValueError("LEF ends inside a statement")

    def shapes(target):
        layer = None
        for number, token in stream:
            if token == "END":
                return
            words = statement(token)
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                target.append((layer, tuple(int(round(Decimal(word) * dbu)) for word in words[1:])))
            else:
                raise ValueError(f"line {number}: unread statement {' '.join(words)}")
        raise ValueError("LEF ends inside PORT or OBS")

    for number, token in stream:
        if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement(token)
        elif token == "UNITS":
            for number, token in stream:
                if token == "END":
                    next(stream)
                    break
                words = statement(token)
                if words[:2] == ["DATABASE", "MICRONS"]:
                    dbu = int(words[2])
            else:
                raise ValueError("LEF ends inside UNITS")
        elif token == "MACRO":
            if dbu is None:
                raise ValueError(f"line {number}: MACRO before UNITS")
            macro = Macro()
            _, macro.name = next(stream)
            origin = (0, 0)
            for number, token in stream:
                if token == "END":
                    _, name = next(stream)
                    if name != macro.name:
                        raise ValueError(f"line {number}: END {name} in MACRO {macro.name}")
                    break
                if token == "PIN":
                    _, name = next(stream)
                    pin = {"direction": None, "use": None, "shapes": []}
                    for number, token in stream:
                        if token == "END":
                            next(stream)
                            break
                        if token == "PORT":
                            shapes(pin["shapes"])
                            continue
                        words = statement(token)
                        if words[0] == "DIRECTION":
                            pin["direction"] = words[1]
                        elif words[0] == "USE":
                            pin["use"] = words[1]
                        elif words[0] != "SHAPE":
                            raise ValueError(f"line {number}: unread statement {' '.join(words)}")
                    else:
                        raise ValueError(f"LEF ends inside PIN {name}")
                    macro.pins[name] = pin
                elif token == "OBS":
                    found = []
                    shapes(found)
                    for layer, rect in found:
                        macro.obstructions[layer].append(rect)
                else:
                    words = statement(token)
                    if words[0] == "CLASS":
                        macro.macro_class = words[1]
                    elif words[0] == "SIZE":
                        macro.size = (int(round(Decimal(words[1]) * dbu)), int(round(Decimal(words[3]) * dbu)))
                    elif words[0] == "ORIGIN":
                        origin = tuple(int(round(Decimal(word) * dbu)) for word in words[1:3])
                    elif words[0] not in ("FOREIGN", "SYMMETRY", "SITE"):
                        raise ValueError(f"line {number}: unread statement {' '.join(words)}")
            else:
                raise ValueError(f"LEF ends inside MACRO {macro.name}")
            macro.origin = origin
            macro.dbu = dbu
            macros.append(macro)
        elif token == "END":
            _, word = next(stream)
            if word != "LIBRARY":
                raise ValueError(f"line {number}: END {word} outside a macro")
            library_ended = True
        else:
            raise ValueError(f"line {number}: unread statement {' '.join(statement(token))}")
    if not library_ended:
        raise ValueError("no END LIBRARY")
    return macros


# Geometry
class Cover:
    """Rectangles indexed by grid buckets, for the area of a rectangle that they leave open."""

    def __init__(self, rects):
        self.buckets = collections.defaultdict(list)
        for rect in rects:
            for key in self.keys(rect):
                self.buckets[key].append(rect)

    @staticmethod
    def keys(rect):
        for i in range(rect[0] // BUCKET, (rect[2] - 1) // BUCKET + 1):
            for j in range(rect[1] // BUCKET, (rect[3] - 1) // BUCKET + 1):
                yield i, j

    def contains(self, rect):
        return any(other[0] <= rect[0] and other[1] <= rect[1] and other[2] >= rect[2] and other[3] >= rect[3]
                   for other in self.buckets.get((rect[0] // BUCKET, rect[1] // BUCKET), ()))

    def open_part(self, rect):
        if rect[0] >= rect[2] or rect[1] >= rect[3] or self.contains(rect):
            return []
        cutters = {other for key in self.keys(rect) for other in self.buckets.get(key, ())}
        pieces = [rect]
        for cutter in sorted(cutters):
            remaining = []
            for piece in pieces:
                if not query.overlaps(piece, cutter):
                    remaining.append(piece)
                    continue
                if piece[1] < cutter[1]:
                    remaining.append((piece[0], piece[1], piece[2], cutter[1]))
                if cutter[3] < piece[3]:
                    remaining.append((piece[0], cutter[3], piece[2], piece[3]))
                bottom, top = max(piece[1], cutter[1]), min(piece[3], cutter[3])
                if piece[0] < cutter[0]:
                    remaining.append((piece[0], bottom, cutter[0], top))
                if cutter[2] < piece[2]:
                    remaining.append((cutter[2], bottom, piece[2], top))
            pieces = remaining
            if not pieces:
                break
        return pieces


def area(rects, dbu):
    return sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects) / dbu / dbu


def um(rect, dbu):
    return "(" + " ".join(query.microns(value, dbu) for value in rect) + ")"


def check(block, macro):
    faults = []
    dbu = block.getDbUnitsPerMicron()
    die = query.die_box(block)
    keepout = query.keepout_box(block)
    outside = query.die_less(die, keepout)
    shift = (die[0] - macro.origin[0], die[1] - macro.origin[1])

    def placed(rect):
        return (rect[0] + shift[0], rect[1] + shift[1], rect[2] + shift[0], rect[3] + shift[1])

    obstructions = {layer: [placed(rect) for rect in rects] for layer, rects in macro.obstructions.items()}
    pin_rects = collections.defaultdict(list)
    for pin in macro.pins.values():
        for layer, rect in pin["shapes"]:
            pin_rects[layer].append(placed(rect))

    # Outline
    if macro.name != block.getName():
        faults.append(f"MACRO {macro.name}, database block {block.getName()}")
    if macro.macro_class != "BLOCK":
        faults.append(f"CLASS {macro.macro_class}, not BLOCK")
    if macro.size != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"SIZE {macro.size}, die {die[2] - die[0]} x {die[3] - die[1]} dbu")

    # Pins
    for bterm in block.getBTerms():
        name = bterm.getName()
        pin = macro.pins.get(name)
        if pin is None:
            faults.append(f"pin {name} missing")
            continue
        if (pin["direction"], pin["use"]) != (bterm.getIoType(), bterm.getSigType()):
            faults.append(f"pin {name}: DIRECTION {pin['direction']} USE {pin['use']}, database "
                          f"{bterm.getIoType()} {bterm.getSigType()}")
        expected = sorted((item.getTechLayer().getName(), query.box(item))
                          for bpin in bterm.getBPins() for item in bpin.getBoxes())
        written = sorted((layer, placed(rect)) for layer, rect in pin["shapes"])
        if written != expected:
            faults.append(f"pin {name}: {len(written)} shapes differ from the database's {len(expected)}")
    for name in sorted(set(macro.pins) - {bterm.getName() for bterm in block.getBTerms()}):
        faults.append(f"pin {name} is not a port of the database")

    # Keep-out below met4
    for layer in LOWER_LAYERS:
        over = [query.clip(rect, keepout) for rect in obstructions.get(layer, []) if query.overlaps(rect, keepout)]
        if over:
            faults.append(f"{layer} OBS covers {area(query.merge(over), dbu):.1f} um2 of the keep-out {um(keepout, dbu)}")

    # Die outside the keep-out
    for layer in LOWER_LAYERS + ("met4",):
        cover = Cover(obstructions.get(layer, []))
        open_parts = [part for piece in outside for part in cover.open_part(piece)]
        if open_parts:
            faults.append(f"{layer} OBS leaves {area(open_parts, dbu):.1f} um2 of the die outside the keep-out open, "
                          f"such as {um(open_parts[0], dbu)}")

    # Block shapes
    layers = set(METAL_LAYERS)
    routed = query.block_shapes(block, layers, kinds=("signal", "special"))
    covers = {layer: Cover(obstructions.get(layer, []) + pin_rects.get(layer, [])) for layer in METAL_LAYERS}

    # Instances whose outline lies inside one OBS rectangle on each of their metal layers are
    # not opened up.
    master_layers = {}
    cells = collections.defaultdict(list)
    margin = dbu
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_layers:
            boxes = list(master.getObstructions())
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes.extend(mpin.getGeometry())
            master_layers[master.getName()] = {item.getTechLayer().getName() for item in boxes
                                               if item.getTechLayer() is not None} & layers
        outline = query.box(inst.getBBox())
        outline = (outline[0] - margin, outline[1] - margin, outline[2] + margin, outline[3] + margin)
        if all(covers[layer].contains(outline) for layer in master_layers[master.getName()]):
            continue
        for layer, rect in query.instance_shapes(inst):
            if layer in layers:
                cells[layer].append(rect)

    # met4 over the keep-out
    met4_shapes = Cover(routed.get("met4", []) + cells.get("met4", []))
    over = [query.clip(rect, keepout) for rect in obstructions.get("met4", []) if query.overlaps(rect, keepout)]
    open_parts = [part for rect in over for part in met4_shapes.open_part(rect)]
    if open_parts:
        faults.append(f"met4 OBS over the keep-out covers {area(query.merge(open_parts), dbu):.1f} um2 where the "
                      f"block has no met4, such as {um(open_parts[0], dbu)}")
    supply = Cover([rect for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                    for layer, rect in query.special_shapes(net) if layer == "met4"])
    for obstruction in block.getObstructions():
        band = query.box(obstruction.getBBox())
        if obstruction.getBBox().getTechLayer().getName() != "met4" or not query.overlaps(band, keepout):
            continue
        band = query.clip(band, keepout)
        over = [query.clip(rect, band) for rect in obstructions.get("met4", []) if query.overlaps(rect, band)]
        open_parts = [part for rect in over for part in supply.open_part(rect)]
        if open_parts:
            faults.append(f"met4 OBS covers {area(query.merge(open_parts), dbu):.1f} um2 of the met4 obstruction "
                          f"{um(band, dbu)} in the keep-out off the power straps")

    # met5
    top_shapes = routed.get("met5", []) + cells.get("met5", []) + [
        rect for layer, rect in query.pin_shapes(block) if layer == "met5"]
    top_cover = Cover(top_shapes)
    open_parts = [part for rect in obstructions.get("met5", []) for part in top_cover.open_part(rect)]
    if open_parts:
        faults.append(f"met5 OBS covers {area(query.merge(open_parts), dbu):.1f} um2 where the block has no met5, "
                      f"such as {um(open_parts[0], dbu)}")

    # Every shape covered
    for layer in METAL_LAYERS:
        shapes = routed.get(layer, []) + cells.get(layer, [])
        open_parts = [part for rect in shapes for part in covers[layer].open_part(rect)]
        if open_parts:
            faults.append(f"{layer}: {len(open_parts)} parts of block shapes lie outside every OBS and PIN "
                          f"rectangle, such as {um(open_parts[0], dbu)}")
        elif not shapes and layer != "li1":
            faults.append(f"{layer}: no block shapes found in the database")

    # OVERLAP
    overlap = obstructions.get("OVERLAP", [])
    if not overlap:
        faults.append("no OVERLAP rectangles, so the block's placed outline closes the keep-out")
    over = [query.clip(rect, keepout) for rect in overlap if query.overlaps(rect, keepout)]
    if over:
        faults.append(f"OVERLAP covers {area(query.merge(over), dbu):.1f} um2 of the keep-out")
    if overlap:
        cover = Cover(overlap)
        open_parts = [part for piece in outside for part in cover.open_part(piece)]
        if open_parts:
            faults.append(f"OVERLAP leaves {area(open_parts, dbu):.1f} um2 of the die outside the keep-out open")
    return faults


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--lef", required=True, help="abstract to check")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.lef):
        fail(f"no LEF {arguments.lef}")
    block = query.read_block(arguments.db)
    try:
        macros = [macro for macro in read_lef(arguments.lef) if macro.name == block.getName()]
        if len(macros) != 1:
            fail(f"{arguments.lef} has {len(macros)} macros named {block.getName()}")
        faults = check(block, macros[0])
    except (ValueError, StopIteration) as error:
        fail(f"{arguments.lef}: {error or 'ends early'}")
    for fault in faults:
        print(f"check_lef: {fault}")
    if faults:
        fail(f"{arguments.lef}: {len(faults)} faults")
    print(f"check_lef: {arguments.lef} matches {arguments.db}")
    sys.stdout.flush()
    os._exit(0)
