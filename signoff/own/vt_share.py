#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$")
DECLARATION = re.compile(r"^(input|output|inout|wire|assign)\b")
MODULE = re.compile(r"^module\s+(\w+)")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


def read_netlist(path):
    """Cells of each module by flavour, and the modules that each one instantiates."""
    modules = {}
    name = None
    statement = ""
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line or line.startswith("//") or line.startswith("/*"):
                continue
            if name is None:
                match = MODULE.match(line)
                if not match:
                    raise ValueError(f"{path}:{number}: expected a module: {line}")
                name = match.group(1)
                modules[name] = {"flavours": {}, "children": {}}
                statement = line
                continue
            if statement:
                statement += " " + line
                if line.endswith(";"):
                    statement = ""
                continue
            if line == "endmodule":
                name = None
                continue
            if DECLARATION.match(line):
                statement = "" if line.endswith(";") else line
                continue
            match = INSTANCE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read: {line}")
            master = match.group(1)
            statement = "" if line.endswith(";") else line
            cell = CELL.match(master)
            if cell:
                if PHYSICAL.match(master):
                    continue
                flavour = FLAVOURS.get(cell.group(2))
                if flavour is None:
                    raise ValueError(f"{path}:{number}: unknown flavour of {master}")
                counts = modules[name]["flavours"]
                counts[flavour] = counts.get(flavour, 0) + 1
            else:
                children = modules[name]["children"]
                children[master] = children.get(master, 0) + 1
    if name is not None:
        raise ValueError(f"{path}: module {name} does not end")
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


def total(modules, name):
    """Cells of a module with those of the modules below it; macros count for nothing."""
    counts = dict(modules[name]["flavours"])
    for child, copies in modules[name]["children"].items():
        if child in modules:
            for flavour, count in total(modules, child).items():
                counts[flavour] = counts.get(flavour, 0) + copies * count
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of each level and of the block")
    parser.add_argument("netlists", nargs="+", help="each level's final netlist, the top first")
    parser.add_argument("--macro", action="append", default=["fakeregfile_64x64"],
                        help="a macro without a netlist, which counts no cells")
    parser.add_argument("--limit", type=float, default=35.0,
                        help="largest SLVT share in percent; only a tighter one than 35 is taken")
    arguments = parser.parse_args()
    limit = min(arguments.limit, 35.0)

    modules = {}
    levels = []
    try:
        for path in arguments.netlists:
            read = read_netlist(path)
            modules.update(read)
            levels.extend(read)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    failures = []
    rows = [(level, modules[level]["flavours"]) for level in levels]
    rows.append((f"{levels[0]} in all", total(modules, levels[0])))
    print(f"{'level':<18} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>8}")
    for label, counts in rows:
        cells = sum(counts.values())
        if cells == 0:
            failures.append(f"{label}: no cells")
            continue
        share = 100.0 * counts.get("SLVT", 0) / cells
        print(f"{label:<18} {cells:>8} {counts.get('LVT', 0):>8} {counts.get('RVT', 0):>8} "
              f"{counts.get('SLVT', 0):>8} {share:>8.1f}")
        if share > limit:
            failures.append(f"{label}: SLVT {share:.1f}% over {limit:.0f}%")
    for module in levels:
        for child, copies in modules[module]["children"].items():
            if child in modules:
                continue
            if child in arguments.macro:
                print(f"{child} x{copies} is a macro and counts no cells")
            else:
                failures.append(f"{child} x{copies} in {module} has no netlist")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"vt_share: limit {limit:.0f}%: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
