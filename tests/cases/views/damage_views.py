#!/usr/bin/env python3
"""Deliberate damage of a copy of the hand-off views, for the read-back to fail on."""
import re
import sys
from pathlib import Path

DESIGN = "pilaster_icu"


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


def timing_group(text, pin, timing_type):
    pin_start = text.index(f'pin ("{pin}") {{')
    pin_end = group_end(text, pin_start)
    for match in re.finditer(r"timing \(\) \{", text[pin_start:pin_end]):
        start = pin_start + match.start()
        end = group_end(text, start)
        if f"timing_type : {timing_type};" in text[start:end]:
            return start, end
    raise ValueError(f"no {timing_type} arc at {pin}")


def remove_arc(text, pin, timing_type):
    start, end = timing_group(text, pin, timing_type)
    return text[:start] + text[end:]


def shift_arc(text, pin, timing_type, delta):
    start, end = timing_group(text, pin, timing_type)
    group = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + delta:.3f}", text[start:end])
    return text[:start] + group + text[end:]


# DAMAGES
# Edits of each file. A file mapped to None is left out of the copy.
damages = {
    f"{DESIGN}_shift_ff_max.lib": None,
    f"{DESIGN}_shift_ff_min.lib": None,
    f"{DESIGN}_shift_ss_max.lib": [
        ("scan_in[3] setup arc deleted", lambda text: remove_arc(text, "scan_in[3]", "setup_rising")),
    ],
    f"{DESIGN}_shift_ss_min.lib": [
        ("scan_out[6] clock-to-output arc deleted", lambda text: remove_arc(text, "scan_out[6]", "rising_edge")),
    ],
    f"{DESIGN}_func_ss_max.lib": [
        ("rst_n setup 20 ps lower, an optimistic bound", lambda text: shift_arc(text, "rst_n", "setup_rising", -20.0)),
    ],
    f"{DESIGN}_func_ff_min.lib": [
        ("rst_n setup arc deleted, no bound", lambda text: remove_arc(text, "rst_n", "setup_rising")),
    ],
    f"{DESIGN}_func_ff_max.lib": [
        ("rst_n setup 250 ps lower, about the clock insertion taken off as in a clocked arc",
         lambda text: shift_arc(text, "rst_n", "setup_rising", -250.0)),
    ],
}

good = Path(sys.argv[1]).resolve()
damaged = Path(sys.argv[2]).resolve()
damaged.mkdir(parents=True, exist_ok=True)
for old in damaged.iterdir():
    old.unlink()

for source in sorted(good.iterdir()):
    target = damaged / source.name
    if source.name not in damages:
        target.symlink_to(source)
        continue
    edits = damages[source.name]
    if edits is None:
        print(f"DAMAGE {source.name}: left out")
        continue
    text = source.read_text()
    for description, edit in edits:
        changed = edit(text)
        if changed == text:
            sys.exit(f"DAMAGE FAILED {source.name}: {description} changed nothing")
        text = changed
        print(f"DAMAGE {source.name}: {description}")
    target.write_text(text)

missing = [name for name in damages if not (good / name).exists()]
if missing:
    sys.exit(f"DAMAGE FAILED: not in {good}: {missing}")
