# ============================================================================
# test_four_state_reset.py : four-state reset check at both levels
# ============================================================================
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tools" / "four_state_reset.sh"
BUILD = Path(os.environ.get("CHECK_BUILD", ROOT / "build" / "checks"))
LEVELS = ["stack_channel", "reorder_buffer"]


def run(level, rtl=None, build=BUILD):
    command = [str(SCRIPT), level] + ([str(rtl)] if rtl else [])
    environment = dict(os.environ, CHECK_BUILD=str(build))
    result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=1800)
    print(result.stdout, result.stderr)
    return result


@pytest.mark.parametrize("level", LEVELS)
def test_rtl(level):
    result = run(level)
    assert result.returncode == 0
    assert f"PASS four_state_reset {level}:" in result.stdout


# Mutant: cell_last left out of the core reset, so it holds X until after release
@pytest.mark.parametrize("level", LEVELS)
def test_unreset_output_fails(level):
    mutant = BUILD / "four_state_reset" / f"mutant_{level}"
    shutil.rmtree(mutant, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", mutant / "rtl")
    source = mutant / "rtl" / "channel" / "channel_cell_bus.sv"
    text, count = re.subn(r"^\s*cell_last\s*<=\s*1'b0;\n", "", source.read_text(), count=1, flags=re.M)
    assert count == 1
    source.write_text(text)

    result = run(level, mutant / "rtl", mutant / "build")
    assert result.returncode == 1
    assert f"FAIL four_state_reset {level}:" in result.stdout
    assert re.search(r"^unknown \S*cell_last", result.stdout, re.M)


def test_missing_sources_fail():
    result = run("stack_channel", BUILD / "four_state_reset" / "no_such_rtl", BUILD / "four_state_reset" / "missing")
    assert result.returncode != 0
    assert "FAIL four_state_reset" in result.stdout
