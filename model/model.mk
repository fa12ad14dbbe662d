# Model checks and test vectors

MODEL_PYTHON ?= python3
MODEL_ENV := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1
MODEL_FAULTS := agreement hermitian block_local silent definite windup

.PHONY: model model-faults vectors

model:
	$(MODEL_ENV) $(MODEL_PYTHON) model/check_model.py

# Every planted fault must be caught by its check.
model-faults:
	@for fault in $(MODEL_FAULTS); do \
		$(MODEL_ENV) $(MODEL_PYTHON) model/check_model.py --break $$fault || exit 1; \
	done

vectors:
	$(MODEL_ENV) $(MODEL_PYTHON) model/make_vectors.py --out tests/cases
