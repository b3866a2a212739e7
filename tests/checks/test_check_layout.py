# ============================================================================
# test_check_layout.py : layout check on both levels and bad layouts
# ============================================================================
import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("CHECK_BUILD", ROOT / "build" / "checks")) / "check_layout"
SCRIPT = ROOT / "flow" / "lib" / "check_layout.tcl"
THREADS = os.environ.get("THREADS", "2")


# Environment that make gives the level's scripts
def level_env(level):
    rule = 'show-env: ; @env'
    result = subprocess.run(["make", "-s", "--no-print-directory", f"DESIGN={level}", "--eval", rule, "show-env"],
                            cwd=ROOT, capture_output=True, text=True, check=True)
    env = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    env["QT_QPA_PLATFORM"] = "offscreen"
    return env


def run(level, stage_dir):
    env = level_env(level)
    env["STAGE_DIR"] = str(stage_dir)
    result = subprocess.run(["openroad", "-threads", THREADS, "-no_splash", "-exit", str(SCRIPT)],
                            cwd=ROOT, env=env, capture_output=True, text=True, timeout=900)
    print(result.stdout[-20000:], result.stderr[-5000:])
    return result


def failed(result):
    return {line.split()[1] for line in result.stdout.splitlines() if line.startswith("FAIL ")}


@pytest.mark.parametrize("level", ["stack_channel", "reorder_buffer"])
def test_level_passes(level):
    result = run(level, ROOT / "build" / level / "place")
    assert result.returncode == 0
    assert "layout check passed" in result.stdout


# Chain 9 ends on the read-data flops, whose port buffers lead to outputs
def test_chain_through_port_buffers():
    result = run("reorder_buffer", ROOT / "build" / "reorder_buffer" / "place")
    assert re.search(r"^ok\s+scan_chain_9\s+\d+ flops from scan_in\[9\] to 'scan_out\[9\]'", result.stdout, re.M)


# One fault of each kind in a copy of the placed top
def test_bad_top_fails():
    text = (ROOT / "build" / "reorder_buffer" / "place" / "reorder_buffer.def").read_text()
    # The bank macro and the cell moved into the keep-out are found by
    # pattern, since their places follow the floorplan and the placement
    macro = re.search(r"g_bank\\\[0\\\]\.u_bank\.u_ram\.g_depth\\\[0\\\]\.g_half\\\[0\\\]\.u_macro "
                      r"fakeram7_64x256 \+ FIXED \( \d+ \d+ \) FN ;", text).group(0)
    cell = re.search(r"_\d+_ INVx1_ASAP7_75t_R \+ PLACED \( \d+ \d+ \) N ;", text).group(0)
    # The outline follows the synthesized cell count, so the clock pin and
    # the keep-out's blockage are found by pattern too
    clock_pin = re.search(r"- clk_core \+ NET clk_core .*?\+ FIXED \( \d+ \d+ \) N ;", text, re.S).group(0)
    clock_pin_moved = re.sub(r"\+ FIXED \( \d+ (\d+) \) N ;$", r"+ FIXED ( 100044 \1 ) N ;", clock_pin)
    keepout_m3 = re.search(r"^    - LAYER M3 RECT \( \d+ \d+ \) \( \d+ \d+ \) ;\n", text, re.M).group(0)
    # So are a stack port pin, a west pin and the last partition
    stack_pin = re.search(r"- stk0_valid \+ NET stk0_valid .*?\+ FIXED \( \d+ \d+ \) N ;", text, re.S).group(0)
    stack_pin_moved = re.sub(r"\+ FIXED \( \d+ (\d+) \) N ;$", r"+ FIXED ( 200004 \1 ) N ;", stack_pin)
    west_pin = re.search(r"- ahb_hresetn \+ NET ahb_hresetn .*?\+ PLACED \( \d+ \d+ \) N ;", text, re.S).group(0)
    west_pin_moved = re.sub(r"\+ PLACED \( \d+ \d+ \) N ;$", "+ PLACED ( 150000 12 ) N ;", west_pin)
    partition = re.search(r"u_channel3 stack_channel \+ FIXED \( (\d+) (\d+) \) N ;", text)
    partition_moved = partition.group(0).replace(f"( {partition.group(1)} ",
                                                 f"( {int(partition.group(1)) + 5400} ")
    edits = [
        (clock_pin, clock_pin_moved),
        (macro, macro[:-len("FN ;")] + "N ;"),
        ("BLOCKAGES 6 ;", "BLOCKAGES 5 ;"),
        (keepout_m3, ""),
        (stack_pin, stack_pin_moved),
        (west_pin, west_pin_moved),
        (cell, re.sub(r"\( \d+ \d+ \)", "( 180000 170100 )", cell)),
        (partition.group(0), partition_moved),
        (" ( g_bank\\[1\\].u_bank.read_data\\[182\\]$_SDFF_PP0_ SI )", ""),
        ("( u_channel0 scan_out[0] ) ", ""),
    ]
    for old, new in edits:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    stage = BUILD / "bad_top"
    stage.mkdir(parents=True, exist_ok=True)
    (stage / "reorder_buffer.def").write_text(text)
    result = run("reorder_buffer", stage)
    assert result.returncode == 1
    assert "layout check FAILED" in result.stdout
    wanted = {"centred_pin", "macro_orientation", "keepout_M3", "ports_under_partition", "pin_sides",
              "keepout_cells", "partition_row", "scan_chain_8", "scan_coverage", "scan_chain_0_out"}
    assert wanted <= failed(result)


def test_missing_layout_fails():
    stage = BUILD / "empty"
    stage.mkdir(parents=True, exist_ok=True)
    result = run("reorder_buffer", stage)
    assert result.returncode != 0
    assert "layout check passed" not in result.stdout
