# ------------------------------------------------------------------
# check_fourstate.py   four-state reset check of a netlist in Icarus
# ------------------------------------------------------------------
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
BENCH        = "tb/fourstate_tb.sv"
BENCH_TOP    = "fourstate_tb"
MODELS       = sorted(glob.glob("rtl/models/*.sv"))
KIT_SUFFIX   = "_ASAP7_75t_R"
FLAVOUR_CELL = re.compile(r"^\s+([A-Za-z0-9_]+_ASAP7_75t_)(L|SL)\s", re.M)


def verdict(passed, text):
    print(f"fourstate: {'PASS' if passed else 'FAIL'} {text}")
    return 0 if passed else 1


def module_names(path):
    with open(path) as stream:
        return re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", stream.read(), re.M)


# ------------------------------------------------------------------
# Run-time copies of the kit models
# ------------------------------------------------------------------
# Icarus cannot let a source module override one in a library file, so the
# kit's DFFASRHQNx1 and ICGx1 are cut from a copy and the project's models
# stand instead. The L and SL cells have the R cells' function, and the kit
# ships R models only, so each flavour the netlist uses gets a renamed copy.
def kit_copies(kit_dir, flavours, skip, out_dir):
    cut = re.compile(r"^module\s+(%s)\b.*?^endmodule\s*$" % "|".join(map(re.escape, skip)), re.M | re.S)
    copies = []
    for name in KIT_FILES:
        with open(os.path.join(kit_dir, name)) as stream:
            text = cut.sub("", stream.read())
        for flavour in ["R"] + flavours:
            path = os.path.join(out_dir, name.replace("_RVT_", f"_{flavour}VT_"))
            with open(path, "w") as stream:
                stream.write(text if flavour == "R" else text.replace(KIT_SUFFIX, f"_ASAP7_75t_{flavour}"))
            copies.append(path)
    return copies


# Status of a step, None for a time-out and -1 when the tool cannot start
def run(command, log_path, limit):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            return None
        except OSError as error:
            log.write(f"{command[0]}: {error}\n")
            return -1
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/fourstate")
    parser.add_argument("--compile-limit", type=int, default=1200)
    parser.add_argument("--run-limit", type=int, default=1200)
    args = parser.parse_args()

    # Inputs
    if not os.path.isfile(args.netlist) or os.path.getsize(args.netlist) == 0:
        return verdict(False, f"no netlist at {args.netlist}")
    with open(args.netlist) as stream:
        netlist_text = stream.read()
    if not re.search(r"^module\s+fracturer\s*\(", netlist_text, re.M):
        return verdict(False, f"{args.netlist} holds no module fracturer")
    flavours = sorted(set(match[1] for match in FLAVOUR_CELL.findall(netlist_text)))
    del netlist_text

    kit_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    missing = [name for name in KIT_FILES if not os.path.isfile(os.path.join(kit_dir, name))]
    if missing:
        return verdict(False, f"kit models missing in {kit_dir}: {', '.join(missing)}")
    if not MODELS or not os.path.isfile(BENCH):
        return verdict(False, "run from the project's root, the bench or rtl/models/ is missing")
    skip = [name for path in MODELS for name in module_names(path) if name.endswith(KIT_SUFFIX)]

    os.makedirs(args.out, exist_ok=True)
    compile_log = os.path.join(args.out, "compile.log")
    sim_log     = os.path.join(args.out, "sim.log")
    for path in (compile_log, sim_log):
        if os.path.exists(path):
            os.remove(path)

    with tempfile.TemporaryDirectory(prefix="fourstate.") as work:
        # Compile
        libraries = kit_copies(kit_dir, flavours, skip, work)
        image = os.path.join(work, "fourstate.vvp")
        command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", image, BENCH, *MODELS, args.netlist]
        for path in libraries:
            command += ["-l", path]
        status = run(command, compile_log, args.compile_limit)
        if status is None:
            return verdict(False, f"compile passed its limit of {args.compile_limit} s, see {compile_log}")
        if status != 0 or not os.path.isfile(image):
            return verdict(False, f"compile failed with status {status}, see {compile_log}")

        # Simulate
        status = run(["vvp", "-n", image], sim_log, args.run_limit)
        if status is None:
            return verdict(False, f"simulation passed its limit of {args.run_limit} s, see {sim_log}")

    with open(sim_log) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if not line.startswith("FOURSTATE") and "$finish" not in line:
            print(f"  {line}")
    results = [line for line in lines if line.startswith("FOURSTATE ")]
    if status != 0:
        return verdict(False, f"simulation ended with status {status}, see {sim_log}")
    if len(results) != 1:
        return verdict(False, f"the bench gave no verdict, see {sim_log}")
    if results[0] != "FOURSTATE PASS":
        return verdict(False, f"{results[0][len('FOURSTATE FAIL '):]} of {args.netlist}")
    return verdict(True, f"every control output known and at its idle value after reset, {args.netlist}")


if __name__ == "__main__":
    sys.exit(main())
