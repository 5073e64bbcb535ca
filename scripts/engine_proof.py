#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="the engine's sign-off run proved its final layout equal to the rtl "
                                                 "that a simulation runs in its place")
    parser.add_argument("--report", required=True, help="report.json of the engine's sign-off run")
    parser.add_argument("--layout", required=True, help="the engine's final database, as the run must have read it")
    parser.add_argument("--rtl", nargs="+", required=True, help="engine sources that the simulation compiles")
    parser.add_argument("--check", action="append", help="sign-off checks that must have passed (rtl, equiv)")
    arguments = parser.parse_args()

    failures = []
    try:
        with open(arguments.report) as stream:
            report = json.load(stream)
        inputs = report["inputs"]
        checks = report["checks"]

        # the report keeps its inputs by path from the project root, so the layout is found by its last folders
        tail = "/".join(os.path.abspath(arguments.layout).split(os.sep)[-3:])
        recorded = [path for path in inputs if path == tail or path.endswith("/" + tail)]
        if len(recorded) != 1:
            raise ValueError(f"{len(recorded)} inputs of the run end in {tail}")
        layout_digest = digest(arguments.layout)
        if inputs[recorded[0]] != layout_digest:
            failures.append(f"the run read another {recorded[0]} than {arguments.layout}")
        print(f"layout {arguments.layout}: sha256 {layout_digest[:12]}, "
              f"{'the one' if inputs[recorded[0]] == layout_digest else 'not the one'} that the run read")

        for path in arguments.rtl:
            if path not in inputs:
                failures.append(f"{path} is not among the run's inputs")
            elif inputs[path] != digest(path):
                failures.append(f"{path} differs from the file that the run read")
        print(f"sources: {len(arguments.rtl)} files compared with the run's inputs")

        for name in arguments.check or ["rtl", "equiv"]:
            if name not in checks:
                failures.append(f"the run has no check {name}")
                continue
            check = checks[name]
            print(f"{name}: {check['status']}")
            for item in check["items"]:
                print(f"  {item['status']} {item['name']}: {item['text']}")
            for note in check.get("notes", []):
                print(f"  note: {note}")
            if check["status"] != "pass":
                failures.append(f"check {name} is {check['status']}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"engine_proof: cannot run: {error}")
        print("PROOF FAIL")
        return 2

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"PROOF FAIL ({len(failures)} {'fault' if len(failures) == 1 else 'faults'})")
        return 1
    print("PROOF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
