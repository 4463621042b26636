# ============================================================================
# test_xcheck.py
# Four-state reset simulation on bad netlists
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import xcheck  # noqa: E402

# Three registers behind the block's ports, with every other output tied low
NETLIST = """\
module vence_prd (cfg_clk, clk_dsp, reg_ack, reg_req, reg_write, rep_ready, rep_valid, rst_cfg_n,
    rst_dsp_n, s_axis_tready, s_axis_tvalid, scan_en, scan_mode, ft_in, ft_out, reg_addr, reg_rdata,
    reg_wdata, rep_data, s_axis_tdata, s_axis_tuser, scan_in, scan_out);
 input cfg_clk;
 input clk_dsp;
 output reg_ack;
 input reg_req;
 input reg_write;
 input rep_ready;
 output rep_valid;
 input rst_cfg_n;
 input rst_dsp_n;
 output s_axis_tready;
 input s_axis_tvalid;
 input scan_en;
 input scan_mode;
 input [135:0] ft_in;
 output [135:0] ft_out;
 input [11:0] reg_addr;
 output [31:0] reg_rdata;
 input [31:0] reg_wdata;
 output [63:0] rep_data;
 input [15:0] s_axis_tdata;
 input [2:0] s_axis_tuser;
 input [16:0] scan_in;
 output [16:0] scan_out;

 wire zero;
 wire one;

 sg13g2_tielo tie_low (.L_LO(zero));
 sg13g2_tiehi tie_high (.L_HI(one));
 sg13g2_sdfrbpq_1 ready_reg (.Q(s_axis_tready),
    .CLK(clk_dsp),
    .RESET_B(rst_dsp_n),
    .D(one),
    .SCD(scan_in[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 valid_reg (.Q(rep_valid),
    .CLK(clk_dsp),
    .RESET_B(rst_dsp_n),
    .D(rep_valid),
    .SCD(scan_in[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 ack_reg (.Q(reg_ack),
    .CLK(cfg_clk),
    .RESET_B(rst_cfg_n),
    .D(reg_ack),
    .SCD(scan_in[2]),
    .SCE(scan_en));
{ties}endmodule
""".format(ties="".join(f" assign {bus}[{bit}] = zero;\n"
                         for bus, width in (("ft_out", 136), ("reg_rdata", 32), ("rep_data", 64), ("scan_out", 17))
                         for bit in range(width)))


def write(folder, text):
    path = folder / "netlist.v"
    path.write_text(text)
    return path


# A second module in the file, with one instance in the block, ends or
# stalls the simulation
def with_process(process):
    return NETLIST.replace("endmodule", " process_cell process ();\nendmodule") + \
        f"\nmodule process_cell ();\n initial {process}\nendmodule\n"


def check(netlist, folder):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "xcheck.py"), str(netlist),
                             "--work", str(folder / "work")], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_good_netlist_passes(tmp_path):
    code, output = check(write(tmp_path, NETLIST), tmp_path)
    assert code == 0, output
    assert "PASS xcheck" in output, output


def test_reset_tied_off_fails(tmp_path):
    bad = NETLIST.replace(".RESET_B(rst_cfg_n)", ".RESET_B(one)")
    assert bad != NETLIST
    code, output = check(write(tmp_path, bad), tmp_path)
    assert code != 0, output
    assert "reg_ack x" in output, output
    assert "XCHECK FAIL" in output, output


def test_missing_netlist_fails(tmp_path):
    code, output = check(tmp_path / "none.v", tmp_path)
    assert code != 0, output
    assert "is missing" in output, output


def test_unknown_cell_fails(tmp_path):
    code, output = check(write(tmp_path, NETLIST.replace("sg13g2_tielo ", "sg13g2_tielo_9 ")), tmp_path)
    assert code != 0, output
    assert "iverilog stopped" in output, output


def test_missing_pass_line_fails(tmp_path):
    code, output = check(write(tmp_path, with_process("#100 $finish;")), tmp_path)
    assert code != 0, output
    assert "no XCHECK PASS line" in output, output


def test_time_out_fails(tmp_path, monkeypatch, capsys):
    netlist = write(tmp_path, with_process("forever #0;"))
    monkeypatch.setattr(xcheck, "RUN_LIMIT", 2)
    monkeypatch.setattr(sys, "argv", ["xcheck.py", str(netlist), "--work", str(tmp_path / "work")])
    with pytest.raises(SystemExit) as stop:
        xcheck.main()
    assert stop.value.code == 1
    assert "ran past 2 s" in capsys.readouterr().out
