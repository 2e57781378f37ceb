#!/usr/bin/env python3
# Hand-off views check

import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SIGNAL_LAYERS = {"M%d" % layer for layer in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}


class ViewError(Exception):
    pass


def say(message):
    print("Views: " + message, flush=True)


def read_lines(path):
    if not os.path.isfile(path):
        raise ViewError("missing view %s" % path)
    with open(path, errors="replace") as handle:
        return handle.read().split("\n")


def unparsed(path, number, line):
    raise ViewError("%s line %d: unparsed line '%s'" % (path, number, line.strip()[:100]))


def bus_bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


# LEF abstract
def read_lef(path):
    macro = {"name": None, "size": None, "origin": None, "pins": {}, "obstructions": set()}
    pin = None
    section = None
    layer = None
    patterns = [
        ("skip", r"#.*|VERSION \S+ ;|BUSBITCHARS \S+ ;|DIVIDERCHAR \S+ ;|UNITS|END UNITS"
                 r"|DATABASE MICRONS \d+ ;|CLASS BLOCK ;|END LIBRARY|PORT"),
        ("macro", r"MACRO (\S+)"),
        ("foreign", r"FOREIGN (\S+) (\S+) (\S+) ;"),
        ("size", r"SIZE (\S+) BY (\S+) ;"),
        ("pin", r"PIN (\S+)"),
        ("direction", r"DIRECTION (INPUT|OUTPUT|INOUT) ;"),
        ("use", r"USE (SIGNAL|CLOCK|POWER|GROUND) ;"),
        ("obstruction", r"OBS"),
        ("layer", r"LAYER (\S+) ;"),
        ("rect", r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;"),
        ("end", r"END(?: (\S+))?"),
    ]
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text:
            continue
        for kind, pattern in patterns:
            found = re.fullmatch(pattern, text)
            if found:
                break
        else:
            unparsed(path, number, line)
        if kind == "macro":
            macro["name"] = found.group(1)
        elif kind == "foreign":
            macro["origin"] = (float(found.group(2)), float(found.group(3)))
        elif kind == "size":
            macro["size"] = (float(found.group(1)), float(found.group(2)))
        elif kind == "pin":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][found.group(1)] = pin
            section = "pin"
        elif kind == "direction" and section == "pin":
            pin["direction"] = found.group(1).lower()
        elif kind == "use" and section == "pin":
            pin["use"] = found.group(1)
        elif kind == "obstruction":
            section = "obstruction"
        elif kind == "layer":
            layer = found.group(1)
            if section == "obstruction":
                macro["obstructions"].add(layer)
        elif kind == "rect" and section == "pin":
            pin["rects"].append((layer, *map(float, found.groups())))
        elif kind == "rect" and section == "obstruction":
            pass
        elif kind == "end" and found.group(1) is not None and section == "pin":
            section = None
        elif kind in ("direction", "use", "rect"):
            unparsed(path, number, line)
    if macro["name"] is None or macro["size"] is None:
        raise ViewError("%s: no MACRO with a SIZE" % path)
    for name, pin in macro["pins"].items():
        if pin["direction"] is None or not pin["rects"]:
            raise ViewError("%s: pin %s has no direction or no shape" % (path, name))
    return macro


# Liberty tokens and groups
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+|\s+', re.S)


def liberty_tokens(path):
    if not os.path.isfile(path):
        raise ViewError("missing view %s" % path)
    with open(path) as handle:
        text = handle.read()
    line = 1
    position = 0
    tokens = []
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            unparsed(path, line, text[position:].split("\n")[0])
        token = found.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token.strip('"') if token.startswith('"') else token, line))
        line += token.count("\n")
        position = found.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def expect(wanted):
        nonlocal position
        if position >= len(tokens):
            raise ViewError("%s: ends early, expected '%s'" % (path, wanted))
        token, line = tokens[position]
        if wanted is not None and token != wanted:
            raise ViewError("%s line %d: unparsed statement, expected '%s' before '%s'"
                            % (path, line, wanted, token))
        position += 1
        return token

    def peek():
        if position >= len(tokens):
            raise ViewError("%s: ends inside a group or statement" % path)
        return tokens[position][0]

    def statement():
        # Return the kind, the name and the value or group
        nonlocal position
        name = expect(None)
        if peek() == ":":
            position += 1
            value = expect(None)
            expect(";")
            return ("attribute", name, value)
        expect("(")
        arguments = []
        while peek() != ")":
            arguments.append(expect(None))
            if peek() == ",":
                position += 1
        expect(")")
        if peek() == ";":
            position += 1
            return ("complex", name, arguments)
        expect("{")
        group = {"name": name, "arguments": arguments, "attributes": {}, "complex": {}, "children": []}
        while peek() != "}":
            kind, key, value = statement()
            if kind == "attribute":
                group["attributes"][key] = value
            elif kind == "complex":
                group["complex"][key] = value
            else:
                group["children"].append(value)
        expect("}")
        return ("group", name, group)

    kind, name, library = statement()
    if kind != "group" or name != "library" or position != len(tokens):
        raise ViewError("%s: not one library group" % path)
    return library


