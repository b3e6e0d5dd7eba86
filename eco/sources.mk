# Sources of release 1.1: a copy of the released sources with the patches of eco/

ECO_NAME := eco_1_1
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_SRC_REL := build/$(DESIGN)/$(ECO_NAME)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources eco-cases eco-bench eco-chain

eco-sources: $(ECO_SRC)/design.json $(ECO_SRC)/tests/cases/generated

# Copy the released sources, apply the patches in order, and point the design
# description and the bench's vectors at the copy, since sign-off runs the
# bench from the project's root
$(ECO_SRC)/design.json: $(ECO_PATCHES) eco/sources.mk $(RTL_FILES) design.json $(shell git ls-files model tb tests 2>/dev/null | grep -v '^tests/cases/')
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco-sources: applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i 's#string cases = "tests/cases";#string cases = "$(ECO_SRC_REL)/tests/cases";#' $(ECO_SRC)/tb/pnce_tb.sv
	grep -q 'string cases = "$(ECO_SRC_REL)/tests/cases";' $(ECO_SRC)/tb/pnce_tb.sv
	sed -e 's#"rtl/#"$(ECO_SRC_REL)/rtl/#' -e 's#"tb/#"$(ECO_SRC_REL)/tb/#' \
	    -e 's#"tests/#"$(ECO_SRC_REL)/tests/#' -e 's#"model/#"$(ECO_SRC_REL)/model/#' design.json > $@.tmp
	mv $@.tmp $@

# Test vectors of the patched model
# Every case is written again into the copy, over the vectors of release 1.0,
# after the model's self-test, and the files that differ from the release's
# are listed. The vectors are for the two lanes that the RTL is built with.
ECO_CASE_LANES := 2

eco-cases: $(ECO_SRC)/tests/cases/generated

$(ECO_SRC)/tests/cases/generated: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && python3 model/test_model.py | grep -v '^ok '
	cd $(ECO_SRC) && python3 model/gen_cases.py --lanes $(ECO_CASE_LANES)
	{ diff -rq tests/cases $(ECO_SRC)/tests/cases || true; } | awk \
	    '/^Files/ { count = split($$2, part, "/"); name = count > 3 ? part[3] : "cases"; \
	                files[name] = files[name] " " part[count] } \
	     /^Only in/ { added = added " " $$NF } \
	     END { for (name in files) print "eco-cases: " name " changed:" files[name]; \
	           print "eco-cases: new:" added }' | sort
	touch $@

# The twelve runs of the sign-off bench, and the chain runs, from the copy
ECO_BENCH_TESTS = $(shell python3 -c "import json; \
    runs = json.load(open('$(ECO_SRC)/design.json'))['bench']['plusargs']; \
    print(' '.join(run.split()[0][len('+test='):] for run in runs))")

eco-bench: $(ECO_SRC)/tests/cases/generated
	test $(words $(ECO_BENCH_TESTS)) -eq 12
	cd $(ECO_SRC) && BENCH_BUILD=$(ECO_BUILD)/bench bash tests/run_bench.sh --cases tests/cases $(ECO_BENCH_TESTS)

eco-chain: $(ECO_SRC)/tests/cases/generated
	cd $(ECO_SRC) && BENCH_BUILD=$(ECO_BUILD)/chain bash tests/run_bench.sh chain
