#!/usr/bin/env python3
"""Static drop and current density of the supply grids"""

import collections
import csv
import os
import re
import sys

# The specification's shares of the 2% static drop at 1.25 times peak power
# ("Power, static drop and current density"), and the share of the
# technology LEF's current limit.
DROP_SHARE = {"prx_part": 0.0075, "prx_top": 0.0125}
DROP_TOTAL = 0.02
DENSITY_SHARE = 0.70
NETS = ("VDD", "VSS")
BUCKET_UM = 20.0
# The solver sets a via's nodes on the centre lines of the wires that it
# joins, which can lie a few nanometres off a small via.
SNAP_UM = 0.1
# A via of the layout goes to the solver's nearest node of its net and
# layers within this reach.
NODE_REACH_UM = 10.0


class Verdict:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def judge(self, ok, text):
        print(f"{'pass' if ok else 'fail'}: {text}")
        if not ok:
            self.failures += 1

    def finish(self):
        if self.failures:
            print(f"{self.name} FAIL ({self.failures} failed)")
            sys.exit(1)
        print(f"{self.name} PASS")


def read_summary(folder):
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        sys.exit(f"supply_check: {path} is missing")
    summary = {}
    with open(path) as stream:
        for line in stream:
            key, _, value = line.rstrip("\n").partition(" ")
            summary[key] = value
    for key in ("level", "power_basis", "power_w", "supply_v", "tech_lef", "unconnected"):
        if key not in summary:
            sys.exit(f"supply_check: {path} has no {key} line")
    return summary


def read_rows(path, columns):
    if not os.path.isfile(path):
        sys.exit(f"supply_check: {path} is missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != columns:
            sys.exit(f"supply_check: {path} does not start with a header of {columns} columns")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if len(row) != columns:
            sys.exit(f"supply_check: {path} line {number} has {len(row)} fields")
    if not rows:
        sys.exit(f"supply_check: {path} has no rows")
    return rows


def net_drops(folder, net, volts):
    """Drop in volts at each instance pin of the net"""
    drops = {}
    for row in read_rows(os.path.join(folder, f"{net}.voltage.csv"), 6):
        voltage = float(row[5])
        drop = volts - voltage if net == "VDD" else voltage
        drops[row[0]] = max(drop, drops.get(row[0], drop))
    return drops


def note_level(summary, folder):
    level = summary["level"]
    print(f"note: {level} from {summary.get('database', folder)}, "
          f"{1000 * float(summary['power_w']):.1f} mW at {summary.get('power_scale')} times "
          f"the {summary['power_basis']}")
    if summary["power_basis"].startswith("estimate"):
        print(f"note: {level} power is an estimate, since sign-off's power figures of this netlist are missing")


def check_drop(part_dir, top_dir, top_final):
    verdict = Verdict("IR DROP")
    part = read_summary(part_dir)
    top = read_summary(top_dir)
    for summary, folder in ((part, part_dir), (top, top_dir)):
        note_level(summary, folder)
    volts = float(part["supply_v"])
    partitions = top.get("partitions", "").split()
    verdict.judge(len(partitions) == 4, f"the top holds {len(partitions)} partitions")

    for summary in (part, top):
        count = int(summary["unconnected"].split()[0])
        verdict.judge(count == 0, f"{summary['level']}: {count} instance supply pins draw power "
                                  f"off the grid{', such as ' + summary['unconnected'].split(' ', 1)[1] if count else ''}")

    for net in NETS:
        part_drops = net_drops(part_dir, net, volts)
        top_drops = net_drops(top_dir, net, volts)
        part_worst = max(part_drops, key=part_drops.get)
        top_worst = max(top_drops, key=top_drops.get)
        at_partitions = {name: top_drops[name] for name in partitions if name in top_drops}
        verdict.judge(len(at_partitions) == len(partitions),
                      f"{net}: the top's solution reaches {len(at_partitions)} partitions")
        if not at_partitions:
            continue
        feed = max(at_partitions, key=at_partitions.get)
        for level, drops, worst in (("prx_part", part_drops, part_worst), ("prx_top", top_drops, top_worst)):
            limit = DROP_SHARE[level] * volts
            verdict.judge(drops[worst] <= limit,
                          f"{net} {level}: worst drop {1000 * drops[worst]:.2f} mV at {worst}, "
                          f"limit {1000 * limit:.2f} mV ({100 * DROP_SHARE[level]:.2f}%)")
        total = at_partitions[feed] + part_drops[part_worst]
        limit = DROP_TOTAL * volts
        verdict.judge(total <= limit,
                      f"{net} both levels: {1000 * total:.2f} mV ({100 * total / volts:.2f}%), "
                      f"{1000 * at_partitions[feed]:.2f} mV at {feed} and {1000 * part_drops[part_worst]:.2f} mV "
                      f"inside it, limit {1000 * limit:.2f} mV")
    verdict.judge(top_final, "the top's analysis is of its routed database")
    verdict.finish()


# Average current limits of the kit's cut layers in mA a via, as the kit's
# process specification gives them (SG13G2 Process Specification, "Maximum
# Current Densities"). The LEF language reads a cut layer's single
# DCCURRENTDENSITY value in mA/um2 of cut area, but the kit's technology LEF
# writes exactly these per-via figures there without a unit. Read per area,
# a Via1 cut would be allowed 0.014 mA, a 28th of its rated current.
KIT_VIA_LIMITS_MA = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}


