#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
ELECTRICAL = ("slew", "capacitance", "fanout")
HOLD_COUNTS = {"shift_hold": 1, "changed": 1, "kept": 1}
SETUP_COUNTS = {"changed": 1, "routed": 1, "markers": 1, "kept": 1, "buffer_moves": 1}
NO_ACCESS = re.compile(r"^\[ERROR DRT-1231\] Pin ((\S+)/[^/\s]+) does not have access point", re.M)
TOOL_ERROR = re.compile(r"^\[ERROR ([A-Z]+-\d+)\].*$", re.M)
# OpenROAD's stop on a net whose global route misses one of its pins
BUFFERED_TREE = "RSZ-0074"


class ReportError(Exception):
    pass


# A repair session that OpenROAD stopped with an error of its own, after the
# retries that the round allows for it.
class RepairFailed(Exception):
    def __init__(self, session, log, error, buffer_moves):
        super().__init__(f"the {session} session ended with {error}, see {log}")
        self.session, self.log, self.error, self.buffer_moves = session, log, error, buffer_moves


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


def count(text, where):
    if not text.isdigit():
        raise ReportError(f"{where}: '{text}' is not a count")
    return int(text)


def read_records(path, shapes, what):
    if not os.path.isfile(path):
        raise ReportError(f"{what} {path} is missing")
    with open(path) as handle:
        lines = handle.read().split("\n")
    while lines and lines[-1] == "":
        lines.pop()
    records = {}
    ended = False
    for number_of_line, line in enumerate(lines, 1):
        where = f"{path}:{number_of_line}"
        if ended:
            raise ReportError(f"{where}: unparsed line after end: '{line}'")
        fields = line.split("\t")
        record, values = fields[0], fields[1:]
        if record not in shapes or len(values) != shapes[record]:
            raise ReportError(f"{where}: unparsed line '{line}'")
        if record in records:
            raise ReportError(f"{where}: {record} given twice")
        if record == "end":
            ended = True
        records[record] = (values, where)
    if not ended:
        raise ReportError(f"{path}: no end line, the session did not finish")
    for record in shapes:
        if record not in records:
            raise ReportError(f"{path}: no {record} line")
    return records


# one session's figures from flow/eco_check.tcl
def read_check(path, mode, corner):
    shapes = {"format": 2, "mode": 1, "corner": 1, "database": 1, "parasitics": 2, "unannotated": 2, "setup": 3,
              "hold": 3, "slew": 2, "capacitance": 2, "fanout": 2, "end": 0}
    records = read_records(path, shapes, f"check report of {mode} at {corner}")
    values, where = records["format"]
    if values != ["eco_check", "1"]:
        raise ReportError(f"{where}: format {' '.join(values)} is not eco_check 1")
    for record, expected in (("mode", mode), ("corner", corner)):
        values, where = records[record]
        if values[0] != expected:
            raise ReportError(f"{where}: {record} {values[0]} in the report of {mode} at {corner}")
    values, where = records["parasitics"]
    if values[0] not in ("spef", "placement"):
        raise ReportError(f"{where}: parasitics '{values[0]}' are neither spef nor placement")
    check = {"database": records["database"][0][0], "parasitics": " ".join(values)}
    values, where = records["unannotated"]
    loaded, unloaded = count(values[0], where), count(values[1], where)
    if loaded and check["parasitics"].startswith("spef "):
        raise ReportError(f"{where}: {loaded} drivers with loads have no parasitics in the SPEF")
    check["unannotated"] = loaded
    for record in ("setup", "hold"):
        values, where = records[record]
        worst, total, endpoints = number(values[0], where), number(values[1], where), count(values[2], where)
        agree = worst <= 0 and total <= 0 if endpoints else worst >= 0 and total == 0
        if not agree:
            raise ReportError(f"{where}: worst slack {values[0]}, TNS {values[1]} and {values[2]} "
                              "violating endpoints disagree")
        check[record] = (worst, total, endpoints)
    for record in ELECTRICAL:
        values, where = records[record]
        pins = count(values[0], where)
        if record == "fanout" and values[1] == "unlimited":
            if pins:
                raise ReportError(f"{where}: fanout misses without a fanout limit")
            worst = None
        else:
            worst = number(values[1], where)
            agree = worst <= 0 if pins else worst >= 0
            if not agree:
                raise ReportError(f"{where}: worst slack {values[1]} and {values[0]} misses disagree")
        check[record] = (pins, worst)
    return check


