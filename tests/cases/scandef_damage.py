#!/usr/bin/env python3
# Damaged copies of a SCANDEF

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL: scandef damage: {message}")
    sys.exit(1)


def chain_span(text, port):
    """Start and end of the chain that starts at the port"""
    for match in re.finditer(r"(?ms)^- \S+\n.*?;\n", text):
        if f"+ START PIN {port}\n" in match.group(0):
            return match.start(), match.end()
    fail(f"no chain starts at {port}")


def main():
    parser = argparse.ArgumentParser(description="Write damaged copies of a SCANDEF")
    parser.add_argument("--scandef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    source = Path(arguments.scandef)
    if not source.is_file():
        fail(f"missing {source}")
    text = source.read_text()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Swap two neighbouring flops in the middle of chain 3
    start, end = chain_span(text, "scan_in[3]")
    chain = text[start:end]
    flops = list(re.finditer(r"(?m)^    \S+ \( IN \S+ \) \( OUT \S+ \)\n", chain))
    if len(flops) < 4:
        fail(f"chain 3 lists {len(flops)} flops")
    middle = len(flops) // 2
    first, second = flops[middle], flops[middle + 1]
    swapped = (chain[:first.start()] + second.group(0) + first.group(0) + chain[second.end():])
    (out / "swapped_flops.scandef").write_text(text[:start] + swapped + text[end:])
    print(f"Wrote {out / 'swapped_flops.scandef'}: chain 3 flops {middle} and {middle + 1} swapped "
          f"({first.group(0).split()[0]}, {second.group(0).split()[0]})")

    # Give chain 7 one flop more than it holds
    start, end = chain_span(text, "scan_in[7]")
    chain = text[start:end]
    match = re.search(r"MAXBITS (\d+)", chain)
    if not match:
        fail("chain 7 gives no length")
    longer = chain[:match.start(1)] + str(int(match.group(1)) + 1) + chain[match.end(1):]
    (out / "wrong_length.scandef").write_text(text[:start] + longer + text[end:])
    print(f"Wrote {out / 'wrong_length.scandef'}: chain 7 length {int(match.group(1)) + 1}")

    # Put chain 7 on the core clock
    moved, count = re.subn(r"\+ PARTITION \S+", "+ PARTITION clk_core", chain, count=1)
    if count == 0:
        fail("chain 7 has no partition")
    (out / "wrong_clock.scandef").write_text(text[:start] + moved + text[end:])
    print(f"Wrote {out / 'wrong_clock.scandef'}: chain 7 on clk_core")
    return 0


if __name__ == "__main__":
    sys.exit(main())
