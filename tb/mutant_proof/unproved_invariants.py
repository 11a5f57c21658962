# List the outputs that signal correspondence left unproved, with their source lines
import json
import re
import sys

blif, ywmap = sys.argv[1], sys.argv[2]
text = open(blif).read().replace("\\\n", " ")
asserts = json.load(open(ywmap))["asserts"]
outputs = re.search(r"^\.outputs (.*)$", text, re.M).group(1).split()

# Find each output that is not the constant 0
for index, name in enumerate(outputs):
    match = re.search(r"^\.names %s\n( 0\n)?" % re.escape(name), text, re.M)
    if match and match.group(1):
        continue
    label = "port miter" if index == 0 else asserts[index - 1][0].split("$assert$")[-1].split("$")[0]
    print(f"unproved: {label}")
