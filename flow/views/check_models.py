import re
import sys

# func mode holds scan_en at 0, and the resets have no hold check and a bound
# that ignores the clock, so these inputs need no setup and hold arcs.
# ahb_htrans[0] is never read, and the model lists the supplies as plain
# inputs.
UNTIMED_INPUTS = {"scan_en", "core_rst_n", "hresetn", "ahb_htrans[0]", "VDD", "VSS"}

TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*\(([^)]*)\)\s*;'
    r'|(\w+)\s*:\s*([^;]*);'
)


def parse(path):
    root = {"kind": "file", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    with open(path) as file:
        text = re.sub(r'/\*.*?\*/', '', file.read(), flags=re.S)
    for match in TOKEN.finditer(text):
        (kind, name, close, complex_name, complex_value,
         attribute, value) = match.groups()
        if kind:
            group = {"kind": kind, "name": name.strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif close:
            stack.pop()
        elif complex_name:
            stack[-1]["attributes"][complex_name] = complex_value.strip()
        else:
            stack[-1]["attributes"][attribute] = value.strip().strip('"')
    return root


def numbers(text):
    return [float(value) for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', text)]


def pins(group, direction=None):
    for child in group["groups"]:
        if child["kind"] == "bus":
            yield from pins(child, child["attributes"].get("direction"))
        elif child["kind"] == "pin":
            yield child["name"], child["attributes"].get("direction", direction), child


def arcs(path):
    library = parse(path)
    cell = next(group for group in library["groups"][0]["groups"] if group["kind"] == "cell")
    found = {}
    for name, direction, pin in pins(cell):
        entry = found.setdefault(name, {"direction": direction, "arcs": {}})
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin", "")
            tables = {table["kind"]: numbers(table["attributes"].get("values", ""))
                      for table in timing["groups"]}
            entry["arcs"].setdefault(kind, {})[related] = tables
    return found


def worst(arcs, kinds):
    return max(max(tables[kind]) for tables in arcs.values() for kind in kinds if kind in tables)


def least(arcs, kinds):
    return min(min(tables[kind]) for tables in arcs.values() for kind in kinds if kind in tables)


def main(slow_path, fast_path, summary_path=None):
    lines = []

    def say(*parts):
        text = " ".join(str(part) for part in parts)
        print(text)
        lines.append(text)

    slow = arcs(slow_path)
    fast = arcs(fast_path)
    failures = []

    say("corner  clock     insertion min  max (ps)")
    for corner, model in (("slow", slow), ("fast", fast)):
        for name, entry in sorted(model.items()):
            if "max_clock_tree_path" in entry["arcs"]:
                low = least(entry["arcs"]["min_clock_tree_path"], ["cell_rise", "cell_fall"])
                high = worst(entry["arcs"]["max_clock_tree_path"], ["cell_rise", "cell_fall"])
                say(f"{corner:6}  {name:8}  {low:13.1f}  {high:5.1f}")

    clocks = {name for name, entry in slow.items() if "max_clock_tree_path" in entry["arcs"]}
    constraint = ["rise_constraint", "fall_constraint"]
    delay = ["cell_rise", "cell_fall"]
    setup = {"slow": [], "fast": []}
    hold = {"slow": [], "fast": []}
    output = {"slow": [], "fast": []}
    for corner, model in (("slow", slow), ("fast", fast)):
        for name, entry in model.items():
            if name in clocks:
                continue
            kinds = entry["arcs"]
            if entry["direction"] == "input":
                if name in UNTIMED_INPUTS:
                    continue
                if "setup_rising" not in kinds or "hold_rising" not in kinds:
                    failures.append(f"{corner}: input {name} lacks a setup or hold arc")
                    continue
                setup[corner].append((worst(kinds["setup_rising"], constraint), name))
                hold[corner].append((worst(kinds["hold_rising"], constraint), name))
            elif entry["direction"] == "output":
                if "rising_edge" not in kinds:
                    failures.append(f"{corner}: output {name} lacks a clock-to-output arc")
                    continue
                output[corner].append((least(kinds["rising_edge"], delay), name))

    for name, entry in slow.items():
        if entry["direction"] != "output" or "rising_edge" not in entry["arcs"]:
            continue
        if "rising_edge" not in fast.get(name, {}).get("arcs", {}):
            continue
        for clock, tables in slow[name]["arcs"]["rising_edge"].items():
            for kind in delay:
                pairs = zip(fast[name]["arcs"]["rising_edge"][clock][kind], tables[kind])
                if any(quick >= late for quick, late in pairs):
                    failures.append(f"{name}: fast {kind} from {clock} is not below slow")

    say()
    say("corner  arcs   worst setup         worst hold          clock-to-output at least")
    for corner in ("slow", "fast"):
        high_setup = max(setup[corner])
        high_hold = max(hold[corner])
        low_output = min(output[corner])
        say(f"{corner:6}  {len(setup[corner]):3}/{len(output[corner]):3}"
            f"  {high_setup[0]:6.1f} {high_setup[1]:12}"
            f"  {high_hold[0]:6.1f} {high_hold[1]:12}"
            f"  {low_output[0]:6.1f} {low_output[1]}")

    say()
    say("output               clock-to-output slow  fast (ps, least load, rise)")
    samples = sorted(output["slow"])[:3] + sorted(output["slow"])[-3:]
    for _, name in samples:
        late = least(slow[name]["arcs"]["rising_edge"], ["cell_rise"])
        quick = least(fast[name]["arcs"]["rising_edge"], ["cell_rise"])
        say(f"{name:20} {late:20.1f}  {quick:5.1f}")

    say()
    for failure in failures:
        say("FAIL", failure)
    say("models:", "FAIL" if failures else "PASS")
    if failures:
        return 1
    # the summary is written only on success, so that make runs a failed check again
    if summary_path:
        with open(summary_path, "w") as file:
            file.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
