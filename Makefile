# build root, another folder for a side build
B ?= build
include flow/config.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth-slice synth-top floorplan-slice place-slice abstract-slice floorplan-top place-top \
  libs model bench depths early ci ci-function check-floorplan check-floorplan-cases signoff sources \
  own-checks own-checks-cases scan-shift four-state eco-slew-top close-top sdc-top

all: place-slice place-top

# build folders
# build may be a link to a cache folder that has gone, so create its target.
$(B)/%/.dir:
	@mkdir -p "$$(readlink -m $(B))/$*"
	@touch $@

# liberty copies
libs: $(filter $(LIB_BUILD)/%,$(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) \
  $(SLVT_SLOW_LIBS) $(SLVT_FAST_LIBS) $(SLVT_TYPICAL_LIBS))

$(LIB_BUILD)/%.lib: | $(B)/lib/.dir
	gzip -dc $(LIB_DIR)/$*.lib.gz > $@

# content stamps
# A stage reruns only when the digest of its inputs changes: OUT.sha256 is rewritten
# only then, so dates of unchanged inputs never matter.
define digest
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# synthesis
synth-slice: $(B)/sbm_slice/synth.v
synth-top: $(B)/sbm_top/synth.v

SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl $(DFF_LIB) $(MACRO_LIBS) \
  $(SLOW_LIBS:$(LIB_BUILD)/%.lib=$(LIB_DIR)/%.lib.gz)

$(B)/%/synth.sha256: $(SYNTH_INPUTS) FORCE | $(B)/%/.dir
	$(call digest,$(SYNTH_VT) $(ABC_DELAY_PS) $(DONT_USE_CELLS))

$(B)/%/synth.v: $(B)/%/synth.sha256 | libs
	LEVEL=$* BUILD=$(B)/$* TMPDIR=/tmp yosys -q -l $(B)/$*/synth.log -c flow/synth.tcl

# physical stages
# Each script reads the previous stage's database under BUILD and writes its own.
OPENROAD = LEVEL=$(1) BUILD=$(B)/$(1) SDC_FUNC=flow/constraints/$(1).func.sdc \
  SDC_SHIFT=flow/constraints/$(1).shift.sdc ROUTE_THREADS=$(ROUTE_THREADS_$(1)) \
  openroad -exit -threads $(THREADS) -log $(B)/$(1)/$(2).log flow/scripts/$(2).tcl

SDC_FILES = flow/constraints/%.func.sdc flow/constraints/%.shift.sdc

floorplan-slice: $(B)/sbm_slice/pdn.odb
place-slice: $(B)/sbm_slice/place.odb
abstract-slice: $(B)/sbm_slice/sbm_slice.lef
floorplan-top: $(B)/sbm_top/pdn.odb
place-top: $(B)/sbm_top/place.odb
cts-%: $(B)/%/cts.odb ;
groute-%: $(B)/%/groute.odb ;
route-%: $(B)/%/route.odb ;
final-%: $(B)/%/final.gds ;

$(B)/%/floorplan.sha256: $(B)/%/synth.v flow/scripts/floorplan.tcl flow/scripts/common.tcl flow/scripts/scan.tcl \
  $(SDC_FILES) FORCE
	$(call digest,$(SLOW_LIBS) $(FLOORPLAN_$*))

$(B)/%/floorplan.odb: $(B)/%/floorplan.sha256 | libs
	$(call OPENROAD,$*,floorplan)

$(B)/%/pdn.sha256: $(B)/%/floorplan.odb flow/scripts/pdn.tcl flow/scripts/common.tcl FORCE
	$(call digest,$(GRID_$*))

$(B)/%/pdn.odb: $(B)/%/pdn.sha256 | libs
	$(call OPENROAD,$*,pdn)

$(B)/%/place.sha256: $(B)/%/pdn.odb flow/scripts/place.tcl flow/scripts/common.tcl flow/scripts/scan.tcl \
  $(SDC_FILES) FORCE
	$(call digest,$(SLOW_LIBS) $(FAST_LIBS))

$(B)/%/place.odb: $(B)/%/place.sha256 | libs
	$(call OPENROAD,$*,place)

