#!/usr/bin/env python3
import gzip
import os
import re
import shutil
import sys

# a damaged kit copy: M3 capacitance scaled by 1.08 in place of 1.10 in the
# extraction rules, and AOI222xp33_ASAP7_75t_L put back into the typical
# LVT AO Liberty
good, bad, installed_lib = sys.argv[1:4]
rules = "rcx_patterns.rules"
library = "lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib"
cell = "AOI222xp33_ASAP7_75t_L"

# The unchanged files are links into the good copy, and the two damaged
# ones are new files, so the good copy is never written.
shutil.rmtree(bad, ignore_errors=True)
for folder, _, files in os.walk(good):
    for name in files:
        relative = os.path.relpath(os.path.join(folder, name), good)
        os.makedirs(os.path.join(bad, os.path.dirname(relative)), exist_ok=True)
        if relative not in (rules, library):
            os.symlink(os.path.abspath(os.path.join(good, relative)), os.path.join(bad, relative))

# M3 at 1.08
lines = open(os.path.join(good, rules)).read().split("\n")
family = None
for index, line in enumerate(lines):
    fields = line.split()
    if line.startswith("Metal "):
        family = (fields[1], fields[2])
    elif family and family[0] == "3" and family[1] != "RESOVER" and len(fields) == 4 \
            and re.match(r"[\d.]", fields[0]):
        for column in (1, 2):
            fields[column] = f"{float(fields[column]) * 1.08 / 1.10:.6g}"
        lines[index] = " ".join(fields)
with open(os.path.join(bad, rules), "w") as file:
    file.write("\n".join(lines))

# the banned cell, copied from the installed Liberty before the closing brace
with gzip.open(installed_lib, "rt") as file:
    installed = file.read()
found = re.search(r"^[ \t]*cell\s*\(" + cell + r"\)", installed, re.M)
start = found.start()
end = re.compile(r"^[ \t]*cell\s*\(", re.M).search(installed, found.end()).start()
text = open(os.path.join(good, library)).read()
closing = text.rstrip().rfind("}")
with open(os.path.join(bad, library), "w") as file:
    file.write(text[:closing] + installed[start:end] + text[closing:])
