#!/usr/bin/env python3
# ============================================================================
# insertion_table.py
# Clock insertion delay table for hand-off
# ============================================================================

import argparse
import os
import re
import sys
from doc_tables import paragraph, table_text

RUNS = (("SS", "func"), ("SS", "shift"), ("FF", "func"), ("FF", "shift"))
RUN_COLUMNS = tuple(f"{corner} {mode}" for corner, mode in RUNS)
LIMITS = {"clk": 595.0, "axi_clk": 714.0}
SKEW_LIMIT = 100.0
BANK_COUNT = 4
MACRO_PINS_PER_BANK = 6
NUMBER = r"-?\d+(?:\.\d+)?"


class InsertionError(Exception):
    pass


# ----------------------------------------------------------------------------
# Flat timing reports
# ----------------------------------------------------------------------------

def section_rows(lines, header, name, path, problems):
    heads = [index for index, line in enumerate(lines) if re.fullmatch(header, line)]
    if len(heads) != 1:
        problems.append(f"{path} has {len(heads)} {name} sections" if heads else f"{path} has no {name} section")
        return []

    rows = []
    for line in lines[heads[0] + 1:]:
        if not line.strip():
            break
        rows.append(line)
    if not rows:
        problems.append(f"{path}: the {name} section is empty")
    return rows


def single_line(lines, start, pattern, name, path, problems):
    found = [line for line in lines if line.startswith(start)]
    if len(found) != 1:
        problems.append(f"{path} has {len(found)} {name} lines" if found else f"{path} has no {name} line")
        return None
    match = re.fullmatch(pattern, found[0])
    if not match:
        problems.append(f"{path}: unparsed line: {found[0]}")
    return match


def read_report(path, corner, mode, problems):
    if not os.path.exists(path):
        problems.append(f"missing flat report {path}")
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()

    heading = single_line(lines, "corner, mode", r"corner, mode\s+(\S+) (\S+)", "corner and mode", path, problems)
    if heading and heading.groups() != (corner, mode):
        problems.append(f"{path} is a {' '.join(heading.groups())} report, not {corner} {mode}")

    report = {"pins": {}, "groups": {}, "skew": None, "source": None}

    # Partition and macro clock pins
    for line in section_rows(lines, r"clock pin\s+clock\s+latency ps", "clock pin", path, problems):
        match = re.fullmatch(rf"(\S+)\s+(\S+)\s+({NUMBER})", line)
        if not match:
            problems.append(f"{path}: unparsed line: {line}")
            continue
        pin, clock, latency = match.group(1), match.group(2), float(match.group(3))
        if not re.fullmatch(r"u_bank\d+/clk|u_bank\d+/\S+/[rw]clk", pin):
            problems.append(f"{path}: {pin} is neither a partition nor a macro clock pin")
        elif clock not in LIMITS:
            problems.append(f"{path}: {pin} is on clock {clock}, which has no insertion limit")
        elif pin in report["pins"]:
            problems.append(f"{path} lists {pin} twice")
        else:
            report["pins"][pin] = (clock, latency)

    # Registers by group
    untimed = {}
    total = None
    for line in section_rows(lines, r"registers\s+count\s+min ps\s+mean ps\s+max ps", "registers", path, problems):
        summary = re.fullmatch(r"registers not timed\s+(\d+)", line)
        group = re.fullmatch(rf"(\S+ \S+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", line)
        missing = re.fullmatch(r"(\S+ \S+)\s+(\d+) registers with no clock arrival", line)
        if summary:
            total = int(summary.group(1))
        elif group:
            name = group.group(1)
            if name.split()[1] not in LIMITS:
                problems.append(f"{path}: group {name} is on a clock with no insertion limit")
            elif name in report["groups"]:
                problems.append(f"{path} lists group {name} twice")
            else:
                report["groups"][name] = (float(group.group(3)), float(group.group(5)))
        elif missing:
            untimed[missing.group(1)] = int(missing.group(2))
        else:
            problems.append(f"{path}: unparsed line: {line}")

    # A register without an arrival has no insertion figure, so it cannot pass
    if total is None:
        problems.append(f"{path} has no count of registers not timed")
    elif total != sum(untimed.values()):
        problems.append(f"{path}: {total} registers not timed, but the groups add up to {sum(untimed.values())}")
    elif total:
        listing = ", ".join(f"{name} {count}" for name, count in sorted(untimed.items()))
        problems.append(f"{path}: {total} registers have no clock arrival ({listing})")

    skew = single_line(lines, "clk skew through hierarchy", rf"clk skew through hierarchy\s+({NUMBER}) ps",
                       "skew", path, problems)
    if skew:
        report["skew"] = float(skew.group(1))

    source = single_line(lines, "bank boundary ", r"bank boundary\s+top (\S+), bank (\S+)",
                         "bank boundary", path, problems)
    if source:
        report["source"] = source.groups()
    return report


def expected_groups(mode, banks):
    groups = [f"{bank} clk" for bank in banks] + ["spine clk"]
    if mode == "func":
        groups.append("spine axi_clk")
    return groups + ["divider clk"]