$(B)/%/cts.sha256: $(B)/%/place.odb flow/scripts/cts.tcl flow/scripts/common.tcl flow/scripts/scan.tcl \
  flow/scripts/restitch.tcl $(SDC_FILES) FORCE
	$(call digest,$(SLOW_LIBS) $(FAST_LIBS))

$(B)/%/cts.odb: $(B)/%/cts.sha256 | libs
	$(call OPENROAD,$*,cts)

$(B)/%/groute.sha256: $(B)/%/cts.odb flow/scripts/groute.tcl flow/scripts/common.tcl $(SDC_FILES) FORCE
	$(call digest,$(SLOW_LIBS) $(FAST_LIBS))

$(B)/%/groute.odb: $(B)/%/groute.sha256 | libs
	$(call OPENROAD,$*,groute)

$(B)/%/route.sha256: $(B)/%/groute.odb flow/scripts/route.tcl flow/scripts/common.tcl FORCE
	$(call digest,$(ROUTE_THREADS_$*))

$(B)/%/route.odb: $(B)/%/route.sha256 | libs
	$(call OPENROAD,$*,route)

# ECO: hold below 8 ps at FF and input ports that meet logic, on the slice's routed
# database and on the top's global route. The fill stage of both levels reads the patched
# database.
eco-%: $(B)/%/eco.odb ;
# The top has no detailed route ahead of its ECO, so its fill stage has a rule of its own,
# without the pattern rule's route.odb.
$(B)/sbm_top/finish.sha256: $(B)/sbm_top/eco_clock_leaf.odb flow/scripts/finish.tcl flow/scripts/net_names.tcl flow/scripts/common.tcl FORCE
	$(call digest,$(SLOW_LIBS))
$(B)/sbm_slice/finish.sha256: $(B)/sbm_slice/$(SLICE_FILL_SOURCE).odb

$(B)/%/eco.sha256: $(B)/%/route.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/net_names.tcl flow/scripts/common.tcl $(SDC_FILES) FORCE
	$(call digest,$(SLOW_LIBS) $(FAST_LIBS) $(ROUTE_THREADS_$*))

# The top's ECO starts from the global route and routes the whole block itself (eco.tcl),
# so the top has no detailed route ahead of it.
$(B)/sbm_top/eco.sha256: $(B)/sbm_top/groute.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/net_names.tcl flow/scripts/common.tcl flow/constraints/sbm_top.func.sdc flow/constraints/sbm_top.shift.sdc FORCE
	$(call digest,$(SLOW_LIBS) $(FAST_LIBS) $(ROUTE_THREADS_sbm_top))

$(B)/%/eco.odb: $(B)/%/eco.sha256 | libs
	$(call OPENROAD,$*,eco)

# Hold on the top's routed wires: low-threshold cells on paths short of hold take the
# regular threshold, which changes no wire (eco_hold.tcl), after the patch. The top's fill stage reads
# its database.
$(B)/sbm_top/eco_hold.sha256: $(B)/sbm_top/eco_slew.odb flow/scripts/eco_hold.tcl flow/scripts/net_names.tcl flow/scripts/common.tcl flow/constraints/sbm_top.func.sdc flow/constraints/sbm_top.shift.sdc FORCE
	$(call digest,$(SLOW_LIBS) $(FAST_LIBS))

$(B)/sbm_top/eco_hold.odb: $(B)/sbm_top/eco_hold.sha256 | libs
	$(call OPENROAD,sbm_top,eco_hold)

# The closing ECO on the hold swap's database: chains on long nets near the slew limit, guard
# strips along the notch and a route of the whole block (eco_close.tcl), then threshold swaps
# on its extracted wires (eco_swap.tcl), both with the clk and pclk budgets counted from the
# mean clock arrival. The top's fill stage reads the swaps' database.
close-top: $(B)/sbm_top/eco_clock_leaf.odb ;

$(B)/sbm_top/eco_slew.spef: $(B)/sbm_top/eco_slew.odb ;

