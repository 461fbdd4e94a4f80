#!/usr/bin/env python3
# ==============================================================================
# check_status_hold.py
# Proof that the status snapshot holds during its handshake
# ==============================================================================
#
# Usage: check_status_hold.py RTL_DIR [--rtl-patch FILE]
#
# The ring copies the status snapshot on ring_clk while the status request is
# up, so the snapshot's clock gate must stay closed whenever the request or the
# synchronised acknowledge is high. The control unit is read with Yosys, the
# gate's enable pin is found by name, and a SAT proof shows that the enable is
# low in either case, from any register state.

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

SOURCES = ["bpe_pkg.sv", "bpe_clock_gate.sv", "bpe_sync.sv", "bpe_ctrl.sv"]
GATE = "u_status_gate"
HOLD_TERMS = ["sts_req", "sts_ack_sync"]
CELL_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
PROOF_DONE = "SAT proof finished - no model found: SUCCESS!"


def yosys_script(rtl: Path, liberty: Path) -> str:
    files = " ".join(str(rtl / name) for name in SOURCES)
    lines = [
        f"read_liberty -lib {liberty}",
        f"read_slang {files} --top bpe_ctrl",
        "hierarchy -top bpe_ctrl",
        "proc",
        "flatten",
        "opt_clean",
        f"select -assert-count 1 c:{GATE}.u_icg %ci1:+[ENA] w:{GATE}.enable %i",
        "delete t:ICG*",
    ]

    # Register outputs are free in the first step of -seq 1
    for term in HOLD_TERMS:
        lines.append(f"sat -seq 1 -set {term} 1 -verify -prove {GATE}.enable 0")
    return "\n".join(lines) + "\n"


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=Path)
    parser.add_argument("--rtl-patch", type=Path, help="patch applied to a copy of the RTL first")
    arguments = parser.parse_args()

    name = arguments.rtl.as_posix()
    liberty = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / CELL_LIBERTY
    if not liberty.exists():
        print(f"FAIL  {name} status hold  no cell Liberty at {liberty}")
        return 1
    if shutil.which("yosys") is None:
        print(f"FAIL  {name} status hold  yosys not found")
        return 1

    with tempfile.TemporaryDirectory() as folder:
        rtl = arguments.rtl.resolve()
        if arguments.rtl_patch:
            name = f"{name}+{arguments.rtl_patch.stem}"
            copy = Path(folder) / "rtl"
            shutil.copytree(rtl, copy)
            patched = subprocess.run(["patch", "-s", "-p1", "-d", folder, "-i", str(arguments.rtl_patch.resolve())],
                                     capture_output=True, text=True)
            if patched.returncode != 0:
                print(f"FAIL  {name} status hold  patch did not apply: {patched.stdout}{patched.stderr}".strip())
                return 1
            rtl = copy
        script = Path(folder) / "status_hold.ys"
        script.write_text(yosys_script(rtl, liberty))
        result = subprocess.run(["yosys", "-q", "-l", str(Path(folder) / "yosys.log"), "-s", str(script)],
                                capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
        log = (Path(folder) / "yosys.log").read_text() if (Path(folder) / "yosys.log").exists() else ""

    proofs = log.count(PROOF_DONE)
    if result.returncode == 0 and proofs == len(HOLD_TERMS):
        print(f"PASS  {name} status hold  {GATE} enable proved low while {' or '.join(HOLD_TERMS)} is high")
        return 0
    errors = [line.strip() for line in (log + result.stderr).splitlines() if "ERROR" in line]
    detail = errors[0] if errors else f"exit {result.returncode}, {proofs} of {len(HOLD_TERMS)} proofs done"
    print(f"FAIL  {name} status hold  {detail}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
