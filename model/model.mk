# Reference model vectors

BUILD ?= build
MODEL_CASES := tests/cases
MODEL_CHECK := $(BUILD)/model/cases

.PHONY: vectors vectors-check

vectors:
	python3 model/gen_vectors.py $(MODEL_CASES)

# Regenerate beside the build and fail on any file that differs or is missing
vectors-check:
	rm -rf $(MODEL_CHECK)
	python3 model/gen_vectors.py $(MODEL_CHECK)
	diff -rq $(MODEL_CASES) $(MODEL_CHECK)
	@echo "vectors-check: tests/cases matches the model"
