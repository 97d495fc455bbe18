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
MODE_CORNERS = {"func": CORNERS, "shift": ("slow", "fast"), "capture": ("slow", "fast")}

# Every timed port of each interface and its clock, by bus or bit name
# scan_en and scan_mode are held constant in every mode, so they are left out. The library's scan flops check
# setup and hold at D and SCD whatever SCE holds, so each mode times every data, register and scan port.
PORT_GROUPS = [
    ("rx", "clk_core", ["rx_i", "rx_q", "rx_valid"]),
    ("itp_in", "clk_core", ["itp_in_i", "itp_in_q", "itp_in_valid"]),
    ("obs", "clk_core", ["obs_i", "obs_q", "obs_valid"]),
    ("reg inputs", "clk_reg", ["reg_we", "reg_addr", "reg_wdata"]),
    ("scan inputs", "clk_core", [f"scan_in[{bit}]" for bit in range(7)]),
    ("scan inputs", "clk_reg", ["scan_in[7]"]),
    ("itp_out", "clk_core", ["itp_out_i", "itp_out_q", "itp_out_valid"]),
    ("dac", "clk_core", ["dac_i", "dac_q", "dac_valid"]),
    ("reg outputs", "clk_reg", ["reg_ack", "reg_rdata"]),
    ("scan outputs", "clk_core", [f"scan_out[{bit}]" for bit in range(7)]),
    ("scan outputs", "clk_reg", ["scan_out[7]"]),
]
# reg_req and the resets are bounded by a maximum delay without hold in func and shift, so they are left out
# there. In capture reg_req is a clk_reg input, and each reset pin has recovery and removal at every flop that
# it clears, besides setup and hold at the data inputs that it reaches. The model merges both into its setup
# and hold arcs. rst_reg_n also clears two clk_core flops.
INTERFACES = {
    "func": PORT_GROUPS,
    "shift": PORT_GROUPS,
    "capture": PORT_GROUPS + [
        ("reg request", "clk_reg", ["reg_req"]),
        ("resets", "clk_core", ["rst_core_n", "rst_reg_n"]),
        ("resets", "clk_reg", ["rst_reg_n"]),
    ],
}
# The model arc that must cover each reset check of the block
RESET_COVER = {"recovery": "setup", "removal": "hold"}
# Ports printed in the table of each corner
FUNCTIONAL_SAMPLE = [
    ("rx", "clk_core", ["rx_i[0]", "rx_q[15]", "rx_valid"]),
    ("itp_in", "clk_core", ["itp_in_i[0]", "itp_in_q[15]", "itp_in_valid"]),
    ("obs", "clk_core", ["obs_i[0]", "obs_q[15]", "obs_valid"]),
    ("reg inputs", "clk_reg", ["reg_we", "reg_addr[0]", "reg_addr[11]", "reg_wdata[0]", "reg_wdata[31]"]),
    ("itp_out", "clk_core", ["itp_out_i[0]", "itp_out_q[15]", "itp_out_valid"]),
    ("dac", "clk_core", ["dac_i[0]", "dac_q[15]", "dac_valid"]),
    ("reg outputs", "clk_reg", ["reg_ack", "reg_rdata[0]", "reg_rdata[31]"]),
]
TEST_SAMPLE = FUNCTIONAL_SAMPLE + [
    ("scan inputs", "clk_core", ["scan_in[0]", "scan_in[6]"]),
    ("scan inputs", "clk_reg", ["scan_in[7]"]),
    ("scan outputs", "clk_core", ["scan_out[0]", "scan_out[6]"]),
    ("scan outputs", "clk_reg", ["scan_out[7]"]),
]
SAMPLE = {
    "func": FUNCTIONAL_SAMPLE,
    "shift": TEST_SAMPLE,
    "capture": TEST_SAMPLE + [
        ("reg request", "clk_reg", ["reg_req"]),
        ("resets", "clk_core", ["rst_core_n", "rst_reg_n"]),
    ],
}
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
# Figures that the chip's hold checks use, and the sign of a model figure that would hide a hold miss
HOLD_SIGN = {"hold": -1.0, "output_min": 1.0}
ARC_ROLES = {"setup": "setup", "hold": "hold", "output": "Reg Clk to Q"}