def read_reports(flat):
    problems = []
    reports = {}
    for corner, mode in RUNS:
        path = os.path.join(flat, f"{corner}_{mode}.rpt")
        report = read_report(path, corner, mode, problems)
        if report:
            reports[(corner, mode)] = report

    listed = set().union(*(report["pins"] for report in reports.values()))
    banks = sorted({pin.split("/")[0] for pin in listed})
    partition_pins = [f"{bank}/clk" for bank in banks]
    macro_pins = sorted(listed - set(partition_pins))
    pins = partition_pins + macro_pins
    if reports and len(banks) != BANK_COUNT:
        problems.append(f"the reports give clock pins in {len(banks)} banks, expected {BANK_COUNT}")
    for bank in banks:
        count = sum(pin.startswith(f"{bank}/") for pin in macro_pins)
        if count != MACRO_PINS_PER_BANK:
            problems.append(f"the reports give {count} macro clock pins in {bank}, expected {MACRO_PINS_PER_BANK}")

    # Every pin and group in every report
    for (corner, mode), report in reports.items():
        for pin in pins:
            if pin not in report["pins"]:
                problems.append(f"{corner} {mode} gives no latency for {pin}")
        expected = expected_groups(mode, banks)
        for group in expected:
            if group not in report["groups"]:
                problems.append(f"{corner} {mode} has no register group {group}")
        for group in report["groups"]:
            if group not in expected:
                problems.append(f"{corner} {mode} has an unexpected register group {group}")

    sources = {report["source"] for report in reports.values() if report["source"]}
    if len(sources) > 1:
        problems.append(f"the flat reports come from different runs: {sorted(sources)}")

    if problems:
        raise InsertionError(problems)
    return reports, pins, banks, sources.pop()


# ----------------------------------------------------------------------------
# Tables and limits
# ----------------------------------------------------------------------------

def picoseconds(value):
    return f"{value:.1f}"


def limit_text(limit):
    return f"{limit:.0f}"


def build_tables(reports, pins, banks):
    failures = []

    pin_rows = []
    for pin in pins:
        row = {"Clock pin": pin}
        for (corner, mode), column in zip(RUNS, RUN_COLUMNS):
            clock, latency = reports[(corner, mode)]["pins"][pin]
            row[column] = picoseconds(latency)
            if latency > LIMITS[clock]:
                row[column] += " (over)"
                failures.append(f"{corner} {mode} {pin} at {latency:.1f} ps, limit {limit_text(LIMITS[clock])} ps")
        row["Limit"] = limit_text(LIMITS[clock])
        pin_rows.append(row)

    group_rows = []
    for group in expected_groups("func", banks):
        clock = group.split()[1]
        row = {"Registers": group, "Limit": limit_text(LIMITS[clock])}
        for (corner, mode), column in zip(RUNS, RUN_COLUMNS):
            figures = reports[(corner, mode)]["groups"].get(group)
            # The AXI domain runs on clk in shift mode and its registers are counted in spine clk
            if figures is None:
                row[column] = "in spine clk"
                continue
            low, high = figures
            row[column] = f"{picoseconds(low)} to {picoseconds(high)}"
            if high > LIMITS[clock]:
                row[column] += " (over)"
                failures.append(f"{corner} {mode} {group} registers up to {high:.1f} ps, "
                                f"limit {limit_text(LIMITS[clock])} ps")
        group_rows.append(row)

    skew_row = {"Skew": "clk, both levels", "Limit": limit_text(SKEW_LIMIT)}
    for (corner, mode), column in zip(RUNS, RUN_COLUMNS):
        skew = reports[(corner, mode)]["skew"]
        skew_row[column] = picoseconds(skew)
        if skew > SKEW_LIMIT:
            skew_row[column] += " (over)"
            failures.append(f"{corner} {mode} clk skew through hierarchy {skew:.1f} ps, "
                            f"limit {limit_text(SKEW_LIMIT)} ps")

    tables = {
        "2 Clock pins": (("Clock pin",) + RUN_COLUMNS + ("Limit",), pin_rows),
        "3 Registers": (("Registers",) + RUN_COLUMNS + ("Limit",), group_rows),
        "4 Skew": (("Skew",) + RUN_COLUMNS + ("Limit",), [skew_row]),
    }
    return tables, failures


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def document(tables, arguments, source):
    top, bank = source
    reports = ", ".join(f"{corner}_{mode}.rpt" for corner, mode in RUNS)
    title = "Puttalam-OCC Clock Insertion Delay"

    generated = paragraph(f"""Generated by scripts/insertion_table.py from the flat timing reports
        {reports} in {arguments.flat}. Regenerate it rather than edit it.""", ".. ")
    design = paragraph(f"""This is the clock insertion delay of occ_top with its four bank copies,
        as handed to chip integration. Each figure is the late rising clock arrival from the clk
        port, timed flat across both levels with propagated clocks and extracted parasitics
        (scripts/flat_timing.tcl). The reports come from the {arguments.run}, which read the top
        from {top} and the bank from {bank}.""")
    limits = paragraph(f"""The specification limits insertion to {limit_text(LIMITS['clk'])} ps on
        clk and {limit_text(LIMITS['axi_clk'])} ps on axi_clk, and skew through the hierarchy to
        {limit_text(SKEW_LIMIT)} ps. The limits hold at SS and FF in func and in shift mode alike,
        although shift mode runs clk at 10 ns. A figure over its limit is marked (over).""")

    sentences = {
        "2 Clock pins": f"""The latency at each partition clock pin and each macro clock pin is
            given in the table below, in ps. Every bank holds three macros, and each macro has a
            read clock pin (rclk) and a write clock pin (wclk), so the twelve macros give
            {BANK_COUNT * MACRO_PINS_PER_BANK} pins. A partition clock pin is hierarchical, so
            its latency is read at the latest cell pin behind it. The macro has only a
            typical-corner Liberty, so the load of its clock pins, and with it the latency at
            those pins, is an estimate at SS and FF.""",
        "3 Registers": """The earliest and latest clock arrival over the registers of each group
            is given in the table below, in ps. Each bank copy is one group, and the spine
            registers are grouped by clock. The divider register makes axi_clk and is clocked
            early on purpose, so it is listed apart and left out of the skew. In shift mode the
            AXI domain runs on clk through the test clock mux, so its registers are counted in
            spine clk and held to the clk limit.""",
        "4 Skew": """The skew through the hierarchy is the spread of clk arrival over the spine
            and bank registers, port registers included, and the macro clock pins. The divider
            register is left out. The skew is given in the table below, in ps.""",
    }

    text = f"""\
.. ============================================================================
.. insertion_delay.rst
.. Clock insertion delay at partition and macro pins
.. ============================================================================

{generated}

{"=" * len(title)}
{title}
{"=" * len(title)}

1 Clock insertion
=================

{design}

{limits}
"""
    if arguments.note:
        text += "\n" + paragraph(arguments.note) + "\n"

    for heading, (columns, rows) in tables.items():
        text += f"\n{heading}\n{'=' * len(heading)}\n\n{paragraph(sentences[heading])}\n\n{table_text(columns, rows)}\n"
    return text


