# Content stamps

# A stamp changes only when the content of its files changes, so a checkout with
# new file dates reuses what build/ already holds. $(call stamp,NAME,FILES) gives
# the stamp's path; the stamp is refreshed while make reads the makefiles.
STAMP_DIR = build/stamps

stamp = $(shell mkdir -p $(STAMP_DIR) && sha1sum $(sort $(2)) | sha1sum > $(STAMP_DIR)/$(1).new && \
          { cmp -s $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sha || mv $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sha; } && \
          rm -f $(STAMP_DIR)/$(1).new && echo $(STAMP_DIR)/$(1).sha)
