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
# The stages read the flow's and the functional constraints; the shift
# constraints serve the sign-off and the flow check alone
SDC           := flow/sdc/flow.sdc flow/sdc/func.sdc
SIGNOFF_CFG   := signoff/bolsena_dcr.toml

SRAM_MACROS   := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEFS     := $(foreach m,$(SRAM_MACROS),$(VIEWS_DIR)/$(m).lef)
SRAM_LIBS     := $(foreach m,$(SRAM_MACROS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib)

# Each stage adds its run time and peak memory to logs/runtime.txt
STAGE          = mkdir -p $(FLOW_DIR)/logs && /usr/bin/time -f "$(1) %e s %M kB" -a -o $(FLOW_DIR)/logs/runtime.txt

.PHONY: all skew-doc grepair eco-route ci ci-bench ci-coverage ci-flow ci-early ci-floorplan views synth floorplan macros pins pdn \
        gplace plan scan place report clean-flow cts groute route eco eco2 antenna final gds handoff signoff own-checks \
        check-clock-cts check-clock-route check-scan-shift check-fourstate check-floorplan clock-stages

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
$(FLOW_DIR)/3_2_scan.odb:      $(FLOW_DIR)/3_1_gplace.odb $(FLOW_DIR)/skew_plan.json $(SCRIPTS)/scan.tcl $(SCRIPTS)/scan_procs.tcl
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
# Skew plan
# ------------------------------------------------------------------

# Paths between the candidate groups after global placement, then the
# Bellman-Ford solve, its own check, and the plan document
plan: $(FLOW_DIR)/skew_plan.json

$(FLOW_DIR)/skew_paths.tsv: $(FLOW_DIR)/3_1_gplace.odb scripts/skew_paths.tcl $(STAGE_SCRIPTS)
	$(call STAGE,skew_paths) env ODB=$< SKEW_DIR=$(FLOW_DIR) $(OPENROAD) scripts/skew_paths.tcl 2>&1 | tee $(FLOW_DIR)/logs/skew_paths.log
	test -s $(FLOW_DIR)/skew_members.tsv

# The plan takes the nominal insertion at ss and the ratio of ff to ss
# insertion of the tree as built (clock stage probe j of run r012), so
# that the pin-timed group's offset and every ff offset follow the tree
PLAN_NOMINAL_SS ?= 3.754
PLAN_FF_RATIO   ?= 0.39
PLAN_ARGS      = --nominal-ss $(PLAN_NOMINAL_SS) --ff-ratio $(PLAN_FF_RATIO)

# An unchanged plan keeps its date, so that a change of the planner or
# of this file alone does not rebuild the stages after it
$(FLOW_DIR)/skew_plan.json: $(FLOW_DIR)/skew_paths.tsv scripts/skew_plan.py Makefile
	python3 scripts/skew_plan.py solve $< $(FLOW_DIR)/skew_members.tsv --plan $@.tmp $(PLAN_ARGS) \
	    --doc $(FLOW_DIR)/skew_plan.rst --source 3_1_gplace.odb 2>&1 | tee $(FLOW_DIR)/logs/skew_plan.log
	python3 scripts/skew_plan.py check $< $@.tmp $(PLAN_ARGS) 2>&1 | tee -a $(FLOW_DIR)/logs/skew_plan.log
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# ------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------

cts:       $(FLOW_DIR)/4_1_cts.odb
groute:    $(FLOW_DIR)/5_1_groute.odb
grepair:   $(FLOW_DIR)/5_1_grepair.odb
route:     $(FLOW_DIR)/5_2_route.odb
eco:       $(FLOW_DIR)/5_3_eco.odb
eco2:      $(FLOW_DIR)/5_5_eco.odb
antenna:   $(FLOW_DIR)/5_4_antenna.odb

# The skew plan comes from the planner after global placement
$(FLOW_DIR)/4_1_cts.odb:       $(FLOW_DIR)/3_3_place.odb $(FLOW_DIR)/skew_plan.json $(SCRIPTS)/cts.tcl
$(FLOW_DIR)/5_1_groute.odb:    $(FLOW_DIR)/4_1_cts.odb $(SCRIPTS)/groute.tcl
$(FLOW_DIR)/5_1_grepair.odb:   $(FLOW_DIR)/5_1_groute.odb $(SCRIPTS)/grepair.tcl
$(FLOW_DIR)/5_2_route.odb:     $(FLOW_DIR)/5_1_grepair.odb $(SCRIPTS)/route.tcl

# Detailed routing takes most of the run and scales with threads. Its
# result depends on the thread count, which is pinned here.
ROUTE_CORES   ?= 14

$(FLOW_DIR)/5_2_route.odb: $(STAGE_SCRIPTS)
	$(call STAGE,5_2_route) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit $(SCRIPTS)/route.tcl \
	    2>&1 | tee $(FLOW_DIR)/logs/5_2_route.log
	test -f $@

# Clock offsets and timing repair on the routed database, which routes
# its changes with the detailed router's thread count. A detailed route
# that stops on a pin without an access point records the pin and starts
# again from the patch in a new session.
ECO_ROUTE_ATTEMPTS ?= 4
# ECO_ROUTE_FROM=5_3_eco_open.odb in the environment routes again from a
# route that stopped on open nets

$(FLOW_DIR)/5_3_eco.odb: ECO_STAGE = 5_3_eco
$(FLOW_DIR)/5_3_eco.odb: ECO_FROM  = 5_2_route
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb $(SCRIPTS)/eco_extract.tcl $(SCRIPTS)/names.tcl $(SCRIPTS)/eco.tcl \
                         $(SCRIPTS)/scan_procs.tcl $(SCRIPTS)/eco_procs.tcl $(SCRIPTS)/eco_route.tcl $(STAGE_SCRIPTS) $(SCRIPTS)/stage_report.tcl
	$(call STAGE,5_3_eco_extract) $(OPENROAD) $(SCRIPTS)/eco_extract.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_eco_extract.log
	$(call STAGE,5_3_eco) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit $(SCRIPTS)/eco.tcl \
	    2>&1 | tee $(FLOW_DIR)/logs/5_3_eco.log
	$(MAKE) --no-print-directory eco-route ECO_STAGE=5_3_eco

# A second ECO round on the antenna stage's database, for what the first
# round's route leaves (FINAL_FROM = 5_5_eco takes it)
$(FLOW_DIR)/5_5_eco.odb: ECO_STAGE = 5_5_eco
$(FLOW_DIR)/5_5_eco.odb: ECO_FROM  = 5_4_antenna
$(FLOW_DIR)/5_5_eco.odb: $(FLOW_DIR)/5_4_antenna.odb $(SCRIPTS)/eco_extract.tcl $(SCRIPTS)/names.tcl $(SCRIPTS)/eco.tcl \
                         $(SCRIPTS)/scan_procs.tcl $(SCRIPTS)/eco_procs.tcl $(SCRIPTS)/eco_route.tcl $(STAGE_SCRIPTS) $(SCRIPTS)/stage_report.tcl
	$(call STAGE,5_5_eco_extract) $(OPENROAD) $(SCRIPTS)/eco_extract.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_5_eco_extract.log
	$(call STAGE,5_5_eco) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit $(SCRIPTS)/eco.tcl \
	    2>&1 | tee $(FLOW_DIR)/logs/5_5_eco.log
	$(MAKE) --no-print-directory eco-route ECO_STAGE=5_5_eco

# Diodes on the routed database, where the detailed router's wires show
# the antennas that the global routes hid (run r020: none on the repaired
# global routes, 169 nets after the detailed route). Only the nets that
# the diodes join and the nets at worker edges are routed again. The
# stage takes the timing ECO's database, or with ANTENNA_FROM=5_2_route
# the first route.
ANTENNA_FROM  ?= 5_3_eco
export ANTENNA_FROM

$(FLOW_DIR)/5_4_antenna.odb: $(FLOW_DIR)/$(ANTENNA_FROM).odb $(SCRIPTS)/antenna.tcl $(SCRIPTS)/names.tcl $(SCRIPTS)/eco_procs.tcl \
                             $(SCRIPTS)/eco_route.tcl $(STAGE_SCRIPTS) $(SCRIPTS)/stage_report.tcl
	rm -f $@ $(FLOW_DIR)/5_4_antenna_patch.odb
	$(call STAGE,5_4_antenna) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit $(SCRIPTS)/antenna.tcl \
	    2>&1 | tee $(FLOW_DIR)/logs/5_4_antenna.log
	test -f $@ || { test -f $(FLOW_DIR)/5_4_antenna_patch.odb && $(MAKE) --no-print-directory eco-route ECO_STAGE=5_4_antenna; }

# ECO_STAGE names the stage whose patch is routed
ECO_STAGE     ?= 5_3_eco
export ECO_STAGE
ECO_FROM      ?= 5_2_route
export ECO_FROM

eco-route:
	attempt=1; \
	until $(call STAGE,$(ECO_STAGE)_route) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit $(SCRIPTS)/eco_route.tcl \
	        2>&1 | tee $(FLOW_DIR)/logs/$(ECO_STAGE)_route_$$attempt.log; do \
	    grep -q '^eco: route again' $(FLOW_DIR)/logs/$(ECO_STAGE)_route_$$attempt.log || exit 1; \
	    test $$attempt -lt $(ECO_ROUTE_ATTEMPTS) || { echo "eco-route: pins without access after $$attempt routes"; exit 1; }; \
	    attempt=$$((attempt + 1)); \
	done
	test -f $(FLOW_DIR)/$(ECO_STAGE).odb
	python3 scripts/check_spef.py $(FLOW_DIR)/$(ECO_STAGE)_after_ss.spef $(FLOW_DIR)/$(ECO_STAGE)_after_ff.spef \
	    2>&1 | tee $(FLOW_DIR)/logs/$(ECO_STAGE)_spef.log

$(FLOW_DIR)/4_%.odb: $(STAGE_SCRIPTS) $(SCRIPTS)/stage_report.tcl
	$(RUN_STAGE)
	test -f $@

$(FLOW_DIR)/5_%.odb: $(STAGE_SCRIPTS) $(SCRIPTS)/stage_report.tcl
	$(RUN_STAGE)
	test -f $@

# ------------------------------------------------------------------
# Final database and GDS
# ------------------------------------------------------------------

final:     $(FLOW_DIR)/6_final.odb
gds:       $(FLOW_DIR)/6_final.gds

# The final stage takes the antenna stage's database, or with FINAL_FROM
# the routed one (5_2_route) or the timing ECO's (5_3_eco)
FINAL_FROM    ?= 5_4_antenna
export FINAL_FROM

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/$(FINAL_FROM).odb $(SCRIPTS)/final.tcl $(SCRIPTS)/names.tcl $(STAGE_SCRIPTS) $(SCRIPTS)/stage_report.tcl \
                         scripts/check_spef.py
	$(call STAGE,6_final) $(OPENROAD) $(SCRIPTS)/final.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final.log
	for file in 6_final.def 6_final.v 6_final_ss.spef 6_final_ff.spef; do test -s $(FLOW_DIR)/$$file; done
	python3 scripts/check_spef.py $(FLOW_DIR)/6_final_ss.spef $(FLOW_DIR)/6_final_ff.spef 2>&1 | tee $(FLOW_DIR)/logs/6_final_spef.log

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final_ss.spef $(FLOW_DIR)/6_final_ff.spef: $(FLOW_DIR)/6_final.odb

# KLayout resolves the LEF paths of a .lyt from the DEF's folder, and a
# GDS streamed with paths that miss loses its vias with warnings only.
# The run-time copy lists them relative to FLOW_DIR, beside the DEF.
KIT_GDS       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                 $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(m).gds)
PLATFORM_DIR  := $(FLOW_HOME)/platforms/sky130hd

