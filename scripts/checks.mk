# Scan shift, scan capture, four-state reset and global-route headroom checks

SCAN_ODB ?= build/flow/results/final.odb
CAPTURE_NETLIST ?= build/flow/results/final.v
CAPTURE_REFERENCE ?= build/flow/results/1_synth.v
HEADROOM_ODB ?= build/flow/results/6_2_hold.odb

.PHONY: scan-check scan-capture reset-xcheck grt-headroom

scan-check:
	SCAN_ODB=$(SCAN_ODB) scripts/scan_shift.sh

scan-capture:
	CAPTURE_NETLIST=$(CAPTURE_NETLIST) CAPTURE_REFERENCE=$(CAPTURE_REFERENCE) scripts/scan_capture.sh

reset-xcheck:
	scripts/reset_xcheck.sh

# global route with headroom on met3 and met4, to judge a placement
grt-headroom:
	HEADROOM_ODB=$(HEADROOM_ODB) openroad -no_init -exit scripts/grt_headroom.tcl
