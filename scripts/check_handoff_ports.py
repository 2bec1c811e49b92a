#!/usr/bin/env python3
# ============================================================================
# check_handoff_ports.py  Ports agree across the hand-off views
# ============================================================================
"""Compare port names, directions and bus ranges of the hand-off views."""

import argparse
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Ports as {name: (direction, msb, lsb)}, msb and lsb None for a scalar
# ----------------------------------------------------------------------------
def collapse(bits, source):
    """Group bit ports name[i] into buses."""
    ports = {}
    members = {}
    for name, direction in bits.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            members.setdefault(match.group(1), []).append((int(match.group(2)), direction))
        else:
            ports[name] = (direction, None, None)
    for base, indices in members.items():
        if base in ports:
            raise ParseError(f"{source}: {base} is both a scalar and a bus")
        directions = {direction for _, direction in indices}
        if len(directions) != 1:
            raise ParseError(f"{source}: bits of {base} differ in direction")
        numbers = sorted(index for index, _ in indices)
        if numbers != list(range(numbers[0], numbers[-1] + 1)):
            raise ParseError(f"{source}: bits of {base} are not contiguous")
        ports[base] = (directions.pop(), numbers[-1], numbers[0])
    return ports


def read(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"{path}: cannot read ({error})")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def lef_ports(path, macro_name):
    """Signal ports and supply pins {name: use} of one macro."""
    text = read(path)
    lines = [line.split("#", 1)[0].strip() for line in text.splitlines()]
    macro = None
    pin = None
    in_port = False
    in_obs = False
    pins = {}
    ended = False
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        where = f"{path}:{number}"
        if macro is None:
            if words[0] == "MACRO":
                if len(words) != 2:
                    raise ParseError(f"{where}: bad MACRO line")
                macro = words[1]
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
            elif words[0] not in ("LAYER", "RECT", "POLYGON", "VIA"):
                raise ParseError(f"{where}: unexpected '{line}' in OBS")
            continue
        if pin is not None:
            if in_port:
                if words == ["END"]:
                    in_port = False
                elif words[0] == "LAYER":
                    pins[pin]["layers"].add(words[1])
                elif words[0] in ("RECT", "POLYGON"):
                    if len(pins[pin]["layers"]) == 0:
                        raise ParseError(f"{where}: shape of {pin} without a layer")
                    pins[pin]["shapes"] += 1
                elif words[0] not in ("VIA", "CLASS", "WIDTH"):
                    raise ParseError(f"{where}: unexpected '{line}' in PORT of {pin}")
                continue
            if words[0] == "END":
                if len(words) != 2 or words[1] != pin:
                    raise ParseError(f"{where}: END of PIN {pin} expected")
                if pins[pin]["shapes"] == 0:
                    raise ParseError(f"{where}: PIN {pin} has no shape")
                if pins[pin]["direction"] is None:
                    raise ParseError(f"{where}: PIN {pin} has no DIRECTION")
                pin = None
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].upper()
            elif words[0] == "USE":
                pins[pin]["use"] = words[1].upper()
            elif words[0] == "PORT":
                in_port = True
            elif words[0] not in ("SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNADIFFAREA",
                                  "ANTENNAGATEAREA", "ANTENNAMODEL", "TAPERRULE", "MUSTJOIN",
                                  "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "PROPERTY"):
                raise ParseError(f"{where}: unexpected '{line}' in PIN {pin}")
            continue
        if words[0] == "PIN":
            if len(words) != 2:
                raise ParseError(f"{where}: bad PIN line")
            pin = words[1]
            if pin in pins:
                raise ParseError(f"{where}: PIN {pin} appears twice")
            pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set(), "shapes": 0}
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 2 and words[1] == macro:
            ended = True
            break
        elif words[0] not in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY"):
            raise ParseError(f"{where}: unexpected '{line}' in MACRO {macro}")
    if macro != macro_name:
        raise ParseError(f"{path}: no MACRO {macro_name}")
    if not ended or pin is not None or in_obs:
        raise ParseError(f"{path}: MACRO {macro_name} is not closed")
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    bits = {}
    supplies = {}
    for name, data in pins.items():
        if data["direction"] not in directions:
            raise ParseError(f"{path}: PIN {name} has direction {data['direction']}")
        if data["use"] in ("POWER", "GROUND"):
            supplies[name] = (directions[data["direction"]], data["use"])
        else:
            bits[name] = directions[data["direction"]]
    return collapse(bits, path), supplies


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tree(path):
    """Groups as (name, args, statements); attributes as (name, value)."""
    text = read(path)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: cannot tokenize")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token == "\\\n" or token.startswith("/*") or token.startswith("//"):
            continue
        tokens.append(token)

    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index] != value:
            found = tokens[index] if index < len(tokens) else "end of file"
            raise ParseError(f"{path}: '{value}' expected, found '{found}'")
        index += 1

    def statements():
        nonlocal index
        result = []
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            index += 1
            if index >= len(tokens):
                raise ParseError(f"{path}: file ends after '{name}'")
            if tokens[index] == ":":
                index += 1
                value = []
                while index < len(tokens) and tokens[index] != ";":
                    value.append(tokens[index])
                    index += 1
                expect(";")
                result.append((name, " ".join(value).strip('"')))
            elif tokens[index] == "(":
                index += 1
                args = []
                while index < len(tokens) and tokens[index] != ")":
                    if tokens[index] != ",":
                        args.append(tokens[index].strip('"'))
                    index += 1
                expect(")")
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    body = statements()
                    expect("}")
                    result.append((name, args, body))
                else:
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
                    result.append((name, args))
            else:
                raise ParseError(f"{path}: unexpected '{tokens[index]}' after '{name}'")
        return result

    tree = statements()
    if index != len(tokens):
        raise ParseError(f"{path}: unbalanced '}}'")
    return tree


def groups(statements, name):
    return [item for item in statements if len(item) == 3 and item[0] == name]


def attribute(statements, name):
    values = [item[1] for item in statements if len(item) == 2 and item[0] == name and isinstance(item[1], str)]
    return values[-1] if values else None


def liberty_ports(path, cell_name):
    tree = liberty_tree(path)
    libraries = groups(tree, "library")
    if len(libraries) != 1:
        raise ParseError(f"{path}: {len(libraries)} library groups, one expected")
    library = libraries[0][2]
    cells = [cell for cell in groups(library, "cell") if cell[1] == [cell_name]]
    if len(cells) != 1:
        raise ParseError(f"{path}: no cell {cell_name}")
    cell = cells[0][2]
    types = {}
    for group in groups(library, "type") + groups(cell, "type"):
        body = group[2]
        try:
            types[group[1][0]] = (int(attribute(body, "bit_from")), int(attribute(body, "bit_to")))
        except (TypeError, ValueError, IndexError):
            raise ParseError(f"{path}: type {group[1]} has no bit_from and bit_to")
    ports = {}
    for pin in groups(cell, "pin"):
        direction = attribute(pin[2], "direction")
        if direction is None:
            raise ParseError(f"{path}: pin {pin[1][0]} has no direction")
        name = pin[1][0]
        if name in ports:
            raise ParseError(f"{path}: pin {name} appears twice")
        ports[name] = (direction, None, None)
    for bus in groups(cell, "bus"):
        name = bus[1][0]
        direction = attribute(bus[2], "direction")
        bus_type = attribute(bus[2], "bus_type")
        if bus_type not in types:
            raise ParseError(f"{path}: bus {name} has unknown bus_type {bus_type}")
        for member in groups(bus[2], "pin"):
            member_direction = attribute(member[2], "direction")
            if member_direction is not None:
                direction = direction or member_direction
                if member_direction != direction:
                    raise ParseError(f"{path}: bits of bus {name} differ in direction")
        if direction is None:
            raise ParseError(f"{path}: bus {name} has no direction")
        if name in ports:
            raise ParseError(f"{path}: port {name} appears twice")
        first, last = types[bus_type]
        ports[name] = (direction, max(first, last), min(first, last))
    if not ports:
        raise ParseError(f"{path}: cell {cell_name} has no pins")
    return ports


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def verilog_ports(path, module_name):
    text = read(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(module_name) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ParseError(f"{path}: no module {module_name} with a port list")
    listed = [name.strip() for name in match.group(1).split(",") if name.strip()]
    for name in listed:
        if not re.fullmatch(IDENTIFIER, name):
            raise ParseError(f"{path}: cannot read port '{name}' of the module header")
    end = text.find("endmodule", match.end())
    if end < 0:
        raise ParseError(f"{path}: module {module_name} has no endmodule")
    ports = {}
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)", re.S)
    for statement in text[match.end():end].split(";"):
        if not re.match(r"\s*(input|output|inout)\b", statement):
            continue
        found = declaration.fullmatch(statement)
        if not found:
            raise ParseError(f"{path}: cannot read declaration '{statement.strip()[:60]}'")
        direction, msb, lsb, names = found.groups()
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(IDENTIFIER, name):
                raise ParseError(f"{path}: cannot read port name '{name}'")
            if name in ports:
                raise ParseError(f"{path}: port {name} declared twice")
            ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
    missing = [name for name in listed if name not in ports]
    undeclared = [name for name in ports if name not in listed]
    if missing or undeclared:
        raise ParseError(f"{path}: header and declarations differ: {sorted(missing + undeclared)}")
    if not ports:
        raise ParseError(f"{path}: module {module_name} has no ports")
    return ports


# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------
def sdc_port_patterns(path):
    commands = []
    pending = ""
    for number, line in enumerate(read(path).splitlines(), 1):
        if not pending:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append((first, pending + line))
        pending = ""
    if pending:
        raise ParseError(f"{path}: the last command continues past the end of the file")
    patterns = []
    for number, line in commands:
        if line.lstrip().startswith("#") or "get_ports" not in line:
            continue
        calls = re.findall(r"\[get_ports\s+(?:-\S+\s+)*(\{[^}]*\}|\"[^\"]*\"|[^\]\s]+)\s*\]", line)
        if len(calls) != line.count("get_ports"):
            raise ParseError(f"{path}:{number}: cannot read get_ports in '{line.strip()[:60]}'")
        for argument in calls:
            if argument[0] in "{\"":
                argument = argument[1:-1]
            if "$" in argument or not argument.strip():
                raise ParseError(f"{path}:{number}: cannot evaluate get_ports {argument}")
            patterns += [(number, pattern) for pattern in argument.split()]
    if not patterns:
        raise ParseError(f"{path}: no get_ports found")
    return patterns


def port_names(ports):
    """Bus names, bit names and scalar names of a port set."""
    names = set()
    for name, (_, msb, lsb) in ports.items():
        names.add(name)
        if msb is not None:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                names.add(f"{name}[{index}]")
    return names


def pattern_matches(pattern, names):
    # In get_ports, brackets are bus indices, and only * and ? are wildcards.
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return any(re.fullmatch(expression, name) for name in names)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def describe(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


def compare(reference, ports, label):
    problems = []
    for name in sorted(set(reference) | set(ports)):
        if name not in ports:
            problems.append(f"{label}: port {name} is missing ({describe(reference[name])} in the netlist)")
        elif name not in reference:
            problems.append(f"{label}: port {name} ({describe(ports[name])}) is not in the netlist")
        elif ports[name] != reference[name]:
            problems.append(f"{label}: port {name} is {describe(ports[name])}, the netlist has {describe(reference[name])}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="m2l")
    parser.add_argument("--netlist", required=True, help="netlist without supply pins (the reference)")
    parser.add_argument("--pg-netlist", required=True, help="netlist with supply pins")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--sdc", required=True, nargs="+")
    args = parser.parse_args()

    problems = []
    try:
        reference = verilog_ports(args.netlist, args.top)
    except ParseError as error:
        print(f"FAIL {error}")
        print("PORTS FAIL: the reference netlist cannot be read")
        return 1
    bits = sum(1 if msb is None else abs(msb - lsb) + 1 for _, msb, lsb in reference.values())
    print(f"netlist {args.netlist}: {len(reference)} ports, {bits} bits")

    try:
        ports = verilog_ports(args.pg_netlist, args.top)
        supplies = {name: ports.pop(name) for name in list(ports) if name in SUPPLIES}
        found = compare(reference, ports, args.pg_netlist)
        for name in SUPPLIES:
            if supplies.get(name) != ("inout", None, None):
                found.append(f"{args.pg_netlist}: supply port {name} is {describe(supplies[name]) if name in supplies else 'missing'}, inout expected")
        problems += found
        print(f"{'PASS' if not found else 'FAIL'} netlist with supplies {args.pg_netlist}: {len(ports)} ports and {sorted(supplies)}")
    except ParseError as error:
        problems.append(str(error))

    try:
        ports, supplies = lef_ports(args.lef, args.top)
        found = compare(reference, ports, args.lef)
        for name, use in SUPPLIES.items():
            if supplies.get(name) != ("inout", use):
                found.append(f"{args.lef}: supply pin {name} is {supplies.get(name, 'missing')}, INOUT with USE {use} expected")
        for name in supplies:
            if name not in SUPPLIES:
                found.append(f"{args.lef}: supply pin {name} is not VDD or VSS")
        problems += found
        print(f"{'PASS' if not found else 'FAIL'} LEF {args.lef}: {len(ports)} signal ports, supplies {sorted(supplies)}")
    except ParseError as error:
        problems.append(str(error))

    for path in args.liberty:
        try:
            ports = liberty_ports(path, args.top)
            found = compare(reference, ports, path)
            problems += found
            print(f"{'PASS' if not found else 'FAIL'} Liberty {path}: {len(ports)} ports")
        except ParseError as error:
            problems.append(str(error))

    names = port_names(reference)
    for path in args.sdc:
        try:
            patterns = sdc_port_patterns(path)
            found = [f"{path}:{number}: get_ports {pattern} matches no port"
                     for number, pattern in patterns if not pattern_matches(pattern, names)]
            problems += found
            print(f"{'PASS' if not found else 'FAIL'} SDC {path}: {len(patterns)} port names and patterns")
        except ParseError as error:
            problems.append(str(error))

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"PORTS FAIL: {len(problems)} problems")
        return 1
    print("PORTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
