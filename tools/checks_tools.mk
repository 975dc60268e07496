# GATE-LEVEL SIMULATION
# Arguments: file list, top module, log file. Exit status 1 on an error or a failed assertion.
# The cells' specify blocks are left out, so every cell switches in zero time.
gate_sim = poppy sim -f $(1) +define+FUNCTIONAL -nospecify --top $(2) --seed 1 > $(3) 2>&1
