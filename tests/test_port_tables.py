# ============================================================================
# test_port_tables.py
# Port tables of the timing models on good and bad inputs
# ============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VIEWS = ROOT / "views"
WORK = ROOT / "build" / "port_tables_test"


def tables(model, *extra):
    report = WORK / "report.txt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "port_tables.py"), "--model", str(model),
                             "--load", "0.015", "--run", "repair-1", "--report", str(report), *extra],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def fresh(name):
    folder = WORK / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def copies(folder, edit_fast):
    for corner in ("slow", "fast"):
        text = (VIEWS / f"vence_prd_{corner}.lib").read_text()
        if corner == "fast":
            text = edit_fast(text)
        (folder / f"vence_prd_{corner}.lib").write_text(text)
    return folder / "vence_prd_CORNER.lib"


def test_committed_models_pass():
    status, output = tables(VIEWS / "vence_prd_CORNER.lib")
    assert status == 0, output
    assert "PASS port tables of 8 input and 8 output groups" in output
    assert "``rep_ready``" in output and "``scan_in[16]``" in output


def test_missing_model_fails():
    folder = fresh("missing")
    model = copies(folder, lambda text: text)
    (folder / "vence_prd_fast.lib").unlink()
    status, output = tables(model)
    assert status != 0
    assert "FAIL fast" in output and "missing" in output


def test_truncated_model_fails():
    folder = fresh("truncated")
    model = copies(folder, lambda text: text[: len(text) // 2])
    status, output = tables(model)
    assert status != 0
    assert "could not be read" in output


def test_missing_setup_arcs_fail():
    folder = fresh("no_setup")
    model = copies(folder, lambda text: text.replace("timing_type : setup_rising;", "timing_type : skew_rising;"))
    status, output = tables(model)
    assert status != 0
    assert "has no setup arc" in output


def test_pin_lost_in_one_corner_fails():
    folder = fresh("lost_pin")
    model = copies(folder, lambda text: text.replace('pin("rep_valid")', 'pin("rep_valid_x")', 1))
    status, output = tables(model)
    assert status != 0
    assert "pins differ" in output


def test_document_with_a_changed_figure_fails():
    folder = fresh("document")
    document = (ROOT / "doc" / "integration.rst").read_text()
    status, output = tables(VIEWS / "vence_prd_CORNER.lib", "--doc", str(ROOT / "doc" / "integration.rst"))
    assert status == 0, output
    assert "holds both tables" in output
    changed = folder / "integration.rst"
    changed.write_text(document.replace("3.523 to 3.549", "3.523 to 3.550", 1))
    status, output = tables(VIEWS / "vence_prd_CORNER.lib", "--doc", str(changed))
    assert status != 0
    assert "does not hold the table 'Clock to output of the timing models" in output
