DESIGN := argus_pdc
THREADS ?= 4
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
sections_cts := libraries placement routing
sections_route := libraries placement routing
sections_final := libraries routing

empty :=
space := $(empty) $(empty)

build/settings/%.tcl: flow/settings.tcl
	@mkdir -p $(@D)
	@awk -v wanted='|$(subst $(space),|,$(sections_$*))|' \
		'/^# (libraries|synthesis|floorplan|power grid|scan|placement|routing)$$/ { section = substr($$0, 3); gsub(" ", "_", section) } \
		index(wanted, "|" section "|")' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: all ci synth floorplan pdn scan global_place place cts route final outline image check-floorplan check-floorplan-faults clean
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
cts: build/cts/$(DESIGN).odb
route: build/route/$(DESIGN).odb
final: build/final/$(DESIGN).odb

build/floorplan/$(DESIGN).odb: build/synth/$(DESIGN).v
build/pdn/$(DESIGN).odb: build/floorplan/$(DESIGN).odb
build/scan/$(DESIGN).odb: build/pdn/$(DESIGN).odb
build/global_place/$(DESIGN).odb: build/scan/$(DESIGN).odb
build/place/$(DESIGN).odb: build/global_place/$(DESIGN).odb
build/cts/$(DESIGN).odb: build/place/$(DESIGN).odb
build/route/$(DESIGN).odb: build/cts/$(DESIGN).odb
build/final/$(DESIGN).odb: build/route/$(DESIGN).odb

build/%/$(DESIGN).odb: flow/%.tcl build/settings/%.tcl flow/session.tcl $(SDC)
	@mkdir -p $(@D)
	@start=$$SECONDS; \
	THREADS=$(THREADS) openroad -no_init -exit $< > $(@D)/$*.log 2>&1 || { tail -n 30 $(@D)/$*.log; exit 1; }; \
	echo "$* $$((SECONDS - start)) s" > $(@D)/runtime.txt; cat $(@D)/runtime.txt

# The picture needs Qt, which runs headless on its offscreen platform.
image: build/place/$(DESIGN).png
build/place/$(DESIGN).png: build/place/$(DESIGN).odb scripts/layout_image.tcl
	openroad -no_init -exit scripts/layout_image.tcl > build/place/image.log 2>&1 || { tail -n 20 build/place/image.log; exit 1; }

# the floorplan and scan targets, on the placed database
check-floorplan: | build/place/$(DESIGN).odb build/scan/$(DESIGN).odb
	openroad -no_init -exit scripts/check_floorplan.tcl

# Each case breaks a copy of the placed database in one way, and the check
# must fail on it.
check-floorplan-faults: | build/place/$(DESIGN).odb build/scan/$(DESIGN).odb
	@failed=0; \
	for fault in tests/cases/floorplan/*.tcl; do \
		name=$$(basename $$fault .tcl); \
		mkdir -p build/faults/$$name; \
		FAULT=$$fault openroad -no_init -exit scripts/check_floorplan.tcl > build/faults/$$name/check.log 2>&1; \
		if [ $$? -ne 0 ] && grep -q '^FAIL' build/faults/$$name/check.log; then \
			echo "$$name: check failed as it must"; grep '^FAIL' build/faults/$$name/check.log; \
		else \
			echo "$$name: check passed a broken floorplan"; failed=1; \
		fi; \
	done; \
	exit $$failed

clean:
	rm -rf build/synth build/floorplan build/pdn build/scan build/global_place build/place build/cts build/route build/final build/faults