$(B)/sbm_top/eco_close.sha256: $(B)/sbm_top/eco_hold.odb $(B)/sbm_top/eco_slew.spef flow/scripts/eco_close.tcl \
  flow/scripts/eco_close_route.tcl flow/scripts/budget_reference.tcl flow/scripts/net_names.tcl \
  flow/scripts/common.tcl flow/constraints/sbm_top.func.sdc flow/constraints/sbm_top.shift.sdc FORCE
	$(call digest,$(SLOW_LIBS) $(FAST_LIBS) $(ROUTE_THREADS_sbm_top))

$(B)/sbm_top/eco_close.odb: $(B)/sbm_top/eco_close.sha256 | libs
	$(call OPENROAD,sbm_top,eco_close)

$(B)/sbm_top/eco_close.spef: $(B)/sbm_top/eco_close.odb ;

$(B)/sbm_top/eco_swap.sha256: $(B)/sbm_top/eco_close.odb $(B)/sbm_top/eco_close.spef flow/scripts/eco_swap.tcl \
  flow/scripts/slvt.tcl flow/scripts/budget_reference.tcl flow/scripts/net_names.tcl flow/scripts/common.tcl \
  flow/constraints/sbm_top.func.sdc flow/constraints/sbm_top.shift.sdc FORCE
	$(call digest,$(SLOW_LIBS) $(FAST_LIBS) $(SLVT_SLOW_LIBS) $(SLVT_FAST_LIBS))

$(B)/sbm_top/eco_swap.odb: $(B)/sbm_top/eco_swap.sha256 | libs
	$(call OPENROAD,sbm_top,eco_swap)

# The last slew pins and router markers, mended on the swaps' database with a local route
# (eco_repair.tcl, eco_repair_route.tcl).
$(B)/sbm_top/eco_repair.sha256: $(B)/sbm_top/eco_swap.odb $(B)/sbm_top/eco_close.spef \
  $(B)/sbm_top/eco_close.odb flow/scripts/eco_repair.tcl flow/scripts/eco_repair_route.tcl \
  flow/scripts/slvt.tcl flow/scripts/budget_reference.tcl flow/scripts/net_names.tcl flow/scripts/common.tcl \
  flow/constraints/sbm_top.func.sdc flow/constraints/sbm_top.shift.sdc FORCE
	$(call digest,$(SLOW_LIBS) $(FAST_LIBS) $(SLVT_SLOW_LIBS) $(SLVT_FAST_LIBS) $(ROUTE_THREADS_sbm_top))

$(B)/sbm_top/eco_repair.odb: $(B)/sbm_top/eco_repair.sha256 | libs
	$(call OPENROAD,sbm_top,eco_repair)

$(B)/sbm_top/eco_repair.spef: $(B)/sbm_top/eco_repair.odb ;

# Clock buffers that drive a register clock pin over 58 ps at TT step one threshold down
# (eco_clock_slew.tcl).
$(B)/sbm_top/eco_clock_slew.sha256: $(B)/sbm_top/eco_repair.odb $(B)/sbm_top/eco_repair.spef \
  flow/scripts/eco_clock_slew.tcl flow/scripts/slvt.tcl flow/scripts/budget_reference.tcl \
  flow/scripts/net_names.tcl flow/scripts/common.tcl flow/constraints/sbm_top.func.sdc FORCE
	$(call digest,$(TYPICAL_LIBS) $(SLVT_TYPICAL_LIBS))

$(B)/sbm_top/eco_clock_slew.odb: $(B)/sbm_top/eco_clock_slew.sha256 | libs
	$(call OPENROAD,sbm_top,eco_clock_slew)

