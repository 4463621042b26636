# ============================================================================
# check_floorplan.py
# Placed design and flow settings against the floorplan plan
# ============================================================================

import re
import sys
from pathlib import Path

import odb

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

UTILIZATION        = 46.0      # percent, cells and macros over the core
FROZEN_ROW_GROUPS  = 105       # core height in groups of four rows, fixed at RTL freeze
UTILIZATION_SLACK  = 1.0       # points, at the routed outline
ASPECT             = 2.0       # core width over height
ASPECT_TOLERANCE   = 0.01
KEEPOUT_UM         = 20.0
CHANNEL_UM         = (180.0, 220.0)
CORRIDOR_UM        = (135.0, 165.0)
EDGE_STRIP_UM      = (108.0, 132.0)
MACROS             = 8
COLUMN_ORIENTS     = ["MX", "R0", "MX", "R0"]
DSP_CHAINS         = 16
CFG_CHAINS         = 1
MAX_CHAIN          = 700
SPARE_PREFIX       = "spare_"
TIE_CELLS          = ("sg13g2_tiehi", "sg13g2_tielo")
TOP_SIGNAL_LAYER   = "Metal5"
SUPPLY_PIN_LAYER   = "TopMetal1"
RESERVED_LAYER     = "TopMetal2"
PIN_SIDES = [
    (r"s_axis_", "west"),
    (r"ft_in\[", "west"),
    (r"ft_out\[", "east"),
    (r"rep_|reg_|clk_dsp$|cfg_clk$|rst_|scan_", "south"),
]

results = []


def check(name, ok, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")


def um(value):
    return value / block.getDbUnitsPerMicron()


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
final = "--final" in sys.argv
if len(arguments) != 1 or not Path(arguments[0]).is_file():
    print("FAIL usage: check_floorplan.py DATABASE.odb [--final] (database missing)")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, arguments[0])
block = database.getChip().getBlock()
tech = database.getTech()
core = block.getCoreArea()
die = block.getDieArea()

macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
cells = [i for i in block.getInsts()
         if not i.getMaster().isBlock() and not i.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

core_area = um(core.dx()) * um(core.dy())
used = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in cells + macros)
utilization = 100.0 * used / core_area
if final:
    check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_SLACK,
          f"{utilization:.2f}% against {UTILIZATION}% +/- {UTILIZATION_SLACK}")
else:
    check("utilization", utilization <= UTILIZATION + UTILIZATION_SLACK,
          f"{utilization:.2f}%, at most {UTILIZATION + UTILIZATION_SLACK}% before routing")

aspect = core.dx() / core.dy()
check("aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
      f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, ratio {aspect:.3f}")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

check("macro count", len(macros) == MACROS, f"{len(macros)}")
for inst in macros:
    box = inst.getBBox()
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    check(f"macro {inst.getName()} placed", inside and fixed, f"{inst.getPlacementStatus()}, {inst.getOrient()}")

middle = (core.xMin() + core.xMax()) / 2
west = sorted((m for m in macros if m.getBBox().xMax() < middle), key=lambda m: m.getBBox().yMin())
east = sorted((m for m in macros if m.getBBox().xMin() > middle), key=lambda m: m.getBBox().yMin())
for side, column in (("west", west), ("east", east)):
    orients = [m.getOrient() for m in column]
    check(f"{side} column orientation", orients == COLUMN_ORIENTS, f"{orients} from the south")
    if len(column) == 4:
        gaps = [um(column[k + 1].getBBox().yMin() - column[k].getBBox().yMax()) for k in range(3)]
        check(f"{side} channels", all(CHANNEL_UM[0] <= g <= CHANNEL_UM[1] for g in (gaps[0], gaps[2])),
              f"{gaps[0]:.1f} and {gaps[2]:.1f} um")
        check(f"{side} corridor", CORRIDOR_UM[0] <= gaps[1] <= CORRIDOR_UM[1], f"{gaps[1]:.1f} um")
        strip = um(column[0].getBBox().xMin() - core.xMin()) if side == "west" else um(core.xMax() - column[0].getBBox().xMax())
        check(f"{side} edge strip", EDGE_STRIP_UM[0] <= strip <= EDGE_STRIP_UM[1], f"{strip:.1f} um")

keepout = int(KEEPOUT_UM * block.getDbUnitsPerMicron())
intruders = []
for inst in cells:
    box = inst.getBBox()
    for macro in macros:
        near = macro.getBBox()
        if (box.xMin() < near.xMax() + keepout and near.xMin() - keepout < box.xMax()
                and box.yMin() < near.yMax() + keepout and near.yMin() - keepout < box.yMax()):
            intruders.append(inst.getName())
            break
check("keep-outs", not intruders, f"{len(intruders)} cells within {KEEPOUT_UM} um of a macro {intruders[:3]}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------


def edge_of(bterm):
    box = bterm.getBBox()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin() + 1000:
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, bterm.getName())), None)
    if wanted is None or edge_of(bterm) != wanted:
        misplaced.append(f"{bterm.getName()} on {edge_of(bterm)}")
check("pin sides", not misplaced, f"{len(misplaced)} misplaced {misplaced[:4]}")

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
high_wires = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            if decoder.getLayer().getRoutingLevel() > top_level:
                high_wires.add(net.getName())
        opcode = decoder.next()
