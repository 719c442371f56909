# Buffer-manager partition

export DESIGN_NAME = tm_bufmgr
export DESIGN_NICKNAME = tm_bufmgr
include $(REPO)/flow/config/common.mk

export LEVEL_RTL ?= $(sort $(wildcard $(REPO)/rtl/bufmgr/*.sv))
export VERILOG_FILES = $(REPO)/rtl/tm_pkg.sv $(sort $(wildcard $(REPO)/rtl/common/*.sv)) $(LEVEL_RTL)
export SDC_FILE = $(REPO)/constraints/tm_bufmgr/tm_bufmgr.sdc

export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Outline on the top's placement grid (x in 1.728 um, y in 2.16 um steps).
# The first synthesis gave 9,011.5 um2 with the macros, so a core of
# 127.44 x 131.76 um is 53.7% full against the 52% target, with four
# bank stripes of 31.9 um.
export DIE_AREA ?= 0 0 129.6 133.92
export CORE_AREA ?= 1.08 1.08 128.52 132.84

export PDN_TCL = $(REPO)/flow/hooks/pdn_partition.tcl
export FASTROUTE_TCL = $(REPO)/flow/hooks/fastroute_bufmgr.tcl
