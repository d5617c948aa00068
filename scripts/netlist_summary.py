#!/usr/bin/env python3
"""Cell count, area, flops, clock gates and threshold-voltage mix of a flat gate netlist."""

import argparse
import collections
import gzip
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
FLAVORS = ("SLVT", "LVT", "RVT", "SRAM")


def fail(message):
    sys.exit(f"netlist_summary: {message}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def cell_kind(body):
    if "clock_gating_integrated_cell" in body:
        return "clock_gate"
    if re.search(r"\bmemory\s*\(", body) or re.search(r"\bis_macro_cell\s*:\s*true", body):
        return "macro"
    if re.search(r"\bff\s*\(", body):
        return "flop"
    if re.search(r"\blatch\s*\(", body):
        return "latch"
    functions = re.findall(r'\bfunction\s*:\s*"([^"]*)"', body)
    if functions and all(function.strip() in ("0", "1") for function in functions):
        return "tie"
    if len(functions) == 1 and re.fullmatch(r"\(?\s*\w+\s*\)?", functions[0].strip()):
        return "buffer"
    if len(functions) == 1 and re.fullmatch(r"\(?\s*!\s*\w+\s*\)?", functions[0].strip()):
        return "inverter"
    return "logic"


def read_libraries(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        library = re.search(r"\blibrary\s*\(\s*\"?([\w.]+)", text)
        if not library:
            fail(f"{path} has no library group")
        flavor = next((name for name in FLAVORS if re.search(rf"_{name}_", library[1])), "macro")
        starts = [(match.start(), match[1]) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        if not starts:
            fail(f"{path} holds no cell")
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            if not area:
                fail(f"{path}: cell {name} has no area")
            cells[name] = (float(area[1]), cell_kind(body), flavor)
    return cells


def read_instances(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules; a flat netlist has one")
    instances = collections.Counter()
    names = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
        if len(words) < 2 or "(" not in statement:
            fail(f"cannot read the statement '{' '.join(words)[:80]}'")
        instances[words[0]] += 1
        names.append((words[1].lstrip("\\"), words[0]))
    return modules[0], instances, names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("libraries", nargs="+", help="Liberty files, plain or gzip")
    parser.add_argument("--max-slvt", type=float, help="fail if SLVT holds more than this percentage of the standard cells")
    parser.add_argument("--physical", nargs="*", default=[], help="cells without function, such as taps, counted apart")
    parser.add_argument("--spare-prefix", help="instances whose names start so are spare cells, counted apart")
    parser.add_argument("--max-area", type=float, help="fail if the standard cells other than spares take more um2")
    parser.add_argument("--hold-prefix", help="instances whose names start so are hold cells")
    parser.add_argument("--max-hold", type=int, help="fail if there are more hold cells")
    arguments = parser.parse_args()

    top, instances, names = read_instances(arguments.netlist)
    physical = {name: instances.pop(name) for name in arguments.physical if name in instances}
    cells = read_libraries(arguments.libraries, set(instances))
    unknown = sorted(set(instances) - set(cells))
    if unknown:
        fail(f"cells with no Liberty: {', '.join(unknown[:10])}")

    kinds, flavors, area = collections.Counter(), collections.Counter(), collections.Counter()
    for name, count in instances.items():
        cell_area, kind, flavor = cells[name]
        kinds[kind] += count
        area[kind] += cell_area * count
        if kind != "macro":
            flavors[flavor] += count

    standard = sum(flavors.values())
    total_area = sum(area.values())
    print(f"top                {top}")
    print(f"cells              {sum(instances.values())}")
    print(f"standard_cells     {standard}")
    print(f"logic_cells        {standard - kinds['buffer'] - kinds['tie']}")
    labels = {"flop": "flops", "clock_gate": "clock_gates", "latch": "latches", "buffer": "buffers",
              "inverter": "inverters", "tie": "ties", "macro": "macros"}
    for kind, label in labels.items():
        print(f"{label:<18} {kinds[kind]}")
    print(f"area_um2           {total_area:.1f}")
    print(f"standard_area_um2  {total_area - area['macro']:.1f}")
    print(f"macro_area_um2     {area['macro']:.1f}")
    if arguments.physical:
        print(f"physical_cells     {sum(physical.values())}")
    for flavor in FLAVORS:
        share = 100.0 * flavors[flavor] / standard if standard else 0.0
        print(f"{flavor.lower() + '_percent':<18} {share:.1f}")

    failures = []
    if arguments.spare_prefix:
        spare_area = sum(cells[master][0] for name, master in names
                         if name.startswith(arguments.spare_prefix) and master in cells)
        other_area = total_area - area["macro"] - spare_area
        print(f"spare_area_um2     {spare_area:.1f}")
        print(f"other_area_um2     {other_area:.1f}")
        if arguments.max_area is not None and other_area > arguments.max_area:
            failures.append(f"standard cells other than spares take {other_area:.1f} um2 (at most {arguments.max_area:g})")
    if arguments.hold_prefix:
        holds = sum(1 for name, master in names if name.startswith(arguments.hold_prefix))
        print(f"hold_cells         {holds}")
        if arguments.max_hold is not None and holds > arguments.max_hold:
            failures.append(f"{holds} hold cells (at most {arguments.max_hold})")
    if (arguments.max_area is not None and not arguments.spare_prefix) or \
            (arguments.max_hold is not None and not arguments.hold_prefix):
        fail("--max-area needs --spare-prefix and --max-hold needs --hold-prefix")

    slvt = 100.0 * flavors["SLVT"] / standard if standard else 0.0
    if failures:
        fail("; ".join(failures))
    if arguments.max_slvt is not None and slvt > arguments.max_slvt:
        fail(f"SLVT holds {slvt:.1f}% of the standard cells (at most {arguments.max_slvt:g})")


if __name__ == "__main__":
    main()
