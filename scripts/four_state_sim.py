#!/usr/bin/env python3
"""Four-state reset simulation of eresma_btb in Icarus Verilog, one run per revision."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
MACRO_MODELS = [
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeram_256x128.sv",
    "rtl/macros/fakeregfile_128x64.sv",
]
TESTBENCH = [
    "tb/four_state/icgx1_model.v",
    "tb/eresma_btb_if.sv",
    "tb/four_state/eresma_four_state_tb.sv",
]

# Icarus 13 rejects the bank queue's function calls in array indices, so Yosys reads the
# SystemVerilog and writes plain Verilog. The clock gate stays a black box there and gets the
# model of tb/four_state in Icarus.
GATE_STUB = """(* blackbox *)
module ICGx1_ASAP7_75t_L(input CLK, input ENA, input SE, output GCLK);
endmodule
"""


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=PROJECT, stdout=out, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    return result.returncode


def simulate(revision, rtl_root, build):
    build.mkdir(parents=True, exist_ok=True)
    design = json.loads((PROJECT / f"designs/eresma_btb_{revision}.json").read_text())
    sources = [str(rtl_root / name) for name in MACRO_MODELS + design["files"]]

    stub = build / "gate_stub.v"
    stub.write_text(GATE_STUB)
    plain = build / f"eresma_btb_{revision}.v"
    script = (f"read_verilog {stub}; read_slang --keep-hierarchy {' '.join(sources)} --top eresma_btb; "
              f"hierarchy -top eresma_btb; proc; memory_collect; write_verilog -noattr {plain}")
    if run(["yosys", "-q", "-p", script], build / "yosys.log") != 0:
        print(f"four-state {revision}: Yosys failed, see {build / 'yosys.log'}")
        return False

    binary = build / "four_state.vvp"
    command = ["iverilog", "-g2012", "-I", str(PROJECT / "tb"), "-o", str(binary), "-s", "eresma_four_state_tb",
               str(plain)] + [str(PROJECT / name) for name in TESTBENCH]
    if run(command, build / "iverilog.log") != 0:
        print(f"four-state {revision}: Icarus compile failed, see {build / 'iverilog.log'}")
        return False

    log = build / "vvp.log"
    status = run(["vvp", "-n", str(binary)], log)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("four-state:") or line.startswith("FOUR-STATE"):
            print(f"{revision}: {line}")
    return status == 0 and any(line.startswith("FOUR-STATE PASS") for line in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", choices=["base", "final", "both"], default="both")
    parser.add_argument("--rtl-root", default=str(PROJECT),
                        help="tree whose rtl/ is simulated, for a modified copy")
    parser.add_argument("--build", default="build/verif/four_state")
    args = parser.parse_args()

    revisions = ["base", "final"] if args.revision == "both" else [args.revision]
    passed = True
    for revision in revisions:
        if not simulate(revision, Path(args.rtl_root).resolve(), PROJECT / args.build / revision):
            passed = False

    if passed:
        print(f"four-state: PASS ({', '.join(revisions)})")
        return 0
    print(f"four-state: FAIL ({', '.join(revisions)})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