check("signal layers", not high_wires, f"{len(high_wires)} nets above {TOP_SIGNAL_LAYER}")
routing_top = block.getMaxRoutingLayer()
check("routing layer setting", 0 < routing_top <= top_level,
      f"top routing level {routing_top}, {TOP_SIGNAL_LAYER} is {top_level}")

reserved = []
supply_pins = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            via = shape.getTechVia() or shape.getBlockVia() if shape.isVia() else None
            layer = via.getTopLayer() if via else shape.getTechLayer()
            if layer.getName() == RESERVED_LAYER:
                reserved.append(net.getName())
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            supply_pins.extend(box.getTechLayer().getName() for box in pin.getBoxes())
check("reserved layer", not reserved, f"{len(reserved)} supply shapes on {RESERVED_LAYER}")
check("supply pins", bool(supply_pins) and set(supply_pins) == {SUPPLY_PIN_LAYER},
      f"{len(supply_pins)} pin shapes on {sorted(set(supply_pins))}")

settings = Path("flow/setup.tcl").read_text()
layer_settings = dict(re.findall(r"^set\s+(max_signal_layer|supply_pin_layer)\s+(\S+)", settings, re.M))
check("flow layer settings",
      layer_settings.get("max_signal_layer") == TOP_SIGNAL_LAYER and layer_settings.get("supply_pin_layer") == SUPPLY_PIN_LAYER,
      f"{layer_settings}")

floorplan = Path("flow/floorplan.tcl").read_text()
sizes = {k: float(v) for k, v in re.findall(r"^set\s+(row_groups|keepout)\s+([\d.]+)", floorplan, re.M)}
check("flow floorplan settings",
      sizes.get("row_groups", 0) == FROZEN_ROW_GROUPS and sizes.get("keepout", 0) >= KEEPOUT_UM, f"{sizes}")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------


def clock_root(inst):
    """The port that clocks a register, traced back through buffers, inverters and clock gates."""
    pin = inst.findITerm("CLK")
    for _ in range(64):
        net = pin.getNet() if pin else None
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        source = drivers[0].getInst()
        pin = source.findITerm("CLK") or source.findITerm("A")
    return None


def reach(net):
    """Input pins and ports that a net reaches, through repair buffers and inverters."""
    pins, ports = [], list(net.getBTerms())
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        if re.match(r"sg13g2_(buf|inv|dlygate)", term.getInst().getMaster().getName()):
            output = next(t for t in term.getInst().getITerms() if t.isOutputSignal())
            if output.getNet() is not None:
                more_pins, more_ports = reach(output.getNet())
                pins += more_pins
                ports += more_ports
        else:
            pins.append(term)
    return pins, ports


scan_flops = {i.getName(): i for i in cells if i.findITerm("SCD") is not None}
chained = set()
chains = []
for index in range(DSP_CHAINS + CFG_CHAINS):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        check(f"chain {index} ports", False, "scan_in or scan_out missing")
        continue
    flops = []
    closed = False
    net = scan_in.getNet()
    while net is not None:
        pins, ports = reach(net)
        following = [t.getInst() for t in pins
                     if t.getMTerm().getName() == "SCD" and t.getInst().getName() in scan_flops]
        if len(following) != 1 or following[0].getName() in chained:
            closed = flops and scan_out in ports
            break
        flop = following[0]
        flops.append(flop)
        chained.add(flop.getName())
        net = flop.findITerm("Q").getNet()
    if flops:
        chains.append((index, flops, closed))

if scan_flops and not chains:
    print("NOTE scan chains: not stitched in this database")
elif chains:
    check("chain count", len(chains) == DSP_CHAINS + CFG_CHAINS, f"{len(chains)}")
    # Spare flops stay out of the chains for metal-only changes. Each must
    # be a spare in fact, with its scan data and clock pins on tie cells.
    spare_flops = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    working = set(scan_flops) - spare_flops
    check("every scan flop chained", chained >= working,
          f"{len(chained & working)} of {len(working)}, besides {len(spare_flops)} spare flops")
    if spare_flops:
        def tied(inst, pin):
            net = inst.findITerm(pin).getNet()
            drivers = [t for t in net.getITerms() if t.isOutputSignal()] if net else []
            return len(drivers) == 1 and drivers[0].getInst().getMaster().getName() in TIE_CELLS
        untied = sorted(n for n in spare_flops if not (tied(scan_flops[n], "SCD") and tied(scan_flops[n], "CLK")))
        check("spare flops outside the chains", not (chained & spare_flops) and not untied,
              f"{len(spare_flops)} spare flops for metal-only changes, {len(chained & spare_flops)} chained, "
              f"{len(untied)} without tied scan and clock pins {untied[:3]}")
    for index, flops, closed in chains:
        clocks = {clock_root(f) for f in flops}
        wanted = "cfg_clk" if index >= DSP_CHAINS else "clk_dsp"
        tail_loads = [t for t in reach(flops[-1].findITerm("Q").getNet())[0] if t.getMTerm().getName() != "SCD"]
        first_stage = len(tail_loads) == 1 and tail_loads[0].getMTerm().getName() == "D"
        check(f"chain {index}",
              closed and len(flops) <= MAX_CHAIN and clocks == {wanted} and not first_stage,
              f"{len(flops)} flops on {sorted(c or '?' for c in clocks)}, "
              f"{'reaches' if closed else 'does not reach'} scan_out[{index}]"
              f"{', ends on a synchronizer first stage' if first_stage else ''}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if all(results) else 1)
