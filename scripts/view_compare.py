#!/usr/bin/env python3
# ============================================================================
# view_compare.py
# Bank Liberty views against flat timing
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
from doc_tables import paragraph, table_text

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
RUNS = tuple((corner, mode) for mode in MODES for corner in CORNERS)
VIEWS = {"SS": "slow", "FF": "fast"}
NUMBER = r"-?\d+(?:\.\d+)?"
SLACK = rf"{NUMBER}|untimed|held"


class CompareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def report_blocks(path, corner, mode):
    if not os.path.exists(path):
        raise CompareError(f"missing report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()

    heading = re.fullmatch(r"corner, mode\s+(\S+) (\S+)", lines[0]) if lines else None
    if not heading or heading.groups() != (corner, mode):
        raise CompareError(f"{path} is not a {corner} {mode} report")

    blocks = []
    block = []
    for line in lines + [""]:
        if line.strip():
            block.append(line)
        elif block:
            blocks.append(block)
            block = []
    return blocks


def parse_rows(block, start, pattern, path):
    rows = []
    for line in block[start:]:
        match = re.fullmatch(pattern, line)
        if not match:
            raise CompareError(f"{path}: unparsed line: {line}")
        rows.append(match.groups())
    if not rows:
        raise CompareError(f"{path}: the section '{block[0].split('  ')[0]}' is empty")
    return rows


def boundary_section(block, path):
    sources = re.fullmatch(r"bank boundary\s+top (\S+), bank (\S+)", block[0])
    if not sources or len(block) < 2 or not re.fullmatch(r"port group\s+direction\s+pins\s+setup ps\s+hold ps", block[1]):
        raise CompareError(f"{path}: unparsed bank boundary heading")
    groups = {}
    for group, direction, pins, setup, hold in parse_rows(
            block, 2, rf"(\S+)\s+(input|output)\s+(\d+)\s+({SLACK})\s+({SLACK})", path):
        if group in groups:
            raise CompareError(f"{path} lists port group {group} twice")
        groups[group] = {"direction": direction, "pins": int(pins), "setup": setup, "hold": hold}
    return sources.groups(), groups


def clock_section(block, path):
    return {pin: (early, late) for pin, early, late in
            parse_rows(block, 1, rf"(u_bank\d+/clk)\s+({NUMBER})\s+({NUMBER})", path)}


def read_flat_report(path, corner, mode):
    sections = {}
    for block in report_blocks(path, corner, mode):
        if block[0].startswith("bank boundary "):
            sections["boundary"] = boundary_section(block, path)
        elif re.fullmatch(r"bank clock pin\s+early ps\s+late ps", block[0]):
            sections["clock"] = clock_section(block, path)
    for name in ("boundary", "clock"):
        if name not in sections:
            raise CompareError(f"{path} has no bank {name} section")
    sources, groups = sections["boundary"]
    return {"sources": sources, "groups": groups, "clock": sections["clock"]}


def read_session(path, corner, mode, model):
    blocks = report_blocks(path, corner, mode)
    header = blocks[0]
    if len(header) != 2 or not re.fullmatch(rf"bank model\s+{model}", header[1]):
        raise CompareError(f"{path} is not a {model} session report")

    report = {}
    verdict = None
    for block in blocks[1:]:
        first = block[0]
        if first.startswith("bank boundary "):
            report["sources"], report["groups"] = boundary_section(block, path)
        elif re.fullmatch(r"bank clock pin\s+early ps\s+late ps", first):
            report["clock"] = clock_section(block, path)
        elif re.fullmatch(r"clock to output\s+pins\s+late ps\s+early ps\s+latest pin", first):
            report["arcs"] = {}
            for row in parse_rows(block, 1, rf"(\S+)\s+(\d+)\s+(?:held\s+held|({NUMBER})\s+({NUMBER})\s+(\S+))", path):
                group, pins, late, early, pin = row
                report["arcs"][group] = {"pins": int(pins), "late": late, "early": early, "pin": pin}
        elif re.fullmatch(r"input transition\s+pins\s+max ps\s+slowest pin", first):
            report["slews"] = {}
            for group, pins, slew, pin in parse_rows(block, 1, rf"(\S+)\s+(\d+)\s+(?:held|({NUMBER})\s+(\S+))", path):
                report["slews"][group] = {"pins": int(pins), "slew": slew, "pin": pin}
        elif first.startswith("VIEW "):
            verdict = "; ".join(block)
        else:
            raise CompareError(f"{path}: unparsed line: {first}")

    for name in ("sources", "clock", "arcs", "slews"):
        if name not in report:
            raise CompareError(f"{path} has no {name} section")
    if verdict != "VIEW DONE":
        raise CompareError(f"{path} ends in '{verdict}', not VIEW DONE")
    return report


# ----------------------------------------------------------------------------
# Consistency of the runs
# ----------------------------------------------------------------------------

def digest(path):
    if not os.path.exists(path):
        raise CompareError(f"missing {path}")
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def check_runs(arguments, flat, views, sessions):
    for (corner, mode), report in flat.items():
        top, bank = report["sources"]
        if (os.path.basename(top), os.path.basename(bank)) != (arguments.top_run, arguments.bank_run):
            raise CompareError(f"the flat run {arguments.flat_run} at {corner} {mode} read {top} and {bank}, "
                               f"not {arguments.top_run} and {arguments.bank_run}")

    for (corner, mode), session in sessions.items():
        top, bank = session["sources"]
        if (os.path.basename(top), os.path.basename(bank)) != (arguments.top_run, arguments.bank_run):
            raise CompareError(f"the flat session at {corner} {mode} read {top} and {bank}")
        view_top, view_lib = views[(corner, mode)]["sources"]
        if view_top != top:
            raise CompareError(f"the view session at {corner} {mode} read the top from {view_top}, "
                               f"the flat session from {top}")
        if os.path.basename(view_lib) != f"occ_bank_{VIEWS[corner]}.lib":
            raise CompareError(f"the view session at {corner} read {view_lib}, not the {VIEWS[corner]} view")

        # A view written from another bank layout would compare two designs
        netlist = os.path.join(os.path.dirname(view_lib), "occ_bank.v")
        if digest(netlist) != digest(os.path.join(bank, "layout", "final.v")):
            raise CompareError(f"{netlist} is not the netlist of {arguments.bank_run}")

    # The flat session must reproduce the flat run before its arcs are used
    for run in RUNS:
        old, new = flat[run], sessions[run]
        if set(old["groups"]) != set(new["groups"]):
            raise CompareError(f"{' '.join(run)}: the flat run and the flat session have different port groups")
        for group, row in old["groups"].items():
            for field in ("direction", "pins", "setup", "hold"):
                before, after = row[field], new["groups"][group][field]
                if before != after and not (before == "untimed" and after == "held"):
                    raise CompareError(f"{' '.join(run)} {group} {field}: the flat run reads {before}, "
                                       f"the flat session {after}")
        if old["clock"] != new["clock"]:
            raise CompareError(f"{' '.join(run)}: the bank clock pins differ between the flat run and the flat session")

    for run in RUNS:
        view, session = views[run], sessions[run]
        for group, row in session["groups"].items():
            other = view["groups"].get(group)
            if not other or (other["direction"], other["pins"]) != (row["direction"], row["pins"]):
                raise CompareError(f"{' '.join(run)}: port group {group} differs between the view and the flat session")
        if set(view["groups"]) != set(session["groups"]):
            raise CompareError(f"{' '.join(run)}: the view session has port groups the flat session lacks")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def figure(text):
    return None if text in ("untimed", "held", None) else float(text)


def difference(view, flat):
    view, flat = figure(view), figure(flat)
    if view is None or flat is None:
        return None
    return view - flat


def signed(value):
    return "" if value is None else f"{value:+.1f}"


def slack_rows(view, session):
    rows = []
    for group in sorted(session["groups"]):
        flat_row, view_row = session["groups"][group], view["groups"][group]
        row = {
            "Group": group,
            "Direction": "in" if flat_row["direction"] == "input" else "out",
            "Pins": str(flat_row["pins"]),
            "Setup view": view_row["setup"],
            "Setup flat": flat_row["setup"],
            "Setup diff": signed(difference(view_row["setup"], flat_row["setup"])),
            "Hold view": view_row["hold"],
            "Hold flat": flat_row["hold"],
            "Hold diff": signed(difference(view_row["hold"], flat_row["hold"])),
            "Input slew": "",
        }
        slew = session["slews"].get(group)
        if slew and slew["slew"]:
            row["Input slew"] = slew["slew"]
        rows.append(row)
    return rows


def arc_rows(views, sessions):
    rows = []
    for corner, mode in RUNS:
        view, session = views[(corner, mode)], sessions[(corner, mode)]
        for group in sorted(session["arcs"]):
            flat_arc, view_arc = session["arcs"][group], view["arcs"][group]
            rows.append({
                "Run": f"{corner} {mode}",
                "Group": group,
                "Late view": view_arc["late"] or "held",
                "Late flat": flat_arc["late"] or "held",
                "Late diff": signed(difference(view_arc["late"], flat_arc["late"])),
                "Early view": view_arc["early"] or "held",
                "Early flat": flat_arc["early"] or "held",
                "Early diff": signed(difference(view_arc["early"], flat_arc["early"])),
                "Latest pin": flat_arc["pin"] or "",
            })
    return rows


def worst(view_rows, flat_rows, key, pick):
    # Only groups that both sessions time are compared, so that a group the
    # view cannot time never stands against a flat figure.
    groups = [group for group in flat_rows
              if figure(flat_rows[group][key]) is not None and figure(view_rows[group][key]) is not None]
    view = pick((figure(view_rows[group][key]), group) for group in groups)
    flat = pick((figure(flat_rows[group][key]), group) for group in groups)
    return view, flat


def summary_rows(views, sessions):
    rows = []
    for corner, mode in RUNS:
        view, session = views[(corner, mode)], sessions[(corner, mode)]
        for label, section, key, pick in (("setup slack", "groups", "setup", min),
                                          ("hold slack", "groups", "hold", min),
                                          ("clock to output, late", "arcs", "late", max),
                                          ("clock to output, early", "arcs", "early", min)):
            (view_value, view_group), (flat_value, flat_group) = worst(view[section], session[section], key, pick)
            rows.append({
                "Run": f"{corner} {mode}",
                "Figure": label,
                "View": f"{view_value:.1f}",
                "View group": view_group,
                "Flat": f"{flat_value:.1f}",
                "Flat group": flat_group,
                "Difference": f"{view_value - flat_value:+.1f}",
            })
    return rows


def missed_failures(rows):
    missed = {}
    for row in rows:
        for check in ("Setup", "Hold"):
            view, flat = figure(row[f"{check} view"]), figure(row[f"{check} flat"])
            if view is not None and flat is not None and view >= 0 > flat:
                missed.setdefault((row["Group"], check.lower()), []).append(row["Run"])
    return [f"{check} of {group} at {' and '.join(runs)}" for (group, check), runs in sorted(missed.items())]


def extreme_difference(rows, key, pick):
    found = [(float(row[key]), row) for row in rows if row[key]]
    return pick(found, key=lambda item: item[0])


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def prose(text):
    # paragraph() can break a line after a hyphen, which reST reads as a space
    return paragraph(text.replace("-", "\u2011")).replace("\u2011", "-")


def short_path(path):
    build = os.path.realpath("build")
    real = os.path.realpath(path)
    if os.path.isdir(build) and real.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(real, build))
    return path


