import json
import os
import sys

# Sign-off reads the paths of a design.json from the project root. The patched copy of an ECO tree therefore names
# each file that the tree holds by its path under the tree, and keeps the root's path for the rest (constraints,
# flow settings, the specification).

tree = sys.argv[1]
name = os.path.join(tree, "design.json")
design = json.load(open(name))


def in_tree(path):
    return os.path.join(tree, path) if os.path.exists(os.path.join(tree, path)) else path


bench = design["bench"]
for table, key in ((design, "files"), (design, "inc"), (bench, "files"), (bench, "inc"), (bench, "data")):
    table[key] = [in_tree(path) for path in table[key]]
design["model"] = in_tree(design["model"])

with open(name, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
