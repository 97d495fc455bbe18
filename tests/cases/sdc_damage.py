#!/usr/bin/env python3
# Damaged copies of a boundary SDC

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL: sdc damage: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write damaged copies of a boundary SDC")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", default="func", choices=("func", "capture"))
    arguments = parser.parse_args()
    source = Path(arguments.sdc)
    if not source.is_file():
        fail(f"missing {source}")
    text = source.read_text()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    if arguments.mode == "capture":
        # Time the register port reset against its own clock only
        damaged, count = re.subn(r"(?m)^set_input_delay .*-clock \[get_clocks \{clk_reg\}\].*"
                                 r"\[get_ports \{rst_reg_n\}\]\n", "", text)
        if count == 0:
            fail("no clk_reg input delay on rst_reg_n")
        (out / "capture_reset_one_clock.sdc").write_text(damaged)
        print(f"Wrote {out / 'capture_reset_one_clock.sdc'}: {count} clk_reg input delays of rst_reg_n removed")

        # Hold scan_en high as in shift
        damaged, count = re.subn(r"(?m)^set_case_analysis 0 (\[get_ports \{scan_en\}\])$",
                                 r"set_case_analysis 1 \1", text)
        if count != 1:
            fail("no case analysis of scan_en at 0")
        (out / "capture_scan_enable_high.sdc").write_text(damaged)
        print(f"Wrote {out / 'capture_scan_enable_high.sdc'}: scan_en held high")
        return 0

    # Point the port budgets at a register that does not exist
    match = re.search(r"-reference_pin \[get_pins \{([^}]+)/CLK\}\]", text)
    if not match:
        fail("no reference pin in the constraints")
    damaged = text.replace(match.group(1), match.group(1) + "_gone")
    (out / "unmatched_pin.sdc").write_text(damaged)
    print(f"Wrote {out / 'unmatched_pin.sdc'}: reference register {match.group(1)}_gone")

    # Source the port budget procedures again
    damaged = "source /opt/signoff/sdc.tcl\n" + text
    (out / "sourced.sdc").write_text(damaged)
    print(f"Wrote {out / 'sourced.sdc'}: sources /opt/signoff/sdc.tcl")

    # Drop the budget of one receive input
    damaged, count = re.subn(r"(?m)^set_input_delay .*\[get_ports \{rx_i\[3\]\}\]\n", "", text)
    if count == 0:
        fail("no input delay on rx_i[3]")
    (out / "dropped_budget.sdc").write_text(damaged)
    print(f"Wrote {out / 'dropped_budget.sdc'}: {count} input delays of rx_i[3] removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