def document(arguments, views, sessions):
    title = "Puttalam-OCC Bank View Accuracy"
    slack_tables = {run: slack_rows(views[run], sessions[run]) for run in RUNS}
    all_slack_rows = [dict(row, Run=" ".join(run)) for run, rows in slack_tables.items() for row in rows]
    inputs = [row for row in all_slack_rows if row["Direction"] == "in"]
    outputs = [row for row in all_slack_rows if row["Direction"] == "out"]
    arcs = arc_rows(views, sessions)

    setup_gap, setup_row = extreme_difference(inputs, "Setup diff", max)
    hold_low = extreme_difference(inputs, "Hold diff", min)[0]
    hold_high = extreme_difference(inputs, "Hold diff", max)[0]
    hold_gap, hold_row = extreme_difference(outputs, "Hold diff", max)
    flat_hold, flat_hold_row = min(((figure(row["Hold flat"]), row) for row in outputs
                                    if figure(row["Hold flat"]) is not None), key=lambda item: item[0])
    late_spread = max(abs(float(row["Late diff"])) for row in arcs if row["Late diff"])
    early_gap, early_row = extreme_difference(arcs, "Early diff", max)
    slowest, slowest_row = max(((float(row["Input slew"]), row) for row in inputs if row["Input slew"]),
                               key=lambda item: item[0])
    clock_gap = max(abs(float(sessions[run]["clock"][pin][1]) - float(views[run]["clock"][pin][1]))
                    for run in RUNS for pin in sessions[run]["clock"])
    view_only_held = {(row["Group"], row["Run"].split()[1]) for row in all_slack_rows
                      if row["Setup view"] == "held" and row["Setup flat"] != "held"}

    def where(row):
        return f"{row['Group']}, {row['Run']}"

    generated = paragraph(f"""Generated by scripts/view_compare.py from the view and flat session
        reports in {short_path(arguments.view)} and the flat timing reports in
        {short_path(arguments.flat)}. Regenerate it rather than edit it.""", ".. ")

    design = prose("""occ_top contains four copies of the bank partition occ_bank. The bank
        is handed off with a Liberty view for each corner (Puttalam-OCC Integration Notes, section
        5), in which the whole partition is one cell with a clock-to-output arc for every output,
        a setup and a hold check for every input, and its clock tree as one insertion delay.
        Sign-off times occ_top with every bank copy as its view, the slow view (occ_bank_slow) at
        SS and the fast view (occ_bank_fast) at FF, and never sets a view against the bank's own
        netlist. Flat timing reads the netlists and parasitics of both levels instead. This
        document compares the two at the bank boundary.""")
    sources = prose(f"""The flat figures come from the flat run {arguments.flat_run}, which
        read the top from sign-off run {arguments.top_run} and the bank from sign-off run
        {arguments.bank_run}. The view figures come from the same top netlist and parasitics, with
        each bank copy linked to its view as in sign-off, and no bank netlist or bank parasitics
        read. The views were written from the netlist of {arguments.bank_run}. Both sessions use
        the SDC of occ_top with propagated clocks and 5% OCV, and shift mode holds scan_en as
        flat timing does.""")
    method = prose("""A slack is the worst over the paths through the group's pins in any of
        the four copies, and every difference is the view's figure less the flat figure. A
        positive difference in slack means that the view is optimistic. A late arc that is longer
        in the view is pessimistic for setup, and an early arc that is longer in the view is
        optimistic for hold. The clock-to-output of a pin is its data arrival less the clock
        arrival at the clk pin of its own copy, late against late and early against early. A
        partition pin of the flat netlist is hierarchical and has no timing vertex, so the flat
        session reads the clock arrival at the cells behind the clk pin and the data arrival at
        the cell that drives the output. The wire from that cell to the pin is therefore left out
        of the flat figure. Before its arrivals are used, the flat session must reproduce every
        boundary slack and clock arrival of the flat run. A group that the mode holds at a
        constant reads held.""")

    summary = prose("""The worst figure of each kind over the port groups that both sessions
        time is given in the table below, in ps. The worst view figure and the worst flat figure
        can fall in different groups.""")
    missed = missed_failures(all_slack_rows)
    if missed:
        missed_text = prose("These checks pass with the views but fail flat:") + "\n\n"
        missed_text += "\n".join(f"* {item}" for item in missed)
    else:
        missed_text = prose("No check passes with the views that fails flat.")

    def slack_sentence(corner, mode):
        return prose(f"""The worst setup and hold slack of each port group at {corner} in
            {mode} mode is given in the table below, in ps, with the slowest transition at the
            group's input pins.""")

    arcs_text = prose(f"""The late and early clock-to-output of each output group is given in
        the table below, in ps, with the pin of the latest flat arc. The view's late arcs are
        within {late_spread:.1f} ps of flat.""")

    inputs_text = f"""Input checks. The view's setup and hold checks are scalars, written with an
        ideal edge at every input, so the delay that a slow edge adds to the bank's input cells
        is missing from them. The slowest edge at a bank pin is {slowest:.1f} ps
        ({where(slowest_row)})."""
    if setup_gap > 0:
        inputs_text += f""" The view's setup slack at the inputs is up to {setup_gap:.1f} ps
            optimistic ({where(setup_row)}), so a path that meets setup with the views can fail
            flat."""
    else:
        inputs_text += " The view's setup slack at the inputs is never optimistic."
    inputs_text += f""" The difference in hold slack at the inputs lies between {hold_low:+.1f} ps
        and {hold_high:+.1f} ps."""

    outputs_text = """Output arcs. The view gives each output arc one table, which the top
        derates early and late. The flat session follows the earliest path inside the bank
        instead."""
    if early_gap > 0:
        outputs_text += f""" The view's early arcs are up to {early_gap:.1f} ps later than flat
            ({where(early_row)})."""
    if hold_gap > 0:
        outputs_text += f""" Its hold slack at the outputs is up to {hold_gap:.1f} ps optimistic
            ({where(hold_row)})."""
    else:
        outputs_text += " Its hold slack at the outputs is never optimistic."
    outputs_text += f""" The worst flat hold slack at the outputs is {flat_hold:.1f} ps
        ({where(flat_hold_row)})."""

    limits = [
        inputs_text,
        outputs_text,
        f"""Clock pin. The views were written without a driving cell on the clock port, and their
        arcs depend on the output load alone, not on the clock edge at the pin. The late clock
        arrival at the view's clk pin is within {clock_gap:.1f} ps of the arrival at the cells
        behind the flat pin.""",
    ]
    if view_only_held:
        groups = " and ".join(sorted({group for group, mode in view_only_held}))
        modes = " and ".join(sorted({mode for group, mode in view_only_held}))
        limits.append(f"""Scan enable. The views were written in func mode with scan_en held, so
            they carry no check on it. Flat timing in shift mode times scan_en into the bank's
            clock gates, whereas the view session holds it at the bank pin. The group {groups} is
            therefore not timed with the views in {modes} mode.""")
    limits.append("""Only the slow and fast views are compared, at SS and FF. The typical view has
        no sign-off timing to compare with.""")

    text = f"""\
.. ============================================================================
.. view_boundary.rst
.. Bank Liberty views against flat timing
.. ============================================================================

{generated}

{"=" * len(title)}
{title}
{"=" * len(title)}

1 Bank views
============

{design}

{sources}

{method}
"""
    if arguments.note:
        text += "\n" + prose(arguments.note) + "\n"

    text += f"""
2 Summary
=========

{summary}

{table_text(("Run", "Figure", "View", "View group", "Flat", "Flat group", "Difference"), summary_rows(views, sessions))}

{missed_text}
"""

    columns = ("Group", "Direction", "Pins", "Setup view", "Setup flat", "Setup diff",
               "Hold view", "Hold flat", "Hold diff", "Input slew")
    for number, (mode, name) in enumerate((("func", "Functional mode"), ("shift", "Shift mode")), start=3):
        heading = f"{number} {name}"
        text += f"\n{heading}\n{'=' * len(heading)}\n"
        for index, corner in enumerate(CORNERS, start=1):
            subheading = f"{number}.{index} {corner}"
            text += (f"\n{subheading}\n{'-' * len(subheading)}\n\n{slack_sentence(corner, mode)}\n\n"
                     f"{table_text(columns, slack_tables[(corner, mode)])}\n")

    text += f"""
5 Clock-to-output arcs
======================

{arcs_text}

{table_text(("Run", "Group", "Late view", "Late flat", "Late diff", "Early view", "Early flat", "Early diff", "Latest pin"), arcs)}

6 Limits of the views
=====================

"""
    text += "\n\n".join(prose(item) for item in limits) + "\n"
    return text


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the bank's Liberty views with flat timing.")
    parser.add_argument("--view", required=True, help="folder of the view and flat session reports")
    parser.add_argument("--flat", required=True, help="folder of the flat timing reports")
    parser.add_argument("--flat-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--bank-run", required=True)
    parser.add_argument("--output", default="doc/view_boundary.rst")
    parser.add_argument("--note", help="paragraph added below the method")
    arguments = parser.parse_args()

    try:
        flat, views, sessions = {}, {}, {}
        for corner, mode in RUNS:
            flat[(corner, mode)] = read_flat_report(os.path.join(arguments.flat, f"{corner}_{mode}.rpt"), corner, mode)
            views[(corner, mode)] = read_session(os.path.join(arguments.view, f"view_{corner}_{mode}.rpt"), corner, mode, "view")
            sessions[(corner, mode)] = read_session(os.path.join(arguments.view, f"flat_{corner}_{mode}.rpt"), corner, mode, "flat")
        check_runs(arguments, flat, views, sessions)
        text = document(arguments, views, sessions)
        with open(arguments.output, "w") as handle:
            handle.write(text)

    except (CompareError, OSError) as error:
        print(f"VIEW COMPARE FAIL: {error}")
        return 1

    print(f"VIEW COMPARE: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
