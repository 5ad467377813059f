#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil

parser = argparse.ArgumentParser(description="Copy the RTL with the asynchronous reset taken off the output beat register.")
parser.add_argument("rtl", type=pathlib.Path)
parser.add_argument("copy", type=pathlib.Path)
arguments = parser.parse_args()

if arguments.copy.exists():
    shutil.rmtree(arguments.copy)
shutil.copytree(arguments.rtl, arguments.copy)

# The packet beat (pkt_sop, pkt_eop, pkt_bytes, pkt_path, pkt_error, pkt_data) loses its reset
# branch and keeps its gated clock.
skid = arguments.copy / "pgd_skid.sv"
text = skid.read_text()
pattern = re.compile(
    r"always_ff @\(posedge out_clk or negedge rst_n\) begin\n"
    r"\s*if \(!rst_n\) begin\n[^\n]*\n\s*end else begin\n")
text, count = pattern.subn("always_ff @(posedge out_clk) begin\n    begin\n", text)
if count != 1:
    raise SystemExit("the output beat register of pgd_skid.sv was not found")
skid.write_text(text)
print(f"{skid}: reset taken off the output beat register")
