import os
import re
import shutil
import subprocess
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRATCH = os.path.join(ROOT, "build", "checks", "tests", "scan_shift")

# A small stitched block with the slice's scan ports: eight chains of 3 to 10
# flops. Chain 2 has a buffer and chain 3 an inverter between two flops,
# chain 4 ends in a falling-edge flop, chain 5 in three, and chain 6 uses
# SLVT and LVT cells.
LENGTHS = [3, 4, 5, 6, 7, 8, 9, 10]


def chain_block():
    lines = ["module cdd_slice(clk, scan_en, test_mode, scan_in, scan_out);",
             "  input clk;", "  input scan_en;", "  input test_mode;",
             "  input [7:0] scan_in;", "  output [7:0] scan_out;"]
    report = []
    for chain, length in enumerate(LENGTHS):
        net = f"scan_in[{chain}]"
        for index in range(length):
            name = f"chain{chain}_flop{index}_reg"
            falling = (chain == 4 and index == length - 1) or (chain == 5 and index >= length - 3)
            flavour = {0: "SL", 1: "L"}.get(index % 3, "R") if chain == 6 else "R"
            cell = f"{'SDFLx1' if falling else 'SDFHx1'}_ASAP7_75t_{flavour}"
            output = f"chain{chain}_q{index}"
            lines.append(f"  wire {output};")
            lines.append(f"  {cell} {name} (.CLK(clk), .D(1'b0), .QN({output}), .SE(scan_en), .SI({net}));")
            report.append(f"{chain} {index} clk {name}")
            net = output
            if (chain, index) in ((2, 1), (3, 2)):
                kind = "BUFx2" if chain == 2 else "INVx1"
                lines.append(f"  wire {output}_d;")
                lines.append(f"  {kind}_ASAP7_75t_R {name}_gate (.A({net}), .Y({output}_d));")
                net = f"{output}_d"
        lines.append(f"  assign scan_out[{chain}] = {net};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", "\n".join(report) + "\n"


def run(case, netlist, report):
    folder = os.path.join(SCRATCH, case)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    netlist_path = os.path.join(folder, "block.v")
    report_path = os.path.join(folder, "scan_chains.txt")
    with open(netlist_path, "w") as handle:
        handle.write(netlist)
    with open(report_path, "w") as handle:
        handle.write(report)
    result = subprocess.run(["bash", "scripts/scan_shift.sh", "--chains", report_path,
                             "--out", os.path.join(folder, "sim"), netlist_path],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


class ScanShift(unittest.TestCase):
    def test_stitched_chains_pass(self):
        netlist, report = chain_block()
        code, output = run("good", netlist, report)
        self.assertEqual(code, 0, output)
        self.assertIn("SCAN PASS", output)
        # Four flops and the falling-edge flop, which adds no cycle.
        self.assertIn("SCAN chain 4: length 6", output)
        # Five flops, the first falling-edge flop adds no cycle, the next two one each.
        self.assertIn("SCAN chain 5: length 7", output)
        self.assertIn("SCAN chain 3: length 6, inversion 1", output)
        self.assertIn("SCAN chain 0: length 3, inversion 1", output)
        self.assertIn("SCAN chain 1: length 4, inversion 0", output)

    def test_cut_chain_fails(self):
        netlist, report = chain_block()
        netlist = netlist.replace(".SI(chain5_q3)", ".SI(1'b0)")
        code, output = run("cut", netlist, report)
        self.assertEqual(code, 1, output)
        self.assertIn("SCAN ERROR chain 5", output)
        self.assertIn("SCAN FAIL: 1 of 8 chains broken", output)

    def test_skipped_flop_fails(self):
        # Flop 5 of chain 7 takes its bit from flop 3, so the chain is one short.
        netlist, report = chain_block()
        netlist = netlist.replace(".SI(chain7_q4)", ".SI(chain7_q3)")
        code, output = run("skipped", netlist, report)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"SCAN ERROR chain 7: \d+ of \d+ bits wrong for a length of 10")

    def test_chain_missing_from_report_fails(self):
        netlist, report = chain_block()
        report = "".join(line + "\n" for line in report.splitlines() if not line.startswith("6 "))
        code, output = run("unlisted", netlist, report)
        self.assertEqual(code, 1, output)
        self.assertIn("SCAN ERROR chain 6: no length given", output)

    def test_report_naming_other_cells_fails(self):
        netlist, report = chain_block()
        report = re.sub(r"chain1_flop2_reg", "chain1_flop2_missing", report)
        code, output = run("renamed", netlist, report)
        self.assertEqual(code, 1, output)
        self.assertIn("chain1_flop2_missing of chain 1 is not an instance of cdd_slice", output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
