# Slice top on the routed partitions' views

export DESIGN_NAME = tm_slice
export DESIGN_NICKNAME = tm_slice
include $(REPO)/flow/config/common.mk

# The partitions stand as black boxes from their own placed runs. Their
# RTL stays out: slang elaborates a black-boxed module's body all the
# same, and the abstract's Liberty gives the ports.
export ABSTRACTS ?= $(REPO)/build/flow/handoff
export SYNTH_BLACKBOXES = tm_qsched tm_bufmgr
export LEVEL_RTL ?= $(sort $(wildcard $(REPO)/rtl/slice/*.sv))
export VERILOG_FILES = $(REPO)/rtl/tm_pkg.sv $(sort $(wildcard $(REPO)/rtl/common/*.sv)) $(LEVEL_RTL)
export SDC_FILE = $(REPO)/constraints/tm_slice/tm_slice.sdc

export MACRO_LIBS = $(ABSTRACTS)/tm_qsched_slow.lib $(ABSTRACTS)/tm_bufmgr_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ABSTRACTS)/tm_qsched_slow.lib $(ABSTRACTS)/tm_bufmgr_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ABSTRACTS)/tm_qsched_fast.lib $(ABSTRACTS)/tm_bufmgr_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ABSTRACTS)/tm_qsched_typical.lib $(ABSTRACTS)/tm_bufmgr_typical.lib
export ADDITIONAL_LEFS = $(ABSTRACTS)/tm_qsched.lef $(ABSTRACTS)/tm_bufmgr.lef
export ADDITIONAL_GDS = $(ABSTRACTS)/tm_qsched.gds $(ABSTRACTS)/tm_bufmgr.gds

# Band of 32.4 um, partition row of 153.36 um, test strip of 10.26 um.
# The row is 392.3 um wide with channels of 10.368 um. The band height
# follows from the east-west nets that it carries, as doc/plan.rst
# (Floorplan) derives. The width is ten bump pitches, so that abutted
# slices keep their M9 straps under the bumps.
export DIE_AREA ?= 0 0 400.0 196.02
export CORE_AREA ?= 1.08 1.08 398.92 194.94
export PARTITION_BAND = 32.4
export PARTITION_CHANNEL = 10.368

# The root clock mux selects the clock ahead of the ports' reference pin,
# and the stock timing reports after global routing did not end there.
export SKIP_REPORT_METRICS = 1

# The top repairs setup with 25 ps of margin, against the common 10 ps.
# It was raised for the grant path into u_qsched0, which flat timing read
# at least 14 ps worse than the top's timing on the partition views in
# run routing-12. It did not reach that path: in run routing-13 the views
# gave the path's pin +45.5 ps where flat timing gave the path +1.6 ps,
# because a view takes each input pin's values at the slew of the
# partition's own input drive and its clock tree without the early
# derate. Flat timing judges the paths into the partitions.
export SETUP_SLACK_MARGIN = 25

# Hold at the ports came out up to 30 ps worse after routing than the
# flow's estimate after the tree, so the top repairs with more margin.
export HOLD_SLACK_MARGIN = 45

# The partitions' views limit each output's load to its 20 fF budget. In
# run routing-15 the routed top loaded up to 11 of them beyond it (24.5 fF
# on a configuration read-data pin of u_qsched0), which the repair before
# routing had held, so the top repairs capacitance with a quarter margin.
export CAP_MARGIN = 25

# The top's own step after the tree comes ahead of the common ones
export POST_CTS_TCL = $(REPO)/flow/hooks/post_cts_top.tcl

# The top routes signals up to M7, which crosses the partitions
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(REPO)/flow/hooks/pdn_top.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

# Synthesis for the early sign-off in CI, before any partition is placed:
# the partitions stay black boxes from their RTL ports, with no views.
ifeq ($(TOP_EARLY),1)
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LEFS =
export LEVEL_RTL = $(sort $(wildcard $(REPO)/rtl/slice/*.sv)) $(sort $(wildcard $(REPO)/rtl/qsched/*.sv)) $(sort $(wildcard $(REPO)/rtl/bufmgr/*.sv))
endif