def read_session(path, kind, shapes):
    records = read_records(path, dict(shapes, format=2, input=2, output=1, cells=2, end=0), f"{kind} session report")
    values, where = records["format"]
    if values != [f"eco_{kind}", "1"]:
        raise ReportError(f"{where}: format {' '.join(values)} is not eco_{kind} 1")
    figures = {"input": records["input"][0][0], "parasitics": records["input"][0][1],
               "output": records["output"][0][0], "path": path}
    values, where = records["cells"]
    figures["cells"] = (count(values[0], where), count(values[1], where))
    for record in shapes:
        values, where = records[record]
        figures[record] = count(values[0], where)
    return figures


# the round's repair from flow/eco.tcl (electrical and hold) and
# flow/eco_setup.tcl (setup and routing)
def read_repair(rounds_dir, index):
    hold = read_session(hold_path(rounds_dir, index), "hold", HOLD_COUNTS)
    setup = read_session(setup_path(rounds_dir, index), "setup", SETUP_COUNTS)
    if hold["shift_hold"] not in (0, 1):
        raise ReportError(f"{hold['path']}: shift_hold {hold['shift_hold']} is neither 0 nor 1")
    if setup["buffer_moves"] not in (0, 1):
        raise ReportError(f"{setup['path']}: buffer_moves {setup['buffer_moves']} is neither 0 nor 1")
    if (setup["input"], setup["parasitics"], setup["cells"][0]) != (hold["output"], hold["parasitics"], hold["cells"][1]):
        raise ReportError(f"{setup['path']}: the setup session did not start from the hold session's database, "
                          "parasitics and cells")
    return {"input": hold["input"], "parasitics": hold["parasitics"], "output": setup["output"],
            "cells_before": hold["cells"][0], "cells_hold": hold["cells"][1], "cells_after": setup["cells"][1],
            "shift_hold": hold["shift_hold"] == 1, "hold_changed": hold["changed"],
            "setup_changed": setup["changed"], "routed": setup["routed"], "markers": setup["markers"],
            "kept": setup["kept"], "buffer_moves": setup["buffer_moves"] == 1}


# a round whose repair stopped with a tool error, written by this script
def read_failed(path):
    shapes = {"format": 2, "session": 1, "buffer_moves": 1, "log": 1, "error": 1, "end": 0}
    records = read_records(path, shapes, "failed repair record")
    values, where = records["format"]
    if values != ["eco_failed", "1"]:
        raise ReportError(f"{where}: format {' '.join(values)} is not eco_failed 1")
    values, where = records["session"]
    if values[0] not in ("hold", "setup"):
        raise ReportError(f"{where}: session '{values[0]}' is neither hold nor setup")
    session = values[0]
    values, where = records["buffer_moves"]
    if values[0] not in (("0", "1") if session == "setup" else ("-",)):
        raise ReportError(f"{where}: buffer_moves '{values[0]}' in a {session} session")
    buffer_moves = values[0] == "1"
    values, where = records["error"]
    if not TOOL_ERROR.match(values[0]):
        raise ReportError(f"{where}: '{values[0]}' is not a tool error")
    return {"session": session, "buffer_moves": buffer_moves, "log": records["log"][0][0], "error": values[0]}


def write_failed(rounds_dir, index, failure):
    with open(failed_path(rounds_dir, index), "w") as handle:
        moves = "-" if failure.buffer_moves is None else str(int(failure.buffer_moves))
        for record in (("format", "eco_failed", "1"), ("session", failure.session), ("buffer_moves", moves),
                       ("log", failure.log),
                       ("error", failure.error.replace("\t", " ")), ("end",)):
            handle.write("\t".join(record) + "\n")


