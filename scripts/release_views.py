#!/usr/bin/env python3
# ==============================================================================
# release_views.py    Release folder of hand-off views with manifest
# ==============================================================================
"""Copies each level's hand-off views into one folder and writes
MANIFEST.tsv: file, level, kind, corner or mode, SHA-256 and commit.

Usage: release_views.py OUT COMMIT LEVEL=VIEWS_DIR ...
"""

import hashlib
import shutil
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def expected(level):
    files = [(f"{level}.gds", "layout", "-"), (f"{level}.lef", "abstract", "-"),
             (f"{level}.v", "netlist", "-")]
    files += [(f"{level}_{corner}.lib", "timing model", corner) for corner in CORNERS]
    files += [(f"{level}_{corner}.spef", "parasitics", corner) for corner in CORNERS]
    files += [(f"{level}_{mode}.sdc", "constraints", mode) for mode in MODES]
    return files


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    out, commit = Path(sys.argv[1]), sys.argv[2]
    if not commit:
        sys.exit("release_views: no commit given")
    if out.exists():
        shutil.rmtree(out)
    rows = [("file", "level", "kind", "corner_or_mode", "sha256", "commit")]
    for argument in sys.argv[3:]:
        level, _, source = argument.partition("=")
        source = Path(source)
        missing = [name for name, _, _ in expected(level) if not (source / name).is_file()]
        if missing:
            sys.exit(f"release_views: {source} lacks {', '.join(missing)}")
        (out / level).mkdir(parents=True)
        for name, kind, which in expected(level):
            target = out / level / name
            shutil.copyfile(source / name, target)
            digest = hashlib.sha256(target.read_bytes()).hexdigest()
            rows.append((f"{level}/{name}", level, kind, which, digest, commit))
    (out / "MANIFEST.tsv").write_text("".join("\t".join(row) + "\n" for row in rows))
    print(f"release_views: {len(rows) - 1} files in {out}, commit {commit}")


if __name__ == "__main__":
    main()
