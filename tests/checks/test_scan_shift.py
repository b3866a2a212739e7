# ============================================================================
# test_scan_shift.py : scan shift through every chain of both levels
# ============================================================================
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tools" / "scan_shift.sh"
TRACE = ROOT / "tests" / "checks" / "scan_shift.py"
BUILD = Path(os.environ.get("CHECK_BUILD", ROOT / "build" / "checks"))
PARTITION = ROOT / "build" / "stack_channel" / "final" / "stack_channel.v"

# Chains are stitched at placement, so the top is taken from there on:
# the last stage in flow order that make marked done after the one before.
TOP_STAGES = ["place", "cts", "grt", "route", "final"]


def top_netlist():
    netlist = ROOT / "build" / "reorder_buffer" / "final" / "reorder_buffer.v"
    previous = 0.0
    for stage in TOP_STAGES:
        done = ROOT / "build" / "reorder_buffer" / stage / "done"
        if not done.is_file() or done.stat().st_mtime < previous:
            break
        netlist = done.parent / "reorder_buffer.v"
        previous = done.stat().st_mtime
    return netlist


def run(level, netlists=(), build=BUILD):
    command = [str(SCRIPT), level] + [str(path) for path in netlists]
    environment = dict(os.environ, CHECK_BUILD=str(build))
    result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=1800)
    print(result.stdout, result.stderr)
    return result


def rows(output):
    return {int(match.group(1)): (int(match.group(2)), int(match.group(3)))
            for match in re.finditer(r"^\s*(\d+)\s+\S+(?: \(\S+\))?\s+(\d+)\s+\d\s+\d+\s+(\d+)", output, re.M)}


# Flops of one chain in order, as the trace reads them
def chain_order(level, netlist, chain, work, partition=None):
    command = [sys.executable, str(TRACE), "prepare", level, str(netlist), "--work", str(work)]
    if partition:
        command += ["--partition", str(partition)]
    subprocess.run(command, check=True, capture_output=True, text=True, timeout=600)
    lines = (work / "order.txt").read_text().splitlines()
    return [line.split(" ", 1)[1] for line in lines if line.split(" ", 1)[0] == str(chain)]


def instance_span(text, name):
    match = re.search(r"(?<![\w$.])\\?" + re.escape(name) + r"\s+\(", text)
    assert match, name
    return match.end(), text.index(");", match.end())


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    assert match, name
    return match


def test_partition():
    result = run("stack_channel")
    assert result.returncode == 0
    assert "PASS scan_shift stack_channel:" in result.stdout
    assert set(rows(result.stdout)) == {0, 1}


def test_top():
    result = run("reorder_buffer", [top_netlist(), PARTITION])
    assert result.returncode == 0
    assert "PASS scan_shift reorder_buffer:" in result.stdout
    assert set(rows(result.stdout)) == set(range(10))


# Mutants: one chain of a copy of the partition broken by a tied or a
# swapped scan input, and the top with two partition chains crossed
@pytest.mark.parametrize("fault", ["tied", "swapped"])
def test_broken_partition_chain_fails(fault):
    folder = BUILD / "scan_shift" / f"mutant_{fault}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    order = chain_order("stack_channel", PARTITION, 1, folder / "trace")
    text = PARTITION.read_text()
    first = scan_input(text, order[100])
    if fault == "tied":
        text = text[:first.start(1)] + "1'b0" + text[first.end(1):]
    else:
        second = scan_input(text, order[200])
        # The two inputs are swapped in file order, whichever flop comes first
        first, second = sorted((first, second), key=lambda match: match.start(1))
        text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
                + first.group(1) + text[second.end(1):])
    mutant = folder / "stack_channel.v"
    mutant.write_text(text)

    result = run("stack_channel", [mutant], folder / "build")
    assert result.returncode == 1
    assert "FAIL scan_shift stack_channel:" in result.stdout
    assert rows(result.stdout)[1][1] > 0
    assert rows(result.stdout)[0][1] == 0


def test_crossed_partition_chains_fail():
    folder = BUILD / "scan_shift" / "mutant_crossed"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    netlist = top_netlist()
    text = netlist.read_text()
    start, end = instance_span(text, "u_channel0")
    pattern = re.compile(r"\.scan_in\(\{\s*([^,\s]+)\s*,\s*([^}\s]+)\s*\}\)")
    match = pattern.search(text, start, end)
    assert match
    text = text[:match.start()] + f".scan_in({{{match.group(2)}, {match.group(1)}}})" + text[match.end():]
    mutant = folder / "reorder_buffer.v"
    mutant.write_text(text)

    result = run("reorder_buffer", [mutant, PARTITION], folder / "build")
    assert result.returncode == 1
    assert "FAIL scan_shift reorder_buffer:" in result.stdout
    figures = rows(result.stdout)
    assert figures[0][1] > 0 and figures[1][1] > 0
    assert all(figures[chain][1] == 0 for chain in range(2, 10))


def test_missing_netlist_fails():
    folder = BUILD / "scan_shift" / "missing"
    result = run("reorder_buffer", [folder / "reorder_buffer.v", PARTITION], folder)
    assert result.returncode == 2
    assert "FAIL scan_shift reorder_buffer:" in result.stdout
