#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import textwrap

SKEW_CORNERS = ("slow", "fast")
SLEW_CORNERS = ("slow", "typ", "fast")


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def ns(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def wrap(block):
    if block.startswith(("=", "..")) or "\n=" in block or block.endswith("-\n"):
        return block
    lines = []
    for line in block.rstrip("\n").split("\n"):
        indent = "  " if line.startswith("- ") else ""
        lines.append(textwrap.fill(line, width=110, subsequent_indent=indent, break_long_words=False,
                                   break_on_hyphens=False) if line else "")
    return "\n".join(lines) + "\n"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# CLOCK TARGETS
# The log of scripts/check_clocks.tcl for one corner. A run that stopped on an error has no figures to report, while
# a verdict of FAIL is a result like any other.
def parse_clocks(path):
    text = read(path)
    if re.search(r"^ERROR:", text, re.M) or not re.search(r"^CLOCKS (PASS|FAIL)$", text, re.M):
        fail(f"{path}: scripts/check_clocks.tcl did not finish")
    result = {"domains": {}, "srams": {}}
    match = re.search(r"^limits: skew ([0-9.]+) ns, insertion ([0-9.]+) ns", text, re.M)
    if not match:
        fail(f"{path}: no limits line")
    result["skew_limit"], result["insertion_limit"] = float(match.group(1)), float(match.group(2))
    result["internal"] = "gives no internal clock path" not in text
    for line in text.splitlines():
        fields = line.split()
        if len(fields) < 3:
            continue
        domain = fields[0]
        if match := re.match(r"(\S+)\s+pad (\S+) \((\S+)\), own delay rise ([0-9.]+) fall ([0-9.]+) ns", line):
            result["domains"][domain] = {"pad": match.group(2), "pad_rise": float(match.group(4)),
                                         "pad_fall": float(match.group(5))}
        elif match := re.match(r"(\S+)\s+sinks (\d+) \((\d+) flops, (\d+) SRAMs, (\d+) on the falling edge\)", line):
            result["domains"][domain].update(sinks=int(match.group(2)), flops=int(match.group(3)),
                                             sram_count=int(match.group(4)), falling=int(match.group(5)))
        elif match := re.match(r"(\S+)\s+arrival from p2c min ([-0-9.]+) mean ([-0-9.]+) max ([-0-9.]+) ns", line):
            result["domains"][domain].update(earliest=float(match.group(2)), mean=float(match.group(3)),
                                             latest=float(match.group(4)))
        elif match := re.match(r"(\S+)\s+flops alone min ([-0-9.]+) max ([-0-9.]+) ns, spread ([-0-9.]+) ns", line):
            result["domains"][domain]["flop_spread"] = float(match.group(4))
        elif match := re.match(
                r"(\S+)\s+SRAM ([-+0-9.]+) ns from the flops' mean ([-0-9.]+) \(internal ([-0-9.]+)\)\s+(\S+)", line):
            result["srams"][match.group(5)] = {"lead": float(match.group(2)), "internal": float(match.group(4))}
        elif match := re.match(r"(\S+)\s+skew ([-0-9.]+) ns, insertion ([-0-9.]+) ns\s+(PASS|FAIL)", line):
            result["domains"][domain].update(skew=float(match.group(2)), insertion=float(match.group(3)),
                                             verdict=match.group(4))
    if not result["domains"] or any("verdict" not in entry for entry in result["domains"].values()):
        fail(f"{path}: a domain has no skew line")
    return result


def parse_slew(path):
    rows = [line.split("\t") for line in read(path).splitlines() if line]
    if not rows or rows[0][0] != "corner":
        fail(f"{path}: not a clock slew table")
    return {row[0]: {"pins": int(row[1]), "worst": float(row[2]), "mean": float(row[3]), "worst_pin": row[4]}
            for row in rows[1:]}


def parse_hold(path):
    text = read(path)
    if re.search(r"^ERROR:", text, re.M) or not re.search(r"^HOLD BUFFERS (PASS|FAIL)$", text, re.M):
        fail(f"{path}: scripts/check_hold_buffers.tcl did not finish")
    cells = re.search(r"^standard cells: (\d+), (\d+) um2", text, re.M)
    listed = re.search(r"^hold buffers listed: (\d+), found: (\d+), not found: (\d+)", text, re.M)
    area = re.search(r"^hold buffer area (\d+) um2, ([0-9.]+)% of the standard-cell area \(limit under ([0-9.]+)%\)",
                     text, re.M)
    if not (cells and listed and area):
        fail(f"{path}: hold buffer figures not found")
    return {"cells": int(cells.group(1)), "cell_area": int(cells.group(2)), "listed": int(listed.group(1)),
            "found": int(listed.group(2)), "area": int(area.group(1)), "share": float(area.group(2)),
            "limit": float(area.group(3)), "verdict": re.search(r"^HOLD BUFFERS (PASS|FAIL)$", text, re.M).group(1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    clocks = {corner: parse_clocks(f"{arguments.work}/clocks_{corner}.log") for corner in SKEW_CORNERS}
    slews = {corner: parse_slew(f"{arguments.work}/slew_{corner}.tsv") for corner in SLEW_CORNERS}
    hold = parse_hold(f"{arguments.work}/hold_buffers.log")
    with open(arguments.db, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]

    limits = clocks["slow"]
    text = [".. Generated by scripts/make_clock_report.py from the final database; do not edit.\n"]
    text.append("Clock report\n============\n")
    text.append(
        "The figures below describe the clock trees of the final database (``final.odb``, SHA-256 ``" + digest + "``) "
        "with sign-off's extracted parasitics, one corner to a session. Skew and insertion are read by "
        "``scripts/check_clocks.tcl`` with the on-chip variation derates removed, over every flop and SRAM clock pin "
        "of each domain, each at its active edge. Skew is taken from the clock pad's core-side pin (``p2c``). "
        "Insertion runs from the pad to the latest sink, with the pad's own delay for the edge that clocks each sink. "
        "The limits are "
        f"{ns(limits['skew_limit'])} ns of skew and {ns(limits['insertion_limit'])} ns of insertion in every "
        "domain at both corners.\n")
    if not any(clock["internal"] for clock in clocks.values()):
        text.append(
            "The kit's SRAM views give no internal clock path (``max_clock_tree_path``), so an SRAM's sink arrival is "
            "the arrival at its ``A_CLK`` pin.\n")

    # Skew and insertion
    text.append("Skew and insertion\n------------------\n")
    rows = []
    for domain in clocks["slow"]["domains"]:
        for corner in SKEW_CORNERS:
            entry = clocks[corner]["domains"].get(domain)
            if entry is None:
                fail(f"{domain} missing at the {corner} corner")
            rows.append([f"``{domain}``", corner, f"{entry['flops']} / {entry['sram_count']} / {entry['falling']}",
                         ns(entry["pad_rise"]), ns(entry["earliest"]), ns(entry["mean"]), ns(entry["latest"]),
                         ns(entry["insertion"]), ns(entry["skew"]), entry["verdict"]])
    text.append(table(["domain", "corner", "flops / SRAMs / falling", "pad (ns)", "earliest (ns)", "mean (ns)",
                       "latest (ns)", "insertion (ns)", "skew (ns)", "verdict"], rows))
    text.append(
        "\nThe pad column is the pad cell's own rising delay. Earliest, mean and latest are sink arrivals after "
        "the pad's core-side pin, and skew is the latest less the earliest. Insertion is counted from the pad.\n")

    # SRAM leads
    srams = sorted(clocks["slow"]["srams"])
    if srams:
        text.append("SRAM clock offsets\n------------------\n")
        text.append(
            "The table gives each SRAM's clock arrival less the mean arrival of the ``core_clk`` flops, negative when "
            "the SRAM is clocked first. The specification's section SRAM clock lead plans the SRAMs 0.15 ns ahead "
            "of the flops at the slow corner.\n")
        rows = []
        for name in srams:
            row = [f"``{name}``"]
            for corner in SKEW_CORNERS:
                entry = clocks[corner]["srams"].get(name)
                if entry is None:
                    fail(f"SRAM {name} missing at the {corner} corner")
                row.append(ns(entry["lead"]))
            row.append(ns(max(clocks[corner]["srams"][name]["internal"] for corner in SKEW_CORNERS)))
            rows.append(row)
        spreads = [clocks[corner]["domains"]["core_clk"].get("flop_spread") for corner in SKEW_CORNERS]
        text.append(table(["SRAM", "slow offset (ns)", "fast offset (ns)", "internal (ns)"], rows))
        if None not in spreads:
            text.append(
                f"\nThe ``core_clk`` flops alone spread over {ns(spreads[0])} ns at the slow corner and "
                f"{ns(spreads[1])} ns at the fast one.\n")

    # Slew
    text.append("Clock slew\n----------\n")
    text.append(
        "The table gives the slowest transition at any register or SRAM clock pin of each clock, the mean over its "
        "pins, and the pin with the slowest transition at the typical corner.\n")
    rows = []
    for domain in slews["typ"]:
        row = [f"``{domain}``", str(slews["typ"][domain]["pins"])]
        for corner in SLEW_CORNERS:
            if domain not in slews[corner]:
                fail(f"{domain} has no slew at the {corner} corner")
            row.append(ns(slews[corner][domain]["worst"]))
        row += [ns(slews["typ"][domain]["mean"]), f"``{slews['typ'][domain]['worst_pin']}``"]
        rows.append(row)
    text.append(table(["clock", "pins", "slow (ns)", "typ (ns)", "fast (ns)", "typ mean (ns)", "slowest pin at typ"],
                      rows))

    # Hold buffers
    text.append("Hold buffers\n------------\n")
    text.append(
        f"The hold repair's list names {hold['listed']} buffers, of which {hold['found']} are in the database. They "
        f"cover {hold['area']:,} um2, {hold['share']:.2f}% of the {hold['cell_area']:,} um2 of standard cells "
        f"({hold['cells']:,} cells), against a limit of under {hold['limit']:.0f}% "
        f"(``scripts/check_hold_buffers.tcl``: {hold['verdict']}).\n")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(wrap(block) for block in text))
    print(f"clock report: {len(clocks['slow']['domains'])} domains written to {arguments.out}")


if __name__ == "__main__":
    main()
