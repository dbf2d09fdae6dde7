#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py: placed design against floorplan and scan targets
# ============================================================================
import argparse
import os
import re
import subprocess
import sys
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_128x64.lef", "fakeregfile_128x64.lef"]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
ASPECT = 2.0
ASPECT_TOLERANCE = 0.002
# The outline is sized for 52% with the scan swap and the taps counted, so
# only the port buffers and the floorplan's resizing add to it before
# global placement. Repair and the tree come later and are not counted.
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.5
HALO_UM = 2.0
CHANNEL_UM = 19.28
CHANNEL_TOLERANCE_UM = 1.0
AXI_SPAN_UM = (60.0, 180.0)
ROUTING_LAYERS = ("M2", "M7")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Port prefix and the edge it faces
PIN_SIDES = [("req_", "west"), ("rsp_", "east"), ("axi_", "south"), ("reg_", "north"),
             ("irq_", "north"), ("clk_", "north"), ("rst_", "north"),
             ("test_mode", "north"), ("scan_", "north")]

# Macro groups: instance path, orientation
MACRO_ORIENTATIONS = [
    (r"u_s[12]_cache[./]u_tag\d", "MY"),
    (r"u_s[12]_cache[./]u_data\d", "R0"),
    (r"u_park[./]u_req_bank\d", "MY"),
    (r"u_park[./]u_rsp_bank\d", "R0"),
    (r"u_fault[./]u_log_lo", "MY"),
    (r"u_fault[./]u_log_hi", "R0"),
]

# ----------------------------------------------------------------------------
# Facts from the database, written by OpenROAD
# ----------------------------------------------------------------------------
FACTS_TCL = r"""
set input $::env(CHECK_INPUT)
if {[string match *.def $input]} {
    foreach lef $::env(CHECK_LEFS) { read_lef $lef }
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]
set out   [open $::env(CHECK_OUTPUT) w]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }

puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

set cells 0.0; set taps 0.0; set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst; continue }
    if {[$master getType] eq "CORE_WELLTAP"} { set taps [expr {$taps + $area}]; continue }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} { continue }
    set cells [expr {$cells + $area}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts $out "area $cells $taps $macro_area"

# Rows that enter a macro or its halo, less a 10 nm margin
foreach inst $macros {
    set b [$inst getBBox]
    set halo [$inst getHalo]
    set halo_text [expr {$halo eq "NULL" ? "none" : "[um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]"}]
    set grow [expr {$halo eq "NULL" ? 0 : max(0, min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) - 10)}]
    set rows 0
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < [$b xMax] + $grow && [$b xMin] - $grow < [$r xMax] &&
            [$r yMin] < [$b yMax] + $grow && [$b yMin] - $grow < [$r yMax]} { incr rows }
    }
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box $b] $rows $halo_text"
}

set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set c [$inst getBBox]
    set x [expr {([$c xMin] + [$c xMax]) / 2}]; set y [expr {([$c yMin] + [$c yMax]) / 2}]
    foreach macro $macros {
        set b [$macro getBBox]
        if {$x > [$b xMin] && $x < [$b xMax] && $y > [$b yMin] && $y < [$b yMax]} { incr covered; break }
    }
}
puts $out "covered $covered"

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach b [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [[$b getTechLayer] getName] [um [expr {([$b xMin] + [$b xMax]) / 2}]] [um [expr {([$b yMin] + [$b yMax]) / 2}]]"
        }
    }
}

# A chain is followed from its scan input through buffers and lockup
# latches to each flop's SI, then from the flop's QN onwards
proc next_stop {net} {
    set nets [list $net]; set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]; set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} { return [list flop $inst] }
            if {[regexp {^(BUF|HB|DLL)} $master] && $pin in {A D}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return [list open ""]
}
for {set chain 0} {$chain < 64} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} break
    set net [$bterm getNet]
    set flops 0; set end open
    for {set guard 0} {$net ne "NULL" && $guard < 100000} {incr guard} {
        lassign [next_stop $net] kind what
        if {$kind eq "flop"} {
            incr flops
            set net [[$what findITerm QN] getNet]
        } else {
            set end [expr {$kind eq "port" ? $what : "open"}]
            break
        }
    }
    puts $out "chain $chain $flops $end"
}
close $out
"""


