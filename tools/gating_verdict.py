#!/usr/bin/env python3
import json
import re
import sys


def fail(message):
    print(f"{job}: {message}")
    sys.exit(1)


def read_exit():
    try:
        text = open(f"{folder}/{job}.exit").read().strip()
    except OSError:
        fail("no exit code was written")
    match = re.fullmatch(r"exit (\d+)", text)
    if not match:
        fail(f"unparsed exit line: {text!r}")
    return int(match.group(1))


def read_report():
    try:
        return json.load(open(f"{folder}/{job}.json"))
    except (OSError, ValueError) as error:
        fail(f"no readable report: {error}")


def top_outputs():
    text = open(f"{folder}/in/golden.v").read()
    return set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))


mode, folder, job = sys.argv[1:4]
code = read_exit()
report = read_report()
verdict = report.get("verdict")
print(f"{job}: {verdict} (exit {code}) in {report['resources']['wall_s']:.0f} s")
if code != report.get("exit_code"):
    fail(f"exit {code} but the report gives {report.get('exit_code')}")

if mode == "equal":
    if code != 0 or verdict != "EQUIVALENT":
        fail(f"not proved: {report.get('why')}")

elif mode == "located":
    # the paired claim may end undecided on a real fault, but never as a pass,
    # and every point it sees differ must lie in the planted group
    name = sys.argv[4]
    if code not in (1, 2):
        fail(f"the fault was not judged: {report.get('why')}")
    points = [point["candidate"] for point in report.get("diagnosis", {}).get("failing", [])]
    if not points:
        fail("no differing register was named")
    strays = [point for point in points if name not in point]
    if strays:
        fail(f"points outside {name} differ: {', '.join(strays[:4])}")
    print(f"{job}: {len(points)} differing points, all in {name}, first {points[0]}")

elif mode == "refuted":
    if code != 1 or verdict != "NOT-EQUIVALENT":
        fail(f"no counterexample: {report.get('why')}")
    outputs = top_outputs()
    traces = [difference for difference in report["comparison"]["differences"]
              if difference.get("witness") and difference.get("frames", 0) > 0
              and difference["golden"].split("[")[0] in outputs]
    if not traces:
        fail("no trace ends at an output of the design")
    first = traces[0]
    print(f"{job}: counterexample: {first['golden']} differs in frame {first['frames']}")

else:
    fail(f"unknown mode {mode}")