$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(SRAM_LEFS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --reference-dir $(FLOW_DIR) --use-relative-paths \
	    --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
	test "$$(grep -o '<lef-files>' $@ | wc -l)" -eq 4

# The DEF has no recipe of its own, so the database stands in for it
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/klayout.lyt $(KIT_GDS)
	cd $(FLOW_DIR) && $(call STAGE,6_gds) klayout -zz -rd design_name=bolsena_dcr \
	    -rd in_def=6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	    -rd out_file=6_final.tmp.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/6_gds.log
	! grep -E 'ERROR|Warning.*(via|VIA)' $(FLOW_DIR)/logs/6_gds.log
	mv $(FLOW_DIR)/6_final.tmp.gds $@

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

HANDOFF_DIR   ?= $(PROJECT_ROOT)/build/handoff
export HANDOFF_DIR

# The timing models are written in functional mode, one corner at a
# time from that corner's SPEF
MODEL_SDC          := $(PROJECT_ROOT)/flow/sdc/func.sdc
VIEW_CORNERS       := ss_100C_1v60 ff_n40C_1v95
SPEF_ss_100C_1v60  := $(FLOW_DIR)/6_final_ss.spef
SPEF_ff_n40C_1v95  := $(FLOW_DIR)/6_final_ff.spef

handoff: $(HANDOFF_DIR)/bolsena_dcr.gds $(HANDOFF_DIR)/bolsena_dcr.lef \
         $(HANDOFF_DIR)/bolsena_dcr.v $(HANDOFF_DIR)/bolsena_dcr_pg.v \
         $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/bolsena_dcr_$(corner).lib) \
         $(HANDOFF_DIR)/bolsena_dcr_max.spef $(HANDOFF_DIR)/bolsena_dcr_min.spef \
         $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc $(HANDOFF_DIR)/skew_plan.json

