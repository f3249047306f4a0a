CHECKS_DIR := build/checks
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS_THREADS := 3
CHECKS_LANE_DIR ?= $(or $(LANE_DIR),build/hte_lane)
CHECKS_TOP_DIR ?= $(or $(TOP_DIR),build/hte)

# the newest database of each level, routed once it exists
CHECKS_LANE_DB ?= $(or $(wildcard $(CHECKS_LANE_DIR)/6_final.odb),$(CHECKS_LANE_DIR)/4_place.odb)
CHECKS_TOP_DB ?= $(or $(wildcard $(CHECKS_TOP_DIR)/6_final.odb),$(CHECKS_TOP_DIR)/4_place.odb)
CHECKS_LANE_START_DB ?= $(CHECKS_LANE_DIR)/3_pdn.odb
CHECKS_LANE_CHAINS ?= $(CHECKS_LANE_DIR)/reports/scan_chains.txt
CHECKS_TOP_CHAINS ?= $(CHECKS_TOP_DIR)/reports/scan_chains.txt
CHECKS_LANE_NETLIST := $(CHECKS_DIR)/hte_lane.v
CHECKS_TOP_NETLIST := $(CHECKS_DIR)/hte.v

# Parasitics: the sign-off runs' extraction of each level, required once both
# levels are routed (a missing file then fails the flat timing check), and
# left out before.
CHECKS_LANE_SPEF_SS ?= build/signoff/hte_lane/parasitics/SS.spef
CHECKS_LANE_SPEF_FF ?= build/signoff/hte_lane/parasitics/FF.spef
CHECKS_TOP_SPEF_SS ?= build/signoff/hte/parasitics/SS.spef
CHECKS_TOP_SPEF_FF ?= build/signoff/hte/parasitics/FF.spef
# the lane's views, as the sign-off reads them, for the register that the
# port budgets count from in flat timing
CHECKS_LANE_VIEWS ?= $(CHECKS_LANE_DIR)/abstract
CHECKS_ROUTED := $(and $(wildcard $(CHECKS_LANE_DIR)/6_final.odb),$(wildcard $(CHECKS_TOP_DIR)/6_final.odb))

CHECKS_ODB = $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -python
CHECKS_ENV = PYTHONPATH=scripts CHECKS_THREADS=$(CHECKS_THREADS) OPENROAD='$(OPENROAD)'
# openroad's own lines are dropped, and the check's exit code kept
checks_odb = $(CHECKS_ODB) $(1) 2>&1 | grep -v '^\[INFO'

CHECKS := check-scan-lane check-scan-top check-four-state check-register-bus check-slvt check-utilisation \
  check-channels check-cells check-flat-timing

.PHONY: checks check-faults check-netlists check-netlist-lane check-netlist-top check-scan-top-flat $(CHECKS)

# netlists of both levels, written again only when their database has changed
check-netlists: check-netlist-lane check-netlist-top

check-netlist-lane:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECKS_ENV) python3 scripts/netlist.py $(CHECKS_LANE_DB) $(CHECKS_LANE_NETLIST)

check-netlist-top:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECKS_ENV) python3 scripts/netlist.py $(CHECKS_TOP_DB) $(CHECKS_TOP_NETLIST)

