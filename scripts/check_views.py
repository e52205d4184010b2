#!/usr/bin/env python3
"""Hand-off views against their layout."""

import argparse
import bisect
import pathlib
import re
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "bist")

# Top ports whose arcs are not compared, each with its reason
SKIPPED_PORTS = (
    (r"clk_smp|clk_sys|tck",
     "clock inputs, whose arcs are pulse width, period and tree delay"),
    (r"scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode",
     "scan ports, which the functional mode of the timing view does not use"),
    (r"smp_rst_n|sys_rst_n|tap_trst_n",
     "asynchronous resets, bounded by a maximum delay without a clocked arrival"),
)


class CheckError(Exception):
    """A view that cannot be read, which fails the check."""


# Liberty reader
# Every character must belong to a token, so a line that the reader does not
# understand stops the check.
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]]+|[{}():;,]', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, name):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{name}:{line}: unparsed text {text[position:position + 30]!r}")
        token = match.group(0)
        position = match.end()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        if token.startswith('"'):
            token = ("string", token[1:-1])
        tokens.append(token)
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path.read_text(), path.name)
    position = 0

    def word(token):
        return token[1] if isinstance(token, tuple) else token

    def expect(symbol):
        nonlocal position
        if position >= len(tokens) or tokens[position] != symbol:
            found = tokens[position] if position < len(tokens) else "the end"
            raise CheckError(f"{path.name}: expected '{symbol}', found {found!r}")
        position += 1

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = word(tokens[position])
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] != ";":
                    value.append(word(tokens[position]))
                    position += 1
                expect(";")
                group.attrs[name] = " ".join(value)
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(word(tokens[position]))
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    expect(";")
                    group.attrs.setdefault(name, args)
            else:
                raise CheckError(f"{path.name}: unparsed statement at '{name}'")

    root = Group("file", [])
    statements(root)
    if position != len(tokens) or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise CheckError(f"{path.name}: not one library group")
    return root.groups[0]


def numbers(args):
    values = []
    for arg in args:
        values.extend(float(value) for value in arg.replace(",", " ").split())
    return values


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "", {})
        self.variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
        self.indices = []
        for axis in (1, 2):
            key = f"index_{axis}"
            source = group.attrs.get(key, template.get(key))
            if source is not None:
                self.indices.append(numbers(source))
        self.values = numbers(group.attrs.get("values", []))
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if not self.values or len(self.values) != expected:
            raise CheckError(f"table {group.kind}({' '.join(group.args)}) has {len(self.values)} values, "
                             f"expected {expected}")

    @staticmethod
    def segment(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    def lookup(self, point):
        """Interpolate, and extrapolate on the end segments, at point, a dict by variable."""
        if not self.indices:
            return self.values[0]
        coordinates = []
        for variable in self.variables[:len(self.indices)]:
            if variable not in point:
                raise CheckError(f"no value for the table variable {variable}")
            coordinates.append(point[variable])
        if len(self.indices) == 1:
            lower, upper, share = self.segment(self.indices[0], coordinates[0])
            return self.values[lower] + share * (self.values[upper] - self.values[lower])
        columns = len(self.indices[1])
        row_low, row_high, row_share = self.segment(self.indices[0], coordinates[0])
        column_low, column_high, column_share = self.segment(self.indices[1], coordinates[1])

        def value(row, column):
            return self.values[row * columns + column]

        low = value(row_low, column_low) + column_share * (value(row_low, column_high) - value(row_low, column_low))
        high = value(row_high, column_low) + column_share * (value(row_high, column_high) - value(row_high, column_low))
        return low + row_share * (high - low)


def liberty_cell(path, name):
    library = parse_liberty(path)
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.args[0]] = template.attrs
    cells = library.children("cell")
    if [cell.args for cell in cells] != [[name]]:
        raise CheckError(f"{path.name}: cells {[cell.args for cell in cells]}, expected only {name}")
    pins = {}
    members = [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    for pin in cells[0].children("pin") + members:
        arcs = []
        for timing in pin.children("timing"):
            tables = {table.kind: Table(table, templates) for table in timing.groups}
            arcs.append({
                "related": timing.attrs.get("related_pin", ""),
                "type": timing.attrs.get("timing_type", "combinational"),
                "early": "sdf_cond" in timing.attrs,
                "tables": tables,
            })
        pins[pin.args[0]] = {
            "direction": pin.attrs.get("direction", ""),
            "capacitance": float(pin.attrs.get("capacitance", "0")),
            "arcs": arcs,
        }
    return pins


# LEF, DEF, Verilog and SPEF readers
LEF_STATEMENTS = {
    "top": ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "END"),
    "macro": ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "OBS", "END"),
    "pin": ("DIRECTION", "USE", "SHAPE", "PORT", "END"),
    "shapes": ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "END"),
}


