# ============================================================================
# test_clock_report.py : partition clock trees and the report's bad inputs
# ============================================================================
import os
import re
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("CHECK_BUILD", ROOT / "build" / "checks")) / "clock_report"
ROUTED = ROOT / "build" / "stack_channel" / "final"


def run(name, **variables):
    reports = BUILD / name
    settings = {"DESIGN": "stack_channel", "THREADS": os.environ.get("THREADS", "3"),
                "REPORTS_DIR": str(reports), "CLOCK_CORNERS": "SS"}
    settings.update(variables)
    command = shlex.split(os.environ.get("MAKE", "make")) + ["-s", "clock-report"]
    command += [f"{key}={value}" for key, value in settings.items()]
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MAKELEVEL")}
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment, timeout=1800)
    print(result.stdout, result.stderr)
    return result, reports


def test_partition_meets_targets():
    result, reports = run("partition")
    assert result.returncode == 0
    assert "PASS clock_report SS (routed partition, extracted parasitics)" in result.stdout
    table = (reports / "clocks" / "clocks_SS.rpt").read_text()
    for clock in ("clk_core", "clk_stk"):
        assert re.search(rf"^{clock}\s+all\s+[1-9][0-9]*\s.*PASS$", table, re.M), clock


# A clock on the stack reset port, which clocks no register
def test_clock_without_sinks_fails():
    BUILD.mkdir(parents=True, exist_ok=True)
    sdc = BUILD / "clock_without_sinks.sdc"
    sdc.write_text(f"source {ROOT}/flow/constraints/stack_channel.func.sdc\n"
                   "create_clock -name clk_spare -period 1000.0 [get_ports rst_stk_n]\n")
    result, _ = run("no_sinks", SDC_FILE=sdc)
    assert result.returncode != 0
    assert "FAIL clock_report SS: clock clk_spare has no sinks" in result.stdout


def test_missing_parasitics_fails():
    routed = BUILD / "no_spef"
    routed.mkdir(parents=True, exist_ok=True)
    database = routed / "stack_channel.odb"
    # A link left by an earlier run may point into another checkout
    database.unlink(missing_ok=True)
    database.symlink_to(ROUTED / "stack_channel.odb")
    result, _ = run("no_spef", ROUTED_DIR=routed)
    assert result.returncode != 0
    assert f"FAIL clock_report SS: missing input {routed}/stack_channel.spef" in result.stdout
