BUILD ?= build
MODEL_BUILD := $(BUILD)/model

MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -std=c99 -Wall -ffp-contract=off

MODEL_LIB_SRC := model/hdrm_model.c
MODEL_HEADERS := model/hdrm_model.h
MODEL_GEN_SRC := $(wildcard tests/gen/*.c)
MODEL_GEN_HEADERS := $(wildcard tests/gen/*.h)
MODEL_TESTS := highlight ghosts row_filter stripe_grid stripe

.PHONY: model vectors model-test

model: $(MODEL_BUILD)/hdrm_model $(MODEL_BUILD)/hdrm_gen

$(MODEL_BUILD)/hdrm_model.o: $(MODEL_LIB_SRC) $(MODEL_HEADERS)
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -Imodel -c $< -o $@

$(MODEL_BUILD)/hdrm_model: model/hdrm_main.c $(MODEL_BUILD)/hdrm_model.o $(MODEL_HEADERS)
	$(MODEL_CC) $(MODEL_CFLAGS) -Imodel model/hdrm_main.c $(MODEL_BUILD)/hdrm_model.o -o $@

$(MODEL_BUILD)/hdrm_gen: $(MODEL_GEN_SRC) $(MODEL_GEN_HEADERS) $(MODEL_BUILD)/hdrm_model.o $(MODEL_HEADERS)
	$(MODEL_CC) $(MODEL_CFLAGS) -Imodel -Itests/gen $(MODEL_GEN_SRC) $(MODEL_BUILD)/hdrm_model.o -lm -o $@

vectors: $(MODEL_BUILD)/hdrm_gen
	$(MODEL_BUILD)/hdrm_gen tests/cases

# MODEL TESTS

$(MODEL_BUILD)/test_%: tests/model/test_%.c tests/gen/scene.c tests/gen/scene.h $(MODEL_BUILD)/hdrm_model.o $(MODEL_HEADERS)
	$(MODEL_CC) $(MODEL_CFLAGS) -Imodel -Itests/gen $< tests/gen/scene.c $(MODEL_BUILD)/hdrm_model.o -lm -o $@

# Every test runs even after a failure, and the target fails if any did.
# The stripe test also writes the overlap table of the specification.
model-test: $(addprefix $(MODEL_BUILD)/test_,$(MODEL_TESTS))
	@failed=0; \
	$(MODEL_BUILD)/test_highlight || failed=1; \
	$(MODEL_BUILD)/test_ghosts || failed=1; \
	$(MODEL_BUILD)/test_row_filter || failed=1; \
	$(MODEL_BUILD)/test_stripe_grid || failed=1; \
	$(MODEL_BUILD)/test_stripe --table doc/overlap_table.rst || failed=1; \
	exit $$failed
