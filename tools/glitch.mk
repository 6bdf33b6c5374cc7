# Simulator and layout tool options of the glitch power runs

# Testbench run of the flat routed netlists; the caller adds the netlists, the bench and its plusargs
GLITCH_SIM = $(SIM) --top tpg_tb --threads $(THREADS)

# Zero delay, as every other gate-level run of the project
GLITCH_ZERO_OPTIONS = $(SIM_OPTIONS)

# Delays of one instance: $(call glitch_delay_options,SCOPE,SDF)
# The kit's models keep their specify blocks, which stay at zero delay outside the annotated scope. Timing checks
# are off, since a notifier would turn a register to X. The check run below looks for violations instead.
glitch_delay_options = $(filter-out -nospecify,$(SIM_OPTIONS)) -notimingchecks -sdf typ:$(1)=$(2)

# The same with the timing checks on, notifiers at rest, and every violation written to a table:
# $(call glitch_check_options,SCOPE,SDF,TABLE)
glitch_check_options = $(filter-out -nospecify,$(SIM_OPTIONS)) +no_notifier -tchk_report $(3) \
	-sdf typ:$(1)=$(2)

# Activity of every net of the block, from a time in ticks to the end of the run: $(call glitch_activity,FILE,TICKS)
glitch_activity = --activity $(1) --activity-scope tpg_tb.dut --activity-from $(2)
GLITCH_TICKS_PER_NS = 1000

# Lines that the simulator adds to the testbench's output, before and after it
GLITCH_SIM_NOTES = ^(\[sdf\] |\[tchk\] |poppy: )

# Annotation summary of a run: every cell of the delay file found, and every delay and wire applied
GLITCH_SDF_APPLIED = ^\[sdf\] .*: cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\);.* parse errors 0;

# Delay file: the asynchronous reset arcs and the arcs behind the scan enable's case analysis, which timing leaves
# unused, get values too, so that no cell of the simulation keeps the zero delay of its model.
export GLITCH_SDF_OPTIONS = -compute_unused_arcs
