# Reference model and test cases

PYTHON ?= python3
MODEL_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)
MODEL_CASES := tests/cases
MODEL_SCRATCH := build/model

.PHONY: cases check-cases model-self-test

model-self-test:
	$(MODEL_PYTHON) model/bpc_model.py --self-test

cases: model-self-test
	$(MODEL_PYTHON) model/make_cases.py --out $(MODEL_CASES)

# Regenerate into scratch and compare, so that hand edits and a stale commit both fail.
check-cases: model-self-test
	rm -rf $(MODEL_SCRATCH)/cases
	mkdir -p $(MODEL_SCRATCH)
	$(MODEL_PYTHON) model/make_cases.py --out $(MODEL_SCRATCH)/cases
	@if diff -rq $(MODEL_CASES) $(MODEL_SCRATCH)/cases; then \
		echo "check-cases: $(MODEL_CASES) matches the model"; \
	else \
		diff -r $(MODEL_CASES) $(MODEL_SCRATCH)/cases | head -n 40; \
		echo "check-cases: $(MODEL_CASES) differs from the model, run make cases"; \
		exit 1; \
	fi
