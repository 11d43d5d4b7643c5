import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("folder")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)

# The flow's configuration and SDC stay the project's own.
for table, keys in ((design, ("files", "inc", "spec", "model")), (design["bench"], ("files", "inc", "data"))):
    for key in keys:
        if isinstance(table.get(key), list):
            table[key] = [os.path.join(arguments.folder, path) for path in table[key]]
        elif isinstance(table.get(key), str):
            table[key] = os.path.join(arguments.folder, table[key])

with open(arguments.design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
