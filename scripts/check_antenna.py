#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

PASSED = 0
MARKERS = 1
NOT_RUN = 2
SHOWN = 8

# STRICT DECK
# The kit deck takes a gate as protected when any diffusion joins its net on any layer, so a
# driver that only a higher metal reaches hides a long wire below it. The first edit drops that
# net-wide flag, which puts every gate under Ant.b and Ant.d. The next two zero a layer's
# ratio only where a diode already joins the net at that layer or below. The deck finds its
# rule values next to itself, so script_dir is pinned to the kit folder.
EDITS = [
    ("net-wide diode flag", r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0"),
    ("diode layer in the ratio inputs", r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
    ("ratio zeroed by a joined diode", r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]


def stop(message):
    print(f"check_antenna: {message}", file=sys.stderr)
    print("NOT RUN: strict antenna check")
    sys.exit(NOT_RUN)


def strict_deck(kit_text, kit_folder):
    edits = EDITS + [("rule folder", r"^ *script_dir = .*", lambda match: f"script_dir = '{kit_folder}'")]
    lines = kit_text.splitlines(keepends=True)
    for name, pattern, replacement in edits:
        matched = 0
        for number, line in enumerate(lines):
            lines[number], count = re.subn(pattern, replacement, line, count=1)
            matched += count
        if matched != 1:
            stop(f"the edit '{name}' matched {matched} lines of the kit deck instead of one")
    text = "".join(lines)
    if text == kit_text:
        stop("the strict deck is identical to the kit deck")
    return text


def deck_rules(text):
    # Ratio property of each cumulative step, for example sum_m1_m2 for Metal2
    ratios = dict(re.findall(r"(?:met|via)_name: '(\w+)',\s*ratio: \"(\w+)\"", text))
    stepped = re.findall(r"\.output\(\"(Ant\.\w)_#\{(met|via)_name\}\"", text)
    plain = re.findall(r"\.output\('(Ant\.\w+)'", text)
    if not ratios or not stepped or not plain:
        stop("cannot find the rule names and ratios in the kit deck")
    metals = re.findall(r"met_name: '(\w+)'", text)
    vias = re.findall(r"via_name: '(\w+)'", text)
    value_tags = {}
    for prefix, kind in stepped:
        for layer in metals if kind == "met" else vias:
            value_tags[f"{prefix}_{layer}"] = ratios[layer]
    return set(plain) | set(value_tags), value_tags


def run_klayout(deck, arguments, report, log_path):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={arguments.gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
    print(" ".join(command))
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            stop(f"cannot start klayout: {error}")
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            stop(f"klayout was stopped after {arguments.timeout} s, see {log_path}")
    elapsed = time.monotonic() - start
    if status != 0:
        with open(log_path) as log:
            tail = log.readlines()[-15:]
        sys.stderr.write("".join(tail))
        stop(f"klayout exited with status {status}, see {log_path}")
    return elapsed


# REPORT
def parse_transform(text):
    angle, mirror, magnification, dx, dy = 0.0, False, 1.0, 0.0, 0.0
    for word in text.split():
        if re.fullmatch(r"[rm]-?[\d.]+", word):
            mirror = word[0] == "m"
            angle = float(word[1:]) * (2 if mirror else 1)
        elif word.startswith("*"):
            magnification = float(word[1:])
        elif "," in word:
            dx, dy = (float(value) for value in word.split(","))
    cosine, sine = math.cos(math.radians(angle)), math.sin(math.radians(angle))

    def apply(x, y):
        y = -y if mirror else y
        return dx + magnification * (x * cosine - y * sine), dy + magnification * (x * sine + y * cosine)
    return apply


def to_top(cells, cell, x, y, top):
    # Only one placement of a subcell is listed in the report, so that one is shown
    seen = set()
    while cell != top and cell in cells and cells[cell] and cell not in seen:
        seen.add(cell)
        parent, transform = cells[cell][0]
        x, y = transform(x, y)
        cell = parent
    return x, y


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the report {path}: {error}")
    if root.tag != "report-database":
        stop(f"{path} is not a KLayout report database")

    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            descriptions[name] = category.findtext("description", "")

    cells = {}
    for cell in root.iterfind("cells/cell"):
        references = cell.iterfind("references/ref")
        cells[cell.findtext("name")] = [(reference.findtext("parent"), parse_transform(reference.findtext("trans", "")))
                                        for reference in references]

    markers = []
    for item in root.iterfind("items/item"):
        category = item.findtext("category", "").strip("'").split("'.'")[-1]
        cell = item.findtext("cell", top)
        values = {}
        location = None
        for value in item.iterfind("values/value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif location is None and re.match(r"(polygon|box|edge|edge-pair|path|text): ", text):
                numbers = re.findall(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?", text.split(":", 1)[1])
                points = [float(number) for number in numbers]
                xs, ys = points[0::2], points[1::2]
                if xs and ys:
                    location = to_top(cells, cell, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, top)
        markers.append({"rule": category, "cell": cell, "location": location, "values": values,
                        "multiplicity": int(item.findtext("multiplicity", "1"))})
    return descriptions, markers


def rule_limit(description):
    found = re.search(r"[:=]\s*(-?\d+(?:\.\d+)?)\.?\s*$", description)
    return float(found.group(1)) if found else None


def show(value):
    return "-" if value is None else f"{value:.6g}"


def main():
    parser = argparse.ArgumentParser(description="Strict antenna check of a GDS with the kit's KLayout deck. "
                                     "Exits 1 on any marker and 2 when the check could not run.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--work", required=True, help="folder for the deck, report and log")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    if arguments.threads < 1 or arguments.timeout < 1:
        stop("threads and timeout must be positive")

    if "PDK_ROOT" not in os.environ:
        stop("PDK_ROOT is not set")
    kit_folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    arguments.gds = os.path.abspath(arguments.gds)
    if not os.path.isfile(arguments.gds):
        stop(f"no GDS at {arguments.gds}")

    # DECK
    try:
        with open(os.path.join(kit_folder, "antenna.drc")) as deck:
            kit_text = deck.read()
    except OSError as error:
        stop(f"cannot read the kit deck: {error}")
    if "$threads" not in kit_text:
        stop("the kit deck has no threads variable, so it would take every processor")
    text = strict_deck(kit_text, kit_folder)
    expected_rules, value_tags = deck_rules(text)

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "antenna_strict.drc")
    with open(deck, "w") as output:
        output.write(text)

    # RUN
    # Paths are absolute because the deck takes a relative report path from the GDS folder.
    report = os.path.join(work, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    elapsed = run_klayout(deck, arguments, report, os.path.join(work, "klayout.log"))
    if not os.path.isfile(report):
        stop(f"klayout finished without writing {report}")
    descriptions, markers = read_report(report, arguments.top)
    missing = sorted(expected_rules - set(descriptions))
    if missing:
        stop(f"the report lacks the rules {', '.join(missing)}")

    # SUMMARY
    for marker in markers:
        tag = value_tags.get(marker["rule"])
        marker["value"] = marker["values"].get(tag) if tag else None
        marker["limit"] = rule_limit(descriptions.get(marker["rule"], ""))
    markers.sort(key=lambda marker: -math.inf if marker["value"] is None else marker["value"], reverse=True)

    listing = os.path.join(work, "markers.csv")
    with open(listing, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["rule", "value", "limit", "x_um", "y_um", "cell", "multiplicity"])
        for marker in markers:
            where = ["", ""] if marker["location"] is None else [f"{value:.3f}" for value in marker["location"]]
            writer.writerow([marker["rule"], show(marker["value"]), show(marker["limit"]), *where,
                             marker["cell"], marker["multiplicity"]])

    print(f"Strict antenna deck on {arguments.gds} ({arguments.top}): {len(expected_rules)} rules, "
          f"{elapsed:.1f} s with {arguments.threads} threads")
    if not markers:
        print("PASS: no antenna markers")
        return PASSED

    places = {}
    for marker in markers:
        places.setdefault((marker["cell"], marker["location"]), []).append(marker)
    print(f"{len(markers)} markers at {len(places)} location{'s' if len(places) > 1 else ''}")
    print(f"{'Rule':<18} {'Markers':>8} {'Worst':>10} {'Limit':>10}")
    for rule in sorted({marker["rule"] for marker in markers}):
        found = [marker for marker in markers if marker["rule"] == rule]
        values = [marker["value"] for marker in found if marker["value"] is not None]
        print(f"{rule:<18} {len(found):>8} {show(max(values) if values else None):>10} {show(found[0]['limit']):>10}")

    # Markers are sorted worst first, so the first marker of each location is its worst.
    print("Worst locations (um):")
    for (cell, location), found in list(places.items())[:SHOWN]:
        where = "no location" if location is None else "({:.2f}, {:.2f})".format(*location)
        inside = "" if cell == arguments.top else f" in {cell}"
        print(f"  {where:<22} {found[0]['rule']:<18} {show(found[0]['value']):>10}, {len(found)} markers{inside}")
    print(f"Every marker is listed in {listing}")
    print(f"FAIL: {len(markers)} antenna markers")
    return MARKERS


if __name__ == "__main__":
    sys.exit(main())
