# The release 1.2 change as patches on a copy of the frozen sources; the repository's Makefile includes this file

ECO_NAME := status_clear
ECO_COPY := build/eco/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))

.PHONY: eco-patch

# The copy is made again on every call, so that it always follows the committed patches
eco-patch:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model design.json $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_COPY) < $$patch || exit 1; \
	done
