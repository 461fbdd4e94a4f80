#!/usr/bin/env python3
# ==============================================================================
# eco2_hand_mutants.py
# Hand-made mutants of the readback-status ECO's new logic
# ==============================================================================

import argparse
import json
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))

import run_bench
import simulate

SOURCE = ROOT / "build/eco2/src"
DESIGN = ROOT / "eco/eco2_design.json"
TESTS  = ["reset_ring", "ecc_log", "reset_main", "ecc"]

STATUS_BIT = "status_live.readback_uncorrectable = readback_uncorrectable & readback_done;"
RESULT_OR  = "result_uncorrectable = result_uncorrectable | readback[level].uncorrectable;"
LOAD       = "readback_uncorrectable <= !(rst | write_readback) & result_uncorrectable;"
LEVEL1_BIT = "assign readback.uncorrectable = dropped_q[0][1];"
LEVEL2_BIT = "readback.uncorrectable = dropped_q[0][1];"
RING_READ  = "read_value[2:0] = {status.readback_uncorrectable, status.readback_pending, status.readback_done};"

# Name, edits (file, text of the patched copy, replacement), and for a mutant
# that no input can show, the reason
MUTANTS = [
    ("bit_forced_0", [("bpe_ctrl.sv", STATUS_BIT, "status_live.readback_uncorrectable = 1'b0;")], None),
    ("bit_forced_1", [("bpe_ctrl.sv", STATUS_BIT, "status_live.readback_uncorrectable = 1'b1;")], None),
    ("done_gate_removed", [("bpe_ctrl.sv", STATUS_BIT, "status_live.readback_uncorrectable = readback_uncorrectable;")],
     None),
    ("levels_or_to_and", [("bpe_ctrl.sv", RESULT_OR,
                           "result_uncorrectable = result_uncorrectable & readback[level].uncorrectable;")], None),
    ("levels_1_2_swapped", [("bpe_ctrl.sv", RESULT_OR, "result_uncorrectable = result_uncorrectable | "
                             "readback[(level == 1) ? 2 : (level == 2) ? 1 : level].uncorrectable;")], None),
    ("or_outside_valid", [("bpe_ctrl.sv", RESULT_OR, "result_uncorrectable = result_uncorrectable;"),
                          ("bpe_ctrl.sv", "readback_result = readback_result | readback[level].valid;",
                           "readback_result = readback_result | readback[level].valid;\n      " + RESULT_OR)], None),
    ("command_clear_removed", [("bpe_ctrl.sv", LOAD, "readback_uncorrectable <= !rst & result_uncorrectable;")],
     None),
    ("reset_clear_removed", [("bpe_ctrl.sv", LOAD, "readback_uncorrectable <= rst ? readback_uncorrectable "
                                                    ": !write_readback & result_uncorrectable;")],
     "The main reset also clears done, and done sets again only at an edge that loads the register, so the "
     "value that the reset left is never read."),
    ("level1_dropped", [("bpe_level1.sv", LEVEL1_BIT, "assign readback.uncorrectable = 1'b0;")], None),
    ("level1_lane_0", [("bpe_level1.sv", LEVEL1_BIT, "assign readback.uncorrectable = dropped_q[0][0];")], None),
    ("level1_forwarding_ignored", [("bpe_level1.sv", LEVEL1_BIT,
                                    "assign readback.uncorrectable = ecc_valid_q[1] & ecc_uncorrectable_q[1];")], None),
    ("level2_dropped", [("bpe_level2.sv", LEVEL2_BIT, "readback.uncorrectable = 1'b0;")], None),
    ("level2_forwarding_ignored", [
        ("bpe_level2.sv", "  logic                       readback_folded_q;\n",
         "  logic                       readback_folded_q;\n  logic                       unforwarded_q;\n"),
        ("bpe_level2.sv", "    readback_folded_q   <= join_here[UPDATE_STAGE];",
         "    readback_folded_q   <= join_here[UPDATE_STAGE];\n"
         "    unforwarded_q       <= active[UPDATE_STAGE][1] & ecc_uncorrectable_q[1];"),
        ("bpe_level2.sv", LEVEL2_BIT, "readback.uncorrectable = unforwarded_q;")], None),
    ("level2_fold_select", [("bpe_level2.sv", LEVEL2_BIT, "readback.uncorrectable = dropped_q[0][!readback_folded_q];")],
     "A level-2 pseudo-update issues only beside a lane 0 on another level-2 bank, so it never joins at level 2 "
     "and the fold select is 0 whenever the result is valid."),
    ("level2_fold_inverted", [("bpe_level2.sv", LEVEL2_BIT,
                               "readback.uncorrectable = dropped_q[0][readback_folded_q];")], None),
    ("file_levels_set", [("bpe_file_level.sv", "readback.uncorrectable = 1'b0;", "readback.uncorrectable = 1'b1;")],
     None),
    ("ring_read_bit_3", [("bpe_ring.sv", RING_READ, "read_value[3:0] = {status.readback_uncorrectable, 1'b0, "
                          "status.readback_pending, status.readback_done};")], None),
    ("ring_reset_clears_copy", [
        ("bpe_ring.sv", ".enable      (sts_req_sync & !sts_ack),", ".enable      ((sts_req_sync & !sts_ack) | ring_rst),"),
        ("bpe_ring.sv", "    status <= sts_data;\n",
         "    status <= sts_data;\n    if (ring_rst) status.readback_uncorrectable <= 1'b0;\n")], None),
]