def committed_tables(path):
    if not os.path.exists(path):
        raise InsertionError([f"missing {path}"])
    with open(path) as handle:
        lines = handle.read().splitlines()

    tables = {}
    heading = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and line and re.fullmatch(r"=+", lines[index + 1]) and len(lines[index + 1]) == len(line):
            heading = line
        if heading in ("2 Clock pins", "3 Registers", "4 Skew") and re.fullmatch(r"=+( +=+)+", line):
            spans = [match.span() for match in re.finditer(r"=+", line)]
            spans[-1] = (spans[-1][0], None)

            def cells(text):
                return [text[start:end].strip() for start, end in spans]

            columns = cells(lines[index + 1])
            rows = {}
            index += 3
            while index < len(lines) and lines[index] != line:
                row = dict(zip(columns, cells(lines[index])))
                rows[row[columns[0]]] = row
                index += 1
            tables[heading] = (columns, rows)
            heading = None
        index += 1
    return tables


def compare(committed, regenerated, path):
    differences = []
    for heading, (columns, rows) in regenerated.items():
        if heading not in committed:
            differences.append(f"{path} has no table in section {heading}")
            continue
        old = committed[heading][1]
        new = {row[columns[0]]: row for row in rows}
        for key in sorted(set(old) ^ set(new)):
            differences.append(f"{path} section {heading}: {key} is in only one of the document and the reports")
        for key in sorted(set(old) & set(new)):
            for column in columns[1:]:
                if old[key].get(column) != new[key][column]:
                    differences.append(f"{path} section {heading}, {key} {column}: the document says "
                                       f"'{old[key].get(column)}', the reports give '{new[key][column]}'")
    return differences


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write or check the clock insertion delay table.")
    parser.add_argument("--flat", default="build/flat", help="folder of the flat timing reports")
    parser.add_argument("--output", default="doc/insertion_delay.rst")
    parser.add_argument("--run", help="run and databases the reports come from, for the text")
    parser.add_argument("--note", help="paragraph added below the limits")
    parser.add_argument("--check", action="store_true", help="compare the tables with --output")
    arguments = parser.parse_args()

    try:
        reports, pins, banks, source = read_reports(arguments.flat)
        tables, failures = build_tables(reports, pins, banks)

        if arguments.check:
            failures += compare(committed_tables(arguments.output), tables, arguments.output)
        else:
            if not arguments.run:
                raise InsertionError(["--run is needed to write the table"])
            with open(arguments.output, "w") as handle:
                handle.write(document(tables, arguments, source))
            print(f"INSERTION: wrote {arguments.output}")

    except InsertionError as error:
        for problem in error.args[0]:
            print(f"INSERTION FAIL: {problem}")
        return 1
    except OSError as error:
        print(f"INSERTION FAIL: {error}")
        return 1

    for failure in failures:
        print(f"INSERTION FAIL: {failure}")
    if failures:
        return 1
    matched = f" and {arguments.output} matches them" if arguments.check else ""
    print(f"INSERTION PASS: {len(pins)} clock pins, {len(expected_groups('func', banks))} register groups "
          f"and the skew are within their limits at SS and FF in func and shift{matched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
