# ----------------------------------------------------------------------------
# checks_tools.mk
# Tool command lines of the project's own checks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

# $(1) file list, $(2) top module, $(3) plusargs. Four-state, one thread, run
# from the repository root so that the testbench finds tests/cases.
simulate = $(SIM) sim -f $(1) --top $(2) --threads 1 $(3)

# ----------------------------------------------------------------------------
# Router logs
# ----------------------------------------------------------------------------

# Total of the hold buffers that the stage logs $(1) report as inserted, the
# C0 port hold cells included
hold_buffers_logged = cat /dev/null $(1) | grep -oE 'Inserted [0-9]+ hold buffers|port hold: [0-9]+ hold cells inserted' \
  | grep -oE '[0-9]+' | awk '{ total += $$1 } END { print total + 0 }'