def comment_unit(comment):
    """Unit that a LEF comment names for a current limit, or None"""
    text = comment.lower().replace(" ", "").replace("µ", "u").replace("μ", "u").replace("²", "2")
    if "ma/um2" in text or "ma/um^2" in text or "ma/squm" in text:
        return "area"
    if "mapervia" in text or "ma/via" in text or "mapercut" in text or "ma/cut" in text:
        return "cut"
    if "ma/um" in text:
        return "width"
    if "ma" in re.findall(r"[a-z]+", text) or "amp" in text:
        return "unknown"
    return None


def read_limit(path, number, layer, kind, words, comment, cut_areas):
    """Limit of one DCCURRENTDENSITY statement: mA per um of width, or mA a cut"""
    unit = comment_unit(comment)
    text = " ".join(words)
    if unit == "unknown":
        sys.exit(f"supply_check: {path} line {number}: {layer}'s limit names a unit that the check "
                 f"does not know: '{comment.strip()}'")
    if kind not in ("ROUTING", "CUT"):
        sys.exit(f"supply_check: {path} line {number}: a limit for {layer}, which is no routing or cut layer")
    if kind == "ROUTING":
        if len(words) == 4 and words[1] == "AVERAGE" and words[3] == ";" and unit in (None, "width"):
            return float(words[2]), "mA/um", "per um of width"
        sys.exit(f"supply_check: {path} line {number}: cannot read {layer}'s '{text}'")
    if len(words) == 4 and words[1] == "AVERAGE" and words[3] == ";":
        value = float(words[2])
        if unit == "cut":
            return value, "mA a cut", "per cut, as the LEF's comment states"
        if unit is None and KIT_VIA_LIMITS_MA.get(layer) == value:
            return value, "mA a cut", "per cut: the LEF gives no unit, and the kit's process specification gives this value per via"
        if unit is None:
            sys.exit(f"supply_check: {path} line {number}: {layer}'s limit of {value:g} has no unit, and it is not "
                     f"the kit's per-via limit, so it cannot be told whether it is per cut or per um2")
        area = cut_area(path, layer, cut_areas)
        return value * area, "mA a cut", f"per area, {value:g} mA/um2 over a cut of {area:g} um2, as the LEF's comment states"
    if len(words) > 5 and words[1:3] == ["AVERAGE", "CUTAREA"] and words[-1] == ";" and "TABLEENTRIES" in words:
        split = words.index("TABLEENTRIES")
        if words[split - 1] != ";":
            sys.exit(f"supply_check: {path} line {number}: cannot read {layer}'s '{text}'")
        areas = [float(value) for value in words[3:split - 1]]
        values = [float(value) for value in words[split + 1:-1]]
        area = cut_area(path, layer, cut_areas)
        entries = [density for table_area, density in zip(areas, values) if abs(table_area - area) < 1e-6]
        if len(areas) != len(values) or len(entries) != 1:
            sys.exit(f"supply_check: {path} line {number}: {layer}'s CUTAREA table has no single entry "
                     f"for its cut of {area:g} um2")
        return entries[0] * area, "mA a cut", f"per area, {entries[0]:g} mA/um2 for a cut of {area:g} um2 from its CUTAREA table"
    sys.exit(f"supply_check: {path} line {number}: cannot read {layer}'s '{text}'")


def cut_area(path, layer, cut_areas):
    sizes = cut_areas.get(layer, set())
    if len(sizes) != 1:
        sys.exit(f"supply_check: {path}: {layer} has {len(sizes)} cut sizes in the LEF's vias, "
                 f"so a limit per um2 cannot be turned into one a cut")
    return next(iter(sizes))


