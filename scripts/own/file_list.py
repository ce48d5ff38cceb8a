#!/usr/bin/env python3
"""The RTL files of a design description, one a line, then any files given after it."""

import json
import sys

if len(sys.argv) < 2:
    sys.exit("usage: file_list.py DESIGN.json [FILE...]")
with open(sys.argv[1]) as stream:
    files = json.load(stream)["files"]
print("\n".join(files + sys.argv[2:]))
