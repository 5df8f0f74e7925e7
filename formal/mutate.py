#!/usr/bin/env python3
import argparse
import pathlib
import sys

# each edit is one surviving mutant of release 1.0, or a bad input that the proof must refute
EDITS = {
    "rot_valid_high": ("vrf_spine_xbar",
        "assign rot_valid[s+1][j] = carry[s] ? rot_valid[s][FROM] : rot_valid[s][j];",
        "assign rot_valid[s+1][j] = (s == 0 && j == 15) ? 1'b1 : carry[s] ? rot_valid[s][FROM] : rot_valid[s][j];"),
    "rot_valid_low": ("vrf_spine_xbar",
        "assign rot_valid[s+1][j] = carry[s] ? rot_valid[s][FROM] : rot_valid[s][j];",
        "assign rot_valid[s+1][j] = (s == 0 && j == 15) ? 1'b0 : carry[s] ? rot_valid[s][FROM] : rot_valid[s][j];"),
    "older_low": ("vrf_lane_spine_port",
        "  assign same_bank =",
        "  logic older_used;\n  assign older_used = 1'b0;\n  assign same_bank ="),
}

parser = argparse.ArgumentParser()
parser.add_argument("edit", choices=sorted(EDITS))
parser.add_argument("--rtl", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

module, old, new = EDITS[args.edit]
text = (pathlib.Path(args.rtl) / f"{module}.sv").read_text()
if text.count(old) != 1:
    sys.exit(f"{args.edit}: the edited line occurs {text.count(old)} times in {module}.sv")
text = text.replace(old, new)
if module == "vrf_lane_spine_port":
    # the register stays, only its use in the write choice is replaced
    for use in ("~(same_bank & older_q)", "~(same_bank & ~older_q)"):
        if text.count(use) != 1:
            sys.exit(f"{args.edit}: '{use}' occurs {text.count(use)} times")
        text = text.replace(use, use.replace("older_q", "older_used"))
text = text.replace(f"module {module}", f"module {module}_mutant", 1)
pathlib.Path(args.out).write_text(text)
