#!/usr/bin/env python3
# ==============================================================================
# run_bench.py
# Testbench runs in Poppy or Verilator, with a summary line
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODELS = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/fakeregfile_32x46.sv"]


def sources(design: dict, replace: dict[str, str]) -> list[str]:
    files = [replace.get(name, name) for name in design["files"]]
    kit = str(Path(os.environ["FLOW_HOME"]) / KIT_CELLS)
    return files + MACRO_MODELS + [kit] + design["bench"]["files"]


def run_name(plusargs: str) -> str:
    return ",".join(word.lstrip("+") for word in plusargs.split())


TOOL_NOTE = re.compile(r"^(- |\S+:\d+: (warning|note):)")


def passed(log: str) -> bool:
    lines = [line for line in log.splitlines() if line.strip()]
    body = [line for line in lines if not TOOL_NOTE.match(line)]
    failed = any("BENCH FAIL" in line or "%Error" in line or "$error" in line for line in lines)
    return bool(body) and body[-1].strip() == "BENCH PASS" and not failed


def build_verilator(files: list[str], top: str, folder: Path, threads: int) -> Path:
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Irtl", "--Mdir", str(folder / "obj"),
               "-j", str(threads), "-O2"] + files
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"verilator build failed, see {folder / 'build.log'}")
    return folder / "obj" / f"V{top}"


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", choices=["poppy", "verilator"], default="poppy")
    parser.add_argument("--out", default="build/sim")
    parser.add_argument("--replace", action="append", default=[], help="FILE=COPY")
    parser.add_argument("--period-ns", default="1.25")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    os.chdir(ROOT)
    design = json.loads(Path("design.json").read_text())
    replace = dict(item.split("=", 1) for item in arguments.replace)
    files = sources(design, replace)
    top = design["bench"]["top"]
    folder = Path(arguments.out) / arguments.simulator
    folder.mkdir(parents=True, exist_ok=True)

    binary = None
    if arguments.simulator == "verilator":
        binary = build_verilator(files, top, folder, arguments.threads)
    else:
        (folder / "files.f").write_text("\n".join(files) + "\n")

    good = 0
    bad = 0
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)
        words = plusargs.split() + [f"+period_ns={arguments.period_ns}"]
        if binary:
            command = [str(binary)] + words
        else:
            command = ["poppy", "sim", "-f", str(folder / "files.f"), "--top", top,
                       "--timescale", design["bench"].get("timescale", "1ns/1ps"),
                       "--cache", str(folder / "cache"), "--threads", "1", "-Irtl"] + words
        start = time.time()
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        seconds = time.time() - start
        log = result.stdout + result.stderr
        (folder / f"{name}.log").write_text(log)
        ok = result.returncode == 0 and passed(log)
        good += ok
        bad += not ok
        figures = [line.strip() for line in log.splitlines() if line.startswith("FIGURE")]
        print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {seconds:6.1f} s  {' '.join(figures)}")

    print(f"bench: {good} passed, {bad} failed")
    return 0 if bad == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
