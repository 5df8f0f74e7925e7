#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent

# case: miter, mutant edit, extra defines, expected verdict, and for a failure the assertion that must fail.
# UNKNOWN is an induction that fails on that assertion, where no counterexample from reset was found in time.
CASES = {
    "older_q_check0": ("spine_port", "older_low", ["WATCH_BIT=0"], "PASS", None),
    "older_q_check27": ("spine_port", "older_low", ["WATCH_BIT=27"], "PASS", None),
    "older_q_data0": ("spine_port", "older_low", ["WATCH_BIT=28"], "PASS", None),
    "older_q_data127": ("spine_port", "older_low", ["WATCH_BIT=155"], "PASS", None),
    "older_q_repeat": ("spine_port", "older_low", ["WATCH_BIT=28", "REPEAT_ROWS"], "FAIL", "real_word"),
    "staging_port2": ("staging", None, [], "PASS", None),
    "staging_port0": ("staging", None, ["TARGET_PORT=0"], "FAIL", "TARGET_PORT"),
    "rot_valid": ("xbar", "rot_valid_high", [], "PASS", None),
    "rot_valid_low": ("xbar", "rot_valid_low", [], "UNKNOWN", "placed("),
}

# bounded depth of the search for a bad input's counterexample, in solver steps
BAD_DEPTH = {"staging": 20}

MITERS = {
    "spine_port": {
        "top": "spine_port_miter",
        "sources": ["rtl/vrf_clock_gate.sv", "tb/models/ICGx1_ASAP7_75t_L.sv", "rtl/vrf_ecc_encode.sv",
                    "rtl/vrf_lane_spine_port.sv"],
        "miter": "formal/spine_port_miter.sv",
        "mutant": "vrf_lane_spine_port_mutant.sv",
        # the port's own checks on its inputs hold as assumptions
        "script": ["chformal -assert2assume spine_port_miter/u_real", "chformal -remove spine_port_miter/u_mutant"],
    },
    "staging": {
        "top": "staging_depth",
        "sources": ["rtl/vrf_lane_arbiter.sv"],
        "miter": "formal/staging_depth.sv",
        "mutant": None,
        "script": [],
        "options": ["mode prove", "depth 6"],
        "engine": "smtbmc yices",
    },
    "xbar": {
        "top": "xbar_miter",
        "sources": ["rtl/vrf_top_pkg.sv", "rtl/vrf_clock_gate.sv", "tb/models/ICGx1_ASAP7_75t_L.sv",
                    "rtl/vrf_spine_xbar.sv"],
        "miter": "formal/xbar_miter.sv",
        "mutant": "vrf_spine_xbar_mutant.sv",
        "defines": ["SYNTHESIS"],
        "script": [],
        "options": ["mode prove", "multiclock on", "depth 2"],
        "engine": "smtbmc yices",
        # the mutated signal reaches no output but out_poison
        "cone": ("vrf_spine_xbar", "w:rot_valid %co* o:* %i", "out_poison"),
    },
}

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=sorted(CASES))
parser.add_argument("--build", required=True)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

name, edit, defines, expected, failing = CASES[args.case]
miter = MITERS[name]
work = pathlib.Path(args.build).resolve() / args.case
work.mkdir(parents=True, exist_ok=True)

files = [ROOT / source for source in miter["sources"]]
if "cone" in miter:
    module, selection, output = miter["cone"]
    flags = " ".join(f"-D{define}" for define in miter.get("defines", []))
    read = f"read_slang {flags} {' '.join(map(str, files))} --top {module}; prep -top {module}; flatten"
    cone = subprocess.run(["yosys", "-p", f"{read}; select -list {selection}"], capture_output=True, text=True)
    reached = sorted({line.split("/", 1)[1] for line in cone.stdout.splitlines() if line.startswith(f"{module}/")})
    if cone.returncode != 0 or reached != [output]:
        sys.exit(f"{args.case}: the mutated signal reaches {reached or 'nothing that could be read'}, not only {output}")
if edit:
    mutant = work / miter["mutant"]
    subprocess.run([sys.executable, str(HERE / "mutate.py"), edit, "--rtl", str(ROOT / "rtl"), "--out", str(mutant)],
                   check=True)
    files.append(mutant)
files.append(ROOT / miter["miter"])
flags = " ".join(f"-D{define}" for define in miter.get("defines", []) + defines)
script = [f"read_slang {flags} {' '.join(f.name for f in files)} --top {miter['top']}",
          f"prep -top {miter['top']}", *miter["script"], "flatten", "opt_merge -share_all", "opt_clean",
          "setundef -zero -init"]
sby = work / f"{args.case}.sby"
options = miter.get("options", ["mode prove", "multiclock on"])
if expected == "FAIL" and name in BAD_DEPTH:
    # the counterexample lies deeper than the induction
    options = [option for option in options if not option.startswith(("mode", "depth"))] + ["mode bmc", f"depth {BAD_DEPTH[name]}"]
sby.write_text("\n".join(["[options]", *options, "", "[engines]", miter.get("engine", "abc pdr"), "",
                          "[script]", *script, "", "[files]", *map(str, files), ""]))

try:
    run = subprocess.run(["sby", "-f", "-d", str(work / "run"), str(sby)], capture_output=True, text=True,
                         timeout=args.timeout)
    log = run.stdout + run.stderr
except subprocess.TimeoutExpired as timeout:
    log = (timeout.stdout or b"").decode() if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
    log += f"\nno verdict after {args.timeout} s\n"
(work / "sby.log").write_text(log)

verdict = "PASS" if "DONE (PASS" in log else "FAIL" if "DONE (FAIL" in log else "UNKNOWN" if "DONE (UNKNOWN" in log else "UNDECIDED"
match = re.search(r"failed assertion \S+ at \S+\.sv:(\d+)\.", log)
where = ""
if match:
    where = (ROOT / miter["miter"]).read_text().splitlines()[int(match.group(1)) - 1].strip()
print(f"{args.case}: {verdict}, expected {expected}" + (f" ({where})" if where else ""))
if verdict in ("FAIL", "UNKNOWN") and failing and failing not in where:
    sys.exit(f"{args.case}: failed on another assertion")
sys.exit(0 if verdict == expected else 1)
