# ============================================================================
# test_flat_timing.py : flat timing across the hierarchy and its bad inputs
# ============================================================================
import os
import re
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("CHECK_BUILD", ROOT / "build" / "checks")) / "flat_timing"
PARTITION = ROOT / "build" / "stack_channel" / "final"
CLOCKS = ["clk_core", "clk_stk0", "clk_stk1", "clk_stk2", "clk_stk3", "hclk"]


def run(name, **variables):
    reports = BUILD / name
    settings = {"DESIGN": "reorder_buffer", "THREADS": os.environ.get("THREADS", "3"),
                "REPORTS_DIR": str(reports), "FLAT_CORNERS": "SS", "FLAT_MODES": "func"}
    settings.update(variables)
    command = shlex.split(os.environ.get("MAKE", "make")) + ["-s", "flat-timing"]
    command += [f"{key}={value}" for key, value in settings.items()]
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MAKELEVEL")}
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment, timeout=1800)
    print(result.stdout, result.stderr)
    return result, reports


# A partition folder with the routed netlist and views, and the given parasitics
def partition_copy(name, spef=None):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    for file in ("stack_channel.v", "stack_channel.SS.lib", "stack_channel.FF.lib"):
        # A link left by an earlier run may point into another checkout
        link = folder / file
        link.unlink(missing_ok=True)
        link.symlink_to(PARTITION / file)
    (folder / "stack_channel.spef").unlink(missing_ok=True)
    if spef is not None:
        (folder / "stack_channel.spef").write_text(spef)
    return folder


# The placed top with estimates: a verdict and a row for every clock
def test_placed_top_reports_every_clock():
    result, reports = run("placed", FLAT_STAGE="place", FLAT_ESTIMATED="1")
    assert re.search(r"^(PASS|FAIL) flat_timing SS func \(placed top, estimated parasitics\)", result.stdout, re.M)
    table = (reports / "flat_timing" / "flat_SS_func.rpt").read_text()
    for clock in CLOCKS:
        for check in ("setup", "hold"):
            assert re.search(rf"^{clock}\s+{check}\s", table, re.M), f"{clock} {check}"


def test_placed_top_needs_consent():
    result, _ = run("consent", FLAT_STAGE="place", FLAT_ESTIMATED="")
    assert result.returncode != 0
    assert "FAIL flat_timing SS func: the top is read from its placement only with FLAT_ESTIMATED=1" in result.stdout


def test_missing_partition_parasitics_fails():
    partition = partition_copy("no_spef_partition")
    result, _ = run("no_spef", FLAT_STAGE="place", FLAT_ESTIMATED="1", PARTITION_DIR=partition)
    assert result.returncode != 0
    assert "PASS flat_timing estimate" in result.stdout
    assert f"FAIL flat_timing SS func: missing input {partition}/stack_channel.spef" in result.stdout


# Partition parasitics cut off halfway, at a net boundary, so the file still reads
def test_truncated_partition_parasitics_fails():
    text = (PARTITION / "stack_channel.spef").read_text()
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.M)]
    partition = partition_copy("half_spef_partition", text[:starts[len(starts) // 2]])
    result, _ = run("half_spef", FLAT_STAGE="place", FLAT_ESTIMATED="1", PARTITION_DIR=partition)
    assert result.returncode != 0
    assert re.search(r"^FAIL flat_timing SS func: [0-9]+ loaded nets without parasitics", result.stdout, re.M)
