# Release 1.5 as a new run: the release's stages, from synthesis to the hand-off views, in a work
# tree that holds copies of the flow, the checks and release 1.4's RTL and bench with the patches of
# release 1.5 applied. The frozen files stay as they are, and the run's databases go to $(R15).
#   RTL: ECO 1's clock inverter, the reset crossing and the MBIST model flag
#   bench: ECO 1's tap test and the reset and MBIST tests
#   constraints: the flow's case analysis on ECO 1's clock mux (eco/flow_sdc.patch) and the reset
#   comment (eco/resets_sdc.patch)
#   scan stitching: traces the clock through ECO 1's clock mux in test mode (eco/scan_stitch.patch)
#   views: each corner's SPEF at its sign-off scale (eco/handoff_corners.patch)

R15 ?= build/bcfe_r15
R15_TREE = build/r15_tree
R15_COPIED = Makefile design.json flow scripts tests rtl tb
R15_ROOT_PATCHES = $(ECO2_PATCHES) $(ECO2_BENCH_PATCHES) $(ECO2_FLOW_PATCH)
R15_FLOW_PATCHES = eco/flow_sdc.patch eco/scan_stitch.patch $(ECO2_SDC_PATCH)
R15_SOURCES = $(shell git ls-files $(R15_COPIED) 2>/dev/null || find $(R15_COPIED) -type f)

.PHONY: r15-tree r15-place r15-handoff r15-final-checks
r15-tree: $(R15_TREE)/tree.done
$(R15_TREE)/tree.stamp: FORCE
	@$(STAMP) $@ $(R15_SOURCES) $(R15_ROOT_PATCHES) $(R15_FLOW_PATCHES)
$(R15_TREE)/tree.done: $(R15_TREE)/tree.stamp
	rm -rf $(R15_TREE)/work
	mkdir -p $(R15_TREE)/work
	cp -r --parents $(R15_SOURCES) $(R15_TREE)/work/
	for patch in $(R15_ROOT_PATCHES); do \
	  patch --no-backup-if-mismatch --forward -d $(R15_TREE)/work -p1 < $$patch || exit 1; done
	for patch in $(R15_FLOW_PATCHES); do \
	  patch --no-backup-if-mismatch --forward -d $(R15_TREE)/work/flow -p1 < $$patch || exit 1; done
	touch $@

# The tree's own make, with the run's build folder outside it
R15_MAKE = $(MAKE) -C $(R15_TREE)/work BUILD=$(abspath $(R15)) FOUR_STATE=$(abspath build/fourstate_r15)
r15-place: $(R15_TREE)/tree.done
	$(R15_MAKE) place
r15-handoff: $(R15_TREE)/tree.done
	$(R15_MAKE) handoff
r15-final-checks: $(R15_TREE)/tree.done
	$(R15_MAKE) final-checks
