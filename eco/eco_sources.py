#!/usr/bin/env python3
"""Write the design description of the patched sources for an ECO's sign-off configuration."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the frozen release")
    parser.add_argument("--src", required=True, help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--add", action="append", default=[], help="RTL file that the patch adds, before the top")
    parser.add_argument("--bench-add", action="append", default=[], help="bench file that the patch adds")
    parser.add_argument("--plusarg", action="append", default=[], help="bench run that the patch adds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    src = Path(args.src)

    files = list(design["files"])
    top_file = files[-1]
    files[-1:-1] = args.add
    for name in files:
        if not (src / name).is_file():
            raise SystemExit(f"eco sources: {src / name} does not exist; was the patch applied?")
    design["files"] = [str(src / name) for name in files]

    bench = design["bench"]
    bench_files = list(bench["files"]) + args.bench_add
    for name in bench_files:
        if not (src / name).is_file():
            raise SystemExit(f"eco sources: {src / name} does not exist; was the patch applied?")
    bench["files"] = [str(src / name) for name in bench_files]
    bench["plusargs"] = list(bench["plusargs"]) + args.plusarg
    if top_file != "rtl/loess_tpg.sv":
        raise SystemExit(f"eco sources: the design's last file is {top_file}, not the top")

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
