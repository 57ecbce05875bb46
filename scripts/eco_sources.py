"""Copy the RTL and testbench that design.json names, apply the ECO patches to the copy and
write a design.json that names the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the base release")
    parser.add_argument("--patch", action="append", default=[], help="patch made with paths a/FILE and b/FILE")
    parser.add_argument("--out", required=True, help="folder that receives the patched copy")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # COPY
    sources = list(design["files"]) + list(design["bench"]["files"]) + ["tb/sram_models.sv"]
    for source in sources:
        target = out / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)

    # PATCHES
    # A hunk that does not apply exactly stops the build: no fuzz and no offset is taken.
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"{patch} does not apply exactly to the copy in {out}")

    # DESIGN DESCRIPTION
    def moved(path):
        return str(out / path) if path in sources else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
