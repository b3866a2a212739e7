# ============================================================================
# tools.mk : commands of the installed design tools
# ============================================================================

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH_RUN  = gatesyn tools/synth.tcl

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The router reads OpenROAD's Tcl. The hooks folder holds its own commands,
# which the layout scripts source by stage name where a file exists.
LAYOUT_RUN = laypnr -threads $(THREADS) -no_splash -exit
HOOK_DIR   = $(CURDIR)/tools/hooks

# ---------------------------------------------------------------------------
# Pictures and layout checks
# ---------------------------------------------------------------------------
VIEW_RUN   = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

export HOOK_DIR

# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------
# One run of the testbench outside sign-off, in the team's simulator
BENCH_RUN  = tools/bench_run.sh
