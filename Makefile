# hte: receive header translation engine, RTL to GDS in ASAP7

include flow/common.mk
include flow/lane.mk
include flow/top.mk
include flow/checks.mk
include flow/ci.mk

.PHONY: help
help:
	@echo "targets: lane-place top-place bench signoff views"
