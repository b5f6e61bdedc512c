# Clock-to-output calibration of a timing model

import argparse
import re
import sys


def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            port, load, *times = line.split()
            arrivals[port] = (float(load), [None if time == "-" else float(time) for time in times])
    return arrivals


def read_bounds(path):
    bounds = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            port, edge, clock_pin, clock_edge, value = line.split()
            bounds[(port, clock_pin, clock_edge, edge)] = float(value)
    return bounds


def interpolate(loads, values, load):
    if load <= loads[0]:
        first, second = 0, 1
    elif load >= loads[-1]:
        first, second = len(loads) - 2, len(loads) - 1
    else:
        second = next(index for index, value in enumerate(loads) if value >= load)
        first = second - 1
    share = (load - loads[first]) / (loads[second] - loads[first])
    return values[first] + share * (values[second] - values[first])


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def raise_bounds(lines, bounds):
    """Raise each input's setup values to its worst data arrival plus setup time under a bound
    that ignores clock latency."""
    out = []
    pin = None
    related = None
    setup_edge = None
    key = None
    raised = {}
    for line in lines:
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        if re.match(r"\s*timing\(\)", line):
            related = None
            setup_edge = None
        found = re.match(r'\s*related_pin : "([^"]+)";', line)
        if found:
            related = found.group(1)
        found = re.search(r"timing_type : (\w+);", line)
        if found:
            kind = re.fullmatch(r"setup_(rising|falling)", found.group(1))
            setup_edge = None if kind is None else ("rise" if kind.group(1) == "rising" else "fall")
        found = re.match(r"\s*(rise|fall)_constraint\(", line)
        if found and setup_edge:
            key = (pin, related, setup_edge, found.group(1))
            if key not in bounds:
                key = None
        if key and "values(" in line:
            values = numbers(line.split("(", 1)[1])
            if len(values) != 1:
                sys.exit(f"the setup value of {key[0]} to {key[1]} is not a scalar")
            value = max(values[0], bounds[key])
            indent = line[:len(line) - len(line.lstrip())]
            line = indent + f'values("{value:.5f}");\n'
            raised[key] = value - values[0]
            key = None
        out.append(line)
    missing = sorted(set(bounds) - set(raised))
    if missing:
        sys.exit(f"no setup arcs for the input bounds {missing[:5]}")
    return out, raised


def calibrate(lines, arrivals, earliest, library):
    """Shift each clocked output's delay tables so that they give the flat arrival at its load."""
    out = []
    pin = None
    pin_capacitance = 0.0
    clocked = False
    table = None
    index_line = None
    shifted = set()
    for line in lines:
        found = re.match(r'\s*library \((\S+)\)', line)
        if found:
            line = line.replace(found.group(1), library)
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            pin_capacitance = 0.0
            clocked = False
        found = re.match(r"\s*capacitance : ([-\d.e]+);", line)
        if found and pin is not None:
            pin_capacitance = float(found.group(1))
        if re.search(r"timing_type : (rising|falling)_edge;", line):
            clocked = True
        found = re.match(r"\s*(cell_rise|cell_fall)\(", line)
        if found and clocked and pin in arrivals:
            table = found.group(1)
        if table and "index_1" in line:
            index_line = numbers(line.split("(", 1)[1])
        if table and "values(" in line:
            load, times = arrivals[pin]
            edge = 0 if table == "cell_rise" else 1
            target = times[edge + (2 if earliest else 0)]
            if target is None:
                sys.exit(f"no flat arrival for the {table} of {pin}")
            values = numbers(line.split("(", 1)[1])
            if index_line is None or len(values) != len(index_line):
                sys.exit(f"cannot read the {table} table of {pin}")
            # Shift the table to the flat arrival at the stated load plus the pin's own
            # capacitance, which the model sets to its flat net's load and the timer adds to the
            # load that the pin drives.
            offset = target - interpolate(index_line, values, load + pin_capacitance)
            indent = line[:len(line) - len(line.lstrip())]
            line = indent + 'values("' + ",".join(f"{value + offset:.5f}" for value in values) + '");\n'
            shifted.add((pin, table))
            table = None
            index_line = None
        if line.strip() == "}" and table is None and clocked and re.match(r"^      }$", line.rstrip("\n")):
            clocked = False
        out.append(line)
    return out, shifted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("arrivals")
    parser.add_argument("bounds")
    parser.add_argument("latest")
    parser.add_argument("earliest")
    arguments = parser.parse_args()

    with open(arguments.model) as source:
        lines = source.readlines()
    arrivals = read_arrivals(arguments.arrivals)

    # Raise the setup arcs of bounds that ignore clock latency
    lines, raised = raise_bounds(lines, read_bounds(arguments.bounds))
    if raised:
        key, worst = max(raised.items(), key=lambda item: item[1])
        print(f"Raised {len(raised)} setup values of {len({key[0] for key in raised})} inputs to their bounds "
              f"that ignore clock latency, at most by {worst:.2f} ps ({key[0]} to {key[1]})")
    name = re.search(r"library \((\S+)\)", "".join(lines[:5])).group(1)

    # Keep only outputs with one clocked arc and every flat arrival
    arcs = {}
    pin = None
    for line in lines:
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        if re.search(r"timing_type : (rising|falling)_edge;", line):
            arcs[pin] = arcs.get(pin, 0) + 1
    kept = {port: value for port, value in arrivals.items()
            if arcs.get(port) == 1 and None not in value[1]}
    skipped = sorted(port for port in arcs if port not in kept)

    for earliest, path, library in ((False, arguments.latest, name), (True, arguments.earliest, name + "_min")):
        out, shifted = calibrate(lines, kept, earliest, library)
        ports = {port for port, _ in shifted}
        if ports != set(kept) & set(arcs):
            missing = sorted((set(kept) & set(arcs)) - ports)
            sys.exit(f"tables of {missing[:5]} were not found in {arguments.model}")
        with open(path, "w") as target:
            target.writelines(out)
        print(f"Wrote {path}: {len(ports)} outputs calibrated to their {'earliest' if earliest else 'latest'} flat arrival")
    if skipped:
        print(f"Left {len(skipped)} outputs as modelled, without one clocked arc and every flat arrival: {' '.join(skipped[:8])}")


if __name__ == "__main__":
    main()