NO_OP = ("no_op", [("bpe_ctrl.sv", "endmodule", "// no change\nendmodule")], None)


def first_failure(log: str, code: int) -> str:
    for line in log.splitlines():
        if "BENCH FAIL" in line or "%Error" in line or "$error" in line:
            return line.strip()
    return f"exit {code}, no BENCH PASS"


def run_mutant(name: str, edits: list, folder: Path) -> tuple[str, str]:
    """Returns the verdict and the first failing test with its first line."""
    copy = folder / name
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(SOURCE / "rtl", copy / "rtl")
    for file, old, new in edits:
        path = copy / "rtl" / file
        text = path.read_text()
        if text.count(old) != 1:
            return "not applied", f"{file} holds the text {text.count(old)} times"
        path.write_text(text.replace(old, new))

    design = json.loads(DESIGN.read_text())
    replace = {source: str(copy / "rtl" / Path(source).name) for source in design["files"]}
    files = [str((ROOT / source).resolve()) for source in run_bench.sources(design, replace)]
    for test in TESTS:
        code, log, _ = simulate.run(files, design["bench"]["top"], copy / "sim",
                                    plusargs=[f"+test={test}", "+period_ns=1.25"], include_dirs=[str(copy / "rtl")])
        (copy / f"{test}.log").write_text(log)
        if code != 0 or not run_bench.passed(log):
            return "caught", f"{test}: {first_failure(log, code)}"
    return "survived", ""


def main() -> int:
    parser = argparse.ArgumentParser(description="hand-made mutants of the ECO's new logic on the patched copy")
    parser.add_argument("names", nargs="*", help="mutants to run, all by default")
    parser.add_argument("--no-op", action="store_true", help="add a mutant that changes nothing, which must survive")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", type=Path, default=ROOT / "build/eco2/hand_mutants")
    arguments = parser.parse_args()

    if not (SOURCE / "rtl/bpe_ctrl.sv").exists():
        print(f"no patched copy in {SOURCE}, run make eco-source first")
        return 1
    mutants = [mutant for mutant in MUTANTS if not arguments.names or mutant[0] in arguments.names]
    if arguments.no_op:
        mutants.append(NO_OP)

    # The patched copy itself must pass every test
    verdict, detail = run_mutant("unchanged", [], arguments.out)
    if verdict != "survived":
        print(f"FAIL  unchanged copy {detail}")
        return 1

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda mutant: run_mutant(mutant[0], mutant[1], arguments.out), mutants))

    bad = 0
    for (name, _, reason), (verdict, detail) in zip(mutants, results):
        if verdict == "survived" and reason:
            detail = f"unobservable: {reason}"
        elif verdict != "caught":
            bad += 1
        print(f"{verdict:11s} {name:26s} {detail}")
    caught = sum(verdict == "caught" for verdict, _ in results)
    print(f"eco2_hand_mutants: {caught} of {len(mutants)} caught, {bad} survived or not applied without a reason")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
