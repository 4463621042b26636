# ============================================================================
# test_compare_rtl.py
# Release 1.2 comparison on bad inputs
# ============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import compare_rtl  # noqa: E402

CASES = ROOT / "tests" / "cases" / "rtl_1_2"
WORK = ROOT / "build" / "compare_test"


def compare(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_rtl.py"), *arguments],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def fresh(name):
    folder = WORK / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def edited_manifest(folder, edit):
    lines = compare_rtl.MANIFEST.read_text().splitlines(keepends=True)
    path = folder / "manifest.sha256"
    path.write_text("".join(edit(lines)))
    return path


# ----------------------------------------------------------------------------
# Reports one cycle late
# ----------------------------------------------------------------------------

# Each copy is made from the checked release 1.2 RTL, so that later edits of
# rtl/ do not move its patch, and the testbench passes the chosen run on it.
def patched_release(name, patch):
    folder = fresh(name)
    compare_rtl.build_reference(folder / "reference", compare_rtl.MANIFEST, compare_rtl.PATCH)
    shutil.copytree(folder / "reference" / "rtl", folder / "current" / "rtl")
    changed = compare_rtl.apply_patch((CASES / patch).read_text(), folder / "current", patch)
    assert changed == 1
    return folder


def test_shifted_report_fails():
    folder = patched_release("shifted_report", "shifted_report.patch")
    code, output = compare("--current", str(folder / "current" / "rtl"), "--build", str(folder / "build"),
                           "--runs", "held_report")
    assert code != 0, output
    assert "rep_valid differs" in output, output
    assert "FAIL  1 of 1 runs" in output, output


# ----------------------------------------------------------------------------
# Windows of the accesses that meet a clk_dsp reset
# ----------------------------------------------------------------------------

# The register port may differ only inside a window, so a reg_rdata that
# changes after every write fails in a run without windows.
def test_register_port_difference_outside_a_window_fails():
    folder = patched_release("write_clears_rdata", "write_clears_rdata.patch")
    code, output = compare("--current", str(folder / "current" / "rtl"), "--build", str(folder / "build"),
                           "--runs", "registers")
    assert code != 0, output
    assert "reg_rdata differs at" in output and "outside the windows" in output, output
    assert "FAIL  1 of 1 runs" in output, output


# Inside a window only the register port may differ. The copy's scan_out
# rises only while a request crosses with the cfg_clk copy of rst_dsp_n low,
# which happens inside the windows of enable_reset.
def test_other_port_inside_a_window_fails():
    folder = patched_release("scan_out_in_crossing", "scan_out_in_crossing.patch")
    code, output = compare("--current", str(folder / "current" / "rtl"), "--build", str(folder / "build"),
                           "--runs", "enable_reset")
    assert code != 0, output
    assert "scan_out differs at" in output and "where only reg_ack and reg_rdata may differ" in output, output
    assert "FAIL  1 of 1 runs" in output, output


WINDOW = "CROSSING action 7 (code 14) from 100.000 to 200.000 ns"


def difference(check, time, port):
    return f"COMPARE DIFF check {check} at {time:.3f} ns {port} current 1 release 1.2 0"


def test_judge_counts_register_port_checks_inside_a_window():
    lines = [WINDOW, difference(3, 150.0, "reg_ack"), difference(3, 150.0, "reg_rdata"),
             difference(4, 200.0, "reg_rdata")]
    windows = compare_rtl.read_windows(lines)
    assert compare_rtl.judge(compare_rtl.read_differences(lines), windows) == 2


@pytest.mark.parametrize("lines, message", [
    ([WINDOW, difference(5, 200.001, "reg_ack")], "reg_ack differs at 200.001 ns .* outside the windows"),
    ([difference(5, 150.0, "reg_rdata")], "outside the windows"),
    ([WINDOW, difference(5, 150.0, "rep_data")], "rep_data differs .* action 7 .* where only reg_ack"),
    ([WINDOW.replace("code 14", "code 08"), difference(5, 150.0, "reg_ack")], "meets no clk_dsp reset"),
    ([WINDOW, "COMPARE DIFF check 5 at 150 ns reg_ack"], "unparsed difference line"),
    ([WINDOW.replace(" ns", ""), difference(5, 150.0, "reg_ack")], "unparsed window line"),
])
def test_judge_fails_on_a_bad_difference(lines, message):
    with pytest.raises(compare_rtl.Failure, match=message):
        compare_rtl.judge(compare_rtl.read_differences(lines), compare_rtl.read_windows(lines))


# ----------------------------------------------------------------------------
# Broken reference
# ----------------------------------------------------------------------------

def test_corrupted_manifest_fails():
    folder = fresh("corrupted_manifest")

    def flip(lines):
        entry = next(index for index, line in enumerate(lines) if not line.startswith("#"))
        digit = "1" if lines[entry][0] == "0" else "0"
        lines[entry] = digit + lines[entry][1:]
        return lines

    manifest = edited_manifest(folder, flip)
    first = next(line for line in manifest.read_text().splitlines() if not line.startswith("#")).split()[1]
    code, output = compare("--manifest", str(manifest), "--build", str(folder / "build"))
    assert code != 0, output
    assert f"{first} does not match" in output, output


def test_short_manifest_fails():
    folder = fresh("short_manifest")
    manifest = edited_manifest(folder, lambda lines: lines[:-1])
    code, output = compare("--manifest", str(manifest), "--build", str(folder / "build"))
    assert code != 0, output
    assert f"lists {compare_rtl.RELEASE_FILES - 1} files" in output, output


def test_patch_that_does_not_apply_fails():
    folder = fresh("stale_patch")
    patch = folder / "rtl.patch"
    patch.write_text("--- a/rtl/prd_sync.sv\n"
                     "+++ b/rtl/prd_sync.sv\n"
                     "@@ -1,1 +1,1 @@\n"
                     "-no such line\n"
                     "+replacement\n")
    code, output = compare("--patch", str(patch), "--build", str(folder / "build"))
    assert code != 0, output
    assert "rtl.patch does not apply" in output, output
