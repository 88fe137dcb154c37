# Equivalence of units with an earlier release, the release's source against the current one
# Every unit is compared with release 1.2 unless it names its own release commit. Registers are
# free and both designs start from a reset, since a unit may now hold fewer registers than in the
# release. Only a pass counts: a difference, no answer or a failed run fails the target.
.SECONDEXPANSION:
.PHONY: equiv-rtl equiv-rtl-mutant
EQUIV_RTL_RELEASE := b8bac3a
# The real path, made first, since the checker refuses a path through a link
EQUIV_RTL_BUILD := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equiv_rtl
EQUIV_RTL_UNITS :=

# equiv_rtl_unit(name, release top, release files, wrapper files, top, files, release commit)
# The release files come from the release commit, EQUIV_RTL_RELEASE where none is given. The
# wrapper files, from the working tree, give the release's logic the ports of the current unit
# where these differ.
define equiv_rtl_unit
EQUIV_RTL_UNITS += $(1)
$(call equiv_rtl_check,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
endef

# equiv_rtl_check(name, release top, release files, wrapper files, top, files, release commit): a
# check that equiv-rtl does not run
define equiv_rtl_check
equiv_rtl_release.$(1) := $(or $(7),$(EQUIV_RTL_RELEASE))
equiv_rtl_release_top.$(1) := $(2)
equiv_rtl_release_files.$(1) := $(3)
equiv_rtl_wrappers.$(1) := $(4)
equiv_rtl_top.$(1) := $(5)
equiv_rtl_files.$(1) := $(6)
endef

# Units
EQUIV_RTL_SCALE_FILES := rtl/irc_pkg.sv rtl/irc_fp24_scale.sv
$(eval $(call equiv_rtl_unit,irc_pivot,irc_pivot,rtl/irc_pkg.sv rtl/irc_recip.sv rtl/irc_fp24_msub_part.sv rtl/irc_msub.sv rtl/irc_pivot.sv,,irc_pivot,rtl/irc_pkg.sv rtl/irc_recip.sv rtl/irc_fp24_scale.sv rtl/irc_pivot.sv))
$(eval $(call equiv_rtl_unit,irc_axis_skid,irc_skid_valid,rtl/irc_axis_skid.sv,tb/equiv/irc_skid_valid.sv,irc_skid_valid,rtl/irc_axis_skid.sv tb/equiv/irc_skid_valid.sv))
$(eval $(call equiv_rtl_unit,scale_lane,irc_scale_release,rtl/irc_pkg.sv rtl/irc_fp24_msub_part.sv rtl/irc_msub.sv,tb/equiv/irc_scale_release.sv,irc_scale_lane,$(EQUIV_RTL_SCALE_FILES) tb/equiv/irc_scale_lane.sv))

# The reciprocal without its constant register bits, against release 1.3 (aed09ca)
EQUIV_RTL_RELEASE_1_3 := aed09ca
$(eval $(call equiv_rtl_unit,irc_recip,irc_recip,rtl/irc_recip.sv,,irc_recip,rtl/irc_recip.sv,$(EQUIV_RTL_RELEASE_1_3)))

# The checker runs in the real build folder with its inputs one level below.
equiv-rtl-%: FORCE
	@test -n "$(equiv_rtl_top.$*)" || { echo "equiv-rtl: no unit $*"; exit 1; }
	rm -rf $(EQUIV_RTL_BUILD)/$*
	mkdir -p $(EQUIV_RTL_BUILD)/$*/in/release
	for file in $(equiv_rtl_release_files.$*); do \
	    git show $(equiv_rtl_release.$*):$$file > $(EQUIV_RTL_BUILD)/$*/in/release/$$(basename $$file) || exit 1; \
	done
	$(call equiv_rtl_reference,$(EQUIV_RTL_BUILD)/$*/in/release.v,$(equiv_rtl_release_top.$*),$(addprefix $(EQUIV_RTL_BUILD)/$*/in/release/,$(notdir $(equiv_rtl_release_files.$*))) $(abspath $(equiv_rtl_wrappers.$*))) \
	    > $(EQUIV_RTL_BUILD)/$*/release.log 2>&1 || { tail -20 $(EQUIV_RTL_BUILD)/$*/release.log; exit 1; }
	$(call equiv_rtl_gates,$(EQUIV_RTL_BUILD)/$*/in/current.gates.v,$(equiv_rtl_top.$*),$(abspath $(equiv_rtl_files.$*))) \
	    > $(EQUIV_RTL_BUILD)/$*/current.log 2>&1 || { tail -20 $(EQUIV_RTL_BUILD)/$*/current.log; exit 1; }
	$(call equiv_rtl_job,$(EQUIV_RTL_BUILD)/$*,in/release.v,$(equiv_rtl_release_top.$*),in/current.gates.v,$(equiv_rtl_top.$*))
	@cd $(EQUIV_RTL_BUILD)/$* && ( $(call elapsed,equivalence of $* with release $(equiv_rtl_release.$*),$(EQUIV) --config job.yaml > run.log 2>&1) ); \
	    status=$$?; $(call equiv_verdict,run.log); echo "equiv-rtl $*: exit $$status"; exit $$status

# A lane with one rounding bit moved must be found different, or the check above proves nothing.
$(eval $(call equiv_rtl_check,scale_lane_mutant,irc_scale_release,rtl/irc_pkg.sv rtl/irc_fp24_msub_part.sv rtl/irc_msub.sv,tb/equiv/irc_scale_release.sv,irc_scale_lane,rtl/irc_pkg.sv $(BUILD)/equiv_rtl_mutant/irc_fp24_scale.sv tb/equiv/irc_scale_lane.sv))

equiv-rtl-mutant:
	mkdir -p $(BUILD)/equiv_rtl_mutant
	sed 's/normal_sticky || normal_significand\[0\]/normal_sticky || !normal_significand[0]/' rtl/irc_fp24_scale.sv \
	    > $(BUILD)/equiv_rtl_mutant/irc_fp24_scale.sv
	! cmp -s rtl/irc_fp24_scale.sv $(BUILD)/equiv_rtl_mutant/irc_fp24_scale.sv
	@$(MAKE) --no-print-directory equiv-rtl-scale_lane_mutant; status=$$?; \
	    if [ $$status -eq 0 ]; then echo "equiv-rtl-mutant: FAIL, the mutant passed"; exit 1; fi; \
	    $(call equiv_different,$(EQUIV_RTL_BUILD)/scale_lane_mutant/run.log) \
	    || { echo "equiv-rtl-mutant: FAIL, no difference found"; exit 1; }; \
	    echo "equiv-rtl-mutant: pass, the mutant was found different"

# Every unit, whichever line of this file or another adds it
equiv-rtl: $$(addprefix equiv-rtl-,$$(EQUIV_RTL_UNITS))

# The pivot unit of the release and the current one side by side in simulation, on random inputs
# with exponents at both ends of the range. It covers what the proof above leaves undecided.
.PHONY: equiv-rtl-sim
equiv-rtl-sim:
	bash tb/equiv/run_pivot_release.sh 200000 1
