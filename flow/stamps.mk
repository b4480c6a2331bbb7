# Content stamps

STAMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STAMP_DIR := $(STAMP_ROOT)/build/stamps

# List a stamp in place of committed files, since a fresh clone gives every
# file a new date. A stage then reruns only when the files' content or their
# list changes.
content = $(STAMP_DIR)/$(1).sum$(if $(filter undefined,$(origin content_files_$(1))), \
	$(eval content_files_$(1) := $(strip $(2))), \
	$(if $(filter-out $(2),$(content_files_$(1)))$(filter-out $(content_files_$(1)),$(2)), \
		$(error Stamp $(1) is already given other files: $(content_files_$(1)))))

# Rewrite a stamp only when a checksum differs, so that its date stays that of
# the last change. Run the check under make -n as well (+), or every target
# that lists a stamp shows as out of date. File names are relative to the
# checkout, so that a clone in another folder matches the same stamps.
.PHONY: FORCE
FORCE:

$(STAMP_DIR)/%.sum: FORCE
	@+mkdir -p $(@D) && sums=$$(cd $(STAMP_ROOT) && sha256sum $(patsubst $(STAMP_ROOT)/%,%,$(abspath $(content_files_$*)))) && \
		{ cmp -s $@ <<< "$$sums" || echo "$$sums" > $@; }
