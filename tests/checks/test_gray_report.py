# ============================================================================
# test_gray_report.py : Gray pointer buses and the report's bad inputs
# ============================================================================
import os
import re
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("CHECK_BUILD", ROOT / "build" / "checks")) / "gray_report"


def run(name, design="stack_channel", **variables):
    reports = BUILD / name
    settings = {"DESIGN": design, "THREADS": os.environ.get("THREADS", "3"),
                "REPORTS_DIR": str(reports), "GRAY_CORNERS": "SS"}
    settings.update(variables)
    command = shlex.split(os.environ.get("MAKE", "make")) + ["-s", "gray-report"]
    command += [f"{key}={value}" for key, value in settings.items()]
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MAKELEVEL")}
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment, timeout=1800)
    print(result.stdout, result.stderr)
    return result, reports


def test_partition_buses():
    result, reports = run("partition")
    assert result.returncode == 0
    assert "PASS gray_report SS: 2 buses within delay and skew limits" in result.stdout
    table = (reports / "gray" / "gray_SS.rpt").read_text()
    for bus in ("write_pointer", "read_pointer"):
        assert len(re.findall(rf"^{bus}\s+[0-9]+\s+-?[0-9.]+\s", table, re.M)) == 7, bus
        assert re.search(rf"^{bus}\s+7 bits, worst delay", table, re.M), bus


# The top's own logic has no Gray bus; each partition copy brings two
def test_top_buses():
    result, reports = run("top", design="reorder_buffer")
    assert result.returncode == 0
    assert "PASS gray_report SS: 8 buses within delay and skew limits" in result.stdout
    table = (reports / "gray" / "gray_SS.rpt").read_text()
    for copy in range(4):
        for bus in ("write_pointer", "read_pointer"):
            name = f"u_channel{copy}/{bus}"
            assert len(re.findall(rf"^{name}\s+[0-9]+\s+-?[0-9.]+\s", table, re.M)) == 7, name


def test_bus_without_bits_fails():
    buses = "stale_pointer u_buffer_write.stale_pointer_gray* u_buffer_read.g_stale_sync*.u_sync.first_stage*"
    result, _ = run("no_bits", GRAY_BUSES=buses)
    assert result.returncode != 0
    assert "FAIL gray_report SS: stale_pointer: no bits found for u_buffer_write.stale_pointer_gray*" in result.stdout


# Write pointer bits against only some of their synchronizers
def test_unpaired_bits_fail():
    buses = "write_pointer u_buffer_write.write_pointer_gray* u_buffer_read.g_write_sync?1?.u_sync.first_stage*"
    result, _ = run("unpaired", GRAY_BUSES=buses)
    assert result.returncode != 0
    assert re.search(r"^FAIL gray_report SS: write_pointer: pointer bits .* and synchronizer bits .* differ", result.stdout, re.M)


# The read pointer left out of the list: its synchronizers carry a bus that
# nothing reports
def test_unlisted_bus_fails():
    buses = "write_pointer u_buffer_write.write_pointer_gray* u_buffer_read.g_write_sync*.u_sync.first_stage*"
    result, _ = run("unlisted", GRAY_BUSES=buses)
    assert result.returncode != 0
    assert ("FAIL gray_report SS: u_buffer_write.g_read_sync[*].u_sync.first_stage: "
            "7 synchronized bits that no listed bus covers whole") in result.stdout
