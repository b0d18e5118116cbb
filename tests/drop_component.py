#!/usr/bin/env python3
"""Copy of a DEF with the first component of one master taken out, for the eco_cells self-test."""
import re
import sys

source, target, master = sys.argv[1:4]
text = open(source).read()
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
entries = section.group(2).split(";")
for index, entry in enumerate(entries):
    if f" {master} " in entry:
        name = entry.split()[1]
        del entries[index]
        break
else:
    sys.exit(f"no {master} in {source}")
body = f"COMPONENTS {int(section.group(1)) - 1} ;\n" + ";".join(entries)
open(target, "w").write(text[:section.start()] + body + text[section.end() - len("END COMPONENTS"):])
print(name)
