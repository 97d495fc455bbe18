#!/usr/bin/env python3
# Cell count by unit

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Planned size of each unit, in standard cells
UNITS = [
    ("u_predistorter", "Predistorter", 8000),
    ("u_canceller", "Canceller", 11000),
    ("u_engine", "Adaptation engine", 7500),
    ("u_capture", "Capture and alignment", 1500),
    ("u_regport", "Register port", 2000),
]
TOP = "top"

# Cell classes of the SG13G2 library
CLASSES = [
    ("flop", "Flip-flops", r"sg13g2_s?df\w+_\d+"),
    ("latch", "Latches and clock gates", r"sg13g2_(dl[hl]\w*|s?lgcp)_\d+"),
    ("xor", "XOR and XNOR", r"sg13g2_x(n)?or2_\d+"),
    ("complex", "AND-OR and OR-AND", r"sg13g2_(a21o|a21oi|a221oi|a22oi|o21ai)_\d+"),
    ("simple", "NAND, NOR, AND, OR", r"sg13g2_(nand[234]b?|nor[234]b?|and[234]|or[234])_\d+"),
    ("mux", "Multiplexers", r"sg13g2_mux[24]_\d+"),
    ("buffer", "Inverters and buffers", r"sg13g2_(inv|buf|dlygate4sd[123]|ebufn|einvn)_\d+"),
    ("tie", "Tie cells", r"sg13g2_tie(hi|lo)"),
    ("other", "Other", r"sg13g2_(sighold|antennanp|decap_\d+|fill_\d+)"),
]
SRAM_PATTERN = re.compile(r"RM_IHPSG13_1P_\w+")

# The SG13G2 flip-flops have no enable pin, so yosys names the flops that
# it gave a hold multiplexer after the enable type
ENABLE_FLOP = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")

DEFAULT_LIBERTY = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
]

# Booth arrays are written as gates, so yosys finds no $mul in them
BOOTH_MODULES = {"complex_multiplier": "complex 16 x 16 Booth"}

