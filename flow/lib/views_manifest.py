#!/usr/bin/env python3
"""Write the manifest of the hand-off views as a reStructuredText table."""
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: views_manifest.py OUT RUN DIR...")
    out, run, folders = sys.argv[1], sys.argv[2], sys.argv[3:]
    rows = []
    for folder in folders:
        if not os.path.isdir(folder):
            sys.exit(f"views_manifest: no folder {folder}")
        names = sorted(os.listdir(folder))
        if not names:
            sys.exit(f"views_manifest: {folder} is empty")
        for name in names:
            path = os.path.join(folder, name)
            rows.append((path, f"{os.path.getsize(path):,}", digest(path)))
    widths = [max(len(row[column]) for row in rows + [("File", "Bytes", "SHA-256")]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        "Hand-off views",
        "==============",
        "",
        f"Written by ``flow/lib/views_manifest.py`` (``make views-manifest``) from {run}.",
        "The views themselves are not committed.",
        "",
        rule,
        "  ".join(title.ljust(width) for title, width in zip(("File", "Bytes", "SHA-256"), widths)).rstrip(),
        rule,
    ]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"views_manifest: {len(rows)} files to {out}")


main()
