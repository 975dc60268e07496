# ECO
# The equivalence checker's SAT solver proves the net pairs of the functional patch. It takes a DIMACS file and
# a proof file, and exits 10 with a model or 20 with none.
ECO_SOLVER := $(EQUIV_TOOL) sat

# The solver takes no option that bounds its work, so each run goes to its answer. A run that passes this time
# fails the patch stage. The longest run of release 1.1's patch took 17.8 s on a busy machine.
ECO_SOLVER_SECONDS := 600

# The line of the synthesis log that gives cells, registers and the estimated slack. Argument: log file.
synthesis_summary = grep -h "FLOW-040" $(1) || true
