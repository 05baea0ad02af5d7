# ============================================================================
# model_test.mk
# Unit tests of the reference model
# ============================================================================

MODEL_TEST_BUILD    := $(BUILD)/model_test
MODEL_TEST_SOURCES  := $(sort $(wildcard model/tests/*.cpp))
MODEL_TEST_HEADERS  := $(wildcard model/tests/*.h) $(wildcard model/include/*.h) model/src/model_internal.h
MODEL_TEST_OBJECTS  := $(patsubst model/tests/%.cpp,$(MODEL_TEST_BUILD)/%.o,$(MODEL_TEST_SOURCES))
MODEL_TEST_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel/include -Imodel/tests

.PHONY: model-test model-test-run
model-test-run: $(MODEL_TEST_BUILD)/model_test
	$(MODEL_TEST_BUILD)/model_test

# Known failures stay in the run and are judged against their list
model-test: $(MODEL_TEST_BUILD)/model_test
	$(MODEL_TEST_BUILD)/model_test > $(MODEL_TEST_BUILD)/results.log 2>&1 || true
	tail -n 1 $(MODEL_TEST_BUILD)/results.log
	python3 scripts/check_results.py model $(MODEL_TEST_BUILD)/results.log

$(MODEL_TEST_BUILD)/%.o: model/tests/%.cpp $(MODEL_TEST_HEADERS)
	@mkdir -p $(@D)
	g++ $(MODEL_TEST_CXXFLAGS) -c $< -o $@

$(MODEL_TEST_BUILD)/model_test: $(MODEL_TEST_OBJECTS) $(BUILD)/model/libefifo_model.a
	g++ -o $@ $(MODEL_TEST_OBJECTS) $(BUILD)/model/libefifo_model.a
