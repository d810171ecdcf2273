#!/usr/bin/env python3
"""Write the hand-off manifest: the commit, the sign-off run and the files."""

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's report.json")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--checksums", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        report = json.loads(args.signoff.read_text())
        commit = git("rev-parse", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")
        def_hash = hashlib.sha256(args.def_file.read_bytes()).hexdigest()
        sums = [line.split() for line in args.checksums.read_text().splitlines() if line.strip()]
    except (OSError, ValueError, RuntimeError) as error:
        print(f"manifest: {error}")
        return 1
    if report.get("inputs", {}).get(str(args.def_file)) != def_hash:
        print(f"manifest: {args.signoff} was not run on {args.def_file}")
        return 1
    if not sums:
        print(f"manifest: {args.checksums} is empty")
        return 1

    folder = args.checksums.parent
    lines = [
        f"Hand-off of {args.top}, written by scripts/handoff_manifest.py",
        "",
        f"commit        {commit}{' with uncommitted changes' if changed else ''}",
        f"sign-off      {report.get('verdict')}{' (release)' if report.get('release') else ''}, "
        f"signoff {report.get('version')}, {args.signoff}",
        f"layout        {args.def_file} sha256 {def_hash}",
        f"written       {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        "",
        "Files (sha256 in SHA256SUMS)",
    ]
    for digest, name in sums:
        size = (folder / name).stat().st_size
        lines.append(f"  {name:<36} {size:>12,} bytes")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
