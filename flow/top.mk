REV ?= A0
ifeq ($(REV),A0)
TOP_DIR := build/hte
TOP_STRIP_SHARE := 0
else ifeq ($(REV),B0)
TOP_DIR := build/hte_b0
TOP_STRIP_SHARE := 0.06
else
$(error REV is A0 or B0)
endif
TOP_A0_DIR := build/hte

# libraries
TOP_LIBS_SS := $(call asap7_libs,SS)
TOP_LIBS_ABC := $(call asap7_logic_libs,SS)
TOP_DFF_LIB := $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TOP_LEFS := $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)
# the lane's RTL, parsed for its ports, names the SRAM
TOP_SYNTH_LIBS := $(TOP_LIBS_SS) $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# no flop without a scan twin, no latch, no asynchronous reset
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*
TOP_PERIOD_PS := 833
TOP_MAX_SLVT := 0.32

# Lane views: the abstract once it exists, else a LEF from the lane's floorplan, else
# one of the plan's size. They are copied only when their content changes, and the
# lane's own rules are never run from here.
TOP_LANE_LEF := $(TOP_A0_DIR)/lane/hte_lane.lef
TOP_LANE_LIB := $(TOP_A0_DIR)/lane/hte_lane_SS.lib
TOP_LANE_LIB_FF := $(TOP_A0_DIR)/lane/hte_lane_FF.lib

