#!/usr/bin/env python3
# Hand-off views with one fault, which check_views.py must reject: a port
# left out of the TT Liberty, two north pins of one layer traded in the LEF,
# or 30 ps more clk_core latency in the SS Liberty. The other views are
# linked, not copied.
import pathlib
import re
import sys

FAULTS = ["lost-port", "swapped-pins", "late-clock"]

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: view_faults.py {'|'.join(FAULTS)} VIEWS OUT")
fault, views, out = sys.argv[1], pathlib.Path(sys.argv[2]).resolve(), pathlib.Path(sys.argv[3])
edited = {"lost-port": "farsund_sbm_TT.lib", "swapped-pins": "farsund_sbm.lef",
          "late-clock": "farsund_sbm_SS.lib"}[fault]
if not (views / edited).is_file():
    sys.exit(f"view_faults: {views / edited} is missing")

out.mkdir(parents=True, exist_ok=True)
for path in out.iterdir():
    path.unlink()
for path in views.iterdir():
    if path.is_file() and path.name != edited:
        (out / path.name).symlink_to(path)
text = (views / edited).read_text()


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    sys.exit("view_faults: unclosed group")


if fault == "lost-port":
    start = text.index('pin("seg_out_spilled")')
    text = text[:text.rindex("\n", 0, start) + 1] + text[group_end(text, start) + 1:]

elif fault == "swapped-pins":
    rects = {}
    for name in ("axi_wdata[7]", "axi_wdata[9]"):
        match = re.search(rf"  PIN {re.escape(name)}\n.*?(RECT [^;]*;).*?END {re.escape(name)}\n", text, re.S)
        rects[name] = (match.start(1), match.end(1), match.group(1))
    first, second = sorted(rects.values())
    text = text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:]

elif fault == "late-clock":
    start = text.index('pin("clk_core")')
    end = group_end(text, start)
    group = re.sub(r'(cell_rise\(scalar\) \{\s*values\(")([^"]*)',
                   lambda match: match.group(1) + f"{float(match.group(2)) + 30:.5f}", text[start:end])
    text = text[:start] + group + text[end:]

(out / edited).write_text(text)
print(f"view_faults: {fault} in {out / edited}")
