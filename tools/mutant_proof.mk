# A mutant of the corner-turn memory against the original, from reset, in three eqcheck jobs
# (tools/prove_mutant.sh): $(call prove_mutant,MUTANT_PATCH,OUT)
prove_mutant = LIBERTY='$(TOOL_LIBERTY)' THREADS='$(THREADS)' sh tools/prove_mutant.sh $(1) $(2)
