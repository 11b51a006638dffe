# ============================================================================
# antenna_gds.py
# Antenna ratios of the streamed GDS, macros' own metal and gates included
# ============================================================================

# Run as: $PYTHON_EXE antenna_gds.py --gds FILE --top CELL --work DIR
#         [--threads N] [--timeout S]
#
# Sign-off's antenna item runs check_antennas on the routed database, which
# sees a macro only through its LEF, and the kit's antenna deck takes a net
# with any driver or diode as protected on every metal layer, also where
# only a higher metal joins that driver or diode. This check runs the kit's
# deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) in a run-time
# copy that counts a diode or driver only from the layer on which the metal
# joins it, on the whole GDS, the macros' own metal and gates included:
#
#   - the diode flag is 0 for every net, so each net is judged against the
#     ratio without a protection diode (Ant.b, 200; Ant.d for the vias);
#   - a layer's ratio is 0 where a diode or driver of more than 0.16 um2
#     is joined to the gate's metal at that layer, and the layer's metal
#     area over the gate area where none is.
#
# A gate whose cumulative metal ratio is above 200 but at most 220 stands
# and is listed; the sign-off command's closing notes for ihp-sg13g2 give
# that allowance for this copy of the deck. Every other item of the report
# is a fault. The check fails on a fault, and when the deck, KLayout or the
# report is missing, when the deck's text no longer holds the lines that
# the copy changes, when KLayout fails or runs out of time, or when a report
# item can't be read.
#
# The report of a run is kept in the work folder with the hashes of the GDS
# and of the deck copy, and is read again without a new run while both are
# unchanged.

import argparse
import hashlib
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

NAME = "antenna_gds"
LIMIT = 200.0
STANDS = 220.0
LISTED = 20

# The copy's three changes to the kit's deck, each of which must match
# exactly once
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
        "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
        "TopMetal2": "sum_m1_tm2"}


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def strict_deck(kit_deck, path):
    if not os.path.isfile(kit_deck):
        raise CheckError(f"no antenna deck {kit_deck}")
    text = open(kit_deck).read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise CheckError(f"the kit's deck holds '{old}' {count} times, not once")
        text = text.replace(old, new)
    if len(SCRIPT_DIR.findall(text)) != 1:
        raise CheckError("the kit's deck sets script_dir other than once")
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    text = SCRIPT_DIR.sub(f"script_dir = '{deck_dir}'", text)
    with open(path, "w") as file:
        file.write(text)
    return hashlib.sha256(text.encode()).hexdigest()


def run_deck(args, deck, report, log):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}",
               "-rd", f"threads={args.threads}"]
    print("     " + " ".join(command))
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the deck did not end within {args.timeout} s")
    if result.returncode != 0:
        raise CheckError(f"klayout exited {result.returncode} (log {log})")
    if not os.path.isfile(report):
        raise CheckError(f"klayout wrote no report {report}")


def read_report(report):
    """Categories and items of the report, as {category: [(polygon, values)]}."""
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        raise CheckError(f"{report} is not a report database: {error}")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = []
    if not any(name.startswith("Ant.b_") for name in categories):
        raise CheckError(f"{report} has no Ant.b category")
    items = root.find("items")
    if items is None:
        raise CheckError(f"{report} has no item list")
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in categories:
            raise CheckError(f"{report}: an item of unknown category '{category}'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"polygon: \((.*)\)$", text)
            if match:
                points = [tuple(float(c) for c in p.split(","))
                          for p in match.group(1).split(";")]
                polygon = points
                continue
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            raise CheckError(f"{report}: unread value '{text}' in {category}")
        if polygon is None:
            raise CheckError(f"{report}: an item of {category} without a polygon")
        categories[category].append((polygon, values))
    return categories


def place(polygon):
    xs = [p[0] for p in polygon]
    ys = [p[1] for p in polygon]
    return f"({min(xs):.3f}, {min(ys):.3f}) um"


def judge(categories):
    """Gates by place, as {polygon: (worst metal, its ratio, first metal)},
    and the items of other rules."""
    layers = {}
    others = []
    for category, items in categories.items():
        match = re.match(r"Ant\.b_(\w+)$", category)
        for polygon, values in items:
            if not match:
                others.append((category, polygon))
                continue
            metal = match.group(1)
            if metal not in SUMS:
                raise CheckError(f"unknown metal layer in category {category}")
            if SUMS[metal] not in values:
                raise CheckError(f"{category} item at {place(polygon)} has no {SUMS[metal]}")
            layers.setdefault(tuple(polygon), {})[metal] = values[SUMS[metal]]
    gates = {}
    for polygon, ratios in layers.items():
        worst = max(ratios, key=ratios.get)
        first = min(ratios, key=METALS.index)
        gates[polygon] = (worst, ratios[worst], first)
    return gates, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--deck", default=os.path.join(
        os.environ.get("PDK_ROOT", "/nonexistent"),
        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        raise CheckError(f"no GDS {args.gds}")
    # KLayout takes a relative report path from the layout's folder
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict.drc")
    report = os.path.join(args.work, "antenna.lyrdb")
    stamp = os.path.join(args.work, "antenna.sha256")
    log = os.path.join(args.work, "antenna.log")
    deck_hash = strict_deck(args.deck, deck)
    key = f"{sha256(args.gds)} {deck_hash}"
    if (os.path.isfile(report) and os.path.isfile(stamp)
            and open(stamp).read().strip() == key):
        print(f"     report of an earlier run on the same GDS and deck: {report}")
    else:
        for path in (report, stamp):
            if os.path.exists(path):
                os.remove(path)
        run_deck(args, deck, report, log)
        with open(stamp, "w") as file:
            file.write(key + "\n")

    categories = read_report(report)
    gates, others = judge(categories)
    stand = {k: v for k, v in gates.items() if v[1] <= STANDS}
    over = {k: v for k, v in gates.items() if v[1] > STANDS}
    print(f"     report categories {len(categories)}, items {sum(map(len, categories.values()))}")
    print(f"     gates over {LIMIT:.0f}: {len(gates)}, of which {len(stand)} at most {STANDS:.0f}")
    for label, chosen in (("stands", stand), ("fault", over)):
        ranked = sorted(chosen.items(), key=lambda kv: -kv[1][1])
        for polygon, (metal, ratio, first) in ranked[:LISTED]:
            print(f"     {label:6} gate at {place(polygon)}: {ratio:.1f} on {metal}"
                  f" (over {LIMIT:.0f} from {first} on)")
        if len(ranked) > LISTED:
            print(f"     {label:6} and {len(ranked) - LISTED} more gates")
    for category, polygon in others[:LISTED]:
        print(f"     fault  {category} at {place(polygon)}")
    if len(others) > LISTED:
        print(f"     fault  and {len(others) - LISTED} more items of other rules")

    gds = os.path.basename(args.gds)
    if over or others:
        worst = max((v[1] for v in over.values()), default=0.0)
        print(f"{NAME}: FAIL {len(over)} gates over {STANDS:.0f} (worst {worst:.1f}) "
              f"and {len(others)} items of other rules; {gds}")
        return 1
    print(f"{NAME}: PASS no gate over {STANDS:.0f} and no other item "
          f"({len(stand)} gates from {LIMIT:.0f} to {STANDS:.0f}); {gds}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"{NAME}: FAIL {error}")
        sys.exit(1)
