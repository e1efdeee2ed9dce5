# Earlier releases, each rebuilt here from its own commit's files, so that later flow changes cannot move it:
# release 1.1 (make base), release 1.2, a metal-only change of 1.1 (make metal-eco), release 1.3, the 1.0 GHz part
# (make release-1.3), and release 1.4, the 1.2 GHz part and the current release (make release-1.4), whose final DEF
# is the hand-off interface that the frozen check holds the layout of the current files to.

# base: the release 1.1 layout, rebuilt to GDS from the release 1.1 commit's own RTL, constraints and flow,
# and held to the final DEF of its release run
BASE_COMMIT := 7109eaa8a30672f4db79a8d8e5ad4dffb723a797
BASE_DEF_SHA256 := fed5b6c25ff5c0e0e936903a8f28f9c3ee23514d072645b929d0ebd30f68db8d
BASE_THREADS := 8
BASE := build/base
BASE_FLOW := $(BASE)/build/flow
BASE_FINAL := $(BASE_FLOW)/final

BASE_STAMP := $(BASE)/base_$(BASE_COMMIT).ok

.PHONY: base metal-eco release-1.3 release-1.4

base: $(BASE_STAMP)

# the commit's files are taken from git, so a clone without history stops here
$(BASE_STAMP):
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || \
		{ echo "base: commit $(BASE_COMMIT) is not in this clone, which needs the history of release 1.1"; exit 1; }
	@rm -rf $(BASE) && mkdir -p $(BASE)
	@git archive $(BASE_COMMIT) | tar -x -C $(BASE)
	@echo "base: release 1.1 ($(BASE_COMMIT)) to GDS at $(BASE_THREADS) threads in $(BASE)"
	@start=$$(date +%s); \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(BASE) gds THREADS=$(BASE_THREADS) > $(BASE)/base.log 2>&1 || \
		{ tail -20 $(BASE)/base.log; exit 1; }; \
	echo "base: $$(( $$(date +%s) - start )) s"
	@echo "$(BASE_DEF_SHA256)  $(BASE_FINAL)/dslash_tile.def" | sha256sum --quiet -c || \
		{ echo "base: the final DEF differs from release 1.1's"; exit 1; }
	@echo "base: final DEF equal to release 1.1's (sha256 $(BASE_DEF_SHA256))"
	@touch $@

# metal-only change
# the release 1.2 commit's own make applies its metal-only stage to the base above, which its build folder links
# to, and takes the layout to its final DEF, held to that of the release run
RELEASE_1_2_COMMIT := 685bdb9dab9aa4d8e654d2be8918f07d715cb22f
RELEASE_1_2_DEF_SHA256 := caf9d558217358b2352d97cf59089cfb9f418bd7dcbf4ac26e0a5d39690d2fa0
RELEASE_1_2 := build/release_1_2
RELEASE_1_2_FINAL := $(RELEASE_1_2)/build/metal/final
RELEASE_1_2_STAMP := $(RELEASE_1_2)/release_$(RELEASE_1_2_COMMIT).ok

metal-eco: $(RELEASE_1_2_STAMP)

$(RELEASE_1_2_STAMP): $(BASE_STAMP)
	@git cat-file -e $(RELEASE_1_2_COMMIT)^{commit} 2>/dev/null || \
		{ echo "metal-eco: commit $(RELEASE_1_2_COMMIT) is not in this clone, which needs the history of release 1.2"; exit 1; }
	@rm -rf $(RELEASE_1_2) && mkdir -p $(RELEASE_1_2)/build
	@git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2)
	@ln -s $(abspath $(BASE)) $(RELEASE_1_2)/build/base
	@echo "metal-eco: release 1.2 ($(RELEASE_1_2_COMMIT)) from the base to its final DEF in $(RELEASE_1_2)"
	@start=$$(date +%s); \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_1_2) final THREADS=$(BASE_THREADS) > $(RELEASE_1_2)/release.log 2>&1 || \
		{ tail -20 $(RELEASE_1_2)/release.log; exit 1; }; \
	echo "metal-eco: $$(( $$(date +%s) - start )) s"
	@echo "$(RELEASE_1_2_DEF_SHA256)  $(RELEASE_1_2_FINAL)/dslash_tile.def" | sha256sum --quiet -c || \
		{ echo "metal-eco: the final DEF differs from release 1.2's"; exit 1; }
	@echo "metal-eco: final DEF equal to release 1.2's (sha256 $(RELEASE_1_2_DEF_SHA256))"
	@touch $@

