#!/usr/bin/env python3
"""TopMetal2 space beside wide lines, the kit's recommended rule TM2.bR, on a level's GDS.

The rule asks 5.0 um of space beside a TopMetal2 line wider than 5.0 um where the parallel run is longer than
50.0 um. Sign-off's DRC leaves the kit's recommended rules out, so this check runs them for TopMetal2 in two
readings, and both must find no marker:

- the kit's own deck, table topmetal2, with its recommended rules on (TM2.a, TM2.b and TM2.bR);
- the rule as its text reads, without the shielding that KLayout's separation check applies by default. The kit's
  deck reports no pair of wide lines whose facing edges both also bound wide lines, such as two 10 um supply rings
  4 um apart, and this reading does.

A missing GDS, deck, log or report, or a report that cannot be read, fails the check.

Usage: check_tm2_space.py GDS TOPCELL WORK
       check_tm2_space.py --selftest WORK
"""
import argparse
import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

SPACE, WIDTH, RUN = 5.0, 5.0, 50.0

UNSHIELDED_DECK = f"""
source($input, $topcell)
report("TopMetal2 space beside wide lines, unshielded", $report)
deep
tm2 = input(134, 0)
wide = tm2.sized(-{WIDTH / 2}.um).sized({WIDTH / 2}.um)
marker = "Space beside a TopMetal2 line wider than {WIDTH} um over a run of more than {RUN} um, no shielding: {SPACE} um"
tm2.sep(wide, {SPACE}.um, projection_limits({RUN + 0.001}.um, nil), transparent).output("TM2.bR unshielded", marker)
"""


def kit_deck():
    return pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"


def markers(report):
    """Marker count of each rule of one report database; a missing or unreadable one raises."""
    root = ElementTree.parse(report).getroot()
    categories, items = root.find("categories"), root.find("items")
    if categories is None or items is None:
        raise ValueError(f"{report}: no categories or items section")
    counts = {category.findtext("name").strip("'"): 0 for category in categories}
    for item in items:
        rule = item.findtext("category").strip("'")
        if rule not in counts:
            raise ValueError(f"{report}: marker of unknown rule {rule}")
        counts[rule] += 1
    return counts


def check(gds, top, work):
    """Returns (lines, problems); problems holds every reason the check fails."""
    work = pathlib.Path(work).resolve()
    lines, problems = [], []
    if not pathlib.Path(gds).is_file():
        return lines, [f"{gds} is missing"]
    if not kit_deck().is_file():
        return lines, [f"the kit's DRC runner {kit_deck()} is missing"]

    # The kit's deck, table topmetal2 with its recommended rules
    kit_dir = work / "kit"
    if kit_dir.exists():
        for path in kit_dir.iterdir():
            path.unlink()
    kit_dir.mkdir(parents=True, exist_ok=True)
    run = subprocess.run([sys.executable, str(kit_deck()), f"--path={gds}", f"--topcell={top}", "--table=topmetal2",
                          f"--run_dir={kit_dir}"], capture_output=True, text=True)
    (work / "kit.log").write_text(run.stdout + run.stderr)
    logs = [log for log in kit_dir.glob("*.log") if not log.name.startswith("drc_run_")]
    if not any("RECOMMENDED enabled: true" in log.read_text() for log in logs):
        problems.append("the kit's deck did not say that its recommended rules were on")
    totals = {}
    for log in logs:
        try:
            totals.update(markers(log.with_suffix(".lyrdb")))
        except (OSError, ElementTree.ParseError, ValueError, AttributeError) as error:
            problems.append(f"kit deck: {error}")
    if "TM2.bR" not in totals:
        problems.append("the kit's report has no TM2.bR category")
    for rule in sorted(totals):
        lines.append(f"kit deck {rule}: {totals[rule]} markers")
        if totals[rule]:
            problems.append(f"kit deck {rule}: {totals[rule]} markers")

    # The rule without shielding
    deck = work / "tm2_unshielded.drc"
    deck.write_text(UNSHIELDED_DECK)
    report = work / "tm2_unshielded.lyrdb"
    if report.exists():
        report.unlink()
    run = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
                          "-rd", f"report={report}"], capture_output=True, text=True)
    (work / "tm2_unshielded.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        problems.append(f"the unshielded reading exited with {run.returncode}")
    try:
        count = sum(markers(report).values())
        lines.append(f"unshielded TM2.bR: {count} markers")
        if count:
            problems.append(f"unshielded TM2.bR: {count} markers")
            root = ElementTree.parse(report).getroot()
            for item in list(root.find("items"))[:10]:
                lines.append("  " + " ".join(value.text or "" for value in item.iter("value")))
    except (OSError, ElementTree.ParseError, ValueError) as error:
        problems.append(f"unshielded reading: {error}")
    return lines, problems


def write_case(path, boxes):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tfb_chip")
    layer = layout.layer(134, 0)
    for box in boxes:
        top.shapes(layer).insert(db.DBox(*box))
    layout.write(str(path))


# SELF TEST
# Each case is a small GDS of TopMetal2 lines, with the verdict that the check must give.
def selftest(work):
    work = pathlib.Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cases = [
        ("two 10 um rings 5.0 um apart", [(0, 0, 1000, 10), (0, 15, 1000, 25)], True),
        ("two 10 um rings 4.0 um apart (shielded in the kit's deck)", [(0, 0, 1000, 10), (0, 14, 1000, 24)], False),
        ("2.2 um strap 3.0 um beside a 10 um ring", [(0, 0, 1000, 10), (0, 13, 1000, 15.2)], False),
        ("two 10 um lines 4.0 um apart over a run of 40 um", [(0, 0, 40, 10), (0, 14, 40, 24)], True),
        ("two 2.2 um lines 3.0 um apart over 1000 um", [(0, 0, 1000, 2.2), (0, 5.2, 1000, 7.4)], True),
    ]
    failures = 0
    for index, (name, boxes, clean) in enumerate(cases):
        case_dir = work / f"case{index}"
        case_dir.mkdir(exist_ok=True)
        gds = case_dir / "case.gds"
        write_case(gds, boxes)
        _, problems = check(str(gds), "tfb_chip", case_dir)
        passed = not problems
        ok = passed == clean
        failures += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {name}: check {'passed' if passed else 'failed'}, "
              f"expected {'pass' if clean else 'fail'}{'' if passed else ' (' + '; '.join(problems) + ')'}")
    _, problems = check(str(work / "missing.gds"), "tfb_chip", work / "missing")
    ok = bool(problems)
    failures += not ok
    print(f"{'ok  ' if ok else 'FAIL'} missing GDS: check {'failed' if problems else 'passed'}, expected fail")
    print(f"TM2 SPACE SELF TEST {'PASS' if not failures else 'FAIL'}: {failures} of {len(cases) + 1} cases wrong")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("args", nargs="+")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest(args.args[0]) else 1
    if len(args.args) != 3:
        parser.error("GDS TOPCELL WORK")
    gds, top, work = args.args
    pathlib.Path(work).mkdir(parents=True, exist_ok=True)
    lines, problems = check(os.path.abspath(gds), top, work)
    print("\n".join(lines))
    for problem in problems:
        print(f"ERROR {problem}")
    print(f"TM2 SPACE {'PASS' if not problems else 'FAIL'}")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
