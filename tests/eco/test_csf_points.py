#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "csf_points.py")
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

# NETLISTS
HEADER = """module tiny (clk, rst_n, d, y);
 input clk;
 input rst_n;
 input [3:0] d;
 output y;
 wire n1;
 wire n2;
 wire f;
"""

FLOPS = """ sg13g2_dfrbp_1 \\u_x.a$_DFF_PP0_  (.CLK(clk), .RESET_B(rst_n), .D(d[0]), .Q(\\u_x.a ), .Q_N());
 sg13g2_dfrbp_1 \\u_x.b$_DFF_PP0_  (.CLK(clk), .RESET_B(rst_n), .D(d[1]), .Q(\\u_x.b ), .Q_N());
 sg13g2_dfrbp_1 \\u_x.c$_DFF_PP0_  (.CLK(clk), .RESET_B(rst_n), .D(d[2]), .Q(\\u_x.c ), .Q_N());
 sg13g2_dfrbp_1 \\u_x.e$_DFF_PP0_  (.CLK(clk), .RESET_B(rst_n), .D(d[3]), .Q(\\u_x.e ), .Q_N());
 sg13g2_fill_2 FILLER_0 ();
"""

# a & b | c, once as a gate output, once through an assign and once behind a tie-high AND
PRESENT = HEADER + FLOPS + """ wire alias;
 wire high;
 wire gated;
 wire decoy;
 sg13g2_nand2_1 _1_ (.A(\\u_x.a ), .B(\\u_x.b ), .Y(n1));
 sg13g2_inv_1 _2_ (.A(\\u_x.c ), .Y(n2));
 sg13g2_nand2_1 _3_ (.A(n1), .B(n2), .Y(f));
 sg13g2_tiehi _4_ (.L_HI(high));
 sg13g2_and2_1 _5_ (.A(high), .B(f), .X(gated));
 sg13g2_and2_1 _6_ (.A(\\u_x.e ), .B(f), .X(decoy));
 sg13g2_buf_1 _7_ (.A(decoy), .X(y));
 assign alias = f;
endmodule
"""

INVERTED = HEADER + FLOPS + """ sg13g2_nand2_1 _1_ (.A(\\u_x.a ), .B(\\u_x.b ), .Y(n1));
 sg13g2_inv_1 _2_ (.A(\\u_x.c ), .Y(n2));
 sg13g2_and2_1 _3_ (.A(n1), .B(n2), .X(f));
 sg13g2_buf_1 _4_ (.A(f), .X(y));
endmodule
"""

# a & b | !c, one inverter short of the target
MISSING = HEADER + FLOPS + """ sg13g2_nand2_1 _1_ (.A(\\u_x.a ), .B(\\u_x.b ), .Y(n1));
 sg13g2_nand2_1 _3_ (.A(n1), .B(\\u_x.c ), .Y(f));
 sg13g2_buf_1 _4_ (.A(f), .X(y));
endmodule
"""

UNKNOWN_CELL = PRESENT.replace("sg13g2_inv_1 _2_", "sg13g2_inv_99 _2_")
TRUNCATED = PRESENT[:PRESENT.index("assign")]
UNDRIVEN = PRESENT.replace(" sg13g2_inv_1 _2_ (.A(\\u_x.c ), .Y(n2));\n", "")

TARGETS = """
[variables]
a = "u_x.a$_DFF_PP0_"
b = "\\\\u_x.b$_DFF_PP0_"
c = "u_x.c$_DFF_PP0_"
low = ["u_x.a$_DFF_PP0_", "u_x.b$_DFF_PP0_"]

[[target]]
name = "either"
required = true
support = ["a", "b", "c"]
function = "(a & b) | c"

[[target]]
name = "both"
support = ["low"]
function = "low == 3"
"""

WIDTH = 24


