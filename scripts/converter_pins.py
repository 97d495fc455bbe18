#!/usr/bin/env python3
# Converter pin table

import argparse
import re
import sys
import textwrap
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
TIMING_TOLERANCE_PS = 1
PROVENANCE = re.compile(r"final\s+database\s+of\s+flow\s+run\s+(\S+)\s+at\s+commit\s+([0-9a-f]+)\.")
BORDER = re.compile(r"^=+( +=+)+$")


class Failure(Exception):
    pass


# Read one corner record
def read_record(path):
    record = {"ports": {}, "registers": {}, "insertion": {}, "outputs": {}}
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing record {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} is incomplete")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        try:
            if kind == "corner" and len(fields) == 2:
                record["corner"] = fields[1]
            elif kind == "liberty" and len(fields) >= 2:
                record["liberty"] = fields[1:]
            elif kind == "spef" and len(fields) == 2:
                record["spef"] = fields[1]
            elif kind == "die" and len(fields) == 6:
                record["dbu"] = int(fields[1])
                record["die"] = tuple(int(value) for value in fields[2:])
            elif kind == "notch" and len(fields) == 3:
                record["notch"] = (int(fields[1]), int(fields[2]))
            elif kind == "port" and len(fields) == 8:
                box = tuple(int(value) for value in fields[4:])
                record["ports"][fields[1]] = (fields[2], fields[3], box)
            elif kind == "clock_pin" and len(fields) == 3:
                record["clock_pin"] = (float(fields[1]), float(fields[2]))
            elif kind == "register" and len(fields) == 5:
                record["registers"][fields[1]] = (fields[2], fields[3], fields[4])
            elif kind == "insertion" and len(fields) == 4:
                record["insertion"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "output" and len(fields) == 4:
                record["outputs"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "end" and len(fields) == 1:
                pass
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    for key in ("corner", "liberty", "spef", "dbu", "notch", "clock_pin"):
        if key not in record:
            raise Failure(f"{path} holds no {key} line")
    return record


def paragraph(text):
    return textwrap.wrap(text, width=78, break_long_words=False, break_on_hyphens=False)


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), match.group(2)
    return name, ""


def um(value, dbu):
    return f"{value / dbu:.3f}"


# Write and read simple reStructuredText tables
def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [border]


def parse_tables(lines):
    tables = []
    index = 0
    while index < len(lines):
        if not BORDER.match(lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]

        def cells(text):
            values = []
            for column, (start, end) in enumerate(spans):
                stop = spans[column + 1][0] if column + 1 < len(spans) else len(text)
                values.append(text[start:stop].strip())
            return values

        if index + 2 >= len(lines) or lines[index + 2] != lines[index]:
            raise Failure(f"table at line {index + 1} has no header border")
        header = cells(lines[index + 1])
        rows = []
        row_lines = []
        end = index + 3
        while end < len(lines) and lines[end] != lines[index]:
            rows.append(cells(lines[end]))
            row_lines.append(end)
            end += 1
        if end == len(lines):
            raise Failure(f"table at line {index + 1} is not closed")
        tables.append({"header": header, "rows": rows, "lines": set(range(index, end + 1))})
        index = end + 1
    return tables


# Assemble the table from the corner records
def assemble(arguments):
    records = [read_record(path) for path in arguments.records]
    corners = [record["corner"] for record in records]
    if tuple(corners) != CORNERS:
        raise Failure(f"records are for {', '.join(corners)}, not {', '.join(CORNERS)}")
    first = records[0]
    for record in records[1:]:
        for key in ("dbu", "die", "notch", "ports", "registers"):
            if record[key] != first[key]:
                raise Failure(f"{record['corner']} and {first['corner']} disagree on {key}")

    dbu = first["dbu"]
    notch_x, notch_y = first["notch"]
    die_x0, die_y0, die_x1, die_y1 = first["die"]
    west = []
    south = []
    for name, (direction, layer, box) in first["ports"].items():
        if name == "clk_core":
            continue
        x0, y0, x1, y1 = box
        if x1 == notch_x and y0 >= notch_y:
            west.append((y0 + y1, name, "notch west", y1 - y0, x1 - x0))
        elif y1 == notch_y and x0 >= notch_x:
            south.append((x0 + x1, name, "notch south", x1 - x0, y1 - y0))
        else:
            raise Failure(f"{name} is not on the notch's west or south edge")
    walk = sorted(west) + sorted(south)
    if not any(name.startswith("dac_") for _, name, *_ in walk):
        raise Failure("no dac pins in the database")
    if not any(name.startswith("obs_") for _, name, *_ in walk):
        raise Failure("no obs pins in the database")

    rows = []
    depths = set()
    for number, (_, name, edge, width, depth) in enumerate(walk, 1):
        direction, layer, (x0, y0, x1, y1) = first["ports"][name]
        bus, bit = split_name(name)
        depths.add(depth)
        rows.append([number, bus, bit, edge, direction, layer,
                     um((x0 + x1) / 2, dbu), um((y0 + y1) / 2, dbu), um(width, dbu)])

    # Find the buses whose bits leave index order along the walk
    bits = {}
    for _, name, *_ in walk:
        bus, bit = split_name(name)
        if bit:
            bits.setdefault(bus, []).append(int(bit))
    scrambled = [bus for bus in sorted(bits) if bits[bus] != sorted(bits[bus])]

    if "clk_core" not in first["ports"]:
        raise Failure("no clk_core pin in the database")
    direction, layer, (x0, y0, x1, y1) = first["ports"]["clk_core"]
    if y0 == die_y0 or y1 == die_y1:
        clock_edge = "south" if y0 == die_y0 else "north"
        clock_width = x1 - x0
    elif x0 == die_x0 or x1 == die_x1:
        clock_edge = "west" if x0 == die_x0 else "east"
        clock_width = y1 - y0
    else:
        raise Failure("clk_core is not on a die edge")
    clock_row = ["clk_core", clock_edge, direction, layer,
                 um((x0 + x1) / 2, dbu), um((y0 + y1) / 2, dbu), um(clock_width, dbu)]

    # Take the extremes over the DAC registers and ports at each corner
    dac_ports = sorted(name for name in first["ports"] if name.startswith("dac_"))
    if sorted(first["registers"]) != dac_ports:
        raise Failure("the traced DAC registers do not match the dac pins")
    timing_rows = []
    for record in records:
        clock_early, clock_late = record["clock_pin"]
        registers = {register for register, _, _ in record["registers"].values()}
        if set(record["insertion"]) != registers or set(record["outputs"]) != set(dac_ports):
            raise Failure(f"{record['corner']} record misses DAC registers or ports")
        insertion = record["insertion"].values()
        outputs = record["outputs"].values()
        liberty = [name for name in record["liberty"] if name.startswith("sg13g2_stdcell_")]
        if len(liberty) != 1:
            raise Failure(f"{record['corner']} record names no standard-cell Liberty")
        timing_rows.append([
            record["corner"], liberty[0].removeprefix("sg13g2_stdcell_").removesuffix(".lib"), record["spef"],
            f"{min(early for early, _ in insertion) - clock_early:.3f}",
            f"{max(late for _, late in insertion) - clock_late:.3f}",
            f"{min(early for early, _ in outputs) - clock_early:.3f}",
            f"{max(late for _, late in outputs) - clock_late:.3f}"])
    registers = len({register for register, _, _ in first["registers"].values()})
    register_cells = sorted({cell for _, cell, _ in first["registers"].values()})
    buffer_cells = sorted({buffers for _, _, buffers in first["registers"].values()})
    if buffer_cells == ["none"]:
        buffer_text = "directly, without output buffers"
    elif all("," not in cells for cells in buffer_cells):
        buffer_text = f"each through one output buffer ({', '.join(buffer_cells)})"
    else:
        buffer_text = f"through output buffers ({', '.join(buffer_cells)})"

    if len(depths) == 1:
        depth_text = f"every pin reaches {um(depths.pop(), dbu)} um into the block from the notch boundary"
    else:
        depth_text = (f"the pins reach {um(min(depths), dbu)} to {um(max(depths), dbu)} um "
                      "into the block from the notch boundary")
    if scrambled:
        names = [f"``{bus}``" for bus in scrambled]
        listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        order_text = (f"The bits of {listed} do not follow their index along the edges, "
                      "so take the bit order from this table and not from the bit numbers.")
    else:
        order_text = "The bits of every bus follow their index along the edges."

    title = "Converter pin order"
    lines = [title, "=" * len(title), ""]
    lines += paragraph(
        "This table is generated by scripts/converter_pins.tcl from the final database of "
        f"flow run {arguments.run} at commit {arguments.commit}.")
    lines += [""]
    lines += paragraph(
        "The converter interface of Mljet-DPD faces the notch, the cut-away north-east quarter of the "
        "L-shaped outline. The DAC bus leaves the block on the notch's west edge and the observation bus "
        "enters on its south edge. The two edges meet at the inner corner of the notch, at "
        f"({um(notch_x, dbu)}, {um(notch_y, dbu)}) um.")
    lines += ["", "Pin order", "---------", ""]
    lines += paragraph(
        "The pins are numbered from the inner corner, first up the west edge from bottom to top, then "
        "along the south edge from the corner eastward. Positions are pin centres in um from the die "
        f"origin. Width is the pin's extent along its edge, and {depth_text}.")
    lines += [""]
    lines += paragraph(order_text)
    lines += [""]
    lines += format_table(["No.", "Port", "Bit", "Edge", "Direction", "Layer", "x (um)", "y (um)", "Width (um)"],
                          rows)
    lines += ["", "Clock pin", "---------", ""]
    lines += paragraph(f"The DAC bus is sampled on ``clk_core``, which enters on the die's {clock_edge} edge.")
    lines += [""]
    lines += format_table(["Port", "Edge", "Direction", "Layer", "x (um)", "y (um)", "Width (um)"], [clock_row])
    lines += ["", "DAC bus timing", "--------------", ""]
    lines += paragraph(
        f"The DAC registers are the {registers} flops ({', '.join(register_cells)}) that drive the "
        f"{len(dac_ports)} ``dac`` ports, {buffer_text}. They are found by tracing the fan-in of every "
        "``dac`` port in the timing graph. The insertion delay runs from ``clk_core`` to the clock pins "
        "of these registers. The clock-to-output runs from ``clk_core`` to the ``dac`` ports and covers "
        "rising and falling data on every port.")
    lines += [""]
    lines += paragraph(
        "Each corner is timed in its own OpenROAD session with the functional constraints, the clock "
        "tree propagated and the corner's parasitics. The standard-cell and SRAM Liberty views of the "
        "corner are read together. Minimum figures come from the early analysis and maximum figures "
        "from the late analysis, so they carry the 0.95 and 1.05 derates of the constraints. The "
        "figures count from the rising clock edge at the ``clk_core`` pin and include the driving cell "
        "that the constraints place on every input.")
    lines += [""]
    lines += format_table(["Corner", "Liberty", "Parasitics", "Insertion min (ns)", "Insertion max (ns)",
                           "Clock to output min (ns)", "Clock to output max (ns)"], timing_rows)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"Table written: {arguments.out} ({len(rows)} pins, {registers} DAC registers)")
    for row in timing_rows:
        print(f"  {row[0]}: insertion {row[3]} to {row[4]} ns, clock to output {row[5]} to {row[6]} ns")