checks:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for check in $(CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check > $(CHECKS_DIR)/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  figure=$$(grep -B1 -E ': (PASS|FAIL)$$' $(CHECKS_DIR)/$$check.log | head -1); \
	  printf '%-18s %s %4ss  %s\n' $$check $$verdict $$(( $$(date +%s) - start )) "$$figure"; \
	done; \
	exit $$status

# scan shift through every chain, lanes at their own level and through the top
check-scan-lane:
	$(CHECKS_ENV) python3 scripts/scan_check.py --level hte_lane --db $(CHECKS_LANE_DB) \
	  --netlist $(CHECKS_LANE_NETLIST) --chains $(CHECKS_LANE_CHAINS) --work $(CHECKS_DIR)/scan_lane

check-scan-top:
	$(CHECKS_ENV) python3 scripts/scan_check.py --level hte --db $(CHECKS_TOP_DB) \
	  --netlist $(CHECKS_TOP_NETLIST) --chains $(CHECKS_TOP_CHAINS) \
	  --lane-db $(CHECKS_LANE_DB) --lane-netlist $(CHECKS_LANE_NETLIST) --lane-chains $(CHECKS_LANE_CHAINS) \
	  --work $(CHECKS_DIR)/scan_top

# the same through the lanes' own netlists, slower
check-scan-top-flat:
	$(CHECKS_ENV) python3 scripts/scan_check.py --level hte --db $(CHECKS_TOP_DB) \
	  --netlist $(CHECKS_TOP_NETLIST) --chains $(CHECKS_TOP_CHAINS) --lane-model netlist \
	  --lane-db $(CHECKS_LANE_DB) --lane-netlist $(CHECKS_LANE_NETLIST) --lane-chains $(CHECKS_LANE_CHAINS) \
	  --work $(CHECKS_DIR)/scan_top_flat

# reset of both domains on the RTL, no control output unknown
check-four-state:
	python3 scripts/four_state_check.py --rtl rtl --work $(CHECKS_DIR)/four_state

# The bench's register run with the design's assertions on, among them the
# one that the register bus's multicycle path rests on (command_words_settled
# in the top). RTL from CHECKS_RTL, so that a fault can give a patched copy.
CHECKS_RTL ?= rtl
check_bench_rtl = $(sort $(wildcard $(1)/common/*.sv) $(wildcard $(1)/lane/*.sv) $(wildcard $(1)/top/*.sv))
check-register-bus:
	@mkdir -p $(CHECKS_DIR)/register_bus
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --Mdir $(CHECKS_DIR)/register_bus/obj --top-module hte_tb -o bench -j $(THREADS) \
	  tests/register_bus/icg_model.sv tb/models/fakeram_256x64.sv $(call check_bench_rtl,$(CHECKS_RTL)) tb/hte_tb.sv \
	  > $(CHECKS_DIR)/register_bus/build.log 2>&1 || { tail -5 $(CHECKS_DIR)/register_bus/build.log; echo "register bus: FAIL"; exit 1; }
	@$(CHECKS_DIR)/register_bus/obj/bench +test=registers +period_ns=0.833 > $(CHECKS_DIR)/register_bus/run.log 2>&1; \
	  status=$$?; grep -m3 -i 'assert\|error' $(CHECKS_DIR)/register_bus/run.log; \
	  if test $$status -eq 0 && grep -q '^BENCH PASS$$' $(CHECKS_DIR)/register_bus/run.log \
	    && ! grep -q -i 'BENCH FAIL\|assertion failed\|%Error' $(CHECKS_DIR)/register_bus/run.log; then echo "register bus: PASS"; \
	  else echo "register bus: FAIL"; exit 1; fi

check-slvt:
	@$(call checks_odb,scripts/check_slvt.py hte_lane=$(CHECKS_LANE_DB) hte=$(CHECKS_TOP_DB))

check-utilisation:
	@$(call checks_odb,scripts/check_utilisation.py $(CHECKS_LANE_START_DB) --target 46 --tolerance 0.5)

check-channels:
	@$(call checks_odb,scripts/check_channels.py $(CHECKS_TOP_DB) --lanes 8 --lane-db $(CHECKS_LANE_DB) --max-um 12)

# LANES follows from the cells as placed (the plan's rule); the routed counts
# are printed beside them
CHECKS_LANE_PLACED_DB ?= $(CHECKS_LANE_DIR)/4_place.odb
CHECKS_TOP_PLACED_DB ?= $(CHECKS_TOP_DIR)/4_place.odb
check-cells:
	@$(call checks_odb,scripts/check_cells.py --lane $(CHECKS_LANE_PLACED_DB) --top $(CHECKS_TOP_DB) \
	  --top-placed $(CHECKS_TOP_PLACED_DB) --lane-final $(CHECKS_LANE_DB) --target 233000)

check-flat-timing:
	$(CHECKS_ENV) python3 scripts/flat_timing.py --top-db $(CHECKS_TOP_DB) --top-netlist $(CHECKS_TOP_NETLIST) \
	  --lane-db $(CHECKS_LANE_DB) --lane-netlist $(CHECKS_LANE_NETLIST) \
	  --mode func=constraints/hte_func.sdc --mode shift=constraints/hte_shift.sdc \
	  --libs-ss '$(call asap7_libs,SS) $(ASAP7_LIB_DIR)/fakeram_256x64.lib' \
	  --libs-ff '$(call asap7_libs,FF) $(ASAP7_LIB_DIR)/fakeram_256x64.lib' \
	  --lane-lib-ss $(CHECKS_LANE_VIEWS)/hte_lane_SS.lib --lane-lib-ff $(CHECKS_LANE_VIEWS)/hte_lane_FF.lib \
	  $(if $(CHECKS_ROUTED),--require-spef) \
	  --spef lane:ss=$(CHECKS_LANE_SPEF_SS) --spef lane:ff=$(CHECKS_LANE_SPEF_FF) \
	  --spef top:ss=$(CHECKS_TOP_SPEF_SS) --spef top:ff=$(CHECKS_TOP_SPEF_FF) \
	  --threads $(CHECKS_THREADS) --work $(CHECKS_DIR)/flat_timing

# Each check once more on a bad input planted under build/checks/faults, where
# it must fail. The input is written afresh on every run.
CHECKS_FAULTS := $(CHECKS_DIR)/faults
CHECKS_FAULT_CASES := fault-scan fault-four-state fault-register-bus-command fault-register-bus-answer fault-slvt fault-utilisation fault-channels fault-cells fault-flat-timing

.PHONY: $(CHECKS_FAULT_CASES)

check-faults:
	@mkdir -p $(CHECKS_FAULTS)
	@status=0; \
	for fault in $(CHECKS_FAULT_CASES); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$fault > $(CHECKS_FAULTS)/$$fault.log 2>&1; then verdict="NOT CAUGHT"; status=1; \
	  elif grep -q ': FAIL$$' $(CHECKS_FAULTS)/$$fault.log; then verdict=caught; \
	  else verdict="NOT CAUGHT (no verdict)"; status=1; fi; \
	  reason=$$(grep -B1 -E ': FAIL$$' $(CHECKS_FAULTS)/$$fault.log | head -1); \
	  printf '%-18s %s %4ss  %s\n' $$fault "$$verdict" $$(( $$(date +%s) - start )) "$$reason"; \
	done; \
	exit $$status

fault-scan: check-netlist-lane
	python3 scripts/break_chain.py $(CHECKS_LANE_NETLIST) $(CHECKS_FAULTS)/hte_lane_broken.v > $(CHECKS_FAULTS)/plant_scan.log
	$(CHECKS_ENV) python3 scripts/scan_check.py --level hte_lane --netlist $(CHECKS_FAULTS)/hte_lane_broken.v \
	  --chains $(CHECKS_LANE_CHAINS) --work $(CHECKS_FAULTS)/scan

fault-four-state:
	rm -rf $(CHECKS_FAULTS)/rtl && cp -r rtl $(CHECKS_FAULTS)/rtl
	patch -s -p1 -d $(CHECKS_FAULTS) < tests/four_state/no_count_reset.patch
	python3 scripts/four_state_check.py --rtl $(CHECKS_FAULTS)/rtl --work $(CHECKS_FAULTS)/four_state

# each of the register bus's assertions, on a design that breaks it
fault-register-bus-command fault-register-bus-answer: fault-register-bus-%:
	rm -rf $(CHECKS_FAULTS)/bus_$* && mkdir -p $(CHECKS_FAULTS)/bus_$* && cp -r rtl $(CHECKS_FAULTS)/bus_$*/rtl
	patch -s -p1 -d $(CHECKS_FAULTS)/bus_$* < tests/register_bus/$(if $(filter command,$*),early_request,unheld_read_data).patch
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-register-bus CHECKS_RTL=$(CHECKS_FAULTS)/bus_$*/rtl \
	  CHECKS_DIR=$(CHECKS_FAULTS)/bus_$*

fault-slvt: check-netlist-lane
	sed -E 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECKS_LANE_NETLIST) > $(CHECKS_FAULTS)/hte_lane_slvt.v
	! cmp -s $(CHECKS_LANE_NETLIST) $(CHECKS_FAULTS)/hte_lane_slvt.v
	@$(call checks_odb,scripts/check_slvt.py hte_lane=$(CHECKS_FAULTS)/hte_lane_slvt.v)

fault-utilisation:
	$(CHECKS_ODB) scripts/fault_database.py $(CHECKS_LANE_START_DB) $(CHECKS_FAULTS)/lane_thin.odb --remove-every 8 \
	  > $(CHECKS_FAULTS)/plant_utilisation.log
	@$(call checks_odb,scripts/check_utilisation.py $(CHECKS_FAULTS)/lane_thin.odb --target 46 --tolerance 0.5)

fault-channels:
	$(CHECKS_ODB) scripts/fault_database.py $(CHECKS_TOP_DB) $(CHECKS_FAULTS)/top_wide.odb --move u_lane7 5 \
	  > $(CHECKS_FAULTS)/plant_channels.log
	@$(call checks_odb,scripts/check_channels.py $(CHECKS_FAULTS)/top_wide.odb --lanes 8 --max-um 12)

fault-cells:
	$(CHECKS_ODB) scripts/fault_database.py $(CHECKS_TOP_DB) $(CHECKS_FAULTS)/top_seven.odb --remove u_lane7 \
	  > $(CHECKS_FAULTS)/plant_cells.log
	@$(call checks_odb,scripts/check_cells.py --lane $(CHECKS_LANE_PLACED_DB) --top $(CHECKS_FAULTS)/top_seven.odb \
	  --top-placed $(CHECKS_TOP_PLACED_DB) --target 233000)

fault-flat-timing:
	sed -E 's/^(create_clock -name clk -period) 833 /\1 500 /' constraints/hte_func.sdc > $(CHECKS_FAULTS)/hte_func_500.sdc
	grep -q 'period 500 ' $(CHECKS_FAULTS)/hte_func_500.sdc
	$(CHECKS_ENV) python3 scripts/flat_timing.py --top-db $(CHECKS_TOP_DB) --top-netlist $(CHECKS_TOP_NETLIST) \
	  --lane-db $(CHECKS_LANE_DB) --lane-netlist $(CHECKS_LANE_NETLIST) --mode func=$(CHECKS_FAULTS)/hte_func_500.sdc \
	  --libs-ss '$(call asap7_libs,SS) $(ASAP7_LIB_DIR)/fakeram_256x64.lib' \
	  --libs-ff '$(call asap7_libs,FF) $(ASAP7_LIB_DIR)/fakeram_256x64.lib' \
	  --lane-lib-ss $(CHECKS_LANE_VIEWS)/hte_lane_SS.lib --lane-lib-ff $(CHECKS_LANE_VIEWS)/hte_lane_FF.lib \
	  --threads $(CHECKS_THREADS) --work $(CHECKS_FAULTS)/flat_timing
