# ==============================================================================
# a1_bench.toml             Bench settings of revision A1
# ==============================================================================

# The configuration that includes this file sets [vars] a1 to the folder that
# eco/apply.sh has filled, and holds the limits and the SRAM's [[macro]] entry
# as signoff/rcb.toml does.

design = "$a1/design.json"
