#!/usr/bin/env python3
"""Puts the routed wiring of the touched nets into the edited DEF of the metal-only change."""

import argparse
import re
import sys


def fail(message):
    print(f"CSF SPLICE FAIL: {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    """The DEF's lines, each section's first and last line index, and each net's lines by name."""
    with open(path) as handle:
        lines = handle.readlines()
    sections = {}
    nets = {}
    section = None
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if section is None and words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "NETS"):
            section = words[0]
            sections[section] = [index, None]
            continue
        if section is not None and words[:2] == ["END", section]:
            sections[section][1] = index
            section = None
            continue
        if section == "NETS":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = clean(match.group(1))
                if current in nets:
                    fail(f"net {current} appears twice in {path}")
                nets[current] = [index, index]
            elif current is None:
                fail(f"line {index + 1} of {path} is outside any net")
            nets[current][1] = index
            if line.rstrip().endswith(";"):
                current = None
    if "NETS" not in sections or sections["NETS"][1] is None:
        fail(f"{path} has no complete NETS section")
    return lines, sections, nets


def section_lines(lines, sections, name):
    if name not in sections:
        return []
    first, last = sections[name]
    return lines[first + 1:last]


def connections(text):
    """The (instance, pin) pairs of a net, which stand before its first option."""
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = sorted({line.strip() for line in handle if line.strip()})
    if not touched:
        fail("no touched nets listed")
    edited_lines, edited_sections, edited_nets = read_def(args.edited)
    routed_lines, routed_sections, routed_nets = read_def(args.routed)

    # The routing session adds the new nets' spacing rule. The rules of the edited DEF must stand
    # in the routed one unchanged, ahead of it, and the routed DEF's section then replaces them.
    edited_rules = section_lines(edited_lines, edited_sections, "NONDEFAULTRULES")
    routed_rules = section_lines(routed_lines, routed_sections, "NONDEFAULTRULES")
    if routed_rules[:len(edited_rules)] != edited_rules:
        fail("the routed DEF changes a non-default rule of the edited DEF")
    if "NONDEFAULTRULES" not in edited_sections and routed_rules:
        fail("the routed DEF has non-default rules and the edited DEF has no section for them")
    if section_lines(edited_lines, edited_sections, "COMPONENTS") != \
            section_lines(routed_lines, routed_sections, "COMPONENTS"):
        fail("the routed DEF's components differ from the edited DEF's")

    # NETS
    replaced = {}
    unrouted = []
    for name in touched:
        if name not in edited_nets:
            fail(f"touched net {name} is not in the edited DEF")
        if name not in routed_nets:
            fail(f"touched net {name} is not in the routed DEF")
        first, last = edited_nets[name]
        edited_text = "".join(edited_lines[first:last + 1])
        first, last = routed_nets[name]
        routed_text = "".join(routed_lines[first:last + 1])
        if connections(edited_text) != connections(routed_text):
            fail(f"touched net {name} connects other pins in the routed DEF")
        if len(connections(routed_text)) > 1 and "+ ROUTED" not in routed_text:
            unrouted.append(name)
        replaced[edited_nets[name][0]] = (edited_nets[name][1], routed_lines[first:last + 1])
    if unrouted:
        fail(f"{len(unrouted)} touched nets have no wiring in the routed DEF, such as {unrouted[:5]}")

    # VIAS
    # Vias that the router made for the new wiring are added to the edited DEF's own.
    edited_vias = section_lines(edited_lines, edited_sections, "VIAS")
    routed_vias = section_lines(routed_lines, routed_sections, "VIAS")
    known = {line.split()[1] for line in edited_vias if line.lstrip().startswith("- ")}
    new_vias = [line for line in routed_vias if line.lstrip().startswith("- ") and line.split()[1] not in known]
    if any(not line.rstrip().endswith(";") for line in new_vias):
        fail("a via of the routed DEF spans several lines")

    output = []
    index = 0
    while index < len(edited_lines):
        line = edited_lines[index]
        if index in replaced:
            last, text = replaced[index]
            output.extend(text)
            index = last + 1
            continue
        if "NONDEFAULTRULES" in edited_sections and index == edited_sections["NONDEFAULTRULES"][0]:
            first, last = routed_sections["NONDEFAULTRULES"]
            output.extend(routed_lines[first:last + 1])
            index = edited_sections["NONDEFAULTRULES"][1] + 1
            continue
        if new_vias and "VIAS" in edited_sections and index == edited_sections["VIAS"][0]:
            output.append(f"VIAS {len(known) + len(new_vias)} ;\n")
        elif new_vias and "VIAS" in edited_sections and index == edited_sections["VIAS"][1]:
            output.extend(new_vias)
            output.append(line)
        else:
            output.append(line)
        index += 1
    if new_vias and "VIAS" not in edited_sections:
        fail("the routed DEF has vias of its own and the edited DEF has no VIAS section")
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"touched nets spliced: {len(replaced)}, vias added: {len(new_vias)}, nets in the DEF: {len(edited_nets)}")


if __name__ == "__main__":
    main()
