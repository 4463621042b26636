# ============================================================================
# check_views.py
# Hand-off views against the final database and sign-off
# ============================================================================

import argparse
import glob
import hashlib
import re
import sys
from pathlib import Path

TOLERANCE_NS       = 0.010     # model against flat, per port, edge and check
SIGNAL_LAYERS      = ["Metal2", "Metal3"]
SUPPLY_LAYER       = "TopMetal1"
COVERED_LAYERS     = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE_LAYER         = "TopMetal2"
CLOCKS             = ["clk_dsp", "cfg_clk"]
HELD_INPUTS        = ["scan_en", "scan_mode"]

results = []


def check(name, ok, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")


def finish():
    failed = results.count(False)
    if not results:
        print("FAIL nothing was checked")
        sys.exit(1)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def need(path):
    if not Path(path).is_file():
        check(f"{path} exists", False, "missing")
        finish()
    return Path(path)


# ----------------------------------------------------------------------------
# LEF abstract against the database
# ----------------------------------------------------------------------------

def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    section = None
    for raw in need(path).read_text().splitlines():
        line = raw.split("#")[0].strip()
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "CLASS" and section is None:
            macro["class"] = words[1]
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": set(), "count": 0}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] in macro["pins"]:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(round(float(value), 3) for value in words[1:5])
            if section == "pin":
                pin["shapes"].add((layer, rect))
                pin["count"] += 1
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
        elif words[0] in ("POLYGON", "PATH", "VIA") and section == "pin":
            pin["shapes"].add((layer, words[0], tuple(words[1:])))
            pin["count"] += 1
    return macro


def edge(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = [name for name, touches in
             (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0), ("north", y1 >= height)) if touches]
    return ",".join(sides) or "inside"


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0.0


def check_lef(arguments):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(need(arguments.odb)))
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.xMax() / scale
    height = die.yMax() / scale
    lef = read_lef(arguments.lef)

    # Outline
    check("macro name", lef.get("name") == block.getName(), f"{lef.get('name')} against {block.getName()}")
    check("class BLOCK", lef.get("class") == "BLOCK", str(lef.get("class")))
    check("origin at the die's", lef.get("origin", (0.0, 0.0)) == (0.0, 0.0) and die.xMin() == 0 and die.yMin() == 0,
          f"LEF {lef.get('origin', (0.0, 0.0))}, die ({die.xMin() / scale}, {die.yMin() / scale})")
    check("size equals the die", lef.get("size") == (width, height), f"LEF {lef.get('size')}, die ({width}, {height})")

    # Pins
    database_pins = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add((box.getTechLayer().getName(),
                            tuple(round(value / scale, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))))
        database_pins[bterm.getName()] = (bterm.getSigType(), bterm.getIoType(), shapes)

    missing = sorted(set(database_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(database_pins))
    check("pin names", not missing and not extra,
          f"{len(lef['pins'])} pins" + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))

    moved = []
    wrong_kind = []
    edges = {}
    for name, (kind, direction, shapes) in sorted(database_pins.items()):
        pin = lef["pins"].get(name)
        if pin is None:
            continue
        if pin["shapes"] != shapes:
            moved.append(name)
        expected_use = {"POWER": "POWER", "GROUND": "GROUND"}.get(kind, "SIGNAL")
        if pin["use"] != expected_use or (expected_use == "SIGNAL" and pin["direction"] != direction):
            wrong_kind.append(name)
        if expected_use == "SIGNAL":
            for layer, rect in pin["shapes"]:
                key = (layer, edge(rect, width, height))
                edges[key] = edges.get(key, 0) + 1
    check("pin layers, edges and positions equal the database's", not moved,
          f"{len(moved)} differ {moved[:5]}" if moved else "every shape equal")
    check("pin directions and use", not wrong_kind, f"{wrong_kind[:5]}" if wrong_kind else "")
    check("signal pins on an edge, on Metal2 or Metal3",
          all(side != "inside" and layer in SIGNAL_LAYERS for layer, side in edges),
          ", ".join(f"{layer} {side} {count}" for (layer, side), count in sorted(edges.items())))

    supplies = [name for name, (kind, _, _) in database_pins.items() if kind in ("POWER", "GROUND")]
    supply_layers = {layer for name in supplies for layer, _ in lef["pins"].get(name, {"shapes": set()})["shapes"]}
    check("supply pins on TopMetal1", bool(supplies) and supply_layers == {SUPPLY_LAYER},
          f"{', '.join(sorted(supplies))} on {sorted(supply_layers)}")

    # Obstructions
    check("obstruction layers", sorted(lef["obs"]) == sorted(COVERED_LAYERS), f"{sorted(lef['obs'])}")
    used = {layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]} | set(lef["obs"])
    check("TopMetal2 left free", FREE_LAYER not in used)
    die_area = width * height
    for layer in COVERED_LAYERS:
        rects = lef["obs"].get(layer, [])
        pins = [rect for pin in lef["pins"].values() for pin_layer, rect in pin["shapes"] if pin_layer == layer]
        covered = sum(area(rect) for rect in rects)
        open_area = die_area - sum(area(rect) for rect in pins)
        clash = sum(overlap(rect, pin) for rect in rects for pin in pins)
        outside = [rect for rect in rects if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height]
        check(f"{layer} covered apart from its pins",
              abs(covered - open_area) < 1e-3 * die_area and clash == 0 and not outside,
              f"{covered:.1f} of {open_area:.1f} um2, {clash:.3f} um2 over pins, {len(outside)} outside the die")


