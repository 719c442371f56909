# Grenfell-TM slice

SHELL := /bin/bash
REPO := $(abspath .)
THREADS ?= 4

include flow/flow.mk

.PHONY: help test bench model lock early floorplan-check signoff handoff pictures clean

help:
	@echo "make test             checks that CI runs on every landing"
	@echo "make bench            top-level testbench in Verilator"
	@echo "make model            Murphi models of the queue protocol"
	@echo "make flow-all         every level through placement"
	@echo "make qsched-gpl       tm_qsched through global placement"
	@echo "make early            signoff --early on every level"
	@echo "make flow-final       every level to GDS, with the partitions' hand-off views"
	@echo "make signoff          every level to GDS, then the sign-off runs and own checks"
	@echo "make bist-gatesim     memory BIST on the routed netlists of all levels, pass and fault runs"
	@echo "make handoff          views of every routed level for chip integration, in build/handoff"
	@echo "make pictures         layout pictures of the routed levels, in build/pictures"

# checks run on every landing
test:
	scripts/ci_checks.sh

bench:
	tb/run.sh

model:
	model/murphi/run.sh

lock:
	signoff lock

early:
	scripts/run_early.sh

floorplan-check:
	scripts/flow/run_check.sh tm_qsched $(call flow_results,tm_qsched)/3_place.odb $(FLOW_BUILD)/tm_qsched

signoff:
	scripts/signoff_all.sh

handoff:
	scripts/handoff/handoff.sh --threads $(THREADS)

# Routed pictures, the top with the partitions' macros drawn in
pictures:
	mkdir -p build/pictures
	scripts/layout_picture.sh -p $(call flow_results,tm_qsched)/6_final.odb -p $(call flow_results,tm_bufmgr)/6_final.odb \
		$(call flow_results,tm_slice)/6_final.odb build/pictures/tm_slice_routed.png
	scripts/layout_picture.sh -w 300 $(call flow_results,tm_qsched)/6_final.odb build/pictures/tm_qsched_routed.png
	scripts/layout_picture.sh -w 500 $(call flow_results,tm_bufmgr)/6_final.odb build/pictures/tm_bufmgr_routed.png

clean:
	rm -rf build/*

.PHONY: bist-gatesim
bist-gatesim:
	scripts/bist/bist_sim.sh
