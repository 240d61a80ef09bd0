# SYNTHESIS
SYNTHESIS = gatesyn
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(QUEUE_DEPTH)

# LAYOUT
LAYOUT = laypnr
export OPENROAD_EXE := $(shell command -v $(LAYOUT))
layout_script = $(LAYOUT) -exit $(1)
