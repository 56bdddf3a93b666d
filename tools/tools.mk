# ----------------------------------------------------------------------------
# tools.mk  Tool commands of the implementation flow
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

FLOW_THREADS := 8

# Synthesis: $(call synthesize,RTL folder,SDC,netlist,report folder,log)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1

# Cells, registers and area of a synthesis: $(call synthesis_summary,report folder)
synthesis_summary = grep -E "^(cells|registers|area) " $(1)/synth_results.txt

# Place and route, and checks on its databases: $(call pnr,script,log). A
# level with LEVEL_REPAIR = high gets the repair settings of
# tools/repair_high.tcl in its placement stage.
REPAIR_SETTINGS = $(if $(filter high,$(LEVEL_REPAIR)),tools/repair_high.tcl)
pnr = REPAIR_SETTINGS=$(REPAIR_SETTINGS) laypnr -exit -no_init -threads $(FLOW_THREADS) $(1) > $(2) 2>&1

# GDS from a DEF with the kit's cells: $(call stream,script,DEF,GDS,log)
PYTHON_EXE ?= python3
stream = $(PYTHON_EXE) $(1) $(2) $(3) > $(4) 2>&1

# Hand-off parasitics from a DEF with OpenROAD, whose extraction the
# sign-off command uses too; the router's own gave 8.6% more capacitance
# on the same layout and rules: $(call extract_rc,script,log)
extract_rc = openroad -exit -no_init -threads $(FLOW_THREADS) $(1) > $(2) 2>&1

# Pictures from a DEF: $(call view,script,log)
view = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS) $(1) > $(2) 2>&1

# Four-state simulation of a file list with the level's defines:
# $(call simulate,top,file list,log)
simulate = tools/simulate.sh $(1) $(2) $(addprefix -D,$(LEVEL_DEFINES)) > $(3) 2>&1

# Equivalence of a scan-stitched netlist and the RTL, proved in a real
# folder, with the level's defines: $(call equivalence,folder,netlist,synthesis stages,RTL files)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(FLOW_THREADS) $(addprefix -D ,$(LEVEL_DEFINES)) $(4)

# Equivalence of a patched RTL and the RTL, sequential from reset, of the
# block or of one module: $(call mutant_equivalence,folder,patch,top)
mutant_equivalence = tools/mutant_equivalence.sh $(1) $(2) 4 $(3) $(addprefix -D ,$(LEVEL_DEFINES))