def parse_lef(path, name):
    context = ["top"]
    size = None
    pins = {}
    pin = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = context[-1]
        allowed = LEF_STATEMENTS[where]
        if where == "pin" and keyword.startswith("ANTENNA"):
            continue
        if keyword not in allowed:
            raise CheckError(f"{path.name}:{number}: unparsed line in {where}: {line.strip()}")
        if keyword == "MACRO":
            if words[1:] != [name]:
                raise CheckError(f"{path.name}:{number}: macro {words[1:]}, expected {name}")
            context.append("macro")
        elif keyword == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                raise CheckError(f"{path.name}:{number}: unparsed SIZE: {line.strip()}")
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": "", "use": "SIGNAL"}
            context.append("pin")
        elif keyword == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and where == "pin":
            pins[pin]["use"] = words[1]
        elif keyword in ("PORT", "OBS"):
            context.append("shapes")
        elif keyword == "END":
            if where == "top" and words[1:] in (["UNITS"], ["LIBRARY"]):
                continue
            if where == "macro" and words[1:] != [name]:
                raise CheckError(f"{path.name}:{number}: END {words[1:]} closes the macro {name}")
            if where == "pin" and words[1:] != [pin]:
                raise CheckError(f"{path.name}:{number}: END {words[1:]} closes the pin {pin}")
            context.pop()
    if context != ["top"] or size is None:
        raise CheckError(f"{path.name}: macro {name} not closed or without SIZE")
    return size, pins


def parse_def_die(path):
    units = die = None
    with path.open() as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                break
    if units is None or die is None:
        raise CheckError(f"{path.name}: no UNITS or rectangular DIEAREA before the components")
    return [value / units for value in die]


def parse_verilog_ports(path, name):
    """Port bits of one module, with their directions."""
    text = path.read_text()
    match = re.search(r"^module\s+" + re.escape(name) + r"\s*\(([^;]*)\);", text, re.M)
    if not match:
        raise CheckError(f"{path.name}: no module {name}")
    listed = [port.strip() for port in match.group(1).split(",")]
    if not all(re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", port) for port in listed):
        raise CheckError(f"{path.name}: unparsed port list of {name}")
    declared = {}
    for line in text[match.end():].splitlines():
        line = line.strip()
        if not line:
            continue
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*);", line)
        if not declaration:
            break
        direction, high, low, port = declaration.groups()
        if port in declared:
            raise CheckError(f"{path.name}: port {port} declared twice")
        if high is None:
            declared[port] = {port: direction}
        else:
            step = 1 if int(high) >= int(low) else -1
            declared[port] = {f"{port}[{bit}]": direction for bit in range(int(low), int(high) + step, step)}
    if sorted(declared) != sorted(listed):
        raise CheckError(f"{path.name}: declarations of {sorted(set(listed) ^ set(declared))} do not match the port list")
    bits = {}
    for port in declared.values():
        bits.update(port)
    return bits


def spef_design(path):
    with path.open() as stream:
        for number, line in enumerate(stream):
            match = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
            if match:
                return match.group(1)
            if number > 50:
                break
    raise CheckError(f"{path.name}: no *DESIGN line in its header")


def gds_top(path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path.name}: {len(tops)} top cells")
    box = tops[0].dbbox()
    return tops[0].name, [box.left, box.bottom, box.right, box.top]


# Checks
class Report:
    def __init__(self):
        self.failed = 0

    def result(self, ok, text):
        print(("pass: " if ok else "fail: ") + text)
        if not ok:
            self.failed += 1
        return ok