PORT_LINE = re.compile(r"^PORT (\S+) (\S+) (setup|hold|recovery|removal|output_max|output_min) (rise|fall) "
                       r"(none|-?\d+\.\d+)(?: (\S+))?(?: [\^v] (\S+))?$")
ARC_LINE = re.compile(r"^ARC (\S+) (.+) (\S+)$")


class Failures:
    def __init__(self, title):
        self.title = title
        self.lines = []

    def add(self, corner, message):
        self.lines.append(f"FAIL: {self.title} {corner}: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the timing models with the block's port timing")
    parser.add_argument("--source", required=True,
                        help="folder of the database the views came from, with final.odb and the final SPEF files")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--work", required=True, help="folder for logs and the wrapper")
    parser.add_argument("--mode", default="func", choices=sorted(INTERFACES))
    parser.add_argument("--corners", help="corners to check, by default the mode's own")
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=PATH",
                        help="model to check in place of the one in the views folder")
    # The model drives each output's own net as a lumped load, which puts its clock-to-output up to 3.5 ps
    # below the block's at slow. Setup and hold requirements agree within 0.1 ps.
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    # A model figure on the optimistic side for hold hides a hold miss at the chip, so it gets a tolerance
    # of its own that covers rounding and nothing else.
    parser.add_argument("--hold-tolerance-ps", type=float, default=2.0)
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
            port, sampled, kind, edge, value, clock, role = match.groups()
            figures[(port, sampled, kind, edge)] = (None if value == "none" else float(value), clock, role)
        elif line.startswith("ARC"):
            match = ARC_LINE.match(line)
            if not match:
                failures.add(corner, f"unparsed line in the {side} session: {line}")
                return None
            arcs.add(match.groups())
    return figures, arcs


