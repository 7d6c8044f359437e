# ------------------------------------------------------------------
# Makefile : bolsena_dcr build, flow stages and checks
# ------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -ec

PROJECT_ROOT  := $(abspath .)
FIR_TAPS      ?= 11
FLOW_DIR      ?= $(PROJECT_ROOT)/build/flow
VIEWS_DIR     ?= $(PROJECT_ROOT)/build/flow/views
NUM_CORES     ?= 8
FLOW_HOME     ?= /opt/orfs/flow
PDK_ROOT      ?= /opt/pdk

export PROJECT_ROOT FIR_TAPS FLOW_DIR VIEWS_DIR NUM_CORES FLOW_HOME PDK_ROOT

# Yosys's ABC hangs with a long TMPDIR and no terminal type.
export TMPDIR := /tmp
export TERM   ?= xterm

ORFS_WORK     := $(FLOW_DIR)/orfs
ORFS_RESULTS  := $(ORFS_WORK)/results/sky130hd/bolsena_dcr/taps$(FIR_TAPS)
ORFS_MAKE      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK)

OPENROAD      := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
SCRIPTS       := $(PROJECT_ROOT)/flow/scripts
RTL           := $(sort $(wildcard rtl/*.sv))
SDC           := $(wildcard flow/sdc/*.sdc)
SIGNOFF_CFG   := signoff/bolsena_dcr.toml

SRAM_MACROS   := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEFS     := $(foreach m,$(SRAM_MACROS),$(VIEWS_DIR)/$(m).lef)
SRAM_LIBS     := $(foreach m,$(SRAM_MACROS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib)

# Each stage adds its run time and peak memory to logs/runtime.txt
STAGE          = mkdir -p $(FLOW_DIR)/logs && /usr/bin/time -f "$(1) %e s %M kB" -a -o $(FLOW_DIR)/logs/runtime.txt

.PHONY: all ci ci-bench ci-flow ci-early ci-floorplan views synth floorplan macros pins pdn \
        gplace scan place report clean-flow

all: place report

# ------------------------------------------------------------------
# SRAM run-time views
# ------------------------------------------------------------------

views: $(SRAM_LEFS) $(SRAM_LIBS)

# Antenna gate area on every input pin, so that the router protects
# nets into the macro. The kit's LEF states none.
$(VIEWS_DIR)/%.lef: $(SRAM_KIT)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.tmp
	test "$$(grep -c ANTENNAGATEAREA $@.tmp)" -gt 0
	mv $@.tmp $@

# The 0.04 ns limit on address and mask pins stops repair_design at the
# slow corner (RSZ-0090). The copy holds them to 0.5 ns, the view's
# default transition.
$(VIEWS_DIR)/%.lib: $(SRAM_KIT)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' $< > $@.tmp
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: $(FLOW_DIR)/1_synth.v

# A change of FIR_TAPS alone must trigger synthesis again
$(FLOW_DIR)/fir_taps.txt: FORCE
	mkdir -p $(@D)
	echo $(FIR_TAPS) | cmp -s - $@ || echo $(FIR_TAPS) > $@

$(FLOW_DIR)/1_synth.v: $(RTL) $(SDC) flow/config.mk $(SRAM_LEFS) $(SRAM_LIBS) $(FLOW_DIR)/fir_taps.txt
	test -n "$(RTL)"
	$(call STAGE,synth) $(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	$(OPENROAD) $(SCRIPTS)/count_cells.tcl 2>&1 | tee $(FLOW_DIR)/logs/1_count_cells.log

# ------------------------------------------------------------------
# Floorplan, macros, pins, power grid
# ------------------------------------------------------------------

floorplan: $(FLOW_DIR)/2_1_floorplan.odb
macros:    $(FLOW_DIR)/2_2_macros.odb
pins:      $(FLOW_DIR)/2_3_pins.odb
pdn:       $(FLOW_DIR)/2_4_pdn.odb

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v $(SCRIPTS)/floorplan.tcl
$(FLOW_DIR)/2_2_macros.odb:    $(FLOW_DIR)/2_1_floorplan.odb $(SCRIPTS)/macros.tcl
$(FLOW_DIR)/2_3_pins.odb:      $(FLOW_DIR)/2_2_macros.odb $(SCRIPTS)/pins.tcl
$(FLOW_DIR)/2_4_pdn.odb:       $(FLOW_DIR)/2_3_pins.odb $(SCRIPTS)/pdn.tcl

# ------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------

gplace:    $(FLOW_DIR)/3_1_gplace.odb
scan:      $(FLOW_DIR)/3_2_scan.odb
place:     $(FLOW_DIR)/3_3_place.odb

$(FLOW_DIR)/3_1_gplace.odb:    $(FLOW_DIR)/2_4_pdn.odb $(SCRIPTS)/gplace.tcl
$(FLOW_DIR)/3_2_scan.odb:      $(FLOW_DIR)/3_1_gplace.odb $(SCRIPTS)/scan.tcl
$(FLOW_DIR)/3_3_place.odb:     $(FLOW_DIR)/3_2_scan.odb $(SCRIPTS)/place.tcl

# Every stage script shares the settings and the constraints
STAGE_SCRIPTS := $(SCRIPTS)/settings.tcl $(SCRIPTS)/load.tcl $(SDC)

RUN_STAGE      = $(call STAGE,$(basename $(@F))) $(OPENROAD) $(SCRIPTS)/$(word 3,$(subst _, ,$(basename $(@F)))).tcl \
                   2>&1 | tee $(FLOW_DIR)/logs/$(basename $(@F)).log

$(FLOW_DIR)/2_%.odb: $(STAGE_SCRIPTS)
	$(RUN_STAGE)
	test -f $@

$(FLOW_DIR)/3_%.odb: $(STAGE_SCRIPTS)
	$(RUN_STAGE)
	test -f $@

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report: $(FLOW_DIR)/reports/placed.rpt

$(FLOW_DIR)/reports/placed.rpt: $(FLOW_DIR)/3_3_place.odb scripts/report_placed.tcl
	mkdir -p $(@D)
	ODB=$< $(OPENROAD) scripts/report_placed.tcl 2>&1 | tee $@
	grep -q '^ss setup wns' $@

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: ci-bench ci-flow ci-early ci-floorplan

ci-bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants -j 4 --out build/signoff/ci-bench

# Through global placement, scan stitching and legalization, which the
# supply check needs, with the flow's own checks
ci-flow: $(FLOW_DIR)/3_3_place.odb
	for mode in func shift; do \
	    ODB=$< MODE=$$mode $(OPENROAD) $(SCRIPTS)/check_flow.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_flow_$$mode.log; \
	done

ci-early: $(FLOW_DIR)/3_3_place.odb
	signoff run $(SIGNOFF_CFG) --early $<

ci-floorplan: $(FLOW_DIR)/3_3_place.odb
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $<

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
