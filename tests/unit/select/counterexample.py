import argparse
import sys

COLUMNS = ["rst_n", "hsel", "htrans", "hwrite", "haddr", "hsize", "hwdata", "hready", "write_phase", "waited", "log_acknowledge",
           "log_request", "log_select", "select_expected", "log_enable", "enable_expected"]


def read_steps(path):
    names = {}
    scopes = []
    values = {}
    steps = []
    step_code = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                if words[4] == "smt_step":
                    step_code = words[3]
                elif len(scopes) == 1:
                    names[words[3]] = words[4]
            elif words[0][0] == "b":
                code = words[1]
                if code == step_code:
                    steps.append(dict(values))
                elif code in names:
                    values[names[code]] = int(words[0][1:], 2) if "x" not in words[0] else None
            elif words[0][0] in "01" and words[0][1:] in names:
                values[names[words[0][1:]]] = int(words[0][0])
    steps.append(dict(values))
    # The first record holds only the values before step 0.
    return steps[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--step", type=int, required=True, help="step of the failed assertion")
    args = parser.parse_args()

    # The trace holds one step past the failure.
    steps = read_steps(args.vcd)[:args.step + 1]
    if not steps:
        print("counterexample: no steps in " + args.vcd)
        return 1

    # TABLE
    print("step " + " ".join(COLUMNS))
    for number, values in enumerate(steps):
        cells = []
        for name in COLUMNS:
            value = values.get(name)
            cells.append("-" if value is None else f"{value:x}")
        print(f"{number:4d} " + " ".join(f"{cell:>{len(name)}}" for cell, name in zip(cells, COLUMNS)))

    # LOG_CTRL WRITE IN QUESTION
    # A write with wait states shows its value in its own final cycle, one
    # without wait states in the cycle after its data phase.
    last = len(steps) - 1
    final = steps[last]
    if final.get("write_phase") == 1 and final.get("waited") == 1:
        write = last
    else:
        writes = [number for number, values in enumerate(steps[:last])
                  if values.get("write_phase") == 1 and values.get("hready") == 1]
        write = writes[-1] if writes else None
    ports = f"log_select 0x{final.get('log_select', 0):x} at step {last} against 0x{final.get('select_expected', 0):x}"
    if write is None:
        print("counterexample: no LOG_CTRL write, " + ports)
        return 0
    data = steps[write].get("hwdata", 0)
    print(f"counterexample: LOG_CTRL write 0x{data:08x} (bits 7:4 0x{(data >> 4) & 0xf:x}) in its data phase "
          f"at step {write}, " + ports)
    return 0


if __name__ == "__main__":
    sys.exit(main())