# ----------------------------------------------------------------------------
# LEF abstract against the previous release's
# ----------------------------------------------------------------------------

def check_abstract(arguments):
    built = read_lef(arguments.lef)
    base = read_lef(arguments.base)
    print(f"{arguments.lef} against {arguments.base}")

    # Outline
    for key in ("name", "class", "origin", "size"):
        check(f"macro {key}", built.get(key) == base.get(key), f"{built.get(key)} against {base.get(key)}")

    # Pins
    missing = sorted(set(base["pins"]) - set(built["pins"]))
    extra = sorted(set(built["pins"]) - set(base["pins"]))
    check("pin names", bool(base["pins"]) and not missing and not extra,
          f"{len(built['pins'])} against {len(base['pins'])} pins"
          + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))
    common = sorted(set(base["pins"]) & set(built["pins"]))
    for field in ("direction", "use"):
        differ = [name for name in common if built["pins"][name][field] != base["pins"][name][field]]
        check(f"pin {field}s", not differ,
              f"{len(differ)} differ, e.g. {differ[0]} {built['pins'][differ[0]][field]} against "
              f"{base['pins'][differ[0]][field]}" if differ else f"{len(common)} pins")
    differ = [name for name in common if built["pins"][name]["shapes"] != base["pins"][name]["shapes"]
              or built["pins"][name]["count"] != base["pins"][name]["count"]]
    shapes = sum(base["pins"][name]["count"] for name in common)
    detail = f"{shapes} shapes on {len(common)} pins"
    if differ:
        name = differ[0]
        ours = sorted(built["pins"][name]["shapes"] - base["pins"][name]["shapes"], key=str)
        theirs = sorted(base["pins"][name]["shapes"] - built["pins"][name]["shapes"], key=str)
        detail = f"{len(differ)} pins differ {differ[:5]}, e.g. {name} has {ours[:2]} in place of {theirs[:2]}"
    check("pin shapes, layer and rectangle", not differ, detail)

    # Obstructions are reported only
    for layer in sorted(set(built["obs"]) | set(base["obs"])):
        figures = []
        for macro in (built, base):
            rects = macro["obs"].get(layer, [])
            figures.append(f"{len(rects)} rectangles, {sum(area(rect) for rect in rects):.1f} um2")
        print(f"NOTE obstructions on {layer}: {figures[0]}, against {figures[1]}")


# ----------------------------------------------------------------------------
# Liberty models against flat timing
# ----------------------------------------------------------------------------

def read_figures(path):
    figures = {}
    for line in need(path).read_text().splitlines():
        if line.strip():
            kind, port, clock, edge_name, value = line.split("\t")
            figures[(kind, port, clock, edge_name)] = float(value)
    return figures


