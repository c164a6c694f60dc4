"""Deliberate fault: one spare group taken out of a routed DEF, in place."""

import re
import sys

path, group = sys.argv[1], sys.argv[2]
member = re.compile(re.escape(group) + r"_[A-Za-z0-9]+_\d+")
with open(path) as source:
    lines = source.readlines()

# Components of the group go, and the section's count with them
removed = 0
kept = []
section = None
for line in lines:
    words = line.split()
    if words[:1] == ["COMPONENTS"]:
        section = "COMPONENTS"
    elif words[:2] == ["END", "COMPONENTS"]:
        section = None
    if section == "COMPONENTS" and words[:1] == ["-"] and member.fullmatch(words[1]):
        removed += 1
        continue
    kept.append(line)
if not removed:
    sys.exit(f"drop_spare_group: no component of {group} in {path}")

# Their pins leave the nets
pin = re.compile(r"\( " + re.escape(group) + r"_[A-Za-z0-9]+_\d+ \S+ \) ?")
text = "".join(kept)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - removed} ;", text, flags=re.M)
text = pin.sub("", text)
with open(path, "w") as target:
    target.write(text)
print(f"drop_spare_group: {removed} components of {group} taken out of {path}")
