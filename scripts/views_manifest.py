#!/usr/bin/env python3
"""Writes MANIFEST.txt of the hand-off views: every file with its size and SHA-256, the commit of the
checkout and the flow results that the views were taken from."""

import hashlib
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    if len(sys.argv) != 4:
        print("usage: views_manifest.py VIEWS_DIR RESULTS_DIR LEVELS")
        return 1
    views, results, levels = sys.argv[1], sys.argv[2], sys.argv[3].split()
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True,
                                text=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], check=True,
                                 capture_output=True, text=True).stdout.strip()
        lines = [f"commit {commit}{' with uncommitted changes' if changed else ''}",
                 f"flow results {os.path.abspath(results)}"]
        for level in levels:
            database = os.path.join(results, level, "base", "6_final.odb")
            lines.append(f"source {level} 6_final.odb sha256 {digest(database)}")
        lines.append("")
        lines.append(f"{'file':<44} {'bytes':>12}  sha256")
        for level in levels:
            folder = os.path.join(views, level)
            names = sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name)))
            if not names:
                print(f"FAIL: views_manifest: no files in {folder}")
                return 1
            for name in names:
                path = os.path.join(folder, name)
                lines.append(f"{level + '/' + name:<44} {os.path.getsize(path):>12}  {digest(path)}")
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL: views_manifest: {error}")
        return 1
    with open(os.path.join(views, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"views_manifest: {len(lines) - len(levels) - 4} files listed in {views}/MANIFEST.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