$(HANDOFF_DIR)/bolsena_dcr.gds: $(FLOW_DIR)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/bolsena_dcr.v: $(FLOW_DIR)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: flow/sdc/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/skew_plan.json: $(FLOW_DIR)/skew_plan.json
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/bolsena_dcr.lef: $(FLOW_DIR)/6_final.odb $(SCRIPTS)/views.tcl
	mkdir -p $(@D)
	VIEW=lef $(OPENROAD) $(SCRIPTS)/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/view_lef.log
	test -s $@

# Netlist with supply pins, for LVS and power-aware simulation at the top
$(HANDOFF_DIR)/bolsena_dcr_pg.v: $(FLOW_DIR)/6_final.odb $(SCRIPTS)/views.tcl
	mkdir -p $(@D)
	VIEW=netlist $(OPENROAD) $(SCRIPTS)/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/view_netlist.log
	grep -q 'inout VPWR;' $@ && grep -q 'inout VGND;' $@

# Each Liberty view is written in a session of its own corner: with
# both loaded, the fast view gets the slow clock-to-output.
$(HANDOFF_DIR)/bolsena_dcr_%.lib: $(FLOW_DIR)/6_final.odb $(SCRIPTS)/views.tcl $(SDC)
	mkdir -p $(@D)
	VIEW=lib CORNER=$* SPEF=$(SPEF_$*) MODEL_SDC=$(MODEL_SDC) $(OPENROAD) $(SCRIPTS)/views.tcl \
	    2>&1 | tee $(FLOW_DIR)/logs/view_lib_$*.log
	test -s $@

