# hand-off views
# The final views of both levels, copied into one folder under the names that integration
# uses, then read back and checked, with a file list and checksums. The slice views come
# from the abstract stage, the merged GDS from the top's GDS rule.
HANDOFF = $(B)/handoff

HANDOFF_MAP = \
  sbm_slice/sbm_slice.lef=$(B)/sbm_slice/sbm_slice.lef \
  sbm_slice/sbm_slice_slow.lib=$(B)/sbm_slice/sbm_slice_slow.lib \
  sbm_slice/sbm_slice_typical.lib=$(B)/sbm_slice/sbm_slice_typical.lib \
  sbm_slice/sbm_slice_fast.lib=$(B)/sbm_slice/sbm_slice_fast.lib \
  sbm_slice/sbm_slice.v=$(B)/sbm_slice/final.v \
  sbm_slice/sbm_slice.spef=$(B)/sbm_slice/final.spef \
  sbm_slice/sbm_slice.func.sdc=flow/constraints/sbm_slice.func.sdc \
  sbm_slice/sbm_slice.shift.sdc=flow/constraints/sbm_slice.shift.sdc \
  sbm_top/sbm_top.gds=$(B)/sbm_top/final.gds \
  sbm_top/sbm_top.v=$(B)/sbm_top/final.v \
  sbm_top/sbm_top.spef=$(B)/sbm_top/final.spef \
  sbm_top/sbm_top.func.sdc=signoff/sbm_top.func.sdc \
  sbm_top/sbm_top.shift.sdc=signoff/sbm_top.shift.sdc

handoff_name = $(firstword $(subst =, ,$(1)))
handoff_source = $(lastword $(subst =, ,$(1)))
HANDOFF_FILES = $(foreach entry,$(HANDOFF_MAP),$(HANDOFF)/$(call handoff_name,$(entry)))

define handoff_copy
$(HANDOFF)/$(call handoff_name,$(1)): $(call handoff_source,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_MAP),$(eval $(call handoff_copy,$(entry))))

.PHONY: handoff handoff-cases

handoff: $(HANDOFF_FILES)
	set -o pipefail; $(PYTHON) scripts/check_handoff.py $(HANDOFF) | tee $(HANDOFF)/check.log
	cd $(HANDOFF) && find sbm_slice sbm_top -type f | sort | xargs sha256sum > MANIFEST

# A hand-off folder with a slice view that lacks its clock insertion and supply pins off
# M6 must fail the check.
handoff-cases:
	@log=$$(readlink -m $(B))/handoff_cases.log; mkdir -p $$(dirname $$log); \
	if $(PYTHON) scripts/check_handoff.py tests/cases/handoff_bad > $$log 2>&1; then \
	  echo "FAIL case handoff_bad: the check passed a bad input"; exit 1; \
	fi; \
	for expected in 'clk lacks max_clock_tree_path' 'VDD is USE POWER on M5'; do \
	  grep -q "^FAIL .*$$expected" $$log || { echo "FAIL case handoff_bad: no failure '$$expected'"; exit 1; }; \
	done; \
	echo "ok case handoff_bad: $$(grep -c '^FAIL ' $$log) failures reported"