def read_facts(path):
    """Run OpenROAD on the database and return the facts it writes."""
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "facts.tcl")
        output = os.path.join(work, "facts.txt")
        with open(script, "w") as handle:
            handle.write(FACTS_TCL)
        env = dict(os.environ, CHECK_INPUT=os.path.abspath(path), CHECK_OUTPUT=output,
                   CHECK_LEFS=" ".join(os.path.join(LEF_DIR, lef) for lef in LEFS))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                             env=env, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
            raise ValueError(f"OpenROAD could not read {path}")
        with open(output) as handle:
            return handle.read().splitlines()


def parse_facts(lines):
    facts = {"macros": [], "pins": [], "chains": []}
    for line in lines:
        words = line.split()
        if not words:
            continue
        kind, values = words[0], words[1:]
        if kind in ("die", "core") and len(values) == 4:
            facts[kind] = [float(v) for v in values]
        elif kind == "area" and len(values) == 3:
            facts["cells"], facts["taps"], facts["macro_area"] = (float(v) for v in values)
        elif kind == "macro" and len(values) in (9, 12):
            halo = None if values[8] == "none" else [float(v) for v in values[8:12]]
            facts["macros"].append({"name": values[0], "master": values[1], "orient": values[2],
                                    "box": [float(v) for v in values[3:7]],
                                    "rows": int(values[7]), "halo": halo})
        elif kind == "covered" and len(values) == 1:
            facts["covered"] = int(values[0])
        elif kind == "pin" and len(values) == 4:
            facts["pins"].append({"name": values[0], "layer": values[1],
                                  "x": float(values[2]), "y": float(values[3])})
        elif kind == "chain" and len(values) == 3:
            facts["chains"].append({"index": int(values[0]), "flops": int(values[1]),
                                    "end": values[2]})
        else:
            raise ValueError(f"unparsed line in the facts: {line}")
    for key in ("die", "core", "cells", "covered"):
        if key not in facts:
            raise ValueError(f"the facts have no {key}")
    return facts