def direction_word(direction):
    return {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(direction.upper(), direction.lower())


def compare_pins(report, what, lef_pins, ports, other="netlist"):
    only_lef = sorted(set(lef_pins) - set(ports))
    only_other = sorted(set(ports) - set(lef_pins))
    if not report.result(lef_pins and not only_lef and not only_other,
                         f"{what}: {len(lef_pins)} LEF pins, {len(ports)} {other} pins"):
        if only_lef:
            print(f"  pins only in the LEF: {' '.join(only_lef[:10])}")
        if only_other:
            print(f"  pins only in the {other}: {' '.join(only_other[:10])}")
        return
    wrong = sorted(pin for pin in ports if direction_word(lef_pins[pin]["direction"]) != ports[pin])
    report.result(not wrong, f"{what}: directions agree" + (f", except {' '.join(wrong[:10])}" if wrong else ""))


def check_files(report, level, folder):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_pg.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    missing = [name for name in names if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if not report.result(not missing, f"{level}: {len(names) - len(missing)} of {len(names)} views present"):
        print(f"  missing or empty: {' '.join(missing)}")
        raise CheckError(f"{level}: views are missing")


def check_level(report, level, folder, def_path):
    print(f"check-views: {level} in {folder}")
    check_files(report, level, folder)

    # Outline: LEF and GDS against the routed DEF
    die = parse_def_die(def_path)
    size, lef_pins = parse_lef(folder / f"{level}.lef", level)
    die_size = (die[2] - die[0], die[3] - die[1])
    report.result(abs(size[0] - die_size[0]) < 0.0005 and abs(size[1] - die_size[1]) < 0.0005,
                  f"{level}: LEF size {size[0]:.3f} x {size[1]:.3f} um, die {die_size[0]:.3f} x {die_size[1]:.3f} um")
    print(f"check-views: reading {level}.gds")
    top, box = gds_top(folder / f"{level}.gds")
    report.result(top == level and all(abs(a - b) < 0.0005 for a, b in zip(box, die)),
                  f"{level}: GDS top cell {top}, extent {box}, die {die}")

    # Pins: LEF against both netlists and every timing view
    signal_pins = {pin: data for pin, data in lef_pins.items() if data["use"] not in ("POWER", "GROUND")}
    compare_pins(report, f"{level} netlist", signal_pins, parse_verilog_ports(folder / f"{level}.v", level))
    compare_pins(report, f"{level} netlist with supplies", lef_pins,
                 parse_verilog_ports(folder / f"{level}_pg.v", level))
    cells = {}
    for corner in CORNERS:
        print(f"check-views: reading {level}_{corner}.lib")
        cells[corner] = liberty_cell(folder / f"{level}_{corner}.lib", level)
        lib_pins = {pin: data["direction"] for pin, data in cells[corner].items()}
        compare_pins(report, f"{level} {corner} timing view", signal_pins, lib_pins, "timing view")

    # Parasitics and constraints name the level
    for corner in CORNERS:
        design = spef_design(folder / f"{level}_{corner}.spef")
        report.result(design == level, f"{level} {corner} parasitics: design {design}")
    for mode in MODES:
        text = (folder / f"{level}_{mode}.sdc").read_text()
        clocks = re.findall(r"^create_clock .*-name (\S+)", text, re.M)
        report.result(re.search(rf"^current_design {level}$", text, re.M) is not None and clocks,
                      f"{level} {mode} constraints: clocks {' '.join(clocks) or 'none'}")
    return cells


def port_loads(path):
    loads = {}
    for match in re.finditer(r"^set_load -pin_load ([0-9.eE+-]+) \[get_ports \{([^}]+)\}\]$", path.read_text(), re.M):
        loads[match.group(2)] = float(match.group(1))
    if not loads:
        raise CheckError(f"{path.name}: no set_load on any port")
    return loads


def read_port_timing(path):
    records = []
    unclocked = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            print(f"check-views: {line[1:].strip()}")
            continue
        if not line:
            continue
        fields = line.split("\t")
        try:
            if fields[0] in ("output", "input") and len(fields) == 9:
                record = dict(zip(("kind", "port", "clock", "edge", "check", "transition"), fields[:6]))
                record["flat"] = float(fields[6])
                record["clock_slew"] = float(fields[7])
                record["data_slew"] = None if fields[8] == "-" else float(fields[8])
                records.append(record)
                continue
            if fields[0] == "unclocked" and len(fields) == 6:
                unclocked.append(fields[1])
                continue
        except ValueError:
            pass
        raise CheckError(f"{path.name}:{number}: unparsed line: {line}")
    if not records:
        raise CheckError(f"{path.name}: no port arcs")
    return records, unclocked


def skip_reason(port):
    for pattern, reason in SKIPPED_PORTS:
        if re.fullmatch(pattern, port):
            return reason
    return None


def model_arc(pin, record):
    """The view's value for one flat record, or None where the view lacks the arc."""
    edge = "rising" if record["edge"] == "rise" else "falling"
    if record["kind"] == "output":
        wanted = f"{edge}_edge"
        early = record["check"] == "min"
        table = f"cell_{record['transition']}"
    else:
        wanted = f"{record['check']}_{edge}"
        early = None
        table = f"{record['transition']}_constraint"
    for arc in pin["arcs"]:
        if arc["related"] != record["clock"] or arc["type"] != wanted or table not in arc["tables"]:
            continue
        if early is not None and arc["early"] != early:
            continue
        return arc["tables"][table]
    return None


# Compare each clock-to-output arc with the flat arrival at the output, and
# each setup and hold arc with the flat margin at the input, both counted from
# the clock port and looked up at the flat layout's slews and loads
def check_arcs(report, cells, records, unclocked, loads, tolerance):
    print(f"check-views: prx_top slow timing view against the flat layout, tolerance {tolerance:.3f} ns")
    skipped = {}
    compared = {}
    missing = []
    worst = {}
    failures = []
    seen = set()
    for record in records:
        port = record["port"]
        if skip_reason(port):
            continue
        pin = cells.get(port)
        if pin is None:
            raise CheckError(f"flat port {port} is not in the timing view")
        table = model_arc(pin, record)
        label = f"{record['kind']} {port} {record['clock']} {record['edge']} {record['check']} {record['transition']}"
        seen.add((port, record["clock"], record["edge"], record["kind"], record["check"]))
        if table is None:
            missing.append(label)
            continue
        if record["kind"] == "output":
            if port not in loads:
                raise CheckError(f"no load for {port} in the functional constraints")
            point = {"input_net_transition": record["clock_slew"],
                     "total_output_net_capacitance": pin["capacitance"] + loads[port]}
        else:
            point = {"related_pin_transition": record["clock_slew"],
                     "constrained_pin_transition": record["data_slew"]}
        value = table.lookup(point)
        difference = value - record["flat"]
        kind = f"{record['kind']} {record['check']}"
        compared[kind] = compared.get(kind, 0) + 1
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, label, value, record["flat"])
        if abs(difference) > tolerance:
            failures.append((abs(difference), label, value, record["flat"]))

    # Arcs of the view that the flat layout does not have
    extra = []
    for port, pin in cells.items():
        reason = skip_reason(port)
        if reason:
            skipped.setdefault(reason, [0, 0])
            skipped[reason][0] += 1
            skipped[reason][1] += len(pin["arcs"])
            continue
        for arc in pin["arcs"]:
            match = re.fullmatch(r"(rising|falling)_edge|(setup|hold)_(rising|falling)", arc["type"])
            if not match:
                continue
            if match.group(1):
                key = (port, arc["related"], "rise" if match.group(1) == "rising" else "fall", "output",
                       "min" if arc["early"] else "max")
            else:
                key = (port, arc["related"], "rise" if match.group(3) == "rising" else "fall", "input", match.group(2))
            if key not in seen:
                extra.append(" ".join(key))

    for reason, (ports, arcs) in skipped.items():
        print(f"skip: {ports} ports ({arcs} view arcs), {reason}")
    for kind in sorted(compared):
        difference, label, value, flat = worst[kind]
        print(f"arcs: {kind}: {compared[kind]} compared, worst {difference:+.3f} ns ({label}: view {value:.3f}, flat {flat:.3f})")
    report.result(sum(compared.values()) > 0 and "output max" in compared and "input setup" in compared,
                  f"prx_top: {sum(compared.values())} arcs compared")
    uncompared = sorted(port for port in cells if not skip_reason(port) and port not in {key[0] for key in seen})
    report.result(not uncompared, f"prx_top: {len(uncompared)} ports outside the skipped ones without a flat arc")
    for port in uncompared[:10]:
        print(f"  no flat arc: {port}" + (" (no clocked arrival)" if port in unclocked else ""))
    report.result(not missing, f"prx_top: {len(missing)} flat arcs without an arc in the view")
    for label in missing[:10]:
        print(f"  no view arc: {label}")
    report.result(not extra, f"prx_top: {len(extra)} view arcs without a flat path")
    for label in sorted(extra)[:10]:
        print(f"  no flat path: {label}")
    failures.sort(reverse=True)
    report.result(not failures, f"prx_top: {len(failures)} arcs differ from the flat layout by more than {tolerance:.3f} ns")
    for difference, label, value, flat in failures[:10]:
        print(f"  {label}: view {value:.3f} ns, flat {flat:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("folder", type=pathlib.Path, help="the level's view folder")
    parser.add_argument("layout", type=pathlib.Path, help="the level's routed DEF")
    parser.add_argument("--ports", type=pathlib.Path, help="port timing of the flat top at the slow corner")
    parser.add_argument("--tolerance", type=float, default=0.05, help="largest difference of an arc, ns")
    args = parser.parse_args()

    report = Report()
    try:
        cells = check_level(report, args.level, args.folder, args.layout)
        if args.level == "prx_top":
            if args.ports is None:
                raise CheckError("the top's arcs need --ports")
            records, unclocked = read_port_timing(args.ports)
            loads = port_loads(args.folder / "prx_top_func.sdc")
            check_arcs(report, cells["slow"], records, unclocked, loads, args.tolerance)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"fail: {error}")
        report.failed += 1
    if report.failed:
        print(f"VIEWS FAIL ({args.level}, {report.failed} failed)")
        sys.exit(1)
    print(f"VIEWS PASS ({args.level})")


if __name__ == "__main__":
    main()