# Clock nets with a register clock pin over 58 ps at TT are split in two, with a local route,
# and every register clock pin is measured again on the routed wires (eco_clock_leaf.tcl).
# The top's fill stage reads it.
$(B)/sbm_top/eco_clock_leaf.sha256: $(B)/sbm_top/eco_clock_slew.odb $(B)/sbm_top/eco_repair.spef \
  flow/scripts/eco_clock_leaf.tcl flow/scripts/eco_clock_leaf_edit.tcl flow/scripts/eco_clock_leaf_route.tcl \
  flow/scripts/eco_clock_leaf_timing.tcl flow/scripts/slvt.tcl flow/scripts/budget_reference.tcl \
  flow/scripts/net_names.tcl flow/scripts/common.tcl flow/constraints/sbm_top.func.sdc \
  flow/constraints/sbm_top.shift.sdc FORCE
	$(call digest,$(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(SLVT_SLOW_LIBS) $(SLVT_FAST_LIBS) \
	  $(SLVT_TYPICAL_LIBS) $(ROUTE_THREADS_sbm_top))

$(B)/sbm_top/eco_clock_leaf.odb: $(B)/sbm_top/eco_clock_leaf.sha256 | libs
	$(call OPENROAD,sbm_top,eco_clock_leaf)

$(B)/sbm_top/eco_clock_leaf.spef: $(B)/sbm_top/eco_clock_leaf.odb ;

# Clock patch on the slice's ECO database: a register more than 72 ps before the latest
# gets a clock buffer of its own (run r32). It feeds the fill stage only with
# SLICE_FILL_SOURCE=eco_clock, since it changes the views under the routed top.
eco-clock-slice: $(B)/sbm_slice/eco_clock.odb ;

$(B)/sbm_slice/eco_clock.sha256: $(B)/sbm_slice/eco.odb flow/scripts/eco_clock.tcl flow/scripts/net_names.tcl flow/scripts/common.tcl flow/constraints/sbm_slice.func.sdc FORCE
	$(call digest,$(SLOW_LIBS) $(ROUTE_THREADS_sbm_slice))

$(B)/sbm_slice/eco_clock.odb: $(B)/sbm_slice/eco_clock.sha256 | libs
	$(call OPENROAD,sbm_slice,eco_clock)

# The top's patch on its routed ECO database: slew repair and hold buffers on the extracted
# wires, with a local route of the touched nets (eco_slew.tcl). The threshold swap for hold
# reads it.
eco-slew-top: $(B)/sbm_top/eco_slew.odb ;

$(B)/sbm_top/eco_slew.sha256: $(B)/sbm_top/eco.odb flow/scripts/eco_slew.tcl flow/scripts/eco_slew_route.tcl flow/scripts/net_names.tcl flow/scripts/common.tcl flow/constraints/sbm_top.func.sdc flow/constraints/sbm_top.shift.sdc FORCE
	$(call digest,$(SLOW_LIBS) $(FAST_LIBS) $(ROUTE_THREADS_sbm_top))

$(B)/sbm_top/eco_slew.odb: $(B)/sbm_top/eco_slew.sha256 | libs
	$(call OPENROAD,sbm_top,eco_slew)

$(B)/%/finish.sha256: $(B)/%/route.odb flow/scripts/finish.tcl flow/scripts/net_names.tcl flow/scripts/common.tcl FORCE
	$(call digest,$(SLOW_LIBS))

$(B)/%/final.odb: $(B)/%/finish.sha256 | libs
	$(call OPENROAD,$*,finish)

$(B)/%/final.def $(B)/%/final.v $(B)/%/final.spef: $(B)/%/final.odb ;

# GDS
# The fakerams ship no layout, so their cells stay empty.
GDS_CELLS = $(foreach vt,$(SYNTH_VT) SLVT,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS)

$(B)/sbm_slice/final.gds: $(B)/sbm_slice/final.def flow/scripts/gds.py
	GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_ALLOW_EMPTY=fakeram \
	  $(PYTHON) flow/scripts/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $< $@ sbm_slice > $(B)/sbm_slice/gds.log

$(B)/sbm_top/final.gds: $(B)/sbm_top/final.def $(B)/sbm_slice/final.gds $(B)/sbm_slice/sbm_slice.lef flow/scripts/gds.py
	GDS_LEFS="$(GDS_LEFS) $(B)/sbm_slice/sbm_slice.lef" GDS_CELLS="$(GDS_CELLS) $(B)/sbm_slice/final.gds" \
	  GDS_ALLOW_EMPTY=fakeram $(PYTHON) flow/scripts/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $< $@ sbm_top \
	  > $(B)/sbm_top/gds.log

# slice abstract and timing views
# The views come from the routed slice. ABSTRACT_SOURCE=place lets the top start from the
# placed slice while the slice routes, for trial runs only.
$(B)/sbm_slice/abstract.sha256: $(B)/sbm_slice/$(ABSTRACT_SOURCE).odb flow/scripts/abstract.tcl \
  flow/scripts/common.tcl flow/constraints/sbm_slice.func.sdc FORCE
	$(call digest,$(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(ABSTRACT_SOURCE))

$(B)/sbm_slice/sbm_slice.lef: $(B)/sbm_slice/abstract.sha256 | libs
	$(call OPENROAD,sbm_slice,abstract)

$(B)/sbm_slice/sbm_slice_slow.lib $(B)/sbm_slice/sbm_slice_fast.lib $(B)/sbm_slice/sbm_slice_typical.lib: \
  $(B)/sbm_slice/sbm_slice.lef ;

# The top places the hardened slice from its abstract and times it by its views.
SLICE_VIEWS = $(B)/sbm_slice/sbm_slice_slow.lib $(B)/sbm_slice/sbm_slice_fast.lib
$(B)/sbm_top/floorplan.sha256: $(B)/sbm_slice/sbm_slice.lef
$(B)/sbm_top/place.sha256 $(B)/sbm_top/cts.sha256 $(B)/sbm_top/groute.sha256: $(SLICE_VIEWS)

# The top builds its own clock tree, and the slice never reads that script.
$(B)/sbm_top/cts.sha256: flow/scripts/clock_top.tcl

# models and sign-off
model:
	$(MAKE) -C model

bench:
	signoff run signoff/sbm_top.toml -j $(THREADS) --only lock,design,bench --out $(B)/signoff-bench-top

# workload at every accepted QUEUE_DEPTH
depths:
	tb/run_depths.sh

# continuous integration
# The slice is tested where it stands, so its bench check runs the top's bench.
ci-function:
	signoff run signoff/sbm_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(B)/signoff-ci-top
	signoff run signoff/sbm_slice.toml -j $(THREADS) --only lock,design,bench --out $(B)/signoff-ci-slice

early: $(B)/sbm_slice/place.odb $(B)/sbm_top/synth.v
	signoff run signoff/sbm_slice.toml -j $(THREADS) --early $(B)/sbm_slice/place.odb --out $(B)/signoff-early-slice
	signoff run signoff/sbm_top.toml -j $(THREADS) --early $(B)/sbm_top/synth.v --out $(B)/signoff-early-top

check-floorplan: $(B)/sbm_slice/place.odb
	LEVEL=sbm_slice BUILD=$(B)/sbm_slice openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

check-floorplan-cases: $(B)/sbm_slice/place.odb
	tests/check_floorplan_cases.sh

ci: ci-function depths early check-floorplan check-floorplan-cases own-checks-cases handoff-cases

# The top's IR check reads the bump feed points that its grid script writes. The copy under
# signoff/ is committed, so a configuration can be read before anything is built.
sources: $(B)/sbm_top/pdn.odb
	cp $(B)/sbm_top/power_sources.toml signoff/sbm_top.sources.toml

# The top's delivered SDC names the registers that at_mean_arrival chooses in the final
# layout (reference.tcl), and sign-off reads the committed copy under signoff/.
$(B)/sbm_top/sbm_top.func.sdc &: $(B)/sbm_top/final.odb flow/scripts/reference.tcl \
  flow/scripts/budget_reference.tcl flow/scripts/slvt.tcl flow/constraints/sbm_top.func.sdc \
  flow/constraints/sbm_top.shift.sdc | libs
	$(call OPENROAD,sbm_top,reference)

$(B)/sbm_top/sbm_top.shift.sdc: $(B)/sbm_top/sbm_top.func.sdc ;

sdc-top: $(B)/sbm_top/sbm_top.func.sdc $(B)/sbm_top/sbm_top.shift.sdc
	cp $(B)/sbm_top/sbm_top.func.sdc signoff/sbm_top.func.sdc
	cp $(B)/sbm_top/sbm_top.shift.sdc signoff/sbm_top.shift.sdc

# Sign-off of both levels, then the project's own layout checks on their results. Every
# step runs, and the target fails if any of them failed.
signoff: $(B)/sbm_slice/final.gds $(B)/sbm_slice/sbm_slice.lef $(B)/sbm_top/final.gds sources sdc-top
	@status=0; \
	signoff run signoff/sbm_slice.toml -j $(THREADS) || status=1; \
	signoff run signoff/sbm_top.toml -j $(THREADS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) four-state || status=1; \
	exit $$status

# slice IR drop fed only where the top's M7 straps cross its M6 pins, at each of the 25
# alignments of the 0.432 um placement grid to the 10.8 um M7 pitch. 139.104 (u_slice1) and
# 278.208 (u_slice2) stand for 9.504 and 8.208 and give the same feed points; 0 stands for
# u_slice0 and u_slice3. SLICE_IR_JOBS positions run at once, two threads each.
SLICE_POSITIONS ?= 0 0.432 0.864 1.296 1.728 2.160 2.592 3.024 3.456 3.888 4.320 4.752 5.184 \
  5.616 6.048 6.480 6.912 7.344 7.776 278.208 8.640 9.072 139.104 9.936 10.368
SLICE_IR_JOBS ?= 5

slice-ir-positions: $(B)/sbm_slice/final.gds $(B)/sbm_slice/sbm_slice.lef
	@status=0; \
	for x in $(SLICE_POSITIONS); do \
	  dir=$(B)/slice_ir/x$$x; rm -rf $$dir; mkdir -p $$dir; \
	  $(PYTHON) scripts/slice_feed_points.py $$x 0 --lef $(B)/sbm_slice/sbm_slice.lef --output $$dir/sources.toml || status=1; \
	  printf 'include = ["signoff/sbm_slice.toml", "%s/sources.toml"]\nname = "sbm_slice-feed"\n' $$dir > $$dir/ir.toml; \
	done; \
	printf '%s\n' $(SLICE_POSITIONS) | xargs -P $(SLICE_IR_JOBS) -I@ \
	  sh -c 'signoff run $(B)/slice_ir/x@/ir.toml --only ir -j 2 --out $(B)/slice_ir/x@/signoff > $(B)/slice_ir/x@/signoff.log 2>&1' \
	  || status=1; \
	$(PYTHON) scripts/slice_ir_summary.py --folder $(B)/slice_ir $(SLICE_POSITIONS) || status=1; \
	exit $$status

# own layout checks
OWN_CHECKS = REPORTS=$(B)/own_checks SLICE_DB=$(B)/sbm_slice/final.odb TOP_DB=$(B)/sbm_top/final.odb

own-checks: libs
	@status=0; \
	for script in clock_skew flat_timing; do \
	  $(OWN_CHECKS) sta -no_init -no_splash -exit scripts/$$script.tcl || status=1; \
	done; \
	for script in vt_share utilization; do \
	  $(OWN_CHECKS) openroad -exit -no_init -no_splash -threads $(THREADS) scripts/$$script.tcl || status=1; \
	done; \
	exit $$status

own-checks-cases: libs
	B=$(B) tests/own_checks_cases.sh

# scan shift through every chain of the final netlists, and the same with one chain cut,
# which must fail
scan-shift: $(B)/sbm_slice/final.v $(B)/sbm_top/final.v
	scripts/scan_shift.sh sbm_slice $(B)/sbm_slice/final.v
	scripts/scan_shift.sh --cut sbm_slice $(B)/sbm_slice/final.v
	scripts/scan_shift.sh sbm_top $(B)/sbm_top/final.v $(B)/sbm_slice/final.v

# no control output unknown after reset, on the final netlists
four-state: $(B)/sbm_top/final.v $(B)/sbm_slice/final.v
	scripts/four_state.sh $(B)/sbm_top/final.v $(B)/sbm_slice/final.v

# memory BIST on the final netlists, outside CI
include tb/bist/bist.mk
include flow/irmaps.mk
include flow/handoff.mk
