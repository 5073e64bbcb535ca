import gzip
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
MACROS = ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_256x32"]
CORNERS = ("SS", "FF")


class CannotRun(Exception):
    pass


def require(path, what):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"{what} {path or '(not given)'} is missing")
    return path


def liberty(corner, folder):
    if corner not in CORNERS:
        raise CannotRun(f"no corner {corner}")
    os.makedirs(folder, exist_ok=True)
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for part in (f"AO_{vt}_{corner}_nldm_211120", f"INVBUF_{vt}_{corner}_nldm_220122",
                     f"OA_{vt}_{corner}_nldm_211120", f"SIMPLE_{vt}_{corner}_nldm_211120"):
            files.append(require(os.path.join(NLDM, f"asap7sc7p5t_{part}.lib.gz"), "Liberty file"))

        # OpenSTA passes no rising edge through an ICG whose enable is held by case analysis, because of the
        # condition on its clock arc, so the arc is read without it
        source = require(os.path.join(NLDM, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"), "Liberty file")
        copy = os.path.join(folder, os.path.basename(source))
        with open(source) as handle:
            text = handle.read()
        text, count = re.subn(r'\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";', "", text)
        if "ICGx1" in text and count == 0:
            raise CannotRun(f"{source}: no clock gate condition found to remove")
        with open(copy, "w") as handle:
            handle.write(text)
        files.append(copy)

    for macro in MACROS:
        files.append(require(os.path.join(NLDM, f"{macro}.lib"), "Liberty file"))
    return files


def spef(source, copy):
    # Sign-off writes SPEF from a flat database with '|' as the divider, so a '/' in its names is a plain character,
    # which the Verilog netlist holds escaped. The copy takes '/' as the divider and escapes it in every name.
    require(source, "SPEF file")
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        text = handle.read()
    head, mark, body = text.partition("*NAME_MAP")
    if not mark:
        head, mark, body = text.partition("*PORTS")
    if not mark:
        head, mark, body = text.partition("*D_NET")
    if not mark:
        raise CannotRun(f"{source} has no name map, ports or nets")
    divider = re.search(r"^\*DIVIDER (\S)", head, re.M)
    if not divider:
        raise CannotRun(f"{source} has no *DIVIDER line")
    if divider.group(1) == "|":
        head = head.replace("*DIVIDER |", "*DIVIDER /")
        body = body.replace("/", "\\/")
    elif divider.group(1) != "/":
        raise CannotRun(f"{source} has the divider {divider.group(1)}, neither '|' nor '/'")
    with open(copy, "w") as handle:
        handle.write(head + mark + body)
    return copy


def run(script, environment, log):
    command = ["sta", "-no_splash", "-exit", "-threads", "1", script]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env={**os.environ, **environment})
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if status != 0 or errors:
        raise CannotRun(f"sta stopped with status {status} ({log}): {' '.join(errors[:3])}")
    if "SESSION DONE" not in text:
        raise CannotRun(f"sta did not finish ({log})")
    unmatched = [line for line in text.splitlines() if re.match(r"Warning \d+: \S+\.spef line", line)]
    if unmatched:
        raise CannotRun(f"{len(unmatched)} parasitics names do not match the netlist ({log}): {unmatched[0]}")
    return text


def parallel(function, calls, jobs):
    # sessions not yet started are dropped after a failure
    pool = ThreadPoolExecutor(max_workers=jobs)
    try:
        futures = [pool.submit(function, *call) for call in calls]
        return [future.result() for future in futures]
    finally:
        pool.shutdown(cancel_futures=True)


def facts(path):
    require(path, "session output")
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def fail(message):
    print(message)
    sys.exit(2)
