# ==============================================================================
# rcb_a1_bench.toml         Bench, coverage and mutants of revision A1
# ==============================================================================

# Run from the project root on a folder filled by eco/apply.sh, with
# -D a1=FOLDER where it is not build/a1, and with
# --only lock,design,bench,coverage,mutants, since A1 has no layout yet.

include = ["signoff/rcb.limits.toml", "eco/a1_bench.toml"]

[vars]
a1 = "build/a1"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
