#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_session import CannotRun, facts, fail, liberty, parallel, require, run, spef  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def shown(value):
    return value if value == "none" else f"{float(value):.1f}"


def session(arguments, mode, corner, libraries, engine_spef, top_spef):
    folder = os.path.join(arguments.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    environment = {
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_LIBERTY": " ".join(libraries),
        "FLAT_ENGINE_NETLIST": os.path.abspath(arguments.engine_netlist),
        "FLAT_TOP_NETLIST": os.path.abspath(arguments.top_netlist),
        "FLAT_ENGINE_SPEF": engine_spef,
        "FLAT_TOP_SPEF": top_spef,
        "FLAT_SDC": os.path.abspath(arguments.sdc),
        "FLAT_FACTS": os.path.join(folder, "facts.tsv"),
        "FLAT_PATHS": os.path.join(folder, "paths.rpt"),
    }
    run(SCRIPT, environment, os.path.join(folder, "sta.log"))
    return facts(environment["FLAT_FACTS"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--engine-parasitics", required=True, help="folder with CORNER.spef")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-parasitics", default="", help="folder with CORNER.spef; empty for none")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "sleep", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--skew-limit", type=float, default=30.0, help="ps")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # inputs of each corner
    notes = []
    sessions = []
    try:
        require(arguments.engine_netlist, "engine netlist")
        require(arguments.top_netlist, "top netlist")
        require(arguments.sdc, "SDC")
        for corner in arguments.corners:
            libraries = liberty(corner, os.path.join(arguments.out, "liberty"))
            engine_spef = spef(os.path.join(arguments.engine_parasitics, f"{corner}.spef"),
                               os.path.join(arguments.out, f"engine_{corner}.spef"))
            top_spef = ""
            if arguments.top_parasitics:
                top_spef = spef(os.path.join(arguments.top_parasitics, f"{corner}.spef"),
                                os.path.join(arguments.out, f"top_{corner}.spef"))
            for mode in arguments.modes:
                sessions.append((mode, corner, libraries, engine_spef, top_spef))
        if not arguments.top_parasitics:
            notes.append("note: no parasitics for the top, so its nets have no wire delay")

        results = parallel(session, [(arguments, *one) for one in sessions], arguments.jobs)
    except CannotRun as error:
        fail(f"flat_timing: cannot run: {error}\nFLAT FAIL")

    lines = [f"flat timing of {arguments.top_netlist}",
             f"engine {arguments.engine_netlist} with {arguments.engine_parasitics}/CORNER.spef in each copy",
             f"top parasitics {arguments.top_parasitics or 'none'}", *notes,
             f"worst paths in full in {arguments.out}/MODE_CORNER/paths.rpt", ""]
    failures = []
    slack_rows = ["mode   corner  setup WNS   setup TNS   hold WNS    hold TNS    (ps)"]
    path_rows = ["mode   corner engine      into setup  into hold  out setup   out hold  (ps)"]
    worst_rows = []
    reference_rows = ["mode   corner clock      top mean  registers  all mean  registers  reference arrival  register"]
    arrival_rows = ["mode   corner engine      station: count    min      max     mean  engine: count    min      max"
                    "     mean   spread    pair"]
    for (mode, corner, *_), rows in zip(sessions, results):
        slack = {row[1]: row[2:] for row in rows if row[0] == "slack"}
        for check in ("setup", "hold"):
            if check not in slack:
                fail(f"flat_timing: cannot run: no {check} slack in {mode} {corner}\nFLAT FAIL")
        setup, hold = slack["setup"], slack["hold"]

        references = [row[1:] for row in rows if row[0] == "reference"]
        if not references:
            fail(f"flat_timing: cannot run: no port reference in {mode} {corner}\nFLAT FAIL")
        for clock, register, arrival, mean, count, all_mean, all_count in references:
            reference_rows.append(f"{mode:6} {corner:6} {clock:8} {float(mean):10.1f} {int(count):10} "
                                  f"{float(all_mean):9.1f} {int(all_count):10} {float(arrival):18.1f}  {register}")
        slack_rows.append(f"{mode:6} {corner:6} " + " ".join(f"{shown(value):>11}" for value in
                                                             (setup[0], setup[1], hold[0], hold[1])))
        for check, values in (("setup", setup), ("hold", hold)):
            if values[0] != "none" and float(values[0]) < 0:
                failures.append(f"{check} {mode} {corner}: worst {float(values[0]):.1f} ps, TNS {float(values[1]):.1f} ps, "
                                f"{values[2]} to {values[3]}")

        # drivers without parasitics by class, and any timed path through them
        drivers = [row[1:] for row in rows if row[0] == "driver"]
        count = [int(row[1]) for row in rows if row[0] == "unannotated"]
        if count != [len(drivers)]:
            fail(f"flat_timing: cannot run: {count} drivers without parasitics counted and {len(drivers)} listed "
                 f"in {mode} {corner}\nFLAT FAIL")
        with open(os.path.join(arguments.out, f"{mode}_{corner}", "unannotated.tsv"), "w") as handle:
            handle.writelines(f"{level} {kind}\t{pin}\n" for level, kind, pin in drivers)
        classes = Counter(f"{level} {kind}" for level, kind, _ in drivers)
        carried = {}
        for row in rows:
            if row[0] == "carried":
                carried[(f"{row[1]} {row[2]}", row[3])] = row[4:]
        timed = []
        for name in sorted(classes):
            for check in ("setup", "hold"):
                if (name, check) not in carried:
                    fail(f"flat_timing: cannot run: no {check} search through the {name} drivers in {mode} {corner}"
                         "\nFLAT FAIL")
                slack, start, end, through = carried[(name, check)]
                if slack == "none":
                    continue
                timed.append(name)
                # without the top's SPEF its nets are expected to go unannotated
                if arguments.top_parasitics or name.startswith("engine"):
                    failures.append(f"parasitics {mode} {corner}: {name} driver {through} has no parasitics and is on "
                                    f"a {check} path of {float(slack):.1f} ps slack, {start} to {end}")
        counts = ", ".join(f"{classes[name]} {name}" for name in sorted(classes)) or "none"
        carrying = ", ".join(sorted(set(timed))) or "none"
        notes.append(f"{mode} {corner}: {len(drivers)} drivers without parasitics ({counts}), "
                     f"classes on timed paths: {carrying}")

        # one row of boundary slack for each engine, and the worst path of each kind by name
        boundary = {}
        worst = {}
        for row in rows:
            if row[0] == "partial" and int(row[1]) and arguments.top_parasitics:
                failures.append(f"parasitics {mode} {corner}: {row[1]} drivers with part of their net annotated")
            if row[0] == "engine":
                engine, way, check, value, start, end = row[1:7]
                boundary.setdefault(engine, {})[(way, check)] = value
                if value != "none" and ((way, check) not in worst or float(value) < float(worst[(way, check)][0])):
                    worst[(way, check)] = (value, engine, start, end)
        for engine in sorted(boundary):
            path_rows.append(f"{mode:6} {corner:6} {engine:11} " + " ".join(
                f"{shown(boundary[engine].get(key, 'none')):>10}"
                for key in (("into", "setup"), ("into", "hold"), ("out", "setup"), ("out", "hold"))))
        for (way, check), (value, engine, start, end) in sorted(worst.items()):
            worst_rows.append(f"{mode:6} {corner:6} {way:4} {check:5} {float(value):8.1f}  {start} -> {end}")

        arrivals = {}
        for row in rows:
            if row[0] == "arrival":
                arrivals.setdefault(row[1], {})[row[2]] = row[3:]
            if row[0] == "pair":
                arrivals.setdefault(row[1], {})["pair"] = row[2:]
        over = []
        for engine in sorted(arrivals):
            station, inside, pair = arrivals[engine]["station"], arrivals[engine]["engine"], arrivals[engine]["pair"]
            if int(station[0]) == 0 or int(inside[0]) == 0:
                failures.append(f"arrival {mode} {corner} {engine}: {station[0]} station and {inside[0]} engine "
                                "port registers found")
                continue
            low = min(float(station[1]), float(inside[1]))
            high = max(float(station[2]), float(inside[2]))
            spread = high - low
            arrival_rows.append(f"{mode:6} {corner:6} {engine:11} {int(station[0]):14} {float(station[1]):8.1f} "
                                f"{float(station[2]):8.1f} {float(station[3]):8.1f} {int(inside[0]):13} "
                                f"{float(inside[1]):8.1f} {float(inside[2]):8.1f} {float(inside[3]):8.1f} "
                                f"{spread:8.1f} {float(pair[0]):7.1f}")
            if spread > arguments.skew_limit:
                over.append((spread, engine, pair))
        if over:
            spread, engine, pair = max(over)
            failures.append(f"arrival {mode} {corner}: station and engine port registers of {len(over)} engines "
                            f"spread over more than {arguments.skew_limit:.0f} ps, worst {engine} {spread:.1f} ps "
                            f"(pair {float(pair[0]):.1f} ps, {pair[1]} and {pair[2]})")

    lines += ["port budgets count from the top register nearest the mean clock arrival at the top's own registers "
              "(ps, midway between early and late)"]
    lines += reference_rows + [""]
    lines += slack_rows + ["", "worst slack into and out of each engine"] + path_rows
    lines += ["", "worst path into and out of the engines"] + worst_rows
    lines += ["", "clock arrival at station and engine port registers (ps, midway between early and late)"]
    lines += arrival_rows + [""] + [note for note in notes if not note.startswith("note:")]
    if failures:
        lines += [f"FAIL {failure}" for failure in failures] + ["FLAT FAIL"]
    else:
        lines += ["FLAT PASS"]
    report = "\n".join(lines)
    with open(os.path.join(arguments.out, "flat_timing.rpt"), "w") as handle:
        handle.write(report + "\n")
    print(report)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
