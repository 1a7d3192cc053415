#!/usr/bin/env python3
import argparse
import math
import os
import sys
import textwrap

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
CLOCKS = ("core_clk", "adc_clk", "hclk")
GROUPS = (("unscheduled", "unscheduled flops"), ("port", "port registers"))
ENTRY_TEXTS = ("sinks", "path", "reason")
HEADER = ("format", "corner", "database", "schedule", "parasitics")
FIELDS = {"format": 2, "corner": 1, "database": 2, "schedule": 2, "parasitics": 2, "arrivals": 7,
          "sinks": 2, "path": 2, "reason": 2, "entry": 5, "end": 0}


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a number")
    return value


def count(text, where):
    if not text.isdigit() or int(text) == 0:
        raise InputError(f"{where}: '{text}' is not a count of sinks")
    return int(text)


# one corner's summary from scripts/clock_skew.tcl
def read_summary(path, corner):
    if not os.path.isfile(path):
        raise InputError(f"summary of the {corner} corner {path} is missing, run make clock-skew CORNER={corner}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    while lines and lines[-1] == "":
        lines.pop()
    summary = {"arrivals": {}, "entries": {}, "texts": {}}
    ended = False
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        if ended:
            raise InputError(f"{where}: unparsed line after end: '{line}'")
        fields = line.split("\t")
        record, values = fields[0], fields[1:]
        if record not in FIELDS or len(values) != FIELDS[record]:
            raise InputError(f"{where}: unparsed line '{line}'")
        if record in HEADER:
            if record in summary:
                raise InputError(f"{where}: {record} given twice")
            if record == "format" and values != ["clock_skew", "1"]:
                raise InputError(f"{where}: format {' '.join(values)} is not clock_skew 1")
            if record == "corner" and values[0] != corner:
                raise InputError(f"{where}: corner {values[0]} in the summary of the {corner} corner")
            if record == "parasitics" and values[0] not in ("spef", "placement"):
                raise InputError(f"{where}: unparsed line '{line}'")
            summary[record] = tuple(values)
        elif record == "arrivals":
            clock, group = values[0], values[1]
            if clock not in CLOCKS or group not in dict(GROUPS):
                raise InputError(f"{where}: unparsed line '{line}'")
            figures = [count(values[2], where)] + [number(value, where) for value in values[3:]]
            if (clock, group) in summary["arrivals"]:
                raise InputError(f"{where}: arrivals of {clock} {group} given twice")
            summary["arrivals"][(clock, group)] = figures
        elif record in ENTRY_TEXTS:
            key = (values[0], record)
            if key in summary["texts"] or not values[1].strip():
                raise InputError(f"{where}: {record} of entry {values[0]} given twice or empty")
            summary["texts"][key] = values[1]
        elif record == "entry":
            name, planned, achieved, sinks, verdict = values
            if name in summary["entries"]:
                raise InputError(f"{where}: entry {name} given twice")
            if verdict not in ("PASS", "FAIL"):
                raise InputError(f"{where}: verdict '{verdict}' is neither PASS nor FAIL")
            if achieved == "none" and verdict != "FAIL":
                raise InputError(f"{where}: entry {name} passes without an achieved offset")
            achieved = None if achieved == "none" else number(achieved, where)
            summary["entries"][name] = (number(planned, where), achieved, count(sinks, where), verdict)
        else:
            ended = True
    if not ended:
        raise InputError(f"{path}: no end line, the measurement did not finish")
    for record in HEADER:
        if record not in summary:
            raise InputError(f"{path}: no {record} line")
    for clock in CLOCKS:
        for group, _ in GROUPS:
            if (clock, group) not in summary["arrivals"]:
                raise InputError(f"{path}: no arrivals of {clock} {group}")
    if not summary["entries"]:
        raise InputError(f"{path}: no schedule entry")
    for name in summary["entries"]:
        for record in ENTRY_TEXTS:
            if (name, record) not in summary["texts"]:
                raise InputError(f"{path}: entry {name} has no {record} line")
    for name, _ in summary["texts"]:
        if name not in summary["entries"]:
            raise InputError(f"{path}: {name} has text lines but no entry line")
    return summary


def check_same_design(summaries):
    first_corner, first = next(iter(summaries.items()))
    for corner, summary in summaries.items():
        for record in ("database", "schedule"):
            if summary[record][1] != first[record][1]:
                raise InputError(f"{record} of the {corner} corner ({' '.join(summary[record])}) is not that of "
                                 f"the {first_corner} corner ({' '.join(first[record])})")
        if summary["parasitics"][0] != first["parasitics"][0]:
            raise InputError(f"parasitics of the {corner} and {first_corner} corners differ")
        if list(summary["entries"]) != list(first["entries"]) or summary["texts"] != first["texts"]:
            raise InputError(f"schedule entries of the {corner} and {first_corner} corners differ")
        for name, figures in summary["entries"].items():
            if figures[0] != first["entries"][name][0] or figures[2] != first["entries"][name][2]:
                raise InputError(f"entry {name} of the {corner} and {first_corner} corners differs")


def shown_path(path, build_dir):
    if build_dir and os.path.realpath(path).startswith(os.path.realpath(build_dir) + os.sep):
        return "build/" + os.path.relpath(os.path.realpath(path), os.path.realpath(build_dir))
    return os.path.basename(path)


def ps(value):
    text = f"{value:,.1f}"
    return "0.0" if text == "-0.0" else text


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines += textwrap.wrap(cell, 78, initial_indent="   * - " if index == 0 else "     - ",
                                   subsequent_indent="       ", break_on_hyphens=False, break_long_words=False)
    return lines + [""]


def document(summaries, run, commit, build_dir):
    first = summaries["slow"]
    database = shown_path(first["database"][0], build_dir)
    schedule = first["schedule"][0]
    if first["parasitics"][0] == "spef":
        parasitics = f"the extracted parasitics in ``{shown_path(first['parasitics'][1], build_dir)}``"
    else:
        parasitics = "parasitics estimated from placement"
    if run:
        source = f"run {run} at commit {commit}"
        measured = f"on ``{database}`` of run {run} (commit ``{commit}``)"
    else:
        source = f"{database}, which belongs to no recorded run"
        measured = f"on ``{database}``, which belongs to no recorded run,"

    lines = [
        f".. Generated by make skew-schedule, scripts/skew_schedule.py on the summaries of scripts/clock_skew.tcl, "
        f"from {source}. Do not edit.",
        "",
        "Skew schedule",
        "=============",
        "",
    ]
    lines += paragraph(
        f"The skew schedule (``{schedule}``) sets the ``core_clk`` arrival at the sinks of each entry to a planned "
        "offset from the mean arrival of the flops that have no entry, and the clock-tree stage realizes it. The "
        "achieved offset is the mean arrival of the entry's sinks less that of the unscheduled ``core_clk`` flops, "
        "and it must lie within 20 ps of the planned offset at SS, TT and FF.")
    lines += paragraph(
        f"The figures were measured by ``scripts/clock_skew.tcl`` in mode ``func`` {measured}"
        f" with {parasitics}. An arrival is the late arrival of the rising clock edge at a pin, in ps from the "
        "clock's port. The macros have typical-only timing views, which are used at every corner, so the "
        "achieved offsets are estimates.")
    lines += ["Entries", "-------", ""]
    rows = []
    for name in first["entries"]:
        sinks = ", ".join(f"``{sink}``" for sink in first["texts"][(name, "sinks")].split())
        rows.append([f"``{name}``", sinks, first["texts"][(name, "path")], first["texts"][(name, "reason")]])
    lines += table(["Entry", "Sinks", "Path", "Reason"], rows, [14, 36, 25, 25])

    lines += ["Achieved offsets", "----------------", ""]
    rows = []
    for name, figures in first["entries"].items():
        row = [f"``{name}``", f"{figures[0]:g}"]
        for corner, _ in CORNERS:
            _, achieved, _, verdict = summaries[corner]["entries"][name]
            shown = "not reached" if achieved is None else ps(achieved)
            row.append(f"{shown}, {'pass' if verdict == 'PASS' else 'fail'}")
        rows.append(row)
    lines += table(["Entry", "Planned (ps)"] + [f"{label} (ps)" for _, label in CORNERS], rows)

    lines += ["Clock arrivals", "--------------", ""]
    lines += paragraph(
        "Every ``adc_clk`` and ``hclk`` flop is unscheduled. Port registers are the flops that an input port "
        "reaches through logic alone or that reach an output port, and the distance of a port register from its "
        "clock's mean is counted from the mean of the clock's unscheduled flops. The "
        "spread is the latest arrival less the earliest.")
    rows = []
    for clock in CLOCKS:
        for group, group_name in GROUPS:
            for corner, label in CORNERS:
                figures = summaries[corner]["arrivals"][(clock, group)]
                rows.append([f"``{clock}``", group_name, label, f"{figures[0]:,}"] + [ps(value) for value in figures[1:]])
    lines += table(["Clock", "Registers", "Corner", "Count", "Mean (ps)", "Min (ps)", "Max (ps)", "Spread (ps)"],
                   rows)
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summaries", required=True, help="folder with clock_skew_CORNER.summary")
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    parser.add_argument("--build-dir", default="")
    arguments = parser.parse_args()
    try:
        if arguments.run and not arguments.commit:
            raise InputError(f"run {arguments.run} is given without its commit")
        summaries = {}
        for corner, _ in CORNERS:
            summaries[corner] = read_summary(os.path.join(arguments.summaries, f"clock_skew_{corner}.summary"),
                                             corner)
        check_same_design(summaries)
        text = document(summaries, arguments.run, arguments.commit, arguments.build_dir)
    except InputError as error:
        print(f"skew schedule: {error}", file=sys.stderr)
        return 1
    with open(arguments.output + ".new", "w") as handle:
        handle.write(text)
    os.replace(arguments.output + ".new", arguments.output)
    print(f"wrote {arguments.output} from the {', '.join(corner for corner, _ in CORNERS)} summaries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
