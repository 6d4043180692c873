import os
import re
import subprocess
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
CELL_PRIMITIVES = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# clock-to-Q given to every flop and latch model, in ns
CLOCK_TO_Q = "0.05"


def fail(message):
    print(message)
    sys.exit(1)


# The kit's models have zero delays, so a flop behind a deeper clock buffer can take the new Q
# of its neighbour. A run-time copy gives every flop and latch output a short clock-to-Q.
def delayed_cell_models(work):
    for path in (CELL_MODELS, CELL_PRIMITIVES):
        if not path.exists():
            fail(f"missing cell model {path}")
    text = CELL_MODELS.read_text()
    patched = []
    count = 0
    for module in re.split(r"(?=`celldefine)", text):
        if re.search(r"\bihp_(dff|latch)", module):
            module, hits = re.subn(r"^(\s*)(buf|not)\s*\(\s*(Q|Q_N)\s*,", rf"\1\2 #{CLOCK_TO_Q} (\3,", module, flags=re.M)
            count += hits
        patched.append(module)
    if count == 0:
        fail(f"no sequential outputs found to delay in {CELL_MODELS}")
    work.mkdir(parents=True, exist_ok=True)
    target = work / "cells_delayed.v"
    target.write_text("".join(patched))
    return [CELL_PRIMITIVES, target]


def sram_models(cells):
    files = []
    for cell in sorted(cells):
        path = SRAM_MODELS / f"{cell}.v"
        if not path.exists():
            fail(f"missing SRAM model {path}")
        files.append(path)
    if any(cell.startswith("RM_IHPSG13_1P_") for cell in cells):
        files.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return files


def run_icarus(work, top, files, log_name, timeout):
    binary = (work / f"{log_name}.vvp").resolve()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(binary)] + [str(path) for path in files]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / f"{log_name}.compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog failed, log in {work / (log_name + '.compile.log')}\n{result.stderr[-2000:]}")
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, cwd=work, timeout=timeout)
    (work / f"{log_name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"vvp failed, log in {work / (log_name + '.log')}")
    return result.stdout
