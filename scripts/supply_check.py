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


def lef_current_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA per cut"""
    if not os.path.isfile(path):
        sys.exit(f"supply_check: {path} is missing")
    limits = {}
    kinds = {}
    order = []
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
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
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    sys.exit(f"supply_check: {path} line {number}: cannot read '{line.strip()}'")
                limits[layer] = float(words[2])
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


def check_density(folders, top_final):
    verdict = Verdict("CURRENT DENSITY")
    worst = {}
    for folder in folders:
        summary = read_summary(folder)
        level = summary["level"]
        note_level(summary, folder)
        limits, kinds, order = lef_current_limits(summary["tech_lef"])
        print(f"note: {level} limits from {summary['tech_lef']}, {DENSITY_SHARE:.0%} of DCCURRENTDENSITY")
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
                    ratio = density / limits[layer0]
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
            ratio = per_cut / limits[cut]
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
            unit = "mA/um" if kinds[layer] == "ROUTING" else "mA a cut"
            verdict.judge(ratio <= DENSITY_SHARE,
                          f"{level} {layer}: {100 * ratio:.1f}% of the LEF limit of {limits[layer]:g} {unit}, {text}")
    verdict.judge(top_final, "the top's analysis is of its routed database")
    verdict.finish()


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("drop", "density"):
        sys.exit("usage: supply_check.py drop|density PART_DIR TOP_DIR [--top-final]")
    part_dir, top_dir = sys.argv[2], sys.argv[3]
    top_final = "--top-final" in sys.argv[4:]
    if sys.argv[1] == "drop":
        check_drop(part_dir, top_dir, top_final)
    else:
        check_density((part_dir, top_dir), top_final)


if __name__ == "__main__":
    main()
