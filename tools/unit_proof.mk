# A unit of the RTL against a golden of its own, register by register, in one eqcheck job
# (tools/prove_unit.sh): $(call prove_unit,OUT,GOLDEN_TOP,GOLDEN_FILES,CANDIDATE_TOP,CANDIDATE_FILES,CLOCKS)
prove_unit = LIBERTY='$(TOOL_LIBERTY)' THREADS='$(THREADS)' sh tools/prove_unit.sh "$(1)" "$(2)" "$(3)" "$(4)" "$(5)" "$(6)"