def check_path(rounds_dir, index, mode, corner):
    return os.path.join(rounds_dir, f"round_{index}", f"check_{mode}_{corner}.txt")


def hold_path(rounds_dir, index):
    return os.path.join(rounds_dir, f"round_{index}", "hold.txt")


def setup_path(rounds_dir, index):
    return os.path.join(rounds_dir, f"round_{index}", "setup.txt")


def failed_path(rounds_dir, index):
    return os.path.join(rounds_dir, f"round_{index}", "failed.txt")


def read_round(rounds_dir, index):
    figures = {"index": index, "repair": None, "checks": {}, "failed": None}
    if index > 0 and os.path.exists(failed_path(rounds_dir, index)):
        figures["failed"] = read_failed(failed_path(rounds_dir, index))
        if glob.glob(check_path(rounds_dir, index, "*", "*")):
            raise ReportError(f"round {index}: checks of a round whose repair failed")
        return figures
    if index > 0:
        figures["repair"] = read_repair(rounds_dir, index)
    if figures["repair"] is not None and unchanged(figures["repair"]):
        if glob.glob(check_path(rounds_dir, index, "*", "*")):
            raise ReportError(f"round {index}: checks of a round whose repair changed nothing")
        return figures
    for mode in MODES:
        for corner in CORNERS:
            figures["checks"][(mode, corner)] = read_check(check_path(rounds_dir, index, mode, corner), mode, corner)
    databases = {(check["database"], check["parasitics"]) for check in figures["checks"].values()}
    if len(databases) != 1:
        raise ReportError(f"round {index}: the checks read different databases or parasitics")
    figures["database"], figures["parasitics"] = databases.pop()
    if figures["repair"] is not None and figures["database"] != figures["repair"]["output"]:
        raise ReportError(f"round {index}: checks of {figures['database']}, but the repair wrote "
                          f"{figures['repair']['output']}")
    return figures


def unchanged(repair):
    return repair["cells_after"] == repair["cells_before"] and repair["routed"] == 0


def misses(figures):
    found = []
    for (mode, corner), check in figures["checks"].items():
        where = f"{mode} {CORNER_NAMES[corner]}"
        for record in ("setup", "hold"):
            worst, total, endpoints = check[record]
            if endpoints:
                found.append(f"{record} {where} {worst:.1f} ps at {plural(endpoints, 'endpoint')}, TNS {total:.1f} ps")
        for record in ELECTRICAL:
            pins, _ = check[record]
            if pins:
                found.append(f"{record} {where} at {plural(pins, 'pin')}")
    return found


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def signed(value):
    return f"{value:+.1f}".replace("-0.0", "+0.0")