def main():
    arguments = parse_arguments()
    mode = arguments.mode
    heading = "liberty" if mode == "func" else f"liberty {mode}"
    failures = Failures(heading)
    corners = MODE_CORNERS[mode]
    if arguments.corners:
        corners = [corner.strip() for corner in arguments.corners.split(",") if corner.strip()]
    for corner in corners:
        if corner not in CORNERS:
            print(f"FAIL: {heading}: unknown corner {corner}")
            return 1
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    views = Path(arguments.views)

    # Tools and files
    for tool in ("openroad", "sta"):
        if not shutil.which(tool):
            print(f"FAIL: {heading}: {tool} is not on PATH")
            return 1
    # The functional models keep the names of release 1.0
    stem = "mljet_dpd" if mode == "func" else f"mljet_dpd_{mode}"
    models = {corner: views / f"{stem}_{corner}.lib" for corner in corners}
    for item in arguments.model:
        corner, _, path = item.partition("=")
        if corner not in models or not path:
            print(f"FAIL: {heading}: --model {item} names no checked corner")
            return 1
        models[corner] = Path(path)
    netlist = views / "mljet_dpd.v"
    source = Path(arguments.source).resolve()
    sdc = ROOT / "flow" / "sdc" / f"{mode}.sdc"
    for path in [netlist, source / "final.odb", sdc, *models.values()]:
        if not path.is_file():
            print(f"FAIL: {heading}: missing {path}")
            return 1

    # Ports and the one-cell wrapper around the model
    ports = read_ports(netlist)
    if not ports:
        print(f"FAIL: {heading}: cannot read the port list of {netlist}")
        return 1
    directions = {name: direction for name, direction, _ in ports}
    wrapper = work / "wrapper.v"
    write_wrapper(ports, wrapper)
    widths = {name: width for name, _, width in ports}
    timed = []
    for interface, clock, names in INTERFACES[mode]:
        for name in names:
            base = name.split("[")[0]
            if base not in directions:
                print(f"FAIL: {heading}: port {name} is not a port of {netlist}")
                return 1
            bits = [name]
            if base == name and widths[base]:
                high, low = (int(index) for index in widths[base].strip("[]").split(":"))
                bits = [f"{base}[{bit}]" for bit in range(low, high + 1)]
            timed.extend((interface, bit, clock, directions[base]) for bit in bits)
    timed_names = {name for _, name, _, _ in timed}
    clocks_of = {name: sum(1 for _, other, _, _ in timed if other == name) for name in timed_names}
    for interface, clock, names in SAMPLE[mode]:
        for name in names:
            if name not in timed_names:
                print(f"FAIL: {heading}: sampled port {name} is not among the timed ports")
                return 1
    sample_names = {name for _, _, names in SAMPLE[mode] for name in names}
    print(f"Block {source / 'final.odb'} with the SPEF of each corner, {mode} mode from {sdc}")
    print(f"Timing {len(timed)} port clocks of {len(INTERFACES[mode])} interface groups at {', '.join(corners)}, "
          f"tolerance {arguments.tolerance_ps:.1f} ps, {arguments.hold_tolerance_ps:.1f} ps towards hold")

    # Measure the block and the model at each corner
    # Every session runs on one thread, and at most --jobs of them at once.
    environment = dict(os.environ, PROJECT_ROOT=str(ROOT), VIEWS_SOURCE=str(source), VIEWS_MODE=mode,
                       VIEWS_PORTS=" ".join(f"{name} {clock}" for _, name, clock, _ in timed),
                       VIEWS_RESETS=" ".join(sorted({name for group, name, _, _ in timed if group == "resets"})))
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
    hold_tolerance = arguments.hold_tolerance_ps
    largest = (0.0, "")
    closest_hold = (None, "")
    compared = 0
    covered = 0
    for corner in corners:
        block = results[(corner, "block")]
        model = results[(corner, "model")]
        if block is None or model is None:
            continue
        block_figures, _ = block
        model_figures, model_arcs = model
        print()
        print(f"Corner {corner}: model {models[corner]}, sampled ports")
        print(f"{'Interface':<12} {'Port':<15} {'Clock':<9} {'Check':<20} {'Edge':<5} {'Block ns':>9} {'Model ns':>9} "
              f"{'Diff ps':>8}  Model is")
        corner_largest = (0.0, "")
        corner_hold = (None, "")
        for interface, port, clock, direction in timed:
            shown = port in sample_names
            name = f"{port} on {clock}" if clocks_of[port] > 1 else port
            role_kinds = INPUT_KINDS if direction == "input" else OUTPUT_KINDS
            roles = INPUT_KINDS if direction == "input" else ("output",)
            for role in roles:
                if (port, ARC_ROLES[role], clock) not in model_arcs:
                    failures.add(corner, f"{name} has no {ARC_ROLES[role]} arc from {clock} in the model")
            for kind in role_kinds:
                for edge in ("rise", "fall"):
                    block_value, block_clock, _ = block_figures.get((port, clock, kind, edge), (None, None, None))
                    model_value, model_clock, _ = model_figures.get((port, clock, kind, edge), (None, None, None))
                    title = f"{KIND_TITLES[kind]} {edge}"
                    # A reset pin's assertion edge has no check where the pin reaches no data input
                    if interface == "resets" and block_value is None and model_value is None:
                        if shown:
                            print(f"{interface:<12} {port:<15} {clock:<9} {KIND_TITLES[kind]:<20} {edge:<5} "
                                  f"{'-':>9} {'-':>9} {'-':>8}  none")
                        continue
                    if block_value is None or model_value is None:
                        missing = "block" if block_value is None else "model"
                        failures.add(corner, f"no {title} figure for {name} from the {missing}")
                        print(f"{interface:<12} {port:<15} {clock:<9} {KIND_TITLES[kind]:<20} {edge:<5} "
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
                    if shown:
                        print(f"{interface:<12} {port:<15} {clock:<9} {KIND_TITLES[kind]:<20} {edge:<5} "
                              f"{block_value:>9.4f} {model_value:>9.4f} {difference:>8.1f}  {verdict}")
                    if abs(difference) > abs(corner_largest[0]):
                        corner_largest = (difference, f"{name} {title}")
                    if abs(difference) > tolerance:
                        failures.add(corner, f"{name} {title} off by {difference:.1f} ps "
                                             f"(block {block_value:.4f} ns, model {model_value:.4f} ns)")

                    # A hold requirement below the block's, or a minimum clock to output above it, lets the
                    # chip pass a hold check that the block would miss.
                    if kind in HOLD_SIGN:
                        towards_hold = HOLD_SIGN[kind] * difference
                        if corner_hold[0] is None or towards_hold > corner_hold[0]:
                            corner_hold = (towards_hold, f"{name} {title}")
                        if towards_hold > hold_tolerance:
                            failures.add(corner, f"{name} {title} optimistic for hold by {towards_hold:.1f} ps "
                                                 f"(block {block_value:.4f} ns, model {model_value:.4f} ns)")

        # Hold the model's setup and hold arcs of each reset pin to its recovery and removal
        for interface, port, clock, direction in timed:
            if interface != "resets":
                continue
            name = f"{port} on {clock}" if clocks_of[port] > 1 else port
            for check, cover in RESET_COVER.items():
                timed_edges = 0
                for edge in ("rise", "fall"):
                    block_value = block_figures.get((port, clock, check, edge), (None,))[0]
                    model_value = model_figures.get((port, clock, cover, edge), (None,))[0]
                    if block_value is None:
                        continue
                    timed_edges += 1
                    covered += 1
                    if model_value is None:
                        shortfall = float("inf")
                    else:
                        shortfall = (block_value - model_value) * 1000.0
                    verdict = f"{cover} covers it" if shortfall <= hold_tolerance else f"{cover} short"
                    print(f"{interface:<12} {port:<15} {clock:<9} {check:<20} {edge:<5} {block_value:>9.4f} "
                          f"{'-' if model_value is None else f'{model_value:.4f}':>9} {0.0 - shortfall:>8.1f}  "
                          f"{verdict}")
                    if shortfall > hold_tolerance:
                        failures.add(corner, f"{name} {check} {edge} of the block is not covered by the model's "
                                             f"{cover} arc (block {block_value:.4f} ns, model "
                                             f"{'none' if model_value is None else f'{model_value:.4f} ns'})")
                if timed_edges == 0:
                    failures.add(corner, f"{name} has no timed {check} check in the block")

        if corner_hold[0] is None:
            failures.add(corner, "no hold figure was compared")
            continue
        print(f"Corner {corner}: {len(timed)} ports, largest difference {corner_largest[0]:.1f} ps "
              f"({corner_largest[1]}), most optimistic for hold {corner_hold[0]:+.1f} ps ({corner_hold[1]})")
        if abs(corner_largest[0]) > abs(largest[0]):
            largest = (corner_largest[0], f"{corner_largest[1]} at {corner}")
        if closest_hold[0] is None or corner_hold[0] > closest_hold[0]:
            closest_hold = (corner_hold[0], f"{corner_hold[1]} at {corner}")

    print()
    if failures.lines:
        for line in failures.lines:
            print(line)
        return 1
    resets = f", {covered} recovery and removal figures covered by the model's arcs" if covered else ""
    print(f"PASS: {heading}: {compared} figures at {', '.join(corners)} within {tolerance:.1f} ps "
          f"(largest {largest[0]:.1f} ps, {largest[1]}), none optimistic for hold by more than "
          f"{hold_tolerance:.1f} ps (most {closest_hold[0]:+.1f} ps, {closest_hold[1]}){resets}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
