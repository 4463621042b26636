# ============================================================================
# test_compare_rtl.py
# Release 1.2 comparison on bad inputs
# ============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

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

# The copy is made from the checked release 1.2 RTL, so that later edits of
# rtl/ do not move the patch. The locked testbench passes all twelve runs on
# this copy, and only the comparison sees the shift.
def test_shifted_report_fails():
    folder = fresh("shifted_report")
    compare_rtl.build_reference(folder / "reference", compare_rtl.MANIFEST, compare_rtl.PATCH)
    shutil.copytree(folder / "reference" / "rtl", folder / "current" / "rtl")
    changed = compare_rtl.apply_patch((CASES / "shifted_report.patch").read_text(), folder / "current",
                                      "shifted_report.patch")
    assert changed == 1

    code, output = compare("--current", str(folder / "current" / "rtl"), "--build", str(folder / "build"),
                           "--runs", "held_report")
    assert code != 0, output
    assert "rep_valid differs" in output, output
    assert "FAIL  1 of 1 runs" in output, output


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