def liberty_cell(path, library):
    types = {}
    cells = []
    for child in library["children"]:
        if child["name"] == "type":
            attributes = child["attributes"]
            bits = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            if int(attributes["bit_width"]) != abs(bits[0] - bits[1]) + 1:
                raise ViewError("%s: type %s is %s bits wide from %d to %d"
                                % (path, child["arguments"][0], attributes["bit_width"], *bits))
            types[child["arguments"][0]] = bits
        elif child["name"] == "cell":
            cells.append(child)
    if len(cells) != 1:
        raise ViewError("%s: %d cells, expected one" % (path, len(cells)))
    cell = cells[0]
    pins = {}
    problems = []
    for child in cell["children"]:
        name = child["arguments"][0] if child["arguments"] else ""
        if child["name"] == "pin":
            pins[name] = child["attributes"].get("direction")
        elif child["name"] == "pg_pin":
            pg_type = child["attributes"].get("pg_type", "")
            pins[name] = "power" if "power" in pg_type else "ground"
        elif child["name"] == "bus":
            bus_type = child["attributes"].get("bus_type")
            if bus_type not in types:
                raise ViewError("%s: bus %s has no type" % (path, name))
            declared = bus_bits(name, *types[bus_type])
            members = [member for member in child["children"] if member["name"] == "pin"]
            found = [member["arguments"][0] for member in members]
            if found and sorted(found) != sorted(declared):
                problems.append("%s: bus %s declares %d bits (%s) but holds %d pins"
                                % (path, name, len(declared), bus_type, len(found)))
            for bit in declared:
                pins[bit] = child["attributes"].get("direction")
            for member in members:
                direction = member["attributes"].get("direction")
                if direction and direction != child["attributes"].get("direction"):
                    pins[member["arguments"][0]] = direction
    return cell, pins, problems


# Gate-level netlist header and instances
def read_netlist(path):
    if not os.path.isfile(path):
        raise ViewError("missing view %s" % path)
    ports = {}
    order = []
    instances = set()
    modules = 0
    header = ""
    state = "before"
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if state == "before":
                if not text or text.startswith("//"):
                    continue
                if not text.startswith("module "):
                    unparsed(path, number, line)
                state = "header"
                modules += 1
            if state == "header":
                header += " " + text
                if text.endswith(");"):
                    found = re.fullmatch(r"\s*module (\S+) \((.*)\);", header)
                    if not found:
                        unparsed(path, number, header)
                    name = found.group(1)
                    order = [port.strip() for port in found.group(2).split(",")]
                    state = "declarations"
                continue
            if state == "declarations":
                declared = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);", text)
                if declared:
                    direction, msb, lsb, port = declared.groups()
                    bits = [port] if msb is None else bus_bits(port, int(msb), int(lsb))
                    for bit in bits:
                        ports[bit] = direction
                    continue
                if not text or re.fullmatch(r"wire\s+(?:\[\d+:\d+\]\s*)?\S+\s*;", text):
                    continue
                state = "body"
            if state == "body":
                if text == "endmodule":
                    state = "before"
                    continue
                if text.startswith("module "):
                    unparsed(path, number, line)
                found = re.match(r"(?!assign\b)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text)
                if found:
                    instances.add(found.group(2))
    if modules != 1 or state != "before":
        raise ViewError("%s: %d modules, expected one closed module" % (path, modules))
    top_level = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    if set(order) != top_level:
        raise ViewError("%s: the port list and the port declarations of %s differ" % (path, name))
    return name, ports, instances


# SPEF header and ports
def read_spef(path):
    if not os.path.isfile(path):
        raise ViewError("missing view %s" % path)
    design = None
    ports = {}
    section = None
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("*D_NET") or text.startswith("*R_NET"):
                break
            found = re.fullmatch(r'\*DESIGN "(.*)"', text)
            if found:
                design = found.group(1)
            elif text in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = text
            elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+ \S+", text):
                pass
            elif section == "*PORTS" and re.fullmatch(r"\S+ [IOB](?: .*)?", text):
                name, direction = text.split()[:2]
                ports[name] = directions[direction]
            elif re.fullmatch(r"\*[A-Z_]+(?: .*)?", text) and section is None:
                pass
            elif section in ("*POWER_NETS", "*GROUND_NETS"):
                pass
            else:
                unparsed(path, number, line)
    if design is None or not ports:
        raise ViewError("%s: no *DESIGN or no *PORTS" % path)
    return design, ports


# Port names that an SDC refers to
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_input_delay",
    "set_output_delay", "set_load", "set_driving_cell", "set_input_transition",
    "set_case_analysis", "set_timing_derate", "set_false_path", "set_multicycle_path",
    "set_max_delay", "set_min_delay", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_clock_groups", "set_disable_timing", "set_units",
}


