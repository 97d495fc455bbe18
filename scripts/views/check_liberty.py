#!/usr/bin/env python3
# Timing models against the block's own port timing

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts" / "views"
CORNERS = ("slow", "typ", "fast")

# Sampled ports of each interface and their clocks
SAMPLE = [
    ("rx", "clk_core", ["rx_i[0]", "rx_q[15]", "rx_valid"]),
    ("itp_in", "clk_core", ["itp_in_i[0]", "itp_in_q[15]", "itp_in_valid"]),
    ("obs", "clk_core", ["obs_i[0]", "obs_q[15]", "obs_valid"]),
    ("reg inputs", "clk_reg", ["reg_we", "reg_addr[0]", "reg_addr[11]", "reg_wdata[0]", "reg_wdata[31]"]),
    ("itp_out", "clk_core", ["itp_out_i[0]", "itp_out_q[15]", "itp_out_valid"]),
    ("dac", "clk_core", ["dac_i[0]", "dac_q[15]", "dac_valid"]),
    ("reg outputs", "clk_reg", ["reg_ack", "reg_rdata[0]", "reg_rdata[31]"]),
]
INPUT_KINDS = ("setup", "hold")
OUTPUT_KINDS = ("output_max", "output_min")
KIND_TITLES = {
    "setup": "setup",
    "hold": "hold",
    "output_max": "clock to output max",
    "output_min": "clock to output min",
}
# Whether a model figure above the block's is pessimistic
PESSIMISTIC_WHEN_HIGHER = {"setup": True, "hold": True, "output_max": True, "output_min": False}
ARC_ROLES = {"setup": "setup", "hold": "hold", "output": "Reg Clk to Q"}

PORT_LINE = re.compile(
    r"^PORT (\S+) (setup|hold|output_max|output_min) (rise|fall) (none|-?\d+\.\d+)(?: (\S+))?(?: [\^v])?$")
ARC_LINE = re.compile(r"^ARC (\S+) (.+) (\S+)$")


class Failures:
    def __init__(self):
        self.lines = []

    def add(self, corner, message):
        self.lines.append(f"FAIL: liberty {corner}: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the timing models with the block's port timing")
    parser.add_argument("--build", required=True, help="flow build folder that holds final/final.odb")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--work", required=True, help="folder for logs and the wrapper")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=PATH",
                        help="model to check in place of the one in the views folder")
    # The model sees the chip's driver on a lumped pin load and the clock ports' nets from an ideal edge,
    # which moves its figures by up to about 17 ps from the block's. 30 ps leaves room for that and still
    # rejects a port driver counted twice (about 95 ps at typ) or a clock-to-output of another corner.
    parser.add_argument("--tolerance-ps", type=float, default=30.0)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    return parser.parse_args()


def read_ports(netlist):
    """Port directions and widths from the netlist's module header"""
    ports = []
    with open(netlist) as stream:
        header = stream.read(400000)
    match = re.search(r"module\s+mljet_dpd\s*\((.*?)\);(.*?)\n\s*\n", header, re.S)
    if not match:
        return None
    names = [name.strip() for name in match.group(1).split(",")]
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;",
                                             match.group(2), re.M):
        ports.append((name, direction, width))
    if sorted(names) != sorted(port[0] for port in ports):
        return None
    return ports


