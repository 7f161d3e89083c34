# Content stamps

# A stamp changes only when the content of its files changes, so a checkout with
# new file dates reuses what build/ already holds. $(call stamp,NAME,FILES) gives
# the stamp's path; the stamp is refreshed while make reads the makefiles, through a
# file of each process's own, since two makes may read them at once.
STAMP_DIR = build/stamps

stamp = $(shell mkdir -p $(STAMP_DIR) && new=$(STAMP_DIR)/$(1).new.$$$$ && sha1sum $(sort $(2)) | sha1sum > $$new && \
          { cmp -s $$new $(STAMP_DIR)/$(1).sha || mv $$new $(STAMP_DIR)/$(1).sha; } && \
          rm -f $$new && echo $(STAMP_DIR)/$(1).sha)