def check_liberty(arguments):
    report = [f"Liberty models against flat timing of {arguments.odb}, tolerance {TOLERANCE_NS * 1000:.0f} ps", ""]
    rows = []
    for corner in arguments.corners:
        library = need(arguments.lib.replace("CORNER", corner)).read_text()
        flat = read_figures(arguments.flat.replace("CORNER", corner))
        model = read_figures(arguments.model.replace("CORNER", corner))

        # Contents
        check(f"{corner}: area and leakage", re.search(r"\n\s*area : [0-9.]+;", library) is not None
              and re.search(r"\n\s*cell_leakage_power : [0-9.e+]+;", library) is not None)
        flagged = all(re.search(r'pin\("%s"\) \{\n\s*direction : input;\n\s*clock : true;' % clock, library)
                      for clock in CLOCKS)
        check(f"{corner}: clock pins flagged", flagged, ", ".join(CLOCKS))
        held = all(re.search(r'pin\("%s"\) \{' % name, library) for name in HELD_INPUTS)
        check(f"{corner}: scan_en and scan_mode present", held)
        check(f"{corner}: no supply as a signal pin", re.search(r'\bpin\("(VDD|VSS)"\)', library) is None)

        # Figures
        only_flat = sorted(set(flat) - set(model))
        only_model = sorted(set(model) - set(flat))
        check(f"{corner}: every flat figure has a model figure", not only_flat,
              f"{len(flat)} flat figures" + (f", {len(only_flat)} missing, e.g. {only_flat[:3]}" if only_flat else ""))
        check(f"{corner}: every model figure has a flat figure", not only_model,
              f"{len(model)} model figures" + (f", {len(only_model)} extra, e.g. {only_model[:3]}" if only_model else ""))

        worst = {}
        for key in sorted(set(flat) & set(model)):
            difference = model[key] - flat[key]
            rows.append((corner, *key, flat[key], model[key], difference))
            kind = key[0]
            if kind not in worst or abs(difference) > abs(worst[kind][1]):
                worst[kind] = (key, difference)
        report.append(f"Corner {corner}")
        report.append(f"  {'figure':<15} {'count':>6} {'worst difference ns':>20}  port")
        for kind in ("setup", "hold", "clock_out_max", "clock_out_min"):
            count = sum(1 for key in flat if key[0] == kind)
            if kind in worst:
                key, difference = worst[kind]
                report.append(f"  {kind:<15} {count:>6} {difference:>20.5f}  {key[1]} {key[2]} {key[3]}")
                check(f"{corner}: {kind} within {TOLERANCE_NS * 1000:.0f} ps", abs(difference) <= TOLERANCE_NS,
                      f"worst {difference * 1000:+.1f} ps at {key[1]} {key[3]}")
            else:
                report.append(f"  {kind:<15} {count:>6} {'none':>20}")
                check(f"{corner}: {kind} figures exist", False)
        report.append("")

    report.append(f"{'corner':<6} {'figure':<15} {'port':<18} {'clock':<8} {'edge':<5} {'flat':>10} {'model':>10} {'difference':>11}")
    for corner, kind, port, clock, edge_name, flat_value, model_value, difference in rows:
        report.append(f"{corner:<6} {kind:<15} {port:<18} {clock:<8} {edge_name:<5} "
                      f"{flat_value:>10.5f} {model_value:>10.5f} {difference:>11.5f}")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print(f"comparison written to {arguments.report}")


# ----------------------------------------------------------------------------
# Netlist and parasitics against sign-off's
# ----------------------------------------------------------------------------

def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def undated(path):
    with open(path) as handle:
        return [line for line in handle if not line.startswith("*DATE")]


def check_netlist(arguments):
    signoff = Path(arguments.signoff)

    # Sign-off writes its netlist from the database that it names in its export script.
    export = need(signoff / "layout" / "export.tcl").read_text()
    named = re.search(r'set ::so::odb "([^"]*)"', export)
    signed = Path(named.group(1)) if named else None
    check("sign-off read this database", signed is not None and signed.is_file()
          and digest(signed) == digest(need(arguments.odb)),
          f"{signed} against {arguments.odb}")

    netlist = need(arguments.netlist).read_bytes()
    compared = need(signoff / "layout" / "final.v").read_bytes()
    check("netlist equals the one sign-off compared", netlist == compared,
          f"{len(netlist)} against {len(compared)} bytes")
    check("netlist has the scan ports", all(re.search(rb"\n\s*%s \[16:0\] %s;" % (direction, name), netlist)
                                             for direction, name in ((b"input", b"scan_in"), (b"output", b"scan_out")))
          and all(re.search(rb"\n\s*input %s;" % name, netlist) for name in (b"scan_en", b"scan_mode")))

    for corner in arguments.corners:
        ours = need(arguments.spef.replace("CORNER", corner))
        theirs = sorted(glob.glob(str(signoff / "parasitics" / f"{corner}_*.spef")))
        check(f"{corner} parasitics equal sign-off's", len(theirs) == 1 and undated(ours) == undated(theirs[0]),
              f"{ours} against {theirs}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

lef = commands.add_parser("lef")
lef.add_argument("--odb", required=True)
lef.add_argument("--lef", required=True)

abstract = commands.add_parser("abstract")
abstract.add_argument("--lef", required=True)
abstract.add_argument("--base", required=True, help="the previous release's abstract")

liberty = commands.add_parser("liberty")
liberty.add_argument("--odb", required=True)
liberty.add_argument("--lib", required=True, help="path with CORNER in place of the corner")
liberty.add_argument("--flat", required=True, help="path with CORNER")
liberty.add_argument("--model", required=True, help="path with CORNER")
liberty.add_argument("--report", required=True)
liberty.add_argument("--corners", nargs="+", default=["slow", "fast"])

netlist = commands.add_parser("netlist")
netlist.add_argument("--odb", required=True)
netlist.add_argument("--netlist", required=True)
netlist.add_argument("--spef", required=True, help="path with CORNER")
netlist.add_argument("--signoff", required=True)
netlist.add_argument("--corners", nargs="+", default=["slow", "fast"])

arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])
try:
    {"lef": check_lef, "abstract": check_abstract, "liberty": check_liberty, "netlist": check_netlist}[arguments.command](arguments)
except Exception as error:
    check(f"{arguments.command} check ran", False, f"{type(error).__name__}: {error}")
finish()
