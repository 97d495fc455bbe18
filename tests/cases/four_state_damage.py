#!/usr/bin/env python3
# Damaged copies of the synthesized netlist

import argparse
import re
import sys


def top_module_span(text):
    start = re.search(r"^module mljet_dpd\s*\(", text, flags=re.M)
    if not start:
        sys.exit("no module mljet_dpd in the netlist")
    end = text.index("endmodule", start.start())
    return start.start(), end


def open_output(text, port):
    # Leave the top-level driver of one output unconnected
    start, end = top_module_span(text)
    body = text[start:end]
    body, count = re.subn(r"\.(\w+)\(%s\)" % re.escape(port), r".\1()", body, count=1)
    if count != 1:
        sys.exit("no instance pin drives %s in the top module" % port)
    print("Disconnected the driver of %s" % port)
    return text[:start] + body + text[end:]


def remove_reset(text, instance):
    # Tie the reset of one flop inactive
    match = re.search(r"sg13g2_\w+ \\?\S*%s\S* " % re.escape(instance), text)
    if not match:
        sys.exit("no flop named like %s" % instance)
    cell_start = match.start()
    cell_end = text.index(");", match.start())
    cell = text[cell_start:cell_end]
    cell, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", cell)
    if count != 1:
        sys.exit("flop %s has no reset pin" % instance)
    print("Removed the reset of %s" % cell.split()[1])
    return text[:cell_start] + cell + text[cell_end:]


def main():
    parser = argparse.ArgumentParser(description="Damage a copy of the synthesized netlist")
    parser.add_argument("kind", choices=["open-output", "no-reset"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="dac_valid")
    # The request flag holds its state while idle, so without a reset it stays unknown
    parser.add_argument("--instance", default="request_flag$")
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.kind == "open-output":
        text = open_output(text, arguments.port)
    else:
        text = remove_reset(text, arguments.instance)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
