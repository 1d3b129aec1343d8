#!/usr/bin/env python3
"""Antenna check that ignores diodes reached only through a higher metal.

The kit's antenna deck gives a gate the diode allowance when a diode sits
anywhere on its finished net. While the lower metals are etched, a diode that
only a higher metal joins is not yet connected, so we rebuild the deck at run
time with each layer's ratio taken on the net as it stands at that layer, and
count a partial net as protected only when it already reaches a diode.
"""

import argparse
import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DIODE_AREA = "0.16"


def rewrite(text, deck_dir):
    edits = [
        # each layer's ratio sees the diodes joined so far
        ("{ var => eval(layer.to_s) }",
         "{ 'd' => diode, var => eval(layer.to_s) }"),
        ("\"put('#{ratio_name}', area(#{var}) / area)\"",
         "\"put('#{ratio_name}', (area(d) > " + DIODE_AREA + " ? 0 : area(#{var})) / area)\""),
        # a protected partial net has a zero ratio, so every net takes the plain limit
        ("\"put('has_diode', area(d) > " + DIODE_AREA + " ? 1 : 0)\"",
         "\"put('has_diode', 0)\""),
        # the copy lives outside the kit
        ("script_dir = File.expand_path(File.dirname(__FILE__))",
         "script_dir = '" + deck_dir + "'"),
    ]
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"strict antenna: expected one '{old}' in the kit's deck, found {count}")
        text = text.replace(old, new)
    return text


def read_report(path):
    root = ElementTree.parse(path).getroot()
    names = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            names[name] = 0
    counts = dict(names)
    items = root.find("items")
    if items is None:
        raise SystemExit(f"strict antenna: {path} has no items section")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in counts:
            raise SystemExit(f"strict antenna: marker in unknown category '{category}'")
        counts[category] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", help="layout to check")
    parser.add_argument("--top", help="top cell")
    parser.add_argument("--out", required=True, help="folder for the deck and report")
    parser.add_argument("--report", help="read this report only, without running the deck")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    # the deck takes paths from its own folder
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = pathlib.Path(args.report) if args.report else out / "antenna.lyrdb"

    if not args.report:
        deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
        kit_deck = pathlib.Path(deck_dir) / "antenna.drc"
        deck = out / "strict_antenna.drc"
        deck.write_text(rewrite(kit_deck.read_text(), deck_dir))
        if report.exists():
            report.unlink()
        command = ["klayout", "-b", "-r", str(deck),
                   "-rd", f"input={pathlib.Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
        with open(out / "klayout.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise SystemExit(f"strict antenna: the deck stopped with status {result.returncode}, see {out / 'klayout.log'}")
        if not report.exists():
            raise SystemExit("strict antenna: the deck wrote no report")

    counts = read_report(report)
    if not counts:
        raise SystemExit("strict antenna: the report lists no rules")
    failed = {name: count for name, count in counts.items() if count}
    for name, count in sorted(failed.items()):
        print(f"strict antenna: {name}: {count}")
    total = sum(failed.values())
    print(f"strict antenna: {len(counts)} rules, {total} markers")
    print("STRICT ANTENNA " + ("FAIL" if total else "PASS"))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
