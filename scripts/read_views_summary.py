#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", nargs="+", required=True, type=Path)
    parser.add_argument("--reports", nargs="+", required=True, type=Path, metavar="REPORT")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    lines = ["Hand-off views as read", "", f"{'view':<28} {'bytes':>12}  sha256"]
    results = []
    missing = []
    for view in args.views:
        if view.is_file():
            lines.append(f"{view.name:<28} {view.stat().st_size:>12}  {digest(view)}")
        else:
            lines.append(f"{view.name:<28} {'missing':>12}")
            missing.append(str(view))
    results.append(("views", not missing, f"{len(args.views) - len(missing)} of {len(args.views)} present"
                    + (f", missing: {', '.join(missing)}" if missing else "")))

    lines += ["", f"{'reading':<10} {'items':>5} {'failed':>6}  report"]
    for report in args.reports:
        name = report.stem
        if not report.is_file():
            lines.append(f"{name:<10} {'-':>5} {'-':>6}  {report} is missing")
            results.append((name, False, f"no report at {report}"))
            continue
        items = re.findall(r"^(PASS|FAIL) (.*)$", report.read_text(), re.M)
        failed = [text for word, text in items if word == "FAIL"]
        lines.append(f"{name:<10} {len(items):>5} {len(failed):>6}  {report}")
        if not items:
            results.append((name, False, f"{report} has no result lines"))
        elif failed:
            results.append((name, False, f"{len(failed)} of {len(items)} items fail: "
                            + "; ".join(" ".join(text.split()[:3]) for text in failed[:6])
                            + (" ..." if len(failed) > 6 else "")))
        else:
            results.append((name, True, f"{len(items)} items pass"))

    lines.append("")
    lines += [f"{'PASS' if passed else 'FAIL'} {item:<14} {figure}" for item, passed, figure in results]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if any(not passed for _, passed, _ in results) else 0


if __name__ == "__main__":
    sys.exit(main())
