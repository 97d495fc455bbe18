# Shared helpers for the sign-off scripts

import os
import subprocess
import time

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
CELL_VERILOG_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
SRAM_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
SRAM_NAME = "RM_IHPSG13_1P_256x32_c2_bm_bist"


class CheckFailure(Exception):
    pass


def say(message):
    print(message, flush=True)


def require_files(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckFailure("missing input %s" % path)


def run(command, log_path, timeout, cwd=None):
    say("Running %s (log %s)" % (os.path.basename(command[0]), log_path))
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckFailure("%s timed out after %d s" % (os.path.basename(command[0]), timeout))
        except FileNotFoundError:
            raise CheckFailure("%s is not installed" % command[0])
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        for line in tail:
            say("  " + line)
        raise CheckFailure("%s failed with status %d" % (os.path.basename(command[0]), result.returncode))
    say("  done in %.0f s" % (time.time() - start))
