#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_files.py : print the RTL or bench file list of a design
# ----------------------------------------------------------------------------
import json
import sys

design = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    print(" ".join(design["files"]))
elif sys.argv[2] == "bench":
    print(" ".join(design["bench"]["files"]))
else:
    sys.exit(f"unknown list {sys.argv[2]}")
