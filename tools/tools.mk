# SYNTHESIS
# Arguments: output folder, RTL files.
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2)

# One unit synthesized alone, for the cell count by unit. Arguments: output folder, unit module, its parameters
# (NAME=VALUE words), RTL files.
unit_cells = $(SYNTH_TOOL) tools/unit_cells.tcl $(1) $(2) "$(3)" $(4)

# Register-transfer reference for the equivalence check, with the stitched scan outputs taken off.
# Arguments: output file, RTL files.
write_reference = $(SYNTH_TOOL) ref --top $(DESIGN) --lib $(SLOW_LIB) $(foreach lib,$(MACRO_SLOW_LIBS),--lib $(lib)) \
	--remove-port scan_out -o $(1) $(2)

# LAYOUT
# Arguments: script, log file. The scripts read their settings from the environment.
LAYOUT_TOOL := laypnr
layout = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -no_init -log $(2) -exit $(1)

# EQUIVALENCE
# Argument: job folder, which must be a real path with the inputs one folder below it.
EQUIV_TOOL := eqcheck
EQUIV_WALL_SECONDS ?= 300
equivalence = cd $(1) && $(EQUIV_TOOL) --config job.yaml

# Job file. Argument: job folder.
# Keys that let something off, and why each holds here:
# - mode replace: registers are compared after both resets and not pair by pair, because scan replacement and
#   repair rename and resize flops, and synthesis drops the registers that nothing reads.
# - reset_cycles 6: both resets clear every reset register asynchronously, and six ticks also flush the two-stage
#   reset synchronizers.
# - coarse_cells true: the reference is written in word-level cells, as the reference writer gives it.
# - constants scan_en 0: the stitched shift path belongs to scan mode, and scan_out is taken off both sides.
# - control_rule off: with two clocks the rule cannot hold. Glitches and crossings are left to the sign-off
#   crossing check.
# - golden_x free: the reference holds no unknown that the netlist could fill, since the LMS tap selector reads
#   as zero with one tap (runs/equivalence-third.rst).
define equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: ['in/cells.lib', 'in/sram_1p.lib', 'in/sram_2p.lib']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, ring_clk]" \
	  "control_rule: off" \
	  "reset: {rst_n: 0, ring_rst_n: 0}" \
	  "reset_cycles: 6" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQUIV_WALL_SECONDS)" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" > $(1)/job.yaml
endef
