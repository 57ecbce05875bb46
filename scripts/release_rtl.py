#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL release RTL: {message}")
    sys.exit(1)


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="Write the RTL of a release, the files that design.json "
                                     "lists at its commit, into a folder, with their list in files.txt.")
    parser.add_argument("commit")
    parser.add_argument("folder")
    args = parser.parse_args()

    if shutil.which("git") is None:
        fail("git is not installed, so the release's RTL cannot be read")
    if git("rev-parse", "--git-dir").returncode != 0:
        fail(f"{Path.cwd()} is not a git checkout, so the release's RTL cannot be read")
    if git("rev-parse", "--verify", "--quiet", f"{args.commit}^{{commit}}").returncode != 0:
        shallow = git("rev-parse", "--is-shallow-repository").stdout.strip() == "true"
        fail(f"commit {args.commit} is not in this checkout"
             + (", which is a shallow clone (git fetch --unshallow brings the history)" if shallow else ""))

    design = git("show", f"{args.commit}:design.json")
    if design.returncode != 0:
        fail(f"no design.json at commit {args.commit}")
    files = json.loads(design.stdout)["files"]

    folder = Path(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    written = []
    for name in files:
        source = git("show", f"{args.commit}:{name}")
        if source.returncode != 0:
            fail(f"{name}, listed in design.json, is not in commit {args.commit}")
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(source.stdout)
        written.append(str(path))

    (folder / "files.txt").write_text("\n".join(written) + "\n")
    print(f"release RTL of {args.commit}: {len(written)} files in {folder}")


if __name__ == "__main__":
    main()
