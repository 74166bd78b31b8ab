#!/usr/bin/env python3
"""Sign-off verdict of each grade"""

import json
import pathlib
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("signoff_verdict: name the report.json of every sign-off run")

    # Read every report; a missing or unreadable one fails, like a failed run
    passed = True
    for path in map(pathlib.Path, sys.argv[1:]):
        try:
            report = json.loads(path.read_text())
            verdict, name = report["verdict"], report["name"]
        except (OSError, ValueError, KeyError) as error:
            print(f"Sign-off verdict: {path}: no verdict ({error})")
            passed = False
            continue
        print(f"Sign-off verdict: {name}: {verdict}{' (release)' if report.get('release') else ''}")
        passed &= verdict == "PASS"

    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
