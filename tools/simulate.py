#!/usr/bin/env python3
# ==============================================================================
# simulate.py
# One Poppy run for the scan and reset scripts
# ==============================================================================

import subprocess
import time
from pathlib import Path

TIMESCALE = "1ns/1ps"


def run(files: list[str], top: str, folder: Path, plusargs: list[str] = (),
        include_dirs: list[str] = (), gate_level: bool = False, seed: int = 1,
        timeout: int = 600) -> tuple[int, str, float]:
    """Compiles and runs top in four states; returns exit code, log and seconds."""
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    file_list.write_text("\n".join(str(name) for name in files) + "\n")

    command = ["poppy", "sim", "-f", str(file_list), "--top", top,
               "--timescale", TIMESCALE, "--cache", str(folder / "cache"),
               "--threads", "1", "--build-threads", "2", "--seed", str(seed)]
    command += [f"-I{directory}" for directory in include_dirs]

    if gate_level:
        command.append("-nospecify")
    command += list(plusargs)

    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        code, log = result.returncode, result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        code, log = 124, f"timed out after {timeout} s\n"
    seconds = time.time() - start
    (folder / "sim.log").write_text(" ".join(command) + "\n\n" + log)
    return code, log, seconds
