# Reference model, delay check and test cases

MODEL_ENV := PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1
MODEL_LOG := build/model

.PHONY: model model-dr2 model-cases

model: model-dr2 model-cases

model-dr2:
	mkdir -p $(MODEL_LOG)
	$(MODEL_ENV) python3 model/dr2_check.py

# Run the old constant second difference, which must be seen to fail the same check.
	@echo "dr2: negative check with --constant-second-difference"
	@$(MODEL_ENV) python3 model/dr2_check.py --constant-second-difference > $(MODEL_LOG)/dr2_negative.log; \
	status=$$?; tail -n 2 $(MODEL_LOG)/dr2_negative.log; \
	if [ $$status -eq 1 ] && grep -q 'DR2 CHECK FAIL' $(MODEL_LOG)/dr2_negative.log; then \
		echo "dr2: negative check failed as expected"; \
	else \
		echo "dr2: negative check did not fail on the limit (exit $$status)"; exit 1; \
	fi

model-cases:
	$(MODEL_ENV) python3 model/gen_cases.py --out tests/cases
