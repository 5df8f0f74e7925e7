import argparse
import json

# the ECO's design description: the release's, with its sources taken from the patched copies
PATCHED = ("rtl/", "tb/", "model/")


def moved(path, root, kept=(), rtl_root=None):
    if rtl_root and path.startswith("rtl/"):
        return f"{rtl_root}/{path}"
    return f"{root}/{path}" if path.startswith(PATCHED) and not path.startswith(kept) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release-rtl", action="store_true", help="keep the release's rtl/ under the patched bench")
    parser.add_argument("--rtl-root", help="take rtl/ from another patched copy under the patched bench")
    args = parser.parse_args()
    kept = ("rtl/",) if args.release_rtl or args.rtl_root else ()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.root, kept, args.rtl_root) for path in design["files"]]
    design["model"] = moved(design["model"], args.root, kept)
    bench = design["bench"]
    bench["files"] = [moved(path, args.root, kept, args.rtl_root) for path in bench["files"]]
    left = [path for path in design["files"] + bench["files"] if path.startswith(PATCHED) and not path.startswith(kept)]
    if left:
        raise SystemExit(f"eco_design: sources left outside the copy: {left}")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