YOSYS_TIMEOUT = 600

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE_LINE = re.compile(r"  " + IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\($")
DECLARATION = re.compile(r"  (wire|input|output|inout|reg|assign|supply0|supply1|tri)\b")


class Failure(Exception):
    pass


def progress(message):
    print(message, file=sys.stderr, flush=True)


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


# Netlist

def read_netlist(path):
    if not path.is_file():
        raise Failure(f"netlist {path} not found")
    modules = {}
    module = None
    cells = None
    state = "outside"
    with open(path, encoding="utf-8", errors="replace") as netlist:
        for number, line in enumerate(netlist, 1):
            line = line.rstrip("\n")
            stripped = line.strip()
            if state == "header":
                if stripped.endswith(");"):
                    state = "body"
                continue
            if state == "declaration":
                if stripped.endswith(";"):
                    state = "body"
                continue
            if state == "instance":
                if line == "  );":
                    state = "body"
                elif not line.startswith("    "):
                    raise Failure(f"unparsed line {number} in an instance of {module}: {stripped[:80]}")
                continue
            if stripped == "" or (stripped.startswith("(*") and stripped.endswith("*)")):
                continue
            if state == "outside":
                if stripped.startswith("/*") and stripped.endswith("*/"):
                    continue
                match = re.match(r"module\s+" + IDENTIFIER + r"\s*\(", line)
                if not match:
                    raise Failure(f"unparsed line {number}: {stripped[:80]}")
                module = plain_name(match.group(1))
                cells = modules.setdefault(module, [])
                state = "body" if stripped.endswith(");") else "header"
                continue
            if line == "endmodule":
                state = "outside"
                continue
            if DECLARATION.match(line):
                if not stripped.endswith(";"):
                    state = "declaration"
                continue
            match = INSTANCE_LINE.match(line)
            if not match:
                raise Failure(f"unparsed line {number} in module {module}: {stripped[:80]}")
            cells.append((plain_name(match.group(1)), plain_name(match.group(2))))
            state = "instance"
    if state != "outside":
        raise Failure(f"netlist {path} ends inside a module")
    if not modules:
        raise Failure(f"netlist {path} holds no module")
    return modules


def cell_total(counts):
    return sum(counts[key] for key, _, _ in CLASSES)


def cell_class(cell_type):
    for key, _, pattern in CLASSES:
        if re.fullmatch(pattern, cell_type):
            return key
    return None


def netlist_units(modules, top):
    if top not in modules:
        raise Failure(f"top module {top} not in the netlist")
    unit_names = {unit for unit, _, _ in UNITS}
    classes = defaultdict(Counter)
    paths = defaultdict(lambda: defaultdict(Counter))
    srams = Counter()
    unclassed = Counter()

    # Count one leaf cell
    def count(cell_type, instance, unit, path):
        if SRAM_PATTERN.fullmatch(cell_type):
            srams[unit] += 1
            return
        key = cell_class(cell_type)
        if key is None:
            unclassed[cell_type] += 1
            return
        classes[unit][key] += 1
        paths[unit][path][key] += 1
        if key == "flop" and ENABLE_FLOP.search(instance):
            classes[unit]["enable"] += 1

    # Walk one module instance
    def walk(module, unit, path, depth):
        if depth > 64:
            raise Failure(f"hierarchy deeper than 64 levels at {path}")
        for cell_type, instance in modules[module]:
            if cell_type in modules:
                walk(cell_type, unit, f"{path}.{instance}", depth + 1)
            else:
                count(cell_type, instance, unit, path)

    for cell_type, instance in modules[top]:
        unit = instance if instance in unit_names else TOP
        if cell_type in modules:
            walk(cell_type, unit, instance, 1)
        else:
            count(cell_type, instance, TOP, top)

    if unclassed:
        listed = ", ".join(f"{name} ({number})" for name, number in sorted(unclassed.items()))
        raise Failure(f"cells not classed: {listed}")
    instances = {instance for _, instance in modules[top]}
    for unit, _, _ in UNITS:
        if unit not in instances:
            raise Failure(f"unit {unit} not instantiated in {top}")
        if not cell_total(classes[unit]):
            raise Failure(f"unit {unit} holds no standard cell")
    return classes, paths, srams


# Word-level operators

def yosys_design(rtl_files, liberty_files, top, work):
    yosys = shutil.which("yosys")
    if yosys is None:
        raise Failure("yosys not found on PATH")
    words = work / "words.json"
    arithmetic = work / "arithmetic.json"
    script = work / "words.ys"
    libraries = " ".join(str(path) for path in liberty_files)
    sources = " ".join(str(path) for path in rtl_files)
    script.write_text(
        f"read_liberty -lib {libraries}\n"
        f"read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top {top} {sources}\n"
        f"hierarchy -top {top}\n"
        "proc\nopt\nwreduce\nopt_clean\n"
        f"write_json {words}\n"
        "alumacc\nopt\nmemory_collect\n"
        f"write_json {arithmetic}\n"
    )
    log = work / "yosys.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run([yosys, "-q", "-l", str(log), "-s", str(script)],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=YOSYS_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"yosys did not finish within {YOSYS_TIMEOUT} s")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-5:]
        raise Failure("yosys failed: " + " | ".join(tail))
    try:
        return json.loads(words.read_text()), json.loads(arithmetic.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"yosys output not readable: {error}")


def parameter(cell, name):
    value = cell["parameters"].get(name, "0")
    if isinstance(value, int):
        return value
    if value and set(value) <= set("01"):
        return int(value, 2)
    raise Failure(f"parameter {name} of a {cell['type']} cell is {value!r}")


def design_units(design, top):
    modules = design["modules"]
    if top not in modules:
        raise Failure(f"yosys design has no module {top}")
    unit_names = {unit for unit, _, _ in UNITS}

    def walk(name, unit, depth):
        if depth > 64:
            raise Failure(f"yosys hierarchy deeper than 64 levels at {name}")
        yield unit, name, modules[name]
        for instance, cell in modules[name]["cells"].items():
            if cell["type"] in modules and not modules[cell["type"]]["attributes"].get("blackbox"):
                yield from walk(cell["type"], unit, depth + 1)

    yield TOP, top, modules[top]
    for instance, cell in modules[top]["cells"].items():
        if cell["type"] in modules and not modules[cell["type"]]["attributes"].get("blackbox"):
            unit = plain_name(instance)
            yield from walk(cell["type"], unit if unit in unit_names else TOP, 1)


def word_level(words, arithmetic, top):
    summary = defaultdict(lambda: {"booth": Counter(), "mul": Counter(), "add": [], "alu": 0,
                                   "macc": 0, "flop_bits": 0, "enable_bits": 0,
                                   "memory_bits": 0, "mux_bits": 0})
    seen = set()
    for unit, name, module in design_units(words, top):
        entry = summary[unit]
        seen.add(unit)
        base = name.split("$")[0]
        if base in BOOTH_MODULES:
            entry["booth"][BOOTH_MODULES[base]] += 1
        for cell in module["cells"].values():
            kind = cell["type"]
            if kind == "$mul":
                entry["mul"][(parameter(cell, "A_WIDTH"), parameter(cell, "B_WIDTH"))] += 1
            elif kind in ("$add", "$sub", "$neg"):
                entry["add"].append(parameter(cell, "Y_WIDTH"))
            elif kind in ("$mux", "$pmux", "$bmux"):
                entry["mux_bits"] += parameter(cell, "WIDTH")
    for unit, name, module in design_units(arithmetic, top):
        entry = summary[unit]
        for cell in module["cells"].values():
            kind = cell["type"]
            if kind == "$alu":
                entry["alu"] += 1
            elif kind.startswith("$macc"):
                entry["macc"] += 1
            elif kind.startswith("$") and ("dff" in kind or kind == "$dlatch"):
                entry["flop_bits"] += parameter(cell, "WIDTH")
                if "EN_POLARITY" in cell["parameters"]:
                    entry["enable_bits"] += parameter(cell, "WIDTH")
            elif kind == "$mem_v2":
                entry["memory_bits"] += parameter(cell, "SIZE") * parameter(cell, "WIDTH")
    for unit, _, _ in UNITS:
        if unit not in seen:
            raise Failure(f"unit {unit} not in the yosys design of the RTL")
    return summary


# Report

def multiplier_text(entry):
    parts = [f"{count} {kind}" for kind, count in sorted(entry["booth"].items())]
    parts += [f"{count} of {a} x {b}" for (a, b), count in sorted(entry["mul"].items())]
    return ", ".join(parts) if parts else "none"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {value}".rstrip() for value in row[1:]]
    return "\n".join(lines) + "\n"


def report(classes, words):
    order = [(unit, title, estimate) for unit, title, estimate in UNITS] + [(TOP, "Top", None)]
    totals = Counter()
    size_rows = []
    class_rows = []
    for unit, title, estimate in order:
        counts = classes[unit]
        cells = cell_total(counts)
        totals.update(counts)
        entry = words[unit]
        ratio = f"{cells / estimate:.2f}" if estimate else ""
        size_rows.append([
            f"{title} (``{unit}``)" if unit != TOP else "Top (glue, reset synchronizers)",
            f"{estimate:,}" if estimate else "",
            f"{cells:,}",
            ratio,
            f"{counts['flop']:,}",
            multiplier_text(entry),
            f"{len(entry['add'])}",
            f"{counts['mux']:,}",
            f"{cells - counts['flop'] - counts['mux']:,}",
        ])
        class_rows.append([title] + [f"{counts[key]:,}" for key, _, _ in CLASSES])
    estimate_total = sum(estimate for _, _, estimate in UNITS)
    cells_total = cell_total(totals)
    size_rows.append(["Total", f"{estimate_total:,}", f"{cells_total:,}",
                      f"{cells_total / estimate_total:.2f}", f"{totals['flop']:,}", "", "",
                      f"{totals['mux']:,}", f"{cells_total - totals['flop'] - totals['mux']:,}"])
    class_rows.append(["Total"] + [f"{totals[key]:,}" for key, _, _ in CLASSES])

    text = list_table("Cell count by unit",
                      ["Unit", "Estimate", "Cells", "Ratio", "Flip-flops", "Multipliers (RTL)",
                       "Adders (RTL)", "Mux cells", "Other cells"], size_rows)
    text += "\n" + list_table("Cells by class",
                              ["Unit"] + [title for _, title, _ in CLASSES], class_rows)
    return text, cells_total, estimate_total


def summary_text(classes, paths, srams, words, netlist, rtl_files, cells_total, estimate_total):
    lines = [f"netlist {netlist}", f"RTL {len(rtl_files)} files in {rtl_files[0].parent}", ""]
    for unit, title, estimate in UNITS + [(TOP, "Top", None)]:
        counts = classes[unit]
        cells = cell_total(counts)
        entry = words[unit]
        head = f"{unit}: {cells} cells"
        if estimate:
            head += f", estimate {estimate}, ratio {cells / estimate:.2f}"
            if cells > 1.25 * estimate:
                head += ", over by more than 25%"
        lines.append(head)
        lines.append("  classes " + ", ".join(f"{key} {counts[key]}" for key, _, _ in CLASSES if counts[key]))
        lines.append(f"  flip-flops with the enable in logic {counts['enable']}")
        lines.append(f"  SRAM macros {srams[unit]} (not counted)")
        lines.append("   cells  flops  instance")
        for path, counts in sorted(paths[unit].items(), key=lambda item: -cell_total(item[1])):
            lines.append(f"  {cell_total(counts):6d} {counts['flop']:6d}  {path}")
        widths = ", ".join(str(width) for width in sorted(entry["add"], reverse=True)) or "none"
        lines.append(f"  multipliers {multiplier_text(entry)}")
        lines.append(f"  adders and subtractors {len(entry['add'])} (bits {widths})")
        lines.append(f"  after alumacc {entry['alu']} $alu, {entry['macc']} $macc")
        lines.append(f"  flop bits {entry['flop_bits']} ({entry['enable_bits']} with a load enable), "
                     f"register array bits {entry['memory_bits']}, word mux bits {entry['mux_bits']}")
        lines.append("")
    lines.append(f"total {cells_total} cells without SRAM macros, estimate {estimate_total}, "
                 f"ratio {cells_total / estimate_total:.2f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Cell count by unit of the synthesized netlist")
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build/flow/synth.v"))
    parser.add_argument("--rst", help="write the tables to this file instead of stdout")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL sources")
    parser.add_argument("--liberty", action="append", help="Liberty file for the blackbox cells")
    parser.add_argument("--top", default="mljet_dpd")
    parser.add_argument("--work", help="folder for the yosys files (a temporary folder by default)")
    arguments = parser.parse_args()

    try:
        netlist = Path(arguments.netlist)
        progress(f"Reading netlist {netlist}")
        modules = read_netlist(netlist)
        classes, paths, srams = netlist_units(modules, arguments.top)
        progress(f"Found {len(modules)} modules, {sum(cell_total(c) for c in classes.values())} cells")

        rtl_files = sorted(Path(arguments.rtl).glob("*.sv"))
        if not rtl_files:
            raise Failure(f"no RTL files in {arguments.rtl}")
        if arguments.liberty:
            liberty_files = [Path(path) for path in arguments.liberty]
        else:
            pdk = os.environ.get("PDK_ROOT")
            if not pdk:
                raise Failure("PDK_ROOT not set and no --liberty given")
            liberty_files = [Path(pdk) / path for path in DEFAULT_LIBERTY]
        for path in liberty_files:
            if not path.is_file():
                raise Failure(f"Liberty file {path} not found")

        progress(f"Running yosys on {len(rtl_files)} RTL files")
        if arguments.work:
            work = Path(arguments.work)
            work.mkdir(parents=True, exist_ok=True)
            words, arithmetic = yosys_design(rtl_files, liberty_files, arguments.top, work)
        else:
            with tempfile.TemporaryDirectory(prefix="unit_size_") as folder:
                words, arithmetic = yosys_design(rtl_files, liberty_files, arguments.top, Path(folder))
        operators = word_level(words, arithmetic, arguments.top)

        tables, cells_total, estimate_total = report(classes, operators)
        summary = summary_text(classes, paths, srams, operators, netlist, rtl_files,
                               cells_total, estimate_total)
    except Failure as failure:
        print(f"FAIL: unit size: {failure}")
        return 1
    except Exception as error:
        print(f"FAIL: unit size: crashed with {type(error).__name__}: {error}")
        return 1

    if arguments.rst:
        Path(arguments.rst).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.rst).write_text(tables)
        progress(f"Wrote {arguments.rst}")
    else:
        print(tables)
    print(summary, end="")
    print(f"PASS: unit size: {len(UNITS)} units, {cells_total} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
