"""Copies a netlist from standard input with output ports of its top turned into wires."""

import re
import sys

top, ports = sys.argv[1], sys.argv[2:]
text = sys.stdin.read()

header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
if header is None:
    sys.exit(f"remove_ports: no module {top}")

names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in ports)

body = text[header.end():]
for port in ports:
    declaration = r"\boutput\s+(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port)
    body, count = re.subn(declaration, lambda match: f"wire {match.group(1) or ''}{port};", body, count=1)
    if count != 1:
        sys.exit(f"remove_ports: no output declaration of {port}")

sys.stdout.write(text[:header.start(1)] + kept + text[header.end(1):header.end()] + body)
