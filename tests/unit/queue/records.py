import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))


def build(rtl_dir, build_dir, defines):
    command = ["verilator", "--cc", "--exe", "--build", "-j", "2", "-O3",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-LATCH", "-Wno-MULTIDRIVEN",
               "--top-module", "top_fail_queue", "-Mdir", build_dir,
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "harness.cpp"),
               os.path.join(rtl_dir, "top_fail_queue.sv"),
               os.path.join(rtl_dir, "clock_gate.sv"),
               os.path.join(ROOT, "tb", "cells", "sg13g2_slgcp_1.v")]
    for define in defines:
        command += ["-CFLAGS", f"-D{define}"]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(build_dir, "Vtop_fail_queue")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "unit", "queue"))
    parser.add_argument("--define", action="append", default=[], help="C++ macro for the harness")
    args = parser.parse_args()

    os.makedirs(args.build_dir, exist_ok=True)
    binary = build(args.rtl, args.build_dir, args.define)
    result = subprocess.run([binary, "+verilator+rand+reset+2", "+verilator+seed+1"],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or not lines or lines[-1] != "QUEUE PASS":
        print("FAIL: the record queue did not keep the records it took at the rising edge")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
