#!/usr/bin/env python3
# ============================================================================
# partition_budgets.py
# Bank partition budgets and clock latency table
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from doc_tables import paragraph, table_text

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
BUDGET_COLUMNS = ("Group", "Direction", "Bits", "Cycle", "Outside", "Inside", "Outside min", "Pin plan")
MEASURED_COLUMNS = ("SS setup", "SS hold", "FF setup", "FF hold", "Pin SS", "Pin FF")


class BudgetError(Exception):
    pass


# ----------------------------------------------------------------------------
# Budgets from the SDC
# ----------------------------------------------------------------------------

def picoseconds(value):
    return f"{value:.1f}".rstrip("0").rstrip(".")


def port_names(text):
    match = re.search(r"\[get_ports \{([^}]*)\}\]", text)
    if not match:
        raise BudgetError(f"no port list in: {text.strip()}")
    return match.group(1).split()


def read_constraints(path):
    period = None
    delays = {}
    held = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            if words[0] == "create_clock" and "[get_ports {clk}]" in line:
                period = float(words[words.index("-period") + 1])

            elif words[0] in ("set_input_delay", "set_output_delay"):
                value = float(words[1])
                sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
                for port in port_names(line):
                    for side in sides:
                        entry = delays.setdefault(port, {})
                        # A rise and a fall figure keep the worst of the two
                        if side not in entry:
                            entry[side] = value
                        elif side == "max":
                            entry[side] = max(entry[side], value)
                        else:
                            entry[side] = min(entry[side], value)

            elif words[0] == "set_case_analysis":
                for port in port_names(line):
                    held[port] = words[1]

    if period is None:
        raise BudgetError(f"{path} creates no clock on port clk")
    return period, delays, held


def read_groups(path):
    groups = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) < 3:
                raise BudgetError(f"unparsed line in {path}: {line.strip()}")
            name, direction, members = words[0], words[1], [word.strip("{}") for word in words[2:]]
            groups[name] = (direction, members)
    if not groups:
        raise BudgetError(f"{path} lists no port groups")
    return groups


