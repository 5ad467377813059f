#!/usr/bin/env python3
"""Write short excerpts of a whole sign-off run and of the project's checks after it.

The excerpts are committed beside a run's record, since the reports themselves stay in build/.
Each file that this script writes says that it was written by this script, from which files.

    scripts/report_excerpts.py --run R025 --log make_signoff.log --signoff build/signoff \
        --build build --out runs/excerpts/R025

It fails if a file that it is asked to read is missing, or if a section that it looks for is not
in the file.
"""
import argparse
import json
import os
import re
import sys


def fail(message):
    print(f"EXCERPTS FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def header(run, sources):
    lines = [f"# Excerpt of run {run}, written by scripts/report_excerpts.py from:"]
    lines += [f"#   {source}" for source in sources]
    return "\n".join(lines) + "\n"


def verdict_blocks(log, configs):
    """The sign-off's own lines for each configuration, from its first line to its verdict."""
    blocks = []
    for config in configs:
        pattern = re.compile(rf"^signoff [0-9.a-z]+: {re.escape(config)} \(.*?^SIGNOFF \w+ {re.escape(config)}\b[^\n]*$",
                             re.M | re.S)
        found = pattern.search(log)
        if not found:
            fail(f"no sign-off block of {config} in the log")
        block = re.sub(r"logs in \S+", "logs in build/signoff/" + config, found.group(0))
        # Absolute paths of the run's checkout are written from the project's root, and the lock
        # check's line names no folder outside the project.
        block = re.sub(r"/\S*?/build/", "build/", block)
        block = re.sub(r"^(N/A +lock +).*$", r"\1no locked limits beside the run's checkout, so nothing was compared"
                       " (line shortened by the excerpt script)", block, flags=re.M)
        blocks.append(block)
    return "\n\n".join(blocks) + "\n"


def worst_path(report, group):
    """The first path of a path group in an OpenSTA report, up to its slack line."""
    text = read(report)
    for path in re.split(r"\n(?=Startpoint: )", text):
        if re.search(rf"^Path Group: {re.escape(group)}$", path, re.M):
            end = path.find("slack (")
            if end < 0:
                fail(f"a path of {group} in {report} has no slack line")
            return path[:path.find("\n", end)] + "\n"
    fail(f"no path of group {group} in {report}")


def check_items(report, check):
    data = json.loads(read(report))
    if check not in data.get("checks", {}):
        fail(f"no check {check} in {report}")
    entry = data["checks"][check]
    lines = [f"{check}: {entry['status']}"]
    lines += [f"  {item['status']:5} {item['name']}: {item['text']}" for item in entry["items"]]
    lines += [f"  note: {note}" for note in entry.get("notes", [])]
    return "\n".join(lines) + "\n"


def lines_matching(path, pattern):
    text = read(path)
    found = [line for line in text.splitlines() if re.search(pattern, line)]
    if not found:
        fail(f"no line matching {pattern!r} in {path}")
    return "\n".join(found) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--log", required=True, help="the console log of make signoff")
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder")
    parser.add_argument("--build", required=True)
    parser.add_argument("--configs", nargs="+",
                        default=["pgd_slice", "pgd_top", "pgd_slice_eco", "pgd_top_eco",
                                 "pgd_slice_csf", "pgd_top_csf", "pgd_slice_sg2", "pgd_top_sg2",
                                 "pgd_slice_lp", "pgd_top_lp"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    written = []

    def write(name, sources, body):
        path = os.path.join(args.out, name)
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(header(args.run, sources) + body)
        written.append(path)

    log = read(args.log)
    write("signoff.txt", ["the console log of make signoff"], verdict_blocks(log, args.configs))

    slow = "timing/func/slow_1p08V_125C"
    fast = "timing/func/fast_1p32V_m40C"
    for config in ("pgd_slice_eco", "pgd_slice_csf", "pgd_slice_sg2", "pgd_top_sg2", "pgd_slice_lp", "pgd_top_lp"):
        if config not in args.configs:
            continue
        folder = os.path.join(args.signoff, config)
        write(f"{config}_setup.txt", [f"build/signoff/{config}/{slow}/setup.rpt"],
              worst_path(os.path.join(folder, slow, "setup.rpt"), "core_clk"))
        write(f"{config}_hold.txt", [f"build/signoff/{config}/{fast}/hold.rpt"],
              worst_path(os.path.join(folder, fast, "hold.rpt"), "core_clk"))
        body = "".join(check_items(os.path.join(folder, "report.json"), check)
                       for check in ("frozen", "equiv", "rtl") + (("power", "electrical") if config.endswith("_lp") else ()))
        write(f"{config}_logic.txt", [f"build/signoff/{config}/report.json"], body)

    checks = []
    sources = []
    for folder in ("checks", "checks-eco", "checks-csf", "checks-sg2") + (("checks-lp",) if "pgd_top_lp" in args.configs else ()):
        checks.append(f"[{folder}]\n")
        for run in ("func_slow", "func_fast", "shift_slow", "shift_fast"):
            path = os.path.join(args.build, folder, "flat", f"{run}.log")
            sources.append(f"build/{folder}/flat/{run}.log")
            checks.append(lines_matching(path, r"^(FLAT |flat reset path)"))
    write("flat_timing.txt", sources, "".join(checks))

    if "pgd_top_lp" in args.configs:
        write("lp_targets.txt", ["the console log of make signoff"],
              lines_matching(args.log, r"^(ARRIVAL|TRAFFIC|BANNED COUNT|CAPTURE|capture flops|corner +clock|"
                                       r"(slow|typ|fast) +(core_clk|hclk) |release-1\.2 |release-2\.1 |release +window)"))

    targets = os.path.join(args.build, "csf", "targets.log")
    write("csf_targets.txt", ["build/csf/targets.log"], read(targets))
    masks = []
    for level in ("pgd_slice", "pgd_top"):
        masks.append(f"[{level}]\n" + lines_matching(os.path.join(args.build, "csf", f"masks_{level}.log"),
                                                       r"^(differs|layers compared|MASKS)"))
    write("csf_masks.txt", ["build/csf/masks_pgd_slice.log", "build/csf/masks_pgd_top.log"], "".join(masks))

    for path in written:
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
