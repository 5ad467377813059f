#!/usr/bin/env python3
import math
import re
import sys

# Writes a copy of an ECO DEF that the target check must fail: the first banned instance of
# the frozen DEF is put back as it was, and 6% of the instances that the ECO left unchanged in
# place move one site to the east.
BANNED = ("sg13g2_mux2_1", "sg13g2_mux4_1", "sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_dlygate4sd3_1")
LEFT_OUT = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")
MOVED_SHARE = 0.06
COMPONENT = re.compile(r"^    - (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;$", re.M)

frozen_path, eco_path, target = sys.argv[1:4]
with open(frozen_path) as def_file:
    frozen_text = def_file.read()
with open(eco_path) as def_file:
    text = def_file.read()

frozen = {match.group(1): match.group(0) for match in COMPONENT.finditer(frozen_text)}
frozen_place = {match.group(1): match.group(2, 3, 4, 5) for match in COMPONENT.finditer(frozen_text)}
unchanged = sorted(match.group(1) for match in COMPONENT.finditer(text)
                   if frozen_place.get(match.group(1)) == match.group(2, 3, 4, 5)
                   and not match.group(2).startswith(LEFT_OUT) and match.group(2) not in BANNED)
count = math.ceil(MOVED_SHARE * len(unchanged))
moving = {unchanged[index * len(unchanged) // count] for index in range(count)}
site = min(int(step) for step in re.findall(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY 1 STEP (\d+) 0 ;", text, re.M))


def move(match):
    if match.group(1) not in moving:
        return match.group(0)
    x = int(match.group(3)) + site
    return match.group(0).replace(f"( {match.group(3)} {match.group(4)} )", f"( {x} {match.group(4)} )")


text = COMPONENT.sub(move, text)

present = {match.group(1) for match in COMPONENT.finditer(text)}
returned = next(name for name in sorted(frozen)
                if COMPONENT.match(frozen[name]).group(2) in BANNED and name not in present)
declared = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
text = (text[:declared.start(1)] + str(int(declared.group(1)) + 1) + " ;\n" + frozen[returned] + "\n"
        + text[declared.end():])

with open(target, "w") as def_file:
    def_file.write(text)
print(f"{returned} put back as {COMPONENT.match(frozen[returned]).group(2)}, "
      f"{len(moving)} of {len(unchanged)} unchanged instances moved by {site} units")
