#!/usr/bin/env python3
"""Nets across the top strip, by bus"""

import argparse
import collections
import os
import re
import sys
import time

HORIZONTAL_LAYERS = ("Metal3", "Metal5")
PARTITION_MASTER = "prx_part"
RESULT_MASTER = re.compile(r"^RM_IHPSG13_2P_")
# A pin of a partition counts as on its north edge within this reach.
NORTH_PIN_REACH_UM = 5.0
# Tracing through unnamed logic stops after this many nets.
TRACE_LIMIT = 4000

# Bus classes in the order of the tables
CLASSES = [
    ("osc", "Oscillator words"),
    ("trk", "Tracking vectors"),
    ("loop", "Tracking loop (CORDIC, filter)"),
    ("rpt", "Window reports"),
    ("cfg", "Configuration bus"),
    ("write", "Result-buffer writes"),
    ("read", "Result-buffer reads"),
    ("bist", "Memory BIST"),
    ("link", "MCU link and registers"),
    ("tap", "Test access port"),
    ("clock", "Clocks"),
    ("reset", "Resets"),
    ("scan", "Scan and test mode"),
    ("ftb", "Finger-touch bus"),
    ("afe", "AFE lanes"),
    ("other", "Other"),
]
LABEL = dict(CLASSES)
ORDER = {key: index for index, (key, _) in enumerate(CLASSES)}

# Pins of a partition, by prefix
PARTITION_PINS = [
    ("osc", r"osc_"),
    ("trk", r"trk_"),
    ("rpt", r"rpt_"),
    ("cfg", r"cfg_"),
    ("bist", r"bist_"),
    ("afe", r"afe_"),
    ("clock", r"clk_smp$"),
    ("reset", r"smp_rst_n$"),
    ("scan", r"(scan_|test_mode$)"),
]

# Pins of a result-buffer macro
RESULT_PINS = [
    ("clock", r"[AB]_(BIST_)?CLK$"),
    ("bist", r"[AB]_BIST_"),
    ("bist", r"A_DOUT"),
    ("write", r"A_"),
    ("read", r"B_"),
]

# Ports of the top
PORTS = [
    ("ftb", r"ftb_"),
    ("afe", r"afe_"),
    ("link", r"mcu_"),
    ("tap", r"tap_(tms|tdi|tdo)$"),
    ("clock", r"(clk_smp|clk_sys|tck)$"),
    ("reset", r"(smp_rst_n|sys_rst_n|tap_trst_n)$"),
    ("scan", r"(scan_|test_mode$)"),
]

# Named instances, by hierarchical name; the first match wins
INSTANCES = [
    ("clock", r"(clkbuf_|clkload|clock_|u_\w+_clock_mux\.)"),
    ("reset", r"(reset_tree_|u_\w+_reset_sync\.|u_\w+_reset_in_\w+\.)"),
    ("scan", r"(scan_hop_|scan_en_|scan_enable_|test_mode_)"),
    ("osc", r"u_core\.(g_part\[\d+\]\.u_repeater|u_nco)\."),
    ("trk", r"u_core\.(g_pair\[\d+\]|g_input\[\d+\]|u_select)\."),
    ("trk", r"u_core\.(pending|window_event|ack_reg)"),
    ("loop", r"u_core\.(g_bin\[\d+\]\.|loop_step)"),
    ("rpt", r"u_core\.rpt_"),
    ("bist", r"u_core\.g_macro\[\d+\]\.u_sram\.(a_data|bist_|compare_|port_b_|background_)"),
    ("read", r"u_core\.g_macro\[\d+\]\.u_sram\.b_data"),
    ("write", r"u_core\.(u_writer\.|stamp)"),
    ("read", r"u_core\.u_reader\."),
    ("bist", r"(u_core\.u_bist\.|u_bist_ctrl\.)"),
    ("tap", r"u_tap\."),
    ("cfg", r"u_command\.cfg_"),
    ("link", r"(u_command|u_regs|u_link_rx|u_link_tx|u_rx_fifo|u_tx_fifo|u_tx_arbiter)\."),
    ("ftb", r"u_ftb_pipe\."),
]

# Cells that synthesis, the ECO or the router named without a source name
UNNAMED = re.compile(
    r"^(_\d+_|rebuffer\d+|remap\d+|hold\d+|fanout\d+|input\d+|output\d+|load_slew\d+|max_length\d+|"
    r"max_cap\d+|split\d+|wire\d+|ANTENNA_\d+|part_diode_\d+|FILLER_\S+)$")
TIE_CELL = re.compile(r"^sg13g2_tie(hi|lo)")

