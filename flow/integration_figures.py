# Integration figures of stx from a routed database, written as an rst fragment; run with openroad -python
import argparse
import collections
import csv
import json
import os
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import abstract_lef as query  # noqa: E402

KIT_LIBS = os.path.join(os.environ.get("PDK_ROOT", "/"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")
# Corner, cell library, SPEF corner. No typical SPEF is extracted, so tt takes the slow one.
CORNERS = (
    ("ss", "sky130_fd_sc_hd__ss_100C_1v60.lib", "slow"),
    ("tt", "sky130_fd_sc_hd__tt_025C_1v80.lib", "slow"),
    ("ff", "sky130_fd_sc_hd__ff_n40C_1v95.lib", "fast"),
)

# Clock arrival at every register and macro clock pin, as "clock pin ns" lines. The OCV derates
# of the SDC are removed, so that the figures are the tree's own delays. No command reports the
# clock and source edge of an arrival, so they are read from the path's tag.
ARRIVALS = r"""
unset_timing_derate
set lines {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_property [lindex $clocks 0] name]
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
    if {$path eq "NULL"} continue
    if {[regexp {(\S+) \^ \(clock prop\)} [$path tag] -> source] && $source eq $clock} {
      lappend lines "$clock [get_full_name $pin] [expr {[$path arrival] * 1e9}]"
      break
    }
  }
}
return [join $lines \n]
"""


def fail(message):
    print(f"integration_figures: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


def um(value, dbu):
    return f"{value / dbu:,.2f}"


# Timing session of one corner, run as a child process because OpenSTA keeps one set of
# libraries and parasitics a session
def corner_session(arguments):
    import openroad
    name, library, spef_corner = next(corner for corner in CORNERS if corner[0] == arguments.corner_session)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    commands = [f"read_db {arguments.db}", f"read_liberty {KIT_LIBS}/{library}"]
    commands += [f"read_liberty {lib}" for lib in sram_libs(arguments.kit)]
    commands += [f"read_spef {spef(arguments.db, spef_corner)}", f"read_sdc {arguments.sdc}"]
    # evalTclString returns on a Tcl error as on success, so each command is caught here.
    for command in commands:
        if design.evalTclString(f"catch {{{command}}} message") != "0":
            fail(f"{command}: {design.evalTclString('set message')}")
    print(json.dumps({"corner": name, "arrivals": design.evalTclString(ARRIVALS)}))


def sram_libs(kit):
    return sorted(os.path.join(kit, name) for name in os.listdir(kit)
                  if name.startswith("sky130_sram_") and name.endswith(".lib"))


def spef(database, corner):
    return f"{os.path.splitext(database)[0]}_{corner}.spef"


def insertion_delays(arguments):
    sessions = {}
    for name, _, _ in CORNERS:
        command = ["openroad", "-python", "-no_init", os.path.abspath(__file__),
                   "--db", arguments.db, "--sdc", arguments.sdc, "--kit", arguments.kit, "--corner-session", name]
        sessions[name] = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    delays = {}
    for name, session in sessions.items():
        output, errors = session.communicate()
        found = [line for line in output.splitlines() if line.startswith("{")]
        if session.returncode != 0 or len(found) != 1:
            fail(f"{name} timing session failed: {errors.strip().splitlines()[-1:] or output[-200:]}")
        for line in json.loads(found[0])["arrivals"].splitlines():
            clock, _, value = line.split()
            delays.setdefault(clock, {}).setdefault(name, []).append(float(value))
    return delays


def side(rect, die):
    if rect[0] <= die[0]:
        return "west"
    if rect[2] >= die[2]:
        return "east"
    if rect[3] >= die[3]:
        return "north"
    if rect[1] <= die[1]:
        return "south"
    return "inside"


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def group(name):
    return name.split("[")[0]


# Tracks of a layer, as positions across its direction
def tracks(block, layer):
    grid = block.findTrackGrid(layer)
    return list(grid.getGridX() if layer.getDirection() == "VERTICAL" else grid.getGridY())


# Tracks in [low, high) across the layer's direction that no block shape comes near over the
# span along it. A shape takes a track when it lies within half a minimum width plus the
# minimum spacing of the track's centre line.
def free_tracks(layer, positions, low, high, span, shapes):
    clearance = layer.getWidth() // 2 + layer.getSpacing()
    vertical = layer.getDirection() == "VERTICAL"
    taken = []
    for rect in shapes:
        across = (rect[0], rect[2]) if vertical else (rect[1], rect[3])
        along = (rect[1], rect[3]) if vertical else (rect[0], rect[2])
        if along[0] < span[1] and along[1] > span[0]:
            taken.append((across[0] - clearance, across[1] + clearance))
    inside = [position for position in positions if low <= position < high]
    free = [position for position in inside if not any(start < position < end for start, end in taken)]
    return len(free), len(inside)


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


def main(arguments):
    block = query.read_block(arguments.db)
    tech = block.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    die = query.die_box(block)
    core = query.box(block.getCoreArea())
    try:
        keepout = query.keepout_box(block)
    except ValueError as error:
        fail(str(error))
    margin = int(round(arguments.margin * dbu))
    around = (keepout[0] - margin, keepout[1] - margin, keepout[2] + margin, keepout[3] + margin)
    lines = [
        f".. Generated by flow/integration_figures.py from {arguments.source or os.path.basename(arguments.db)} and "
        f"{os.path.basename(arguments.sdc)}. Do not edit.",
        "",
    ]

    # Outline
    # Each part of the fragment follows a marker comment, so that a document can include the
    # parts in places of its own.
    lines += [".. figures: outline", ""]
    width = keepout[2] - keepout[0]
    height = keepout[3] - keepout[1]
    lines += table(["Figure", "x (um)", "y (um)", "Size (um)"], [
        ["die", f"{um(die[0], dbu)} to {um(die[2], dbu)}", f"{um(die[1], dbu)} to {um(die[3], dbu)}",
         f"{um(die[2] - die[0], dbu)} x {um(die[3] - die[1], dbu)}"],
        ["core", f"{um(core[0], dbu)} to {um(core[2], dbu)}", f"{um(core[1], dbu)} to {um(core[3], dbu)}",
         f"{um(core[2] - core[0], dbu)} x {um(core[3] - core[1], dbu)}"],
        ["keep-out", f"{um(keepout[0], dbu)} to {um(keepout[2], dbu)}", f"{um(keepout[1], dbu)} to {um(keepout[3], dbu)}",
         f"{um(width, dbu)} x {um(height, dbu)}"],
    ])
    share = width * height / ((die[2] - die[0]) * (die[3] - die[1]))
    lines += [f"The keep-out covers {share:.1%} of the die.", ""]

    # Pins
    lines += [".. figures: pins", ""]
    counts = collections.Counter()
    sides = collections.defaultdict(set)
    supply = collections.Counter()
    ports = []
    for bterm in block.getBTerms():
        boxes = [(item.getTechLayer().getName(), query.box(item)) for bpin in bterm.getBPins() for item in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            for layer, _ in boxes:
                supply[(bterm.getName(), layer)] += 1
            continue
        if len(boxes) != 1:
            fail(f"port {bterm.getName()} has {len(boxes)} pin shapes")
        layer, rect = boxes[0]
        counts[(side(rect, die), layer)] += 1
        sides[group(bterm.getName())].add((side(rect, die), layer))
        ports.append((bterm, rect))
    lines += table(["Side", "Layer", "Signal pins"], [[edge, layer, str(count)] for (edge, layer), count in sorted(counts.items())])
    lines += table(["Port", "Side", "Layer"],
                   [[f"``{name}``", ", ".join(sorted({edge for edge, _ in found})),
                     ", ".join(sorted({layer for _, layer in found}))] for name, found in sorted(sides.items())])
    lines += [", ".join(f"``{name}`` has {count} pin shapes on {layer}" for (name, layer), count in sorted(supply.items()))
              + ", one on each of its straps.", ""]

    # Tracks and straps over the keep-out
    lines += [".. figures: keep-out", ""]
    met4 = tech.findLayer("met4")
    met5 = tech.findLayer("met5")
    reach = (min(around[0], die[0]), around[1], max(around[2], die[2]), around[3])
    shapes = query.block_shapes(block, {"met4", "met5"},
                                instance_filter=lambda inst, outline: query.overlaps(outline, reach))
    rows = []
    for layer in (met4, met5):
        vertical = layer.getDirection() == "VERTICAL"
        positions = tracks(block, layer)
        found = shapes.get(layer.getName(), [])
        if vertical:
            over = free_tracks(layer, positions, keepout[0], keepout[2], (keepout[1], keepout[3]), found)
            ring = free_tracks(layer, positions, around[0], around[2], (around[1], around[3]), found)
        else:
            over = free_tracks(layer, positions, keepout[1], keepout[3], (keepout[0], keepout[2]), found)
            ring = free_tracks(layer, positions, around[1], around[3], (around[0], around[2]), found)
        rows.append([layer.getName(), "vertical" if vertical else "horizontal",
                     f"{over[0]} of {over[1]}", f"{ring[0]} of {ring[1]}"])
    lines += table(["Layer", "Tracks", "Free over the keep-out", f"Free over the keep-out and {arguments.margin:g} um around it"], rows)
    west = free_tracks(met5, tracks(block, met5), keepout[1], keepout[3], (die[0], keepout[2]), shapes.get("met5", []))
    east = free_tracks(met5, tracks(block, met5), keepout[1], keepout[3], (keepout[0], die[2]), shapes.get("met5", []))
    lines += [
        "A track is free where no shape of the block on its layer comes within half a minimum width plus the "
        "minimum spacing of its centre line over the whole span.",
        f"Of the met5 tracks at the keep-out's height, {west[0]} run free from the keep-out to the west edge and "
        f"{east[0]} to the east edge.",
        "",
    ]

    straps = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for item in swire.getWires():
                if item.isVia() or item.getTechLayer().getName() not in ("met4", "met5"):
                    continue
                rect = query.box(item)
                layer = item.getTechLayer().getName()
                crosses = (rect[1] <= keepout[1] and rect[3] >= keepout[3]) if layer == "met4" else (
                    rect[0] <= keepout[0] and rect[2] >= keepout[2])
                if query.overlaps(rect, keepout) and crosses:
                    straps[(layer, net.getName())].append(rect)
    rows = []
    for (layer, net), rects in sorted(straps.items()):
        vertical = layer == "met4"
        centres = sorted(centre(rect)[0 if vertical else 1] for rect in rects)
        widths = sorted({(rect[2] - rect[0]) if vertical else (rect[3] - rect[1]) for rect in rects})
        pitches = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
        rows.append([layer, f"``{net}``", str(len(rects)), ", ".join(um(value, dbu) for value in widths),
                     ", ".join(um(value, dbu) for value in pitches) or "-",
                     f"{'x' if vertical else 'y'} = {um(centres[0], dbu)} to {um(centres[-1], dbu)}"])
    lines += table(["Layer", "Net", "Straps across the keep-out", "Width (um)", "Pitch (um)", "Centres (um)"], rows)

    # Clock insertion delay
    lines += [".. figures: clocks", ""]
    delays = insertion_delays(arguments)
    rows = []
    for clock in sorted(delays):
        for name, _, _ in CORNERS:
            values = delays[clock].get(name, [])
            if not values:
                fail(f"no clock pins of {clock} at {name}")
            rows.append([f"``{clock}``", name, str(len(values)), f"{statistics.mean(values):.3f}",
                         f"{min(values):.3f}", f"{max(values):.3f}"])
    lines += table(["Clock", "Corner", "Clock pins", "Mean (ns)", "Minimum (ns)", "Maximum (ns)"], rows)
    lines += [
        "Insertion delay is the propagated arrival at every register and SRAM clock pin, from the functional "
        "SDC without its derates. The tt corner uses the slow SPEF, because no typical one is extracted.",
        "",
    ]

    # First cells
    # The first cell of an input is each logic cell that the port's net drives, and of an output
    # the cell that drives it. Antenna diodes on the net are left out.
    lines += [".. figures: first cells", ""]
    distances = []
    unused = []
    for bterm, rect in ports:
        net = bterm.getNet()
        x, y = centre(rect)
        iterms = [iterm for iterm in (net.getITerms() if net is not None else [])
                  if "diode" not in iterm.getInst().getMaster().getName()]
        wanted = [iterm for iterm in iterms if iterm.isOutputSignal() == (bterm.getIoType() == "OUTPUT")]
        cells = []
        for iterm in wanted or iterms:
            inst = iterm.getInst()
            cx, cy = centre(query.box(inst.getBBox()))
            cells.append((abs(cx - x) + abs(cy - y), inst.getName(), inst.getMaster().getName()))
        if not cells:
            unused.append(bterm.getName())
            continue
        farthest = max(cells)
        distances.append((farthest[0] / dbu, bterm.getName(), side(rect, die), farthest[1], farthest[2]))
    distances.sort(key=lambda row: (-row[0], row[1]))
    limit = arguments.limit if arguments.limit is not None else 50.0
    over = [row for row in distances if row[0] > limit]
    values = [row[0] for row in distances]
    lines += [
        f"Of the {len(distances)} connected signal ports, {len(over)} have their first cell more than {limit:g} um "
        f"from the pin, measured as the Manhattan distance from the pin's centre to the cell's centre (the "
        f"farthest one where an input drives several). The worst is {values[0]:,.1f} um and the median "
        f"{statistics.median(values):,.1f} um.",
        "",
    ]
    if unused:
        lines += [f"No cell is connected to {', '.join(f'``{name}``' for name in unused)}.", ""]
    groups = collections.defaultdict(list)
    for row in distances:
        groups[group(row[1])].append(row[0])
    lines += table(["Port", "Pins", "Worst (um)", "Median (um)", f"Over {limit:g} um"],
                   [[f"``{name}``", str(len(found)), f"{max(found):,.1f}", f"{statistics.median(found):,.1f}",
                     str(sum(value > limit for value in found))] for name, found in sorted(groups.items())])

    # Every port, in its own part of the fragment for a separate include
    lines += [".. figures: every port", ""]
    lines += table(["Port", "Side", "First cell", "Master", "Distance (um)"],
                   [[f"``{name}``", edge, f"``{inst}``", master.replace("sky130_fd_sc_hd__", ""), f"{distance:,.1f}"]
                    for distance, name, edge, inst, master in distances])
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as output:
            writer = csv.writer(output, lineterminator="\n")
            writer.writerow(["port", "side", "cell", "master", "distance_um"])
            for distance, name, edge, inst, master in distances:
                writer.writerow([name, edge, inst, master, f"{distance:.2f}"])

    with open(arguments.rst, "w") as output:
        output.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"integration_figures: wrote {arguments.rst}")
    if arguments.limit is None:
        return
    for distance, name, edge, inst, master in over:
        print(f"integration_figures: {name} is {distance:,.1f} um from {inst}")
    if over:
        fail(f"{len(over)} ports have their first cell more than {limit:g} um from the pin")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="routed database, with its SPEFs beside it")
    parser.add_argument("--sdc", required=True, help="functional SDC")
    parser.add_argument("--kit", default=os.environ.get("KIT"), help="folder of the SRAM Liberty views")
    parser.add_argument("--rst", help="fragment to write")
    parser.add_argument("--source", help="the database's name in the fragment's header, such as its run")
    parser.add_argument("--csv", help="every port's distance")
    parser.add_argument("--margin", type=float, default=20.0, help="um around the keep-out for free tracks")
    parser.add_argument("--limit", type=float, help="um from a pin to its first cell; fails beyond it (counts at 50 um without it)")
    parser.add_argument("--corner-session", help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    for path in (arguments.db, arguments.sdc):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if not arguments.kit or not os.path.isdir(arguments.kit):
        fail("no SRAM views: give --kit or set KIT")
    if arguments.corner_session:
        corner_session(arguments)
    else:
        if not arguments.rst:
            fail("no --rst")
        main(arguments)
    sys.stdout.flush()
    os._exit(0)