def write_wrapper(ports, path):
    lines = [f"module mljet_dpd_wrapper ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  mljet_dpd u_model ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run_session(command, environment, log, timeout):
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.monotonic() - started


def parse_session(corner, side, status, log, timeout, failures):
    """Figures and arcs of one session, or None when the session failed"""
    text = Path(log).read_text(errors="replace")
    if status == "timeout":
        failures.add(corner, f"{side} session stopped after {timeout} s ({log})")
        return None
    own_failures = [line for line in text.splitlines() if line.startswith("FAIL")]
    if status != 0 or own_failures:
        reason = own_failures[-1] if own_failures else f"exit status {status}"
        failures.add(corner, f"{side} session failed: {reason} ({log})")
        return None
    if not re.search(rf"^DONE {side} {corner}$", text, re.M):
        failures.add(corner, f"{side} session ended early ({log})")
        return None
    messages = [line for line in text.splitlines() if re.match(r"^(\[WARNING|\[ERROR|Warning|Error)", line)]
    if messages and side == "model":
        failures.add(corner, f"cannot read the model cleanly: {messages[0]}")
        return None
    if messages:
        failures.add(corner, f"the block session warned: {messages[0]} ({log})")
        return None
    figures = {}
    arcs = set()
    for line in text.splitlines():
        if line.startswith("PORT"):
            match = PORT_LINE.match(line)
            if not match:
                failures.add(corner, f"unparsed line in the {side} session: {line}")
                return None
            port, kind, edge, value, clock = match.groups()
            figures[(port, kind, edge)] = (None if value == "none" else float(value), clock)
        elif line.startswith("ARC"):
            match = ARC_LINE.match(line)
            if not match:
                failures.add(corner, f"unparsed line in the {side} session: {line}")
                return None
            arcs.add(match.groups())
    return figures, arcs


def main():
    arguments = parse_arguments()
    failures = Failures()
    corners = [corner.strip() for corner in arguments.corners.split(",") if corner.strip()]
    for corner in corners:
        if corner not in CORNERS:
            print(f"FAIL: liberty: unknown corner {corner}")
            return 1
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    views = Path(arguments.views)

    # Tools and files
    for tool in ("openroad", "sta"):
        if not shutil.which(tool):
            print(f"FAIL: liberty: {tool} is not on PATH")
            return 1
    models = {corner: views / f"mljet_dpd_{corner}.lib" for corner in corners}
    for item in arguments.model:
        corner, _, path = item.partition("=")
        if corner not in models or not path:
            print(f"FAIL: liberty: --model {item} names no checked corner")
            return 1
        models[corner] = Path(path)
    netlist = views / "mljet_dpd.v"
    for path in [netlist, Path(arguments.build) / "final" / "final.odb", *models.values()]:
        if not path.is_file():
            print(f"FAIL: liberty: missing {path}")
            return 1

    # Ports and the one-cell wrapper around the model
    ports = read_ports(netlist)
    if not ports:
        print(f"FAIL: liberty: cannot read the port list of {netlist}")
        return 1
    directions = {name: direction for name, direction, _ in ports}
    wrapper = work / "wrapper.v"
    write_wrapper(ports, wrapper)
    sample = []
    for interface, clock, names in SAMPLE:
        for name in names:
            base = name.split("[")[0]
            if base not in directions:
                print(f"FAIL: liberty: sampled port {name} is not a port of {netlist}")
                return 1
            sample.append((interface, name, clock, directions[base]))
    print(f"Block {Path(arguments.build).resolve() / 'final' / 'final.odb'} with the SPEF of each corner")
    print(f"Sampled {len(sample)} ports of {len(SAMPLE)} interfaces at {', '.join(corners)}, "
          f"tolerance {arguments.tolerance_ps:.0f} ps")

    # Measure the block and the model at each corner
    # Every session runs on one thread, and at most --jobs of them at once.
    environment = dict(os.environ, PROJECT_ROOT=str(ROOT), BUILD_DIR=str(Path(arguments.build).resolve()),
                       VIEWS_PORTS=" ".join(f"{name} {clock}" for _, name, clock, _ in sample))
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for corner in corners:
            for side in ("block", "model"):
                log = work / f"{corner}_{side}.log"
                session_environment = dict(environment, VIEWS_SIDE=side, VIEWS_CORNER=corner,
                                           VIEWS_MODEL=str(models[corner].resolve()), VIEWS_WRAPPER=str(wrapper))
                if side == "block":
                    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"]
                else:
                    command = ["sta", "-no_init", "-exit"]
                command.append(str(SCRIPTS / "port_timing.tcl"))
                print(f"Timing the {side} at {corner} (log {log})", flush=True)
                sessions[(corner, side)] = (log, pool.submit(run_session, command, session_environment, log,
                                                             arguments.timeout))
        results = {}
        for (corner, side), (log, future) in sessions.items():
            status, seconds = future.result()
            print(f"The {side} at {corner} took {seconds:.0f} s", flush=True)
            results[(corner, side)] = parse_session(corner, side, status, log, arguments.timeout, failures)

    # Compare figure by figure
    tolerance = arguments.tolerance_ps
    largest = (0.0, "")
    compared = 0
    for corner in corners:
        block = results[(corner, "block")]
        model = results[(corner, "model")]
        if block is None or model is None:
            continue
        block_figures, _ = block
        model_figures, model_arcs = model
        print()
        print(f"Corner {corner}: model {models[corner]}")
        print(f"{'Interface':<12} {'Port':<15} {'Check':<20} {'Edge':<5} {'Block ns':>9} {'Model ns':>9} "
              f"{'Diff ps':>8}  Model is")
        for interface, name, clock, direction in sample:
            role_kinds = INPUT_KINDS if direction == "input" else OUTPUT_KINDS
            roles = INPUT_KINDS if direction == "input" else ("output",)
            for role in roles:
                if (name, ARC_ROLES[role], clock) not in model_arcs:
                    failures.add(corner, f"{name} has no {ARC_ROLES[role]} arc from {clock} in the model")
            for kind in role_kinds:
                for edge in ("rise", "fall"):
                    block_value, block_clock = block_figures.get((name, kind, edge), (None, None))
                    model_value, model_clock = model_figures.get((name, kind, edge), (None, None))
                    title = f"{KIND_TITLES[kind]} {edge}"
                    if block_value is None or model_value is None:
                        missing = "block" if block_value is None else "model"
                        failures.add(corner, f"no {title} figure for {name} from the {missing}")
                        print(f"{interface:<12} {name:<15} {KIND_TITLES[kind]:<20} {edge:<5} "
                              f"{'-' if block_value is None else f'{block_value:.4f}':>9} "
                              f"{'-' if model_value is None else f'{model_value:.4f}':>9} {'-':>8}  missing")
                        continue
                    for side, side_clock in (("block", block_clock), ("model", model_clock)):
                        if side_clock != clock:
                            failures.add(corner, f"{name} {title} in the {side} is timed on {side_clock}, "
                                                 f"expected {clock}")
                    difference = (model_value - block_value) * 1000.0
                    compared += 1
                    if difference == 0.0:
                        verdict = "equal"
                    elif (difference > 0) == PESSIMISTIC_WHEN_HIGHER[kind]:
                        verdict = "pessimistic"
                    else:
                        verdict = "optimistic"
                    print(f"{interface:<12} {name:<15} {KIND_TITLES[kind]:<20} {edge:<5} {block_value:>9.4f} "
                          f"{model_value:>9.4f} {difference:>8.1f}  {verdict}")
                    if abs(difference) > abs(largest[0]):
                        largest = (difference, f"{name} {title} at {corner}")
                    if abs(difference) > tolerance:
                        failures.add(corner, f"{name} {title} off by {difference:.1f} ps "
                                             f"(block {block_value:.4f} ns, model {model_value:.4f} ns)")

    print()
    if failures.lines:
        for line in failures.lines:
            print(line)
        return 1
    print(f"PASS: liberty: {compared} figures at {', '.join(corners)} within {tolerance:.0f} ps "
          f"(largest {largest[0]:.1f} ps, {largest[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