def round_report(figures, limit):
    index = figures["index"]
    lines = []
    if figures["failed"] is not None:
        failed = figures["failed"]
        lines += [f"ECO round {index} of at most {limit}: repair on round {index - 1}'s parasitics", ""]
        repeated = ("" if failed["session"] == "hold" or failed["buffer_moves"] else
                    f", repeated without buffer insertion or removal after {BUFFERED_TREE},")
        lines += textwrap.wrap(f"The repair's {failed['session']} session{repeated} ended with a tool error and "
                               "wrote no database, so the round was not routed or checked. The database and checks "
                               f"of round {index - 1} stand.", 100)
        lines += ["", f"error               {failed['error']}", f"log                 {failed['log']}"]
        return "\n".join(lines) + "\n"
    if figures["repair"] is None:
        lines.append(f"ECO round {index}: the routed design, checks only")
    else:
        lines.append(f"ECO round {index} of at most {limit}: repair on round {index - 1}'s parasitics, "
                     "routing of the changed nets, extraction and checks")
        repair = figures["repair"]
        lines += [
            "",
            f"repair input        {repair['input']}",
            f"repair parasitics   {repair['parasitics']}",
            f"hold session        {repair['cells_hold'] - repair['cells_before']} cells added, "
            f"{repair['hold_changed']} nets changed, scan hold step {'yes' if repair['shift_hold'] else 'no'}",
            f"setup session       {repair['cells_after'] - repair['cells_hold']} cells added, "
            f"{repair['setup_changed']} nets changed"
            + ("" if repair["buffer_moves"] else f", without buffer insertion or removal after {BUFFERED_TREE}"),
            f"cells added         {repair['cells_after'] - repair['cells_before']} "
            f"({repair['cells_before']} to {repair['cells_after']}, without fill)",
            f"nets routed again   {repair['routed']}",
            f"router markers      {repair['markers']}",
            f"cells kept in place {repair['kept']} (after a pin without access)",
        ]
        if unchanged(repair):
            lines += ["", "The repair changed no cell and no net, so no checks were run; those of round "
                      f"{index - 1} stand."]
            return "\n".join(lines) + "\n"
    lines += [
        "",
        f"database            {figures['database']}",
        f"parasitics          {figures['parasitics']}",
        "",
        "Slack in ps, worst and total negative, with the number of violating endpoints. Electrical misses in",
        "pins, and drivers whose nets have no parasitics (no RC).",
        "",
        f"{'mode':<6} {'corner':<6} {'setup':>8} {'TNS':>9} {'ends':>5} {'hold':>8} {'TNS':>9} {'ends':>5} "
        f"{'slew':>5} {'cap':>5} {'fanout':>6} {'no RC':>6}",
    ]
    for mode in MODES:
        for corner in CORNERS:
            check = figures["checks"][(mode, corner)]
            lines.append(f"{mode:<6} {CORNER_NAMES[corner]:<6} "
                         f"{signed(check['setup'][0]):>8} {check['setup'][1]:>9.1f} {check['setup'][2]:>5} "
                         f"{signed(check['hold'][0]):>8} {check['hold'][1]:>9.1f} {check['hold'][2]:>5} "
                         f"{check['slew'][0]:>5} {check['capacitance'][0]:>5} {check['fanout'][0]:>6} "
                         f"{check['unannotated']:>6}")
    found = misses(figures)
    lines.append("")
    if found:
        lines.append("misses:")
        lines += [f"  {item}" for item in found]
    else:
        lines.append("Setup, hold, slew, capacitance and fanout are met at SS, TT and FF in both modes.")
    return "\n".join(lines) + "\n"


def error_code(failed):
    return TOOL_ERROR.match(failed["error"]).group(1)


def worst_of(figures, record):
    (mode, corner), check = min(figures["checks"].items(), key=lambda item: item[1][record][0])
    return f"{signed(check[record][0])} ({mode} {CORNER_NAMES[corner]})"


