# ============================================================================
# test_check_route.py : route gate on the routed partition and bad inputs
# ============================================================================
import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("CHECK_BUILD", ROOT / "build" / "checks")) / "check_route"
SCRIPT = ROOT / "flow" / "lib" / "check_route.tcl"
THREADS = os.environ.get("THREADS", "2")
LEVEL = "stack_channel"
LEVEL_DIR = ROOT / "build" / LEVEL
CONSTRAINTS = ROOT / "flow" / "constraints"


# Environment that make gives the level's scripts
def level_env():
    rule = 'show-env: ; @env'
    result = subprocess.run(["make", "-s", "--no-print-directory", f"DESIGN={LEVEL}", "--eval", rule, "show-env"],
                            cwd=ROOT, capture_output=True, text=True, check=True)
    env = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    env["QT_QPA_PLATFORM"] = "offscreen"
    return env


# One session: the layout part, or the timing part of one mode
def run(part="timing", mode="func", design_dir=LEVEL_DIR, sdc_dir=CONSTRAINTS, pending=None):
    env = level_env()
    env.update(CHECK_PART=part, MODE=mode, DESIGN_DIR=str(design_dir), STAGE_DIR=str(Path(design_dir) / "final"),
               SDC_FILE=str(Path(sdc_dir) / f"{LEVEL}.func.sdc"))
    if pending is not None:
        env["PENDING_FILE"] = str(pending)
    result = subprocess.run(["openroad", "-threads", THREADS, "-no_splash", "-exit", str(SCRIPT)],
                            cwd=ROOT, env=env, capture_output=True, text=True, timeout=1800)
    print(result.stdout[-20000:], result.stderr[-5000:])
    return result


def verdicts(result):
    found = {}
    for line in result.stdout.splitlines():
        fields = line.split(None, 2)
        if len(fields) >= 2 and fields[0] in ("ok", "FAIL"):
            found[fields[1]] = line
    return found


# Constraints of the level with the given text edits
def constraints(folder, edits):
    folder.mkdir(parents=True, exist_ok=True)
    for sdc in CONSTRAINTS.glob(f"{LEVEL}.*.sdc"):
        shutil.copy(sdc, folder / sdc.name)
    path = folder / f"{LEVEL}.func.sdc"
    text = path.read_text()
    for old, new in edits:
        assert old in text, old
        text = text.replace(old, new)
    path.write_text(text)
    return folder


# Nets of the DEF with their routes cut: all of the first, most of the second
def cut_routes(text, unrouted, partial):
    lines = text.split("\n")
    out = []
    net = None
    kept = 0
    for line in lines:
        if line.startswith("    - "):
            net = line.split()[1]
            kept = 0
        routing = line.lstrip().startswith(("+ ROUTED", "NEW "))
        if net == unrouted and routing:
            if line.rstrip().endswith(";"):
                out.append("      ;")
            continue
        if net == partial and routing:
            kept += 1
            if kept > 2:
                if line.rstrip().endswith(";"):
                    out.append("      ;")
                continue
            if kept == 2:
                line = line.rstrip().rstrip(";")
        out.append(line)
    return "\n".join(out)


def test_partition_passes():
    for part, mode in (("layout", ""), ("timing", "func")):
        result = run(part, mode)
        assert result.returncode == 0, part + mode
        assert "route check passed" in result.stdout


# One fault of each kind in copies of the routed partition and its reports
def test_bad_inputs_fail():
    work = BUILD / "bad"
    (work / "final").mkdir(parents=True, exist_ok=True)
    (work / "route").mkdir(parents=True, exist_ok=True)
    text = (LEVEL_DIR / "final" / f"{LEVEL}.def").read_text()
    edits = [
        ("u_buffer_ram.g_column\\[0\\].u_macro fakeregfile_64x64 + FIXED ( 18468 4320 ) N ;",
         "u_buffer_ram.g_column\\[0\\].u_macro fakeregfile_64x64 + FIXED ( 18469 4320 ) N ;"),
        ("- VSS ( PIN VSS ) ( * VSS ) + USE GROUND", "- VSS ( PIN VSS ) + USE GROUND"),
    ]
    for old, new in edits:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    text = cut_routes(text, "_00002_", "_00001_")
    (work / "final" / f"{LEVEL}.def").write_text(text)
    spef = work / "final" / f"{LEVEL}.spef"
    # A link left by an earlier run may point into another checkout
    spef.unlink(missing_ok=True)
    spef.symlink_to(LEVEL_DIR / "final" / f"{LEVEL}.spef")
    (work / "route" / "drc.rpt").write_text(
        "violation type: Short\n"
        "\tsrcs: net:_00001_ net:_00002_\n"
        "\tbbox = ( 26.05, 36.09 ) - ( 26.08, 36.11 ) on Layer M2\n")
    (work / "route" / "route_checks.rpt").write_text("router_violations    1\n")
    pending = work / "pending"
    pending.write_text("layout_check_top  a listed miss\nlonely_key\n")
    sdc = constraints(work / "constraints", [
        ("set core_period  677.9", "set core_period  300.0"),
        ("set_output_delay {*}$core_mean -max [expr {0.65 * $core_period}] $core_outputs\n", ""),
        ("set_output_delay {*}$core_mean -min 0.0                          $core_outputs\n", ""),
    ])
    with (sdc / f"{LEVEL}.func.sdc").open("a") as handle:
        handle.write("set_false_path -to [get_ports no_such_port]\n")
    faults = {
        "layout": ("macro_legal", "supply_pins", "nets_routed", "nets_connected", "router_drc"),
        "timing": ("pending_rows", "constraints_matched", "unconstrained", "setup_SS"),
    }
    for part, names in faults.items():
        result = run(part, design_dir=work, sdc_dir=sdc, pending=pending)
        assert result.returncode == 1
        assert "route check FAILED" in result.stdout
        found = verdicts(result)
        for name in names:
            assert found.get(name, "").startswith("FAIL"), name


# A setup miss listed in the pending file passes, and is named
def test_listed_miss_passes():
    work = BUILD / "listed"
    work.mkdir(parents=True, exist_ok=True)
    sdc = constraints(work / "constraints", [("set core_period  677.9", "set core_period  300.0")])
    pending = work / "pending"
    pending.write_text("setup_ss_func_channel  core period cut for the test\n"
                       "setup_ff_func_channel  core period cut for the test\n")
    result = run(sdc_dir=sdc, pending=pending)
    found = verdicts(result)
    assert found["setup_SS"].startswith("ok")
    assert "listed as setup_ss_func_channel" in found["setup_SS"]


def test_missing_inputs_fail():
    work = BUILD / "empty"
    work.mkdir(parents=True, exist_ok=True)
    for part in ("layout", "timing"):
        result = run(part, design_dir=work)
        assert result.returncode == 1
        assert verdicts(result)["inputs"].startswith("FAIL")


# An unknown mode or part, or none, checks nothing and fails
def test_unknown_session_fails():
    for part, mode in (("timing", "scan"), ("timing", ""), ("route", "func"), ("", "func")):
        result = run(part, mode)
        assert result.returncode == 1
        assert verdicts(result)["inputs"].startswith("FAIL")
