# EQUIVALENCE OF RENAMED NETLISTS
RENAME_EQUIV_RUN = EQCHECK=$(EQCHECK) THREADS=$(EQUIV_THREADS) tclsh tools/rename_equiv.tcl

# eqcheck ends a proven difference in exit 1, and a run without an answer in 2.
RENAME_EQUIV_DIFFERENCE := 1
