# Reference model vectors

BUILD ?= build
MODEL_CASES := tests/cases
MODEL_CHECK := $(BUILD)/model/cases
MODEL_TALL := tb/tall_rows
MODEL_TALL_CHECK := $(BUILD)/model/tall_rows

.PHONY: vectors vectors-check

vectors:
	python3 model/gen_vectors.py $(MODEL_CASES)
	python3 model/gen_tall_rows.py $(MODEL_TALL)

# Regenerate beside the build and fail on any file that differs or is missing
vectors-check:
	rm -rf $(MODEL_CHECK) $(MODEL_TALL_CHECK)
	python3 model/gen_vectors.py $(MODEL_CHECK)
	python3 model/gen_tall_rows.py $(MODEL_TALL_CHECK)
	diff -rq $(MODEL_CASES) $(MODEL_CHECK)
	diff -rq $(MODEL_TALL) $(MODEL_TALL_CHECK)
	@echo "vectors-check: tests/cases and tb/tall_rows match the model"