def summary(rounds, limit):
    lines = [
        "ECO rounds, generated by flow/eco_rounds.py",
        "",
        f"Round limit: {plural(limit, 'repair round')} (ECO_ROUNDS). Round 0 checks the routed design. Each later round",
        "repairs on the previous round's extracted parasitics, routes the changed nets again, and is checked",
        "on its own extraction at SS, TT and FF in both modes.",
        "",
        f"{'round':<6} {'cells':>6} {'nets':>6} {'markers':>7}  {'worst setup (ps)':<24} {'worst hold (ps)':<24} "
        f"{'slew':>5} {'cap':>5} {'fanout':>6}",
    ]
    for figures in rounds:
        repair = figures["repair"]
        if figures["failed"] is not None:
            lines.append(f"{figures['index']:<6} {'-':>6} {'-':>6} {'-':>7}  not checked, the "
                         f"{figures['failed']['session']} session ended with {error_code(figures['failed'])}")
            continue
        if repair is None:
            done = f"{'-':>6} {'-':>6} {'-':>7}"
        else:
            done = f"{repair['cells_after'] - repair['cells_before']:>6} {repair['routed']:>6} {repair['markers']:>7}"
        if not figures["checks"]:
            lines.append(f"{figures['index']:<6} {done}  not checked, the repair changed nothing")
            continue
        electrical = [sum(check[record][0] for check in figures["checks"].values()) for record in ELECTRICAL]
        lines.append(f"{figures['index']:<6} {done}  {worst_of(figures, 'setup'):<24} {worst_of(figures, 'hold'):<24} "
                     f"{electrical[0]:>5} {electrical[1]:>5} {electrical[2]:>6}")
    lines += ["", "Cells are those added by the round's repair and nets those routed again. Slew, capacitance and",
              "fanout count the pins over their limits, summed over the six checks.", ""]

    checked = [figures for figures in rounds if figures["checks"]]
    last = checked[-1]
    found = misses(last)
    final = rounds[-1]
    if final["failed"] is not None:
        if not found:
            raise ReportError(f"round {final['index']} repaired a round without misses")
        result = (f"Result: not met. Round {final['index']}'s {final['failed']['session']} session ended with a "
                  f"tool error ({final['failed']['error']}, see {final['failed']['log']}), so the rounds "
                  f"stopped with the misses of round {last['index']} left:")
    elif not found:
        result = (f"Result: met after round {last['index']}. Setup, hold, slew, capacitance and fanout pass at "
                  "SS, TT and FF in both modes on the round's own parasitics.")
    elif final["repair"] is not None and unchanged(final["repair"]):
        result = (f"Result: not met. Round {final['index']}'s repair changed no cell and no net, so the rounds "
                  f"stopped with the misses of round {last['index']} left:")
    elif final["index"] == limit:
        result = f"Result: not met. The round limit of {limit} was reached with these misses left in round {last['index']}:"
    else:
        raise ReportError(f"round {final['index']} misses its checks, but the rounds end before the limit of {limit}")
    lines += textwrap.wrap(result, 100)
    lines += [f"  {item}" for item in found]
    if final["repair"] is not None and final["repair"]["markers"]:
        lines.append(f"The last routing left {plural(final['repair']['markers'], 'router marker')}.")
    unannotated = max(check["unannotated"] for check in last["checks"].values())
    if unannotated:
        lines.append(f"In round {last['index']}, {plural(unannotated, 'driver')} had no parasitics and were timed "
                     "without wires.")
    lines.append(f"Stage output: the database of round {last['index']} ({last['database']}).")
    if found:
        lines.append("These misses do not stop the flow. Sign-off judges the result.")
    return "\n".join(lines) + "\n"


def write_reports(rounds_dir, out_dir, summary_file, limit):
    indices = sorted(int(name[len("round_"):]) for name in os.listdir(rounds_dir)
                     if name.startswith("round_") and name[len("round_"):].isdigit())
    if indices != list(range(len(indices))) or not indices:
        raise ReportError(f"{rounds_dir}: rounds {indices} are not numbered from 0 without a gap")
    rounds = []
    for index in indices:
        if rounds and rounds[-1]["failed"] is not None:
            raise ReportError(f"round {index} follows round {index - 1}, whose repair failed")
        figures = read_round(rounds_dir, index)
        with open(os.path.join(out_dir, f"round_{index}.txt"), "w") as handle:
            handle.write(round_report(figures, limit))
        rounds.append(figures)
    text = summary(rounds, limit)
    with open(summary_file, "w") as handle:
        handle.write(text)
    return rounds, text


def run(command, log, environment):
    print(f"{' '.join(command)} > {log}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if status:
        raise ReportError(f"{' '.join(command)} ended with status {status}, see {log}")


def run_together(jobs):
    started = []
    for command, log, environment in jobs:
        print(f"{' '.join(command)} > {log}", flush=True)
        handle = open(log, "w")
        started.append((command, log, handle, subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                                               env=environment)))
    failed = []
    for command, log, handle, process in started:
        if process.wait():
            failed.append(f"{' '.join(command)} ended with status {process.returncode}, see {log}")
        handle.close()
    if failed:
        raise ReportError("; ".join(failed))


def tool_errors(log):
    with open(log) as handle:
        return [match.group(0) for match in TOOL_ERROR.finditer(handle.read())]


