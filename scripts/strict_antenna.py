#!/usr/bin/env python3
"""Strict antenna check of a GDS"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

REPOSITORY = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))

# The kit's deck counts a net as protected when any diffusion joins it
# through the whole stack, and then holds it to the far looser limits of
# Ant.e and Ant.f. A driver that only a higher metal joins protects nothing
# while the lower layers are etched, so the derived deck counts no net as
# protected, and clears a layer's ratio only where a diode is already joined
# at that layer. Each edit must match the kit's deck exactly once.
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }"),
    ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]
SCRIPT_DIR_LINE = re.compile(r"^(\s*)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$", re.M)

# Categories that the kit's deck writes
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in ("b", "e")]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in ("d", "f")] + ["Ant.g", "Ant.h", "Ant.i"])
UNJUDGED = [name for name in CATEGORIES if name.startswith(("Ant.e_", "Ant.f_"))]

# Cumulative ratio that each category of Ant.b and Ant.d judges, as the
# deck's markers carry it
SHORT = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1",
         "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
RATIO_KEYS = {"Ant.b_Metal1": "m1_ratio", "Ant.d_Via1": "sum_v1"}
RATIO_KEYS.update({f"Ant.b_{metal}": f"sum_m1_{SHORT[metal]}" for metal in METALS[1:]})
RATIO_KEYS.update({f"Ant.d_{via}": f"sum_v1_{SHORT[via]}" for via in VIAS[1:]})


class CheckError(Exception):
    pass


def derive_deck(kit_deck, deck):
    with open(kit_deck) as stream:
        text = stream.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise CheckError(f"the kit's deck holds {old!r} {count} times, not once")
        text = text.replace(old, new)

    # Point the deck at the kit's folder for its rule values
    found = SCRIPT_DIR_LINE.findall(text)
    if len(found) != 1:
        raise CheckError(f"the kit's deck sets script_dir {len(found)} times, not once")
    kit_folder = os.path.dirname(os.path.realpath(kit_deck))
    text = SCRIPT_DIR_LINE.sub(lambda match: f"{match.group(1)}script_dir = '{kit_folder}'", text)

    with open(deck, "w") as stream:
        stream.write(text)
    print(f"strict-antenna: derived {deck} from {kit_deck} with {len(EDITS) + 1} edits")


def run_deck(deck, gds, top, report, log, threads, timeout_s):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    print("strict-antenna: " + " ".join(command), flush=True)
    start = time.monotonic()
    try:
        status = subprocess.run(command, timeout=timeout_s).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the deck did not end within {timeout_s} s")
    seconds = time.monotonic() - start
    print(f"strict-antenna: the deck ran {seconds:.0f} s with {threads} threads")
    if status != 0:
        raise CheckError(f"klayout exited with {status}")


def split_path(reference):
    # A category path joins its names with dots, and a name that holds a dot is quoted
    parts = re.findall(r"'((?:[^'\\]|\\.)*)'|([^.']+)", reference)
    rebuilt = ".".join(f"'{quoted}'" if quoted else plain for quoted, plain in parts)
    if not parts or rebuilt != reference:
        raise CheckError(f"cannot read the category reference {reference!r}")
    return tuple(re.sub(r"\\(.)", r"\1", quoted) if quoted else plain for quoted, plain in parts)


def read_categories(element, parent, table):
    for category in element.findall("category"):
        name = category.findtext("name")
        if not name:
            raise CheckError("a category has no name")
        path = parent + (name.strip("'"),)
        if path in table:
            raise CheckError(f"category {'.'.join(path)} comes twice")
        table[path] = {"description": category.findtext("description") or "", "markers": 0, "point": None,
                       "ratio": None}
        inner = category.find("categories")
        if inner is not None:
            read_categories(inner, path, table)


def marker_place(item, ratio_key):
    point, ratio = None, None
    for value in item.findall("values/value"):
        text = value.text or ""
        if text.startswith(("polygon:", "box:")) and point is None:
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
            if len(numbers) >= 2:
                xs, ys = numbers[0::2], numbers[1::2]
                point = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if found and found.group(1) == ratio_key:
            ratio = float(found.group(2))
    return point, ratio


def read_report(report, top):
    if not os.path.isfile(report):
        raise CheckError(f"{report} is missing")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot read {report}: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{report} is not a report database")
    if top is not None and root.findtext("top-cell") != top:
        raise CheckError(f"{report} is of the top cell {root.findtext('top-cell')!r}, not {top}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise CheckError(f"{report} lacks its categories or its items")

    table = {}
    read_categories(categories, (), table)
    names = {".".join(path) for path in table}
    missing = [name for name in CATEGORIES if (name,) not in table]
    unknown = sorted(names - set(CATEGORIES))
    if missing or unknown:
        raise CheckError(f"{report} lacks the categories {missing} and holds the unknown {unknown}")

    # Count the markers of every item
    count = 0
    for item in items:
        if item.tag != "item":
            raise CheckError(f"{report} holds an element {item.tag} among its items")
        reference = item.findtext("category")
        if reference is None:
            raise CheckError(f"item {count} of {report} names no category")
        path = split_path(reference.strip())
        if path not in table:
            raise CheckError(f"item {count} of {report} names the unknown category {reference}")
        multiplicity = item.findtext("multiplicity") or "1"
        if not multiplicity.isdigit():
            raise CheckError(f"item {count} of {report} has the multiplicity {multiplicity!r}")
        entry = table[path]
        entry["markers"] += int(multiplicity)

        # Keep the marker of the highest ratio, or the first where none is given
        point, ratio = marker_place(item, RATIO_KEYS.get(".".join(path)))
        if entry["point"] is None or (ratio is not None and (entry["ratio"] is None or ratio > entry["ratio"])):
            entry["point"], entry["ratio"] = point, ratio
        count += 1
    print(f"strict-antenna: read {len(table)} categories and {count} items from {report}")
    return table


def judge(table):
    failed = []
    for path, entry in table.items():
        name = ".".join(path)
        if entry["markers"] == 0:
            continue
        failed.append(name)
        where = ""
        if entry["ratio"] is not None:
            where += f", the worst with a ratio of {entry['ratio']:.1f}"
        if entry["point"] is not None:
            where += f" at {entry['point'][0]:.2f} {entry['point'][1]:.2f} um"
        print(f"fail: {name}: {entry['markers']} markers{where} ({entry['description']})")
    print(f"note: {len(UNJUDGED)} categories of Ant.e and Ant.f cannot report, since the derived deck counts "
          f"no net as protected by a diode")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", help="layout to check")
    parser.add_argument("--top", help="its top cell")
    parser.add_argument("--out", help="folder for the derived deck, the report and the log")
    parser.add_argument("--kit-deck", help="the kit's antenna deck")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
    parser.add_argument("--read", metavar="REPORT", help="judge an existing report, and run nothing")
    arguments = parser.parse_args()

    try:
        if arguments.read:
            report = os.path.abspath(arguments.read)
            table = read_report(report, arguments.top)
        else:
            if not (arguments.gds and arguments.top and arguments.out and arguments.kit_deck):
                parser.error("a run needs --gds, --top, --out and --kit-deck")
            gds = os.path.abspath(arguments.gds)
            out = os.path.abspath(arguments.out)
            if not os.path.isfile(gds):
                raise CheckError(f"{gds} is missing")
            # The derived deck may stand in the build folder, which git ignores,
            # but nowhere else in the repository, which holds no copy of the kit's deck
            real_out = os.path.realpath(out)
            build = os.path.join(REPOSITORY, "build")
            if (os.path.commonpath([real_out, REPOSITORY]) == REPOSITORY
                    and os.path.commonpath([real_out, build]) != build):
                raise CheckError(f"{out} lies inside the repository, outside its build folder")
            os.makedirs(out, exist_ok=True)

            # Derive the deck, then run it with every path absolute
            deck = os.path.join(out, "strict_antenna.drc")
            report = os.path.join(out, "strict_antenna.lyrdb")
            log = os.path.join(out, "strict_antenna.log")
            for stale in (deck, report, log):
                if os.path.exists(stale):
                    os.remove(stale)
            derive_deck(arguments.kit_deck, deck)
            print(f"strict-antenna: checking {arguments.top} of {gds}")
            run_deck(deck, gds, arguments.top, report, log, arguments.threads, arguments.timeout)
            table = read_report(report, arguments.top)
    except (CheckError, OSError) as error:
        print(f"fail: {error}")
        print("strict-antenna: FAIL, the check could not end")
        sys.exit(1)

    failed = judge(table)
    markers = sum(entry["markers"] for entry in table.values())
    if failed:
        print(f"strict-antenna: FAIL, {markers} markers in {len(failed)} of {len(table)} categories")
        sys.exit(1)
    print(f"strict-antenna: PASS, no marker in {len(table)} categories")


if __name__ == "__main__":
    main()