# Pins of the kit's cells that carry clock, reset or scan
CLOCK_PINS = {"CLK", "GCLK"}
RESET_PINS = {"RESET_B", "SET_B"}
SCAN_ENABLE_PINS = {"SCE"}
SCAN_DATA_PINS = {"SCD"}


class DefError(Exception):
    pass


def compile_rules(rules):
    return [(key, re.compile(pattern)) for key, pattern in rules]


PARTITION_RULES = compile_rules(PARTITION_PINS)
RESULT_RULES = compile_rules(RESULT_PINS)
PORT_RULES = compile_rules(PORTS)
INSTANCE_RULES = compile_rules(INSTANCES)


def match_rules(rules, name):
    for key, pattern in rules:
        if pattern.match(name):
            return key
    return None


def progress(text):
    print(f"strip_nets: {text}", file=sys.stderr, flush=True)


# LEF reader: sizes, pin directions and pin centres

class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.directions = {}
        self.centres = {}


def read_lef(path, macros, vias):
    if not os.path.isfile(path):
        raise DefError(f"{path} is missing")
    macro = None
    pin = None
    in_port = False
    boxes = []
    via = None
    via_layer = None
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            tokens = line.split()
            if not tokens:
                continue
            word = tokens[0]

            # Keep the metal shapes of fixed vias, whose keyword this kit writes as 'Via'
            if macro is None and word.upper() == "VIA" and len(tokens) > 1:
                via = tokens[1]
                vias[via] = []
                continue
            if via is not None:
                if word == "LAYER":
                    via_layer = tokens[1]
                elif word == "RECT":
                    try:
                        vias[via].append((via_layer,) + tuple(float(value) for value in tokens[1:5]))
                    except ValueError:
                        raise DefError(f"{path}:{line_number}: unreadable RECT")
                elif word == "END" and tokens[1:2] == [via]:
                    via = None
                continue

            if word == "MACRO":
                macro = Macro(tokens[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif word == "SIZE" and pin is None:
                try:
                    macro.width = float(tokens[1])
                    macro.height = float(tokens[3])
                except (IndexError, ValueError):
                    raise DefError(f"{path}:{line_number}: unreadable SIZE")
            elif word == "PIN":
                pin = tokens[1]
                boxes = []
            elif pin is not None and word == "DIRECTION":
                macro.directions[pin] = tokens[1]
            elif pin is not None and word == "PORT":
                in_port = True
            elif in_port and word == "RECT":
                try:
                    boxes.append([float(value) for value in tokens[1:5]])
                except ValueError:
                    raise DefError(f"{path}:{line_number}: unreadable RECT")
            elif word == "END" and in_port and len(tokens) == 1:
                in_port = False
            elif word == "END" and pin is not None and len(tokens) > 1 and tokens[1] == pin:
                if boxes:
                    macro.centres[pin] = (
                        (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
                pin = None
            elif word == "END" and pin is None and len(tokens) > 1 and tokens[1] == macro.name:
                macro = None


# DEF reader

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.supply_shapes = []
        self.nets = {}
        self.lef_vias = {}


class Lines:
    """Lines of a file with the number of the last one read."""

    def __init__(self, stream):
        self.stream = stream
        self.number = 0

    def __iter__(self):
        for line in self.stream:
            self.number += 1
            yield line


def statements(lines):
    """Yield (line number, tokens) of each statement up to its ';'."""
    tokens = []
    start = None
    for line in lines:
        parts = line.split()
        if not parts:
            continue
        if start is None:
            start = lines.number
            if parts[0] == "END":
                yield start, parts
                start = None
                continue
        tokens.extend(parts)
        if parts[-1] == ";":
            yield start, tokens
            tokens = []
            start = None
    if tokens:
        yield start, tokens


def unescape(name):
    return name.replace("\\", "")


def number(token, where):
    try:
        return int(token)
    except ValueError:
        try:
            return int(round(float(token)))
        except ValueError:
            raise DefError(f"{where}: '{token}' is not a number")


def parse_points(tokens, start, where):
    """Parse the routing points of one wire statement after its layer."""
    segments = []
    vias = []
    current = None
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"{where}: a point with {len(values)} values")
            x = current[0] if values[0] == "*" else number(values[0], where)
            y = current[1] if values[1] == "*" else number(values[1], where)
            if (values[0] == "*" or values[1] == "*") and current is None:
                raise DefError(f"{where}: '*' without a point before it")
            if current is not None:
                segments.append((current[0], current[1], x, y))
            current = (x, y)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            if close != index + 6:
                raise DefError(f"{where}: a RECT without four values")
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            current = (number(values[0], where), number(values[1], where))
            index = close + 1
        elif token == "MASK":
            index += 2
        elif token in ("TAPER", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
        elif token in ("TAPERRULE", "STYLE"):
            index += 2
        elif token == "DO":
            if not vias:
                raise DefError(f"{where}: DO without a via")
            vias[-1] = (vias[-1][0], vias[-1][1], tokens[index + 1:index + 7])
            index += 7
        elif token in ("+", "NEW", ";"):
            break
        else:
            if current is None:
                raise DefError(f"{where}: via {token} without a point")
            vias.append((current, token, None))
            index += 1
    return segments, vias, index


def parse_route(tokens, index, where, special):
    """Parse '+ ROUTED ...' with its NEW parts; return wires, vias and the next index."""
    wires = []
    vias = []
    while index < len(tokens) and tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
        layer = tokens[index + 1]
        index += 2
        width = 0
        if special:
            width = number(tokens[index], where)
            index += 1
            while index < len(tokens) and tokens[index] == "+":
                index += 3
        segments, points, index = parse_points(tokens, index, where)
        for segment in segments:
            wires.append((layer, width) + segment)
        for point, via, array in points:
            vias.append((layer, point, via, array))
    return wires, vias, index


def via_shapes(tokens, where):
    """Metal rectangles of one via of the DEF's VIAS section, about its origin."""
    shapes = []
    fields = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "RECT":
            layer = tokens[index + 2]
            values = [number(value, where) for value in tokens[index + 3:index + 11] if value not in "()"]
            shapes.append((layer, values[0], values[1], values[2], values[3]))
            index += 11
            continue
        values = []
        index += 2
        while index < len(tokens) and tokens[index] not in ("+", ";"):
            values.append(tokens[index])
            index += 1
        fields[key] = values
    if "VIARULE" in fields:
        try:
            cut_x, cut_y = (number(value, where) for value in fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = (number(value, where) for value in fields["CUTSPACING"])
            enclosure = [number(value, where) for value in fields["ENCLOSURE"]]
            rows, columns = (number(value, where) for value in fields.get("ROWCOL", ["1", "1"]))
            origin = [number(value, where) for value in fields.get("ORIGIN", ["0", "0"])]
            offset = [number(value, where) for value in fields.get("OFFSET", ["0"] * 4)]
        except (KeyError, ValueError):
            raise DefError(f"{where}: via rule without its sizes")
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            centre_x = origin[0] + shift_x
            centre_y = origin[1] + shift_y
            shapes.append((layer, centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                           centre_x + half_x + enclose_x, centre_y + half_y + enclose_y))
    return shapes


def read_def(path, lef_vias):
    if not os.path.isfile(path):
        raise DefError(f"{path} is missing")
    layout = Layout()
    layout.lef_vias = lef_vias
    sections_done = set()
    ended = False
    with open(path) as stream:
        lines = Lines(stream)
        for line in lines:
            tokens = line.split()
            if not tokens:
                continue
            word = tokens[0]
            where = f"{path}:{lines.number}"
            try:
                header_line(layout, word, tokens, where)
            except (ValueError, IndexError):
                raise DefError(f"{where}: unreadable {word} line")
            if word in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                declared = number(tokens[1] if len(tokens) > 1 else "", where)
                progress(f"reading {word} ({declared})")
                count = read_section(layout, word, lines, path)
                if count != declared:
                    raise DefError(f"{where}: {word} declares {declared} items and holds {count}")
                sections_done.add(word)
            elif word == "END" and tokens[1:2] == ["DESIGN"]:
                ended = True
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections_done:
            raise DefError(f"{path}: no complete {section} section")
    if not ended:
        raise DefError(f"{path}: no END DESIGN")
    if layout.units is None or layout.die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    return layout


def header_line(layout, word, tokens, where):
    if word == "DESIGN":
        layout.design = tokens[1]
    elif word == "UNITS":
        layout.units = number(tokens[3], where)
    elif word == "DIEAREA":
        values = [number(value, where) for value in tokens[1:] if value not in ("(", ")", ";")]
        if len(values) != 4:
            raise DefError(f"{where}: the die is not a rectangle")
        layout.die = tuple(values)
    elif word == "ROW":
        layout.rows.append((number(tokens[3], where), number(tokens[4], where)))
    elif word == "TRACKS" and tokens[1] == "Y":
        layout.tracks[tokens[-2]] = (number(tokens[2], where), number(tokens[4], where), number(tokens[6], where))


def read_section(layout, section, lines, path):
    count = 0
    for start, tokens in statements(lines):
        where = f"{path}:{start}"
        if tokens[0] == "END":
            if tokens[1:2] != [section]:
                raise DefError(f"{where}: {' '.join(tokens[:2])} inside {section}")
            return count
        if tokens[0] != "-" or len(tokens) < 3:
            raise DefError(f"{where}: statement in {section} does not start with '- name'")
        count += 1
        name = unescape(tokens[1])
        try:
            if section == "VIAS":
                layout.vias[name] = via_shapes(tokens, where)
            elif section == "COMPONENTS":
                read_component(layout, name, tokens, where)
            elif section == "PINS":
                read_pin(layout, name, tokens, where)
            elif section == "SPECIALNETS":
                read_special_net(layout, tokens, where)
            elif section == "NETS":
                read_net(layout, name, tokens, where)
        except (ValueError, IndexError) as error:
            raise DefError(f"{where}: unreadable statement in {section} ({error})")
    raise DefError(f"{path}: the file ends inside {section}")


def read_component(layout, name, tokens, where):
    master = tokens[2]
    place = None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise DefError(f"{where}: unreadable placement of {name}")
            place = (number(tokens[index + 2], where), number(tokens[index + 3], where), tokens[index + 5])
    layout.components[name] = (master, place)


def read_pin(layout, name, tokens, where):
    net = None
    direction = None
    place = None
    for index, token in enumerate(tokens):
        if token == "NET":
            net = unescape(tokens[index + 1])
        elif token == "DIRECTION":
            direction = tokens[index + 1]
        elif token in ("PLACED", "FIXED", "COVER"):
            place = (number(tokens[index + 2], where), number(tokens[index + 3], where))
    if net is None:
        raise DefError(f"{where}: pin {name} without a net")
    layout.pins[name] = (net, direction, place)


def read_special_net(layout, tokens, where):
    index = tokens.index("+") if "+" in tokens else len(tokens)
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
            wires, vias, index = parse_route(tokens, index + 1, where, True)
            for layer, width, x1, y1, x2, y2 in wires:
                half = width // 2
                layout.supply_shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half,
                                             max(x1, x2) + half, max(y1, y2) + half))
            for layer, point, via, array in vias:
                shapes = layout.vias.get(via)
                if shapes is None and via in layout.lef_vias:
                    shapes = [(shape_layer,) + tuple(int(round(value * layout.units)) for value in box)
                              for shape_layer, *box in layout.lef_vias[via]]
                if shapes is None:
                    raise DefError(f"{where}: supply via {via} is in neither the DEF's VIAS nor a LEF")
                places = [point]
                if array is not None:
                    columns, _, rows, _, step_x, step_y = array
                    places = [(point[0] + column * number(step_x, where), point[1] + row * number(step_y, where))
                              for column in range(number(columns, where)) for row in range(number(rows, where))]
                for x, y in places:
                    for shape_layer, left, bottom, right, top in shapes:
                        layout.supply_shapes.append((shape_layer, x + left, y + bottom, x + right, y + top))
        else:
            index += 1


def read_net(layout, name, tokens, where):
    terminals = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        if close != index + 3:
            raise DefError(f"{where}: unreadable connection of net {name}")
        terminals.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
        index = close + 1

    # Keep the horizontal wires alone
    wires = []
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            found, _, index = parse_route(tokens, index + 1, where, False)
            for layer, _, x1, y1, x2, y2 in found:
                if y1 == y2 and x1 != x2:
                    wires.append((layer, min(x1, x2), max(x1, x2), y1))
        else:
            index += 1
    layout.nets[name] = (terminals, wires)


# Geometry

def transform(place, macro, pin_x, pin_y, units):
    x, y, orient = place
    width = macro.width * units
    height = macro.height * units
    px = pin_x * units
    py = pin_y * units
    if orient == "N":
        return x + px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "FS":
        return x + px, y + height - py
    if orient == "W":
        return x + height - py, y + px
    if orient == "E":
        return x + py, y + width - px
    if orient == "FW":
        return x + py, y + px
    if orient == "FE":
        return x + height - py, y + width - px
    raise DefError(f"unknown orientation {orient}")


def footprint(place, macro, units):
    x, y, orient = place
    width = macro.width * units
    height = macro.height * units
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


# Classification

def unit_name(instance, pin, master):
    """Unit of a named connection, with indices and the register's own name dropped."""
    if instance == "PIN":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    path = re.sub(r"\[\d+\]", "[*]", instance)
    if master == PARTITION_MASTER:
        return "u_part*/" + pin.split("_")[0] + "_*"
    if RESULT_MASTER.match(master):
        return path + "/" + re.sub(r"\[\d+\]$", "", pin)
    if "." not in path:
        return re.sub(r"\d+", "N", path)
    return path.rsplit(".", 1)[0]


class Classifier:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.cell_nets = collections.defaultdict(list)
        self.reasons = {}
        for net, (terminals, _) in layout.nets.items():
            for instance, pin in terminals:
                if instance == "PIN":
                    if pin not in layout.pins:
                        raise DefError(f"net {net} names a pin {pin} that PINS does not hold")
                    if layout.pins[pin][1] == "INPUT":
                        self.driver[net] = (instance, pin)
                    else:
                        self.sinks[net].append((instance, pin))
                    continue
                self.cell_nets[instance].append((pin, net))
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))

    def master_name(self, instance):
        return "" if instance == "PIN" else self.layout.components[instance][0]

    def master(self, instance):
        component = self.layout.components.get(instance)
        if component is None:
            raise DefError(f"instance {instance} is on a net but not in COMPONENTS")
        macro = self.macros.get(component[0])
        if macro is None:
            raise DefError(f"no LEF gives the cell {component[0]} of {instance}")
        return macro

    def direction(self, instance, pin):
        macro = self.master(instance)
        direction = macro.directions.get(pin)
        if direction is None:
            raise DefError(f"LEF of {macro.name} has no pin {pin}")
        return direction

    def terminal_class(self, instance, pin):
        """Class of one connection from its names, or None for unnamed logic."""
        if instance == "PIN":
            return match_rules(PORT_RULES, pin) or "other"
        master = self.layout.components[instance][0]
        if master == PARTITION_MASTER:
            return match_rules(PARTITION_RULES, pin) or "other"
        if RESULT_MASTER.match(master):
            return match_rules(RESULT_RULES, pin) or "other"
        if pin in CLOCK_PINS:
            return "clock"
        found = match_rules(INSTANCE_RULES, instance)
        if found:
            return found
        if UNNAMED.match(instance):
            return None
        return "other"

    def pin_role(self, net):
        """Clock, reset or scan from the pins on the net."""
        terminals = self.layout.nets[net][0]
        if net.startswith("clknet_"):
            return "clock", "clock net or pin", net
        for instance, pin in terminals:
            if instance != "PIN" and pin in CLOCK_PINS:
                return "clock", "clock net or pin", f"{instance}/{pin}"

        # Take the clock, reset and scan pins of the partitions and macros
        for instance, pin in terminals:
            if instance == "PIN":
                continue
            master = self.layout.components[instance][0]
            if master == PARTITION_MASTER or RESULT_MASTER.match(master):
                key = self.terminal_class(instance, pin)
                if key in ("clock", "reset", "scan"):
                    return key, f"{key} pin of a partition or macro", f"{instance}/{pin}"

        # A tied input is no reset or scan net, so leave it to its loads
        driver = self.driver.get(net)
        if driver is not None and driver[0] != "PIN" and TIE_CELL.match(self.layout.components[driver[0]][0]):
            return None, None, None
        for instance, pin in terminals:
            if instance != "PIN" and pin in RESET_PINS:
                return "reset", "reset pin", f"{instance}/{pin}"
        for instance, pin in terminals:
            if instance != "PIN" and pin in SCAN_ENABLE_PINS:
                return "scan", "scan enable pin", f"{instance}/{pin}"
        sinks = self.sinks.get(net, [])
        if sinks and all(pin in SCAN_DATA_PINS for _, pin in sinks):
            return "scan", "scan data inputs alone", f"{sinks[0][0]}/{sinks[0][1]}"
        return None, None, None

    def trace(self, net, backward):
        """Nearest named connections through unnamed cells, towards the drivers or the sinks."""
        seen = {net}
        frontier = [net]
        while frontier and len(seen) < TRACE_LIMIT:
            found = collections.Counter()
            units = {}
            following = []
            for current in frontier:
                if backward:
                    ends = [self.driver[current]] if current in self.driver else []
                else:
                    ends = [terminal for terminal in self.sinks.get(current, []) if terminal[1] not in SCAN_DATA_PINS]
                for instance, pin in ends:
                    key = self.terminal_class(instance, pin)
                    if key is not None:
                        found[key] += 1
                        units.setdefault(key, unit_name(instance, pin, self.master_name(instance)))
                        continue
                    for other_pin, other_net in self.cell_nets[instance]:
                        if other_net in seen:
                            continue
                        role = self.direction(instance, other_pin)
                        if backward and role != "OUTPUT" and other_pin not in CLOCK_PINS | SCAN_DATA_PINS:
                            seen.add(other_net)
                            following.append(other_net)
                        elif not backward and role == "OUTPUT":
                            seen.add(other_net)
                            following.append(other_net)
            if found:
                return found, units
            frontier = following
        return collections.Counter(), {}

    def classify(self, net):
        """Class of a net, with its evidence, the buses met and the unit that decided it."""
        if net in self.reasons:
            return self.reasons[net][0]
        key, evidence, detail = self.pin_role(net)
        buses = 1
        unit = detail.split("/")[0] if detail else ""
        driver = self.driver.get(net)
        named = self.terminal_class(*driver) if driver else None
        tied = driver is not None and driver[0] != "PIN" and TIE_CELL.match(self.layout.components[driver[0]][0])
        if key is None and named is not None and not tied:
            key, evidence, detail = named, "named driver", f"{driver[0]}/{driver[1]}"
            unit = unit_name(driver[0], driver[1], self.master_name(driver[0]))
        if key is None:
            ways = [(False, "tie cell, by its loads")] if tied else [
                (True, "traced back through unnamed cells"), (False, "traced forward through unnamed cells")]
            for backward, way in ways:
                found, units = self.trace(net, backward)
                if found:
                    key = min(found, key=lambda item: (-found[item], ORDER[item]))
                    evidence = way
                    detail = "; ".join(f"{LABEL[item]} x{found[item]}" for item in sorted(found, key=ORDER.get))
                    buses = len(found)
                    unit = units[key]
                    break
            else:
                key, evidence, detail, unit = "other", "no named connection within reach", "", ""
        if key in ("clock", "reset", "scan"):
            unit = ""
        self.reasons[net] = (key, evidence, detail, buses, unit)
        return key


# Cuts and supply

def strip_geometry(layout, macros):
    partitions = []
    results = []
    for name, (master, place) in layout.components.items():
        if master == PARTITION_MASTER:
            if place is None:
                raise DefError(f"partition {name} is not placed")
            partitions.append((name, footprint(place, macros[master], layout.units)))
        elif RESULT_MASTER.match(master):
            if master not in macros:
                raise DefError(f"no LEF gives the result-buffer macro {master}")
            results.append((name, footprint(place, macros[master], layout.units)))
    if not partitions:
        raise DefError(f"no instance of {PARTITION_MASTER} in the DEF")
    partitions.sort(key=lambda item: item[1][0])
    if not layout.rows:
        raise DefError("the DEF has no rows")
    row_ys = sorted({y for _, y in layout.rows})
    steps = collections.Counter(b - a for a, b in zip(row_ys, row_ys[1:]))
    row_height = steps.most_common(1)[0][0] if steps else 0
    core_top = row_ys[-1] + row_height
    return partitions, results, core_top


def make_cuts(layout, partitions, extra):
    die_left, _, die_right, _ = layout.die
    width = die_right - die_left
    cuts = [(int(round(x * layout.units)), "given") for x in extra]
    for (west, west_box), (east, east_box) in zip(partitions, partitions[1:]):
        cuts.append(((west_box[2] + east_box[0]) // 2, f"channel {west}-{east}"))
    for name, box in partitions:
        cuts.append(((box[0] + box[2]) // 2, f"centre of {name}"))
    cuts.append((die_left + width // 4, "quarter point"))
    cuts.append((die_left + width // 2, "die centre line"))
    cuts.append((die_left + 3 * width // 4, "three-quarter point"))
    merged = {}
    for x, label in sorted(cuts):
        merged.setdefault(x, []).append(label)
    return [(x, ", ".join(labels)) for x, labels in sorted(merged.items())]


def strip_top(cut, results, core_top):
    top = core_top
    for _, (left, bottom, right, _) in results:
        if left <= cut <= right:
            top = min(top, bottom)
    return top


def track_supply(layout, layer, cut, bottom, top):
    if layer not in layout.tracks:
        raise DefError(f"the DEF has no horizontal tracks on {layer}")
    start, count, step = layout.tracks[layer]
    ys = [start + index * step for index in range(count) if bottom < start + index * step < top]
    blocked = set()
    half = step // 2
    for shape_layer, left, low, right, high in layout.supply_shapes:
        if shape_layer != layer or not (left <= cut <= right) or high < bottom or low > top:
            continue
        for y in ys:
            if low - half < y < high + half:
                blocked.add(y)
    return len(ys), len(blocked)


# Tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Count the nets that cross vertical cuts of the top strip, by bus.")
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="LEF of cells, macros and the partition (repeat)")
    parser.add_argument("--cut", type=float, action="append", default=[],
                        help="another cut at this x in um (repeat)")
    parser.add_argument("--examples", type=int, default=12, help="examples listed of the class 'other'")
    parser.add_argument("--unit-floor", type=int, default=20,
                        help="list a unit on its own where it has this many nets at some cut")
    arguments = parser.parse_args()
    started = time.time()

    # Read the views
    macros = {}
    lef_vias = {}
    try:
        for path in arguments.lef:
            progress(f"reading {path}")
            read_lef(path, macros, lef_vias)
        if PARTITION_MASTER not in macros:
            raise DefError(f"no LEF gives {PARTITION_MASTER}")
        progress(f"reading {arguments.def_file}")
        layout = read_def(arguments.def_file, lef_vias)

        # Find the strip and the cuts
        partitions, results, core_top = strip_geometry(layout, macros)
        strip_bottom = max(box[3] for _, box in partitions)
        cuts = make_cuts(layout, partitions, arguments.cut)
        classifier = Classifier(layout, macros)
        units = layout.units

        # Find pin positions of every net
        progress("placing pins")
        north_reach = NORTH_PIN_REACH_UM * units
        net_boxes = {}
        for net, (terminals, _) in layout.nets.items():
            xs = []
            top_y = None
            for instance, pin in terminals:
                if instance == "PIN":
                    place = layout.pins[pin][2]
                    if place is None:
                        continue
                    x, y = place
                else:
                    master, place = layout.components[instance]
                    macro = macros[master]
                    if place is None:
                        raise DefError(f"instance {instance} is not placed")
                    centre = macro.centres.get(pin, (macro.width / 2, macro.height / 2))
                    x, y = transform(place, macro, centre[0], centre[1], units)
                xs.append(x)
                top_y = y if top_y is None else max(top_y, y)
            if xs:
                net_boxes[net] = (min(xs), max(xs), top_y)

        # Count crossings at every cut
        progress(f"counting crossings at {len(cuts)} cuts")
        figures = []
        for cut, label in cuts:
            top = strip_top(cut, results, core_top)
            crossing = set()
            above = set()
            wires_by_layer = collections.Counter()
            for net, (_, wires) in layout.nets.items():
                for layer, left, right, y in wires:
                    if not (left < cut <= right):
                        continue
                    if strip_bottom < y < top:
                        crossing.add(net)
                        wires_by_layer[layer] += 1
                    elif y >= top:
                        above.add(net)
            straddling = {net for net, (left, right, top_y) in net_boxes.items()
                          if left < cut <= right and top_y >= strip_bottom - north_reach}
            supply = {layer: track_supply(layout, layer, cut, strip_bottom, top) for layer in HORIZONTAL_LAYERS}
            figures.append({
                "cut": cut, "label": label, "top": top, "crossing": crossing, "above": above,
                "wires": wires_by_layer, "straddling": straddling, "supply": supply})

        progress("classifying nets")
        counted = set()
        for figure in figures:
            counted |= figure["crossing"] | figure["straddling"]
        for net in sorted(counted):
            classifier.classify(net)
    except DefError as error:
        print(f"strip_nets: FAIL: {error}", file=sys.stderr)
        sys.exit(2)

    # Print the source
    um = 1.0 / units
    print(f"DEF read: {os.path.abspath(arguments.def_file)}")
    print(f"Design {layout.design}, {len(layout.components)} components, {len(layout.nets)} nets; "
          f"{len(partitions)} partitions ({', '.join(name for name, _ in partitions)}), "
          f"{len(results)} result-buffer macros.")
    print(f"Strip from the partitions' north edge at y = {strip_bottom * um:.2f} um to the result buffer "
          f"or the core's north edge at y = {core_top * um:.2f} um.")
    print()

    # Print supply and demand
    rows = []
    for figure in figures:
        height = (figure["top"] - strip_bottom) * um
        supply = figure["supply"]
        free = {layer: supply[layer][0] - supply[layer][1] for layer in HORIZONTAL_LAYERS}
        other_wires = sum(count for layer, count in figure["wires"].items() if layer not in HORIZONTAL_LAYERS)
        rows.append([
            f"{figure['cut'] * um:.2f}", figure["label"], f"{height:.1f}",
            " / ".join(f"{free[layer]}" for layer in HORIZONTAL_LAYERS),
            f"{sum(free.values())}",
            " / ".join(f"{figure['wires'][layer]}" for layer in HORIZONTAL_LAYERS) + f" / {other_wires}",
            f"{len(figure['crossing'])}", f"{len(figure['straddling'])}", f"{len(figure['above'])}"])
    print(list_table(
        "Supply and demand at each cut of the strip",
        ["Cut x (um)", "Cut", "Strip height (um)", "Free tracks Metal3 / Metal5", "Free tracks",
         "Wires crossing Metal3 / Metal5 / other", "Nets routed across", "Nets with pins on both sides",
         "Nets crossing north of the strip"],
        rows, [9, 16, 8, 10, 7, 12, 9, 9, 9]))
    print()
    blocked = sum(figure["supply"][layer][1] for figure in figures for layer in HORIZONTAL_LAYERS)
    print(f"Tracks are the DEF's horizontal tracks strictly inside the strip at the cut; {blocked} in all cuts are "
          f"taken off as under a supply shape of their layer (within half a pitch).")
    print()

    # Print demand by bus
    for key, title in (("crossing", "Nets routed across each cut, by bus"),
                       ("straddling", "Nets with pins on both sides of each cut, by bus")):
        rows = []
        for class_key, label in CLASSES:
            row = [label]
            for figure in figures:
                nets = figure[key]
                count = sum(1 for net in nets if classifier.reasons[net][0] == class_key)
                share = 100.0 * count / len(nets) if nets else 0.0
                row.append(f"{count} ({share:.0f}%)")
            rows.append(row)
        rows.append(["All"] + [f"{len(figure[key])}" for figure in figures])
        print(list_table(title, ["Bus"] + [f"{figure['cut'] * um:.0f} um" for figure in figures], rows))
        print()

    # Print the units behind the routed nets
    unit_counts = collections.defaultdict(lambda: [0] * len(figures))
    for index, figure in enumerate(figures):
        for net in figure["crossing"]:
            key, _, _, _, unit = classifier.reasons[net]
            unit_counts[(key, unit)][index] += 1
    shown = sorted((item for item, counts in unit_counts.items() if max(counts) >= arguments.unit_floor),
                   key=lambda item: (ORDER[item[0]], -max(unit_counts[item])))
    rest = [sum(counts[index] for item, counts in unit_counts.items() if item not in shown)
            for index in range(len(figures))]
    rows = [[LABEL[key], f"``{unit}``" if unit else "(all units)"] + [f"{count}" for count in unit_counts[(key, unit)]]
            for key, unit in shown]
    rows.append(["All others", f"units under {arguments.unit_floor} nets at every cut"] + [f"{count}" for count in rest])
    print(list_table("Nets routed across each cut, by the unit that decided their bus",
                     ["Bus", "Unit"] + [f"{figure['cut'] * um:.0f} um" for figure in figures], rows))
    print()

    # Print how nets were classified
    ways = collections.Counter(classifier.reasons[net][1] for net in counted)
    mixed = collections.Counter(classifier.reasons[net][1] for net in counted if classifier.reasons[net][3] > 1)
    rows = [[way, f"{count}", f"{mixed[way]}"] for way, count in sorted(ways.items(), key=lambda item: -item[1])]
    print(list_table("How the counted nets were classified",
                     ["Evidence", "Nets", "Of which the trace met several buses"], rows, [50, 15, 20]))
    print()
    print("A net takes the bus of the first of these that applies: a clock, reset or scan pin on it; "
          "its driver's name; the names met first when tracing back from its driver through unnamed cells, "
          "by majority; those met tracing forward. A tied net takes its loads' bus.")
    print()
    rows = []
    for key, label in CLASSES:
        patterns = [f"{kind} ``{pattern}``" for kind, rules in (
            ("partition pin", PARTITION_PINS), ("macro pin", RESULT_PINS), ("port", PORTS), ("instance", INSTANCES))
            for rule_key, pattern in rules if rule_key == key]
        if key == "clock":
            patterns.append("cell pins " + ", ".join(sorted(CLOCK_PINS)) + ", nets ``clknet_``")
        elif key == "reset":
            patterns.append("cell pins " + ", ".join(sorted(RESET_PINS)))
        elif key == "scan":
            patterns.append("cell pins " + ", ".join(sorted(SCAN_ENABLE_PINS)) + ", nets whose loads are all "
                            + ", ".join(sorted(SCAN_DATA_PINS)))
        elif key == "other":
            patterns.append("any other named connection")
        rows.append([label, "; ".join(patterns)])
    print(list_table("Name patterns of each bus", ["Bus", "Patterns (regular expressions from the start of the name)"],
                     rows, [20, 80]))
    print()
    others = sorted(net for net in counted if classifier.reasons[net][0] == "other")
    print(f"Class 'other': {len(others)} of {len(counted)} counted nets.")
    print()
    for net in others[:arguments.examples]:
        _, evidence, detail, _, _ = classifier.reasons[net]
        print(f"* ``{net}``: {evidence} {detail}".rstrip())
    print()
    progress(f"done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
