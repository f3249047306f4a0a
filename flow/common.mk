FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

OPENROAD ?= openroad
YOSYS ?= yosys
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
PYTHON_ODB = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -python

export FLOW_HOME PLATFORM_DIR THREADS

# A stage depends on its stamp, which is checked on every run and rewritten
# only when the hash of its inputs and settings changes, so a touched file
# with the same content rebuilds nothing.
# usage, as the recipe of a stamp:  $(call stamp,SETTINGS)
stamp = @flow/scripts/stamp.sh $@ '$(strip $(1))' $(filter-out FORCE,$^)

.PHONY: FORCE
FORCE:

# ASAP7 views, by Vt and corner
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ASAP7_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
asap7_logic_libs = $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
asap7_libs = $(call asap7_logic_libs,$(1)) \
  $(foreach vt,LVT RVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
