DESIGN := napier_tsq
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := build/$(DESIGN)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

# synthesis
SYNTH_EXE := gatesyn
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_EXE) --run-record $(BUILD)/synth/run.json $(SYNTH_SCRIPT) $(BUILD)/synth $(SYNTH_THREADS)
# the summary line of the log: cells, registers, area and the estimated clock miss
SYNTH_SUMMARY = grep -h "FLOW-040" $(BUILD)/synth/synth.log

# place and route, through the ORFS make flow
PNR_EXE := /usr/local/bin/laypnr
PNR_THREADS := 8
PNR = $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -exit
ORFS_WORK := $(PROJECT_ROOT)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base

# the platform sets its own list, so this one goes on the command line
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHLx* DLLx* \
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/tools/orfs.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_THREADS) \
  DONT_USE_CELLS="$(ORFS_DONT_USE)" \
  $(ORFS_ARGS)

# laypnr's databases are its own, so each stage also leaves a DEF for OpenROAD and sign-off
PNR_WRITE_DEF = $(PNR) tools/write_def.tcl

SIGNOFF := signoff