# Maximum RC with the slow corner, minimum with the fast one
$(HANDOFF_DIR)/bolsena_dcr_max.spef: $(FLOW_DIR)/6_final_ss.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/bolsena_dcr_min.spef: $(FLOW_DIR)/6_final_ff.spef
	mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Feed points of the drop analysis, compared with the committed copy
$(FLOW_DIR)/power_sources.toml: $(FLOW_DIR)/6_final.odb $(SCRIPTS)/power_sources.tcl
	$(OPENROAD) $(SCRIPTS)/power_sources.tcl 2>&1 | tee $(FLOW_DIR)/logs/power_sources.log
	test -s $@

# From a clean checkout: every stage to GDS, the hand-off views, the
# sign-off command on the whole configuration, then the project's own
# scripts for the targets that the command does not measure. Each of
# those is a make target named in OWN_CHECKS.
OWN_CHECKS    ?= check-clock-cts check-clock-route check-scan-shift check-fourstate check-floorplan check-views

# Nominal insertion, spread, group offsets against the plan, port
# registers against the mean, hold-buffer share and utilization: after
# the tree on placement parasitics, after routing on the extracted ones
check-clock-cts: $(FLOW_DIR)/4_1_cts.odb $(FLOW_DIR)/skew_plan.json
	ODB=$< PLAN=$(FLOW_DIR)/skew_plan.json REPORT=$(FLOW_DIR)/reports/clock_cts.rst \
	    $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/clock_cts.log

check-clock-route: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/skew_plan.json
	ODB=$< PLAN=$(FLOW_DIR)/skew_plan.json REPORT=$(FLOW_DIR)/reports/clock_route.rst \
	    SPEF_SS=$(FLOW_DIR)/6_final_ss.spef SPEF_FF=$(FLOW_DIR)/6_final_ff.spef \
	    $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/clock_route.log

# Figures of each clock check, written beside its report even when a
# limit is missed, so that the document shows the miss. The check's own
# failure stands in own-checks.
$(FLOW_DIR)/reports/clock_cts.json: $(FLOW_DIR)/4_1_cts.odb $(FLOW_DIR)/skew_plan.json scripts/clock_report.tcl
	rm -f $@
	$(MAKE) --no-print-directory check-clock-cts || test -s $@

$(FLOW_DIR)/reports/clock_route.json: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/skew_plan.json scripts/clock_report.tcl
	rm -f $@
	$(MAKE) --no-print-directory check-clock-route || test -s $@

