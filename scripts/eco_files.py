#!/usr/bin/env python3
import json
import os
import sys

# RTL files of a patched tree's design.json, each taken from the tree where it holds a copy
tree = sys.argv[1]
with open(os.path.join(tree, "design.json")) as file:
    names = json.load(file)["files"]
paths = []
for name in names:
    copy = os.path.join(tree, name)
    path = copy if os.path.exists(copy) else name
    if not os.path.exists(path):
        sys.exit(f"eco_files: no {name} in {tree} or the project")
    paths.append(path)
print(" ".join(paths))
