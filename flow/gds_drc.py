#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys
import tempfile
import xml.etree.ElementTree as ElementTree


def count_rules(report):
    root = ElementTree.parse(report).getroot()
    categories = [name.text for name in root.iter("name") if name.text]
    items = root.find("items")
    if items is None:
        raise ValueError("no items section")
    counts = collections.Counter({name: 0 for name in categories})
    for item in items:
        counts[item.findtext("category").strip("'")] += 1
    return counts


# Each deck of the kit's run writes a log and then a report. A log without its report is a deck that did not finish.
def summarize(run_dir):
    run_dir = pathlib.Path(run_dir)
    problems = []
    logs = sorted(path for path in run_dir.glob("*.log") if not path.name.startswith("drc_run_"))
    if not logs:
        problems.append(f"no deck logs in {run_dir}")
    totals = collections.Counter()
    for log in logs:
        report = log.with_suffix(".lyrdb")
        if not report.is_file():
            problems.append(f"{log.name} has no report, the deck did not finish")
            continue
        try:
            totals.update(count_rules(report))
        except (ElementTree.ParseError, ValueError, AttributeError) as error:
            problems.append(f"{report.name} cannot be read: {error}")
    return totals, problems


def report_text(totals, problems):
    lines = [f"{'rule':24s} {'count':>8s}"]
    lines += [f"{rule:24s} {count:8d}" for rule, count in sorted(totals.items()) if count]
    lines.append(f"{'total':24s} {sum(totals.values()):8d} in {len(totals)} rules checked")
    lines += [f"ERROR {problem}" for problem in problems]
    return "\n".join(lines)


# SELF TEST
REPORT = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories>
  <category><name>M1.a</name></category>
  <category><name>M1.b</name></category>
 </categories>
 <cells><cell><name>tfb_chip</name></cell></cells>
 <items>{items}</items>
</report-database>
"""
ITEM = "<item><category>'M1.b'</category><cell>tfb_chip</cell><values><value>box: (0,0;1,1)</value></values></item>"


def selftest():
    cases = [
        ("clean", {"metal1": REPORT.format(items="")}, 0, 0),
        ("one violation", {"metal1": REPORT.format(items=ITEM)}, 1, 0),
        ("deck did not finish", {"metal1": REPORT.format(items=""), "metal2": None}, 0, 1),
        ("broken report", {"metal1": REPORT.format(items="<item>")}, 0, 1),
        ("empty run", {}, 0, 1),
    ]
    failures = 0
    for name, decks, violations, problems in cases:
        with tempfile.TemporaryDirectory() as run_dir:
            for deck, text in decks.items():
                (pathlib.Path(run_dir) / f"chip_{deck}.log").write_text("")
                if text is not None:
                    (pathlib.Path(run_dir) / f"chip_{deck}.lyrdb").write_text(text)
            totals, found = summarize(run_dir)
        passed = sum(totals.values()) == violations and len(found) == problems
        print(f"{'PASS' if passed else 'FAIL'} {name}: {sum(totals.values())} violations, {len(found)} problems")
        failures += not passed
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Counts the violations of a run of the kit's KLayout DRC by rule.")
    parser.add_argument("run_dir", nargs="?", help="the --run_dir of run_drc.py")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    if not arguments.run_dir:
        parser.error("run_dir is required")
    totals, problems = summarize(arguments.run_dir)
    print(report_text(totals, problems))
    return 1 if problems or sum(totals.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
