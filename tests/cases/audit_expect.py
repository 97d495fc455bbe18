#!/usr/bin/env python3
# Compare one audit count on a damaged database with the original

import argparse
import re
import sys


def read_count(path, title):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^%s: (\d+)$" % re.escape(title), text, flags=re.M)
    if not match:
        sys.exit("FAIL: no count of '%s' in %s" % (title, path))
    return int(match.group(1)), text


def main():
    parser = argparse.ArgumentParser(description="Expect a planted violation to raise an audit count")
    parser.add_argument("original")
    parser.add_argument("damaged")
    parser.add_argument("title")
    arguments = parser.parse_args()
    before, _ = read_count(arguments.original, arguments.title)
    after, text = read_count(arguments.damaged, arguments.title)
    print("%s: %d on the original, %d with the planted violation" % (arguments.title, before, after))
    if "FAIL: manufacturability" not in text:
        sys.exit("FAIL: the audit passed a damaged database (%s)" % arguments.damaged)
    if after <= before:
        sys.exit("FAIL: the planted violation did not raise the count (%s)" % arguments.damaged)
    print("Rejected as expected: %s" % arguments.damaged)


if __name__ == "__main__":
    main()
