# Checks outside the physical flow

.PHONY: model-test xcheck bench tile-bench top-bench top-coverage ci signoff signoff-tile signoff-top

model-test:
	python3 tests/test_model.py

xcheck:
	tests/xcheck/run.sh

bench:
	signoff run -j $(SIGNOFF_CORES) signoff/taa_array.toml --only lock,design,bench --out build/signoff/bench-top

tile-bench:
	signoff run -j $(SIGNOFF_CORES) signoff/taa_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-tile

top-bench:
	signoff run -j $(SIGNOFF_CORES) signoff/taa_array.toml --only lock,design,bench,mutants --out build/signoff/ci-top

top-coverage:
	signoff run -j $(SIGNOFF_CORES) signoff/taa_array.toml --only coverage --out build/signoff/ci-top-coverage
