"""Slack by mode and corner from a sign-off report, as a reStructuredText table."""
import argparse
import json
import sys

KINDS = ["setup", "hold", "recovery", "removal", "output_setup", "output_hold"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run with the timing group")
    args = parser.parse_args()
    try:
        items = json.load(open(args.report))["checks"]["slack"]["items"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL slack table: {args.report}: {error}")
    rows = {}
    for item in items:
        kind, mode, corner = item["name"].split("/")
        if kind in KINDS:
            rows.setdefault((mode, corner), {})[kind] = float(item["text"].split()[0])
    if not rows:
        sys.exit(f"FAIL slack table: {args.report} has no slack items")
    widths = [6, 16] + [max(len(kind), 8) for kind in KINDS]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(["mode", "corner"] + KINDS, widths)).rstrip())
    print(rule)
    for (mode, corner), slacks in rows.items():
        cells = [mode, corner] + [f"{slacks[kind]:+.3f}" if kind in slacks else "none" for kind in KINDS]
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