# The router stops when one of a cell's pins has no access point beside its
# neighbours. The round's repair is then run again from its input with that
# cell and its row neighbours kept where they were routed, and with the
# pin's net stripped of its wires, since in run R17 keeping the cell alone
# gave the same stop on the same pin.
# OpenROAD's buffer insertion and buffer removal in the setup session stop
# with RSZ-0074 where they meet a net whose global route reaches only some
# of its pins. The session is then run again from the same hold database
# without either, which leaves sizing, threshold-voltage swaps and pin swaps.
# A session that still ends with a tool error raises RepairFailed, and the
# rounds end with the last checked round, whose misses the summary lists.
def repair_round(openroad, index, database, spef, held, repaired, shift_hold, rounds_dir, logs):
    kept = []
    stripped = os.environ.get("ECO_UNROUTE_PINS", "").split()
    retries = int(os.environ["ECO_ACCESS_RETRIES"])
    access_stops = 0
    buffer_moves = 1
    hold_done = False
    while True:
        if not hold_done:
            environment = dict(os.environ, ECO_INPUT_DB=database, ECO_INPUT_SPEF=spef, ECO_HOLD_DB=held,
                               ECO_SHIFT_HOLD=str(int(shift_hold)), ECO_FIGURES=hold_path(rounds_dir, index),
                               ECO_KEEP=" ".join(kept))
            log = os.path.join(logs, f"eco_round_{index}_hold.log")
            try:
                run(openroad + ["flow/eco.tcl"], log, environment)
            except ReportError:
                errors = tool_errors(log)
                if errors:
                    raise RepairFailed("hold", log, errors[0], None) from None
                raise
            read_session(hold_path(rounds_dir, index), "hold", HOLD_COUNTS)
            hold_done = True
        environment = dict(os.environ, ECO_HOLD_DB=held, ECO_INPUT_SPEF=spef, ECO_OUTPUT_DB=repaired,
                           ECO_FIGURES=setup_path(rounds_dir, index), ECO_KEEP=" ".join(kept),
                           ECO_UNROUTE=" ".join(stripped), ECO_SETUP_BUFFER_MOVES=str(buffer_moves))
        log = os.path.join(logs, f"eco_round_{index}_setup.log")
        try:
            run(openroad + ["flow/eco_setup.tcl"], log, environment)
            return
        except ReportError as error:
            stop = error
            errors = tool_errors(log)
            with open(log) as handle:
                pins = [pin for pin, name in NO_ACCESS.findall(handle.read()) if pin not in stripped]
        if pins and access_stops < retries:
            shutil.copyfile(log, os.path.join(logs, f"eco_round_{index}_setup_no_access_{access_stops}.log"))
            print(f"round {index}: no access point at {' '.join(pins)}, repeating the repair with "
                  "these cells and their row neighbours kept in place and these pins' nets unrouted", flush=True)
            access_stops += 1
            stripped += pins
            kept += [pin.rsplit("/", 1)[0] for pin in pins if pin.rsplit("/", 1)[0] not in kept]
            hold_done = False
        elif buffer_moves and any(line.startswith(f"[ERROR {BUFFERED_TREE}]") for line in errors):
            shutil.copyfile(log, os.path.join(logs, f"eco_round_{index}_setup_buffer_moves.log"))
            print(f"round {index}: {BUFFERED_TREE} in the setup session, repeating it without buffer insertion "
                  "or removal", flush=True)
            buffer_moves = 0
        elif errors:
            raise RepairFailed("setup", log, errors[0], buffer_moves == 1)
        else:
            raise stop


