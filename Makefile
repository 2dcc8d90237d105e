include flow/config.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth-slice synth-top floorplan-slice place-slice abstract-slice floorplan-top place-top \
  libs model bench early ci ci-function check-floorplan check-floorplan-cases signoff

all: place-slice place-top

# build folders
# build may be a link to a cache folder that has gone, so create its target.
build/%/.dir:
	@mkdir -p "$$(readlink -m build)/$*"
	@touch $@

# liberty copies
libs: $(filter $(LIB_BUILD)/%,$(SLOW_LIBS) $(FAST_LIBS))

$(LIB_BUILD)/%.lib: | build/lib/.dir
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
synth-slice: build/sbm_slice/synth.v
synth-top: build/sbm_top/synth.v

SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl $(DFF_LIB) $(MACRO_LIBS) \
  $(SLOW_LIBS:$(LIB_BUILD)/%.lib=$(LIB_DIR)/%.lib.gz)

build/%/synth.sha256: $(SYNTH_INPUTS) FORCE | build/%/.dir
	$(call digest,$(SYNTH_VT) $(ABC_DELAY_PS) $(DONT_USE_CELLS))

build/%/synth.v: build/%/synth.sha256 | libs
	LEVEL=$* BUILD=build/$* TMPDIR=/tmp yosys -q -l build/$*/synth.log -c flow/synth.tcl

# physical stages
# Each script reads the previous stage's database under BUILD and writes its own.
OPENROAD = LEVEL=$(1) BUILD=build/$(1) SDC_FUNC=flow/constraints/$(1).func.sdc \
  SDC_SHIFT=flow/constraints/$(1).shift.sdc \
  openroad -exit -threads $(THREADS) -log build/$(1)/$(2).log flow/scripts/$(2).tcl

SDC_FILES = flow/constraints/%.func.sdc flow/constraints/%.shift.sdc

floorplan-slice: build/sbm_slice/pdn.odb
place-slice: build/sbm_slice/place.odb
abstract-slice: build/sbm_slice/sbm_slice.lef
floorplan-top: build/sbm_top/pdn.odb
place-top: build/sbm_top/place.odb

build/%/floorplan.sha256: build/%/synth.v flow/scripts/floorplan.tcl flow/scripts/common.tcl $(SDC_FILES) FORCE
	$(call digest,$(SLOW_LIBS) $(FLOORPLAN_$*))

build/%/floorplan.odb: build/%/floorplan.sha256 | libs
	$(call OPENROAD,$*,floorplan)

build/%/pdn.sha256: build/%/floorplan.odb flow/scripts/pdn.tcl flow/scripts/common.tcl FORCE
	$(call digest,$(GRID_$*))

build/%/pdn.odb: build/%/pdn.sha256 | libs
	$(call OPENROAD,$*,pdn)

build/%/place.sha256: build/%/pdn.odb flow/scripts/place.tcl flow/scripts/common.tcl $(SDC_FILES) FORCE
	$(call digest,$(SLOW_LIBS) $(FAST_LIBS))

build/%/place.odb: build/%/place.sha256 | libs
	$(call OPENROAD,$*,place)

build/sbm_slice/abstract.sha256: build/sbm_slice/place.odb flow/scripts/abstract.tcl flow/scripts/common.tcl \
  flow/constraints/sbm_slice.func.sdc FORCE
	$(call digest,$(SLOW_LIBS) $(FAST_LIBS))

build/sbm_slice/sbm_slice.lef: build/sbm_slice/abstract.sha256 | libs
	$(call OPENROAD,sbm_slice,abstract)

# The top places the hardened slice from its abstract.
build/sbm_top/floorplan.sha256: build/sbm_slice/sbm_slice.lef

# models and sign-off
model:
	$(MAKE) -C model

bench:
	signoff run signoff/sbm_top.toml -j $(THREADS) --only lock,design,bench --out build/signoff-bench-top

# continuous integration
# The slice is tested where it stands, so its bench check runs the top's bench.
ci-function:
	signoff run signoff/sbm_top.toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff-ci-top
	signoff run signoff/sbm_slice.toml -j $(THREADS) --only lock,design,bench --out build/signoff-ci-slice

early: build/sbm_slice/place.odb build/sbm_top/synth.v
	signoff run signoff/sbm_slice.toml -j $(THREADS) --early build/sbm_slice/place.odb --out build/signoff-early-slice
	signoff run signoff/sbm_top.toml -j $(THREADS) --early build/sbm_top/synth.v --out build/signoff-early-top

check-floorplan: build/sbm_slice/place.odb
	LEVEL=sbm_slice BUILD=build/sbm_slice openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

check-floorplan-cases: build/sbm_slice/place.odb
	tests/check_floorplan_cases.sh

ci: ci-function early check-floorplan check-floorplan-cases

signoff: build/sbm_slice/final.odb build/sbm_slice/final.gds build/sbm_top/final.odb build/sbm_top/final.gds
	signoff run signoff/sbm_slice.toml -j $(THREADS)
	signoff run signoff/sbm_top.toml -j $(THREADS)
