# ============================================================================
# check_spares.py
# Spare groups, their ties and their nearest clock leaves
# ============================================================================

import re
import sys
from pathlib import Path

import odb

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

LEAF_LOADS   = 7
TIE_CELLS    = ("sg13g2_tiehi", "sg13g2_tielo")
FIXED        = ("FIRM", "LOCKED")
SPARES_TCL   = Path("flow/spares.tcl")

results = []


def check(name, ok, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")


def usage(message):
    print(f"FAIL usage: check_spares.py DATABASE.odb [--reference FLOORPLAN.odb] [--no-tree] ({message})")
    sys.exit(1)


def read_block(path):
    if not Path(path).is_file():
        usage(f"{path} missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


arguments = [a for a in sys.argv[1:] if a != "--no-tree"]
reference = None
if "--reference" in arguments:
    at = arguments.index("--reference")
    if at + 1 >= len(arguments):
        usage("--reference needs a database")
    reference = arguments[at + 1]
    del arguments[at:at + 2]
if len(arguments) != 1:
    usage("one database")

block = read_block(arguments[0])
dbu = block.getDbUnitsPerMicron()

# Recipe and group count from the flow script
text = SPARES_TCL.read_text() if SPARES_TCL.is_file() else usage(f"{SPARES_TCL} missing")
recipe_text = re.search(r"set spare_recipe \{(.*?)\}", text, re.S)
columns = re.search(r"^set spare_columns\s+(\d+)", text, re.M)
if not recipe_text or not columns:
    usage(f"{SPARES_TCL} holds no recipe or column count")
recipe = {name: int(count) for name, count in re.findall(r"(sg13g2_\w+)\s+(\d+)", recipe_text.group(1))}
core = block.getCoreArea()
west_macros = [i for i in block.getInsts() if i.getMaster().isBlock() and i.getBBox().xMax() < (core.xMin() + core.xMax()) / 2]
expected_groups = int(columns.group(1)) * (len(west_macros) + 1)


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def loads(net):
    return [t for t in net.getITerms() if t.isInputSignal()] if net else []


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

groups = {}
for inst in block.getInsts():
    match = re.match(r"(spare_\d+)_", inst.getName())
    if match:
        groups.setdefault(match.group(1), []).append(inst)

check("group count", len(groups) == expected_groups, f"{len(groups)} groups, {expected_groups} planned")

# Clock leaves: buffers on clock nets that drive register clock pins
leaves = []
for inst in block.getInsts():
    name = inst.getName()
    if not inst.getMaster().getName().startswith("sg13g2_buf_") or name.startswith(("spare_", "sram_clock_")):
        continue
    output = inst.findITerm("X")
    net = output.getNet() if output else None
    if net is None or net.getSigType() != "CLOCK":
        continue
    if any(t.getInst().getMaster().isSequential() for t in loads(net)):
        leaves.append((inst, len(loads(net))))
if not leaves:
    if "--no-tree" in sys.argv:
        print("NOTE clock leaves: not judged before the clock tree")
    else:
        check("clock leaves", False, "no clock buffer drives a register clock pin (--no-tree before the tree)")

chained = set()
for bterm in block.getBTerms():
    if bterm.getName().startswith("scan_in["):
        chained.update(t.getInst().getName() for t in loads(bterm.getNet()))

reference_places = {}
if reference:
    for inst in read_block(reference).getInsts():
        if inst.getName().startswith("spare_"):
            reference_places[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
    check("reference spares", bool(reference_places), f"{len(reference_places)} spares in {reference}")

print(f"{'group':9} {'x um':>8} {'y um':>8} {'cells':>5}  {'nearest leaf':40} {'loads':>5} {'um':>6}")
total = 0
for group in sorted(groups):
    cells = groups[group]
    total += len(cells)
    problems = []

    # Recipe
    counts = {}
    for inst in cells:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    missing = [f"{name} {count - counts.get(name, 0)}" for name, count in recipe.items() if counts.get(name, 0) < count]
    if missing:
        problems.append(f"missing {missing}")

    # Place
    for inst in cells:
        if inst.getPlacementStatus() not in FIXED:
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        if reference_places:
            planned = reference_places.get(inst.getName())
            now = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
            if planned is None:
                problems.append(f"{inst.getName()} not in the reference")
            elif planned != now:
                problems.append(f"{inst.getName()} moved or changed from {planned} to {now}")

    # Ties and outputs
    ties = {t.getName() for t in cells if t.getMaster().getName() in TIE_CELLS}
    for inst in cells:
        is_tie = inst.getName() in ties
        if not is_tie and not inst.isDoNotTouch() and not inst.getMaster().isSequential():
            problems.append(f"{inst.getName()} is not dont_touch")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.isInputSignal():
                drivers = [t.getInst().getName() for t in net.getITerms() if t.isOutputSignal()] if net else []
                if drivers != [d for d in drivers if d in ties] or len(drivers) != 1 or net.getBTerms():
                    problems.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} on "
                                    f"{net.getName() if net else 'no net'}, not a tie of the group")
            elif iterm.isOutputSignal() and net is not None:
                foreign = [t for t in loads(net) if t.getInst() not in cells] + list(net.getBTerms())
                if not is_tie or foreign:
                    problems.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} drives {net.getName()}")
    chained_spares = [inst.getName() for inst in cells if inst.getName() in chained]
    if chained_spares:
        problems.append(f"in a chain {chained_spares}")

    # Nearest leaf
    x = sum(center(inst)[0] for inst in cells) / len(cells)
    y = sum(center(inst)[1] for inst in cells) / len(cells)
    leaf_text = "-"
    leaf_loads = distance = 0
    if leaves:
        leaf, leaf_loads = min(leaves, key=lambda entry: abs(center(entry[0])[0] - x) + abs(center(entry[0])[1] - y))
        distance = (abs(center(leaf)[0] - x) + abs(center(leaf)[1] - y)) / dbu
        leaf_text = leaf.getName()
        if leaf_loads > LEAF_LOADS:
            problems.append(f"nearest leaf {leaf_text} has {leaf_loads} loads")
    print(f"{group:9} {x / dbu:8.1f} {y / dbu:8.1f} {len(cells):5}  {leaf_text:40} {leaf_loads:5} {distance:6.1f}")
    check(group, not problems, "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else ""))

print(f"{total} spare cells in {len(groups)} groups, {sum(1 for i in block.getInsts() if not i.getMaster().isBlock())} cells in all")
print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if results and all(results) else 1)