def lef_current_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA a cut"""
    if not os.path.isfile(path):
        sys.exit(f"supply_check: {path} is missing")
    with open(path) as stream:
        lines = stream.read().split("\n")

    # gather the cut sizes of the LEF's vias, which a limit per area needs
    cut_areas = collections.defaultdict(set)
    via_layer = None
    for line in lines:
        words = line.split("#")[0].split()
        if len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
            via_layer = words[1]
        elif words[:1] == ["RECT"] and via_layer and len(words) == 6:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            cut_areas[via_layer].add(round(abs(x1 - x0) * abs(y1 - y0), 6))
        elif words[:1] in (["END"], ["VIA"], ["Via"], ["VIARULE"], ["ViaRULE"]):
            via_layer = None

    # read each layer's statement, which may run over several lines
    limits = {}
    kinds = {}
    order = []
    layer = None
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER" and layer is None:
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["TYPE"]:
            kinds[layer] = words[1]
            if words[1] in ("ROUTING", "CUT"):
                order.append(layer)
        elif layer and words[:1] == ["DCCURRENTDENSITY"]:
            first = number
            comment = line.partition("#")[2]
            tables = 1 if len(words) > 2 and words[2] in ("CUTAREA", "WIDTH") else 0
            while words.count(";") < 1 + tables and number < len(lines):
                more = lines[number]
                number += 1
                words += more.split("#")[0].split()
                comment += " " + more.partition("#")[2]
            if layer in limits:
                sys.exit(f"supply_check: {path} line {first}: a second limit for {layer}")
            limits[layer] = read_limit(path, first, layer, kinds.get(layer), words, comment, cut_areas)
    return limits, kinds, order


class BoxIndex:
    """Boxes in buckets of BUCKET_UM for point look-up"""

    def __init__(self, dbu):
        self.size = BUCKET_UM * dbu
        self.buckets = collections.defaultdict(list)

    def add(self, key, box, value):
        x0, y0, x1, y1 = box
        for bx in range(int(x0 // self.size), int(x1 // self.size) + 1):
            for by in range(int(y0 // self.size), int(y1 // self.size) + 1):
                self.buckets[(key, bx, by)].append((box, value))

    def at(self, key, x, y, snap=0):
        found = []
        for bx in {int((x - snap) // self.size), int((x + snap) // self.size)}:
            for by in {int((y - snap) // self.size), int((y + snap) // self.size)}:
                for box, value in self.buckets.get((key, bx, by), ()):
                    if box[0] - snap <= x <= box[2] + snap and box[1] - snap <= y <= box[3] + snap:
                        if (box, value) not in found:
                            found.append((box, value))
        return found


class PointIndex:
    """Points in buckets of BUCKET_UM for nearest-point look-up"""

    def __init__(self, points, dbu):
        self.size = BUCKET_UM * dbu
        self.buckets = collections.defaultdict(list)
        for point in points:
            self.buckets[(int(point[0] // self.size), int(point[1] // self.size))].append(point)

    def nearest(self, centre, reach):
        best = None
        best_distance = None
        span = int(reach // self.size) + 1
        bx, by = int(centre[0] // self.size), int(centre[1] // self.size)
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                for point in self.buckets.get((bx + dx, by + dy), ()):
                    distance = abs(point[0] - centre[0]) + abs(point[1] - centre[1])
                    if distance <= reach and (best is None or distance < best_distance):
                        best, best_distance = point, distance
        return best

    def within(self, box):
        x0, y0, x1, y1 = box
        found = []
        for bx in range(int(x0 // self.size), int(x1 // self.size) + 1):
            for by in range(int(y0 // self.size), int(y1 // self.size) + 1):
                for point in self.buckets.get((bx, by), ()):
                    if x0 <= point[0] <= x1 and y0 <= point[1] <= y1:
                        found.append(point)
        return found


def read_shapes(folder):
    path = os.path.join(folder, "shapes.tsv")
    if not os.path.isfile(path):
        sys.exit(f"supply_check: {path} is missing")
    with open(path) as stream:
        first = stream.readline().split()
        if first[:2] != ["#", "dbu"]:
            sys.exit(f"supply_check: {path} does not start with its database units")
        dbu = int(first[2])
        wires = BoxIndex(dbu)
        vias = BoxIndex(dbu)
        via_list = []
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "wire" and len(fields) == 7:
                box = tuple(int(value) for value in fields[3:7])
                wires.add((fields[1], fields[2]), box, None)
            elif fields[0] == "via" and len(fields) == 10:
                box = tuple(int(value) for value in fields[3:7])
                via = {"net": fields[1], "cut": fields[2], "box": box, "cuts": int(fields[7]),
                       "layers": (fields[8], fields[9]), "segments": 0, "current": 0.0, "at": None}
                vias.add((fields[1], fields[8], fields[9]), box, via)
                via_list.append(via)
            else:
                sys.exit(f"supply_check: {path} line {number} cannot be read")
    return dbu, wires, vias, via_list


def check_density(folders, top_final, lef_override=None):
    verdict = Verdict("CURRENT DENSITY")
    worst = {}
    noted = set()
    for folder in folders:
        summary = read_summary(folder)
        level = summary["level"]
        note_level(summary, folder)
        tech_lef = lef_override or summary["tech_lef"]
        limits, kinds, order = lef_current_limits(tech_lef)
        print(f"note: {level} limits from {tech_lef}, {DENSITY_SHARE:.0%} of DCCURRENTDENSITY")
        for layer in order:
            if layer in limits and kinds[layer] == "CUT" and (tech_lef, layer) not in noted:
                print(f"note: {layer} limit {limits[layer][0]:.4g} mA a cut, read {limits[layer][2]}")
                noted.add((tech_lef, layer))
        dbu, wires, vias, via_list = read_shapes(folder)
        unmapped = collections.Counter()
        node_current = collections.defaultdict(float)
        for net in NETS:
            for row in read_rows(os.path.join(folder, f"{net}.current.csv"), 7):
                layer0, x0, y0, layer1, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
                milliamps = 1000 * abs(float(row[6]))
                p0 = (round(x0 * dbu), round(y0 * dbu))
                p1 = (round(x1 * dbu), round(y1 * dbu))
                if layer0 == layer1:
                    if p0 == p1:
                        continue
                    # A wire piece runs along its box, so its width is the
                    # box's size across the piece. Where the piece crosses
                    # from one box into another, the narrower one counts.
                    horizontal = p0[1] == p1[1]
                    if not horizontal and p0[0] != p1[0]:
                        unmapped[f"{net} {layer0}"] += 1
                        continue
                    start = {box for box, _ in wires.at((net, layer0), *p0)}
                    end = {box for box, _ in wires.at((net, layer0), *p1)}
                    across = (lambda box: box[3] - box[1]) if horizontal else (lambda box: box[2] - box[0])
                    if start & end:
                        width = max(across(box) for box in start & end) / dbu
                    elif start | end:
                        width = min(across(box) for box in start | end) / dbu
                    else:
                        width = 0
                    if width <= 0:
                        unmapped[f"{net} {layer0}"] += 1
                        continue
                    if layer0 not in limits:
                        sys.exit(f"supply_check: the LEF gives no current limit for {layer0}")
                    density = milliamps / width
                    ratio = density / limits[layer0][0]
                    key = (level, layer0)
                    if key not in worst or ratio > worst[key][0]:
                        worst[key] = (ratio, f"{density:.3f} mA/um ({milliamps:.3f} mA in {width:.2f} um) "
                                             f"at {x0:.2f} {y0:.2f} on {net}")
                else:
                    # A via piece joins two routing layers at one node of
                    # the solver, which stands for every cut that the solver
                    # put on that node; they are counted below.
                    if layer0 not in order or layer1 not in order:
                        sys.exit(f"supply_check: unknown layer pair {layer0} {layer1}")
                    lower, upper = sorted((layer0, layer1), key=order.index)
                    # its nodes on the two layers can stand a little apart,
                    # on the centre lines of the wires that the via joins:
                    # the piece stands at their midpoint
                    middle = ((p0[0] + p1[0]) // 2, (p0[1] + p1[1]) // 2)
                    node_current[(net, lower, upper, middle)] += milliamps
        # The solver joins the layers of a via at nodes on the wires' centre
        # lines: a large array gets several nodes, which share its cuts, and
        # single-cut vias side by side, as on the trunks' bridges, share
        # nodes about 5 um apart. A via goes with the nodes that lie on it,
        # or else with the nearest node of its net and layers; the current of
        # each group of nodes and vias so joined is shared by all its cuts.
        # Counting only the via at a node's point gave one cut where a node
        # stood for about twelve.
        nodes = collections.defaultdict(list)
        for (net, lower, upper, point) in node_current:
            nodes[(net, lower, upper)].append(point)
        node_index = {key: PointIndex(points, dbu) for key, points in nodes.items()}
        parent = {}

        def find(item):
            parent.setdefault(item, item)
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def join(one, other):
            parent[find(one)] = find(other)

        snap = SNAP_UM * dbu
        orphans = collections.Counter()
        for number, via in enumerate(via_list):
            if via["net"] not in NETS:
                continue
            lower, upper = sorted(via["layers"], key=lambda layer: order.index(layer) if layer in order else -1)
            key = (via["net"], lower, upper)
            x0, y0, x1, y1 = via["box"]
            on_via = []
            if key in node_index:
                on_via = node_index[key].within((x0 - snap, y0 - snap, x1 + snap, y1 + snap))
                if not on_via:
                    point = node_index[key].nearest(((x0 + x1) / 2, (y0 + y1) / 2), NODE_REACH_UM * dbu)
                    on_via = [point] if point is not None else []
            if not on_via:
                orphans[f"{via['net']} {lower}-{upper}"] += 1
                continue
            for point in on_via:
                join(("via", number), ("node",) + key + (point,))
        group_current = collections.defaultdict(float)
        group_cuts = collections.Counter()
        group_cut = {}
        group_at = {}
        for node, milliamps in node_current.items():
            root = find(("node",) + node)
            group_current[root] += milliamps
            if root not in group_at or milliamps > group_at[root][0]:
                group_at[root] = (milliamps, node)
        for number, via in enumerate(via_list):
            if ("via", number) in parent:
                root = find(("via", number))
                group_cuts[root] += via["cuts"]
                group_cut[root] = via["cut"]
        for root, milliamps in group_current.items():
            net, lower, upper, point = group_at[root][1]
            cuts = group_cuts.get(root, 0)
            if cuts <= 0:
                unmapped[f"{net} {lower}-{upper} node without a via"] += 1
                continue
            cut = group_cut[root]
            if cut not in limits:
                sys.exit(f"supply_check: no current limit for a via on {cut}")
            per_cut = milliamps / cuts
            ratio = per_cut / limits[cut][0]
            key = (level, cut)
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, f"{per_cut:.4f} mA a cut ({milliamps:.3f} mA in {cuts} cuts) "
                                     f"at {point[0] / dbu:.2f} {point[1] / dbu:.2f} on {net}")
        orphan_total = sum(orphans.values())
        verdict.judge(orphan_total == 0, f"{level}: every supply via of the layout lies within {NODE_REACH_UM:g} um "
                                         f"of a node of the solution"
                                         f"{' (' + str(orphan_total) + ' do not: ' + ', '.join(f'{k} {v}' for k, v in orphans.most_common(4)) + ')' if orphan_total else ''}")
        total = sum(unmapped.values())
        verdict.judge(total == 0, f"{level}: every wire and via piece of the solution lies on a supply shape"
                                  f"{' (' + str(total) + ' do not: ' + ', '.join(f'{k} {v}' for k, v in unmapped.most_common(4)) + ')' if total else ''}")
        for layer in order:
            if (level, layer) not in worst:
                continue
            ratio, text = worst[(level, layer)]
            limit, unit, _ = limits[layer]
            verdict.judge(ratio <= DENSITY_SHARE,
                          f"{level} {layer}: {100 * ratio:.1f}% of the LEF limit of {limit:.4g} {unit}, {text}")
    verdict.judge(top_final, "the top's analysis is of its routed database")
    verdict.finish()


def main():
    arguments = sys.argv[1:]
    lef_override = None
    if "--tech-lef" in arguments:
        at = arguments.index("--tech-lef")
        if at + 1 >= len(arguments):
            sys.exit("supply_check: --tech-lef needs a file")
        lef_override = arguments[at + 1]
        del arguments[at:at + 2]
    top_final = "--top-final" in arguments
    arguments = [argument for argument in arguments if argument != "--top-final"]
    if len(arguments) != 3 or arguments[0] not in ("drop", "density"):
        sys.exit("usage: supply_check.py drop|density PART_DIR TOP_DIR [--top-final] [--tech-lef LEF]")
    part_dir, top_dir = arguments[1], arguments[2]
    if arguments[0] == "drop":
        check_drop(part_dir, top_dir, top_final)
    else:
        check_density((part_dir, top_dir), top_final, lef_override)


if __name__ == "__main__":
    main()