# The skew plan document of a finished run, as in make skew-doc RUN=r013
skew-doc: $(FLOW_DIR)/skew_paths.tsv $(FLOW_DIR)/skew_plan.json scripts/skew_plan.py \
          $(FLOW_DIR)/reports/clock_cts.json $(FLOW_DIR)/reports/clock_route.json
	test -n "$(RUN)" || { echo "skew-doc: name the run, as in make skew-doc RUN=r013"; exit 1; }
	python3 scripts/skew_plan.py doc $(FLOW_DIR)/skew_paths.tsv $(FLOW_DIR)/skew_members.tsv \
	    $(FLOW_DIR)/skew_plan.json $(FLOW_DIR)/reports/clock_cts.json $(FLOW_DIR)/reports/clock_route.json \
	    $(PLAN_ARGS) --run $(RUN) --commit $$(git rev-parse --short HEAD) --out doc/skew_plan.rst

# Delay of each stage of the trees, the clock budget's measured side
clock-stages: $(FLOW_DIR)/4_1_cts.odb scripts/clock_stages.tcl
	ODB=$< REPORT=$(FLOW_DIR)/reports/clock_stages_cts.rst \
	    $(OPENROAD) scripts/clock_stages.tcl 2>&1 | tee $(FLOW_DIR)/logs/clock_stages_cts.log

# Shift through every chain of the final netlist
check-scan-shift: $(FLOW_DIR)/6_final.v
	scripts/scan_shift.sh $< $(FLOW_DIR)/scan_shift 2>&1 | tee $(FLOW_DIR)/logs/scan_shift.log

# No control output unknown after reset, in four-state simulation
check-fourstate: $(FLOW_DIR)/6_final.v
	scripts/check_fourstate.sh $< $(FLOW_DIR)/fourstate 2>&1 | tee $(FLOW_DIR)/logs/fourstate.log

# Floorplan, pins, macros, chains and routing layers of the final block
check-floorplan: $(FLOW_DIR)/6_final.odb
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $< 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan_final.log

# Hand-off LEF against the final DEF, and each Liberty view against the
# flat timing of its corner, from the same SDC and that corner's SPEF
.PHONY: check-views
check-views: $(HANDOFF_DIR)/bolsena_dcr.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/bolsena_dcr_$(corner).lib) \
             $(FLOW_DIR)/6_final.def $(foreach corner,$(VIEW_CORNERS),$(SPEF_$(corner))) \
             scripts/check_views.tcl scripts/check_views.py
	mkdir -p $(FLOW_DIR)/reports
	$(foreach corner,$(VIEW_CORNERS), \
	    ODB=$(FLOW_DIR)/6_final.odb CORNER=$(corner) SPEF=$(SPEF_$(corner)) MODEL_SDC=$(MODEL_SDC) \
	    TABLE=$(FLOW_DIR)/reports/views_flat_$(corner).tsv $(OPENROAD) scripts/check_views.tcl \
	    2>&1 | tee $(FLOW_DIR)/logs/check_views_$(corner).log;)
	python3 scripts/check_views.py --lef $(HANDOFF_DIR)/bolsena_dcr.lef --def $(FLOW_DIR)/6_final.def \
	    $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(HANDOFF_DIR)/bolsena_dcr_$(corner).lib \
	    --flat $(corner)=$(FLOW_DIR)/reports/views_flat_$(corner).tsv) 2>&1 | tee $(FLOW_DIR)/logs/check_views.log

# The hand-off views and the own checks run beside the command, and
# their log follows its own
signoff: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/power_sources.toml
	status=0; \
	( views=0; $(MAKE) --no-print-directory handoff || views=1; \
	  $(MAKE) --no-print-directory own-checks && exit $$views ) > $(FLOW_DIR)/logs/own_checks.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CFG) --record --out build/signoff/bolsena_dcr 2>&1 | tee $(FLOW_DIR)/logs/signoff.log || status=1; \
	wait $$own || status=1; \
	cat $(FLOW_DIR)/logs/own_checks.log; \
	exit $$status

own-checks:
	test -n "$(OWN_CHECKS)" || { echo "own-checks: OWN_CHECKS lists no script"; exit 1; }
	status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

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

# The bench and mutants run beside the flow, which takes 8 threads
ci:
	$(MAKE) --no-print-directory -k -j4 ci-bench ci-coverage ci-flow ci-early ci-floorplan

ci-bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants -j 4 --out build/signoff/ci-bench

# Line and branch coverage of the bench, from RTL freeze on
ci-coverage:
	signoff run $(SIGNOFF_CFG) --only coverage -j 2 --out build/signoff/ci-coverage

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