def read_settings(path):
    """Plain assignments of a make file: NAME = value, export NAME ?= value."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checks:
    def __init__(self):
        self.failed = 0

    def judge(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"],
                 "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_outline(checks, facts):
    x0, y0, x1, y1 = facts["die"]
    aspect = (x1 - x0) / (y1 - y0)
    checks.judge("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, {aspect:.4f}:1 (target {ASPECT}:1)")


def check_utilization(checks, facts, final):
    x0, y0, x1, y1 = facts["core"]
    if x1 <= x0 or y1 <= y0:
        checks.judge("utilization", False, "the design has no core rows")
        return
    used = facts["cells"] + facts["taps"] + facts["macro_area"]
    utilization = 100.0 * used / ((x1 - x0) * (y1 - y0))

    # The target is the starting utilization; the tree and repair add to it
    if final:
        print(f"INFO  utilization: {utilization:.2f}% of the core after routing, not judged "
              f"(the {UTILIZATION}% target holds at placement)")
        return
    checks.judge("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% of the core (target {UTILIZATION}% +- {UTILIZATION_TOLERANCE})")


def check_keepouts(checks, facts):
    macros = facts["macros"]
    bare = [m["name"] for m in macros
            if m["halo"] is None or min(m["halo"]) < HALO_UM - 1e-6]
    rowed = [m["name"] for m in macros if m["rows"]]
    # Cells may still overlap a macro's edge before legalisation, so those
    # are counted but not judged.
    checks.judge("keep-outs", bool(macros) and not bare and not rowed,
                 f"{len(macros)} macros, {len(bare)} without a {HALO_UM} um halo, "
                 f"{len(rowed)} with rows in the halo ({facts['covered']} cells over macros "
                 "before legalisation)")


def check_pins(checks, facts):
    die, core = facts["die"], facts["core"]
    middle = (die[0] + die[2]) / 2
    wrong = []
    for pin in facts["pins"]:
        side = next((s for prefix, s in PIN_SIDES if pin["name"].startswith(prefix)), None)
        edge = edge_of(pin, die)
        if side is None:
            wrong.append(f"{pin['name']} has no rule")
        elif edge != side:
            wrong.append(f"{pin['name']} on the {edge} edge, not the {side}")
        elif pin["name"].startswith("axi_") and not (
                core[0] + AXI_SPAN_UM[0] <= pin["x"] <= core[0] + AXI_SPAN_UM[1]):
            wrong.append(f"{pin['name']} at x {pin['x']:.2f}, outside the AXI span")
        elif pin["name"].startswith("reg_") and pin["x"] >= middle:
            wrong.append(f"{pin['name']} east of the middle")
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(f"{pin['name']} on {pin['layer']}")
    checks.judge("pin sides", bool(facts["pins"]) and not wrong,
                 f"{len(facts['pins'])} pins" + ("" if not wrong else ", " + "; ".join(wrong[:8])))


def macro_named(facts, pattern):
    return [m for m in facts["macros"] if re.match(rf"^{pattern}[./]u_macro$", m["name"])]


def check_macros(checks, facts):
    faults = []
    for pattern, orient in MACRO_ORIENTATIONS:
        group = macro_named(facts, pattern)
        if not group:
            faults.append(f"no macro {pattern}")
        faults += [f"{m['name']} is {m['orient']}, not {orient}" for m in group if m["orient"] != orient]

    # Tag and data columns of a cache face each other across the channel
    for cache in ("u_s1_cache", "u_s2_cache"):
        tags = macro_named(facts, rf"{cache}[./]u_tag\d")
        datas = macro_named(facts, rf"{cache}[./]u_data\d")
        if tags and datas:
            channel = min(d["box"][0] for d in datas) - max(t["box"][2] for t in tags)
            if abs(channel - CHANNEL_UM) > CHANNEL_TOLERANCE_UM:
                faults.append(f"{cache} channel {channel:.2f} um")

    # Stage 2 straddles the west-east centre line, stage 1 lies west of it,
    # the parking buffer east, the log in the north-west corner
    die = facts["die"]
    centre = (die[1] + die[3]) / 2
    s1 = macro_named(facts, r"u_s1_cache[./]u_\w+")
    s2 = macro_named(facts, r"u_s2_cache[./]u_\w+")
    park = macro_named(facts, r"u_park[./]u_\w+")
    log = macro_named(facts, r"u_fault[./]u_log_\w+")
    if s2 and not (min(m["box"][1] for m in s2) < centre < max(m["box"][3] for m in s2)):
        faults.append("stage-2 columns do not straddle the centre line")
    if s1 and s2 and max(m["box"][2] for m in s1) > min(m["box"][0] for m in s2):
        faults.append("stage-1 columns are not west of stage 2")
    if park and s2 and min(m["box"][0] for m in park) < max(m["box"][2] for m in s2):
        faults.append("parking macros are not east of stage 2")
    if log and s1 and (max(m["box"][2] for m in log) > min(m["box"][0] for m in s1) or
                       min(m["box"][1] for m in log) < centre):
        faults.append("log macros are not in the north-west corner")
    checks.judge("macro orientation", not faults,
                 f"{len(facts['macros'])} macros" + ("" if not faults else ", " + "; ".join(faults[:8])))


def check_layers(checks, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    checks.judge("routing layers", (low, high) == ROUTING_LAYERS,
                 f"settings {low} to {high} (target {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]})")


def check_chains(checks, facts, expected):
    stitched = [c for c in facts["chains"] if c["flops"]]
    lengths = [c["flops"] for c in stitched]
    ends = [c for c in stitched if c["end"] != f"scan_out[{c['index']}]"]
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    checks.judge("scan chains", len(stitched) == expected and balanced and not ends,
                 f"{len(stitched)} stitched of {expected}, lengths {lengths}"
                 + ("" if not ends else f", {len(ends)} not ending on their scan_out"))


def main():
    parser = argparse.ArgumentParser(description="Check a placed ptw_top against its floorplan and scan targets.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="placed database (.odb)")
    source.add_argument("--def", dest="def_file", help="placed design (.def)")
    parser.add_argument("--settings", required=True, help="the flow's config.mk")
    parser.add_argument("--chains", type=int, default=0,
                        help="number of stitched chains to expect; 0 before stitching")
    parser.add_argument("--final", action="store_true",
                        help="a routed database: utilization is reported, not judged")
    args = parser.parse_args()

    try:
        facts = parse_facts(read_facts(args.db or args.def_file))
        settings = read_settings(args.settings)
    except (OSError, ValueError) as error:
        print(f"ERROR  {error}")
        return 2

    checks = Checks()
    check_outline(checks, facts)
    check_utilization(checks, facts, args.final)
    check_keepouts(checks, facts)
    check_pins(checks, facts)
    check_macros(checks, facts)
    check_layers(checks, settings)
    if args.chains:
        check_chains(checks, facts, args.chains)
    print(f"{checks.failed} of the checks failed" if checks.failed else "All checks passed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