def read_sdc(path):
    ports = set()
    commands = set()
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        if command not in SDC_COMMANDS or text.endswith("\\"):
            unparsed(path, number, line)
        commands.add(command)
        for group in re.findall(r"\[get_ports \{([^}]*)\}\]", text):
            ports.update(group.split())
    return commands, ports


# GDS top cell outline, through KLayout
def read_gds(path):
    if not os.path.isfile(path):
        raise ViewError("missing view %s" % path)
    try:
        import klayout.db as kdb
    except ImportError:
        raise ViewError("cannot check %s: no klayout module in %s (run with $PYTHON_EXE)"
                        % (path, sys.executable))
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ViewError("%s: %d top cells, expected one" % (path, len(tops)))
    box = tops[0].dbbox()
    return tops[0].name, (box.left, box.bottom, box.right, box.top)


def compare(problems, label, reference, other):
    differences = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            differences.append("%s: pin %s of the LEF is missing" % (label, name))
        elif name not in reference:
            differences.append("%s: pin %s is not in the LEF" % (label, name))
        elif reference[name] != other[name]:
            differences.append("%s: pin %s is %s, the LEF has %s" % (label, name, other[name], reference[name]))
    problems.extend(differences[:10])
    if len(differences) > 10:
        problems.append("%s: %d pin differences in all" % (label, len(differences)))
    if not differences:
        say("%s: %d pins agree with the LEF" % (label, len(other)))


