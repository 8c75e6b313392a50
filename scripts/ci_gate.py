#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

LINE = re.compile(r"^GATE: (ok|finding|note|end) ?(.*)$")


def read_pending(path):
    """{key: reason} of the rows that name a sign-off check, NAME:CHECK or NAME:CHECK:ITEM."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            key, _, reason = line.strip().partition(" ")
            if key and not key.startswith("#") and ":" in key:
                rows[key] = reason.strip()
    return rows


def covers(row, key):
    name, check, *item = row.split(":", 2)
    found_name, found_check, found_item = key.split(":", 2)
    return (fnmatch.fnmatchcase(found_name, name) and found_check == check
            and (not item or fnmatch.fnmatchcase(found_item, item[0])))


def main():
    parser = argparse.ArgumentParser(description="Hold the routed gate's findings to the open items of the pending list.")
    parser.add_argument("--pending", required=True)
    parser.add_argument("logs", nargs="+", help="one gate log for each mode")
    arguments = parser.parse_args()

    findings, notes, checked, broken = {}, {}, 0, []
    for path in arguments.logs:
        try:
            with open(path) as handle:
                lines = [match.groups() for match in map(LINE.match, handle) if match]
        except OSError as error:
            broken.append(f"{path}: {error.strerror}")
            continue
        if not any(kind == "end" for kind, _ in lines):
            broken.append(f"{path}: the gate did not finish")
        for kind, text in lines:
            if kind in ("ok", "finding"):
                checked += 1
            if kind == "note":
                notes[text] = None
            if kind == "finding":
                key, _, detail = text.partition(" ")
                findings.setdefault(key, {})[detail] = None
    if broken:
        print("\n".join(f"GATE FAIL: {line}" for line in broken))
        sys.exit(1)
    if not checked:
        print("GATE FAIL: no check was reported")
        sys.exit(1)

    for text in notes:
        print(f"GATE note: {text}")
    rows = read_pending(arguments.pending)
    failed = 0
    for key, details in sorted(findings.items()):
        row = next((row for row in rows if covers(row, key)), None)
        for detail in details:
            print(f"GATE listed {key}: {detail} (pending {row})" if row else f"GATE FAILED {key}: {detail}")
        failed += not row
    print(f"GATE {checked} results, {len(findings)} findings, {len(findings) - failed} listed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
