"""The floorplan check on deliberately wrong inputs"""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "check_floorplan.py")


def run_check(def_file, config, level="csi_partition", extra=()):
    result = subprocess.run(
        [sys.executable, CHECK, "--level", level,
         "--def", os.path.join(HERE, def_file), "--config", os.path.join(HERE, config), *extra],
        capture_output=True, text=True, check=False)
    print(result.stdout)
    return result


def test_turned_macro_and_wrong_layers_fail():
    result = run_check("partition_turned_macro.def", "partition_routing_m7.mk")
    assert result.returncode == 1
    assert "FAIL  routing layers: MAX_ROUTING_LAYER M7, planned M6" in result.stdout
    assert "FAIL  macro orientation: illegal: u_covariance_store.u_bank1.u_macro E" in result.stdout
    assert "FAIL  pin edge: 1 off the east edge, such as chan_valid" in result.stdout
    assert "FAIL  scan coverage: 1 scan flops on no chain, such as u_flop" in result.stdout
    assert result.stdout.rstrip().splitlines()[-1].endswith("failed")


def test_misplaced_station_and_link_fail():
    result = run_check("top_misplaced_groups.def", os.path.join("..", "..", "..", "flow", "fils_csi", "config.mk"),
                       "fils_csi", ("--partition-lef", os.path.join(HERE, "partition_small.lef")))
    assert result.returncode == 1
    assert "FAIL  u_station1 place: 4 cells centred at (125.2, 74.9), 125.2 um from the west" in result.stdout
    assert "PASS  u_station2 place" in result.stdout
    assert "PASS  u_station3 place" in result.stdout
    assert "FAIL  link1 place: 2 cells centred at (110.8, 108.7), 79.5 um from u_partition1's link pins" in result.stdout
    for index in (0, 2, 3):
        assert f"PASS  link{index} place" in result.stdout


if __name__ == "__main__":
    failed = 0
    tests = (test_turned_macro_and_wrong_layers_fail, test_misplaced_station_and_link_fail)
    for test in tests:
        try:
            test()
            print(f"{test.__name__}: passed")
        except AssertionError as error:
            failed += 1
            print(f"{test.__name__}: FAILED {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
