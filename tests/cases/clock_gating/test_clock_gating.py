"""The clock gating check on small netlists with gated and ungated banks"""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "clock_gating.py")


def held_register(name, clock, load, data, index):
    """A register that loads data under load and holds otherwise, as synthesis maps it"""
    return [
        "  INVx1_ASAP7_75t_R %s_load_n (.A(%s), .Y(%s_n));" % (name, load, name),
        "  INVx1_ASAP7_75t_R %s_out (.A(q_n[%d]), .Y(q[%d]));" % (name, index, index),
        "  AO22x1_ASAP7_75t_R %s_hold (.A1(%s), .A2(%s), .B1(%s_n), .B2(q[%d]), .Y(%s_d));" %
        (name, load, data, name, index, name),
        "  DFFHQNx1_ASAP7_75t_R \\%s[%d]$_DFFE_PP_  (.QN(q_n[%d]), .CLK(%s), .D(%s_d));" %
        (name.split("_bit")[0], index, index, clock, name),
    ]


def netlist(bank_gated=True, test_enable="test_mode"):
    """Eight registers of one enable behind a gate, or held by multiplexers, and two small ones held"""
    lines = ["module gated_bank (clk, test_mode, load, small_load, data, q);",
             "  input clk;", "  input test_mode;", "  input load;", "  input small_load;",
             "  input [9:0] data;", "  output [9:0] q;", "  wire [9:0] q_n;", "  wire gated;", "  wire gated_leaf;",
             "  ICGx2_ASAP7_75t_R clockgate$_1 (.GCLK(gated), .CLK(clk), .ENA(load), .SE(%s));" % test_enable,
             "  BUFx12f_ASAP7_75t_L clkbuf_1 (.A(gated), .Y(gated_leaf));"]
    for index in range(8):
        if bank_gated:
            lines += ["  INVx1_ASAP7_75t_R bank_out%d (.A(q_n[%d]), .Y(q[%d]));" % (index, index, index),
                      "  DFFHQNx1_ASAP7_75t_R \\bank[%d]$_DFFE_PP_  (.QN(q_n[%d]), .CLK(gated_leaf), .D(data[%d]));" %
                      (index, index, index)]
        else:
            lines += held_register("bank_bit%d" % index, "clk", "load", "data[%d]" % index, index)
    for index in (8, 9):
        lines += held_register("flag_bit%d" % index, "clk", "small_load", "data[%d]" % index, index)
    return "\n".join(lines + ["endmodule", ""])


def run_check(text):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "gated_bank.v")
        with open(path, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, CHECK, path, "--top", "gated_bank"],
                                capture_output=True, text=True, check=False)
    print(result.stdout, result.stderr)
    return result


def test_gated_bank_passes():
    result = run_check(netlist())
    assert result.returncode == 0
    assert "1 of 1 clock gates take their test enable from test_mode" in result.stdout
    assert "10 registers, 1 clock gates (0 of the clock source), 8 registers behind a bank's gate" in result.stdout
    assert "the 2 free ones hold in 1 banks of up to 2 bits; 0 with no hold found" in result.stdout
    assert "PASS" in result.stdout


def test_ungated_bank_fails():
    result = run_check(netlist(bank_gated=False))
    assert result.returncode == 1
    assert "the 10 free ones hold in 2 banks of up to 8 bits" in result.stdout
    assert "bank of 8 registers free of gates, such as bank[0]$_DFFE_PP_" in result.stdout
    assert "FAIL, 1 banks of 8 registers or more hold through their data input" in result.stdout


def test_tied_test_enable_fails():
    result = run_check(netlist(test_enable="1'b0"))
    assert result.returncode == 1
    assert "0 of 1 clock gates take their test enable from test_mode" in result.stdout
    assert "FAIL, 1 clock gates have another test enable than test_mode" in result.stdout


def test_missing_module_fails():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "gated_bank.v")
        with open(path, "w") as handle:
            handle.write(netlist())
        result = subprocess.run([sys.executable, CHECK, path, "--top", "other"],
                                capture_output=True, text=True, check=False)
    assert result.returncode != 0


if __name__ == "__main__":
    failed = 0
    tests = [test for name, test in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        try:
            test()
            print("clock gating cases: %s passed" % test.__name__)
        except AssertionError as error:
            failed += 1
            print("clock gating cases: %s FAILED %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
