"""The layout check on deliberately wrong inputs"""

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.join(HERE, "..", "..", "..")
CHECK = os.path.join(REPO, "scripts", "check_layout.py")


def run_check(def_file, level="fils_csi", extra=()):
    result = subprocess.run(
        [sys.executable, CHECK, "--level", level, "--def", os.path.join(HERE, def_file),
         "--config", os.path.join(REPO, "flow", level, "config.mk"), *extra],
        capture_output=True, text=True, check=False)
    print(result.stdout)
    return result


def edited(source, target, changes):
    with open(os.path.join(HERE, source)) as handle:
        text = handle.read()
    for pattern, replacement in changes:
        text, count = re.subn(pattern, replacement, text, flags=re.S | re.M)
        assert count, f"{pattern} not in {source}"
    with open(target, "w") as handle:
        handle.write(text)
    return target


def test_clean_top_passes():
    result = run_check("top_clean.def")
    assert result.returncode == 0
    assert "FAIL" not in result.stdout
    assert "PASS  PLL ring wiring: no wire or via on M1 to M7 over the PLL and its ring but VDDPLL and VSS, " \
           "1 PLL signal nets through the M5 corridor" in result.stdout
    assert "PASS  VDDPLL separation: 18 VDDPLL shapes touch no other net" in result.stdout


def test_pll_faults_fail():
    result = run_check("top_pll_faults.def")
    assert result.returncode == 1
    assert "FAIL  PLL ring cells: 1 cells in the ring, such as u_intruder" in result.stdout
    assert "FAIL  PLL ring wiring: 4 shapes of 2 nets, such as n_span wire on M4 at (10.11, 29.99), 0.024 um inside; " \
           "n_intruder wire on M2 at (10.06, 4.99), 0.018 um inside" in result.stdout
    assert "FAIL  VDDPLL net: also on u_east/VDD" in result.stdout
    assert "FAIL  PLL supply pins: u_pll/VDDPLL on VDD" in result.stdout
    assert "FAIL  VDDPLL separation: 1 shapes touch VDDPLL, such as VDD on M9 at (2.16, 69.20)" in result.stdout
    assert "FAIL  VDD off the PLL: 1 VDD shapes over the PLL or its ring, such as M8 at (2.16, 3.36)" in result.stdout
    assert "PASS  channel widths" in result.stdout


def test_partition_faults_fail():
    result = run_check("partition_wide_channel.def", "csi_partition",
                       ("--netlist", os.path.join(HERE, "partition_small.v")))
    assert result.returncode == 1
    assert "FAIL  SLVT share: 2 of 4 cells (50.0%), LVT 1, RVT 1, at most 28%" in result.stdout
    assert "FAIL  outline utilization: cells 0.4 um2 at scan size and macros 468.2 um2 fill 21.4% " \
           "of the 57.8 x 37.8 um core" in result.stdout
    assert "FAIL  channel widths: 1 channels without cells wider than 12 um, such as 20.00 um between " \
           "u_file_a and u_file_b" in result.stdout
    assert "PASS  routed utilization: 21.7%" in result.stdout


def test_missing_inputs_fail():
    with tempfile.TemporaryDirectory() as folder:
        result = run_check(os.path.join(folder, "absent.def"))
        assert result.returncode == 1
        assert "FAIL  routed DEF:" in result.stdout and "absent.def is missing" in result.stdout

        no_nets = edited("top_clean.def", os.path.join(folder, "no_nets.def"), [(r"^NETS .*?^END NETS\n", "")])
        result = run_check(no_nets)
        assert result.returncode == 1
        assert "FAIL  DEF sections: missing NETS" in result.stdout

        placed = edited("top_clean.def", os.path.join(folder, "placed.def"),
                        [(r"(USE SIGNAL)\n      \+ ROUTED [^;]*;", r"\1 ;")])
        result = run_check(placed)
        assert result.returncode == 1
        assert "FAIL  routing: 0 of 2 signal nets wired" in result.stdout

        result = run_check("partition_wide_channel.def", "csi_partition",
                           ("--netlist", os.path.join(folder, "absent.v")))
        assert result.returncode == 1
        assert "FAIL  outline utilization:" in result.stdout and "absent.v is missing" in result.stdout


if __name__ == "__main__":
    failed = 0
    tests = (test_clean_top_passes, test_pll_faults_fail, test_partition_faults_fail, test_missing_inputs_fail)
    for test in tests:
        try:
            test()
            print(f"{test.__name__}: passed")
        except AssertionError as error:
            failed += 1
            print(f"{test.__name__}: FAILED {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
