# Instance changes of an ECO database against its base, run with openroad -python
import argparse
import csv
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="base database (final.odb)")
parser.add_argument("--eco", required=True, help="ECO database (eco.odb)")
parser.add_argument("--csv", required=True)
parser.add_argument("--rst", required=True)
parser.add_argument("--max-change-pct", type=float, default=3.0)
parser.add_argument("--max-hold-pct", type=float, default=8.0)
parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
arguments = parser.parse_args()


# openroad -python prints a traceback for sys.exit, so a failure leaves through os._exit.
def fail(message):
    print(f"eco_changes: {message}", file=sys.stderr)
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


# Standard cells as the change count sees them, taps and fill left out
def counted(inst):
    master = inst.getMaster()
    name = master.getName()
    return not (master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER")
                or "tapvpwrvgnd" in name or name.startswith("sky130_fd_sc_hd__fill_"))


def cells(block):
    return {inst.getName(): inst for inst in block.getInsts() if counted(inst)}


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / 1e6


# The net that a cell drives, or for a diode the net it sits on, and the register, macro or port
# pins on that net
def driven(inst):
    iterms = [iterm for iterm in inst.getITerms() if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL"]
    outputs = [iterm for iterm in iterms if iterm.isOutputSignal()]
    if not (outputs or iterms):
        return "", ""
    net = (outputs or iterms)[0].getNet()
    endpoints = [f"{load.getInst().getName()}/{load.getMTerm().getName()}" for load in net.getITerms()
                 if load.isInputSignal() and (load.getInst().getMaster().isSequential()
                                              or load.getInst().getMaster().isBlock())]
    endpoints += [port.getName() for port in net.getBTerms()]
    return net.getName(), " ".join(sorted(endpoints)[:3]) + (" ..." if len(endpoints) > 3 else "")


base_block = read_block(arguments.base)
eco_block = read_block(arguments.eco)
base_cells = cells(base_block)
eco_cells = cells(eco_block)
if not base_cells or not eco_cells:
    fail("a database holds no standard cells")
base_dbu = base_block.getDbUnitsPerMicron()
eco_dbu = eco_block.getDbUnitsPerMicron()

rows = []
for name, inst in eco_cells.items():
    before = base_cells.get(name)
    after_master = inst.getMaster().getName()
    if before is None:
        rows.append([name, "added", "", after_master, "", *driven(inst)])
        continue
    x, y = before.getLocation()
    new_x, new_y = inst.getLocation()
    moved = abs(new_x / eco_dbu - x / base_dbu) + abs(new_y / eco_dbu - y / base_dbu)
    before_master = before.getMaster().getName()
    if before_master != after_master:
        rows.append([name, "resized", before_master, after_master, f"{moved:.2f}", *driven(inst)])
    elif (x, y) != (new_x, new_y) or before.getOrient() != inst.getOrient():
        rows.append([name, "moved", before_master, after_master, f"{moved:.2f}", *driven(inst)])
for name, inst in base_cells.items():
    if name not in eco_cells:
        rows.append([name, "removed", inst.getMaster().getName(), "", "", "", ""])
rows.sort(key=lambda row: (row[1], row[0]))

header = ["instance", "action", "cell_before", "cell_after", "moved_um", "net", "endpoints"]
note = f"Written by flow/eco_changes.py from {arguments.base} and {arguments.eco}."
with open(arguments.csv, "w", newline="") as file:
    file.write(f"# {note}\n")
    writer = csv.writer(file)
    writer.writerow(header)
    writer.writerows(rows)

with open(arguments.rst, "w") as file:
    file.write(f".. {note}\n\n")
    file.write(".. list-table:: Instance changes of the production stepping ECO\n")
    file.write("   :header-rows: 1\n\n")
    titles = ["Instance", "Action", "Cell before", "Cell after", "Moved (um)", "Net", "Endpoints"]
    for row in [titles] + [[f"``{value}``" if value and index in (0, 2, 3, 5, 6) else value
                            for index, value in enumerate(row)] for row in rows]:
        for index, value in enumerate(row):
            file.write(f"   {'*' if index == 0 else ' '} -{' ' if value else ''}{value}\n")

# Shares
counts = {}
for row in rows:
    counts[row[1]] = counts.get(row[1], 0) + 1
change_pct = 100.0 * len(rows) / len(base_cells)
cell_area = sum(area(inst) for inst in eco_cells.values())
hold_area = sum(area(inst) for name, inst in eco_cells.items() if name.startswith("hold"))
hold_pct = 100.0 * hold_area / cell_area
print(", ".join(f"{action} {counts.get(action, 0)}" for action in ("added", "removed", "resized", "moved")))
print(f"instances changed {len(rows)} of {len(base_cells)} base standard cells (no taps or fill), "
      f"{change_pct:.2f} % (limit {arguments.max_change_pct:g} %)")
print(f"hold buffers {hold_area:.0f} um2 of {cell_area:.0f} um2 cell area, "
      f"{hold_pct:.2f} % (limit {arguments.max_hold_pct:g} %)")
# Spare cells
# A production ECO leaves every spare as the base placed it, so that a later metal-only fix finds
# the cells where the base's layout has them.
base_spares = [name for name in base_cells if name.startswith(arguments.spare_prefix)]
changed_spares = [row[0] for row in rows if row[0].startswith(arguments.spare_prefix)]
print(f"spare cells changed {len(changed_spares)} of {len(base_spares)}"
      + (f" ({', '.join(changed_spares[:5])}{' ...' if len(changed_spares) > 5 else ''})" if changed_spares else ""))
failed = []
if changed_spares:
    failed.append("spare cells")
if change_pct > arguments.max_change_pct:
    failed.append("instance share")
if hold_pct > arguments.max_hold_pct:
    failed.append("hold buffer share")
if failed:
    fail(f"{' and '.join(failed)} over the limit")
