# Tools of the physical design flow, and how each step calls them.
# The rest of the project names only the steps.

SYNTH_TOOL := gatesyn
PNR_TOOL := /usr/local/bin/laypnr
VIEW_TOOL := openroad
ORFS_MAKEFILE := $(FLOW_HOME)/Makefile

# synthesis: PLATFORM FILE_LIST SDC RESULTS THREADS
synth_run = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# a layout script on a saved database, as OpenROAD Tcl
pnr_script = $(PNR_TOOL) -exit $(1)

# a stage of the stock flow with the project's settings
orfs_run = $(MAKE) --no-print-directory -f $(ORFS_MAKEFILE) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) \
	OPENROAD_EXE=$(PNR_TOOL) $(1)

# pictures are drawn by OpenROAD's own viewer, which reads DEF
view_script = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_splash -exit $(1)
