# Clock evaluations on crafted arrival lists

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "..", "scripts")

# Each case: script, arrival lists and options, expected exit status, words the output must hold
PINS = ["--pins", "stagger_pins.tsv"]
SPARE_PINS = ["--pins", "stagger_pins_spare.tsv"]
JOINED_PINS = ["--pins", "stagger_pins_joined.tsv"]
CASES = [
    ("clock_skew.py", ["skew_good_slow.tsv", "skew_good_typ.tsv", "skew_good_fast.tsv"], 0,
     "core tree skew 0.550 ns, within"),
    ("clock_skew.py", ["skew_good_slow.tsv", "skew_good_typ.tsv", "skew_good_fast.tsv"], 0,
     "typ corner core tree skew 0.450 ns, within"),
    # The divided tree's late arrival is 0.65 ns after the earliest early arrival
    ("clock_skew.py", ["skew_wide_slow.tsv", "skew_good_typ.tsv", "skew_good_fast.tsv"], 1,
     "core tree skew 0.650 ns, BEYOND"),
    ("clock_skew.py", ["skew_good_slow.tsv", "skew_wide_typ.tsv", "skew_good_fast.tsv"], 1,
     "typ corner core tree skew 0.650 ns, BEYOND"),
    ("clock_skew.py", ["skew_good_slow.tsv", "skew_good_typ.tsv", "skew_unreached_fast.tsv"], 1, "late_ns is 'INF'"),
    ("clock_skew.py", ["skew_good_slow.tsv", "skew_good_typ.tsv", "skew_no_spi_fast.tsv"], 1, "no spi_clk pins"),
    ("clock_skew.py", ["skew_good_slow.tsv", "skew_good_typ.tsv"], 1, "no arrivals at the fast corner"),
    ("clock_skew.py", ["skew_good_slow.tsv", "skew_good_fast.tsv"], 1, "no arrivals at the typ corner"),
    ("shift_stagger.py", ["stagger_good_slow.tsv", "stagger_good_typ.tsv", "stagger_good_fast.tsv"] + PINS, 0,
     "slow corner smallest gap 9.000 ns, at least"),
    ("shift_stagger.py", ["stagger_good_slow.tsv", "stagger_good_typ.tsv", "stagger_good_fast.tsv"] + PINS, 0,
     "typ corner smallest gap 8.900 ns, at least"),
    ("shift_stagger.py", ["stagger_good_slow.tsv", "stagger_good_typ.tsv", "stagger_good_fast.tsv"] + PINS, 0,
     "slow group 0 has all 8 of its clock pins, 2 on registers and 6 on SRAMs"),
    # Group 3 closes 6.1 ns after its edge, so the gap to group 0 of the next period is 5.9 ns (5.4 ns at typ)
    ("shift_stagger.py", ["stagger_short_wrap_slow.tsv", "stagger_good_typ.tsv", "stagger_good_fast.tsv"] + PINS, 1,
     "slow corner smallest gap 5.900 ns, BELOW"),
    ("shift_stagger.py", ["stagger_good_slow.tsv", "stagger_short_wrap_typ.tsv", "stagger_good_fast.tsv"] + PINS, 1,
     "typ corner smallest gap 5.400 ns, BELOW"),
    ("shift_stagger.py", ["stagger_good_slow.tsv", "stagger_good_typ.tsv", "skew_good_fast.tsv"] + PINS, 1,
     "not 0 to 3"),
    # One BIST clock pin of an SRAM is left out of group 0, as the search for registers leaves it out
    ("shift_stagger.py", ["stagger_no_bist_slow.tsv", "stagger_good_typ.tsv", "stagger_good_fast.tsv"] + PINS, 1,
     "slow corner group 0 has 7 of its 8 clock pins, missing acc_a/B_BIST_CLK"),
    ("shift_stagger.py", ["stagger_good_slow.tsv", "stagger_good_typ.tsv", "stagger_good_fast.tsv", "--pins",
                          "stagger_pins_short.tsv"], 1,
     "typ corner group 2 lists group2_b/CLK, which the design does not clock from its gate"),
    # Tied-off spare flops are left out, and a joined one counts in its group like any register
    ("shift_stagger.py", ["stagger_good_slow.tsv", "stagger_good_typ.tsv", "stagger_good_fast.tsv"] + PINS, 0,
     "slow corner 0 spare flops with a tied clock pin left out"),
    ("shift_stagger.py", ["stagger_good_slow.tsv", "stagger_good_typ.tsv", "stagger_good_fast.tsv"] + SPARE_PINS, 0,
     "slow corner 2 spare flops with a tied clock pin left out"),
    ("shift_stagger.py", ["stagger_joined_slow.tsv", "stagger_joined_typ.tsv", "stagger_joined_fast.tsv"] + JOINED_PINS,
     0, "fast group 2 has all 3 of its clock pins, 3 on registers and 0 on SRAMs"),
    ("shift_stagger.py", ["stagger_joined_slow.tsv", "stagger_joined_typ.tsv", "stagger_joined_fast.tsv"] + JOINED_PINS,
     0, "typ corner 1 spare flops with a tied clock pin left out"),
    # The joined flop missing from its group's arrivals, then measured while listed as tied off
    ("shift_stagger.py", ["stagger_good_slow.tsv", "stagger_good_typ.tsv", "stagger_good_fast.tsv"] + JOINED_PINS, 1,
     "slow corner group 2 has 2 of its 3 clock pins, missing spare_c01_flop0/CLK"),
    ("shift_stagger.py", ["stagger_joined_slow.tsv", "stagger_joined_typ.tsv", "stagger_joined_fast.tsv"] + SPARE_PINS,
     1, "slow corner group 2 lists spare_c01_flop0/CLK, which the design does not clock from its gate"),
    # A tied-off clock pin of a cell that is no spare
    ("shift_stagger.py", ["stagger_good_slow.tsv", "stagger_good_typ.tsv", "stagger_good_fast.tsv", "--pins",
                          "stagger_pins_stranger.tsv"], 1,
     "typ corner lists group2_c/CLK as tied-off spare clock pins, but no spare cell holds them"),
    # The divider on the root opens at 0.5 ns and stays out of the judged window
    ("capture_skew.py", ["capture_good_slow.tsv", "capture_good_typ.tsv", "capture_good_fast.tsv"], 0,
     "slow corner skew of the scan groups and SRAMs 0.550 ns, within"),
    ("capture_skew.py", ["capture_good_slow.tsv", "capture_good_typ.tsv", "capture_good_fast.tsv"], 0,
     "typ corner skew of the scan groups and SRAMs 0.500 ns, within"),
    # Group 3's late arrival is 0.65 ns after the earliest early arrival
    ("capture_skew.py", ["capture_wide_slow.tsv", "capture_good_typ.tsv", "capture_good_fast.tsv"], 1,
     "slow corner skew of the scan groups and SRAMs 0.650 ns, BEYOND"),
    ("capture_skew.py", ["capture_good_slow.tsv", "capture_wide_typ.tsv", "capture_good_fast.tsv"], 1,
     "typ corner skew of the scan groups and SRAMs 0.650 ns, BEYOND"),
    ("capture_skew.py", ["capture_good_slow.tsv", "capture_good_typ.tsv", "capture_no_group2_fast.tsv"], 1,
     "no pins of group 2"),
    ("capture_skew.py", ["capture_good_slow.tsv", "capture_good_typ.tsv", "capture_no_sram_fast.tsv"], 1,
     "no pins of group sram"),
    ("capture_skew.py", ["capture_empty_slow.tsv", "capture_good_typ.tsv", "capture_good_fast.tsv"], 1,
     "lists no pin"),
    ("capture_skew.py", ["capture_good_slow.tsv", "capture_good_typ.tsv", "capture_short_line_fast.tsv"], 1,
     "line 9: 11 fields"),
    ("capture_skew.py", ["capture_good_slow.tsv", "capture_good_typ.tsv", "skew_good_fast.tsv"], 1,
     "no pins of group 0"),
]

# Run every case and compare its status and output
failures = 0
for number, (script, lists, expected, words) in enumerate(CASES, 1):
    command = [sys.executable, os.path.join(SCRIPTS, script)] + [name if name.startswith("--") else os.path.join(HERE, name)
                                                                 for name in lists]
    result = subprocess.run(command, capture_output=True, text=True)
    good = result.returncode == expected and words in result.stdout
    print("Clock checks: case %d, %s on %s: exit %d, %s" % (number, script, " ".join(lists), result.returncode,
                                                           "as expected" if good else "WRONG"))
    if not good:
        print(result.stdout + result.stderr)
        failures += 1

print("Clock checks: %d of %d cases as expected" % (len(CASES) - failures, len(CASES)))
sys.exit(1 if failures else 0)