TOP_RTL = $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/lane/*.sv))
TOP_PINS := pins/notch_south_edge.txt pins/notch_west_edge.txt pins/south_edge.txt pins/west_edge.txt
TOP_SDC := constraints/hte_func.sdc

.PHONY: top-synth top-floorplan top-pdn top-place top-check top-clean

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb $(TOP_DIR)/reports/check_floorplan.txt $(TOP_DIR)/reports/4_place.png

# synthesis, shared by both revisions
$(TOP_A0_DIR)/1_synth.stamp: $(TOP_RTL) flow/top/synth.tcl FORCE
	$(call stamp,$(TOP_DONT_USE) $(TOP_PERIOD_PS))

$(TOP_A0_DIR)/1_synth.v: $(TOP_A0_DIR)/1_synth.stamp
	@mkdir -p $(TOP_A0_DIR)/reports $(TOP_A0_DIR)/logs
	TOP_DIR=$(TOP_A0_DIR) TOP_RTL="$(TOP_RTL)" LIBS_SS="$(TOP_SYNTH_LIBS)" LIBS_ABC="$(TOP_LIBS_ABC)" \
	TOP_DFF_LIB=$(TOP_DFF_LIB) DONT_USE="$(TOP_DONT_USE)" ABC_PERIOD_PS=$(TOP_PERIOD_PS) \
	ABC_DRIVER=BUFx2_ASAP7_75t_L ABC_LOAD_FF=3.898 MIN_BUF="BUFx2_ASAP7_75t_L A Y" \
	TIEHI="TIEHIx1_ASAP7_75t_L H" TIELO="TIELOx1_ASAP7_75t_L L" \
	$(YOSYS) -q -l $(TOP_A0_DIR)/logs/1_synth.log -c flow/top/synth.tcl
	python3 flow/scripts/vt_count.py $@ --max-slvt $(TOP_MAX_SLVT) | tee $(TOP_A0_DIR)/reports/synth_vt.txt

ifneq ($(TOP_DIR),$(TOP_A0_DIR))
$(TOP_DIR)/1_synth.v: $(TOP_A0_DIR)/1_synth.v
	@mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	cp $< $@
	cp $(TOP_A0_DIR)/1_synth.scopes $(TOP_DIR)/1_synth.scopes
endif

$(TOP_LANE_LEF): FORCE
	@mkdir -p $(dir $@) $(TOP_A0_DIR)/logs
	@python3 flow/top/lane_view.py --rtl rtl/lane/hte_lane.sv --lane build/hte_lane --out $(dir $@) \
	  > $(TOP_A0_DIR)/logs/lane_view.log 2>&1 || { tail -20 $(TOP_A0_DIR)/logs/lane_view.log; exit 1; }
	@tail -1 $(TOP_A0_DIR)/logs/lane_view.log
	@cd $(dir $@) && new=views.new.$$$$ && sha256sum $(notdir $@) $$(ls hte_lane_*.lib 2>/dev/null) > $$new \
	  && { cmp -s $$new views.sha || mv $$new views.sha; }; rm -f $$new

# The views present, by content: a first run has no Liberty copy when make reads
# its prerequisites, so the floorplan's stamp lists this digest, not the files.
TOP_LANE_VIEWS := $(TOP_A0_DIR)/lane/views.sha
$(TOP_LANE_VIEWS): $(TOP_LANE_LEF) ;

# Placement density. At 0.60 the placement's densest 10 um bins held 0.55
# of cell area and, after the tree's delay cells, up to 0.94 (43 bins over
# 0.60), and the detailed route of A0 on the RTL of 1968a7c converged slowly;
# at 0.50, with the same hold margin, 5 bins over 0.60 with the densest at
# 0.71 after the tree, and the router's first iteration left 46,895
# violations against 57,374 (runs/top_route_8.rst).
TOP_DENSITY ?= 0.50
TOP_ENV = TOP_DIR=$(TOP_DIR) TOP_LANE_LIB='$(TOP_LANE_LIB)' TOP_LIBS_SS='$(TOP_LIBS_SS)' TOP_LEFS='$(TOP_LEFS)' \
  TOP_SDC=$(TOP_SDC) TOP_DENSITY=$(TOP_DENSITY) TOP_DONT_USE='$(TOP_DONT_USE)'
TOP_LIBS_FF := $(call asap7_libs,FF)
TOP_BACK_ENV = $(TOP_ENV) TOP_LIBS_FF='$(TOP_LIBS_FF)' TOP_LANE_LIB_FF='$(TOP_LANE_LIB_FF)' \
  TOP_SETUP_MARGIN_PS=$(TOP_SETUP_MARGIN_PS) TOP_HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) TOP_HOLD_SETUP_MARGIN_PS=$(TOP_HOLD_SETUP_MARGIN_PS) \
  TOP_HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) TOP_HOLD_CELL_PAD_SITES=$(TOP_HOLD_CELL_PAD_SITES) \
  TOP_INPUT_HOLD_MARGIN_PS=$(TOP_INPUT_HOLD_MARGIN_PS)
# a stage's log is kept, and its tail shown when it fails
top_run = $(TOP_ENV) $(1) > $(TOP_DIR)/logs/$(2).log 2>&1 || { tail -30 $(TOP_DIR)/logs/$(2).log; exit 1; }

# floorplan: outline, lanes, guides, pins and taps, then the scan flops
$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_synth.v $(TOP_LANE_VIEWS) $(TOP_PINS) $(TOP_SDC) \
    flow/top/floorplan.py flow/top/geometry.py flow/top/scan_swap.py flow/top/load.tcl flow/scripts/wire_rc.tcl flow/top/report.tcl \
    flow/top/floorplan.tcl FORCE
	$(call stamp,$(REV) $(TOP_STRIP_SHARE))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp
	@mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	@$(call top_run,$(PYTHON_ODB) flow/top/floorplan.py --netlist $(TOP_DIR)/1_synth.v \
	  --scopes $(TOP_DIR)/1_synth.scopes --lane-lef $(TOP_LANE_LEF) --pins pins --strip-share $(TOP_STRIP_SHARE) \
	  --out $(TOP_DIR)/2_1_outline.odb --report $(TOP_DIR)/reports/floorplan.txt,2_1_outline)
	@$(call top_run,$(PYTHON_ODB) flow/top/scan_swap.py $(TOP_DIR)/2_1_outline.odb $(TOP_DIR)/2_2_scan.odb \
	  --scopes $(TOP_DIR)/1_synth.scopes --enable scan_en,2_2_scan)
	@tail -1 $(TOP_DIR)/logs/2_2_scan.log
	@$(call top_run,STAGE=2_floorplan $(OPENROAD_RUN) flow/top/floorplan.tcl,2_3_floorplan)

# power grid
$(TOP_DIR)/3_pdn.stamp: $(TOP_DIR)/2_floorplan.odb flow/top/pdn.tcl flow/top/geometry.py flow/top/load.tcl flow/scripts/wire_rc.tcl \
    flow/top/report.tcl FORCE
	$(call stamp,$(REV))

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.stamp
	@$(call top_run,STAGE=3_pdn $(OPENROAD_RUN) flow/top/pdn.tcl,3_pdn)

# global placement, chains stitched by location, timing repair, then the floorplan check and a picture
$(TOP_DIR)/4_1_gpl.stamp: $(TOP_DIR)/3_pdn.odb flow/top/place_global.tcl flow/top/load.tcl flow/scripts/wire_rc.tcl flow/top/report.tcl FORCE
	$(call stamp,$(REV) $(TOP_DENSITY))

$(TOP_DIR)/4_1_gpl.odb: $(TOP_DIR)/4_1_gpl.stamp
	@$(call top_run,STAGE=4_1_gpl $(OPENROAD_RUN) flow/top/place_global.tcl,4_1_gpl)

$(TOP_DIR)/4_2_stitch.stamp: $(TOP_DIR)/4_1_gpl.odb flow/top/scan_stitch.py FORCE
	$(call stamp,$(REV))

$(TOP_DIR)/4_2_stitch.odb: $(TOP_DIR)/4_2_stitch.stamp
	@$(call top_run,$(PYTHON_ODB) flow/top/scan_stitch.py $(TOP_DIR)/4_1_gpl.odb $@ \
	  --report $(TOP_DIR)/reports/scan_chains.txt,4_2_stitch)

$(TOP_DIR)/4_place.stamp: $(TOP_DIR)/4_2_stitch.odb flow/top/place.tcl flow/top/load.tcl flow/scripts/wire_rc.tcl flow/top/report.tcl FORCE
	$(call stamp,$(REV))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.stamp
	@$(call top_run,STAGE=4_place $(OPENROAD_RUN) flow/top/place.tcl,4_3_place)

$(TOP_DIR)/reports/4_place.png: $(TOP_DIR)/4_place.odb flow/top/image.py
	@$(call top_run,klayout -b -r flow/top/image.py -rd boxes=$(TOP_DIR)/4_place.boxes -rd png=$@,4_4_image)

$(TOP_DIR)/reports/check_floorplan.txt: $(TOP_DIR)/4_place.odb flow/top/check_floorplan.py flow/top/geometry.py \
    $(TOP_PINS) $(if $(filter B0,$(REV)),$(TOP_A0_DIR)/4_place.odb)
	$(PYTHON_ODB) flow/top/check_floorplan.py $< --rev $(REV) \
	  $(if $(filter B0,$(REV)),--reference $(TOP_A0_DIR)/4_place.odb) > $@ 2>&1 || { cat $@; exit 1; }
	@cat $@

top-check: $(TOP_DIR)/reports/check_floorplan.txt

# clock tree, then timing repair at both corners
TOP_CTS_BUFFER := BUFx12_ASAP7_75t_L
TOP_TRUNK_BUFFER := BUFx24_ASAP7_75t_L
TOP_PAD_BUFFER := BUFx2_ASAP7_75t_L
TOP_PAD_STEP_PS := 20
TOP_CTS_CLUSTER_SIZE := 20
TOP_CTS_CLUSTER_DIAMETER := 40
# Setup is repaired with 10 ps in hand, as the lane's, for the rest of the
# gap between the estimates and the extraction. Hold keeps 10 ps. At 15 ps
# A0 on the RTL of 1968a7c took 7,679 delay cells by its second global-route
# round (5,361 on the RTL of ff88df9 at 10 ps), and its detailed route
# converged slowly. At 10 ps on the placement of density 0.60 the global-route
# stage stopped on router errors (GRT-0183 in the hold round's incremental
# route, then GRT-0171; runs/top_route_7.rst); on the placement of density
# 0.50 it finished, with 5,402 delay cells against 8,008 at 15 ps, setup
# -9.4 ps against -0.5 ps and hold -31.2 ps against -53.0 ps
# (runs/top_route_8.rst).
TOP_SETUP_MARGIN_PS := 10
TOP_HOLD_MARGIN_PS := 10
# Hold repair leaves paths with less setup slack than this alone. In A0's
# first route it had put two HB4xp67 (139 and 161 ps at SS) and a fanout-8
# BUFx2 on the wlan5_tuser inputs, on nets shared with setup-critical
# registers, which then missed setup by up to 173.8 ps after extraction. At
# 60 ps, with the gated registers balanced, hold repair added 2 buffers and
# left the wlan7_tuser inputs 30.7 ps short of hold after the tree.
TOP_HOLD_SETUP_MARGIN_PS := 30
TOP_HOLD_BUFFER_PERCENT := 20
# Hold target at FF of the frame inputs' delay cells on the global route
# (flow/top/grt_repair.tcl): the hold margin and the 11.3 ps by which the
# sign-off read the worst input path below the final stage's extraction on
# A0 of the RTL of 1968a7c (runs/top_route_9.rst), rounded up.
TOP_INPUT_HOLD_MARGIN_PS := 25
# sites of padding on each side of a delay cell in the legalisations after
# hold repair (flow/top/tree.tcl)
TOP_HOLD_CELL_PAD_SITES ?= 1
top_back_run = $(TOP_BACK_ENV) $(1) > $(TOP_DIR)/logs/$(2).log 2>&1 || { tail -30 $(TOP_DIR)/logs/$(2).log; exit 1; }

.PHONY: top-cts top-grt top-droute top-hold top-eco top-route top-final
top-cts: $(TOP_DIR)/5_cts.odb
top-grt: $(TOP_DIR)/5_2_repair.odb
top-droute: $(TOP_DIR)/5_3_droute.odb
top-hold: $(TOP_DIR)/5_4_hold.odb
top-eco: $(TOP_DIR)/5_4_eco.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/6_final.gds

$(TOP_LANE_LIB_FF): $(TOP_LANE_LEF) ;

$(TOP_DIR)/5_cts.stamp: $(TOP_DIR)/4_place.odb $(TOP_LANE_LIB_FF) flow/top/cts.tcl flow/top/tree.tcl flow/top/load.tcl flow/scripts/wire_rc.tcl flow/top/report.tcl FORCE
	$(call stamp,$(REV) $(TOP_CTS_BUFFER) $(TOP_TRUNK_BUFFER) $(TOP_PAD_BUFFER) $(TOP_PAD_STEP_PS) $(TOP_CTS_CLUSTER_SIZE) $(TOP_CTS_CLUSTER_DIAMETER) $(TOP_SETUP_MARGIN_PS) \
	  $(TOP_HOLD_MARGIN_PS) $(TOP_HOLD_SETUP_MARGIN_PS) $(TOP_HOLD_BUFFER_PERCENT) $(TOP_HOLD_CELL_PAD_SITES))

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.stamp
	@$(call top_back_run,TOP_CTS_BUFFER=$(TOP_CTS_BUFFER) TOP_TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) \
	  TOP_PAD_BUFFER=$(TOP_PAD_BUFFER) TOP_PAD_STEP_PS=$(TOP_PAD_STEP_PS) TOP_CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) \
	  TOP_CTS_CLUSTER_DIAMETER=$(TOP_CTS_CLUSTER_DIAMETER) STAGE=5_cts $(OPENROAD_RUN) flow/top/cts.tcl,5_cts)
	@cat $(TOP_DIR)/reports/5_cts.txt

top-clean:
	rm -rf $(TOP_DIR)

# global route, repair on its parasitics, detailed route and fill
TOP_ROUTE_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7
# The router's capacity taken off each layer range, in pairs of range and share.
# Probes of A0 after the tree (make top-grt-probe): 0.25 left 1,357 overflows
# after 3 rounds, and a route stage at 0.25 was still in its rounds after 21;
# 0.25 on M2 and M3 with 0.15 above left 108 after 10; 0.15 throughout left
# none after 7, at 12.7% of the tracks in use.
TOP_ROUTE_ADJUSTMENT := M2-M7 0.15
# B0's band is 15.66 um shallower: its route stage at 0.15 ended with 487
# overflows after 30 rounds, 382 of them on M6. A probe with M6 and M7 at 0
# (their straps are already blockages to the router) left none after 15.
ifeq ($(REV),B0)
TOP_ROUTE_ADJUSTMENT := M2-M5 0.15 M6-M7 0
endif
TOP_FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Clock nets mended before the global route (flow/top/grt.tcl): a leaf
# buffer further than this from the centre of its sinks is moved there, and
# the pads in front of the lanes' clock pins are sized to this slew at SS on
# the placement estimate.
TOP_CLOCK_LEAF_OFFSET_UM := 15
TOP_CLOCK_PIN_SLEW_PS := 45
# global route with repair on its parasitics, judged before detailed route
$(TOP_DIR)/5_1_grt.stamp: $(TOP_DIR)/5_cts.odb flow/top/grt.tcl flow/top/tree.tcl flow/top/load.tcl flow/scripts/wire_rc.tcl flow/top/report.tcl FORCE
	$(call stamp,$(REV) $(TOP_ROUTE_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_ROUTE_ADJUSTMENT) \
	  $(TOP_SETUP_MARGIN_PS) $(TOP_HOLD_MARGIN_PS) $(TOP_HOLD_SETUP_MARGIN_PS) $(TOP_HOLD_BUFFER_PERCENT) $(TOP_HOLD_CELL_PAD_SITES) \
	  $(TOP_CLOCK_LEAF_OFFSET_UM) $(TOP_CLOCK_PIN_SLEW_PS))

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_1_grt.stamp
	@$(call top_back_run,TOP_ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  TOP_CLOCK_LEAF_OFFSET_UM=$(TOP_CLOCK_LEAF_OFFSET_UM) TOP_CLOCK_PIN_SLEW_PS=$(TOP_CLOCK_PIN_SLEW_PS) \
	  TOP_ROUTE_ADJUSTMENT='$(TOP_ROUTE_ADJUSTMENT)' STAGE=5_1_grt $(OPENROAD_RUN) flow/top/grt.tcl,5_1_grt)
	@cat $(TOP_DIR)/reports/5_1_grt.txt

# a second setup round that keeps the hold buffers, on the global route
$(TOP_DIR)/5_2_repair.stamp: $(TOP_DIR)/5_1_grt.odb flow/top/grt_repair.tcl flow/top/tree.tcl flow/top/load.tcl flow/scripts/wire_rc.tcl flow/top/report.tcl FORCE
	$(call stamp,$(REV) $(TOP_ROUTE_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_ROUTE_ADJUSTMENT) \
	  $(TOP_SETUP_MARGIN_PS) $(TOP_HOLD_MARGIN_PS) $(TOP_HOLD_SETUP_MARGIN_PS) $(TOP_HOLD_BUFFER_PERCENT) $(TOP_HOLD_CELL_PAD_SITES) $(TOP_INPUT_HOLD_MARGIN_PS))

$(TOP_DIR)/5_2_repair.odb: $(TOP_DIR)/5_2_repair.stamp
	@$(call top_back_run,TOP_ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  TOP_ROUTE_ADJUSTMENT='$(TOP_ROUTE_ADJUSTMENT)' STAGE=5_2_repair $(OPENROAD_RUN) flow/top/grt_repair.tcl,5_2_repair)
	@cat $(TOP_DIR)/reports/5_2_repair.txt

# Detailed route, ended at the 30th iteration. A0's route on the RTL of
# 90fc9a6 had 3 to 9 violations from its 13th iteration and spent over an hour
# in the guide-tile rounds after the 57th; the route of the flow of 9c1f715 had
# 2 from its 27th and was still in the 58th a quarter of an hour later.
TOP_DROUTE_END_ITER := 30
$(TOP_DIR)/5_3_droute.stamp: $(TOP_DIR)/5_2_repair.odb flow/top/droute.tcl flow/top/tree.tcl flow/top/load.tcl flow/scripts/wire_rc.tcl flow/top/report.tcl FORCE
	$(call stamp,$(REV) $(TOP_ROUTE_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_ROUTE_ADJUSTMENT) end_iter=$(TOP_DROUTE_END_ITER))

$(TOP_DIR)/5_3_droute.odb: $(TOP_DIR)/5_3_droute.stamp
	@$(call top_back_run,TOP_ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  TOP_ROUTE_ADJUSTMENT='$(TOP_ROUTE_ADJUSTMENT)' TOP_DROUTE_END_ITER='$(TOP_DROUTE_END_ITER)' STAGE=5_3_droute $(OPENROAD_RUN) flow/top/droute.tcl,5_3_droute)
	@cat $(TOP_DIR)/reports/5_route_violations.txt

# Hold ECO on the detailed route (flow/top/hold_eco.tcl): delay cells sized
# on the route's extraction in front of each endpoint short of its target at
# SS or FF, legalised alone, then the design routed again. Targets in ps: a
# lane pin's (each corner) and a register's, and the setup kept at SS.
TOP_HOLD_ECO_LANE_SS_PS := 25
TOP_HOLD_ECO_LANE_FF_PS := 15
TOP_HOLD_ECO_PS := 10
TOP_HOLD_ECO_SETUP_KEEP_PS := 15
# The stage repairs slew and capacitance on the earlier route's extraction,
# and then routes the design again: with a margin of 5% the new route of
# runs/top_route_13.rst left 9 pins over the 320 ps limit (354.3 ps at
# worst, a BUFx5 over about 120 um), so the margin is 20%.
TOP_HOLD_ECO_SLEW_MARGIN := 20
# Obstructions along the notch's west edge on these vertical layers, this
# wide in um, before the route (flow/top/hold_eco.tcl)
TOP_NOTCH_KEEPOUT_UM := 0.12
TOP_NOTCH_KEEPOUT_LAYERS := M3 M5
# The stage's route: full, guided, or incremental (only the nets of its
# cells, which stopped the session on A0, runs/top_route_12.rst), and the
# violations after the first iteration of an incremental route above which
# the design is routed again in full. "full" routes the design globally
# again, and on A0 of runs/top_route_14.rst that new global route put the
# hubs' broadcast nets on M2 and M3 detours: slew from 205 ps on the earlier
# route to 344 ps. "guided" has the global router follow the stage's edits
# (only the nets it touches get new guides), then takes every wire off and
# routes the design in detail along the guides.
TOP_HOLD_ECO_ROUTE := guided
TOP_HOLD_ECO_ROUTE_LIMIT := 20000
$(TOP_DIR)/5_4_hold.stamp: $(TOP_DIR)/5_3_droute.odb flow/top/hold_eco.tcl flow/scripts/eco.tcl flow/top/tree.tcl flow/top/load.tcl flow/scripts/wire_rc.tcl flow/top/report.tcl FORCE
	$(call stamp,$(REV) $(TOP_ROUTE_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_ROUTE_ADJUSTMENT) end_iter=$(TOP_DROUTE_END_ITER) \
	  $(TOP_HOLD_ECO_LANE_SS_PS) $(TOP_HOLD_ECO_LANE_FF_PS) $(TOP_HOLD_ECO_PS) $(TOP_HOLD_ECO_SETUP_KEEP_PS) $(TOP_HOLD_ECO_SLEW_MARGIN) $(TOP_HOLD_ECO_ROUTE) $(TOP_HOLD_ECO_ROUTE_LIMIT) \
	  $(TOP_NOTCH_KEEPOUT_UM) $(TOP_NOTCH_KEEPOUT_LAYERS))

$(TOP_DIR)/5_4_hold.odb: $(TOP_DIR)/5_4_hold.stamp
	@$(call top_back_run,TOP_ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  TOP_ROUTE_ADJUSTMENT='$(TOP_ROUTE_ADJUSTMENT)' TOP_DROUTE_END_ITER='$(TOP_DROUTE_END_ITER)' \
	  TOP_HOLD_ECO_LANE_SS_PS=$(TOP_HOLD_ECO_LANE_SS_PS) TOP_HOLD_ECO_LANE_FF_PS=$(TOP_HOLD_ECO_LANE_FF_PS) \
	  TOP_HOLD_ECO_PS=$(TOP_HOLD_ECO_PS) TOP_HOLD_ECO_SETUP_KEEP_PS=$(TOP_HOLD_ECO_SETUP_KEEP_PS) TOP_HOLD_ECO_SLEW_MARGIN=$(TOP_HOLD_ECO_SLEW_MARGIN) \
	  TOP_HOLD_ECO_ROUTE=$(TOP_HOLD_ECO_ROUTE) TOP_HOLD_ECO_ROUTE_LIMIT=$(TOP_HOLD_ECO_ROUTE_LIMIT) \
	  TOP_NOTCH_KEEPOUT_UM=$(TOP_NOTCH_KEEPOUT_UM) TOP_NOTCH_KEEPOUT_LAYERS='$(TOP_NOTCH_KEEPOUT_LAYERS)' STAGE=5_4_hold $(OPENROAD_RUN) flow/top/hold_eco.tcl,5_4_hold)
	@cat $(TOP_DIR)/reports/5_4_hold_violations.txt

# Timing ECO on the hold ECO's route (flow/top/eco.tcl): threshold swaps
# alone, which change no wire, chosen on the route's extraction with each
# mode's SDC read after it, as the sign-off reads it. A round in shift mode
# comes first (hold), then one in the functional mode (setup, hold, slew),
# each on the database that the round before wrote.
# Setup is repaired to TOP_ECO_SETUP_MARGIN_PS at SS; hold to
# TOP_ECO_HOLD_SS_PS and TOP_ECO_HOLD_FF_PS, by swaps that keep
# TOP_ECO_HOLD_SETUP_KEEP_PS of setup through the swapped cell; slew to
# TOP_ECO_SLEW_PS, under the specification's 320 ps. In shift mode the target
# at SS is TOP_ECO_SHIFT_HOLD_SS_PS: the round loads no typical corner, and
# on A0 of runs/top_route_12.rst the sign-off read hold 2.3 ps worse at TT
# than at SS from reg_rst_n into u_reg_reset_sync/stage1 (-2.9 against
# -0.6 ps).
TOP_ECO_SETUP_MARGIN_PS := 5
TOP_ECO_HOLD_SETUP_KEEP_PS := 3
TOP_ECO_HOLD_SS_PS := 3
TOP_ECO_HOLD_FF_PS := 3
TOP_ECO_SHIFT_HOLD_SS_PS := 6
TOP_ECO_SLEW_PS := 310
# A lane clock driver swapped slower keeps the lane's clock pin within this
# slew at SS, the slowest corner the stage loads (the specification's
# clock-pin bound, 60 ps, is at TT; on A0 of runs/top_route_13.rst the lane
# clock pins read 27 to 31 ps at TT)
TOP_ECO_LANE_CLOCK_SLEW_PS := 60
# Paths into lane pins: setup margin at SS and hold targets, in ps. The
# lane's view gives each pin scalar checks, at sharp edges, and flat timing
# of A0 read the lanes' input registers up to 43 ps worse in setup at SS and
# 12 ps worse in hold at FF than the views at their pins
# (runs/top_route_14.rst).
TOP_ECO_LANE_SETUP_MARGIN_PS := 45
TOP_ECO_LANE_HOLD_SS_PS := 10
TOP_ECO_LANE_HOLD_FF_PS := 15
# the ports whose paths the shift round mends: those that the functional mode
# does not time for hold
TOP_ECO_SHIFT_FROM := reg_rst_n scan_in* scan_en
TOP_ECO_ENV = TOP_ECO_SETUP_MARGIN_PS=$(TOP_ECO_SETUP_MARGIN_PS) TOP_ECO_HOLD_SETUP_KEEP_PS=$(TOP_ECO_HOLD_SETUP_KEEP_PS) \
  TOP_ECO_HOLD_FF_PS=$(TOP_ECO_HOLD_FF_PS) TOP_ECO_SLEW_PS=$(TOP_ECO_SLEW_PS) TOP_ECO_LANE_CLOCK_SLEW_PS=$(TOP_ECO_LANE_CLOCK_SLEW_PS) \
  TOP_ECO_LANE_SETUP_MARGIN_PS=$(TOP_ECO_LANE_SETUP_MARGIN_PS) TOP_ECO_LANE_HOLD_SS_PS=$(TOP_ECO_LANE_HOLD_SS_PS) TOP_ECO_LANE_HOLD_FF_PS=$(TOP_ECO_LANE_HOLD_FF_PS)
$(TOP_DIR)/5_4_eco.stamp: $(TOP_DIR)/5_4_hold.odb flow/top/eco.tcl flow/scripts/eco.tcl flow/scripts/eco_apply.py flow/top/tree.tcl flow/top/load.tcl flow/scripts/wire_rc.tcl flow/top/report.tcl \
    constraints/hte_func.sdc constraints/hte_shift.sdc FORCE
	$(call stamp,$(REV) $(TOP_ECO_SETUP_MARGIN_PS) $(TOP_ECO_HOLD_SETUP_KEEP_PS) $(TOP_ECO_HOLD_SS_PS) $(TOP_ECO_HOLD_FF_PS) $(TOP_ECO_SHIFT_HOLD_SS_PS) $(TOP_ECO_SLEW_PS) $(TOP_ECO_LANE_CLOCK_SLEW_PS) \
	  $(TOP_ECO_LANE_SETUP_MARGIN_PS) $(TOP_ECO_LANE_HOLD_SS_PS) $(TOP_ECO_LANE_HOLD_FF_PS) $(TOP_ECO_SHIFT_FROM))

$(TOP_DIR)/5_4_eco.odb: $(TOP_DIR)/5_4_eco.stamp
	@$(call top_back_run,$(TOP_ECO_ENV) TOP_ECO_INPUT=5_4_hold.odb TOP_ECO_NAME=5_4_eco_shift TOP_SDC=constraints/hte_shift.sdc TOP_ECO_SETUP=0 TOP_ECO_FROM='$(TOP_ECO_SHIFT_FROM)' \
	  TOP_ECO_HOLD_SS_PS=$(TOP_ECO_SHIFT_HOLD_SS_PS) STAGE=5_4_eco_shift $(OPENROAD_RUN) flow/top/eco.tcl,5_4_eco_shift)
	@grep -v '^met:' $(TOP_DIR)/reports/5_4_eco_shift_round.txt
	@$(call top_run,$(PYTHON_ODB) flow/scripts/eco_apply.py $(TOP_DIR)/5_4_hold.odb $(TOP_DIR)/5_4_eco_shift_swaps.txt $(TOP_DIR)/5_4_eco_shift.odb,5_4_eco_shift_apply)
	@tail -1 $(TOP_DIR)/logs/5_4_eco_shift_apply.log
	@$(call top_back_run,$(TOP_ECO_ENV) TOP_ECO_INPUT=5_4_eco_shift.odb TOP_ECO_NAME=5_4_eco TOP_SDC=constraints/hte_func.sdc TOP_ECO_SETUP=1 TOP_ECO_FROM= \
	  TOP_ECO_HOLD_SS_PS=$(TOP_ECO_HOLD_SS_PS) STAGE=5_4_eco $(OPENROAD_RUN) flow/top/eco.tcl,5_4_eco)
	@grep -v '^met:' $(TOP_DIR)/reports/5_4_eco_round.txt
	@$(call top_run,$(PYTHON_ODB) flow/scripts/eco_apply.py $(TOP_DIR)/5_4_eco_shift.odb $(TOP_DIR)/5_4_eco_swaps.txt $@,5_4_eco_apply)
	@tail -1 $(TOP_DIR)/logs/5_4_eco_apply.log

# fill
$(TOP_DIR)/5_route.stamp: $(TOP_DIR)/5_4_eco.odb flow/top/route.tcl flow/top/tree.tcl flow/top/load.tcl flow/scripts/wire_rc.tcl flow/top/report.tcl FORCE
	$(call stamp,$(REV) $(TOP_FILL_CELLS))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.stamp
	@$(call top_back_run,TOP_FILL_CELLS='$(TOP_FILL_CELLS)' STAGE=5_route $(OPENROAD_RUN) flow/top/route.tcl,5_route)
	@cat $(TOP_DIR)/reports/5_route.txt

# final database, netlist and parasitics, then the GDS streamed by KLayout from
# the DEF, with the lanes' own GDS merged in
TOP_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_DIR)/6_final.stamp: $(TOP_DIR)/5_route.odb flow/top/final.tcl flow/top/tree.tcl flow/top/load.tcl flow/scripts/wire_rc.tcl \
    flow/top/report.tcl FORCE
	$(call stamp,$(REV))

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.stamp
	@$(call top_back_run,STAGE=6_final $(OPENROAD_RUN) flow/top/final.tcl,6_final)
	@cat $(TOP_DIR)/reports/6_final.txt
	@QT_QPA_PLATFORM=offscreen IMAGE_DB=$@ IMAGE_PNG=$(TOP_DIR)/reports/6_final.png \
	  $(OPENROAD) -no_init -no_splash -gui flow/lane/image.tcl > $(TOP_DIR)/logs/6_final_image.log 2>&1
	@test -s $(TOP_DIR)/reports/6_final.png

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb ;

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(LANE_DIR)/6_final.gds flow/scripts/stream.py flow/scripts/pins_to_drawing.py
	@GDS_ALLOW_EMPTY='fakeram_256x64' klayout -b -zz -rd design=hte -rd def=$< -rd out=$@ \
	  -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(TOP_LEFS) $(TOP_LANE_LEF)' \
	  -rd cells='$(TOP_GDS_CELLS) $(LANE_DIR)/6_final.gds' \
	  -r flow/scripts/stream.py > $(TOP_DIR)/logs/6_gds.log 2>&1 || { rm -f $@; tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1; }
	@klayout -b -zz -rd gds=$@ -rd design=hte -r flow/scripts/pins_to_drawing.py >> $(TOP_DIR)/logs/6_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1; }
	@tail -3 $(TOP_DIR)/logs/6_gds.log

# Bump feed points for the sign-off's drop analysis, read off the grid and
# written into signoff/, where they are committed. Run again when the grid
# changes.
TOP_POWER_TOML := signoff/$(if $(filter B0,$(REV)),hte_b0,hte)_power.toml

.PHONY: top-power-sources
top-power-sources: $(TOP_DIR)/3_pdn.odb flow/top/power_sources.py
	@$(call top_run,$(PYTHON_ODB) flow/top/power_sources.py $< --toml $(TOP_DIR)/power_sources.toml,power_sources)
	@{ echo "# Generated by flow/top/power_sources.py from $< (make top-power-sources REV=$(REV)): bumps of"; \
	  echo "# 30 um on a 60 um checkerboard, a point wherever an own-net M8 and M9 strap cross under a pad."; \
	  cat $(TOP_DIR)/power_sources.toml; } > $(TOP_POWER_TOML)
	@grep -c '"M9"' $(TOP_POWER_TOML)

# The static drop at TT, fed at the bumps and with each lane at the power of
# its own sign-off run, for design work ahead of a sign-off run.
TOP_LANE_REPORT ?= build/signoff/hte_lane/report.json

.PHONY: top-ir
top-ir: $(TOP_DIR)/6_final.odb flow/top/power.tcl flow/top/power_sources.py
	@mkdir -p $(TOP_DIR)/ir
	@$(call top_run,$(PYTHON_ODB) flow/top/power_sources.py $< --toml $(TOP_DIR)/ir/sources.toml --vsrc $(TOP_DIR)/ir,ir_sources)
	@$(call top_run,POWER_DIR=$(TOP_DIR)/ir POWER_INPUT=$< TOP_LIBS_TT='$(call asap7_libs,TT)' \
	  TOP_LANE_LIB_TT=$(LANE_DIR)/abstract/hte_lane_TT.lib LANE_REPORT=$(TOP_LANE_REPORT) \
	  $(OPENROAD_RUN) flow/top/power.tcl,ir)
	@grep -h "drop\|FAIL" $(TOP_DIR)/logs/ir.log | tail -4

# A global-route probe on a stage's database, to judge a placement or the
# layers' adjustment before the route stage. It writes no database.
PROBE_INPUT ?= 4_place.odb
PROBE_ADJUSTMENT ?= $(TOP_ROUTE_ADJUSTMENT)
PROBE_ROUNDS ?= 5
PROBE_NAME ?= probe

.PHONY: top-grt-probe
top-grt-probe:
	@mkdir -p $(TOP_DIR)/probes
	@$(TOP_ENV) TOP_ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) PROBE_INPUT=$(PROBE_INPUT) \
	  PROBE_ADJUSTMENT='$(PROBE_ADJUSTMENT)' PROBE_ROUNDS=$(PROBE_ROUNDS) PROBE_REPORT=$(TOP_DIR)/probes/$(PROBE_NAME).rpt \
	  $(OPENROAD_RUN) flow/top/grt_probe.tcl > $(TOP_DIR)/probes/$(PROBE_NAME).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/probes/$(PROBE_NAME).log; exit 1; }
	@grep -A12 "Final congestion report" $(TOP_DIR)/probes/$(PROBE_NAME).log | tail -12

# A script of one's own on a stage's database, with both corners loaded:
# make top-query QUERY=script.tcl QUERY_INPUT=5_cts.odb
QUERY_INPUT ?= 5_cts.odb
.PHONY: top-query
top-query:
	@$(TOP_BACK_ENV) STAGE_INPUT=$(QUERY_INPUT) $(OPENROAD_RUN) $(QUERY)

# Probe of the clock nets' sinks, spread and slew on a database of this
# folder (flow/top/clock_slew_probe.tcl); it writes only its report.
PROBE_DB ?= 5_cts.odb
.PHONY: top-clock-probe
top-clock-probe:
	@$(call top_back_run,PROBE_DB=$(PROBE_DB) PROBE_REPORT=$(TOP_DIR)/reports/clock_slew_probe_$(basename $(PROBE_DB)).txt \
	  $(OPENROAD_RUN) flow/top/clock_slew_probe.tcl,clock_slew_probe)
	@head -40 $(TOP_DIR)/reports/clock_slew_probe_$(basename $(PROBE_DB)).txt
