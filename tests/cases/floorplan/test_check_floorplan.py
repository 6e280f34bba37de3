"""The floorplan check on deliberately wrong inputs"""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "check_floorplan.py")


def run_check(def_file, config):
    result = subprocess.run(
        [sys.executable, CHECK, "--level", "csi_partition",
         "--def", os.path.join(HERE, def_file), "--config", os.path.join(HERE, config)],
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


if __name__ == "__main__":
    failed = 0
    for test in (test_turned_macro_and_wrong_layers_fail,):
        try:
            test()
            print(f"{test.__name__}: passed")
        except AssertionError as error:
            failed += 1
            print(f"{test.__name__}: FAILED {error}")
    print(f"{1 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
