import glob
import json
import os
import shutil
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "cdd_top_eco", "patch_netlist.py")
SCRATCH = os.path.join(ROOT, "build", "checks", "tests", "patch_netlist")
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

# A condition of 20 inputs, which random words never meet.
RARE = """  AND5x1_ASAP7_75t_R g1 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .E(a[4]), .Y(r1));
  AND5x1_ASAP7_75t_R g2 (.A(a[5]), .B(a[6]), .C(a[7]), .D(a[8]), .E(a[9]), .Y(r2));
  AND5x1_ASAP7_75t_R g3 (.A(a[10]), .B(a[11]), .C(a[12]), .D(a[13]), .E(a[14]), .Y(r3));
  AND5x1_ASAP7_75t_R g4 (.A(a[15]), .B(a[16]), .C(a[17]), .D(a[18]), .E(a[19]), .Y(r4));
  AND4x1_ASAP7_75t_R g5 (.A(r1), .B(r2), .C(r3), .D(r4), .Y(rare));
  INVx1_ASAP7_75t_R g6 (.A(rare), .Y(nrare));
  AND2x2_ASAP7_75t_R g7 (.A(x), .B(nrare), .Y(m));
"""


def netlist(body):
    return ("module cdd_top(clk, a, x, y);\n  input clk;\n  input [19:0] a;\n  input x;\n  input y;\n"
            + body + "endmodule\n")


BEFORE = netlist(RARE + """  DFFHQNx1_ASAP7_75t_R keep_reg (.CLK(clk), .D(m), .QN(qk));
  DFFHQNx1_ASAP7_75t_R change_reg (.CLK(clk), .D(y), .QN(qc));
""")


def run(after):
    shutil.rmtree(SCRATCH, ignore_errors=True)
    os.makedirs(SCRATCH)
    paths = {}
    for name, text in (("before", BEFORE), ("after", after)):
        paths[name] = os.path.join(SCRATCH, f"{name}.v")
        with open(paths[name], "w") as handle:
            handle.write(text)
    nets = os.path.join(SCRATCH, "nets.txt")
    with open(nets, "w") as handle:
        handle.write("".join(f"{net} {cell}\n" for net, cell in
                             (("r1", "g1"), ("r2", "g2"), ("r3", "g3"), ("r4", "g4"), ("rare", "g5"),
                              ("nrare", "g6"), ("m", "g7"))))
    liberty = sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_RVT_SS_nldm_*")))
    out = os.path.join(SCRATCH, "patch.json")
    result = subprocess.run([sys.executable, SCRIPT, "--before", paths["before"], "--after", paths["after"],
                             "--liberty"] + liberty + ["--db-nets", nets, "--out", out],
                            capture_output=True, text=True, timeout=600)
    patch = None
    if result.returncode == 0:
        with open(out) as handle:
            patch = json.load(handle)
    return result.returncode, result.stdout + result.stderr, patch


class PatchNetlist(unittest.TestCase):
    def test_net_equal_only_in_simulation_is_not_reused(self):
        # The new next state takes x through a buffer. The start's net m equals
        # x on every random word but not when the rare condition holds, so the
        # buffer must be copied and m refused.
        code, output, patch = run(netlist(RARE + """  DFFHQNx1_ASAP7_75t_R keep_reg (.CLK(clk), .D(m), .QN(qk));
  BUFx2_ASAP7_75t_R h1 (.A(x), .Y(k));
  AND2x2_ASAP7_75t_R h2 (.A(k), .B(y), .Y(d));
  DFFHQNx1_ASAP7_75t_R change_reg (.CLK(clk), .D(d), .QN(qc));
"""))
        self.assertEqual(code, 0, output)
        self.assertIn("(1 equal in simulation refused by cec)", output)
        self.assertEqual(patch["changed_registers"], ["change_reg"])
        self.assertEqual(sorted(patch["cells"]), ["h1", "h2"])
        self.assertEqual(patch["reused_nets"], {})

    def test_equal_net_is_reused(self):
        # The same function as m, built anew, is proved equal and reused.
        code, output, patch = run(netlist(RARE + """  DFFHQNx1_ASAP7_75t_R keep_reg (.CLK(clk), .D(m), .QN(qk));
  NAND2x1_ASAP7_75t_R h1 (.A(x), .B(nrare), .Y(k_n));
  INVx1_ASAP7_75t_R h3 (.A(k_n), .Y(k));
  AND2x2_ASAP7_75t_R h2 (.A(k), .B(y), .Y(d));
  DFFHQNx1_ASAP7_75t_R change_reg (.CLK(clk), .D(d), .QN(qc));
"""))
        self.assertEqual(code, 0, output)
        self.assertIn("(0 equal in simulation refused by cec)", output)
        self.assertEqual(sorted(patch["cells"]), ["h2"])
        self.assertEqual(patch["reused_nets"], {"k": "m"})

    def test_lost_register_stops(self):
        code, output, _ = run(netlist(RARE + """  DFFHQNx1_ASAP7_75t_R keep_reg (.CLK(clk), .D(m), .QN(qk));
"""))
        self.assertNotEqual(code, 0)
        self.assertIn("registers of release 1.0 missing after the patch", output)


if __name__ == "__main__":
    unittest.main()
