# B1's sources: the committed files of release 1.0 with eco/b1.patch applied,
# in a copy of their own, so that rtl/, tb/, model/ and tests/ still build A0
# and B0. The stamp holds a hash of the patch and of the committed trees. It
# is replaced only when that hash changes, and the copy is then made afresh
# and its vectors compared with a fresh generation by its own model.
b1_src ?= build/b1/src
b1_stamp ?= build/b1/src.sha
b1_patch ?= eco/b1.patch
b1_copied := rtl tb model tests/cases doc/interface.rst
b1_test_out ?= build/signoff/test-b1

.PHONY: b1-source test-b1

b1-source: $(b1_stamp)

$(b1_stamp): FORCE
	@mkdir -p $(@D)
	@[ -f $(b1_patch) ] || { echo "b1-source: no $(b1_patch)" >&2; exit 1; }; \
	trees=$$(git rev-parse $(addprefix HEAD:,$(b1_copied))) || exit 1; \
	hash=$$( { echo "$$trees"; sha256sum < $(b1_patch); } | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ -d $(b1_src) ] && [ "$$(cat $@)" = "$$hash" ]; then exit 0; fi; \
	echo "b1-source: copying $(b1_copied) from $$(git rev-parse --short HEAD) and applying $(b1_patch)"; \
	rm -rf $@ $(b1_src) && mkdir -p $(b1_src) \
		&& git archive HEAD $(b1_copied) | tar -x -C $(b1_src) \
		&& patch -d $(b1_src) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(b1_patch) \
		|| { echo "b1-source: $(b1_patch) does not apply to $(b1_src)" >&2; exit 1; }; \
	(cd $(b1_src) && python3 model/generate.py --check) > $(b1_src).vectors.log 2>&1 \
		|| { tail -n 20 $(b1_src).vectors.log; echo "b1-source: the vectors in $(b1_patch) are not those of its model" >&2; exit 1; }; \
	echo "$$hash" > $@

test-b1: b1-source
	signoff run signoff/scp_b1.toml --only design,bench,coverage,mutants --out $(b1_test_out) -j $(NUM_CORES)
