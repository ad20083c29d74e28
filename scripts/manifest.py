#!/usr/bin/env python3
# Usage: scripts/manifest.py [--database-commit HASH] build/lieksa_rrm/handoff
import argparse
import hashlib
import json
import os
import subprocess
import sys

NAME = "manifest.txt"
SKIPPED = {"logs", NAME}


def fail(message):
    print(f"FAIL manifest: {message}")
    sys.exit(1)


def git(*words):
    try:
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(words)}: {error}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List every hand-off file with its size and SHA-256")
    parser.add_argument("folder")
    parser.add_argument("--design", default="lieksa_rrm")
    parser.add_argument("--database-commit", help="the commit that built the final database (default: this checkout's)")
    parser.add_argument("--power-report", help="report.json of the sign-off run whose activity and drop are handed over")
    args = parser.parse_args()
    if not os.path.isdir(args.folder):
        fail(f"no folder {args.folder}")

    # The activity and the IR maps must come from this very database.
    power = []
    if args.power_report:
        try:
            with open(args.power_report) as stream:
                report = json.load(stream)
            inputs = report["inputs"]
            figures = report["figures"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"{args.power_report}: {error}")
        database = os.path.join(args.folder, f"{args.design}.odb")
        if not os.path.isfile(database):
            fail(f"no {database}")
        used = [sha for path, sha in inputs.items() if path.endswith(".odb")]
        if used != [digest(database)]:
            fail(f"{args.power_report} was run on another database than {database}")
        for figure in ("power_mw", "ir_drop_pct"):
            if figure not in figures:
                fail(f"{args.power_report} has no figure {figure}")
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        power = [
            f"power_run        {os.path.dirname(args.power_report)}, verdict {report['verdict']}",
            f"power_mw         {figures['power_mw']:.2f}",
        ] + [f"{'ir_' + name.split('/')[-1]:17s}{text}" for name, text in sorted(items.items())]

    head = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    views_commit = head + (" with uncommitted changes" if changed else "")

    files = []
    for root, folders, names in os.walk(args.folder):
        folders[:] = sorted(folder for folder in folders if folder not in SKIPPED)
        for name in sorted(names):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.folder)
            if relative in SKIPPED:
                continue
            files.append((relative, os.path.getsize(path), digest(path)))
    if not files:
        fail(f"{args.folder} holds no files")

    width = max(len(relative) for relative, _, _ in files)
    lines = [
        "# Written by scripts/manifest.py; do not edit.",
        f"design           {args.design}",
        f"database_commit  {args.database_commit or head}",
        f"views_commit     {views_commit}",
        *power,
        "",
        f"{'file'.ljust(width)}  {'bytes':>12}  sha256",
    ]
    for relative, size, sha in sorted(files):
        lines.append(f"{relative.ljust(width)}  {size:>12}  {sha}")
    with open(os.path.join(args.folder, NAME), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
