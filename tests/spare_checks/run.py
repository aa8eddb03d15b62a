# Scan chain trace on small netlists with spare flops

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
TRACE = os.path.join(HERE, "..", "..", "scripts", "scan_shift.py")
GROUPS = 4
LOW = "spare_c01_low0"
HIGH = "spare_c01_high0"

PADS = [("u_pad_s%02d_scan_in_%d" % (4 + group, group), "sg13g2_IOPadIn", "p2c", "scan_in_%d" % group)
        for group in range(GROUPS)]
PADS += [("u_pad_s08_test_mode", "sg13g2_IOPadIn", "p2c", "test_mode_core"),
         ("u_pad_s09_scan_en", "sg13g2_IOPadIn", "p2c", "scan_en_core"),
         ("u_pad_s10_clk", "sg13g2_IOPadIn", "p2c", "clk_core"),
         ("u_pad_s11_rst_n", "sg13g2_IOPadIn", "p2c", "rst_n_core")]
PADS += [("u_pad_s%02d_scan_out_%d" % (16 + group, group), "sg13g2_IOPadOut16mA", "c2p", "scan_out_%d" % group)
         for group in range(GROUPS)]


def cell(master, name, pins):
    """One instance in the netlist writer's layout, escaped where the name needs it."""
    if not name.replace("_", "a").isalnum():
        name = "\\%s " % name
    connections = ",\n    ".join(".%s(%s)" % (pin, net) for pin, net in pins)
    return " %s %s (%s);\n" % (master, name, connections)


def flop(name, clock, data, scan, enable, reset, output):
    return cell("sg13g2_sdfrbpq_1", name, [("CLK", clock), ("D", data), ("RESET_B", reset), ("SCD", scan),
                                           ("SCE", enable), ("Q", output)])


def netlist(spare_flop0, stitched):
    """Four chains of two flops behind their group gates and leaf buffers, and one spare cluster's
    flops and ties; stitched puts spare flop 0 between the two flops of chain 2."""
    text = "module persimmon (clk, rst_n, scan_en, test_mode, scan_in, scan_out);\n"
    text += " input clk;\n input rst_n;\n input scan_en;\n input test_mode;\n"
    text += " input [3:0] scan_in;\n output [3:0] scan_out;\n\n"
    for name, master, pin, net in PADS:
        text += cell(master, name, [(pin, net), ("pad", re.sub(r"_(\d)$", r"[\1]", name.split("_", 3)[3]))])
    for group in range(GROUPS):
        text += cell("sg13g2_slgcp_1", "u_core.u_clock_reset.u_group_gate%d.u_gate" % group,
                     [("GATE", "group_enable_%d" % group), ("SCE", "scan_en_core"), ("CLK", "clk_core"),
                      ("GCLK", "group_clock_%d" % group)])
        text += cell("sg13g2_buf_8", "clkbuf_leaf_%d" % group, [("A", "group_clock_%d" % group),
                                                                 ("X", "clknet_leaf_%d" % group)])
        leaf = "clknet_leaf_%d" % group
        first = "u_core.u_unit%d.data[0]$_DFF_PN0_" % group
        second = "u_core.u_unit%d.data[1]$_DFF_PN0_" % group
        text += flop(first, leaf, "data_in_%d" % group, "scan_in_%d" % group, "scan_en_core", "rst_n_core",
                     "data_%d_0" % group)
        scan = "spare_c01_flop0_scan" if stitched and group == 2 else "data_%d_0" % group
        text += flop(second, leaf, "data_%d_0" % group, scan, "scan_en_core", "rst_n_core", "scan_out_%d" % group)
    if spare_flop0:
        text += cell("sg13g2_tielo", "spare_c01_tielo0", [("L_LO", LOW)])
        text += cell("sg13g2_tiehi", "spare_c01_tiehi0", [("L_HI", HIGH)])
        text += flop("spare_c01_flop0", *spare_flop0)
        text += flop("spare_c01_flop1", LOW, LOW, LOW, LOW, HIGH, "")
    return text + "endmodule\n"


# Spare flop 0 by case: clock, data, scan input, scan enable, reset and output
TIED = (LOW, LOW, LOW, LOW, HIGH, "")
LOOSE = ("clknet_leaf_2", LOW, LOW, "scan_en_core", "rst_n_core", "")
JOINED = ("clknet_leaf_2", LOW, "data_2_0", "scan_en_core", "rst_n_core", "spare_c01_flop0_scan")
STITCHED_TIED = (LOW, LOW, "data_2_0", LOW, HIGH, "spare_c01_flop0_scan")
NETLISTS = {
    "plain": netlist(None, False),
    "spare": netlist(TIED, False),
    "loose": netlist(LOOSE, False),
    "joined": netlist(JOINED, True),
    "tied": netlist(STITCHED_TIED, True),
}

# Each case: netlist, chain list, expected exit status, lines the output must hold
CASES = [
    ("plain", "chains.tsv", 0, ["chain 2 has 2 flops", "8 scan flops counted, 0 spare flops with a tied clock left out"]),
    ("spare", "chains.tsv", 0, ["chain 2 has 2 flops", "8 scan flops counted, 2 spare flops with a tied clock left out"]),
    ("joined", "joined_chains.tsv", 0,
     ["chain 2 has 3 flops", "9 scan flops counted, 1 spare flops with a tied clock left out"]),
    # The joined flop on its leaf but in no chain, and a tied-off one stitched into chain 2
    ("loose", "chains.tsv", 1, ["FAIL 9 scan flops in the netlist, 8 in chains, 1 outside them such as spare_c01_flop0"]),
    ("tied", "joined_chains.tsv", 1,
     ["FAIL chain 2: 1 flops not on group gate 2, first spare_c01_flop0",
      "FAIL 1 spare flops with a tied clock sit in chains, first spare_c01_flop0"]),
    # A chain list that misses the joined flop
    ("joined", "chains.tsv", 1, ["FAIL chain 2: 3 flops in the netlist, 2 in the list"]),
]

# Write the netlists, then run every case and compare its status and output
failures = 0
with tempfile.TemporaryDirectory() as folder:
    for name, text in NETLISTS.items():
        with open(os.path.join(folder, name + ".v"), "w") as handle:
            handle.write("// Written by tests/spare_checks/run.py\n" + text)
    for number, (name, chain_list, expected, lines) in enumerate(CASES, 1):
        command = [sys.executable, TRACE, os.path.join(folder, name + ".v"), os.path.join(HERE, chain_list),
                   os.path.join(folder, "trace%d" % number)]
        result = subprocess.run(command, capture_output=True, text=True)
        good = result.returncode == expected and all(line in result.stdout for line in lines)
        print("Spare checks: case %d, %s netlist with %s: exit %d, %s" % (number, name, chain_list, result.returncode,
                                                                        "as expected" if good else "WRONG"))
        if not good:
            print(result.stdout + result.stderr)
            failures += 1

print("Spare checks: %d of %d cases as expected" % (len(CASES) - failures, len(CASES)))
sys.exit(1 if failures else 0)