# release 1.3: the 1.0 GHz grade, laid out anew in all layers
# its commit's own make takes its RTL to GDS, and the final DEF is held to that of its release run
RELEASE_1_3_COMMIT := a1691a830f4d3383314076aea4226a59b3796886
RELEASE_1_3_DEF_SHA256 := 2a112922132f9da25ee4a50c63b5474162ba591aef22a6f0297dc013e285a066
RELEASE_1_3 := build/release_1_3
RELEASE_1_3_FINAL := $(RELEASE_1_3)/build/flow/final
RELEASE_1_3_STAMP := $(RELEASE_1_3)/release_$(RELEASE_1_3_COMMIT).ok

release-1.3: $(RELEASE_1_3_STAMP)

$(RELEASE_1_3_STAMP):
	@git cat-file -e $(RELEASE_1_3_COMMIT)^{commit} 2>/dev/null || \
		{ echo "release-1.3: commit $(RELEASE_1_3_COMMIT) is not in this clone, which needs the history of release 1.3"; exit 1; }
	@rm -rf $(RELEASE_1_3) && mkdir -p $(RELEASE_1_3)
	@git archive $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3)
	@echo "release-1.3: release 1.3 ($(RELEASE_1_3_COMMIT)) to GDS at $(BASE_THREADS) threads in $(RELEASE_1_3)"
	@start=$$(date +%s); \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_1_3) gds THREADS=$(BASE_THREADS) > $(RELEASE_1_3)/release.log 2>&1 || \
		{ tail -20 $(RELEASE_1_3)/release.log; exit 1; }; \
	echo "release-1.3: $$(( $$(date +%s) - start )) s"
	@echo "$(RELEASE_1_3_DEF_SHA256)  $(RELEASE_1_3_FINAL)/dslash_tile.def" | sha256sum --quiet -c || \
		{ echo "release-1.3: the final DEF differs from release 1.3's"; exit 1; }
	@echo "release-1.3: final DEF equal to release 1.3's (sha256 $(RELEASE_1_3_DEF_SHA256))"
	@touch $@

# release 1.4: the 1.2 GHz grade with ID version 0x05, laid out anew in all layers
# its commit's own make takes its RTL to GDS, and the final DEF is held to that of its release run (run AO)
RELEASE_1_4_COMMIT := c0a5725762fda7151acf2c6190134c5242e1ac4a
RELEASE_1_4_DEF_SHA256 := 0cfe47d6925b11d365fe37d095f758f11d9e03ec2725d44ca448c92ab427c301
RELEASE_1_4 := build/release_1_4
RELEASE_1_4_FINAL := $(RELEASE_1_4)/build/flow/final
RELEASE_1_4_STAMP := $(RELEASE_1_4)/release_$(RELEASE_1_4_COMMIT).ok

release-1.4: $(RELEASE_1_4_STAMP)

$(RELEASE_1_4_STAMP):
	@git cat-file -e $(RELEASE_1_4_COMMIT)^{commit} 2>/dev/null || \
		{ echo "release-1.4: commit $(RELEASE_1_4_COMMIT) is not in this clone, which needs the history of release 1.4"; exit 1; }
	@rm -rf $(RELEASE_1_4) && mkdir -p $(RELEASE_1_4)
	@git archive $(RELEASE_1_4_COMMIT) | tar -x -C $(RELEASE_1_4)
	@echo "release-1.4: release 1.4 ($(RELEASE_1_4_COMMIT)) to GDS at $(BASE_THREADS) threads in $(RELEASE_1_4)"
	@start=$$(date +%s); \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_1_4) gds THREADS=$(BASE_THREADS) > $(RELEASE_1_4)/release.log 2>&1 || \
		{ tail -20 $(RELEASE_1_4)/release.log; exit 1; }; \
	echo "release-1.4: $$(( $$(date +%s) - start )) s"
	@echo "$(RELEASE_1_4_DEF_SHA256)  $(RELEASE_1_4_FINAL)/dslash_tile.def" | sha256sum --quiet -c || \
		{ echo "release-1.4: the final DEF differs from release 1.4's"; exit 1; }
	@echo "release-1.4: final DEF equal to release 1.4's (sha256 $(RELEASE_1_4_DEF_SHA256))"
	@touch $@
