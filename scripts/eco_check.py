#!/usr/bin/env python3
"""The ECO's removed cells against the frozen check's exceptions."""
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        frozen = tomllib.load(handle).get("frozen")
    if not frozen or "except" not in frozen:
        sys.exit(f"eco_check: FAIL {args.config} has no frozen.except")
    allowed = set(frozen["except"])
    removed = {line.strip() for line in open(args.removed) if line.strip()}
    figures = dict(line.split()[:2] for line in open(args.report) if line.startswith(("patch_cells", "cone_cells")))
    if "patch_cells" not in figures:
        sys.exit(f"eco_check: FAIL {args.report} gives no patch_cells")

    status = 0
    for name in sorted(removed - allowed):
        print(f"eco_check: FAIL {name} was removed but is not under frozen.except")
        status = 1
    for name in sorted(allowed - removed):
        print(f"eco_check: FAIL {name} is under frozen.except but was not removed")
        status = 1
    print(f"eco_check: {'FAIL' if status else 'PASS'} {len(removed)} cells removed, {len(allowed)} excepted, "
          f"patch of {figures['patch_cells']} cells")
    return status


if __name__ == "__main__":
    sys.exit(main())