def parity_netlist():
    lines = [f"module wide (clk, rst_n, d, y);", " input clk;", " input rst_n;",
             f" input [{WIDTH - 1}:0] d;", " output y;"]
    for bit in range(WIDTH):
        lines.append(f" sg13g2_dfrbp_1 \\r[{bit}]$_DFF_PP0_  (.CLK(clk), .RESET_B(rst_n), "
                     f".D(d[{bit}]), .Q(\\r[{bit}] ), .Q_N());")
    previous = "\\r[0] "
    for bit in range(1, WIDTH):
        lines.append(f" sg13g2_xor2_1 _x{bit}_ (.A({previous}), .B(\\r[{bit}] ), .X(p{bit}));")
        previous = f"p{bit}"
    lines.append(f" sg13g2_buf_1 _out_ (.A({previous}), .X(y));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def parity_targets():
    bits = ", ".join(f'"r[{bit}]$_DFF_PP0_"' for bit in range(WIDTH - 1, -1, -1))
    return f"""
prelude = '''
def parity(value):
    result = value & 0
    for bit in range({WIDTH}):
        result = result ^ ((value >> bit) & 1)
    return result
'''

[variables]
r = [{bits}]

[[target]]
name = "parity"
required = true
support = ["r"]
function = "parity(r)"
"""


class CsfPoints(unittest.TestCase):
    def run_script(self, netlist, targets=TARGETS, extra=()):
        with tempfile.TemporaryDirectory() as folder:
            paths = {}
            for name, text in (("n.v", netlist), ("t.toml", targets)):
                paths[name] = os.path.join(folder, name)
                with open(paths[name], "w") as handle:
                    handle.write(text)
            out = os.path.join(folder, "points.json")
            result = subprocess.run(
                [sys.executable, SCRIPT, "--netlist", paths["n.v"], "--liberty", LIBERTY,
                 "--targets", paths["t.toml"], "--out", out, *extra],
                capture_output=True, text=True, timeout=300)
            report = None
            if os.path.exists(out):
                with open(out) as handle:
                    report = {entry["name"]: entry for entry in json.load(handle)["results"]}
            return result, report

    def test_kit_liberty_present(self):
        self.assertTrue(os.path.isfile(LIBERTY), LIBERTY)

    def test_present(self):
        result, report = self.run_script(PRESENT)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        either = report["either"]
        self.assertEqual(sorted(match["net"] for match in either["matches"]), ["alias", "f", "gated"])
        self.assertEqual(either["inverted"], [])
        gate = next(match for match in either["matches"] if match["net"] == "f")
        self.assertEqual((gate["driver"], gate["pin"], gate["cell"], gate["loads"]),
                         ("_3_", "Y", "sg13g2_nand2_1", 3))
        self.assertNotIn("decoy", [match["net"] for match in either["matches"]])
        self.assertEqual([match["net"] for match in report["both"]["inverted"]], ["n1"])
        self.assertEqual(report["both"]["matches"], [])

    def test_inverted(self):
        result, report = self.run_script(INVERTED)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(report["either"]["matches"], [])
        self.assertEqual(sorted(match["net"] for match in report["either"]["inverted"]), ["f", "y"])
        self.assertIn("either", result.stdout)

    def test_missing(self):
        result, report = self.run_script(MISSING)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(report["either"]["matches"], [])
        self.assertEqual(report["either"]["inverted"], [])

    def test_optional_target_alone_passes(self):
        targets = TARGETS.replace("required = true\n", "")
        result, report = self.run_script(MISSING, targets)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(report["either"]["matches"], [])

    def test_errors(self):
        cases = {
            "unknown cell sg13g2_inv_99": (UNKNOWN_CELL, TARGETS, ()),
            "unexpected end of netlist": (TRUNCATED, TARGETS, ()),
            "net n2 read by _3_ has no driver": (UNDRIVEN, TARGETS, ()),
            "support of 3 bits is over the limit of 2": (PRESENT, TARGETS, ("--support-limit", "2")),
            "no instance u_x.z$_DFF_PP0_": (PRESENT, TARGETS.replace("u_x.c$", "u_x.z$"), ()),
            "is a sg13g2_inv_1, not a register": (PRESENT, TARGETS.replace('"u_x.c$_DFF_PP0_"', '"_2_"'), ()),
            "function failed": (PRESENT, TARGETS.replace("(a & b) | c", "a &"), ()),
        }
        for reason, (netlist, targets, extra) in cases.items():
            with self.subTest(reason):
                result, report = self.run_script(netlist, targets, extra)
                self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
                self.assertIn(reason, result.stderr)
                self.assertIsNone(report)

    def test_wide_support(self):
        result, report = self.run_script(parity_netlist(), parity_targets())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        parity = report["parity"]
        self.assertEqual(parity["support_bits"], WIDTH)
        self.assertEqual(sorted(match["net"] for match in parity["matches"]), [f"p{WIDTH - 1}", "y"])


if __name__ == "__main__":
    unittest.main(verbosity=2)
