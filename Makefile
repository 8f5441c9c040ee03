DESIGN := argus_pdc
# Thread counts are pinned: the placer and the router give the same result
# again only at the same count. Detailed routing gets more threads than the
# other stages, since it is most of the run.
THREADS ?= 8
ROUTE_THREADS ?= 12
SHELL := bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

RTL := $(sort $(wildcard rtl/*.v))
SDC := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc

# Each stage depends only on its own part of flow/settings.tcl, so that a
# change reruns the flow from the stage that it belongs to.
sections_synth := libraries synthesis
sections_floorplan := libraries floorplan
sections_pdn := libraries power_grid
sections_scan := libraries scan
sections_global_place := libraries placement
sections_place := libraries placement
sections_chains := libraries scan placement
sections_cts := libraries placement clock_tree routing
sections_global_route := libraries placement clock_tree routing
sections_route := libraries placement routing
sections_repair := libraries scan placement clock_tree routing
sections_balance := libraries balance
sections_final := libraries routing

empty :=
space := $(empty) $(empty)

build/settings/%.tcl: flow/settings.tcl
	@mkdir -p $(@D)
	@awk -v wanted='|$(subst $(space),|,$(sections_$*))|' \
		'/^# (libraries|synthesis|floorplan|power grid|scan|placement|clock tree|routing|balance|views)$$/ { section = substr($$0, 3); gsub(" ", "_", section) } \
		index(wanted, "|" section "|")' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: all ci pin-order hold-buffers synth floorplan pdn scan global_place place chains cts global_route route repair balance final gds congestion outline image check-floorplan check-floorplan-faults check-layout scan-sim scan-sim-faults xcheck xcheck-faults bench-faults views check-clocks check-clocks-faults signoff clean
.DELETE_ON_ERROR:
.PRECIOUS: build/settings/%.tcl

all: place

ci:
	THREADS=$(THREADS) bash scripts/ci.sh

-include model/murphi/model.mk

# synthesis
synth: build/synth/$(DESIGN).v
build/synth/$(DESIGN).v: $(RTL) design.json flow/synth.tcl build/settings/synth.tcl
	@mkdir -p $(@D)
	@start=$$SECONDS; \
	yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }; \
	echo "synth $$((SECONDS - start)) s" > $(@D)/runtime.txt; cat $(@D)/runtime.txt

# The outline is sized once from the synthesized netlist; its numbers are then
# typed into flow/settings.tcl, where they stay fixed.
outline: build/synth/$(DESIGN).v scripts/outline.tcl
	openroad -no_init -exit scripts/outline.tcl 2>&1 | grep -v '^\[WARNING ORD-2011\]'

# one OpenROAD session and one database for each stage
floorplan: build/floorplan/$(DESIGN).odb
pdn: build/pdn/$(DESIGN).odb
scan: build/scan/$(DESIGN).odb
global_place: build/global_place/$(DESIGN).odb
place: build/place/$(DESIGN).odb
chains: build/chains/$(DESIGN).odb
cts: build/cts/$(DESIGN).odb
global_route: build/global_route/$(DESIGN).odb
route: build/route/$(DESIGN).odb
repair: build/repair/$(DESIGN).odb
balance: build/balance/$(DESIGN).odb
final: build/final/$(DESIGN).odb

build/floorplan/$(DESIGN).odb: build/synth/$(DESIGN).v
build/pdn/$(DESIGN).odb: build/floorplan/$(DESIGN).odb
build/scan/$(DESIGN).odb: build/pdn/$(DESIGN).odb
build/global_place/$(DESIGN).odb: build/scan/$(DESIGN).odb
build/place/$(DESIGN).odb: build/global_place/$(DESIGN).odb
build/chains/$(DESIGN).odb: build/place/$(DESIGN).odb
build/cts/$(DESIGN).odb: build/chains/$(DESIGN).odb flow/clock_trunks.tcl flow/clock_split.tcl flow/clock_nets.tcl
build/global_route/$(DESIGN).odb: build/cts/$(DESIGN).odb
build/route/$(DESIGN).odb: build/global_route/$(DESIGN).odb
build/repair/$(DESIGN).odb: build/route/$(DESIGN).odb flow/flavors.tcl flow/clock_nets.tcl
build/balance/$(DESIGN).odb: build/repair/$(DESIGN).odb
build/final/$(DESIGN).odb: build/balance/$(DESIGN).odb

build/%/$(DESIGN).odb: flow/%.tcl build/settings/%.tcl flow/session.tcl $(SDC)
	@mkdir -p $(@D)
	@start=$$SECONDS; \
	THREADS=$(if $(filter route repair,$*),$(ROUTE_THREADS),$(THREADS)) openroad -no_init -exit $< > $(@D)/$*.log 2>&1 || { tail -n 30 $(@D)/$*.log; exit 1; }; \
	echo "$* $$((SECONDS - start)) s" > $(@D)/runtime.txt; cat $(@D)/runtime.txt

# The routed DEF is streamed with the cells' layouts.
gds: build/final/$(DESIGN).gds
build/final/$(DESIGN).gds: build/final/$(DESIGN).odb flow/gds.tcl
	tclsh flow/gds.tcl > build/final/gds.log 2>&1 || { tail -n 20 build/final/gds.log; exit 1; }

# hold buffers of the final database by the pin that they delay
hold-buffers: | build/final/$(DESIGN).odb
	openroad -no_init -exit scripts/hold_buffers.tcl 2>&1 | sed -n '/hold buffers in/,$$p'

# The pin order that integration builds to is committed; this copies the
# floorplan's after a change of the pin plan.
pin-order: build/floorplan/$(DESIGN).odb
	cp build/floorplan/pin_order.txt doc/$(DESIGN).pin_order.txt

# The congestion map of the global route, read at the inside corner.
congestion: | build/global_route/$(DESIGN).odb
	THREADS=$(THREADS) openroad -no_init -gui scripts/congestion.tcl 2>&1 | tee build/global_route/congestion.log | grep -E '^(inside corner|lower leg|west leg above it):'

# The picture needs Qt, which runs headless on its offscreen platform.
image: build/final/$(DESIGN).png
build/final/$(DESIGN).png: build/final/$(DESIGN).odb scripts/layout_image.tcl
	openroad -no_init -exit scripts/layout_image.tcl > build/final/image.log 2>&1 || { tail -n 20 build/final/image.log; exit 1; }

# the floorplan and scan targets, on the placed and stitched databases
check-floorplan: | build/place/$(DESIGN).odb build/scan/$(DESIGN).odb build/chains/$(DESIGN).odb
	openroad -no_init -exit scripts/check_floorplan.tcl

# the same targets on a final database, routed wires and chains included
CHECK_LAYOUT_DB ?= build/final/$(DESIGN).odb
check-layout: | $(CHECK_LAYOUT_DB) build/scan/$(DESIGN).odb
	LAYOUT_DB=$(CHECK_LAYOUT_DB) openroad -no_init -exit scripts/check_floorplan.tcl

# Each case breaks a copy of the placed database in one way, and the check
# must fail on it.
check-floorplan-faults: | build/place/$(DESIGN).odb build/scan/$(DESIGN).odb build/chains/$(DESIGN).odb
	@for fault in tests/cases/floorplan/*.tcl; do \
		name=$$(basename $$fault .tcl); \
		mkdir -p build/faults/$$name; \
		rm -f build/faults/$$name/status; \
		{ FAULT=$$fault openroad -no_init -exit scripts/check_floorplan.tcl > build/faults/$$name/check.log 2>&1; \
			echo $$? > build/faults/$$name/status; } & \
	done; \
	wait; \
	failed=0; \
	for fault in tests/cases/floorplan/*.tcl; do \
		name=$$(basename $$fault .tcl); \
		if [ "$$(cat build/faults/$$name/status)" != 0 ] && grep -q '^FAIL' build/faults/$$name/check.log; then \
			echo "$$name: check failed as it must"; grep '^FAIL' build/faults/$$name/check.log; \
		else \
			echo "$$name: check passed a broken floorplan"; failed=1; \
		fi; \
	done; \
	exit $$failed

# scan shift through every chain of the stitched netlist, with the kit's cell
# models renamed for each threshold voltage
cell_models := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SIM_DB ?= $(firstword $(wildcard build/final/$(DESIGN).odb) build/chains/$(DESIGN).odb)
SCAN_SIM_CHAINS ?= build/chains/chains.txt

# The kit's models have no delay. A flip-flop whose clock passes more buffers
# than its neighbour's would then take the neighbour's new value in the same
# edge, so every flip-flop output gets 10 ps.
define scan_sim_run
mkdir -p $(1); \
rm -f $(1)/scan.log; \
start=$$SECONDS; \
SCAN_SIM_DB=$(SCAN_SIM_DB) SCAN_SIM_NETLIST=$(1)/$(DESIGN).v FAULT=$(2) \
	openroad -no_init -exit scripts/scan_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -n 20 $(1)/netlist.log; exit 1; }; \
for vt in R L SL; do \
	cat $(cell_models)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v $(cell_models)/empty.v | \
	sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*altos_dff\) (/\1 #0.01 (/' > $(1)/cells_$$vt.v; \
done; \
iverilog -g2012 -o $(1)/scan.vvp -s scan_shift_tb tb/scan_shift_tb.sv $(1)/$(DESIGN).v \
	$(1)/cells_*.v tb/macros/*.v > $(1)/compile.log 2>&1 || { grep -v 'sorry: ifnone' $(1)/compile.log | tail -n 20; exit 1; }; \
timeout 1800 vvp -n $(1)/scan.vvp +chains=$(SCAN_SIM_CHAINS) > $(1)/scan.log; \
echo "scan-sim $$((SECONDS - start)) s" >> $(1)/scan.log; \
grep -qx 'SCAN PASS' $(1)/scan.log
endef

SCAN_SIM_DIR ?= build/scan_sim

scan-sim: | $(SCAN_SIM_DB)
	@$(call scan_sim_run,$(SCAN_SIM_DIR),) && status=0 || status=1; \
	cat $(SCAN_SIM_DIR)/scan.log; exit $$status

# Each case breaks one chain in a copy of the stitched netlist, and the
# simulation must fail on it.
scan-sim-faults: | $(SCAN_SIM_DB)
	@failed=0; \
	for fault in tests/cases/scan_sim/*.tcl; do \
		name=$$(basename $$fault .tcl); \
		if ( $(call scan_sim_run,build/faults/scan_sim/$$name,$$fault) ); then \
			echo "$$name: simulation passed a broken chain"; failed=1; \
		elif grep -q '^SCAN FAIL' build/faults/scan_sim/$$name/scan.log; then \
			echo "$$name: simulation failed as it must"; grep '^FAIL\|^SCAN FAIL' build/faults/scan_sim/$$name/scan.log; \
		else \
			echo "$$name: simulation did not run"; failed=1; \
		fi; \
	done; \
	exit $$failed

# four-state simulation of the RTL from reset
XCHECK_RTL ?= $(RTL)
XCHECK_TB ?= tb/argus_pdc_xcheck_tb.sv
XCHECK_DIR ?= build/xcheck

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@iverilog -g2012 -o $(XCHECK_DIR)/xcheck.vvp -s argus_pdc_xcheck_tb $(XCHECK_TB) $(XCHECK_RTL) tb/macros/*.v \
		$(cell_models)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(XCHECK_DIR)/compile.log 2>&1 || { grep -v 'sorry: ifnone' $(XCHECK_DIR)/compile.log | tail -n 20; exit 1; }
	@timeout 600 vvp -n $(XCHECK_DIR)/xcheck.vvp | tee $(XCHECK_DIR)/xcheck.log; grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# Each patch takes one reset out of a copy of the RTL, and the check must
# fail on it.
xcheck-faults:
	@failed=0; \
	for fault in tests/cases/xcheck/*.patch; do \
		name=$$(basename $$fault .patch); \
		rm -rf build/faults/xcheck/$$name; \
		mkdir -p build/faults/xcheck/$$name; \
		cp -r rtl build/faults/xcheck/$$name/rtl; \
		patch -s -p1 -d build/faults/xcheck/$$name < $$fault || { echo "$$name: patch does not apply"; failed=1; continue; }; \
		$(MAKE) --no-print-directory xcheck XCHECK_RTL="$$(echo build/faults/xcheck/$$name/rtl/*.v)" XCHECK_DIR=build/faults/xcheck/$$name > build/faults/xcheck/$$name/check.log 2>&1; \
		if [ $$? -ne 0 ] && grep -q '^XCHECK FAIL' build/faults/xcheck/$$name/check.log; then \
			echo "$$name: check failed as it must"; grep '^FAIL' build/faults/xcheck/$$name/check.log; \
		else \
			echo "$$name: check passed a broken reset"; failed=1; \
		fi; \
	done; \
	exit $$failed

# Each patch breaks a copy of the RTL or gives a copy of the testbench a wrong
# expectation, and the run named for it in tests/cases/README.rst must fail.
bench-faults:
	@failed=0; \
	for fault in tests/cases/bench/*.patch; do \
		name=$$(basename $$fault .patch); \
		dir=build/faults/bench/$$name; \
		rm -rf $$dir; \
		mkdir -p $$dir; \
		cp -r rtl tb $$dir/; \
		patch -s -p1 -d $$dir < $$fault || { echo "$$name: patch does not apply"; failed=1; continue; }; \
		run=$$(awk -v name=$$name '$$1 == name { print $$2 }' tests/cases/README.rst); \
		plusargs=$$(python3 -c 'import json, sys; d = json.load(open("design.json")); [p] = [p for p in d["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[1]]; print(p, "+period_ns=%g" % d["clocks"][0]["period_ns"])' "$$run") || { echo "$$name: no run '$$run' in design.json"; failed=1; continue; }; \
		verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) -MAKEFLAGS OPT_FAST=-O0 \
			--top-module argus_pdc_tb -Mdir $$dir/obj -o bench $$dir/tb/argus_pdc_tb.sv $$dir/rtl/*.v tb/macros/*.v \
			$(cell_models)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $$dir/build.log 2>&1 || { echo "$$name: bench does not build"; failed=1; continue; }; \
		timeout 600 $$dir/obj/bench $$plusargs > $$dir/bench.log 2>&1; \
		if grep -q '^BENCH FAIL' $$dir/bench.log; then \
			echo "$$name: $$run failed as it must"; grep '^error' $$dir/bench.log | head -n 3; \
		else \
			echo "$$name: $$run did not fail"; failed=1; \
		fi; \
	done; \
	exit $$failed

# hand-off views of A0 (build/views) and B0 (build/b0/views), each from its
# level's final database, with each mode's SDC and each corner's Liberty and
# power report in a session of its own
view_files = $(addprefix $(1)/$(DESIGN),.gds .lef .v .lvs.v .pin_order.txt _slow.spef _typical.spef _fast.spef \
	.func.sdc .shift.sdc _slow.lib _typical.lib _fast.lib _slow.power.rpt _typical.power.rpt _fast.power.rpt)

# $(1) is the views folder, $(2) the level's final folder
define views_rules
$(1)/$(DESIGN).gds: $(2)/$(DESIGN).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(1)/$(DESIGN),.lef .v .lvs.v .pin_order.txt _slow.spef _typical.spef _fast.spef) &: $(2)/$(DESIGN).odb flow/views.tcl flow/session.tcl
	@mkdir -p $$(@D)
	VIEWS_DATABASE=$(2)/$(DESIGN).odb VIEWS_OUT=$(1) THREADS=$$(THREADS) \
		openroad -no_init -exit flow/views.tcl > $(1)/views.log 2>&1 || { tail -n 30 $(1)/views.log; exit 1; }

$(1)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc $(1)/$(DESIGN)_slow.spef flow/views_sdc.tcl
	VIEWS_DATABASE=$(2)/$(DESIGN).odb VIEWS_OUT=$(1) MODE=$$* THREADS=$$(THREADS) \
		openroad -no_init -exit flow/views_sdc.tcl > $(1)/sdc_$$*.log 2>&1 || { tail -n 30 $(1)/sdc_$$*.log; exit 1; }

$(1)/$(DESIGN)_%.lib: $(1)/$(DESIGN)_%.spef constraints/$(DESIGN).func.sdc flow/views_liberty.tcl flow/views_corner.tcl
	VIEWS_DATABASE=$(2)/$(DESIGN).odb VIEWS_OUT=$(1) CORNER=$$* THREADS=$$(THREADS) \
		openroad -no_init -exit flow/views_liberty.tcl > $(1)/liberty_$$*.log 2>&1 || { tail -n 30 $(1)/liberty_$$*.log; exit 1; }

$(1)/$(DESIGN)_%.power.rpt: $(1)/$(DESIGN)_%.spef constraints/$(DESIGN).func.sdc flow/views_power.tcl flow/views_corner.tcl
	VIEWS_DATABASE=$(2)/$(DESIGN).odb VIEWS_OUT=$(1) CORNER=$$* THREADS=$$(THREADS) \
		openroad -no_init -exit flow/views_power.tcl > $(1)/power_$$*.log 2>&1 || { tail -n 30 $(1)/power_$$*.log; exit 1; }
endef

$(eval $(call views_rules,build/views,build/final))
$(eval $(call views_rules,build/b0/views,build/b0/final))
.PHONY: views-a0 views-b0
views-a0: $(call view_files,build/views)
views-b0: $(call view_files,build/b0/views)
views: views-a0 views-b0

# clock trees after clock-tree synthesis, one corner a session: the slow and
# fast corners that the flow times, and the typical one for the clock-path
# slew limit, which holds at every corner
CLOCKS_DATABASE ?= build/final/$(DESIGN).odb
CLOCKS_DIR ?= build/clocks
check-clocks: | $(CLOCKS_DATABASE)
	@mkdir -p $(CLOCKS_DIR); \
	failed=0; \
	for corner in slow typical fast; do \
		DATABASE=$(CLOCKS_DATABASE) CORNER=$$corner OUT=$(CLOCKS_DIR) THREADS=$(THREADS) openroad -no_init -exit scripts/check_clocks.tcl > $(CLOCKS_DIR)/$$corner.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL) ' $(CLOCKS_DIR)/$$corner.log || { tail -n 20 $(CLOCKS_DIR)/$$corner.log; failed=1; }; \
	done; \
	exit $$failed

# Each case breaks the clock trees of a copy of the database, and the check
# must fail on it.
check-clocks-faults: | $(CLOCKS_DATABASE)
	@failed=0; \
	for fault in tests/cases/clocks/*.tcl; do \
		name=$$(basename $$fault .tcl); \
		mkdir -p build/faults/clocks_$$name; \
		FAULT=$$fault DATABASE=$(CLOCKS_DATABASE) CORNER=slow OUT=build/faults/clocks_$$name THREADS=$(THREADS) \
			openroad -no_init -exit scripts/check_clocks.tcl > build/faults/clocks_$$name/check.log 2>&1; \
		if [ $$? -ne 0 ] && grep -q '^FAIL' build/faults/clocks_$$name/check.log; then \
			echo "$$name: check failed as it must"; grep '^FAIL' build/faults/clocks_$$name/check.log; \
		else \
			echo "$$name: check passed broken clock trees"; failed=1; \
		fi; \
	done; \
	exit $$failed

# The whole sign-off: every stage to the GDS of A0, then ECO 2 on it and ECO 1
# on that, with the sign-off command and the project's own checks at each
# level. It takes hours, so it runs outside CI. The steps run one after the
# other: a sign-off run peaks near 18 GB and an ECO stage's detailed routing
# near 35 GB, and the two side by side ran out of the machine's 47 GB in run
# 15. Each sign-off's
# output goes to build/logs/signoff-LEVEL.log; a level whose layout fails is
# not signed off, nor is any level above it.
.PHONY: signoff-a0 signoff-eco2 signoff-b0
signoff:
	@mkdir -p build/logs; rm -f build/logs/signoff-*.rc; \
	level_signoff() { $(MAKE) --no-print-directory signoff-$$1 > build/logs/signoff-$$1.log 2>&1; echo $$? > build/logs/signoff-$$1.rc; }; \
	below=ok; \
	for level in a0 eco2 b0; do \
		if [ $$below = ok ]; then \
			$(MAKE) --no-print-directory $$(if [ $$level = a0 ]; then echo build/final/$(DESIGN).gds; else echo build/$$level/final/$(DESIGN).gds; fi) || below=failed; \
		fi; \
		wait; \
		if [ $$below = ok ]; then level_signoff $$level; else echo "$$level: no layout, not signed off" > build/logs/signoff-$$level.log; echo 1 > build/logs/signoff-$$level.rc; fi; \
	done; \
	wait; \
	failed=0; \
	for level in a0 eco2 b0; do \
		echo "== signoff-$$level (build/logs/signoff-$$level.log)"; \
		grep -E '^SIGNOFF |PASS$$|FAIL|no layout' build/logs/signoff-$$level.log | tail -n 8; \
		[ "$$(cat build/logs/signoff-$$level.rc)" = 0 ] || failed=1; \
	done; \
	exit $$failed

signoff-a0: build/final/$(DESIGN).gds
	@failed=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || failed=1; \
	python3 scripts/mutants_open.py build/signoff/$(DESIGN)/report.json || failed=1; \
	for check in check-layout check-clocks scan-sim xcheck; do \
		$(MAKE) --no-print-directory $$check THREADS=$(THREADS) || failed=1; \
	done; \
	exit $$failed

# An ECO level's own checks are the floorplan, scan and SLVT targets and the
# clock trees on its final database, the scan shift of its netlist and
# chains and the four-state check of its patched RTL.
define level_signoff
signoff-$(1): build/$(1)/final/$(DESIGN).gds
	@failed=0; \
	signoff run signoff/$(DESIGN)_$(1).toml $$(SIGNOFF_ARGS) || failed=1; \
	python3 scripts/mutants_open.py build/signoff/$(DESIGN)_$(1)/report.json || failed=1; \
	$$(MAKE) --no-print-directory check-layout CHECK_LAYOUT_DB=build/$(1)/final/$(DESIGN).odb || failed=1; \
	$$(MAKE) --no-print-directory check-clocks THREADS=$$(THREADS) CLOCKS_DATABASE=build/$(1)/final/$(DESIGN).odb \
		CLOCKS_DIR=build/$(1)/clocks || failed=1; \
	$$(MAKE) --no-print-directory scan-sim THREADS=$$(THREADS) SCAN_SIM_DB=build/$(1)/final/$(DESIGN).odb \
		SCAN_SIM_CHAINS=build/$(1)/final/chains.txt SCAN_SIM_DIR=build/$(1)/scan_sim || failed=1; \
	$$(MAKE) --no-print-directory xcheck XCHECK_RTL="$$$$(echo build/$(1)/src/rtl/*.v)" \
		XCHECK_TB=build/$(1)/src/tb/argus_pdc_xcheck_tb.sv XCHECK_DIR=build/$(1)/xcheck || failed=1; \
	exit $$$$failed
endef

clean:
	rm -rf build/synth build/floorplan build/pdn build/scan build/global_place build/place build/chains build/cts build/global_route build/route build/repair build/balance build/final build/views build/clocks build/faults build/scan_sim build/xcheck

# ECO sources
# Each level is a copy of the level below it (the checkout for eco2) with
# eco/LEVEL.patch applied. The copy's design.json names the copy's RTL, bench
# and model, since sign-off reads paths from the project root.
eco_checkout_sources := design.json $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*')
eco_rebase = python3 -c 'import json, re, sys; path, root = sys.argv[1:]; d = json.load(open(path)); move = lambda p: root + re.sub("^build/[^/]+/src/", "", p); d["files"] = [move(p) for p in d["files"]]; d["bench"]["files"] = [move(p) for p in d["bench"]["files"]]; d["model"] = move(d["model"]); open(path, "w").write(json.dumps(d, indent=2) + "\n")'

# $(1) is the level, $(2) the level below it or "checkout"
define eco_source
.PHONY: $(1)-source
$(1)-source: build/$(1)/src/.patched
build/$(1)/src/.patched: eco/$(1).patch $(if $(filter checkout,$(2)),$(eco_checkout_sources),build/$(2)/src/.patched)
	@rm -rf build/$(1)/src
	@mkdir -p build/$(1)/src
	cp -r $(addprefix $(if $(filter checkout,$(2)),,build/$(2)/src/),rtl tb model tests design.json) build/$(1)/src/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d build/$(1)/src < eco/$(1).patch
	$(eco_rebase) build/$(1)/src/design.json build/$(1)/src/
	@touch $$@
endef

$(eval $(call eco_source,eco2,checkout))
$(eval $(call eco_source,b0,eco2))

# ECO layout
# Each level's patched RTL is synthesized in a folder of links, so that
# flow/synth.tcl runs unchanged, and flow/eco.tcl copies the changed logic
# into the level below's final database.
eco_levels := eco2 b0
eco_start_eco2 := build/final/$(DESIGN).odb
eco_chains_eco2 := build/chains/chains.txt
eco_start_b0 := build/eco2/final/$(DESIGN).odb
eco_chains_b0 := build/eco2/final/chains.txt
eco_synth := $(foreach level,$(eco_levels),build/$(level)/synth/$(DESIGN).v)
eco_routed := $(foreach level,$(eco_levels),build/$(level)/final/unextracted.odb)
eco_final := $(foreach level,$(eco_levels),build/$(level)/final/$(DESIGN).odb)
eco_gds := $(foreach level,$(eco_levels),build/$(level)/final/$(DESIGN).gds)

.PHONY: $(eco_levels)
eco2: build/eco2/final/$(DESIGN).gds
b0: build/b0/final/$(DESIGN).gds

build/eco2/synth/$(DESIGN).v: build/eco2/src/.patched
build/b0/synth/$(DESIGN).v: build/b0/src/.patched
build/eco2/final/unextracted.odb: build/final/$(DESIGN).odb build/chains/$(DESIGN).odb
build/b0/final/unextracted.odb: build/eco2/final/$(DESIGN).odb eco/b0.renames

$(eco_synth): build/%/synth/$(DESIGN).v: flow/synth.tcl build/settings/synth.tcl
	@rm -rf build/$*/synth_run
	@mkdir -p build/$*/synth_run/build/$* $(@D)
	@ln -s $(CURDIR)/flow build/$*/synth_run/flow
	@ln -s $(CURDIR)/build/$*/src/design.json build/$*/synth_run/design.json
	@ln -s $(CURDIR)/build/$*/src build/$*/synth_run/build/$*/src
	@ln -s $(CURDIR)/$(@D) build/$*/synth_run/build/synth
	@start=$$SECONDS; \
	(cd build/$*/synth_run && yosys -c flow/synth.tcl) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }; \
	echo "$* synth $$((SECONDS - start)) s" > $(@D)/runtime.txt; cat $(@D)/runtime.txt

# The stage writes the routed database before its extraction
# (unextracted.odb), the extracted parasitics and its flavor swaps;
# flow/eco_finish.tcl, a step of its own, writes the level's database and
# DEF from them, so that a change to it does not route the level again.
$(eco_routed): build/%/final/unextracted.odb: build/%/synth/$(DESIGN).v flow/eco.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/flavors.tcl flow/session.tcl flow/settings.tcl $(SDC)
	@mkdir -p $(@D)
	@start=$$SECONDS; \
	ECO_START=$(eco_start_$*) ECO_START_SPEF=$(@D)/start.spef THREADS=$(ROUTE_THREADS) \
		openroad -no_init -exit flow/eco_extract.tcl > $(@D)/extract.log 2>&1 || { tail -n 30 $(@D)/extract.log; exit 1; }; \
	ECO_LEVEL=$* ECO_START=$(eco_start_$*) ECO_START_CHAINS=$(eco_chains_$*) ECO_START_SPEF=$(@D)/start.spef THREADS=$(ROUTE_THREADS) \
		openroad -no_init -exit flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -n 30 $(@D)/eco.log; exit 1; }; \
	echo "$* eco $$((SECONDS - start)) s" > $(@D)/runtime.txt; cat $(@D)/runtime.txt

$(eco_final): build/%/final/$(DESIGN).odb: build/%/final/unextracted.odb flow/eco_finish.tcl flow/flavors.tcl flow/session.tcl flow/settings.tcl
	ECO_OUT=$(@D) THREADS=$(ROUTE_THREADS) openroad -no_init -exit flow/eco_finish.tcl > $(@D)/finish.log 2>&1 || { tail -n 30 $(@D)/finish.log; exit 1; }

# Each level's GDS is streamed from its own routed DEF, as the final stage's
# is. The stage also writes the [frozen] table that the level's sign-off
# configuration includes.
$(eco_gds): build/%/final/$(DESIGN).gds: build/%/final/$(DESIGN).odb flow/gds.tcl
	GDS_DEF=build/$*/final/$(DESIGN).def GDS_OUT=build/$*/final tclsh flow/gds.tcl > build/$*/final/gds.log 2>&1 || { tail -n 20 build/$*/final/gds.log; exit 1; }


$(eval $(call level_signoff,eco2))
$(eval $(call level_signoff,b0))