def loop():
    openroad = shlex.split(os.environ["OPENROAD"])
    limit = int(os.environ["ECO_ROUNDS"])
    routed_db = os.environ["DROUTE_DB"]
    work = os.path.dirname(os.environ["ECO_DB"])
    logs = os.path.join(os.environ["BUILD_DIR"], "logs")
    reports = os.environ["REPORTS"]
    rounds_dir = os.path.join(reports, "eco")
    summary_file = os.path.join(reports, "eco_rounds.txt")

    # Figures of an earlier run must not mix with this one's.
    earlier = glob.glob(os.path.join(work, "round_*")) + glob.glob(os.path.join(logs, "eco_round_*"))
    for path in earlier + [summary_file, os.environ["ECO_SPEF"]]:
        if os.path.exists(path):
            os.remove(path)
    shutil.rmtree(rounds_dir, ignore_errors=True)
    os.makedirs(work, exist_ok=True)
    os.makedirs(logs, exist_ok=True)

    database = routed_db
    index = 0
    while True:
        os.makedirs(os.path.join(rounds_dir, f"round_{index}"), exist_ok=True)
        spef = os.path.join(work, f"round_{index}.spef")
        environment = dict(os.environ, EXTRACT_DB=database, EXTRACT_SPEF=spef)
        run(openroad + ["flow/extract.tcl"], os.path.join(logs, f"eco_round_{index}_extract.log"), environment)
        # the six checks only read the round's database, so they run side by side
        checks = []
        for mode in MODES:
            for corner in CORNERS:
                figures_file = check_path(rounds_dir, index, mode, corner)
                environment = dict(os.environ, ECO_MODE=mode, ECO_CORNER=corner, ECO_CHECK_DB=database,
                                   ECO_PARASITICS=spef, ECO_CLOCKS="propagated", ECO_FIGURES=figures_file)
                checks.append((openroad + ["flow/eco_check.tcl"],
                               os.path.join(logs, f"eco_round_{index}_check_{mode}_{corner}.log"), environment))
        run_together(checks)
        for mode in MODES:
            for corner in CORNERS:
                read_check(check_path(rounds_dir, index, mode, corner), mode, corner)
        figures = read_round(rounds_dir, index)
        with open(os.path.join(rounds_dir, f"round_{index}.txt"), "w") as handle:
            handle.write(round_report(figures, limit))
        if not misses(figures) or index == limit:
            break

        # The scan hold step runs only when shift mode misses hold, since
        # the functional repair does not see the scan paths.
        shift_hold = any(figures["checks"][("shift", corner)]["hold"][2] for corner in CORNERS)
        index += 1
        held = os.path.join(work, f"round_{index}_hold.odb")
        repaired = os.path.join(work, f"round_{index}.odb")
        os.makedirs(os.path.join(rounds_dir, f"round_{index}"), exist_ok=True)
        try:
            repair_round(openroad, index, database, spef, held, repaired, shift_hold, rounds_dir, logs)
        except RepairFailed as failure:
            print(f"round {index}: {failure}; the rounds end with round {index - 1}", flush=True)
            write_failed(rounds_dir, index, failure)
            break
        repair = read_repair(rounds_dir, index)
        if unchanged(repair):
            break
        database = repaired

    rounds, text = write_reports(rounds_dir, rounds_dir, summary_file, limit)
    last = [figures for figures in rounds if figures["checks"]][-1]
    shutil.copyfile(last["database"], os.environ["ECO_DB"])
    shutil.copyfile(last["parasitics"].split(" ", 1)[1], os.environ["ECO_SPEF"])
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="ECO rounds on the routed design, or their summary alone")
    parser.add_argument("--summary", nargs=2, metavar=("ROUNDS_DIR", "OUT_DIR"),
                        help="read the figures under ROUNDS_DIR and write the round reports and summary to OUT_DIR")
    parser.add_argument("--limit", type=int, help="round limit for --summary (default ECO_ROUNDS)")
    arguments = parser.parse_args()
    try:
        if arguments.summary:
            rounds_dir, out_dir = arguments.summary
            limit = arguments.limit if arguments.limit is not None else int(os.environ["ECO_ROUNDS"])
            os.makedirs(out_dir, exist_ok=True)
            _, text = write_reports(rounds_dir, out_dir, os.path.join(out_dir, "eco_rounds.txt"), limit)
            print(text, end="")
        else:
            loop()
    except ReportError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
