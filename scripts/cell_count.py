#!/usr/bin/env python3
import argparse
import collections
import re
import sys

TIE_CELLS = {"sg13g2_tiehi", "sg13g2_tielo"}
TOP = "(top)"


def read_liberty(paths):
    """Return {cell: set of output pins} and the set of buffer cells."""
    outputs = collections.defaultdict(set)
    buffers = set()
    for path in paths:
        cell = pin = None
        inputs = collections.defaultdict(int)
        functions = {}
        with open(path, encoding="utf-8", errors="replace") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    if match.group(1) == "output":
                        outputs[cell].add(pin)
                    elif match.group(1) == "input":
                        inputs[cell] += 1
                    continue
                match = re.match(r"\s*function\s*:\s*\"\s*\(?\s*(\w+)\s*\)?\s*\"", line)
                if match and cell and pin:
                    functions[cell] = match.group(1)
        for name, function in functions.items():
            if inputs[name] == 1 and len(outputs[name]) == 1:
                buffers.add(name)
    return outputs, buffers


def read_netlist(path):
    """Return the top's instances as (cell, name, {pin: [nets]})."""
    text = open(path, encoding="utf-8").read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    instance = re.compile(
        r"^\s*(" + identifier + r")\s*(" + identifier + r")\s*\((.*?)\)\s*;",
        re.S | re.M,
    )
    connection = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)
    net = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+")
    cells = []
    for match in instance.finditer(text):
        cell = match.group(1).strip()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = match.group(2).strip().lstrip("\\")
        pins = {}
        for pin, nets in connection.findall(match.group(3)):
            pins[pin] = [n.strip().lstrip("\\").replace(" ", "") for n in net.findall(nets)]
        cells.append((cell, name, pins))
    return cells


def unit_of(name, units):
    """The unit of a named cell, TOP for the top's own, None for a made-up name."""
    if re.fullmatch(r"_\d+_", name):
        return None
    head = name.split(".", 1)[0]
    if "." in name and head in units:
        return head
    return TOP


def attribute(cells, outputs, units):
    """Give every cell a unit: by its name, else by the named cells around it.

    Registers and kit cells keep the path of their unit in their names, but
    gates that synthesis made up (_123_) do not. Such a gate goes to the unit
    of the nearest named cells that it feeds, or failing that of those that
    feed it.
    """
    drivers = {}
    loads = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(cell, ()):
                    drivers[net] = index
                else:
                    loads[net].append(index)
    unit = [unit_of(name, units) for _, name, _ in cells]

    def neighbours(index, forward):
        _, _, pins = cells[index]
        for pin, nets in pins.items():
            is_output = pin in outputs.get(cells[index][0], ())
            for net in nets:
                if forward and is_output:
                    yield from loads[net]
                elif not forward and not is_output and net in drivers:
                    yield drivers[net]

    for forward in (True, False):
        for start in range(len(cells)):
            if unit[start] is not None:
                continue
            votes = collections.Counter()
            seen = {start}
            frontier = [start]
            while frontier and not votes:
                following = []
                for index in frontier:
                    for other in neighbours(index, forward):
                        if other in seen:
                            continue
                        seen.add(other)
                        named = unit_of(cells[other][1], units)
                        if named:
                            votes[named] += 1
                        else:
                            following.append(other)
                frontier = following
            if votes:
                unit[start] = votes.most_common(1)[0][0]
    return [u or TOP for u in unit]


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by unit, without buffers and ties.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file")
    parser.add_argument("--units", required=True, help="instance names of the units")
    arguments = parser.parse_args()

    outputs, buffers = read_liberty(arguments.lib)
    units = arguments.units.split()
    cells = read_netlist(arguments.netlist)
    if not cells:
        sys.exit(f"no cells found in {arguments.netlist}")
    unknown = sorted({cell for cell, _, _ in cells if cell not in outputs})
    if unknown:
        sys.exit(f"cells without a Liberty view: {', '.join(unknown)}")
    owner = attribute(cells, outputs, units)

    table = collections.defaultdict(collections.Counter)
    for (cell, name, pins), unit in zip(cells, owner):
        if cell.startswith("RM_IHPSG13_"):
            kind = "macros"
        elif cell in TIE_CELLS:
            kind = "ties"
        elif cell in buffers:
            kind = "buffers"
        elif any(pin in ("CLK",) for pin in pins) and "Q" in outputs[cell]:
            kind = "registers"
        else:
            kind = "gates"
        table[unit][kind] += 1

    columns = ["logic", "registers", "gates", "buffers", "ties", "macros"]
    print(f"{'unit':<12}" + "".join(f"{c:>10}" for c in columns))
    total = collections.Counter()
    for unit in units + [TOP]:
        counts = table.get(unit, collections.Counter())
        counts["logic"] = counts["registers"] + counts["gates"]
        total.update(counts)
        print(f"{unit:<12}" + "".join(f"{counts[c]:>10}" for c in columns))
    print(f"{'total':<12}" + "".join(f"{total[c]:>10}" for c in columns))


if __name__ == "__main__":
    main()
