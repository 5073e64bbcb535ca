#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_session import CannotRun, facts, fail, liberty, parallel, require, run, spef  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")


def session(arguments, mode, corner, libraries, parasitics):
    folder = os.path.join(arguments.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    environment = {
        "TREE_MODE": mode,
        "TREE_LIBERTY": " ".join(libraries),
        "TREE_NETLIST": os.path.abspath(arguments.netlist),
        "TREE_TOP": arguments.top,
        "TREE_SPEF": parasitics,
        "TREE_SDC": os.path.abspath(arguments.sdc),
        "TREE_PORT_RULE": "1" if arguments.port_rule_pct else "",
        "TREE_FACTS": os.path.join(folder, "facts.tsv"),
    }
    run(SCRIPT, environment, os.path.join(folder, "sta.log"))
    return facts(environment["TREE_FACTS"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="module name")
    parser.add_argument("--parasitics", default="", help="folder with CORNER.spef; empty for none")
    parser.add_argument("--block-liberty", nargs="*", default=[],
                        help="views of hardened blocks, with CORNER in place of the corner's name")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--port-rule-pct", type=float, default=0.0,
                        help="port registers within this share of the period of their mean arrival; 0 for none")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    sessions = []
    try:
        require(arguments.netlist, "netlist")
        require(arguments.sdc, "SDC")
        for corner in arguments.corners:
            libraries = liberty(corner, os.path.join(arguments.out, "liberty"))
            libraries += [require(view.replace("CORNER", corner), "block view") for view in arguments.block_liberty]
            parasitics = ""
            if arguments.parasitics:
                parasitics = spef(os.path.join(arguments.parasitics, f"{corner}.spef"),
                                  os.path.join(arguments.out, f"{arguments.level}_{corner}.spef"))
            for mode in arguments.modes:
                sessions.append((mode, corner, libraries, parasitics))
        results = parallel(session, [(arguments, *one) for one in sessions], arguments.jobs)
    except CannotRun as error:
        fail(f"clock_tree {arguments.level}: cannot run: {error}\nCLOCK TREE FAIL")

    lines = [f"clock tree of {arguments.level}, {arguments.netlist}",
             f"parasitics {arguments.parasitics or 'none, so its nets have no wire delay'}", "",
             "insertion delay at clock pins (ps, midway between early and late arrival)",
             "mode   corner clock    pins        count      min      max     mean     skew  early min  late max"]
    failures = []
    slew_rows = []
    port_rows = []
    for (mode, corner, *_), rows in zip(sessions, results):
        insertions = [row for row in rows if row[0] == "insertion"]
        if not any(row[2] == "registers" for row in insertions):
            failures.append(f"insertion {mode} {corner}: no register clock pin with a propagated clock")
        for row in insertions:
            clock, kind = row[1], row[2]
            count, low, high, mean, early, late = int(row[3]), *map(float, row[4:9])
            lines.append(f"{mode:6} {corner:6} {clock:8} {kind:10} {count:6} {low:8.1f} {high:8.1f} {mean:8.1f} "
                         f"{high - low:8.1f} {early:10.1f} {late:9.1f}")

        limits = [float(row[1]) for row in rows if row[0] == "limit"]
        slew = next((row for row in rows if row[0] == "slew"), None)
        if slew is None:
            fail(f"clock_tree {arguments.level}: cannot run: no clock slew in {mode} {corner}\nCLOCK TREE FAIL")
        limit_text = "no clock-path limit in the SDC"
        if limits:
            over = next((int(row[1]) for row in rows if row[0] == "over_count"), None)
            if over is None:
                fail(f"clock_tree {arguments.level}: cannot run: no slew count in {mode} {corner}\nCLOCK TREE FAIL")
            limit_text = f"{over} over the limit of {min(limits):.1f} ps"
        slew_rows.append(f"{mode:6} {corner:6} {int(slew[1]):7} pins, worst {float(slew[2]):6.1f} ps at {slew[3]}, "
                         f"{limit_text}")
        if limits:
            for row in rows:
                if row[0] == "over":
                    failures.append(f"slew {mode} {corner}: {row[1]} {float(row[2]):.1f} ps over {min(limits):.1f}")
            if over > 20:
                failures.append(f"slew {mode} {corner}: {over - 20} more pins over the limit")

        for row in rows:
            if row[0] != "port":
                continue
            clock, side, count = row[1], row[2], int(row[3])
            period, mean, side_mean, worst = map(float, row[4:8])
            allowed = period * arguments.port_rule_pct / 100.0
            port_rows.append(f"{mode:6} {corner:6} {clock:8} {side:6} {count:6} {side_mean:9.1f} {mean:9.1f} "
                             f"{worst:8.1f} {allowed:8.1f}  {row[8]}")
            if worst > allowed:
                failures.append(f"port registers {mode} {corner} {clock} {side}: {row[8]} lies {worst:.1f} ps from "
                                f"the mean arrival, limit {allowed:.1f} ps ({arguments.port_rule_pct:g}% of "
                                f"{period:.1f})")

    lines += ["", "slew at every pin of the clock network (late, rise or fall)"] + slew_rows
    if arguments.port_rule_pct:
        lines += ["", f"port registers against their mean arrival (ps), limit {arguments.port_rule_pct:g}% of "
                      "the period",
                  "mode   corner clock    side    count side mean  all mean    worst    limit  register"] + port_rows
    lines.append("")
    if failures:
        lines += [f"FAIL {failure}" for failure in failures] + ["CLOCK TREE FAIL"]
    else:
        lines.append("CLOCK TREE PASS")
    report = "\n".join(lines)
    with open(os.path.join(arguments.out, "clock_tree.rpt"), "w") as handle:
        handle.write(report + "\n")
    print(report)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