# Compare a regenerated table with the committed one
def read_table_file(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {path}")
    lines = path.read_text().splitlines()
    tables = {}
    for table in parse_tables(lines):
        tables[table["header"][0]] = table
    for key in ("No.", "Port", "Corner"):
        if key not in tables:
            raise Failure(f"{path} has no table headed {key}")
    covered = set().union(*(table["lines"] for table in tables.values()))
    prose = [(number + 1, line) for number, line in enumerate(lines) if number not in covered]
    return tables, prose


def pin_name(row):
    return f"{row[1]}[{row[2]}]" if row[2] else row[1]


def compare(arguments):
    committed, committed_prose = read_table_file(arguments.committed)
    fresh, fresh_prose = read_table_file(arguments.fresh)
    label = arguments.committed
    failures = []

    # Compare pins, order and geometry
    old_pins = {pin_name(row): row for row in committed["No."]["rows"]}
    new_pins = {pin_name(row): row for row in fresh["No."]["rows"]}
    for name in sorted(set(new_pins) - set(old_pins)):
        failures.append(f"{name} is in the database but not in {label}")
    for name in sorted(set(old_pins) - set(new_pins)):
        failures.append(f"{name} is in {label} but not in the database")
    old_order = [name for name in old_pins if name in new_pins]
    new_order = [name for name in new_pins if name in old_pins]
    for position, (new, old) in enumerate(zip(new_order, old_order), 1):
        if new != old:
            failures.append(f"order differs from place {position}: {new} in the database, {old} in {label}")
            break
    for name in new_order:
        old = old_pins[name]
        new = new_pins[name]
        for column, field in ((0, "number"), (3, "edge"), (4, "direction"), (5, "layer"), (8, "width")):
            if new[column] != old[column]:
                failures.append(f"{name} {field} {new[column]} in the database, {old[column]} in {label}")
        if new[6:8] != old[6:8]:
            failures.append(f"{name} position ({new[6]}, {new[7]}) um in the database, "
                            f"({old[6]}, {old[7]}) um in {label}")

    if committed["Port"]["rows"] != fresh["Port"]["rows"]:
        failures.append(f"clock pin {fresh['Port']['rows']} in the database, {committed['Port']['rows']} in {label}")

    # Compare timing within the tolerance
    old_timing = {row[0]: row for row in committed["Corner"]["rows"]}
    new_timing = {row[0]: row for row in fresh["Corner"]["rows"]}
    if sorted(old_timing) != sorted(new_timing):
        failures.append(f"timing corners {sorted(new_timing)} regenerated, {sorted(old_timing)} in {label}")
    headers = fresh["Corner"]["header"]
    for corner in sorted(set(old_timing) & set(new_timing)):
        old = old_timing[corner]
        new = new_timing[corner]
        for column, header in enumerate(headers):
            if column < 3:
                if new[column] != old[column]:
                    failures.append(f"{corner} {header} {new[column]} regenerated, {old[column]} in {label}")
                continue
            try:
                difference = abs(round(float(new[column]) * 1000) - round(float(old[column]) * 1000))
            except ValueError:
                failures.append(f"{corner} {header} unparsed: {new[column]!r}, {old[column]!r}")
                continue
            if difference > TIMING_TOLERANCE_PS:
                failures.append(f"{corner} {header} {new[column]} regenerated, {old[column]} in {label}")

    # Compare the prose around the tables
    for (_, new), (number, old) in zip(fresh_prose, committed_prose):
        if new != old:
            failures.append(f"{label} line {number} differs from the generated text: {old!r}")
            break
    if len(fresh_prose) != len(committed_prose):
        failures.append(f"{label} has {len(committed_prose)} lines of text, the generated table "
                        f"{len(fresh_prose)}")

    for failure in failures:
        print(f"FAIL: converter pins: {failure}")
    if failures:
        raise SystemExit(1)
    print(f"PASS: converter pins: {len(new_pins)} pins, clk_core and timing at {len(new_timing)} corners "
          f"match {label}")


def provenance(arguments):
    path = Path(arguments.committed)
    match = PROVENANCE.search(path.read_text()) if path.is_file() else None
    if not match:
        raise Failure(f"cannot read the flow run and commit from {path}")
    print(f"CONVERTER_RUN={match.group(1)} CONVERTER_COMMIT={match.group(2)}")


def main():
    parser = argparse.ArgumentParser(description="Converter pin table")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="assemble the table from the corner records")
    table.add_argument("--run", required=True)
    table.add_argument("--commit", required=True)
    table.add_argument("--out", required=True)
    table.add_argument("records", nargs="+")
    check = commands.add_parser("compare", help="compare a regenerated table with the committed one")
    check.add_argument("committed")
    check.add_argument("fresh")
    origin = commands.add_parser("provenance", help="print the run and commit a committed table names")
    origin.add_argument("committed")
    arguments = parser.parse_args()
    try:
        {"table": assemble, "compare": compare, "provenance": provenance}[arguments.command](arguments)
    except Failure as failure:
        print(f"FAIL: converter pins: {failure}", file=sys.stderr if arguments.command == "provenance" else sys.stdout)
        raise SystemExit(1)


if __name__ == "__main__":
    main()
