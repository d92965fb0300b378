# DESIGN
TOP := onega_cs
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

# CONSTRAINTS
SDC_FUNC := constraints/onega_cs_func.sdc
SDC_SHIFT := constraints/onega_cs_shift.sdc

# RUN
# Synthesis and layout use eight threads, pinned so that runs repeat.
THREADS := 8
FLOW_BUILD := build/flow
