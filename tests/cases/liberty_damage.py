#!/usr/bin/env python3
# Damaged copies of a timing model

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL: liberty damage: {message}")
    sys.exit(1)


def group_end(text, start):
    """Index just past the group whose opening brace follows start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def pin_span(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        fail(f"no pin {pin} in the model")
    return start, group_end(text, start)


def timing_groups(text, start, end):
    """Spans of the timing groups between start and end"""
    spans = []
    position = start
    while True:
        found = text.find("timing()", position, end)
        if found < 0:
            return spans
        close = group_end(text, found)
        spans.append((found, close))
        position = close


def drop_arc(text, pin, timing_type):
    start, end = pin_span(text, pin)
    for group_start, group_stop in timing_groups(text, start, end):
        if f"timing_type : {timing_type};" in text[group_start:group_stop]:
            return text[:group_start] + text[group_stop:]
    fail(f"no {timing_type} arc on {pin}")


def shift_table(text, pin, table):
    """Move every value of the pin's table one load index down"""
    start, end = pin_span(text, pin)
    pattern = re.compile(rf'({table}\(\w+\) \{{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))')
    match = pattern.search(text, start, end)
    if not match:
        fail(f"no {table} table on {pin}")
    values = match.group(2).split(",")
    shifted = values[1:] + values[-1:]
    return text[:match.start(2)] + ",".join(shifted) + text[match.end(2):]


def spoil_number(text, pin, timing_type):
    start, end = pin_span(text, pin)
    for group_start, group_stop in timing_groups(text, start, end):
        group = text[group_start:group_stop]
        if f"timing_type : {timing_type};" in group:
            spoiled = re.sub(r'values\("([-0-9.]+)"\)', 'values("0.1O5")', group, count=1)
            if spoiled == group:
                fail(f"no scalar value in the {timing_type} arc of {pin}")
            return text[:group_start] + spoiled + text[group_stop:]
    fail(f"no {timing_type} arc on {pin}")


def raise_clock_to_output(text, clock, delay):
    """Add delay to every clock-to-output table from the clock"""
    table = re.compile(r'((?:cell_rise|cell_fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))')
    pieces = []
    position = 0
    raised = 0
    while True:
        found = text.find("timing()", position)
        if found < 0:
            break
        close = group_end(text, found)
        group = text[found:close]
        if f'related_pin : "{clock}";' in group and "timing_type : rising_edge;" in group:
            def shift(match):
                values = ",".join(f"{float(value) + delay:.5f}" for value in match.group(2).split(","))
                return match.group(1) + values + match.group(3)
            group, count = table.subn(shift, group)
            raised += count
        pieces.append(text[position:found] + group)
        position = close
    pieces.append(text[position:])
    if raised == 0:
        fail(f"no clock-to-output table from {clock}")
    return "".join(pieces), raised


def main():
    parser = argparse.ArgumentParser(description="Write damaged copies of a timing model")
    parser.add_argument("--model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", default="func", choices=("func", "shift", "capture"))
    arguments = parser.parse_args()
    model = Path(arguments.model)
    if not model.is_file():
        fail(f"missing {model}")
    text = model.read_text()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Raise every clock-to-output table from clk_reg by 15 ps in shift
    # The register port outputs and scan_out[7] are then optimistic for hold.
    if arguments.mode == "shift":
        damaged, raised = raise_clock_to_output(text, "clk_reg", 0.015)
        (out / "shift_late_clock_to_output.lib").write_text(damaged)
        print(f"Wrote {out / 'shift_late_clock_to_output.lib'}: {raised} clock-to-output tables from clk_reg "
              f"15 ps late")
        return 0

    # Drop the removal arc of the core reset in capture
    if arguments.mode == "capture":
        damaged = drop_arc(text, "rst_core_n", "hold_rising")
        (out / "capture_no_removal.lib").write_text(damaged)
        print(f"Wrote {out / 'capture_no_removal.lib'}: no removal arc on rst_core_n")
        return 0

    # Drop the setup arc of a sampled receive input
    damaged = drop_arc(text, "rx_q[15]", "setup_rising")
    (out / "missing_arc.lib").write_text(damaged)
    print(f"Wrote {out / 'missing_arc.lib'}: no setup arc on rx_q[15]")

    # Shift the clock-to-output tables of a sampled converter output
    damaged = shift_table(text, "dac_i[0]", "cell_rise")
    damaged = shift_table(damaged, "dac_i[0]", "cell_fall")
    (out / "shifted_table.lib").write_text(damaged)
    print(f"Wrote {out / 'shifted_table.lib'}: dac_i[0] delay tables one load index off")

    # Raise every clock-to-output table from clk_core by 15 ps
    # A model that is late on the clock this way is optimistic for hold at every output it drives.
    damaged, raised = raise_clock_to_output(text, "clk_core", 0.015)
    (out / "late_clock_to_output.lib").write_text(damaged)
    print(f"Wrote {out / 'late_clock_to_output.lib'}: {raised} clock-to-output tables from clk_core 15 ps late")

    # Spoil one hold figure of a sampled interpolator input
    damaged = spoil_number(text, "itp_in_valid", "hold_rising")
    (out / "bad_number.lib").write_text(damaged)
    print(f"Wrote {out / 'bad_number.lib'}: itp_in_valid hold figure unreadable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
