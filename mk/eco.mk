# The release 1.2 change as patches on a copy of the frozen sources; the repository's Makefile includes this file

ECO_NAME := status_clear
ECO_COPY := build/eco/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))

.PHONY: eco-patch ci-eco-bench

# The copy is made again on every call, so that it always follows the committed patches. Its vectors
# come from its own model and generator (about 20 s, most of it the saturation run), never from
# release 1.1's files, which are removed first.
eco-patch:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model design.json $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_COPY) < $$patch || exit 1; \
	done
	rm -f $(ECO_COPY)/tb/vectors/*.hex
	$(PYTHON) $(ECO_COPY)/model/test_model.py > $(ECO_COPY)/model/test_model.log || { cat $(ECO_COPY)/model/test_model.log; exit 1; }
	start=$$(date +%s); $(PYTHON) $(ECO_COPY)/tb/gen_vectors.py || exit 1; \
	echo "eco-patch: vectors of $(ECO_COPY) generated in $$(( $$(date +%s) - start )) s"

# CI: the patched copy's bench on its own vectors
ci-eco-bench: eco-patch
	$(SIGNOFF) run signoff/acs_core_status_clear.toml --only bench --out build/signoff_ci_eco

CI_STEPS += ci-eco-bench
