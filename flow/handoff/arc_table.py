# ============================================================================
# arc_table.py: worst port arcs of the timing views, by group
# ============================================================================
"""Print the worst arc of each port group of a slow and a fast view.

Usage: python3 flow/handoff/arc_table.py SLOW.lib FAST.lib [LOAD_FF]
"""
import fnmatch
import re
import sys

GROUPS = [
    ("req_valid, req_data", "clk_core", ["req_valid", "req_data[*]"]),
    ("req_ready, req_stream_ready", "clk_core", ["req_ready", "req_stream_ready[*]"]),
    ("rsp_ready", "clk_core", ["rsp_ready"]),
    ("rsp_valid, rsp_data", "clk_core", ["rsp_valid", "rsp_data[*]"]),
    ("axi inputs", "clk_core", ["axi_*"]),
    ("axi outputs", "clk_core", ["axi_*"]),
    ("reg inputs", "clk_reg", ["reg_req", "reg_write", "reg_addr[*]", "reg_wdata[*]"]),
    ("reg_ack, reg_rdata", "clk_reg", ["reg_ack", "reg_rdata[*]"]),
    ("irq_guest, irq_hyp", "clk_core", ["irq_guest", "irq_hyp"]),
    ("scan_in", "both", ["scan_in[*]"]),
    ("scan_out", "clk_core", ["scan_out[*]"]),
]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def block_after(text, start):
    """The text between the brace that opens at start and its partner."""
    depth = 1
    at = start
    while depth:
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        at += 1
    return text[start:at - 1]


def read_view(path):
    """{pin: {"direction": str, "arcs": [(type, related, {table: (index, values)})]}}"""
    text = open(path).read()
    pins = {}
    for found in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = found.group(1)
        body = block_after(text, found.end())
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            block = block_after(body, timing.end())
            kind = re.search(r"timing_type\s*:\s*(\w+)", block).group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            related = related.group(1) if related else ""
            tables = {}
            for table in re.finditer(r"(\w+)\(\w+\)\s*\{(.*?)\}", block, re.S):
                index = re.search(r'index_1\("([^"]+)"\)', table.group(2))
                values = re.search(r'values\("([^)]+)"\)', table.group(2))
                tables[table.group(1)] = (numbers(index.group(1)) if index else None,
                                          numbers(values.group(1).replace('"', "")))
            arcs.append((kind, related, tables))
        pins[name] = {"direction": direction, "arcs": arcs}
    if not pins:
        sys.exit(f"{path}: no pin read")
    return pins


def at_load(table, load):
    index, values = table
    if index is None:
        return values[0]
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1]:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    sys.exit(f"load {load} fF lies outside the table {index}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns)


def worst(view, patterns, direction, kind, pick, load):
    found = []
    for name, pin in view.items():
        if pin["direction"] != direction or not matches(name, patterns):
            continue
        for arc_kind, related, tables in pin["arcs"]:
            if arc_kind != kind:
                continue
            for table in tables.values() if kind != "rising_edge" else \
                    [tables[key] for key in ("cell_rise", "cell_fall") if key in tables]:
                found.append(at_load(table, load))
    return pick(found) if found else None


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    slow, fast = read_view(sys.argv[1]), read_view(sys.argv[2])
    load = float(sys.argv[3]) if len(sys.argv) > 3 else 10.0
    rows = []
    for label, clock, patterns in GROUPS:
        output = "output" if label.endswith(("outputs", "ready, req_stream_ready", "rsp_data", "reg_rdata",
                                              "irq_hyp", "scan_out")) else "input"
        if output == "input":
            row = [worst(slow, patterns, "input", "setup_rising", max, load),
                   worst(slow, patterns, "input", "hold_rising", max, load),
                   worst(fast, patterns, "input", "hold_rising", max, load), None, None]
        else:
            row = [None, None, None, worst(slow, patterns, "output", "rising_edge", max, load),
                   worst(fast, patterns, "output", "rising_edge", min, load)]
        if all(value is None for value in row):
            sys.exit(f"no arc found for {label}")
        rows.append((label, clock, row))
    for clock in ("clk_core", "clk_reg"):
        tree = []
        for view in (slow, fast):
            arcs = {kind: tables for kind, related, tables in view[clock]["arcs"]}
            if "min_clock_tree_path" not in arcs or "max_clock_tree_path" not in arcs:
                sys.exit(f"{clock} has no clock tree path arcs")
            tree.append(min(values[0] for index, values in arcs["min_clock_tree_path"].values()))
            tree.append(max(values[0] for index, values in arcs["max_clock_tree_path"].values()))
        print(f"{clock:<10} insertion SS {tree[0]:.1f} to {tree[1]:.1f}, FF {tree[2]:.1f} to {tree[3]:.1f}")
    for label, clock, row in rows:
        cells = ["" if value is None else f"{value:.1f}" for value in row]
        line = f"{label:<28}  {clock:<8}  " + "  ".join(f"{cell:<9}" for cell in cells[:3]) + \
            "  " + "  ".join(f"{cell:<18}" for cell in cells[3:])
        print(line.rstrip())


main()
