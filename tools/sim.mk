# FOUR-STATE SIMULATION
# Arguments: file list, top module, log file. Exit status 1 on an error or a failed assertion.
four_state_sim = poppy sim -f $(1) +define+FUNCTIONAL --top $(2) --seed 1 > $(3) 2>&1
