# ------------------------------------------------------------------
# run.py   a netlist with a cut reset must fail the four-state check
# ------------------------------------------------------------------
import os
import re
import subprocess
import sys
import tempfile

NETLIST    = sys.argv[1] if len(sys.argv) > 1 else "build/fracturer/1_synth.v"
FLOP       = r"\u_merge0.shot_tvalid$"
OUTPUT     = "shot0_tvalid"
RESET_NET  = r"\merger_rst_n[0]"
BUFFERS    = ("BUFx", "HB1x", "HB2x", "HB3x", "HB4x")
OUT_DIR    = "build/fourstate_bad"


def result(passed, text):
    print(f"fourstate-bad: {'PASS' if passed else 'FAIL'} {text}")
    return 0 if passed else 1


def cells_of(text):
    cells = {}
    for match in re.finditer(r"^  (\w+) (\S+) +\((.*?)\);", text, re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match[3]))
        cells[match[2]] = (match[1], pins, match)
    return cells


# A buffer chain from the reset net keeps its polarity, so tying such a pin
# high cuts the reset and leaves the rest of the next-state logic as it is
def reset_pin(cells, drivers, cell_name):
    _, pins, _ = cells[cell_name]
    for pin, net in pins.items():
        if pin in ("Y", "QN"):
            continue
        while net != RESET_NET and net in drivers:
            kind, buffer_pins, _ = cells[drivers[net]]
            if not kind.startswith(BUFFERS):
                break
            net = buffer_pins["A"]
        if net == RESET_NET:
            return pin
    return None


def main():
    if not os.path.isfile(NETLIST):
        return result(False, f"no netlist at {NETLIST}")
    with open(NETLIST) as stream:
        text = stream.read()

    # Flop of the output and the gate in front of it
    cells   = cells_of(text)
    drivers = {net: name for name, (_, pins, _) in cells.items()
               for pin, net in pins.items() if pin in ("Y", "QN")}
    flops = [name for name in cells if name.startswith(FLOP)]
    if len(flops) != 1:
        return result(False, f"{len(flops)} flops named {FLOP}* in {NETLIST}, expected one")
    gate = drivers.get(cells[flops[0]][1]["D"])
    pin  = reset_pin(cells, drivers, gate) if gate else None
    if pin is None:
        return result(False, f"no pin of the gate before {flops[0]} is fed by {RESET_NET} through buffers")

    # Bad netlist
    kind, pins, match = cells[gate]
    body = match[0].replace(f".{pin}({pins[pin]})", f".{pin}(1'b1)")
    with tempfile.TemporaryDirectory(prefix="fourstate_bad.") as work:
        bad = os.path.join(work, "1_synth_cut.v")
        with open(bad, "w") as stream:
            stream.write(text[:match.start()] + body + text[match.end():])
        del text
        print(f"cut: {kind} {gate} pin {pin} tied high, {flops[0]} keeps no reset")
        check = subprocess.run([sys.executable, "scripts/check_fourstate.py", bad, "--out", OUT_DIR],
                               capture_output=True, text=True)
    print(check.stdout, end="")

    # Expected failure
    rows = [line.split() for line in check.stdout.splitlines() if line.strip().startswith(OUTPUT)]
    flagged = len(rows) == 1 and rows[0][2] != "ok"
    verdicts = [line for line in check.stdout.splitlines() if line.startswith("fourstate: ")]
    if check.returncode == 0 or not verdicts or not verdicts[-1].startswith("fourstate: FAIL on"):
        return result(False, "the check did not fail on its outputs")
    if not flagged:
        return result(False, f"the check failed, but not on {OUTPUT}")
    return result(True, f"the check failed on {OUTPUT} as it should")


if __name__ == "__main__":
    sys.exit(main())
