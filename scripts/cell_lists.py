#!/usr/bin/env python3
# Cell lists against their generator

import argparse
import difflib
import subprocess
import sys
import tempfile
from pathlib import Path

LISTS = ["dont_use_layout.txt", "dont_use_synthesis.txt"]

parser = argparse.ArgumentParser()
parser.add_argument("--lists", default="flow/cells", help="folder of the lists to compare")
arguments = parser.parse_args()

# Take the flavours from the flow settings
settings = subprocess.run(["tclsh"], input="source flow/settings.tcl\nputs $vt_flavours\n",
                          capture_output=True, text=True)
if settings.returncode != 0 or not settings.stdout.split():
    print(f"FAIL cell_lists.settings flow/settings.tcl gave no flavours: {settings.stderr.strip()}")
    sys.exit(1)
flavours = settings.stdout.split()
print(f"cell_lists: flavours {' '.join(flavours)}, lists in {arguments.lists}")

failed = 0
with tempfile.TemporaryDirectory(prefix="cell_lists_") as folder:

    # Run the generator again into a temporary folder
    generator = subprocess.run([sys.executable, "flow/cells/make_cell_lists.py", *flavours, "--out", folder],
                               capture_output=True, text=True)
    print(generator.stdout, end="")
    if generator.returncode != 0:
        print(f"FAIL cell_lists.generator exit {generator.returncode}: {generator.stderr.strip()}")
        sys.exit(1)

    # Compare each list line by line
    for name in LISTS:
        key = Path(name).stem
        committed_path = Path(arguments.lists) / name
        if not committed_path.exists():
            print(f"FAIL cell_lists.{key} missing {committed_path}")
            failed += 1
            continue
        committed = committed_path.read_text().splitlines()
        generated = (Path(folder) / name).read_text().splitlines()
        if committed == generated:
            cells = sum(1 for line in generated if line and not line.startswith("#"))
            print(f"PASS cell_lists.{key} {committed_path} equals the generator's output ({cells} cells)")
            continue
        changes = [line for line in difflib.unified_diff(generated, committed, "generated", str(committed_path),
                                                         lineterm="", n=0)
                   if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        print(f"FAIL cell_lists.{key} {committed_path} differs from the generator's output in {len(changes)} line{'' if len(changes) == 1 else 's'}")
        for line in changes[:10]:
            print(f"  {line}")
        failed += 1

sys.exit(1 if failed else 0)