def main():
    if len(sys.argv) != 2:
        print("usage: check_views.py VIEWS_FOLDER", file=sys.stderr)
        return 2
    views = sys.argv[1]
    problems = []

    # Read the LEF abstract
    lef_path = os.path.join(views, "market_pag.lef")
    macro = read_lef(lef_path)
    design = macro["name"]
    width, height = macro["size"]
    say("%s: macro %s, %.3f x %.3f um, %d pins" % (lef_path, design, width, height, len(macro["pins"])))
    if macro["origin"] != (0.0, 0.0):
        problems.append("LEF: FOREIGN origin %s, expected 0 0" % (macro["origin"],))

    # Sort its pins into signals and supplies and find their sides
    signals = {}
    supplies = {}
    sides = {"west": 0, "east": 0, "south": 0, "north": 0}
    for name, pin in macro["pins"].items():
        layers = {rect[0] for rect in pin["rects"]}
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = "inout"
            if pin["direction"] != "inout" or layers != SUPPLY_LAYERS:
                problems.append("LEF: supply %s is %s on %s, expected inout on M8 and M9"
                                % (name, pin["direction"], " ".join(sorted(layers))))
            continue
        signals[name] = pin["direction"]
        if not layers <= SIGNAL_LAYERS:
            problems.append("LEF: pin %s on %s, outside M1 to M7" % (name, " ".join(sorted(layers))))
        edges = set()
        for layer, left, bottom, right, top in pin["rects"]:
            if abs(left) < 1e-6:
                edges.add("west")
            if abs(right - width) < 1e-6:
                edges.add("east")
            if abs(bottom) < 1e-6:
                edges.add("south")
            if abs(top - height) < 1e-6:
                edges.add("north")
        if len(edges) != 1:
            problems.append("LEF: pin %s touches %s of the outline, expected one edge"
                            % (name, " and ".join(sorted(edges)) or "no edge"))
        for edge in edges:
            sides[edge] += 1
    say("LEF: %d signal pins (west %d, east %d, south %d, north %d), supplies %s"
        % (len(signals), sides["west"], sides["east"], sides["south"], sides["north"],
           " ".join(sorted(supplies))))
    if not supplies:
        problems.append("LEF: no supply pins")
    if macro["obstructions"] != SIGNAL_LAYERS:
        problems.append("LEF: obstructions on %s, expected M1 to M7"
                        % " ".join(sorted(macro["obstructions"])))
    all_pins = dict(signals, **supplies)

    # Compare each corner's timing model
    insertion = {}
    voltages = {}
    for corner in CORNERS:
        path = os.path.join(views, "%s_%s.lib" % (design, corner))
        library = read_liberty(path)
        cell, pins, bus_problems = liberty_cell(path, library)
        problems.extend(bus_problems)
        label = "Liberty %s" % corner
        if cell["arguments"] != [design]:
            problems.append("%s: cell %s, expected %s" % (label, cell["arguments"], design))
        area = float(cell["attributes"].get("area", "nan"))
        if not abs(area - width * height) < 0.01:
            problems.append("%s: area %.3f um2, the LEF outline is %.3f um2"
                            % (label, area, width * height))
        expected = dict(signals, **{name: macro["pins"][name]["use"].lower() for name in supplies})
        compare(problems, label, expected, pins)
        voltages[corner] = float(library["attributes"].get("nom_voltage", "nan"))
        for pin in cell["children"]:
            if pin["name"] != "pin" or pin["attributes"].get("clock") != "true":
                continue
            for timing in pin["children"]:
                if timing["attributes"].get("timing_type") != "max_clock_tree_path":
                    continue
                for table in timing["children"]:
                    if table["name"] == "cell_rise" and "values" in table["complex"]:
                        insertion[corner] = float(table["complex"]["values"][0].split(",")[0])
        say("%s: %s at %.2f V, area %.3f um2, clock insertion %s ps"
            % (label, library["arguments"][0], voltages[corner], area, insertion.get(corner, "missing")))

    # Check that the corners are in order, so no view carries another's figures
    if not voltages["slow"] < voltages["typical"] < voltages["fast"]:
        problems.append("Liberty: nominal voltages %s do not rise from slow to fast" % voltages)
    if set(insertion) != set(CORNERS):
        problems.append("Liberty: no clock insertion at %s" % " ".join(sorted(set(CORNERS) - set(insertion))))
    elif not insertion["slow"] > insertion["typical"] > insertion["fast"]:
        problems.append("Liberty: clock insertion %s does not fall from slow to fast" % insertion)

    # Compare the netlists' ports
    logical_name, logical_ports, logical_cells = read_netlist(os.path.join(views, design + ".v"))
    physical_name, physical_ports, physical_cells = read_netlist(
        os.path.join(views, design + "_physical.v"))
    for label, name in (("netlist", logical_name), ("physical netlist", physical_name)):
        if name != design:
            problems.append("%s: module %s, expected %s" % (label, name, design))
    compare(problems, "netlist", signals, logical_ports)
    compare(problems, "physical netlist", all_pins, physical_ports)
    outside = len(logical_cells - physical_cells)
    say("netlists: %d cells, %d with physical-only cells" % (len(logical_cells), len(physical_cells)))
    if outside or len(physical_cells) <= len(logical_cells):
        problems.append("netlists: %d cells of the netlist are not in the physical one, which adds %d"
                        % (outside, len(physical_cells) - len(logical_cells)))

    # Compare each corner's parasitics
    for corner in CORNERS:
        path = os.path.join(views, "%s_%s.spef" % (design, corner))
        spef_design, spef_ports = read_spef(path)
        if spef_design != design:
            problems.append("SPEF %s: design %s, expected %s" % (corner, spef_design, design))
        compare(problems, "SPEF %s" % corner, signals, spef_ports)

    # Check the ports that each mode's constraints name
    for mode in MODES:
        path = os.path.join(views, "%s_%s.sdc" % (design, mode))
        commands, ports = read_sdc(path)
        unknown = sorted(ports - set(signals))
        if unknown:
            problems.append("SDC %s: ports %s are not in the LEF" % (mode, " ".join(unknown[:5])))
        if "create_clock" not in commands:
            problems.append("SDC %s: no clock" % mode)
        say("SDC %s: %d ports named, all in the LEF" % (mode, len(ports)) if not unknown
            else "SDC %s: %d ports named" % (mode, len(ports)))

    # Compare the outline with the GDS top cell
    gds_path = os.path.join(views, design + ".gds")
    top, box = read_gds(gds_path)
    say("GDS: top cell %s, box %.3f %.3f %.3f %.3f" % (top, *box))
    if top != design:
        problems.append("GDS: top cell %s, expected %s" % (top, design))
    if any(abs(a - b) > 1e-3 for a, b in zip(box, (0.0, 0.0, width, height))):
        problems.append("GDS: box %.3f %.3f %.3f %.3f, the LEF outline is 0 0 %.3f %.3f"
                        % (*box, width, height))

    if problems:
        for problem in problems:
            say("MISMATCH " + problem)
        say("FAIL, %d mismatches in %s" % (len(problems), views))
        return 1
    say("PASS, every view in %s agrees on pins, directions and outline" % views)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ViewError as error:
        say("FAIL, %s" % error)
        sys.exit(1)
