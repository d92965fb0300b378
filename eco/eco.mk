# ECO SOURCE
# The frozen sources are copied and every eco/*.patch is applied to the copy in name order, so that
# the base build never sees the revision.
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_DIRS := rtl tb tests model macros
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/patched

$(ECO_BUILD)/hash/source: FORCE
	@$(call hash_inputs,$(shell find $(ECO_SOURCE_DIRS) -type f | sort) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SOURCE)/patched: $(ECO_BUILD)/hash/source
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@
