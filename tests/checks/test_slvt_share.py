# ============================================================================
# test_slvt_share.py : SLVT share of both levels and its bad cases
# ============================================================================
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tests" / "checks" / "slvt_share.py"
CASES = ROOT / "tests" / "cases"
BUILD = Path(os.environ.get("CHECK_BUILD", ROOT / "build" / "checks")) / "slvt_share"
LEVELS = ["stack_channel", "reorder_buffer"]
STAGES = ["final", "route", "grt", "cts", "place", "scan", "pdn", "floorplan", "synth"]


def run(path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True, timeout=600)
    print(result.stdout, result.stderr)
    return result


# Latest layout of the level, or its netlist where no layout is there yet
def latest(level):
    for stage in STAGES:
        for suffix in (".def", ".v"):
            path = ROOT / "build" / level / stage / f"{level}{suffix}"
            if path.is_file():
                return path
    return ROOT / "build" / level / "synth" / f"{level}.v"


@pytest.mark.parametrize("level", LEVELS)
def test_level(level):
    result = run(latest(level))
    assert result.returncode == 0
    assert "PASS slvt_share" in result.stdout


def test_heavy_netlist_fails():
    result = run(CASES / "slvt_heavy.v")
    assert result.returncode == 1
    assert "FAIL slvt_share" in result.stdout
    assert "50.00 % of 4 cells" in result.stdout


# Fill, tap and decap cells are SLVT here, so the share passes only without them
def test_limit_def_passes():
    result = run(CASES / "slvt_limit.def")
    assert result.returncode == 0
    assert "PASS slvt_share" in result.stdout
    assert "25.00 % of 4 cells" in result.stdout


# Copy of the partition's netlist with every RVT cell made SLVT
def test_mutated_netlist_fails():
    source = latest("stack_channel")
    BUILD.mkdir(parents=True, exist_ok=True)
    mutant = BUILD / f"slvt_mutant{source.suffix}"
    mutant.write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", source.read_text()))
    result = run(mutant)
    assert result.returncode == 1
    assert "FAIL slvt_share" in result.stdout


def test_unparsed_statement_fails():
    BUILD.mkdir(parents=True, exist_ok=True)
    broken = BUILD / "slvt_broken.v"
    text = (CASES / "slvt_heavy.v").read_text()
    broken.write_text(text.replace("endmodule", "  INVx1_ASAP7_75t_R u_half (.A(n1)\nendmodule"))
    result = run(broken)
    assert result.returncode == 2
    assert "FAIL slvt_share" in result.stdout


def test_missing_file_fails():
    result = run(BUILD / "no_such_netlist.v")
    assert result.returncode == 2
    assert "FAIL slvt_share" in result.stdout