def mode_budgets(mode, sdc, netlist, work):
    environment = dict(os.environ, BUDGET_NETLIST=netlist, BUDGET_SDC=sdc, BUDGET_MODE=mode, BUDGET_OUT=work)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bank_port_delays.tcl")
    run = subprocess.run(["sta", "-no_splash", "-exit", script], env=environment,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0 or f"BUDGETS: {mode} constraints written" not in run.stdout:
        tail = "\n".join(run.stdout.splitlines()[-10:])
        raise BudgetError(f"reading {sdc} in {mode} mode failed:\n{tail}")

    period, delays, held = read_constraints(os.path.join(work, f"occ_bank_{mode}.sdc"))
    groups = read_groups(os.path.join(work, f"occ_bank_{mode}_groups.txt"))

    rows = {}
    for group, (direction, members) in groups.items():
        figures = set()
        for port in members:
            if port in held:
                figures.add(("held", held[port]))
            elif "max" in delays.get(port, {}) and "min" in delays[port]:
                figures.add(("delay", delays[port]["max"], delays[port]["min"]))
            else:
                raise BudgetError(f"{mode} mode: no budget for port {port} in {sdc}")
        if len(figures) != 1:
            raise BudgetError(f"{mode} mode: ports of group {group} have different budgets: {sorted(figures)}")
        figure = figures.pop()

        row = {
            "Group": group,
            "Direction": "in" if direction == "input" else "out",
            "Bits": str(len(members)),
            "Cycle": picoseconds(period),
        }
        if figure[0] == "held":
            row.update({"Outside": f"held at {figure[1]}", "Inside": "", "Outside min": ""})
        else:
            row.update({
                "Outside": picoseconds(figure[1]),
                "Inside": picoseconds(period - figure[1]),
                "Outside min": picoseconds(figure[2]),
            })
        rows[group] = row
    return rows


def planned_pin_latency(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^[0-9.]+ Clock latency plan\n-+\n(.*?)\n[0-9.]+ [A-Z][^\n]*\n[-=]+\n", text, re.S | re.M)
    if not section:
        raise BudgetError(f"{path} has no section Clock latency plan")
    rows = re.findall(r"^partition clock pin\s+([0-9.]+)\s*$", section.group(1), re.M)
    if len(rows) != 1:
        raise BudgetError(f"{path}: the clock latency plan gives no single partition clock pin target")
    return rows[0]


def budget_tables(arguments, work):
    latency = planned_pin_latency(arguments.specification)
    tables = {}
    for mode in MODES:
        rows = mode_budgets(mode, arguments.sdc, arguments.netlist, work)
        for row in rows.values():
            row["Pin plan"] = latency
        tables[mode] = rows
    return tables


# ----------------------------------------------------------------------------
# Measured figures from the flat reports
# ----------------------------------------------------------------------------

def read_flat_report(path, corner, mode):
    if not os.path.exists(path):
        raise BudgetError(f"missing flat report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()

    if not lines or lines[0].split()[-2:] != [corner, mode]:
        raise BudgetError(f"{path} is not a {corner} {mode} report")

    heads = [index for index, line in enumerate(lines) if line.startswith("bank boundary ")]
    if len(heads) != 1:
        raise BudgetError(f"{path} has no bank boundary section")
    sources = re.match(r"bank boundary\s+top (\S+), bank (\S+)$", lines[heads[0]])
    if not sources or heads[0] + 1 >= len(lines) or not lines[heads[0] + 1].startswith("port group"):
        raise BudgetError(f"{path}: unparsed bank boundary heading")

    groups = {}
    index = heads[0] + 2
    while index < len(lines) and lines[index].strip():
        match = re.match(r"(\S+)\s+(input|output)\s+(\d+)\s+(-?[0-9.]+|untimed)\s+(-?[0-9.]+|untimed)$", lines[index])
        if not match:
            raise BudgetError(f"{path}: unparsed line: {lines[index]}")
        group, direction, pins, setup, hold = match.groups()
        groups[group] = (direction, int(pins), setup, hold)
        index += 1
    if not groups:
        raise BudgetError(f"{path}: the bank boundary section is empty")

    index += 1
    if index >= len(lines) or not lines[index].startswith("bank clock pin"):
        raise BudgetError(f"{path} has no bank clock pin section")
    arrivals = []
    index += 1
    while index < len(lines) and lines[index].strip():
        match = re.match(r"(\S+/clk)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$", lines[index])
        if not match:
            raise BudgetError(f"{path}: unparsed line: {lines[index]}")
        arrivals.append(float(match.group(3)))
        index += 1
    if len(arrivals) != 4:
        raise BudgetError(f"{path} gives {len(arrivals)} bank clock pins, expected 4")

    return sources.groups(), groups, arrivals


def add_measured(tables, flat):
    sources = set()
    for mode, rows in tables.items():
        for corner in CORNERS:
            path = os.path.join(flat, f"{corner}_{mode}.rpt")
            pair, groups, arrivals = read_flat_report(path, corner, mode)
            sources.add(pair)

            if set(groups) != set(rows):
                raise BudgetError(f"{path}: port groups {sorted(set(groups) ^ set(rows))} are not in both the report and the SDC")
            for group, (direction, pins, setup, hold) in groups.items():
                row = rows[group]
                if direction != {"in": "input", "out": "output"}[row["Direction"]]:
                    raise BudgetError(f"{path}: group {group} is {direction} in the report")
                if pins != 4 * int(row["Bits"]):
                    raise BudgetError(f"{path}: group {group} has {pins} pins, expected {4 * int(row['Bits'])}")
                row[f"{corner} setup"] = setup
                row[f"{corner} hold"] = hold
                row[f"Pin {corner}"] = f"{min(arrivals):.1f} to {max(arrivals):.1f}"

    if len(sources) != 1:
        raise BudgetError(f"the flat reports come from different runs: {sorted(sources)}")
    return sources.pop()


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def document(tables, arguments, pair):
    top, bank = pair
    reports = ", ".join(f"{corner}_{mode}.rpt" for mode in MODES for corner in CORNERS)
    latency = next(iter(tables["func"].values()))["Pin plan"]
    title = "Puttalam-OCC Partition Budgets"

    sources = paragraph(f"""Generated by scripts/partition_budgets.py from {arguments.sdc},
        {arguments.specification} and the flat timing reports {reports} in {arguments.flat}.
        Regenerate it rather than edit it.""", ".. ")
    budgets = paragraph(f"""Every signal port of occ_bank is budgeted in its SDC as an external
        delay, counted from the mean clock arrival at the bank's registers. The budget outside
        is the top's share of the cycle and the rest is left inside the bank. The port groups
        gather the valid and payload bits of one interface, each result port on its own. The
        clock pin is not a budgeted port. The plan places each partition clock pin at {latency}
        ps at the slow corner (Puttalam-OCC Specification, section 7.2).""")
    measured = paragraph(f"""The measured figures come from flat timing of occ_top with all
        four bank copies and extracted parasitics at SS and FF (scripts/flat_timing.tcl). The
        slacks are the worst of the paths that cross the bank boundary through the group in
        any copy. The pin arrivals are the late clock arrival at the four partition clock
        pins. The top was read from {top} and the bank from {bank}.""")

    text = f"""\
.. ============================================================================
.. partition_budgets.rst
.. Bank partition port budgets and clock latency
.. ============================================================================

{sources}

{"=" * len(title)}
{title}
{"=" * len(title)}

1 Budgets
=========

{budgets}

{measured}
"""
    if arguments.note:
        text += "\n" + paragraph(arguments.note) + "\n"

    sections = {
        "func": ("2 Functional mode",
                 "The budgets and measured figures in func mode are given in the table below, in ps."),
        "shift": ("3 Shift mode",
                  """Flat timing in shift mode holds scan_en at its loads but leaves the enable
                  pins of the clock gates free, so scan_en has timed paths there although the
                  bank's SDC holds it at 1. The budgets and measured figures in shift mode are
                  given in the table below, in ps."""),
    }
    for mode in MODES:
        heading, sentence = sections[mode]
        rows = list(tables[mode].values())
        table = table_text(BUDGET_COLUMNS + MEASURED_COLUMNS, rows)
        text += f"\n{heading}\n{'=' * len(heading)}\n\n{paragraph(sentence)}\n\n{table}\n"
    return text


def committed_tables(path):
    if not os.path.exists(path):
        raise BudgetError(f"missing {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()

    tables = {}
    mode = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if line in ("2 Functional mode", "3 Shift mode"):
            mode = "func" if line.startswith("2") else "shift"
        if mode and re.fullmatch(r"=+( +=+)+", line):
            spans = [match.span() for match in re.finditer(r"=+", line)]
            spans[-1] = (spans[-1][0], None)

            def cells(text):
                return [text[start:end].strip() for start, end in spans]

            columns = cells(lines[index + 1])
            rows = {}
            index += 3
            while index < len(lines) and lines[index] != line:
                row = dict(zip(columns, cells(lines[index])))
                rows[row["Group"]] = row
                index += 1
            tables[mode] = rows
            mode = None
        index += 1

    for mode in MODES:
        if mode not in tables:
            raise BudgetError(f"{path} has no {mode} mode table")
    return tables


def compare(committed, regenerated, path):
    differences = []
    for mode in MODES:
        old, new = committed[mode], regenerated[mode]
        for group in sorted(set(old) ^ set(new)):
            differences.append(f"{mode} group {group} is in only one of {path} and the SDC")
        for group in sorted(set(old) & set(new)):
            for column in BUDGET_COLUMNS:
                if old[group].get(column) != new[group][column]:
                    differences.append(f"{mode} {group} {column}: {path} says '{old[group].get(column)}', "
                                       f"the SDC and plan give '{new[group][column]}'")
    return differences


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write or check the bank partition budget table.")
    parser.add_argument("--sdc", default="constraints/occ_bank.sdc")
    parser.add_argument("--netlist", required=True, help="bank netlist the SDC is read on")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--flat", help="folder of the flat timing reports")
    parser.add_argument("--output", default="doc/partition_budgets.rst")
    parser.add_argument("--note", help="paragraph added below the sources")
    parser.add_argument("--check", action="store_true", help="compare the budget columns with --output")
    arguments = parser.parse_args()

    try:
        with tempfile.TemporaryDirectory() as work:
            tables = budget_tables(arguments, work)

        if arguments.check:
            differences = compare(committed_tables(arguments.output), tables, arguments.output)
            for difference in differences:
                print(f"BUDGETS FAIL: {difference}")
            if differences:
                return 1
            print(f"BUDGETS PASS: {arguments.output} matches {arguments.sdc} in both modes")
            return 0

        if not arguments.flat:
            raise BudgetError("--flat is needed to write the table")
        pair = add_measured(tables, arguments.flat)
        with open(arguments.output, "w") as handle:
            handle.write(document(tables, arguments, pair))
        print(f"BUDGETS: wrote {arguments.output}")
        return 0

    except (BudgetError, OSError) as error:
        print(f"BUDGETS FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
