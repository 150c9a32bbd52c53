# BENCH AND CASES OF THE RELEASE
# tb/ and tests/ keep release 1.2's bench, generator and cases as they were
# locked. The release's bench, generator and cases are those files with
# eco/tb.patch and eco/tests.patch applied, in a copy under the build folder
# beside a copy of the model, which the generator imports.
SRC_BUILD   ?= build/src
SRC_PATCHES := eco/tb.patch eco/tests.patch
SRC_SOURCES := tb tests model
SRC_INPUTS   = $(SRC_PATCHES) $(shell find $(SRC_SOURCES) -type f | sort)

.PHONY: src

src:
	$(call stage,src,$(SRC_INPUTS),$(SRC_BUILD)/design.done,\
		rm -rf $(SRC_BUILD) && mkdir -p $(SRC_BUILD) && cp -r $(SRC_SOURCES) $(SRC_BUILD)/ && \
		for patch in $(SRC_PATCHES); do patch -s -p1 -d $(SRC_BUILD) < $$patch || exit 1; done && \
		touch $(SRC_BUILD)/design.done)
